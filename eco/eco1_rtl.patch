--- a/rtl/part/delineator.sv
+++ b/rtl/part/delineator.sv
@@ -19,7 +19,7 @@
   localparam logic [1:0] HUNT = 2'd0;
   localparam logic [1:0] PRESYNC = 2'd1;
   localparam logic [1:0] SYNC = 2'd2;
-  localparam int FAILURE_LIMIT = 8;
+  localparam int FAILURE_LIMIT = 3;
   localparam int FAILURE_BITS = $clog2(FAILURE_LIMIT);
 
   // candidate tracker: header_wait is the candidate's stream byte plus 7 minus the bytes in the window,
@@ -34,16 +34,14 @@
 
   assign last_failure = failures == FAILURE_BITS'(FAILURE_LIMIT - 1);
 
-  // hunt reload after the last failure in sync: the first position 0 after the failed header.
+  // hunt reload after the last failure in sync: the failed header's position plus one, 193 bytes on.
   // The reload must lie at least 8 bytes past the failed header, because the window may have dropped
   // an earlier header by the time the failure is known.
-  logic [8:0] reload_distance;
   logic [5:0] reload_address;
   logic [7:0] reload_position;
 
-  assign reload_distance = (candidate_position <= 8'd184) ? 9'd192 - 9'(candidate_position) : 9'd384 - 9'(candidate_position);
-  assign reload_address = 6'd0;
-  assign reload_position = 8'd0;
+  assign reload_address = (candidate_address == 6'd47) ? 6'd0 : candidate_address + 6'd1;
+  assign reload_position = (candidate_position == 8'd191) ? 8'd0 : candidate_position + 8'd1;
 
   // steps less the count that enters the window with them, registered a cycle ahead from next_count
   logic signed [8:0] hold_step;
@@ -55,7 +53,7 @@
     hold_step <= -9'(next_count);
     hunt_step <= 9'sd25 - 9'(next_count);
     frame_step <= 9'sd192 - 9'(next_count);
-    reload_step <= $signed(reload_distance) - 9'(next_count);
+    reload_step <= 9'sd193 - 9'(next_count);
   end
 
   // a pass restarts the tracker at the next frame
