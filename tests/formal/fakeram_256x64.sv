module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // One row is kept, at an address that the miter chooses freely and holds. Every other read, and the
  // port after a cycle with ce_in low (unknown in the kit's model), gives other_data, which the miter drives.
  logic [7:0]  tracked_row;
  logic [63:0] other_data;
  logic [63:0] tracked_data;

  // a write replaces the row, and the port gives the old row
  always_ff @(posedge clk) begin
    if (ce_in && we_in && addr_in == tracked_row) begin
      tracked_data <= wd_in;
    end
    rd_out <= (ce_in && addr_in == tracked_row) ? tracked_data : other_data;
  end

endmodule
