--- a/tb/osudm_bench_pkg.sv
+++ b/tb/osudm_bench_pkg.sv
@@ -11,7 +11,20 @@
   localparam int HEADER_BYTES = 8;
   localparam int PAYLOAD_BYTES = 184;
   localparam int HUNT_STEP = 25;
-  localparam int FAILURE_LIMIT = 8;
+
+  // the revision under test: A the frozen design, B with ECO 1, C with ECO 1 and ECO 2
+`ifndef OSUDM_REVISION
+`define OSUDM_REVISION "B"
+`endif
+  localparam byte REVISION = `OSUDM_REVISION;
+
+  // failed headers in a row in sync that return to hunt, and the hunt restart after them
+  localparam int FAILURE_LIMIT = REVISION == "A" ? 8 : 3;
+  localparam bit RESTART_NEXT_POSITION = REVISION != "A";
+
+  // the stimulus of the base runs stays that of revision A
+  localparam int BASE_FAILURE_LIMIT = 8;
+
   localparam int LATENCY_LIMIT = 13;
   localparam int CLEAR_CYCLES = 256;
   localparam int HUNT_CHECKS_LIMIT = 192;
@@ -425,6 +438,8 @@
     int checks;
     int false_passes;
     bit after_reset;
+    longint lost_start;
+    int lost_lane;
   endclass
 
   // the reference model of one partition, fed with its input words and output words
@@ -465,6 +480,9 @@
     int hunt_checks;
     int hunt_false;
     bit hunt_after_reset;
+    longint lost_start;
+    int lost_lane;
+    int losses;
     acquisition acquisitions[$];
     level_timeline status_line;
     level_timeline alarm0_line;
@@ -547,6 +565,9 @@
       hunt_checks = 0;
       hunt_false = 0;
       hunt_after_reset = 1;
+      lost_start = -1;
+      lost_lane = -1;
+      losses = 0;
       first_word = 1;
       previous_row = 0;
       previous_col = 0;
@@ -738,6 +759,8 @@
               found.checks = hunt_checks;
               found.false_passes = hunt_false;
               found.after_reset = hunt_after_reset;
+              found.lost_start = lost_start;
+              found.lost_lane = lost_lane;
               acquisitions.push_back(found);
               set_status(cycle);
               accept_frame(start, header, cycle);
@@ -762,7 +785,15 @@
                 delineation = HUNT;
                 failures = 0;
                 frame_position = 0;
-                check = (start + HEADER_BYTES + FRAME_BYTES - 1) / FRAME_BYTES * FRAME_BYTES;
+                lost_start = start;
+                lost_lane = stream_lane[(start + HEADER_BYTES - 1) & STREAM_MASK];
+                losses++;
+
+                // revision B resumes at the failed header's position plus one, 193 bytes on, which the window still holds
+                if (RESTART_NEXT_POSITION)
+                  check = start + FRAME_BYTES + 1;
+                else
+                  check = (start + HEADER_BYTES + FRAME_BYTES - 1) / FRAME_BYTES * FRAME_BYTES;
                 hunt_start = check;
                 hunt_checks = 0;
                 hunt_false = 0;
@@ -874,6 +905,9 @@
               fail($sformatf("%s: frame with header in cycle %0d (seq %0d) left in cycle %0d, after its latency bound in cycle %0d",
                              where, frames[position].header_cycle, frames[position].sequence_number, cycle, frames[position].deadline));
           fail($sformatf("%s: unexpected sop word %s conn %04h (no frame expected with this payload)", where, hex24(data), conn));
+
+          // the run ends with this cycle, and there is no frame to compare with
+          return;
         end
         for (int position = 0; position < found; position++) begin
           if (frames[position].delivered && frames[position].words_seen < 8 && !frames[position].cut)
--- a/tb/osudm_tb.sv
+++ b/tb/osudm_tb.sv
@@ -141,6 +141,14 @@
 
   int checks_done;
 
+  // ECO runs, alone or as a group under the ECO's name (eco1), each in its own initial block
+  string eco_runs[5] = '{"eco1_three_failures", "eco1_two_failures_and_a_pass", "eco1_wrap", "eco1_every_position",
+                         "eco1_core_reset"};
+  string run_choice;
+  int eco_turn = 0;
+  bit eco_group = 0;
+  longint group_cycles = 0;
+
   // cycle loop at the falling edge: outputs of this cycle, the master, then the inputs; the run goes on after it
 
   event cycle_done;
