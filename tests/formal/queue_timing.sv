module queue_timing (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             word_valid,
  input  logic [11:0]      word_col,
  input  logic [383:0]     window_data,
  input  logic [1:0][31:0] config_read_data,
  input  logic [1:0]       decision_error
);

  // The stream count comes from the compactor, the window bytes are free, and the delineator, configuration
  // lookup and realigner are wired as in osudm_part. Header checks and labels are thereby free as well.
  logic [4:0]   next_count;
  logic [191:0] packed_data;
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

  compactor u_compactor (.clk, .rst_n, .word_valid, .word_col, .word_data(192'd0), .next_count, .packed_data);

  delineator u_delineator (
    .clk, .rst_n, .window_data, .next_count, .lookup_soon, .soon_label, .lookup_valid, .lookup_label, .lookup_seq,
    .crc_error, .sync_loss, .state, .position, .frame_wait, .frame_address, .frame_odd_address
  );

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

  lookup u_lookup (
    .clk, .rst_n, .lookup_soon, .soon_label, .lookup_valid, .lookup_label(lookup_label[15:9]),
    .clear_write(!rst_n), .clear_row(8'd0), .host_enable(1'b0), .host_write(1'b0), .host_bank(1'b0),
    .host_row(8'd0), .host_data(32'd0), .config_enable, .config_write, .config_address, .config_write_data,
    .config_read_data, .config_data, .check_deliver, .check_sequence, .decision_valid, .decision_deliver,
    .decision_conn, .dropped
  );

  logic         out_valid;
  logic         out_sop;
  logic         out_eop;
  logic [15:0]  out_conn;
  logic [1:0]   out_error;
  logic [191:0] out_data;

  realigner u_realigner (
    .clk, .rst_n, .window_data, .next_count, .frame_start(lookup_soon), .frame_wait, .frame_address,
    .frame_odd_address, .lookup_valid, .decision_valid, .decision_deliver, .decision_conn, .decision_error,
    .out_valid, .out_sop, .out_eop, .out_conn, .out_error, .out_data
  );

  // what the realigner proof takes from here
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
    if (rst_n && u_realigner.queue_count == 2'd2) assert (u_realigner.pop);
  end

endmodule
