module state_enable_miter #(
  parameter bit SPARE_NEVER_SET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,

  // control side of the host port
  input  logic             req,
  input  logic             request_write,
  input  logic [11:0]      request_address,
  input  logic [31:0]      request_wdata,

  // datapath
  input  logic             clear_write,
  input  logic [7:0]       clear_row,
  input  logic             ready,
  input  logic             lookup_soon,
  input  logic [8:0]       soon_label,
  input  logic             lookup_valid,
  input  logic [15:0]      lookup_label,
  input  logic [15:0]      lookup_seq,
  input  logic             crc_error,
  input  logic             sync_loss,
  input  logic             tag_error,
  input  logic [1:0]       state,
  input  logic [7:0]       position,
  input  logic [1:0][31:0] config_read_data,
  input  logic [63:0]      counter_data,

  // state macros
  input  logic [7:0]       tracked_row,
  input  logic [1:0][33:0] design_other,
  input  logic [1:0][33:0] mutant_other
);

  // configuration table, shared, driven by the design's host port
  logic [1:0]  config_enable;
  logic        config_write;
  logic [7:0]  config_address;
  logic [31:0] config_write_data;
  logic [31:0] config_data;
  logic        check_deliver;
  logic        check_sequence;
  logic        decision_valid;
  logic        decision_deliver;
  logic [15:0] decision_conn;
  logic        dropped;

  logic        design_ack;
  logic        design_result_error;
  logic [31:0] design_result_rdata;
  logic        design_tag_alarm;
  logic        design_config_enable;
  logic        design_config_write;
  logic        design_state_enable;
  logic        design_state_write;
  logic [33:0] design_state_write_data;
  logic        design_counter_enable;
  logic        design_counter_write;
  logic        design_bank;
  logic [7:0]  design_row;
  logic [33:0] design_state_data;

  lookup u_lookup (
    .clk, .rst_n, .lookup_soon, .soon_label, .lookup_valid, .lookup_label(lookup_label[15:9]), .clear_write,
    .clear_row, .host_enable(design_config_enable), .host_write(design_config_write), .host_bank(design_bank),
    .host_row(design_row), .host_data(request_wdata), .config_enable, .config_write, .config_address,
    .config_write_data, .config_read_data, .config_data, .check_deliver, .check_sequence, .decision_valid,
    .decision_deliver, .decision_conn, .dropped
  );

  // design
  logic [1:0]       design_macro_enable;
  logic             design_macro_write;
  logic [7:0]       design_macro_address;
  logic [33:0]      design_macro_data;
  logic [1:0][33:0] design_read_data;
  logic [1:0]       design_decision_error;

  host_port_core design_core (
    .clk, .rst_n, .req, .request_write, .request_address, .request_wdata, .ack(design_ack),
    .result_error(design_result_error), .result_rdata(design_result_rdata), .ready, .lookup_soon, .crc_error,
    .dropped, .sync_loss, .tag_error, .state, .position, .tag_alarm(design_tag_alarm),
    .config_enable(design_config_enable), .config_write(design_config_write), .state_enable(design_state_enable),
    .state_write(design_state_write), .state_write_data(design_state_write_data),
    .counter_enable(design_counter_enable), .counter_write(design_counter_write), .row_bank(design_bank),
    .row(design_row), .config_data, .state_data(design_state_data), .counter_data
  );

  sequence_check design_check (
    .clk, .rst_n, .lookup_soon, .soon_label, .lookup_valid, .lookup_row(lookup_label[8:0]), .lookup_seq,
    .check_deliver, .check_sequence, .clear_write, .clear_row, .host_enable(design_state_enable),
    .host_write(design_state_write), .host_bank(design_bank), .host_row(design_row),
    .host_data(design_state_write_data), .state_enable(design_macro_enable), .state_write(design_macro_write),
    .state_address(design_macro_address), .state_write_data(design_macro_data), .state_read_data(design_read_data),
    .state_data(design_state_data), .decision_error(design_decision_error)
  );

  ram_256x34 design_ram0 (
    .clk, .enable(design_macro_enable[0]), .write(design_macro_write), .address(design_macro_address),
    .write_data(design_macro_data), .read_data(design_read_data[0])
  );

  ram_256x34 design_ram1 (
    .clk, .enable(design_macro_enable[1]), .write(design_macro_write), .address(design_macro_address),
    .write_data(design_macro_data), .read_data(design_read_data[1])
  );

  // mutant
  logic        mutant_ack;
  logic        mutant_result_error;
  logic [31:0] mutant_result_rdata;
  logic        mutant_tag_alarm;
  logic        mutant_config_enable;
  logic        mutant_config_write;
  logic        mutant_state_enable;
  logic        mutant_state_write;
  logic [33:0] mutant_state_write_data;
  logic        mutant_counter_enable;
  logic        mutant_counter_write;
  logic        mutant_bank;
  logic [7:0]  mutant_row;
  logic [33:0] mutant_state_data;

  logic [1:0]       mutant_macro_enable;
  logic             mutant_macro_write;
  logic [7:0]       mutant_macro_address;
  logic [33:0]      mutant_macro_data;
  logic [1:0][33:0] mutant_read_data;
  logic [1:0]       mutant_decision_error;

  host_port_core_mutant mutant_core (
    .clk, .rst_n, .req, .request_write, .request_address, .request_wdata, .ack(mutant_ack),
    .result_error(mutant_result_error), .result_rdata(mutant_result_rdata), .ready, .lookup_soon, .crc_error,
    .dropped, .sync_loss, .tag_error, .state, .position, .tag_alarm(mutant_tag_alarm),
    .config_enable(mutant_config_enable), .config_write(mutant_config_write), .state_enable(mutant_state_enable),
    .state_write(mutant_state_write), .state_write_data(mutant_state_write_data),
    .counter_enable(mutant_counter_enable), .counter_write(mutant_counter_write), .row_bank(mutant_bank),
    .row(mutant_row), .config_data, .state_data(mutant_state_data), .counter_data
  );

  sequence_check mutant_check (
    .clk, .rst_n, .lookup_soon, .soon_label, .lookup_valid, .lookup_row(lookup_label[8:0]), .lookup_seq,
    .check_deliver, .check_sequence, .clear_write, .clear_row, .host_enable(mutant_state_enable),
    .host_write(mutant_state_write), .host_bank(mutant_bank), .host_row(mutant_row),
    .host_data(mutant_state_write_data), .state_enable(mutant_macro_enable), .state_write(mutant_macro_write),
    .state_address(mutant_macro_address), .state_write_data(mutant_macro_data), .state_read_data(mutant_read_data),
    .state_data(mutant_state_data), .decision_error(mutant_decision_error)
  );

  ram_256x34 mutant_ram0 (
    .clk, .enable(mutant_macro_enable[0]), .write(mutant_macro_write), .address(mutant_macro_address),
    .write_data(mutant_macro_data), .read_data(mutant_read_data[0])
  );

  ram_256x34 mutant_ram1 (
    .clk, .enable(mutant_macro_enable[1]), .write(mutant_macro_write), .address(mutant_macro_address),
    .write_data(mutant_macro_data), .read_data(mutant_read_data[1])
  );

  // kept row and other reads of the macro models
  assign design_ram0.u_macro.tracked_row = tracked_row;
  assign design_ram1.u_macro.tracked_row = tracked_row;
  assign mutant_ram0.u_macro.tracked_row = tracked_row;
  assign mutant_ram1.u_macro.tracked_row = tracked_row;
  assign design_ram0.u_macro.other_data = design_other[0];
  assign design_ram1.u_macro.other_data = design_other[1];
  assign mutant_ram0.u_macro.other_data = mutant_other[0];
  assign mutant_ram1.u_macro.other_data = mutant_other[1];

  // Both copies read the same value from the same row until the first row differs, and a row that differs
  // first can be the kept one, so only the kept rows and the outputs are compared.
  logic [1:0] same_read;

  assign same_read[0] = design_ram0.enable_q && mutant_ram0.enable_q && design_ram0.address_q == mutant_ram0.address_q;
  assign same_read[1] = design_ram1.enable_q && mutant_ram1.enable_q && design_ram1.address_q == mutant_ram1.address_q;

  // history for the assumptions
  logic        first = 1'b1;
  logic        cleared = 1'b0;
  logic        soon_before = 1'b0;
  logic [1:0]  soon_history = '0;
  logic [8:0]  label_before;
  logic [7:0]  tracked_before;
  logic        write_before;
  logic [11:0] address_before;
  logic [31:0] wdata_before;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    cleared <= rst_n && (cleared || ready);
    soon_before <= lookup_soon && rst_n;
    soon_history <= {soon_history[0], lookup_soon};
    label_before <= soon_label;
    tracked_before <= tracked_row;
    write_before <= request_write;
    address_before <= request_address;
    wdata_before <= request_wdata;
  end

  // The table clear and lookup timing are those that lookup_timing proves on the front of the partition. The
  // request fields change only between operations, as the control side loads them with a new spine request.
  always_comb begin
    if (first) assume (!rst_n);
    if (!first) assume (tracked_row == tracked_before);
    if (same_read[0]) assume (design_other[0] == mutant_other[0]);
    if (same_read[1]) assume (design_other[1] == mutant_other[1]);

    if (!rst_n) assume (clear_write && clear_row == 8'd0);
    if ((ready || cleared) && rst_n) assume (!clear_write);
    if (lookup_soon) assume (ready && soon_history == '0);
    if (lookup_valid) assume (soon_before && lookup_label[8:0] == label_before);

    if (!first && design_core.phase != 2'd0) begin
      assume (request_write == write_before && request_address == address_before && request_wdata == wdata_before);
    end
  end

  // outputs of the host port and the state table, and the kept rows
  always_comb begin
    assert (design_ack == mutant_ack);
    assert (design_result_error == mutant_result_error);
    assert (design_result_rdata == mutant_result_rdata);
    assert (design_tag_alarm == mutant_tag_alarm);
    assert (design_config_enable == mutant_config_enable && design_config_write == mutant_config_write);
    assert (design_counter_enable == mutant_counter_enable && design_counter_write == mutant_counter_write);
    assert (design_bank == mutant_bank && design_row == mutant_row);
    assert (design_decision_error == mutant_decision_error);
    assert (design_ram0.u_macro.tracked_data == mutant_ram0.u_macro.tracked_data);
    assert (design_ram1.u_macro.tracked_data == mutant_ram1.u_macro.tracked_data);
  end

  // lemmas for the induction
  always_comb begin
    assert (design_core.phase == mutant_core.phase && design_core.soon_history == mutant_core.soon_history);
    assert (design_core.crc_errors == mutant_core.crc_errors);
    assert (design_core.dropped_frames == mutant_core.dropped_frames);
    assert (design_core.sync_losses == mutant_core.sync_losses && design_core.tag_errors == mutant_core.tag_errors);
    assert (design_core.held_word == mutant_core.held_word);
    assert (design_check.port_bank == mutant_check.port_bank && design_check.data_bank == mutant_check.data_bank);
    assert (design_check.stage_valid == mutant_check.stage_valid && design_check.stage_row == mutant_check.stage_row);
    assert (design_check.stage_sequence == mutant_check.stage_sequence);
  end

  // no write sets spare, except in revision C, whose run leaves this lemma out
  always_comb begin
    if (SPARE_NEVER_SET) begin
      assert (!design_ram0.u_macro.tracked_data[33] && !design_ram1.u_macro.tracked_data[33]);
      assert (!mutant_ram0.u_macro.tracked_data[33] && !mutant_ram1.u_macro.tracked_data[33]);
    end
  end

endmodule
