--- a/tb/sunfish_trk_tb.sv
+++ b/tb/sunfish_trk_tb.sv
@@ -141,6 +141,61 @@
   // cycle of each channel's latest epoch in the model
   longint epoch_cycle[MAX_CHANNELS];
 
+  // Record numbers. The engine closes a dump in the first visit of its
+  // channel whose read reaches the tile after the dump has landed there. The
+  // visits follow from the release of rst_n, but where the read falls in the
+  // visit and how long a dump takes to land are not specified: the bounds
+  // below are wide, and the model takes every order of closures they allow.
+  localparam int VISIT_CYCLES = 96;
+  localparam int READ_EARLY = -8;
+  localparam int READ_LATE = 140;
+  localparam int LAND_LATE = 40;
+
+  typedef struct {
+    int channel;
+    longint index;
+    longint deadline;
+  } discard_t;
+
+  int record_start;
+  longint engine_origin;
+  bit number_seen;
+  bit [15:0] last_number;
+  int number_gaps;
+  longint gap_total;
+  bit [15:0] gap_from;
+  bit [15:0] gap_to;
+  int numbers_checked;
+  int numbers_exact;
+  discard_t discards[$];
+  // latest visit that can apply the last command queued
+  longint command_last_visit;
+
+  // First visit of channel n whose read, `offset` cycles into the visit, comes after cycle `at`
+  function longint visit_after(int n, longint at, int offset);
+    longint v;
+    v = at - engine_origin - offset;
+    return model.visit_from(n, (v < 0) ? 0 : v / VISIT_CYCLES + 1);
+  endfunction
+
+  // Delivered numbers follow each other but for the records dropped between them
+  function void check_number(bit [15:0] number);
+    bit [15:0] gap;
+    gap = number - (number_seen ? last_number + 16'd1 : model.record_number(0));
+    if (gap != 0) begin
+      number_gaps++;
+      gap_total += gap;
+      gap_from = last_number;
+      gap_to = number;
+      if (!drops_allowed)
+        fail($sformatf("record number %0d after %s: a gap of %0d where no record may be dropped", number,
+                       number_seen ? $sformatf("number %0d", last_number) : "the reset", gap));
+    end
+    last_number = number;
+    number_seen = 1;
+    numbers_checked++;
+  endfunction
+
   function void collect_records(longint at);
     record_t r;
     expect_t e;
@@ -148,6 +203,8 @@
     while (model.records.size() > 0) begin
       r = model.records.pop_front();
       epoch_cycle[r.channel] = at;
+      model.will_close(r.channel, r.index, visit_after(r.channel, at, READ_LATE),
+                       visit_after(r.channel, at + LAND_LATE, READ_EARLY));
       e.rec = r;
       e.cycle = at;
       e.required = 1;
@@ -162,6 +219,13 @@
 
   function void update_certain();
     order_t o;
+    discard_t d;
+    // with no drops, a record that a stop may have discarded and that has not come by now never will
+    while (discards.size() > 0 && discards[0].deadline < cycle) begin
+      d = discards.pop_front();
+      if (!drops_allowed)
+        model.discarded(d.channel, d.index);
+    end
     while (order.size() > 0 && order[0].cycle + buffered_cycles < cycle) begin
       o = order.pop_front();
       for (int k = 0; k < expected.size(); k++) begin
@@ -177,13 +241,16 @@
   endfunction
 
   function string record_text(bit [63:0] w[4]);
-    return $sformatf("ch %0d band %0d code %0d first %0d index %0d fc %0d theta %h D %h P.I %0d P.Q %0d",
+    return $sformatf("ch %0d band %0d code %0d first %0d index %0d fc %0d theta %h D %h P.I %0d P.Q %0d number %0d",
                      w[0][63:57], w[0][56], w[0][55:51], w[0][50], w[0][47:0], $signed(w[1][63:32]),
-                     w[1][31:8], w[2][63:26], $signed(w[3][63:40]), $signed(w[3][39:16]));
+                     w[1][31:8], w[2][63:26], $signed(w[3][63:40]), $signed(w[3][39:16]), w[3][15:0]);
   endfunction
 
-  function void compare_record(bit [63:0] got[4], record_t want);
+  // The number is checked against the model's bounds: exactly where the
+  // engine's order of closures is known, else within `spread` above
+  function void compare_record(bit [63:0] got[4], record_t want, int spread);
     string fields;
+    bit [15:0] above;
     fields = "";
     if (got[0] != want.word[0])
       fields = {fields, " word0"};
@@ -195,11 +262,14 @@
       fields = {fields, " delay"};
     if (got[3][63:40] != want.word[3][63:40])
       fields = {fields, " P.I"};
-    if (got[3][39:0] != want.word[3][39:0])
+    if (got[3][39:16] != want.word[3][39:16])
       fields = {fields, " P.Q"};
+    above = got[3][15:0] - want.word[3][15:0];
+    if (above > spread)
+      fields = {fields, " number"};
     if (fields != "")
-      fail($sformatf("record mismatch in%s\n  got   %s\n  model %s", fields, record_text(got),
-                     record_text(want.word)));
+      fail($sformatf("record mismatch in%s\n  got   %s\n  model %s%s", fields, record_text(got),
+                     record_text(want.word), spread > 0 ? $sformatf(" to %0d", want.word[3][15:0] + spread) : ""));
   endfunction
 
   function void check_lock(int n, bit [63:0] w[4]);
@@ -243,6 +313,9 @@
     int found;
     int head;
     longint index;
+    bit [15:0] number_low;
+    int spread;
+    int overtaken;
     n = int'(w[0][63:57]);
     index = longint'(w[0][47:0]);
     if (n >= channels) begin
@@ -270,7 +343,19 @@
         fail($sformatf("unexpected record, model has none pending: %s", record_text(w)));
       return;
     end
-    compare_record(w, expected[found].rec);
+    for (int k = found - 1; k >= 0; k--)
+      if (expected[k].rec.channel == n && expected[k].required)
+        model.dropped(n, expected[k].rec.index);
+    if (!model.delivered(n, index, !drops_allowed, number_low, spread, overtaken))
+      fail($sformatf("channel %0d: record of sample %0d was never to be closed", n, index));
+    if (overtaken > 0 && !drops_allowed)
+      fail($sformatf("record out of the engine's order: %0d records closed before it have not come: %s", overtaken,
+                     record_text(w)));
+    expected[found].rec.word[3][15:0] = number_low;
+    compare_record(w, expected[found].rec, spread);
+    check_number(w[3][15:0]);
+    if (spread == 0)
+      numbers_exact++;
     for (int k = found; k >= 0; k--) begin
       if (expected[k].rec.channel != n)
         continue;
@@ -295,12 +380,13 @@
       compare_group(w);
   endfunction
 
-  // Identical channels give identical records apart from the channel number
+  // Identical channels give identical records apart from the channel and record numbers
   function void compare_group(bit [63:0] w[4]);
     bit [63:0] key[4];
     longint index;
     key = w;
     key[0][63:57] = 0;
+    key[3][15:0] = 0;
     index = longint'(w[0][47:0]);
     if (!group_words.exists(index)) begin
       group_words[index] = key;
@@ -324,22 +410,33 @@
     index_known = 0;
     accepted_any = 0;
     bench_drops = 0;
+    number_seen = 0;
+    number_gaps = 0;
+    gap_total = 0;
+    discards.delete();
   endfunction
 
   // Stop applied between `queued` and `applied`: later records become optional or impossible
   function void channel_stopped(int n, longint queued, longint applied);
     int k;
+    discard_t d;
     k = 0;
     while (k < expected.size()) begin
       if (expected[k].rec.channel != n || expected[k].cycle + settle_cycles < queued) begin
         k++;
       end else if (expected[k].cycle <= applied) begin
+        model.may_discard(n, expected[k].rec.index, command_last_visit);
+        d.channel = n;
+        d.index = expected[k].rec.index;
+        d.deadline = applied + buffered_cycles;
+        discards.push_back(d);
         expected[k].required = 0;
         if (expected[k].certain)
           certain_count--;
         expected[k].certain = 0;
         k++;
       end else begin
+        model.discarded(n, expected[k].rec.index);
         if (expected[k].certain)
           certain_count--;
         expected.delete(k);
@@ -478,6 +575,8 @@
     if (clk_side) begin
       rst_n = 1'b1;
       samples_since_reset = 0;
+      // two synchronizer stages, then the engine's first visit of channel 0
+      engine_origin = cycle + 3;
     end
     if (ring_side)
       ring_rst_n = 1'b1;
@@ -540,12 +639,18 @@
 
   task automatic queue_command(input int n, input logic [15:0] command, input int result);
       longint applied;
+    longint written;
     wait_command(applied);
+    written = cycle;
     regs.write(REG_CH_COMMAND, command);
     command_pending = 1;
     command_channel = n;
     command_result = result;
     command_queued = cycle;
+    if (n < channels) begin
+      command_last_visit = visit_after(n, command_queued, READ_EARLY);
+      model.command_visit(n, visit_after(n, written, READ_LATE), command_last_visit);
+    end
   endtask
 
   // Load the CH_ registers with a channel's start values
@@ -830,6 +935,7 @@
     end
     rst_n = 1'b1;
     samples_since_reset = 0;
+    engine_origin = cycle + 3;
     wait_cycles(20);
     regs.read(REG_SIZE, size);
     datapaths = size[7:0];
@@ -841,6 +947,7 @@
       $fatal(1, "BENCH FAIL unusable SIZE %h", size);
     if (model == null || model.channels != channels)
       model = new(datapaths);
+    model.record_start = 16'(record_start);
     for (int m = 0; m < E1_CODES; m++)
       if (code_written[m])
         for (int w = 0; w < 64; w++)
@@ -895,6 +1002,14 @@
         if (expected[k].required)
           fail($sformatf("channel %0d: record of sample %0d never came", expected[k].rec.channel,
                          expected[k].rec.index));
+    if (lost == 0 && 16'(gap_total) != drops)
+      fail($sformatf("record numbers show %0d records dropped in %0d gaps, MEAS_DROPS reads %0d", gap_total,
+                     number_gaps, drops));
+    $display("record numbers: %0d checked, %0d exactly, %0d records dropped in %0d gaps", numbers_checked,
+             numbers_exact, gap_total, number_gaps);
+    // the bounds must mostly close on one number, or they test little
+    check(numbers_exact * 10 >= numbers_checked * (drops_allowed ? 5 : 8),
+          $sformatf("only %0d of %0d record numbers known exactly", numbers_exact, numbers_checked));
     regs.read(REG_STROBE_DROPS, value);
     check(value == 16'(bench_drops), $sformatf("STROBE_DROPS reads %0d, expected %0d", value, bench_drops));
     for (int n = 0; n < channels; n++)
@@ -916,6 +1031,8 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("record_start=%d", record_start))
+      record_start = 0;
     if (!$value$plusargs("period_ns=%f", clk_period))
       clk_period = 7.352;
     ring_period = 20.0;
--- a/tb/sunfish_trk_tests.svh
+++ b/tb/sunfish_trk_tests.svh
@@ -647,7 +647,8 @@
 
   // ---------------------------------------------------------------
   // limits: full-scale saturation and loop clamps on E1, E5a-I and E5a-Q
-  // tracking with their secondary codes, and a full measurement buffer
+  // tracking with their secondary codes, and a full measurement buffer whose
+  // drops show as one gap in the record numbers
   // ---------------------------------------------------------------
   task automatic start_e5a_tracking(input int n);
     start_t s;
@@ -676,6 +677,10 @@
     satellite full;
     int clamp_gains[7];
     longint applied;
+    logic [15:0] drops_before;
+    logic [15:0] drops_after;
+    int gaps_before;
+    longint dropped_before;
     bring_up();
     source.noise = 1.0;
     e1_sky.delete();
@@ -748,9 +753,24 @@
     // hold the port until the buffer overflows
     drops_allowed = 1;
     check_flow = 0;
+    regs.read(REG_MEAS_DROPS, drops_before);
+    gaps_before = number_gaps;
+    dropped_before = gap_total;
     ready_percent = 0;
     wait_samples(60000);
     ready_percent = 85;
+
+    // the first record written after the stall carries the drops as a gap in the numbers
+    for (longint waited = 0; waited < 4 * round_cycles && number_gaps == gaps_before; waited += 16)
+      wait_cycles(16);
+    regs.read(REG_MEAS_DROPS, drops_after);
+    $display("stall: numbers jump from %0d to %0d, MEAS_DROPS from %0d to %0d", gap_from, gap_to, drops_before,
+             drops_after);
+    check(number_gaps == gaps_before + 1, $sformatf("%0d gaps in the record numbers across one stall",
+                                                    number_gaps - gaps_before));
+    check(gap_total > dropped_before && 16'(gap_total - dropped_before) == drops_after - drops_before,
+          $sformatf("the record numbers show %0d records dropped in the stall, MEAS_DROPS stepped by %0d",
+                    gap_total - dropped_before, 16'(drops_after - drops_before)));
     wait (next_index >= full_at + 152000);
     finish_run(1);
     check(run_drops > 0, "no record was dropped while meas_ready was held low");
@@ -907,6 +927,100 @@
     finish_run(1);
   endtask
 
+  // ---------------------------------------------------------------
+  // records: record numbers in bursts with meas_ready high, and rst_n in
+  // the middle of a record with accesses from the release on
+  // ---------------------------------------------------------------
+
+  // Code phase of `sat` moved so that its code wraps `lead` samples after DUT sample `at`
+  function void wrap_after(satellite sat, longint at, longint lead);
+    longint period;
+    longint phase;
+    period = longint'(sat.length) <<< 32;
+    phase = period - lead * longint'(sat.fk) - longint'(sat.fk) * (at + generator_base - generator_count);
+    phase = phase % period;
+    if (phase < 0)
+      phase += period;
+    sat.set_phase(generator_count, sat.theta, phase);
+  endfunction
+
+  // Start every channel of `list` at `at` with the same values
+  task automatic start_group(input int list[$], input start_t s, input longint at);
+    round_order(3, list);
+    foreach (list[i])
+      start_channel(list[i], s, at);
+  endtask
+
+  task automatic wait_records(input int count, input string what);
+    int target;
+    target = received_total + count;
+    for (longint waited = 0; waited < 8 * round_cycles && received_total < target; waited += 16)
+      wait_cycles(16);
+    check(received_total >= target, $sformatf("%s: %0d of %0d records came", what, count - (target - received_total),
+                                              count));
+  endtask
+
+  task automatic test_records();
+    int early[$];
+    int late[$];
+    satellite sat;
+    longint at;
+    longint skew;
+    int cut_word;
+    bit [15:0] cut_after;
+    bring_up();
+    source.noise = 1.0;
+    e1_sky.delete();
+    e5a_sky.delete();
+    sat = add_e5a(3.2e3, 0.95, 0.8, 0);
+    e5a_sky.push_back(sat);
+    set_gains(TRACK_GAINS, E5A_TRACK_GAINS);
+    ready_percent = 100;
+
+    // two groups of channels on one start index, whose epochs come 300 samples apart
+    for (int n = 0; n < channels; n++)
+      if (n % 2 == 0)
+        early.push_back(n);
+      else
+        late.push_back(n);
+    at = next_index + 700 + 140 * channels;
+    wrap_after(sat, at, 200);
+    skew = 300 * longint'(sat.fk);
+    start_group(early, follow(sat, at, 0, 0, 0), at);
+    start_group(late, follow(sat, at, 0, 0, -skew), at);
+    wait (next_index >= at + 200);
+    wait_records(channels / 2 + channels / 4, "bursts before the reset");
+
+    // rst_n in the middle of a record on the port, then a ring write from the
+    // first ring cycle after the release, with meas_ready high throughout
+    for (longint waited = 0; waited < 2 * round_cycles && word_count != 2; waited++)
+      @(negedge clk);
+    cut_word = word_count;
+    check(cut_word == 2, "no record on the port to cut with rst_n");
+    cut_after = last_number;
+    fork
+      pulse_reset(1, 0, reset_ns);
+      begin
+        #(reset_ns);
+        regs.write(REG_CH_CHANNEL, 16'd1);
+      end
+    join
+    $display("records: rst_n after %0d words of the record that follows number %0d", cut_word, cut_after);
+    regs.expect_value(REG_MEAS_DROPS, 16'd0, "MEAS_DROPS after rst_n in mid-record");
+    regs.check_all("after rst_n in mid-record");
+    calibrate_index();
+    set_gains(TRACK_GAINS, E5A_TRACK_GAINS);
+
+    // one group again: its first record carries the first number
+    at = next_index + 700 + 70 * channels;
+    wrap_after(sat, at, 200);
+    start_group(late, follow(sat, at, 0, 0, 0), at);
+    wait (next_index >= at + 200);
+    wait_records(late.size(), "burst after the reset");
+    check(number_seen && number_gaps == 0, $sformatf("after the reset: %0d gaps in the record numbers", number_gaps));
+    finish_run(0);
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": test_workload();
@@ -917,6 +1031,7 @@
       "resets": test_resets();
       "limits": test_limits();
       "restart": test_restart();
+      "records": test_records();
       default: fail($sformatf("unknown run %s", name));
     endcase
   endtask
