--- a/model/trk_model_pkg.sv
+++ b/model/trk_model_pkg.sv
@@ -63,6 +63,16 @@
     bit [63:0] word[4];
   } record_t;
 
+  // A record that the engine is to close, in one of the visits of its
+  // channel from first_visit to last_visit (visits counted from reset)
+  typedef struct {
+    int channel;
+    longint index;
+    longint first_visit;
+    longint last_visit;
+    bit optional;
+  } closure_t;
+
   // Loop state words of one channel
   typedef struct {
     bit [63:0] word[3];
@@ -201,6 +211,15 @@
     int gain[2][7];
     record_t records[$];
 
+    // Record numbers. The first after reset is record_start: 0 as specified,
+    // or the value that the wrap check deposits on the engine's counter.
+    bit [15:0] record_start;
+    closure_t closures[$];
+    longint closed_base;
+    // visits that the last command of each channel may take
+    longint command_first[MAX_CHANNELS];
+    longint command_last[MAX_CHANNELS];
+
     function new(int datapaths);
       this.datapaths = datapaths;
       channels = 24 * datapaths;
@@ -229,6 +248,12 @@
         for (int g = 0; g < 7; g++)
           gain[b][g] = GAIN_RESET[g];
       records.delete();
+      closures.delete();
+      closed_base = 0;
+      for (int n = 0; n < MAX_CHANNELS; n++) begin
+        command_first[n] = -1;
+        command_last[n] = -1;
+      end
     endfunction
 
     function void write_code(int code, int word, bit [63:0] value);
@@ -280,6 +305,148 @@
       chan[n].active = 0;
     endfunction
 
+    // Record number of the record closed after `closed` others since reset,
+    // written or dropped
+    function bit [15:0] record_number(longint closed);
+      return record_start + closed[15:0];
+    endfunction
+
+    function int find_closure(int n, longint index);
+      foreach (closures[k])
+        if (closures[k].channel == n && closures[k].index == index)
+          return k;
+      return -1;
+    endfunction
+
+    // A record due in a visit that a command may take waits a round
+    function void after_command(ref closure_t c);
+      int n;
+      n = c.channel;
+      if (c.first_visit <= command_last[n] && c.last_visit >= command_first[n] &&
+          c.last_visit < command_last[n] + channels)
+        c.last_visit = command_last[n] + channels;
+    endfunction
+
+    // The record of dump (n, index) is to be closed in one of the given visits
+    function void will_close(int n, longint index, longint first_visit, longint last_visit);
+      closure_t c;
+      c.channel = n;
+      c.index = index;
+      c.first_visit = first_visit;
+      c.last_visit = last_visit;
+      c.optional = 0;
+      after_command(c);
+      closures.push_back(c);
+    endfunction
+
+    // A command may take one of the given visits of channel n, which then
+    // reads no dump, whether the dump landed before the command or after it
+    function void command_visit(int n, longint first_visit, longint last_visit);
+      command_first[n] = first_visit;
+      command_last[n] = last_visit;
+      foreach (closures[k])
+        if (closures[k].channel == n)
+          after_command(closures[k]);
+    endfunction
+
+    // A stop applied at the latest in visit `stop_visit` may have discarded
+    // the dump before the engine read it
+    function void may_discard(int n, longint index, longint stop_visit);
+      int k;
+      k = find_closure(n, index);
+      if (k < 0)
+        return;
+      if (closures[k].last_visit > stop_visit - channels)
+        closures[k].last_visit = stop_visit - channels;
+      closures[k].optional = 1;
+      if (closures[k].last_visit < closures[k].first_visit)
+        closures.delete(k);
+    endfunction
+
+    // The dump was discarded, or never taken: it numbers nothing
+    function void discarded(int n, longint index);
+      int k;
+      k = find_closure(n, index);
+      if (k >= 0)
+        closures.delete(k);
+    endfunction
+
+    // The record was closed and dropped. Every record closed so far comes
+    // before those delivered from now on, so it joins the count.
+    function void dropped(int n, longint index);
+      int k;
+      k = find_closure(n, index);
+      if (k >= 0) begin
+        closed_base++;
+        closures.delete(k);
+      end
+    endfunction
+
+    // First visit of channel n from visit `from` on
+    function longint visit_from(int n, longint from);
+      return from + (longint'(n) - from % channels + channels) % channels;
+    endfunction
+
+    // Bounds of the number of record (n, index), delivered now: `lowest`, and
+    // `spread` more where the order of closures is not known. `overtaken`
+    // counts records that the engine closed before it and that neither came
+    // nor were seen dropped. With `all_delivered`, no record is dropped, so
+    // those still to come close after this one. Returns 0 for a record the
+    // model never closes.
+    function bit delivered(int n, longint index, bit all_delivered, output bit [15:0] lowest,
+                           output int spread, output int overtaken);
+      int k;
+      int j;
+      longint sure;
+      longint possible;
+      closure_t c;
+      k = find_closure(n, index);
+      overtaken = 0;
+      if (k < 0) begin
+        lowest = 0;
+        spread = 0;
+        return 0;
+      end
+      c = closures[k];
+      sure = closed_base;
+      possible = closed_base;
+      foreach (closures[other]) begin
+        if (other == k)
+          continue;
+        if (closures[other].last_visit < c.first_visit) begin
+          possible++;
+          if (!closures[other].optional) begin
+            sure++;
+            overtaken++;
+          end
+        end else if (closures[other].first_visit < c.last_visit) begin
+          possible++;
+        end
+      end
+      closed_base++;
+      closures.delete(k);
+
+      // Records still to come close after this one; one that a stop may have
+      // discarded and that can no longer close never will. Where records are
+      // dropped, one that closed before this one was dropped.
+      j = 0;
+      while (j < closures.size()) begin
+        if (all_delivered && closures[j].first_visit <= c.first_visit)
+          closures[j].first_visit = visit_from(closures[j].channel, c.first_visit + 1);
+        if (closures[j].optional && closures[j].first_visit > closures[j].last_visit) begin
+          closures.delete(j);
+        end else if (!all_delivered && !closures[j].optional && closures[j].last_visit < c.first_visit) begin
+          closed_base++;
+          closures.delete(j);
+        end else begin
+          j++;
+        end
+      end
+      lowest = record_number(sure);
+      spread = int'(possible - sure);
+      return 1;
+    endfunction
+
     // Loop SRAM words of a channel
     function loop_words_t loop_words(int n);
       loop_words_t w;
@@ -512,6 +679,7 @@
       r.word[0][47:0] = index[47:0];
       r.word[1] = {new_fc[31:0], epoch_theta[31:8], 8'd0};
       r.word[2] = {delay[37:0], 26'd0};
+      // bits [15:0] take the record number once the engine's order is known
       r.word[3] = {dump[P_I][23:0], dump[P_Q][23:0], 16'd0};
       records.push_back(r);
     endfunction
