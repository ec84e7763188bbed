diff -ru a/rtl/engine/trk_loop_engine.sv b/rtl/engine/trk_loop_engine.sv
--- a/rtl/engine/trk_loop_engine.sv
+++ b/rtl/engine/trk_loop_engine.sv
@@ -749,8 +749,11 @@
   // Measurement record, whose words are all held in registers while it is written
   logic record_start;
   logic recording;
+  logic record_end;
+  logic [15:0] record_number;
 
   assign record_start = at_step[RECORD_START];
+  assign record_end = at_step[RECORD_START + 3];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -762,13 +765,24 @@
     end
   end
 
+  // Record number: the records closed, written or dropped, since reset. It
+  // advances at the record's last step, written or dropped, and word 3, which
+  // is formed in that step, carries the number from before the advance.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      record_number <= '0;
+    end else if (record_end) begin
+      record_number <= record_number + 16'd1;
+    end
+  end
+
   always_comb begin
     if (at_step[RECORD_START + 1]) begin
       meas_word = {carrier_word, theta, 8'd0};
     end else if (at_step[RECORD_START + 2]) begin
       meas_word = {delay, 26'd0};
     end else if (at_step[RECORD_START + 3]) begin
-      meas_word = {prompt_i, prompt_q, 16'd0};
+      meas_word = {prompt_i, prompt_q, record_number};
     end else begin
       meas_word = {channel, visit_band, visit_code, epoch_first, 2'b00, index_high, epoch_index};
     end