@@ -1039,11 +1047,18 @@
       if (!model[index].frames_done() || !model[index].rows_idle())
         fail($sformatf("partition %0d: frames or table requests never settled: %s", index, model[index].pending_text()));
     ticks(20);
-    $display("FIGURE cycles %0d", now);
+    if (!eco_group)
+      $display("FIGURE cycles %0d", now);
     $display("run %s: %0d cycles, %0d host transfers, %0d deferred checks, frames delivered %0d %0d %0d %0d %0d %0d %0d %0d",
              test_name, now, next_id, checks_done, model[0].delivered_count, model[1].delivered_count, model[2].delivered_count,
              model[3].delivered_count, model[4].delivered_count, model[5].delivered_count, model[6].delivered_count,
              model[7].delivered_count);
+
+    // the runs of an ECO group follow one another in one simulation
+    if (eco_group) begin
+      group_cycles += now;
+      return;
+    end
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1412,12 +1427,12 @@
 
     // runs of 1 to 7 failed headers, then exactly 8 for a loss of sync, twice
     for (int pass = 0; pass < 2; pass++) begin
-      for (int run = 1; run < FAILURE_LIMIT; run++) begin
+      for (int run = 1; run < BASE_FAILURE_LIMIT; run++) begin
         repeat (2) plan(0, label_of(0, 0));
         repeat (run) plan(0, label_of(0, 1), -1, 1);
       end
       repeat (2) plan(0, label_of(0, 0));
-      repeat (FAILURE_LIMIT) plan(0, label_of(0, 2), -1, 1);
+      repeat (BASE_FAILURE_LIMIT) plan(0, label_of(0, 2), -1, 1);
     end
 
     // sequence distances at the limits of gap and repeat
@@ -2053,7 +2068,7 @@
       source[6].fault = FAULT_JUMP;
       source[7].fault = FAULT_SKIP;
       if (round == 2)
-        repeat (FAILURE_LIMIT) plan(3, label_of(3, 0), -1, 1);
+        repeat (BASE_FAILURE_LIMIT) plan(3, label_of(3, 0), -1, 1);
       ticks(150);
       source[5].wrap_col = COLUMNS + 1 + round * 14 / 5;
       source[5].fault = FAULT_WRAP;
@@ -2235,11 +2250,592 @@
     finish_run();
   endtask
 
