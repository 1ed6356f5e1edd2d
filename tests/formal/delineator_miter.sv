module delineator_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] window_data,
  input  logic [4:0]   next_count
);
  logic [75:0] design_outputs;
  logic [75:0] mutant_outputs;

  delineator design_copy (
    .clk, .rst_n, .window_data, .next_count,
    .lookup_soon(design_outputs[0]), .soon_label(design_outputs[9:1]), .lookup_valid(design_outputs[10]),
    .lookup_label(design_outputs[26:11]), .lookup_seq(design_outputs[42:27]), .crc_error(design_outputs[43]),
    .sync_loss(design_outputs[44]), .state(design_outputs[46:45]), .position(design_outputs[54:47]),
    .frame_wait(design_outputs[63:55]), .frame_address(design_outputs[69:64]), .frame_odd_address(design_outputs[75:70])
  );

  delineator_mutant mutant_copy (
    .clk, .rst_n, .window_data, .next_count,
    .lookup_soon(mutant_outputs[0]), .soon_label(mutant_outputs[9:1]), .lookup_valid(mutant_outputs[10]),
    .lookup_label(mutant_outputs[26:11]), .lookup_seq(mutant_outputs[42:27]), .crc_error(mutant_outputs[43]),
    .sync_loss(mutant_outputs[44]), .state(mutant_outputs[46:45]), .position(mutant_outputs[54:47]),
    .frame_wait(mutant_outputs[63:55]), .frame_address(mutant_outputs[69:64]), .frame_odd_address(mutant_outputs[75:70])
  );

  // reset in the first cycle, outputs equal from the cycle after
  logic first = 1'b1;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) started <= 1'b1;
  end

  always_comb begin
    if (first) assume (!rst_n);
    if (started) assert (design_outputs == mutant_outputs);
  end
endmodule
