--- a/rtl/part/sequence_check.sv
+++ b/rtl/part/sequence_check.sv
@@ -66,14 +66,18 @@
 
   // compare on the macro output, where a difference below 32768 is a gap and the rest a repeat
   logic [15:0] difference;
+  logic        restart;
   logic        sequence_gap;
   logic        sequence_repeat;
   logic [33:0] frame_state;
 
   assign difference = stage_sequence - state_data[15:0];
-  assign sequence_gap = check_sequence && difference != 16'd0 && !difference[15];
-  assign sequence_repeat = check_sequence && difference[15];
-  assign frame_state = {state_data[33], state_data[32] || sequence_gap || sequence_repeat, stage_sequence, next_expected};
+
+  // a clear spare bit marks the first frame since enable, where a jump to zero is a restart
+  assign restart = !state_data[33] && stage_sequence == 16'd0;
+  assign sequence_gap = check_sequence && !restart && difference != 16'd0 && !difference[15];
+  assign sequence_repeat = check_sequence && !restart && difference[15];
+  assign frame_state = {1'b1, state_data[32] || sequence_gap || sequence_repeat, stage_sequence, next_expected};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
