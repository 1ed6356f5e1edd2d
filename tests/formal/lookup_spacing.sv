module lookup_spacing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_valid,
  input  logic         rx_sof,
  input  logic [1:0]   rx_row,
  input  logic [11:0]  rx_col,
  input  logic [191:0] rx_data
);

  // front of the partition, wired as in osudm_part
  logic         clear_write;
  logic [7:0]   clear_row;
  logic         ready;
  logic         word_valid;
  logic [11:0]  word_col;
  logic [191:0] word_data;
  logic         tag_error;
  logic [4:0]   next_count;
  logic [191:0] packed_data;
  logic [383:0] window_data;
  logic         lookup_soon;
  logic [8:0]   soon_label;
  logic         lookup_valid;
  logic [15:0]  lookup_label;
  logic [15:0]  lookup_seq;
  logic         crc_error;
  logic         sync_loss;
  logic [1:0]   state;
  logic [7:0]   position;
  logic [8:0]   frame_wait;
  logic [5:0]   frame_address;
  logic [5:0]   frame_odd_address;

  table_clear u_table_clear (.clk, .rst_n, .clear_write, .clear_row, .ready);

  rx_register u_rx_register (
    .clk, .rst_n, .accept(ready), .rx_valid, .rx_sof, .rx_row, .rx_col, .rx_data, .word_valid, .word_col,
    .word_data, .tag_error
  );

  compactor u_compactor (.clk, .rst_n, .word_valid, .word_col, .word_data, .next_count, .packed_data);

  aligner u_aligner (.clk, .rst_n, .next_count, .packed_data, .window_data);

  delineator u_delineator (
    .clk, .rst_n, .window_data, .next_count, .lookup_soon, .soon_label, .lookup_valid, .lookup_label, .lookup_seq,
    .crc_error, .sync_loss, .state, .position, .frame_wait, .frame_address, .frame_odd_address
  );

  // what the abandon proof takes from here
  logic       first = 1'b1;
  logic       ready_before = 1'b0;
  logic       reset_before = 1'b0;
  logic [6:0] soon_history = '0;
  logic [6:0] ready_history = '0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    ready_before <= ready;
    reset_before <= !rst_n;
    soon_history <= {soon_history[5:0], lookup_soon};
    ready_history <= {ready_history[5:0], ready};
  end

  always_comb begin
    if (first) assume (!rst_n);
    if (ready_before && !reset_before) assert (ready);
    if (lookup_soon) assert (soon_history == '0 && ready_history == '1);
  end

endmodule
