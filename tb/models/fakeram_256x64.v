`timescale 1ns/1ps

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer row;

`ifdef VERILATOR
  // The counter_wrap run of osudm_tb writes counter rows here, into the macro of the partition and bank that the
  // instance path names (u_part3, u_counter_ram1), which the RTL and both netlists keep. The writes come at a
  // falling edge of the clock. The four-state benches run in Icarus without the bench package and leave this out.
  initial begin : counter_hook
    string path;
    integer partition;
    integer bank;
    path = $sformatf("%m");
    partition = osudm_bench_pkg::path_number(path, "u_part");
    bank = osudm_bench_pkg::path_number(path, "u_counter_ram");
    osudm_bench_pkg::counter_hooks.push_back(path);
    forever begin
      @(osudm_bench_pkg::counter_write_request);
      foreach (osudm_bench_pkg::counter_writes[item])
        if (!osudm_bench_pkg::counter_writes[item].done && osudm_bench_pkg::counter_writes[item].partition == partition
            && osudm_bench_pkg::counter_writes[item].bank == bank) begin
          mem[osudm_bench_pkg::counter_writes[item].row] = osudm_bench_pkg::counter_writes[item].value;
          osudm_bench_pkg::counter_writes[item].done = 1;
        end
    end
  end
`endif

  // a write replaces the row and the read port gives the old row. The kit's model ORs the write into the row
  // instead, so a row that starts unknown would stay unknown through the table clear. As in the kit's model, the
  // read port is unknown after a cycle with ce_in low.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
      mem[addr_in] <= wd_in;
    end else begin
      // an unknown enable, write or address may have written any row that it reaches
      rd_out <= {BITS{1'bx}};
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (row = 0; row < WORD_DEPTH; row = row + 1) begin
            mem[row] <= {BITS{1'bx}};
          end
        end else begin
          mem[addr_in] <= {BITS{1'bx}};
        end
      end
    end
  end

endmodule
