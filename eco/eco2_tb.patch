--- a/tb/osudm_bench_pkg.sv
+++ b/tb/osudm_bench_pkg.sv
@@ -14,7 +14,7 @@
 
   // the revision under test: A the frozen design, B with ECO 1, C with ECO 1 and ECO 2
 `ifndef OSUDM_REVISION
-`define OSUDM_REVISION "B"
+`define OSUDM_REVISION "C"
 `endif
   localparam byte REVISION = `OSUDM_REVISION;
 
@@ -22,6 +22,9 @@
   localparam int FAILURE_LIMIT = REVISION == "A" ? 8 : 3;
   localparam bit RESTART_NEXT_POSITION = REVISION != "A";
 
+  // a jump to zero on the first frame after the enable is a restart, and every delivered frame sets spare
+  localparam bit FIRST_FRAME_RESTART = REVISION == "C";
+
   // the stimulus of the base runs stays that of revision A
   localparam int BASE_FAILURE_LIMIT = 8;
 
@@ -1099,10 +1102,12 @@
           if (!frame.delivered && !frame.stranded)
             return 0;
           flags = world.config_row[1] ? sequence_flags(frame.sequence_number, world.state_row[15:0]) : 2'b00;
+          if (FIRST_FRAME_RESTART && !world.state_row[33] && frame.sequence_number == 0)
+            flags = 2'b00;
           if (!frame.stranded && (frame.conn !== world.config_row[31:16] || frame.error !== flags))
             return 0;
-          world.state_row = {world.state_row[33], world.state_row[32] | (flags != 0), 16'(frame.sequence_number),
-                             16'(frame.sequence_number + 1)};
+          world.state_row = {world.state_row[33] | FIRST_FRAME_RESTART, world.state_row[32] | (flags != 0),
+                             16'(frame.sequence_number), 16'(frame.sequence_number + 1)};
           world.frames = world.frames + 1;
           if (flags != 0)
             world.seq_errors = world.seq_errors + 1;
--- a/tb/osudm_tb.sv
+++ b/tb/osudm_tb.sv
@@ -141,9 +141,11 @@
 
   int checks_done;
 
-  // ECO runs, alone or as a group under the ECO's name (eco1), each in its own initial block
-  string eco_runs[5] = '{"eco1_three_failures", "eco1_two_failures_and_a_pass", "eco1_wrap", "eco1_every_position",
-                         "eco1_core_reset"};
+  // ECO runs, alone or as a group under the ECO's name (eco1, eco2), each in its own initial block
+  string eco_runs[11] = '{"eco1_three_failures", "eco1_two_failures_and_a_pass", "eco1_wrap", "eco1_every_position",
+                          "eco1_core_reset", "eco2_restart_on_first_frame", "eco2_later_jump_to_zero",
+                          "eco2_first_frame_jumps_elsewhere", "eco2_rewrite_does_not_rearm", "eco2_core_reset",
+                          "eco2_counters_once"};
   string run_choice;
   int eco_turn = 0;
   bit eco_group = 0;
@@ -2819,6 +2821,378 @@
     eco_turn++;
   end
 
+  // ECO 2: a jump to zero on the first frame after the enable is a restart
+
+  function int target_of(int partition);
+    return label_of(partition, 2);
+  endfunction
+
+  function void write_state(int partition, int label, int expected_number, int last_number = 0);
+    void'(host_write(part_address(partition, STATE_BASE + 2 * label), {16'(last_number), 16'(expected_number)}));
+  endfunction
+
+  function void read_state(int partition, int label);
+    void'(host_read(part_address(partition, STATE_BASE + 2 * label)));
+    void'(host_read(part_address(partition, STATE_BASE + 2 * label + 1)));
+  endfunction
+
+  function void read_counts(int partition, int label);
+    void'(host_read(part_address(partition, COUNT_BASE + 2 * label)));
+    void'(host_read(part_address(partition, COUNT_BASE + 2 * label + 1)));
+  endfunction
+
+  // frames numbered as given, one after another
+  function void send(int partition, int label, int numbers[$]);
+    foreach (numbers[item])
+      plan(partition, label, numbers[item] & 16'hFFFF);
+  endfunction
+
+  // the planned frames have been sent and three frames of the background connection have left after them
+  task automatic settle();
+    int delivered[PARTITIONS];
+    longint stop;
+    stop = now + 20000;
+    for (int index = 0; index < PARTITIONS; index++)
+      while (source[index].plans.size() > 0) begin
+        if (now > stop)
+          fail($sformatf("partition %0d did not send its planned frames", index));
+        tick();
+      end
+    for (int index = 0; index < PARTITIONS; index++)
+      delivered[index] = model[index].delivered_count;
+    for (int index = 0; index < PARTITIONS; index++)
+      while (model[index].delivered_count < delivered[index] + 3) begin
+        if (now > stop)
+          fail($sformatf("partition %0d delivered no frame after its planned frames", index));
+        tick();
+      end
+  endtask
+
+  task automatic eco2_start(int rates[PARTITIONS]);
+    int positions[PARTITIONS];
+    for (int index = 0; index < PARTITIONS; index++)
+      positions[index] = (37 * index + 11) % FRAME_BYTES;
+    eco_start(rates, positions);
+  endtask
+
+  task automatic read_targets(bit counts);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      read_state(index, target_of(index));
+      if (counts)
+        read_counts(index, target_of(index));
+    end
+    wait_host();
+  endtask
+
+  task automatic run_eco2_restart_on_first_frame();
+    int rates[PARTITIONS];
+    int expected[PARTITIONS];
+    rates = '{RATE_FULL, RATE_HALF, RATE_FULL, RATE_EIGHT, RATE_FULL, RATE_FULL, RATE_HALF, RATE_FULL};
+    eco2_start(rates);
+
+    // the expected number that the jump to zero meets: 0 (in sequence), 1, the limits of gap and repeat, and 65535.
+    // Partition 6 has seq_error set before its mark is armed again, and partition 7 writes its state after the enable.
+    expected = '{0, 1, 32767, 32768, 32769, 65535, 6, 1000};
+    for (int index = 0; index < PARTITIONS; index++) begin
+      if (index < 6)
+        write_state(index, target_of(index), expected[index], 16'hFFFF);
+      void'(configure(index, target_of(index), conn_of(index, 2)));
+      if (index == 7)
+        write_state(index, target_of(index), expected[index], 16'hFFFF);
+    end
+    wait_host();
+    send(6, target_of(6), '{0, 5});
+    settle();
+    void'(configure(6, target_of(6), conn_of(6, 2), 0));
+    wait_host();
+    void'(configure(6, target_of(6), conn_of(6, 3)));
+    read_targets(0);
+
+    // the mark is armed before the first frame and spent by it
+    for (int index = 0; index < PARTITIONS; index++)
+      send(index, target_of(index), '{0});
+    settle();
+    read_targets(1);
+
+    // the frames after the restart are in sequence from 1
+    for (int index = 0; index < PARTITIONS; index++)
+      send(index, target_of(index), '{1, 2, 3});
+    settle();
+    read_targets(1);
+    for (int index = 0; index < PARTITIONS; index++)
+      read_registers(index);
+    finish_run();
+  endtask
+
+  task automatic run_eco2_later_jump_to_zero();
+    int rates[PARTITIONS];
+    int expected[PARTITIONS];
+    rates = '{RATE_FULL, RATE_FULL, RATE_HALF, RATE_FULL, RATE_EIGHT, RATE_FULL, RATE_FULL, RATE_HALF};
+    eco2_start(rates);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      write_state(index, target_of(index), 500 + index);
+      void'(configure(index, target_of(index), conn_of(index, 2)));
+    end
+    wait_host();
+
+    // a restart, and frames in sequence after it
+    // partition 7 sends a second zero right after the restart, which is a repeat
+    for (int index = 0; index < PARTITIONS; index++)
+      send(index, target_of(index), index == 7 ? '{0, 0, 1, 2} : '{0, 1, 2});
+    settle();
+    read_targets(0);
+
+    // the state rewritten on the spent mark, so that a later jump to zero meets these expected numbers:
+    // 3 (none written), 40000 and 32769 (gaps), 32768 and 1 (repeats), 65535 (gap of one), and 0 after the wrap
+    expected = '{3, 40000, 32768, 32769, 1, 65535, 65535, 3};
+    for (int index = 1; index < 7; index++)
+      write_state(index, target_of(index), expected[index], 7);
+    wait_host();
+    send(6, target_of(6), '{65535});
+    for (int index = 0; index < PARTITIONS; index++)
+      send(index, target_of(index), '{0});
+    settle();
+    read_targets(1);
+    for (int index = 0; index < PARTITIONS; index++)
+      send(index, target_of(index), '{1, 2});
+    settle();
+    read_targets(1);
+    for (int index = 0; index < PARTITIONS; index++)
+      read_registers(index);
+    finish_run();
+  endtask
+
+  task automatic run_eco2_first_frame_jumps_elsewhere();
+    int rates[PARTITIONS];
+    int expected[PARTITIONS];
+    int first[PARTITIONS];
+    rates = '{RATE_FULL, RATE_HALF, RATE_FULL, RATE_FULL, RATE_EIGHT, RATE_FULL, RATE_HALF, RATE_FULL};
+    eco2_start(rates);
+
+    // first frames with a gap, a repeat, in sequence (also at 0), and 65535 and 32768 from 0 (repeats)
+    expected = '{0, 100, 100, 100, 0, 50000, 0, 0};
+    first = '{5, 99, 101, 100, 0, 1, 65535, 32768};
+    for (int index = 0; index < PARTITIONS; index++) begin
+      if (expected[index] != 0)
+        write_state(index, target_of(index), expected[index]);
+      void'(configure(index, target_of(index), conn_of(index, 2)));
+    end
+    wait_host();
+    for (int index = 0; index < PARTITIONS; index++)
+      send(index, target_of(index), '{first[index]});
+    settle();
+    read_targets(1);
+
+    // the mark is spent, so a jump to zero is an error, except after 65535 where 0 is expected
+    for (int index = 0; index < PARTITIONS; index++)
+      send(index, target_of(index), '{0, 1});
+    settle();
+    read_targets(1);
+    for (int index = 0; index < PARTITIONS; index++)
+      read_registers(index);
+    finish_run();
+  endtask
+
+  task automatic run_eco2_rewrite_does_not_rearm();
+    int rates[PARTITIONS];
+    rates = '{RATE_FULL, RATE_FULL, RATE_HALF, RATE_FULL, RATE_FULL, RATE_EIGHT, RATE_FULL, RATE_HALF};
+    eco2_start(rates);
+
+    // partition 1 enables without the sequence check, the others with it, and every first frame spends the mark
+    for (int index = 0; index < PARTITIONS; index++) begin
+      write_state(index, target_of(index), 9 + index);
+      void'(configure(index, target_of(index), conn_of(index, 2), 1, index != 1));
+    end
+    wait_host();
+    for (int index = 0; index < PARTITIONS; index++)
+      send(index, target_of(index), index == 1 ? '{7} : '{0, 1, 2});
+    settle();
+    read_targets(0);
+
+    // rewrites that leave the connection enabled: a new conn_id, the sequence check turned on, the same row again,
+    // and a state write. Partitions 3, 4 and 6 disable the connection instead, 3 with frames dropped meanwhile.
+    for (int index = 0; index < PARTITIONS; index++)
+      case (index)
+        0: void'(configure(index, target_of(index), conn_of(index, 5)));
+        1: void'(configure(index, target_of(index), conn_of(index, 2)));
+        2: void'(configure(index, target_of(index), conn_of(index, 2)));
+        5: write_state(index, target_of(index), 300);
+        7: void'(configure(index, target_of(index), 16'hBEEF));
+        default: void'(configure(index, target_of(index), conn_of(index, 2), 0));
+      endcase
+    wait_host();
+    send(3, target_of(3), '{0, 1});
+    settle();
+
+    // enabled again: partition 4 with the check off and then a rewrite that turns it on, which keeps the mark armed,
+    // and partition 6 twice
+    void'(configure(3, target_of(3), conn_of(3, 6)));
+    void'(configure(4, target_of(4), conn_of(4, 6), 1, 0));
+    void'(configure(6, target_of(6), conn_of(6, 6)));
+    wait_host();
+    void'(configure(4, target_of(4), conn_of(4, 7)));
+    void'(configure(6, target_of(6), conn_of(6, 6), 0));
+    wait_host();
+    void'(configure(6, target_of(6), conn_of(6, 7)));
+    write_state(3, target_of(3), 500);
+    read_targets(0);
+
+    // a jump to zero: an error where the mark was spent, a restart where the connection was enabled again
+    for (int index = 0; index < PARTITIONS; index++)
+      send(index, target_of(index), '{0, 1});
+    settle();
+    read_targets(1);
+    for (int index = 0; index < PARTITIONS; index++)
+      read_registers(index);
+    finish_run();
+  endtask
+
+  task automatic run_eco2_core_reset();
+    int rates[PARTITIONS];
+    rates = '{RATE_FULL, RATE_HALF, RATE_FULL, RATE_FULL, RATE_EIGHT, RATE_FULL, RATE_FULL, RATE_HALF};
+    eco2_start(rates);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      write_state(index, target_of(index), 40 + index);
+      void'(configure(index, target_of(index), conn_of(index, 2)));
+    end
+    wait_host();
+    for (int index = 0; index < PARTITIONS; index++)
+      send(index, target_of(index), '{0, 1});
+    settle();
+    read_targets(0);
+
+    // a control reset keeps the spent mark, so a jump to zero is a repeat
+    ctrl_reset_pulse();
+    ticks(8);
+    read_targets(0);
+    for (int index = 0; index < PARTITIONS; index++)
+      send(index, target_of(index), '{0});
+    settle();
+    read_targets(1);
+
+    // a core reset clears the rows, the mark with them
+    sources_off();
+    ticks(2);
+    core_reset_pulse();
+    wait_ready();
+    read_targets(0);
+
+    // enabled again: a state write before or after the enable gives a restart, none leaves 0 expected, so that a first
+    // frame numbered 9 is a gap
+    for (int index = 0; index < PARTITIONS; index++) begin
+      void'(configure(index, label_of(index, 0), conn_of(index, 0)));
+      if (index % 3 == 0)
+        write_state(index, target_of(index), 77);
+      void'(configure(index, target_of(index), conn_of(index, 2)));
+      if (index % 3 == 1)
+        write_state(index, target_of(index), 78);
+    end
+    wait_host();
+    for (int index = 0; index < PARTITIONS; index++)
+      source[index].rate = rates[index];
+    wait_sync(20000);
+    read_targets(0);
+    for (int index = 0; index < PARTITIONS; index++)
+      send(index, target_of(index), index % 3 == 2 ? '{9, 10} : '{0, 1});
+    settle();
+    read_targets(1);
+    for (int index = 0; index < PARTITIONS; index++)
+      read_registers(index);
+    finish_run();
+  endtask
+
+  // connections c and c + 256 share a row address in the two banks; partitions 4 to 7 interleave c + 1 and c + 257 too
+  task automatic run_eco2_counters_once();
+    int rates[PARTITIONS];
+    int labels[PARTITIONS][$];
+    int numbers[4][$];
+    rates = '{RATE_FULL, RATE_FULL, RATE_FULL, RATE_FULL, RATE_FULL, RATE_FULL, RATE_HALF, RATE_FULL};
+    eco2_start(rates);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      int base;
+      base = target_of(index) % 256;
+      labels[index] = '{base, base + 256};
+      if (index >= 4) begin
+        labels[index].push_back(base + 1);
+        labels[index].push_back(base + 257);
+      end
+      foreach (labels[index][item]) begin
+        write_state(index, labels[index][item], 1000 * item + 20 + index);
+        void'(configure(index, labels[index][item], conn_of(index, 8 + item), 1, item != 3));
+      end
+    end
+    wait_host();
+
+    // restarts, gaps, repeats, later jumps to zero and frames in sequence, the fourth connection without the check
+    numbers[0] = '{0, 1, 2, 9, 5, 6, 0, 1};
+    numbers[1] = '{0, 1, 40000, 40001, 39000, 39001, 0, 1};
+    numbers[2] = '{4, 0, 1, 2, 3, 0, 1, 2};
+    numbers[3] = '{0, 1, 9, 0, 1, 2, 3, 0};
+    for (int step = 0; step < 8; step++)
+      for (int index = 0; index < PARTITIONS; index++) begin
+        foreach (labels[index][item])
+          plan(index, labels[index][item], numbers[item][step]);
+
+        // a dropped frame and an unknown label between them in some partitions
+        if (index % 2 == 1 && step % 3 == 0)
+          plan_headers(index, step == 3 ? "U" : "D");
+      end
+    for (int index = 0; index < PARTITIONS; index++)
+      read_counts(index, labels[index][0]);
+    settle();
+    for (int index = 0; index < PARTITIONS; index++)
+      foreach (labels[index][item]) begin
+        read_state(index, labels[index][item]);
+        read_counts(index, labels[index][item]);
+      end
+    wait_host();
+    for (int index = 0; index < PARTITIONS; index++)
+      read_registers(index);
+    finish_run();
+  endtask
+
+  initial begin
+    eco_slot("eco2_restart_on_first_frame");
+    if (eco_chosen("eco2_restart_on_first_frame"))
+      run_eco2_restart_on_first_frame();
+    eco_turn++;
+  end
+
+  initial begin
+    eco_slot("eco2_later_jump_to_zero");
+    if (eco_chosen("eco2_later_jump_to_zero"))
+      run_eco2_later_jump_to_zero();
+    eco_turn++;
+  end
+
+  initial begin
+    eco_slot("eco2_first_frame_jumps_elsewhere");
+    if (eco_chosen("eco2_first_frame_jumps_elsewhere"))
+      run_eco2_first_frame_jumps_elsewhere();
+    eco_turn++;
+  end
+
+  initial begin
+    eco_slot("eco2_rewrite_does_not_rearm");
+    if (eco_chosen("eco2_rewrite_does_not_rearm"))
+      run_eco2_rewrite_does_not_rearm();
+    eco_turn++;
+  end
+
+  initial begin
+    eco_slot("eco2_core_reset");
+    if (eco_chosen("eco2_core_reset"))
+      run_eco2_core_reset();
+    eco_turn++;
+  end
+
+  initial begin
+    eco_slot("eco2_counters_once");
+    if (eco_chosen("eco2_counters_once"))
+      run_eco2_counters_once();
+    eco_turn++;
+  end
+
   // the end of a group
   initial begin
     wait (eco_turn == $size(eco_runs) + 1);
