module ctrl_clock (
  output wire clk_core,
  output wire clk_ctrl
);

  // clk_ctrl rises on every second rising edge of clk_core, as the clock gate makes it. The formal global
  // clock needs Yosys's own reader, so this file is read with read_verilog -formal.
  reg [1:0] formal_step = 2'd0;

  always @($global_clock) begin
    formal_step <= formal_step + 2'd1;
  end

  assign clk_core = formal_step[0];
  assign clk_ctrl = formal_step == 2'd3;

endmodule
