--- a/tb/sunfish_trk_tb.sv
+++ b/tb/sunfish_trk_tb.sv
@@ -138,8 +138,9 @@
   bit last_secondary[MAX_CHANNELS];
   int secondary_changes;
 
-  // cycle of each channel's latest epoch in the model
+  // cycle of each channel's latest epoch in the model, and the epochs since reset
   longint epoch_cycle[MAX_CHANNELS];
+  int epoch_count[MAX_CHANNELS];
 
   // Record numbers. The engine closes a dump in the first visit of its
   // channel whose read reaches the tile after the dump has landed there. The
@@ -171,6 +172,19 @@
   // latest visit that can apply the last command queued
   longint command_last_visit;
 
+  // Records of watched channels must leave the port within record_bound
+  // cycles of their epoch sample, in runs that keep meas_ready high. On the
+  // repaired block, at 24 and 72 channels, the visit that reads a dump began
+  // at most a round after the epoch sample, and the record's last word left
+  // 40 to 43 cycles after the visit began, so one visit on top of the round
+  // leaves room.
+  localparam longint RECORD_LATENCY = VISIT_CYCLES;
+  bit timely_check[MAX_CHANNELS];
+  longint record_bound;
+  order_t timely[$];
+  int timely_records;
+  longint timely_longest;
+
   // First visit of channel n whose read, `offset` cycles into the visit, comes after cycle `at`
   function longint visit_after(int n, longint at, int offset);
     longint v;
@@ -203,6 +217,7 @@
     while (model.records.size() > 0) begin
       r = model.records.pop_front();
       epoch_cycle[r.channel] = at;
+      epoch_count[r.channel]++;
       model.will_close(r.channel, r.index, visit_after(r.channel, at, READ_LATE),
                        visit_after(r.channel, at + LAND_LATE, READ_EARLY));
       e.rec = r;
@@ -214,6 +229,21 @@
       o.index = r.index;
       o.cycle = at;
       order.push_back(o);
+      if (timely_check[r.channel])
+        timely.push_back(o);
+    end
+  endfunction
+
+  // Called before this cycle's word is taken, so a record that ends one cycle
+  // past its bound is still pending here
+  function void check_timely();
+    order_t o;
+    while (timely.size() > 0 && timely[0].cycle + record_bound < cycle) begin
+      o = timely.pop_front();
+      foreach (expected[k])
+        if (expected[k].rec.channel == o.channel && expected[k].rec.index == o.index && expected[k].required)
+          fail($sformatf("channel %0d: no record of the epoch at sample %0d within %0d cycles of it", o.channel,
+                         o.index, record_bound));
     end
   endfunction
 
@@ -352,6 +382,11 @@
       fail($sformatf("record out of the engine's order: %0d records closed before it have not come: %s", overtaken,
                      record_text(w)));
     expected[found].rec.word[3][15:0] = number_low;
+    if (timely_check[n]) begin
+      timely_records++;
+      if (cycle - expected[found].cycle > timely_longest)
+        timely_longest = cycle - expected[found].cycle;
+    end
     compare_record(w, expected[found].rec, spread);
     check_number(w[3][15:0]);
     if (spread == 0)
@@ -403,6 +438,9 @@
     for (int n = 0; n < MAX_CHANNELS; n++)
       channel_started[n] = 0;
     order.delete();
+    timely.delete();
+    for (int n = 0; n < MAX_CHANNELS; n++)
+      epoch_count[n] = 0;
     certain_count = 0;
     missing = 0;
     word_count = 0;
@@ -503,6 +541,7 @@
         if (!meas_valid)
           fail($sformatf("meas_valid low with meas_ready high while %0d records are buffered", certain_count));
       end
+      check_timely();
       if (meas_valid && meas_ready) begin
         if (meas_last != (word_count == 3))
           fail($sformatf("meas_last is %0d on word %0d of a record", meas_last, word_count));
@@ -637,22 +676,29 @@
                      command_channel, command_result));
   endtask
 
-  task automatic queue_command(input int n, input logic [15:0] command, input int result);
-      longint applied;
+  // Write CH_COMMAND at once. While an earlier command is queued the block
+  // answers retry until that one has been applied, then queues this one.
+  task automatic issue_command(input int n, input logic [15:0] command, input int result);
     longint written;
-    wait_command(applied);
     written = cycle;
     regs.write(REG_CH_COMMAND, command);
     command_pending = 1;
     command_channel = n;
     command_result = result;
     command_queued = cycle;
-    if (n < channels) begin
+    // only an applied start or stop takes the channel's visit from its dump
+    if (n < channels && result == 1) begin
       command_last_visit = visit_after(n, command_queued, READ_EARLY);
       model.command_visit(n, visit_after(n, written, READ_LATE), command_last_visit);
     end
   endtask
 
+  task automatic queue_command(input int n, input logic [15:0] command, input int result);
+    longint applied;
+    wait_command(applied);
+    issue_command(n, command, result);
+  endtask
+
   // Load the CH_ registers with a channel's start values
   task automatic load_channel(input int n, input start_t s);
       longint applied;