+  // ECO 1: loss of delineation after three failed headers, and the hunt from the next position
+
+  function bit eco_chosen(string run_name);
+    return run_choice == run_name || run_choice == run_name.substr(0, 3);
+  endfunction
+
+  task automatic eco_slot(string run_name);
+    int slot;
+    slot = 0;
+    foreach (eco_runs[item])
+      if (eco_runs[item] == run_name)
+        slot = item + 1;
+    wait (eco_turn == slot);
+    if (eco_chosen(run_name))
+      test_name = run_name;
+  endtask
+
+  // one enabled connection in every partition, and the frames found at the positions given
+  task automatic eco_start(int rates[PARTITIONS], int positions[PARTITIONS]);
+    start_up();
+    wait_ready();
+    for (int index = 0; index < PARTITIONS; index++) begin
+      source[index].row = index % ROWS;
+      source[index].col = (index * 419 + 7) % COLUMNS;
+      source[index].filler = positions[index];
+      source[index].labels = '{label_of(index, 0)};
+      void'(configure(index, label_of(index, 0), conn_of(index, 0)));
+    end
+    wait_host();
+    for (int index = 0; index < PARTITIONS; index++)
+      source[index].rate = rates[index];
+    wait_sync(20000);
+  endtask
+
+  // headers that fail (F), pass for the enabled connection (P), for a disabled one (D) or with an unknown label (U)
+  function void plan_headers(int partition, string pattern);
+    for (int item = 0; item < pattern.len(); item++)
+      case (pattern[item])
+        "F": plan(partition, label_of(partition, 1), -1, 1);
+        "D": plan(partition, label_of(partition, 1));
+        "U": plan(partition, 600 + partition);
+        default: plan(partition, label_of(partition, 0));
+      endcase
+  endfunction
+
+  // the hunt from the failed header's position plus one reaches a frame moved by shift bytes at this candidate.
+  // 169 is the inverse of 25 modulo 192.
+  function int candidate_of(int shift);
+    return (shift + FRAME_BYTES - 1) * 169 % FRAME_BYTES;
+  endfunction
+
+  function int shift_of(int candidate);
+    return (1 + HUNT_STEP * candidate) % FRAME_BYTES;
+  endfunction
+
+  function acquisition last_acquisition(int partition);
+    return model[partition].acquisitions[model[partition].acquisitions.size() - 1];
+  endfunction
+
+  // every partition has lost sync counts[index] times since the start and has delivered two frames after finding its frames again
+  task automatic wait_relock(int counts[PARTITIONS], int limit);
+    longint stop;
+    int delivered[PARTITIONS];
+    bit locked[PARTITIONS];
+    bit all;
+    stop = now + limit;
+    foreach (locked[index])
+      locked[index] = 0;
+    all = 0;
+    while (!all) begin
+      all = 1;
+      for (int index = 0; index < PARTITIONS; index++) begin
+        partition_model part;
+        part = model[index];
+        if (part.losses > counts[index])
+          fail($sformatf("partition %0d lost sync %0d times, the run planned %0d", index, part.losses, counts[index]));
+        if (!locked[index] && part.losses == counts[index] && part.delineation == SYNC) begin
+          locked[index] = 1;
+          delivered[index] = part.delivered_count;
+        end
+        if (!locked[index] || part.delivered_count < delivered[index] + 2)
+          all = 0;
+      end
+      if (now > stop)
+        fail("a partition did not find its frames again after its loss of sync");
+      if (!all)
+        tick();
+    end
+  endtask
+
+  // the hunt after the loss reached the frames at the candidate planned, unless a check in random payload passed
+  function void expect_candidate(int partition, int candidate);
+    acquisition found;
+    found = last_acquisition(partition);
+    if (found.lost_start < 0)
+      fail($sformatf("partition %0d: the last acquisition did not follow a loss of sync", partition));
+    if (found.checks != candidate + 1 || found.false_passes == 0 && found.found != found.lost_start + FRAME_BYTES + 1 + HUNT_STEP * candidate)
+      fail($sformatf("partition %0d: the frames were found at stream byte %0d after %0d checks, the run planned candidate %0d from %0d",
+                     partition, found.found, found.checks, candidate, found.lost_start + FRAME_BYTES + 1));
+  endfunction
+
+  // STATUS and SYNC_LOSSES read as soon as each partition has lost sync count times since the start
+  task automatic read_at_loss(int count);
+    bit status_read[PARTITIONS];
+    int reads;
+    longint stop;
+    foreach (status_read[index])
+      status_read[index] = 0;
+    reads = 0;
+    stop = now + 20000;
+    while (reads < PARTITIONS) begin
+      for (int index = 0; index < PARTITIONS; index++)
+        if (model[index].losses == count && !status_read[index]) begin
+          void'(host_read(part_address(index, STATUS)));
+          void'(host_read(part_address(index, SYNC_LOSSES)));
+          status_read[index] = 1;
+          reads++;
+        end
+      if (now > stop)
+        fail($sformatf("a partition did not lose sync %0d times", count));
+      tick();
+    end
+  endtask
+
+  task automatic read_alarms();
+    void'(host_read(18'h00004));
+    void'(host_read(18'h0000C));
+    wait_host();
+    void'(host_write(18'h00004, 32'h0000_FFFF));
+    wait_host();
+  endtask
+
+  task automatic run_eco1_three_failures();
+    int rates[PARTITIONS];
+    int positions[PARTITIONS];
+    int counts[PARTITIONS];
+    int candidates[PARTITIONS];
+    bit status_read[PARTITIONS];
+    bit moved[PARTITIONS];
+    longint stop;
+    rates = '{RATE_FULL, RATE_FULL, RATE_HALF, RATE_EIGHT, RATE_FULL, RATE_HALF, RATE_FULL, RATE_EIGHT};
+    positions = '{0, 30, 77, 100, 150, 191, 5, 64};
+    eco_start(rates, positions);
+    for (int index = 0; index < PARTITIONS; index++)
+      read_registers(index);
+    void'(host_write(18'h00008, 32'h0000_00FF));
+    wait_host();
+    ticks(ALARM_DELAY);
+    read_alarms();
+
+    // three failed headers with the frames in place, which the hunt finds again at candidate 23.
+    // Partitions 1 and 5 move their frames between the hunt's pass and the presync check.
+    for (int index = 0; index < PARTITIONS; index++) begin
+      counts[index] = 1;
+      status_read[index] = 0;
+      moved[index] = 0;
+      plan_headers(index, "PFFF");
+    end
+    stop = now + 20000;
+    while (1) begin
+      bit all;
+      all = 1;
+      for (int index = 0; index < PARTITIONS; index++) begin
+        partition_model part;
+        part = model[index];
+        if (part.losses == 1 && part.delineation == HUNT && !status_read[index]) begin
+          void'(host_read(part_address(index, STATUS)));
+          void'(host_read(part_address(index, SYNC_LOSSES)));
+          status_read[index] = 1;
+        end
+        if ((index == 1 || index == 5) && part.losses == 1 && part.delineation == PRESYNC && !moved[index]) begin
+          source[index].boundary_filler = 7 + index;
+          moved[index] = 1;
+        end
+        if (part.losses < 1 || part.delineation != SYNC)
+          all = 0;
+      end
+      if (all)
+        break;
+      if (now > stop)
+        fail("a partition did not lose sync after three failed headers");
+      tick();
+    end
+    wait_relock(counts, 20000);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      if (index == 1 || index == 5) begin
+        if (last_acquisition(index).false_passes == 0)
+          fail($sformatf("partition %0d: the presync check did not fail after the frames moved", index));
+      end else
+        expect_candidate(index, 23);
+      read_registers(index);
+    end
+    read_alarms();
+
+    // the frames moved by one byte and more, so that the hunt finds them at other candidates
+    candidates = '{0, 1, 2, 50, 100, 150, 191, 5};
+    for (int index = 0; index < PARTITIONS; index++) begin
+      counts[index] = 2;
+      source[index].boundary_filler = shift_of(candidates[index]);
+    end
+    wait_relock(counts, 30000);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      expect_candidate(index, candidates[index]);
+      read_registers(index);
+    end
+    read_alarms();
+    finish_run();
+  endtask
+
+  task automatic run_eco1_two_failures_and_a_pass();
+    int rates[PARTITIONS];
+    int positions[PARTITIONS];
+    int counts[PARTITIONS];
+    rates = '{RATE_FULL, RATE_HALF, RATE_FULL, RATE_EIGHT, RATE_FULL, RATE_FULL, RATE_HALF, RATE_FULL};
+    positions = '{11, 40, 191, 0, 96, 143, 60, 120};
+    eco_start(rates, positions);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      void'(configure(index, label_of(index, 1), conn_of(index, 1), 0, 1));
+      read_registers(index);
+    end
+    wait_host();
+
+    // a pass between failures sets the count to 0, whether its frame is delivered, dropped for its connection or
+    // dropped for its label, and only the last three failures in a row lose sync
+    for (int index = 0; index < PARTITIONS; index++) begin
+      counts[index] = 1;
+      if (index % 2 == 0)
+        plan_headers(index, "PFFPFFDFFUFFPFPFFPFFF");
+      else
+        plan_headers(index, "PFFDFFUFFPFFUFPFFDFFF");
+    end
+    read_at_loss(1);
+    wait_relock(counts, 30000);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      expect_candidate(index, 23);
+      read_registers(index);
+    end
+    finish_run();
+  endtask
+
+  task automatic run_eco1_wrap();
+    int rates[PARTITIONS];
+    int positions[PARTITIONS];
+    int counts[PARTITIONS];
+    rates = '{RATE_FULL, RATE_HALF, RATE_EIGHT, RATE_FULL, RATE_FULL, RATE_HALF, RATE_FULL, RATE_FULL};
+
+    // position 191 wraps the position and the window address, 47, 95 and 143 the address alone
+    positions = '{191, 191, 191, 191, 47, 95, 143, 191};
+    eco_start(rates, positions);
+
+    // three failures with the frames in place: the hunt starts at position 0 (or 48, 96, 144) and finds them at candidate 23
+    for (int index = 0; index < PARTITIONS; index++) begin
+      counts[index] = 1;
+      plan_headers(index, "FFF");
+    end
+    read_at_loss(1);
+    wait_relock(counts, 20000);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      expect_candidate(index, 23);
+      void'(host_read(part_address(index, STATUS)));
+    end
+
+    // the frames moved by one byte, so that the first candidate after the loss is a header
+    for (int index = 0; index < PARTITIONS; index++) begin
+      counts[index] = 2;
+      source[index].boundary_filler = 1;
+    end
+    wait_relock(counts, 20000);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      expect_candidate(index, 0);
+      if (model[index].frame_position != (positions[index] + 1) % FRAME_BYTES)
+        fail($sformatf("partition %0d: frames at position %0d after the move", index, model[index].frame_position));
+      void'(host_read(part_address(index, STATUS)));
+    end
+
+    // back to the wrapping position, found at candidate 46
+    for (int index = 0; index < PARTITIONS; index++) begin
+      counts[index] = 3;
+      source[index].boundary_filler = FRAME_BYTES - 1;
+    end
+    wait_relock(counts, 20000);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      expect_candidate(index, 46);
+      read_registers(index);
+    end
+    finish_run();
+  endtask
+
+  // b[2j - 1] = j and b[2j] = 192 - j: the steps between neighbours take every value from 1 to 191 once
+  function int sequenced_position(int step);
+    step = step % FRAME_BYTES;
+    if (step == 0)
+      return 0;
+    return step % 2 ? (step + 1) / 2 : FRAME_BYTES - step / 2;
+  endfunction
+
+  task automatic run_eco1_every_position();
+    int rates[PARTITIONS];
+    int positions[PARTITIONS];
+    int step[PARTITIONS];
+    int planned[PARTITIONS];
+    int target[PARTITIONS];
+    bit waiting[PARTITIONS];
+    int delivered[PARTITIONS];
+    int losses[PARTITIONS];
+    int candidate_seen[FRAME_BYTES];
+    int found_seen[FRAME_BYTES];
+    int failed_seen[FRAME_BYTES];
+    bit phase_seen[WORD_BYTES][6];
+    int phases;
+    int worst_checks;
+    longint worst_bytes;
+    longint worst_from_failure;
+    int done;
+    longint stop;
+
+    // each partition walks through 24 positions of the sequence, every one of them found after a loss of sync
+    for (int index = 0; index < PARTITIONS; index++) begin
+      rates[index] = RATE_FULL;
+      positions[index] = sequenced_position(24 * index);
+      step[index] = 0;
+      waiting[index] = 0;
+      delivered[index] = 0;
+    end
+    foreach (candidate_seen[position]) begin
+      candidate_seen[position] = 0;
+      found_seen[position] = 0;
+      failed_seen[position] = 0;
+    end
+    eco_start(rates, positions);
+    worst_checks = 0;
+    worst_bytes = 0;
+    worst_from_failure = 0;
+    done = 0;
+    stop = now + 60000;
+    while (done < PARTITIONS) begin
+      tick();
+      if (now > stop)
+        fail("the walks through every position did not end");
+      done = 0;
+      for (int index = 0; index < PARTITIONS; index++) begin
+        partition_model part;
+        part = model[index];
+        if (waiting[index]) begin
+          if (part.losses > losses[index] && part.delineation == SYNC) begin
+            acquisition found;
+            found = last_acquisition(index);
+            waiting[index] = 0;
+            delivered[index] = part.delivered_count;
+            if (found.found % FRAME_BYTES != target[index])
+              fail($sformatf("partition %0d: frames found at position %0d, moved to %0d", index, found.found % FRAME_BYTES,
+                             target[index]));
+            expect_candidate(index, planned[index]);
+            candidate_seen[found.checks - 1]++;
+            found_seen[target[index]]++;
+            failed_seen[found.lost_start % FRAME_BYTES]++;
+
+            // a check that passes in random payload fails at presync and moves the hunt on by 192 bytes
+            if (found.false_passes == 0) begin
+              if (found.checks > worst_checks)
+                worst_checks = found.checks;
+              if (found.found + HEADER_BYTES - found.hunt_start > worst_bytes)
+                worst_bytes = found.found + HEADER_BYTES - found.hunt_start;
+              if (found.found + HEADER_BYTES - found.lost_start > worst_from_failure)
+                worst_from_failure = found.found + HEADER_BYTES - found.lost_start;
+            end
+          end
+        end else if (part.delineation == SYNC && part.delivered_count >= delivered[index] + 2) begin
+          if (step[index] > 24) begin
+            done++;
+            continue;
+          end
+          losses[index] = part.losses;
+          waiting[index] = 1;
+
+          // the last step keeps the frames in place and fails three headers
+          if (step[index] == 24) begin
+            target[index] = part.frame_position;
+            planned[index] = 23;
+            plan_headers(index, "FFF");
+          end else begin
+            int shift;
+            target[index] = sequenced_position(24 * index + step[index] + 1);
+            shift = (target[index] - part.frame_position + FRAME_BYTES) % FRAME_BYTES;
+            planned[index] = candidate_of(shift);
+            source[index].boundary_filler = shift;
+          end
+          step[index]++;
+        end
+      end
+    end
+    foreach (candidate_seen[position])
+      if (candidate_seen[position] == 0 || found_seen[position] == 0 || failed_seen[position] == 0)
+        fail($sformatf("position %0d: %0d hunts ended at this candidate, %0d found a frame here, %0d failed a header here",
+                       position, candidate_seen[position], found_seen[position], failed_seen[position]));
+    $display("FIGURE eco1_hunt_max_checks %0d", worst_checks);
+    $display("FIGURE eco1_hunt_max_bytes %0d", worst_bytes);
+    $display("FIGURE eco1_hunt_max_bytes_from_failed_header %0d", worst_from_failure);
+    if (worst_checks > HUNT_CHECKS_LIMIT || worst_bytes > HUNT_BYTES_LIMIT)
+      fail($sformatf("the worst hunt took %0d checks and %0d bytes", worst_checks, worst_bytes));
+
+    // the first six candidates after the loss, with the third failed header's last byte in each lane of the word
+    foreach (phase_seen[lane, candidate])
+      phase_seen[lane][candidate] = 0;
+    phases = 0;
+    for (int index = 0; index < PARTITIONS; index++) begin
+      waiting[index] = 0;
+      delivered[index] = model[index].delivered_count;
+    end
+    stop = now + 30000;
+    while (phases < WORD_BYTES * 6) begin
+      tick();
+      if (now > stop)
+        fail($sformatf("only %0d of the %0d phases of the first six candidates were reached", phases, WORD_BYTES * 6));
+      for (int index = 0; index < PARTITIONS; index++) begin
+        partition_model part;
+        part = model[index];
+        if (waiting[index]) begin
+          if (part.losses > losses[index] && part.delineation == SYNC) begin
+            acquisition found;
+            found = last_acquisition(index);
+            waiting[index] = 0;
+            delivered[index] = part.delivered_count;
+            expect_candidate(index, planned[index]);
+            if (!phase_seen[found.lost_lane][planned[index]]) begin
+              phase_seen[found.lost_lane][planned[index]] = 1;
+              phases++;
+            end
+          end
+        end else if (part.delineation == SYNC && part.delivered_count >= delivered[index] + 2) begin
+          int lane;
+          int best;
+          int best_score;
+
+          // the lane that the next failed header is likely to have, and a candidate not yet seen with it
+          lane = part.stream_lane[(part.check - FRAME_BYTES + HEADER_BYTES - 1) & STREAM_MASK];
+          best = 0;
+          best_score = -1;
+          for (int candidate = 0; candidate < 6; candidate++) begin
+            int score;
+            int next_lane;
+            next_lane = (lane + shift_of(candidate)) % WORD_BYTES;
+            score = phase_seen[lane][candidate] ? 0 : 100;
+            for (int other = 0; other < 6; other++)
+              score += !phase_seen[next_lane][other];
+            if (score > best_score) begin
+              best = candidate;
+              best_score = score;
+            end
+          end
+          losses[index] = part.losses;
+          planned[index] = best;
+          waiting[index] = 1;
+          source[index].boundary_filler = shift_of(best);
+        end
+      end
+    end
+    for (int index = 0; index < PARTITIONS; index++)
+      read_registers(index);
+    finish_run();
+  endtask
+
+  // the count of failures is cleared by a core reset and kept through a control reset
+  task automatic pause_at_second_failure();
+    bit paused[PARTITIONS];
+    int paused_count;
+    longint stop;
+    foreach (paused[index])
+      paused[index] = 0;
+    paused_count = 0;
+    stop = now + 10000;
+    while (paused_count < PARTITIONS) begin
+      tick();
+      if (now > stop)
+        fail("a partition did not reach its second failed header");
+      for (int index = 0; index < PARTITIONS; index++)
+        if (!paused[index] && model[index].failures == 2) begin
+          source[index].rate = RATE_OFF;
+          paused[index] = 1;
+          paused_count++;
+        end
+    end
+    ticks(24);
+  endtask
+
+  task automatic run_eco1_core_reset();
+    int rates[PARTITIONS];
+    int positions[PARTITIONS];
+    int counts[PARTITIONS];
+    rates = '{RATE_FULL, RATE_HALF, RATE_FULL, RATE_EIGHT, RATE_FULL, RATE_FULL, RATE_HALF, RATE_FULL};
+    positions = '{3, 70, 191, 140, 47, 12, 180, 95};
+    eco_start(rates, positions);
+
+    // two failures, then a core reset, after which one failure and then two keep sync and only three in a row lose it
+    for (int index = 0; index < PARTITIONS; index++)
+      plan_headers(index, "PFF");
+    pause_at_second_failure();
+    core_reset_pulse();
+    wait_ready();
+    for (int index = 0; index < PARTITIONS; index++)
+      void'(configure(index, label_of(index, 0), conn_of(index, 0)));
+    wait_host();
+    for (int index = 0; index < PARTITIONS; index++)
+      source[index].rate = rates[index];
+    wait_sync(20000);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      plan_headers(index, "FPFFPFFF");
+      counts[index] = 1;
+    end
+    wait_relock(counts, 30000);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      expect_candidate(index, 23);
+      read_registers(index);
+    end
+
+    // two failures, then a control reset, after which the next failure loses sync
+    wait_host();
+    for (int index = 0; index < PARTITIONS; index++) begin
+      plan_headers(index, "PFFF");
+      counts[index] = 2;
+    end
+    pause_at_second_failure();
+    ctrl_reset_pulse();
+    ticks(8);
+    for (int index = 0; index < PARTITIONS; index++)
+      source[index].rate = rates[index];
+    wait_relock(counts, 30000);
+    for (int index = 0; index < PARTITIONS; index++) begin
+      expect_candidate(index, 23);
+      read_registers(index);
+    end
+    finish_run();
+  endtask
+
+  initial begin
+    eco_slot("eco1_three_failures");
+    if (eco_chosen("eco1_three_failures"))
+      run_eco1_three_failures();
+    eco_turn++;
+  end
+
+  initial begin
+    eco_slot("eco1_two_failures_and_a_pass");
+    if (eco_chosen("eco1_two_failures_and_a_pass"))
+      run_eco1_two_failures_and_a_pass();
+    eco_turn++;
+  end
+
+  initial begin
+    eco_slot("eco1_wrap");
+    if (eco_chosen("eco1_wrap"))
+      run_eco1_wrap();
+    eco_turn++;
+  end
+
+  initial begin
+    eco_slot("eco1_every_position");
+    if (eco_chosen("eco1_every_position"))
+      run_eco1_every_position();
+    eco_turn++;
+  end
+
+  initial begin
+    eco_slot("eco1_core_reset");
+    if (eco_chosen("eco1_core_reset"))
+      run_eco1_core_reset();
+    eco_turn++;
+  end
+
+  // the end of a group
+  initial begin
+    wait (eco_turn == $size(eco_runs) + 1);
+    if (eco_group) begin
+      test_name = run_choice;
+      $display("FIGURE cycles %0d", group_cycles);
+      $display("BENCH PASS");
+      $finish;
+    end
+  end
+
   initial begin
     string name;
     name = "workload";
     void'($value$plusargs("test=%s", name));
     test_name = name;
+    run_choice = name;
     case (name)
       "workload": run_workload();
       "hunt": run_hunt();
@@ -2251,7 +2847,19 @@
       "reset_both": run_reset_both();
       "idle": run_idle();
       "counter_wrap": run_counter_wrap();
-      default: fail($sformatf("no run named %s", name));
+      default: begin
+        bit known;
+        known = 0;
+        foreach (eco_runs[item])
+          if (name == eco_runs[item] || name == eco_runs[item].substr(0, 3))
+            known = 1;
+        if (!known)
+          fail($sformatf("no run named %s", name));
+        if (REVISION == "A")
+          fail($sformatf("run %s needs the reference of revision B or C", name));
+        eco_group = name.len() == 4;
+        eco_turn = 1;
+      end
     endcase
   end
 
