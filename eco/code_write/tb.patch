diff -ru a/tb/sunfish_trk_tb.sv b/tb/sunfish_trk_tb.sv
--- a/tb/sunfish_trk_tb.sv
+++ b/tb/sunfish_trk_tb.sv
@@ -579,16 +579,21 @@
   logic [15:0] out_words[3];
   int out_position;
   bit out_previous;
+  realtime out_first_time;
 
   always @(posedge ring_clk) begin
     if (ring_out_valid === 1'b1) begin
       if (!out_previous)
         out_position = 0;
+      if (out_position == 0)
+        out_first_time = $realtime;
       out_words[out_position] = ring_out_data;
       out_position++;
       if (out_position == 3) begin
         ring_bus.frames.push_back({out_words[0], out_words[1], out_words[2]});
         ring_bus.frame_cycles.push_back(ring_bus.cycle - 2);
+        if (ring_bus.frame_times.size() < 16)
+          ring_bus.frame_times.push_back(out_first_time);
         out_position = 0;
       end
     end
@@ -916,6 +921,48 @@
     end
   endtask
 
+  // Code SRAM words over the ring, and the testbench's copy of all of them
+  logic [63:0] code_copy[E1_CODES][64];
+
+  task automatic load_code_word(input int code, input int w, input logic [63:0] value);
+    for (int part = 0; part < 4; part++)
+      regs.write(REG_CODE_DATA + 16'(part), value[16 * part +: 16]);
+    regs.write(REG_CODE_ADDR, {5'd0, 5'(code), 6'(w)});
+  endtask
+
+  task automatic read_code_word(input int code, input int w, output logic [63:0] value);
+    logic [15:0] part_value;
+    regs.write(REG_CODE_ADDR, {5'd0, 5'(code), 6'(w)});
+    regs.write(REG_CODE_CTRL, 16'd2);
+    for (int part = 0; part < 4; part++) begin
+      regs.read(REG_CODE_DATA + 16'(part), part_value);
+      value[16 * part +: 16] = part_value;
+    end
+  endtask
+
+  // Every word but those of code `kept` to `fill` with the code number in its
+  // low bits, two accesses a word; code `kept` holds its E1 code
+  task automatic fill_code_srams(input logic [63:0] fill, input int kept);
+    logic [63:0] value;
+    for (int part = 1; part < 4; part++)
+      regs.write(REG_CODE_DATA + 16'(part), fill[16 * part +: 16]);
+    for (int code = 0; code < E1_CODES; code++) begin
+      if (code == kept) begin
+        for (int w = 0; w < 64; w++)
+          code_copy[code][w] = e1_words[code][w];
+        continue;
+      end
+      value = fill ^ 64'(code);
+      regs.write(REG_CODE_DATA, value[15:0]);
+      for (int w = 0; w < 64; w++) begin
+        regs.write(REG_CODE_ADDR, {5'd0, 5'(code), 6'(w)});
+        regs.write(REG_CODE_CTRL, 16'd1);
+        model.write_code(code, w, value);
+        code_copy[code][w] = value;
+      end
+    end
+  endtask
+
   // Loop gains for the short integrations of the bench; the E5a prompt is
   // larger, so its frequency assist is 4 times weaker to stay stable.
   const int TRACK_GAINS[7] = '{1, 5, 15, 19, 25, 19, 25};
diff -ru a/tb/sunfish_trk_tests.svh b/tb/sunfish_trk_tests.svh
--- a/tb/sunfish_trk_tests.svh
+++ b/tb/sunfish_trk_tests.svh
@@ -1098,6 +1098,394 @@
                     epoch_count[target] + epoch_count[neighbour]));
   endtask
 
+  // ---------------------------------------------------------------
+  // code_reset: rst_n across code SRAM writes while the feeder reads codes,
+  // and the time to done of code SRAM writes under that load
+  // ---------------------------------------------------------------
+
+  // 0.9375 chip a sample: a word every 68 samples, and the low halves stay 0
+  localparam logic [31:0] BURST_RATE = 32'hF000_0000;
+  localparam int TRACKED_CODE = 3;
+  localparam int RESTART_CHANNELS = 3;
+  localparam int RESTART_STRIDE = 3;
+  localparam logic [63:0] CODE_FILL = 64'hC3A5_5A3C_0FF0_9600;
+
+  // Every code SRAM write of the run, so that a word found changed names its write
+  typedef struct {
+    int code;
+    int word;
+    logic [63:0] value;
+    string what;
+  } code_write_t;
+
+  code_write_t code_log[$];
+
+  function automatic void log_code_write(int code, int w, logic [63:0] value, string what);
+    code_write_t entry;
+    entry.code = code;
+    entry.word = w;
+    entry.value = value;
+    entry.what = what;
+    code_log.push_back(entry);
+  endfunction
+
+  function automatic string code_write_of(logic [63:0] value);
+    foreach (code_log[i])
+      if (code_log[i].value === value)
+        return $sformatf("the value of the %s to code %0d word %0d", code_log[i].what, code_log[i].code,
+                         code_log[i].word);
+    return "a value never written";
+  endfunction
+
+  function automatic logic [63:0] fresh_code_word(logic [63:0] old_word);
+    logic [63:0] value;
+    do
+      value = {random.next(), random.next()};
+    while (value === old_word || value == 64'd0);
+    return value;
+  endfunction
+
+  // Every word over the ring against the copy
+  task automatic check_code_srams();
+    logic [63:0] value;
+    int differ;
+    differ = 0;
+    for (int code = 0; code < E1_CODES; code++) begin
+      for (int w = 0; w < 64; w++) begin
+        read_code_word(code, w, value);
+        if (value !== code_copy[code][w]) begin
+          if (differ < 8)
+            fail($sformatf("code %0d word %0d holds %h, expected %h; %h is %s", code, w, value, code_copy[code][w],
+                           value, code_write_of(value)));
+          differ++;
+        end
+      end
+    end
+    $display("code SRAMs read back: %0d of %0d words differ from the copy", differ, E1_CODES * 64);
+  endtask
+
+  // A code SRAM write whose time to done is measured in ring cycles from its
+  // acceptance, taken as the cycle in which the request's data word entered
+  // the node, the first in which the node holds the whole frame. Result
+  // frames follow the request back to back, three cycles apart, placed so
+  // that one enters the node exactly `bound` cycles after the acceptance and
+  // the last one three cycles later. `taken` is the first poll answered done.
+  // Words are driven on the falling edge, away from the node's sampling edge,
+  // and the entry cycles are read back from the answers, which leave the node
+  // three cycles after their frames entered.
+  task automatic timed_code_write(input int bound, output int taken);
+    int first_poll;
+    int polls;
+    logic [6:0] t;
+    logic [15:0] schedule[$];
+    bit busy[$];
+    longint entry;
+    longint want_cycle;
+    logic [47:0] answer;
+    logic [2:0] status;
+    logic [15:0] result;
+    bit done_seen;
+    first_poll = (bound - 1) % 3 + 1;
+    polls = (bound - first_poll) / 3 + 2;
+    taken = -1;
+    for (int attempt = 0; attempt < 200; attempt++) begin
+      ring.tag = ring.tag + 1;
+      t = ring.tag;
+      schedule = '{header(0, KIND_WRITE, ST_UNANSWERED, t), REG_CODE_CTRL, 16'd1};
+      busy = '{1, 1, 1};
+      repeat (first_poll - 1) begin
+        schedule.push_back(16'd0);
+        busy.push_back(0);
+      end
+      repeat (polls) begin
+        schedule.push_back(header(0, KIND_RESULT, ST_UNANSWERED, t));
+        schedule.push_back(REG_CODE_CTRL);
+        schedule.push_back(16'd0);
+        repeat (3) busy.push_back(1);
+      end
+
+      ring_bus.frames.delete();
+      ring_bus.frame_cycles.delete();
+      @(negedge ring_bus.clk);
+      foreach (schedule[i]) begin
+        ring_bus.in_valid <= busy[i];
+        ring_bus.in_data <= busy[i] ? schedule[i] : 16'(random.next());
+        @(negedge ring_bus.clk);
+      end
+      ring_bus.in_valid <= 1'b0;
+      ring_bus.in_data <= 16'(random.next());
+      repeat (8) @(posedge ring_bus.clk);
+
+      if (ring_bus.frames.size() != polls + 1) begin
+        fail($sformatf("timed code write: %0d frames came back of %0d", ring_bus.frames.size(), polls + 1));
+        return;
+      end
+      entry = ring_bus.frame_cycles[0] - 3;
+      for (int f = 0; f <= polls; f++) begin
+        answer = ring_bus.frames[f];
+        want_cycle = (f == 0) ? entry + 3 : entry + 5 + first_poll + 3 * (f - 1);
+        if (ring_bus.frame_cycles[f] != want_cycle || answer[47:44] != 0 || answer[38:32] != t ||
+            answer[43:42] != ((f == 0) ? KIND_WRITE : KIND_RESULT) || answer[31:16] != REG_CODE_CTRL)
+          fail($sformatf("timed code write: answer %0d is %h at ring cycle %0d, expected at %0d", f, answer,
+                         ring_bus.frame_cycles[f], want_cycle));
+      end
+      status = ring_bus.frames[0][41:39];
+      if (status == ST_RETRY) begin
+        ring.retries++;
+        wait_cycles(10);
+        continue;
+      end
+      if (status != ST_ACCEPTED) begin
+        fail($sformatf("timed code write: request answered %s", status_name(status)));
+        return;
+      end
+
+      done_seen = 0;
+      for (int p = 0; p < polls; p++) begin
+        answer = ring_bus.frames[p + 1];
+        status = answer[41:39];
+        if (status == ST_DONE) begin
+          if (!done_seen)
+            taken = first_poll + 3 * p;
+          done_seen = 1;
+          if (answer[15:0] != 16'd1)
+            fail($sformatf("timed code write: done carries data %h, not the 1 written", answer[15:0]));
+        end else if (status != ST_RETRY || done_seen) begin
+          fail($sformatf("timed code write: result frame %0d cycles after the acceptance answered %s%s",
+                         first_poll + 3 * p, status_name(status), done_seen ? " after done" : ""));
+        end
+      end
+      if (!done_seen) begin
+        fail($sformatf("code SRAM write not done %0d ring cycles after its acceptance, bound %0d",
+                       first_poll + 3 * (polls - 1), bound));
+        regs.access(KIND_RESULT, REG_CODE_CTRL, 16'd0, status, result);
+      end else if (taken > bound) begin
+        fail($sformatf("code SRAM write done %0d ring cycles after its acceptance, bound %0d", taken, bound));
+      end
+      return;
+    end
+    fail("timed code write: request answered retry 200 times");
+  endtask
+
+  // Identical E1 channels on the tracked code after rst_n, started in the
+  // visits that follow the shared registers' writes, all at one start index
+  task automatic restart_code_channels();
+    longint visits;
+    longint last_visit;
+    longint at;
+    longint applied;
+    int n;
+    visits = (cycle + 350 - engine_origin) / VISIT_CYCLES + 1;
+    last_visit = engine_origin + (visits + (RESTART_CHANNELS - 1) * RESTART_STRIDE) * VISIT_CYCLES + READ_LATE;
+    at = samples_since_reset + (last_visit - cycle) / 4 + 128 + 40;
+    regs.write_if_changed(REG_CH_MODE, {10'd0, 5'(TRACKED_CODE), 1'b0});
+    regs.write_if_changed(REG_CH_SUB_FREQ + 1, BURST_RATE[31:16]);
+    regs.write_if_changed(REG_CH_CODE_FREQ + 1, BURST_RATE[31:16]);
+    regs.write_if_changed(REG_CH_START_INDEX, at[15:0]);
+    for (int i = 0; i < RESTART_CHANNELS; i++) begin
+      n = int'((visits + i * RESTART_STRIDE) % channels);
+      wait_command(applied);
+      regs.write_if_changed(REG_CH_CHANNEL, 16'(n));
+      issue_command(n, 16'd1, 1);
+    end
+    wait_command(applied);
+    // tracking, and reading code words
+    wait (samples_since_reset >= at + 20);
+  endtask
+
+  // Trial outcomes, and the trials in each clk cycle after the acceptance
+  int trials;
+  int whole_trials;
+  int unwritten_trials;
+  int refused_trials;
+  int aborted_trials;
+  int done_trials;
+  real earliest_reset;
+  real latest_reset;
+  int cycle_trials[int];
+
+  // One code SRAM write with rst_n asserted `offset` ns after a clk edge
+  task automatic code_reset_trial(input real offset);
+    int code;
+    int w;
+    logic [63:0] old_word;
+    logic [63:0] value;
+    logic [63:0] held;
+    logic [2:0] status;
+    logic [15:0] result;
+    realtime accept_time;
+    realtime reset_time;
+    real hold;
+    real relative;
+    bit whole;
+    string what;
+    code = random.range(0, E1_CODES - 1);
+    w = random.range(0, 63);
+    old_word = code_copy[code][w];
+    value = fresh_code_word(old_word);
+    load_code_word(code, w, value);
+    hold = reset_ns + 0.01 + random.uniform() * clk_period;
+
+    // The request's header is driven at the next ring edge and enters the
+    // node at the one after, so the acceptance comes about ten clk cycles
+    // after this edge and an early rst_n is seen before it. The acceptance
+    // is placed one ring cycle before the request's answer came back.
+    @(posedge ring_bus.clk);
+    ring_bus.frame_times.delete();
+    fork
+      regs.access(KIND_WRITE, REG_CODE_CTRL, 16'd1, status, result, 1);
+      begin
+        @(posedge clk);
+        #(offset);
+        reset_time = $realtime;
+        pulse_reset(1, 0, hold);
+      end
+    join
+    accept_time = ring_bus.frame_times[0] - ring_period;
+    relative = (reset_time - accept_time) / clk_period;
+    if (trials == 0 || relative < earliest_reset)
+      earliest_reset = relative;
+    if (trials == 0 || relative > latest_reset)
+      latest_reset = relative;
+    if (cycle_trials.exists(int'($floor(relative))))
+      cycle_trials[int'($floor(relative))]++;
+    else
+      cycle_trials[int'($floor(relative))] = 1;
+    what = $sformatf("rst_n %0.2f clk cycles after the acceptance of a write to code %0d word %0d, reported %s",
+                     relative, code, w, status_name(status));
+    log_code_write(code, w, value, $sformatf("trial %0d (%s)", trials, what));
+
+    // the first read is retried until the clk side is out of reset
+    read_code_word(code, w, held);
+    whole = (held === value);
+    if (!whole && held !== old_word)
+      fail($sformatf("%s: the word holds %h, neither the old %h nor the new %h", what, held, old_word, value));
+    case (status)
+      ST_RETRY: begin
+        refused_trials++;
+        if (whole)
+          fail($sformatf("%s: the request was not accepted, yet the word was written", what));
+      end
+      ST_ABORTED: aborted_trials++;
+      ST_DONE: begin
+        done_trials++;
+        if (!whole)
+          fail($sformatf("%s: the word holds %h, not the new %h", what, held, value));
+      end
+      default: fail(what);
+    endcase
+
+    code_copy[code][w] = held;
+    if (whole) begin
+      whole_trials++;
+      model.write_code(code, w, value);
+    end else begin
+      unwritten_trials++;
+    end
+    trials++;
+  endtask
+
+  task automatic test_code_reset();
+    satellite sat;
+    int list[$];
+    int bound;
+    int timed;
+    int taken;
+    int longest;
+    int quickest;
+    int code;
+    int w;
+    int steps;
+    longint at;
+    longint applied;
+    logic [63:0] value;
+    bring_up();
+    source.noise = 1.0;
+    e1_sky.delete();
+    e5a_sky.delete();
+    sat = add_e1(TRACKED_CODE, 12.5e3, 0.9375, 0.5);
+    e1_sky.push_back(sat);
+    write_code(TRACKED_CODE);
+    fill_code_srams(CODE_FILL, TRACKED_CODE);
+    set_gains(TRACK_GAINS, E5A_TRACK_GAINS);
+    ready_percent = 100;
+
+    // Every channel follows the one satellite, so that all run at one code
+    // phase and their requests come in bursts. 48 channels have no bound of
+    // their own and take the 72-channel one.
+    bound = (channels <= 24) ? 30 : 65;
+    all_channels(list);
+    round_order(9, list);
+    foreach (list[i]) begin
+      wait_command(applied);
+      at = next_index + 3000;
+      start_channel(list[i], follow(sat, at, 0, 0, 0), at);
+    end
+    wait (next_index >= at + 100);
+
+    // time to done with the feeder busy, on codes the channels do not read
+    timed = 96;
+    longest = 0;
+    quickest = bound + 3;
+    for (int i = 0; i < timed; i++) begin
+      wait_cycles(random.range(0, 300));
+      code = random.range(0, E1_CODES - 2);
+      if (code >= TRACKED_CODE)
+        code++;
+      w = random.range(0, 63);
+      value = fresh_code_word(code_copy[code][w]);
+      load_code_word(code, w, value);
+      timed_code_write(bound, taken);
+      log_code_write(code, w, value, $sformatf("timed write %0d", i));
+      code_copy[code][w] = value;
+      model.write_code(code, w, value);
+      if (taken > longest)
+        longest = taken;
+      if (taken >= 0 && taken < quickest)
+        quickest = taken;
+    end
+    $display("timed code writes: %0d, time to done %0d to %0d ring cycles in polls three cycles apart", timed,
+             quickest, longest);
+
+    // records of the tracked code before the first reset
+    wait (next_index >= at + 4400 + round_cycles / 4 + 200);
+    check(received_total >= channels, $sformatf("%0d records from %0d channels before the resets", received_total,
+                                                channels));
+
+    // rst_n swept from before the acceptance to past the longest time to done
+    steps = int'($ceil((longest + 5) * ring_period / clk_period)) + 4;
+    trials = 0;
+    whole_trials = 0;
+    unwritten_trials = 0;
+    refused_trials = 0;
+    aborted_trials = 0;
+    done_trials = 0;
+    cycle_trials.delete();
+    for (int step = 0; step < steps; step++) begin
+      for (int quarter = 0; quarter < 4; quarter++) begin
+        if (trials > 0)
+          restart_code_channels();
+        code_reset_trial((step + (quarter + 0.5) / 4.0) * clk_period);
+      end
+    end
+    $display("reset trials: %0d requests retried, %0d aborted, %0d done", refused_trials, aborted_trials,
+             done_trials);
+    $display("reset trials: rst_n from %0.2f to %0.2f clk cycles after the acceptance, in quarter-cycle steps",
+             earliest_reset, latest_reset);
+    for (int k = int'($floor(earliest_reset)); k <= int'($floor(latest_reset)); k++)
+      check(cycle_trials.exists(k), $sformatf("no trial put rst_n %0d clk cycles after the acceptance", k));
+    check(whole_trials > 0, "no trial left the word written");
+    check(unwritten_trials > 0, "no trial left the word unwritten");
+    check(refused_trials > 0, "no request was refused: the sweep starts too late");
+    check(done_trials > 0, "no trial reported done before its reset");
+
+    // every other word kept its contents through all the resets
+    check_code_srams();
+    finish_run(0);
+    $display("code_reset: %0d trials, %0d written whole, %0d not written, longest time to done %0d of %0d ring cycles",
+             trials, whole_trials, unwritten_trials, longest, bound);
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": test_workload();
@@ -1110,6 +1498,7 @@
       "restart": test_restart();
       "records": test_records();
       "commands": test_commands();
+      "code_reset": test_code_reset();
       default: fail($sformatf("unknown run %s", name));
     endcase
   endtask
diff -ru a/tb/trk_ring_if.sv b/tb/trk_ring_if.sv
--- a/tb/trk_ring_if.sv
+++ b/tb/trk_ring_if.sv
@@ -10,4 +10,6 @@
   longint cycle;
   logic [47:0] frames[$];
   longint frame_cycles[$];
+  // time of the first word of each returning frame, the first 16 since it was last emptied
+  realtime frame_times[$];
 endinterface