@@ -920,6 +966,7 @@
     for (int n = 0; n < MAX_CHANNELS; n++) begin
       received[n] = 0;
       lock_check[n] = 0;
+      timely_check[n] = 0;
       lock_sign[n] = 0;
       lock_records[n] = 0;
     end
@@ -954,9 +1001,10 @@
           model.write_code(m, w, e1_words[m][w]);
     round_cycles = 96 * channels;
     settle_cycles = 2 * round_cycles + 1500;
-    // A dump is read within a round, or within two when a command takes the
-    // channel's visit (a refused start on a running channel).
-    buffered_cycles = 2 * round_cycles + 1500;
+    // A dump is read within a round: a refused command leaves the visit to
+    // the dump, and an applied stop discards it.
+    buffered_cycles = round_cycles + 1500;
+    record_bound = round_cycles + RECORD_LATENCY;
     calibrate_index();
   endtask
 
--- a/tb/sunfish_trk_tests.svh
+++ b/tb/sunfish_trk_tests.svh
@@ -1021,6 +1021,83 @@
     finish_run(0);
   endtask
 
+  // ---------------------------------------------------------------
+  // commands: refused starts written back to back after each epoch of a
+  // running channel, which must not delay its records past a round
+  // ---------------------------------------------------------------
+  task automatic test_commands();
+    satellite fast;
+    satellite slow;
+    int target;
+    int neighbour;
+    int idle;
+    int burst;
+    int refused;
+    longint at;
+    longint applied;
+    longint last_epoch;
+    bring_up();
+    source.noise = 1.0;
+    e1_sky.delete();
+    e5a_sky.delete();
+    fast = add_e1(3, 12.5e3, 0.9999, 0.5);
+    slow = add_e1(3, -20.0e3, 0.93, 0.5);
+    if (!code_written[3])
+      write_code(3);
+    set_gains(TRACK_GAINS, E5A_TRACK_GAINS);
+    ready_percent = 100;
+
+    // Channel 48 of 72 and 16 of 24 track a code at 0.9999 chip a sample,
+    // with epochs 16,370 cycles apart. A burst holds as many refused starts
+    // as whole rounds fit in that time, so a dump that waited behind each of
+    // them would be overwritten by the next epoch.
+    target = 2 * channels / 3;
+    neighbour = (target + 4) % channels;
+    idle = (target + 8) % channels;
+    burst = int'(4 * (longint'(E1_LENGTH) <<< 32) / longint'(fast.fk) / round_cycles);
+    at = next_index + round_cycles / 2 + 1500;
+    start_channel(target, follow(fast, at, 0, 0, 0), at);
+    start_channel(neighbour, follow(slow, at, 1 << 25, 150, 0), at);
+    wait_command(applied);
+    timely_check[target] = 1;
+    timely_check[neighbour] = 1;
+
+    refused = 0;
+    last_epoch = epoch_cycle[target];
+    for (int e = 0; e < 6; e++) begin
+      wait (epoch_cycle[target] != last_epoch);
+      last_epoch = epoch_cycle[target];
+
+      // the start index is legal, so only the running channel refuses each start
+      regs.write_if_changed(REG_CH_START_INDEX, 16'(next_index + 8000));
+      regs.write_if_changed(REG_CH_CHANNEL, 16'(target));
+      repeat (burst)
+        issue_command(target, 16'd1, 2);
+      wait_command(applied);
+
+      // a refused start on another running channel, and a stop of a stopped one
+      regs.write(REG_CH_CHANNEL, 16'(neighbour));
+      issue_command(neighbour, 16'd1, 2);
+      wait_command(applied);
+      regs.write(REG_CH_CHANNEL, 16'(idle));
+      issue_command(idle, 16'd2, 1);
+      wait_command(applied);
+      model.stop(idle);
+      refused += burst + 1;
+    end
+
+    finish_run(3);
+    $display("commands: %0d refused starts, channel %0d in bursts of %0d; %0d epochs, %0d records", refused, target,
+             burst, epoch_count[target], received[target]);
+    $display("commands: longest wait from an epoch to its record %0d cycles over %0d records, bound %0d",
+             timely_longest, timely_records, record_bound);
+    check(received[target] == epoch_count[target], $sformatf("channel %0d: %0d epochs gave %0d records", target,
+                                                             epoch_count[target], received[target]));
+    check(timely_records == epoch_count[target] + epoch_count[neighbour],
+          $sformatf("%0d records timed against the bound, of %0d epochs", timely_records,
+                    epoch_count[target] + epoch_count[neighbour]));
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": test_workload();
@@ -1032,6 +1109,7 @@
       "limits": test_limits();
       "restart": test_restart();
       "records": test_records();
+      "commands": test_commands();
       default: fail($sformatf("unknown run %s", name));
     endcase
   endtask
