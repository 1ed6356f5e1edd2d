module counter_address_miter #(
  parameter bit LEMMAS = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,

  // control side of the host port
  input  logic             req,
  input  logic             request_write,
  input  logic [11:0]      request_address,
  input  logic [31:0]      request_wdata,

  // datapath
  input  logic             lookup_soon,
  input  logic [8:0]       soon_label,
  input  logic             lookup_valid,
  input  logic [15:0]      lookup_label,
  input  logic             crc_error,
  input  logic             sync_loss,
  input  logic             tag_error,
  input  logic [1:0]       state,
  input  logic [7:0]       position,
  input  logic [1:0]       decision_error,
  input  logic [1:0][31:0] config_read_data,
  input  logic [33:0]      state_data,

  // counter macros
  input  logic [7:0]       tracked_row,
  input  logic [1:0][63:0] design_other,
  input  logic [1:0][63:0] mutant_other
);

  // table clear, configuration table and host port, shared
  logic        clear_write;
  logic [7:0]  clear_row;
  logic        ready;

  table_clear u_table_clear (.clk, .rst_n, .clear_write, .clear_row, .ready);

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

  logic        ack;
  logic        result_error;
  logic [31:0] result_rdata;
  logic        tag_alarm;
  logic        host_config_enable;
  logic        host_config_write;
  logic        host_state_enable;
  logic        host_state_write;
  logic [33:0] host_state_data;
  logic        host_counter_enable;
  logic        host_counter_write;
  logic        host_bank;
  logic [7:0]  host_row;
  logic [63:0] design_counter_data;

  lookup u_lookup (
    .clk, .rst_n, .lookup_soon, .soon_label, .lookup_valid, .lookup_label(lookup_label[15:9]), .clear_write,
    .clear_row, .host_enable(host_config_enable), .host_write(host_config_write), .host_bank, .host_row,
    .host_data(request_wdata), .config_enable, .config_write, .config_address, .config_write_data,
    .config_read_data, .config_data, .check_deliver, .check_sequence, .decision_valid, .decision_deliver,
    .decision_conn, .dropped
  );

  host_port_core u_host_port_core (
    .clk, .rst_n, .req, .request_write, .request_address, .request_wdata, .ack, .result_error, .result_rdata,
    .ready, .lookup_soon, .crc_error, .dropped, .sync_loss, .tag_error, .state, .position, .tag_alarm,
    .config_enable(host_config_enable), .config_write(host_config_write), .state_enable(host_state_enable),
    .state_write(host_state_write), .state_write_data(host_state_data), .counter_enable(host_counter_enable),
    .counter_write(host_counter_write), .row_bank(host_bank), .row(host_row), .config_data, .state_data,
    .counter_data(design_counter_data)
  );

  // design
  logic [1:0]       design_enable;
  logic             design_write;
  logic [7:0]       design_address;
  logic [63:0]      design_write_data;
  logic [1:0][63:0] design_read_data;

  counters design_counters (
    .clk, .lookup_soon, .soon_label, .lookup_row(lookup_label[8:0]), .decision_deliver, .decision_error,
    .clear_write, .clear_row, .host_enable(host_counter_enable), .host_write(host_counter_write), .host_bank,
    .host_row, .counter_enable(design_enable), .counter_write(design_write), .counter_address(design_address),
    .counter_write_data(design_write_data), .counter_read_data(design_read_data), .counter_data(design_counter_data)
  );

  ram_256x64 design_ram0 (
    .clk, .enable(design_enable[0]), .write(design_write), .address(design_address),
    .write_data(design_write_data), .read_data(design_read_data[0])
  );

  ram_256x64 design_ram1 (
    .clk, .enable(design_enable[1]), .write(design_write), .address(design_address),
    .write_data(design_write_data), .read_data(design_read_data[1])
  );

  // mutant
  logic [1:0]       mutant_enable;
  logic             mutant_write;
  logic [7:0]       mutant_address;
  logic [63:0]      mutant_write_data;
  logic [1:0][63:0] mutant_read_data;
  logic [63:0]      mutant_counter_data;

  counters_mutant mutant_counters (
    .clk, .lookup_soon, .soon_label, .lookup_row(lookup_label[8:0]), .decision_deliver, .decision_error,
    .clear_write, .clear_row, .host_enable(host_counter_enable), .host_write(host_counter_write), .host_bank,
    .host_row, .counter_enable(mutant_enable), .counter_write(mutant_write), .counter_address(mutant_address),
    .counter_write_data(mutant_write_data), .counter_read_data(mutant_read_data), .counter_data(mutant_counter_data)
  );

  ram_256x64 mutant_ram0 (
    .clk, .enable(mutant_enable[0]), .write(mutant_write), .address(mutant_address),
    .write_data(mutant_write_data), .read_data(mutant_read_data[0])
  );

  ram_256x64 mutant_ram1 (
    .clk, .enable(mutant_enable[1]), .write(mutant_write), .address(mutant_address),
    .write_data(mutant_write_data), .read_data(mutant_read_data[1])
  );

  // The mutant keeps the design's row r in its row r ^ 32, so each copy keeps the row of the other's
  // kept row under that map. The rows of the two copies differ until the clear ends, and after it both
  // copies read the same value from rows that the map pairs until the first pair differs, which can be
  // the kept one.
  assign design_ram0.u_macro.tracked_row = tracked_row;
  assign design_ram1.u_macro.tracked_row = tracked_row;
  assign mutant_ram0.u_macro.tracked_row = tracked_row ^ 8'h20;
  assign mutant_ram1.u_macro.tracked_row = tracked_row ^ 8'h20;
  assign design_ram0.u_macro.other_data = design_other[0];
  assign design_ram1.u_macro.other_data = design_other[1];
  assign mutant_ram0.u_macro.other_data = mutant_other[0];
  assign mutant_ram1.u_macro.other_data = mutant_other[1];

  logic [1:0] paired_read;

  assign paired_read[0] = design_ram0.enable_q && mutant_ram0.enable_q
    && (design_ram0.address_q ^ 8'h20) == mutant_ram0.address_q;
  assign paired_read[1] = design_ram1.enable_q && mutant_ram1.enable_q
    && (design_ram1.address_q ^ 8'h20) == mutant_ram1.address_q;

  // history for the assumptions
  logic       first = 1'b1;
  logic [1:0] reset_cycles = '0;
  logic       soon_before = 1'b0;
  logic [1:0] soon_history = '0;
  logic [8:0] label_before;
  logic [7:0] tracked_before;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    reset_cycles <= rst_n ? 2'd0 : reset_cycles + {1'b0, reset_cycles != 2'd3};
    soon_before <= lookup_soon && rst_n;
    soon_history <= {soon_history[0], lookup_soon};
    label_before <= soon_label;
    tracked_before <= tracked_row;
  end

  // The lookup timing is that which lookup_timing proves on the front of the partition. A core reset lasts
  // two cycles at least, so that the clear also writes row 0 after a write-back in the first reset cycle.
  always_comb begin
    if (first) assume (!rst_n);
    if (reset_cycles == 2'd1) assume (!rst_n);
    if (!first) assume (tracked_row == tracked_before);
    if (ready && paired_read[0]) assume (design_other[0] == mutant_other[0]);
    if (ready && paired_read[1]) assume (design_other[1] == mutant_other[1]);

    if (lookup_soon) assume (ready && soon_history == '0);
    if (lookup_valid) assume (soon_before && lookup_label[8:0] == label_before);
  end

  // Read data is compared after every read of paired rows once the clear has ended. Without a read the kit's
  // macro gives an unknown word, and the clear's reads are used by no one, since host operations and lookups
  // wait for ready.
  logic [1:0] compared_read = '0;

  always_ff @(posedge clk) begin
    compared_read <= {ready && paired_read[1], ready && paired_read[0]};
  end

  always_comb begin
    assert (design_enable == mutant_enable && design_write == mutant_write);
    assert (design_counters.data_bank == mutant_counters.data_bank);
    if (compared_read[design_counters.data_bank]) assert (design_counter_data == mutant_counter_data);
    if (ready) begin
      assert (design_ram0.u_macro.tracked_data == mutant_ram0.u_macro.tracked_data);
      assert (design_ram1.u_macro.tracked_data == mutant_ram1.u_macro.tracked_data);
    end
  end

  // lemmas for the induction
  logic [8:0] tracked_design;
  logic [8:0] tracked_mutant;

  assign tracked_design = {1'b0, tracked_row};
  assign tracked_mutant = {1'b0, tracked_row ^ 8'h20};

  always_comb begin
    if (LEMMAS) begin
      assert (design_counters.port_bank == mutant_counters.port_bank);
      assert (design_counters.stage_row == mutant_counters.stage_row && design_counters.held_row == mutant_counters.held_row);
      assert (design_ram0.enable_q == mutant_ram0.enable_q && design_ram0.write_q == mutant_ram0.write_q);
      assert (design_ram1.enable_q == mutant_ram1.enable_q && design_ram1.write_q == mutant_ram1.write_q);
      if (compared_read[0]) assert (design_read_data[0] == mutant_read_data[0]);
      if (compared_read[1]) assert (design_read_data[1] == mutant_read_data[1]);

      // after the clear every access is paired
      if (!first) assert (u_table_clear.next_row != 9'd0 && (!u_table_clear.next_row[8] || u_table_clear.next_row[7:0] == 8'd0));
      if (ready) begin
        assert (u_table_clear.next_row[8]);
        assert ((design_ram0.address_q ^ 8'h20) == mutant_ram0.address_q);
        assert ((design_ram1.address_q ^ 8'h20) == mutant_ram1.address_q);
        if (design_ram0.write_q) assert (design_ram0.write_data_q == mutant_ram0.write_data_q);
        if (design_ram1.write_q) assert (design_ram1.write_data_q == mutant_ram1.write_data_q);
        if (u_lookup.stage_valid) assert (compared_read[design_counters.data_bank]);
        if (decision_deliver) begin
          assert (design_counters.held_frames == mutant_counters.held_frames);
          assert (design_counters.held_errors == mutant_counters.held_errors);
        end
      end

      // during the clear the port registers hold the clear's write of the row before next_row
      if ((rst_n && !ready) || (!rst_n && reset_cycles != 2'd0)) assert (!u_lookup.stage_valid && !decision_deliver);
      if (rst_n && !ready) begin
        assert (design_ram0.write_q && design_ram0.write_data_q == '0 && design_ram1.write_q && design_ram1.write_data_q == '0);
        assert (mutant_ram0.write_q && mutant_ram0.write_data_q == '0 && mutant_ram1.write_q && mutant_ram1.write_data_q == '0);
        assert (design_ram0.address_q == u_table_clear.next_row[7:0] - 8'd1 && mutant_ram0.address_q == design_ram0.address_q);
        assert (design_ram1.address_q == design_ram0.address_q && mutant_ram1.address_q == design_ram0.address_q);
        if (tracked_design + 9'd1 < u_table_clear.next_row) begin
          assert (design_ram0.u_macro.tracked_data == '0 && design_ram1.u_macro.tracked_data == '0);
        end
        if (tracked_mutant + 9'd1 < u_table_clear.next_row) begin
          assert (mutant_ram0.u_macro.tracked_data == '0 && mutant_ram1.u_macro.tracked_data == '0);
        end
      end
    end
  end

endmodule
