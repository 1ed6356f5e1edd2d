module realigner_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [383:0]     window_data,
  input  logic [4:0]       next_count,
  input  logic             lookup_soon,
  input  logic [8:0]       frame_wait,
  input  logic [5:0]       frame_address,
  input  logic [5:0]       frame_odd_address,
  input  logic             lookup_valid,
  input  logic             decision_valid,
  input  logic             decision_deliver,
  input  logic [15:0]      decision_conn,
  input  logic [1:0]       decision_error
);

  // design
  logic         design_out_valid;
  logic         design_out_sop;
  logic         design_out_eop;
  logic [15:0]  design_out_conn;
  logic [1:0]   design_out_error;
  logic [191:0] design_out_data;
  logic         design_tx_valid;
  logic         design_tx_sop;
  logic         design_tx_eop;
  logic [4:0]   design_tx_bytes;
  logic [15:0]  design_tx_conn;
  logic [1:0]   design_tx_error;
  logic [191:0] design_tx_data;

  realigner design_realigner (
    .clk, .rst_n, .window_data, .next_count, .frame_start(lookup_soon), .frame_wait, .frame_address,
    .frame_odd_address, .lookup_valid, .decision_valid, .decision_deliver, .decision_conn, .decision_error,
    .out_valid(design_out_valid), .out_sop(design_out_sop), .out_eop(design_out_eop), .out_conn(design_out_conn),
    .out_error(design_out_error), .out_data(design_out_data)
  );

  tx_register design_tx (
    .clk, .rst_n, .out_valid(design_out_valid), .out_sop(design_out_sop), .out_eop(design_out_eop),
    .out_conn(design_out_conn), .out_error(design_out_error), .out_data(design_out_data),
    .tx_valid(design_tx_valid), .tx_sop(design_tx_sop), .tx_eop(design_tx_eop), .tx_bytes(design_tx_bytes),
    .tx_conn(design_tx_conn), .tx_error(design_tx_error), .tx_data(design_tx_data)
  );

  // mutant
  logic         mutant_out_valid;
  logic         mutant_out_sop;
  logic         mutant_out_eop;
  logic [15:0]  mutant_out_conn;
  logic [1:0]   mutant_out_error;
  logic [191:0] mutant_out_data;
  logic         mutant_tx_valid;
  logic         mutant_tx_sop;
  logic         mutant_tx_eop;
  logic [4:0]   mutant_tx_bytes;
  logic [15:0]  mutant_tx_conn;
  logic [1:0]   mutant_tx_error;
  logic [191:0] mutant_tx_data;

  realigner_mutant mutant_realigner (
    .clk, .rst_n, .window_data, .next_count, .frame_start(lookup_soon), .frame_wait, .frame_address,
    .frame_odd_address, .lookup_valid, .decision_valid, .decision_deliver, .decision_conn, .decision_error,
    .out_valid(mutant_out_valid), .out_sop(mutant_out_sop), .out_eop(mutant_out_eop), .out_conn(mutant_out_conn),
    .out_error(mutant_out_error), .out_data(mutant_out_data)
  );

  tx_register mutant_tx (
    .clk, .rst_n, .out_valid(mutant_out_valid), .out_sop(mutant_out_sop), .out_eop(mutant_out_eop),
    .out_conn(mutant_out_conn), .out_error(mutant_out_error), .out_data(mutant_out_data),
    .tx_valid(mutant_tx_valid), .tx_sop(mutant_tx_sop), .tx_eop(mutant_tx_eop), .tx_bytes(mutant_tx_bytes),
    .tx_conn(mutant_tx_conn), .tx_error(mutant_tx_error), .tx_data(mutant_tx_data)
  );

  // Both copies write the last-word flag of a word that they queue. The mutant also writes it at the free
  // entry when nothing is queued, which is the entry at the head only when the queue holds two words. That
  // the design's queue never holds two words in a cycle without a pop is proved by queue_timing on the front
  // of the partition.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
    if (rst_n && design_realigner.queue_count == 2'd2) assume (design_realigner.pop);
  end

  // the cross-connect link in every cycle
  always_comb begin
    assert (design_tx_valid == mutant_tx_valid && design_tx_sop == mutant_tx_sop && design_tx_eop == mutant_tx_eop);
    assert (design_tx_bytes == mutant_tx_bytes && design_tx_conn == mutant_tx_conn);
    assert (design_tx_error == mutant_tx_error && design_tx_data == mutant_tx_data);
  end

  // lemmas for the induction, where the last-word flag is compared while its entry holds a word
  logic [1:0] word_held;

  assign word_held[0] = design_realigner.queue_count == 2'd2 || (design_realigner.queue_count == 2'd1 && !design_realigner.queue_read);
  assign word_held[1] = design_realigner.queue_count == 2'd2 || (design_realigner.queue_count == 2'd1 && design_realigner.queue_read);

  always_comb begin
    assert (design_realigner.active == mutant_realigner.active && design_realigner.word_index == mutant_realigner.word_index);
    assert (design_realigner.word_wait == mutant_realigner.word_wait);
    assert (design_realigner.result_due == mutant_realigner.result_due && design_realigner.confirmed == mutant_realigner.confirmed);
    assert (design_realigner.hold_step == mutant_realigner.hold_step && design_realigner.word_step == mutant_realigner.word_step);
    assert (design_realigner.last_word_step == mutant_realigner.last_word_step);
    assert (design_realigner.selected_valid == mutant_realigner.selected_valid);
    assert (design_realigner.selected_first == mutant_realigner.selected_first);
    assert (design_realigner.selected_last == mutant_realigner.selected_last);
    assert (design_realigner.selected_data == mutant_realigner.selected_data);
    assert (design_realigner.queue_read == mutant_realigner.queue_read && design_realigner.queue_write == mutant_realigner.queue_write);
    assert (design_realigner.queue_count == mutant_realigner.queue_count && design_realigner.queue_count != 2'd3);
    assert (design_realigner.decision_read == mutant_realigner.decision_read);
    assert (design_realigner.decision_write == mutant_realigner.decision_write);
    assert (design_realigner.decision_count == mutant_realigner.decision_count);
    assert ((design_realigner.queue_count == 2'd1) == (design_realigner.queue_read != design_realigner.queue_write));
    assert (design_realigner.queue_data[0] == mutant_realigner.queue_data[0]);
    assert (design_realigner.queue_data[1] == mutant_realigner.queue_data[1]);
    assert (design_realigner.queue_first == mutant_realigner.queue_first);
    assert (design_realigner.decision_stored_deliver == mutant_realigner.decision_stored_deliver);
    assert (design_realigner.decision_stored_conn[0] == mutant_realigner.decision_stored_conn[0]);
    assert (design_realigner.decision_stored_conn[1] == mutant_realigner.decision_stored_conn[1]);
    assert (design_realigner.decision_stored_error[0] == mutant_realigner.decision_stored_error[0]);
    assert (design_realigner.decision_stored_error[1] == mutant_realigner.decision_stored_error[1]);
    if (word_held[0]) assert (design_realigner.queue_last[0] == mutant_realigner.queue_last[0]);
    if (word_held[1]) assert (design_realigner.queue_last[1] == mutant_realigner.queue_last[1]);
  end

endmodule
