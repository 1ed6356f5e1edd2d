module abandon_miter (
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,

  // spine
  input  logic        spine_req_valid,
  input  logic        spine_req_write,
  input  logic [11:0] spine_req_addr,
  input  logic [31:0] spine_req_wdata,

  // datapath
  input  logic        ready,
  input  logic        lookup_soon,
  input  logic        crc_error,
  input  logic        dropped,
  input  logic        sync_loss,
  input  logic        tag_error,
  input  logic [1:0]  state,
  input  logic [7:0]  position,
  input  logic [31:0] config_data,
  input  logic [33:0] state_data,
  input  logic [63:0] counter_data
);

  logic clk_core;
  logic clk_ctrl;

  ctrl_clock u_ctrl_clock (.clk_core, .clk_ctrl);

  // design
  logic        design_rsp_valid;
  logic        design_rsp_error;
  logic [31:0] design_rsp_rdata;
  logic [1:0]  design_alarm;
  logic        design_req;
  logic        design_request_write;
  logic [11:0] design_request_address;
  logic [31:0] design_request_wdata;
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

  host_port_ctrl design_ctrl (
    .clk(clk_ctrl), .rst_n(rst_ctrl_n), .core_rst_n(rst_core_n), .spine_req_valid, .spine_req_write,
    .spine_req_addr, .spine_req_wdata, .spine_rsp_valid(design_rsp_valid), .spine_rsp_error(design_rsp_error),
    .spine_rsp_rdata(design_rsp_rdata), .req(design_req), .request_write(design_request_write),
    .request_address(design_request_address), .request_wdata(design_request_wdata), .ack(design_ack),
    .result_error(design_result_error), .result_rdata(design_result_rdata), .state,
    .tag_alarm(design_tag_alarm), .alarm(design_alarm)
  );

  host_port_core design_core (
    .clk(clk_core), .rst_n(rst_core_n), .req(design_req), .request_write(design_request_write),
    .request_address(design_request_address), .request_wdata(design_request_wdata), .ack(design_ack),
    .result_error(design_result_error), .result_rdata(design_result_rdata), .ready, .lookup_soon, .crc_error,
    .dropped, .sync_loss, .tag_error, .state, .position, .tag_alarm(design_tag_alarm),
    .config_enable(design_config_enable), .config_write(design_config_write), .state_enable(design_state_enable),
    .state_write(design_state_write), .state_write_data(design_state_write_data),
    .counter_enable(design_counter_enable), .counter_write(design_counter_write), .row_bank(design_bank),
    .row(design_row), .config_data, .state_data, .counter_data
  );

  // mutant
  logic        mutant_rsp_valid;
  logic        mutant_rsp_error;
  logic [31:0] mutant_rsp_rdata;
  logic [1:0]  mutant_alarm;
  logic        mutant_req;
  logic        mutant_request_write;
  logic [11:0] mutant_request_address;
  logic [31:0] mutant_request_wdata;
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

  host_port_ctrl mutant_ctrl (
    .clk(clk_ctrl), .rst_n(rst_ctrl_n), .core_rst_n(rst_core_n), .spine_req_valid, .spine_req_write,
    .spine_req_addr, .spine_req_wdata, .spine_rsp_valid(mutant_rsp_valid), .spine_rsp_error(mutant_rsp_error),
    .spine_rsp_rdata(mutant_rsp_rdata), .req(mutant_req), .request_write(mutant_request_write),
    .request_address(mutant_request_address), .request_wdata(mutant_request_wdata), .ack(mutant_ack),
    .result_error(mutant_result_error), .result_rdata(mutant_result_rdata), .state,
    .tag_alarm(mutant_tag_alarm), .alarm(mutant_alarm)
  );

  host_port_core_mutant mutant_core (
    .clk(clk_core), .rst_n(rst_core_n), .req(mutant_req), .request_write(mutant_request_write),
    .request_address(mutant_request_address), .request_wdata(mutant_request_wdata), .ack(mutant_ack),
    .result_error(mutant_result_error), .result_rdata(mutant_result_rdata), .ready, .lookup_soon, .crc_error,
    .dropped, .sync_loss, .tag_error, .state, .position, .tag_alarm(mutant_tag_alarm),
    .config_enable(mutant_config_enable), .config_write(mutant_config_write), .state_enable(mutant_state_enable),
    .state_write(mutant_state_write), .state_write_data(mutant_state_write_data),
    .counter_enable(mutant_counter_enable), .counter_write(mutant_counter_write), .row_bank(mutant_bank),
    .row(mutant_row), .config_data, .state_data, .counter_data
  );

  // history in core cycles for the assumptions
  logic       first = 1'b1;
  logic       ready_before = 1'b0;
  logic       reset_before = 1'b0;
  logic [1:0] reset_cycles = '0;
  logic [6:0] soon_history = '0;
  logic [6:0] ready_history = '0;

  always_ff @(posedge clk_core) begin
    first <= 1'b0;
    ready_before <= ready;
    reset_before <= !rst_core_n;
    reset_cycles <= rst_core_n ? 2'd0 : reset_cycles + {1'b0, reset_cycles != 2'd3};
    soon_history <= {soon_history[5:0], lookup_soon};
    ready_history <= {ready_history[5:0], ready};
  end

  // The lookup and ready timing is that which lookup_spacing proves on the front of the partition. A core
  // reset lasts two core cycles at least, so that the control side sees it.
  always_comb begin
    if (first) assume (!rst_core_n);
    if (reset_cycles == 2'd1) assume (!rst_core_n);
    if (ready_before && !reset_before) assume (ready);
    if (lookup_soon) assume (soon_history == '0 && ready_history == '1);
  end

  // spine responses, alarms and table ports in every cycle
  always_comb begin
    assert (design_rsp_valid == mutant_rsp_valid && design_rsp_error == mutant_rsp_error);
    assert (design_rsp_rdata == mutant_rsp_rdata && design_alarm == mutant_alarm);
    assert (design_config_enable == mutant_config_enable && design_config_write == mutant_config_write);
    assert (design_state_enable == mutant_state_enable && design_state_write == mutant_state_write);
    assert (design_state_write_data == mutant_state_write_data);
    assert (design_counter_enable == mutant_counter_enable && design_counter_write == mutant_counter_write);
    assert (design_bank == mutant_bank && design_row == mutant_row);
  end

endmodule
