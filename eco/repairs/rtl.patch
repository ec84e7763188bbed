diff -ru a/rtl/engine/trk_loop_engine.sv b/rtl/engine/trk_loop_engine.sv
--- a/rtl/engine/trk_loop_engine.sv
+++ b/rtl/engine/trk_loop_engine.sv
@@ -275,7 +275,10 @@
       visit_start <= command_here && command_op == 2'd1 && !start_refused;
       visit_stop <= command_here && command_op == 2'd2;
       visit_refused <= command_here && command_op != 2'd2 && (command_op != 2'd1 || start_refused);
-      visit_closure <= !command_here && modes[0].active;
+      // A refused command changes nothing, so its visit reads the dump of an
+      // active channel as any other. A start on an active channel is refused,
+      // so only a stop takes such a visit.
+      visit_closure <= modes[0].active && !(command_here && command_op == 2'd2);
     end
   end
 
diff -ru a/rtl/top/trk_code_feeder.sv b/rtl/top/trk_code_feeder.sv
--- a/rtl/top/trk_code_feeder.sv
+++ b/rtl/top/trk_code_feeder.sv
@@ -143,30 +143,42 @@
   end
 
   // SRAM inputs, registered. Code c lies in SRAM c/4 at word (c mod 4)*64.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The registers that drive the SRAMs change only at clock edges: rst_n
+  // reloads them at the first edge in reset, where no access is issued, so an
+  // assertion of rst_n cannot reach an SRAM input between edges.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       sram_enable <= '0;
       sram_write <= 1'b0;
       sram_address <= '0;
-      read_tag <= '0;
     end else begin
       sram_enable <= '0;
       sram_write <= 1'b0;
-      read_tag <= '0;
       if (issue != 2'b00) begin
         for (int sram = 0; sram < SRAMS; sram++) begin
           sram_enable[sram] <= issue_entry.code[4:2] == 3'(sram);
         end
         sram_address <= {issue_entry.code[1:0], issue_entry.word};
-        read_tag.valid <= 1'b1;
-        read_tag.row <= issue_row;
-        read_tag.entry <= issue_entry;
       end else if (ring_granted) begin
         for (int sram = 0; sram < SRAMS; sram++) begin
           sram_enable[sram] <= ring_address[10:8] == 3'(sram);
         end
         sram_write <= ring_write;
         sram_address <= ring_address[7:0];
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_tag <= '0;
+    end else begin
+      read_tag <= '0;
+      if (issue != 2'b00) begin
+        read_tag.valid <= 1'b1;
+        read_tag.row <= issue_row;
+        read_tag.entry <= issue_entry;
+      end else if (ring_granted) begin
         read_tag.ring <= 1'b1;
         read_tag.entry.code <= ring_address[10:6];
       end
diff -ru a/rtl/top/trk_register_file.sv b/rtl/top/trk_register_file.sv
--- a/rtl/top/trk_register_file.sv
+++ b/rtl/top/trk_register_file.sv
@@ -481,11 +481,12 @@
     end
   end
 
-  // Data words filled by the code feeder and the loop engine
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Data words filled by the code feeder and the loop engine. The code data
+  // word is the code SRAMs' write data, so it changes only at clock edges:
+  // rst_n clears it at the first edge in reset.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       code_data <= '0;
-      loop_data <= '0;
     end else begin
       if (state == STATE_EXECUTE && finish && access_write) begin
         case (access_address)
@@ -500,9 +501,14 @@
       if (state == STATE_WAIT_CODE_DONE && code_done && !code_write) begin
         code_data <= code_read_data;
       end
-      if (state == STATE_WAIT_LOOP && loop_read_done) begin
-        loop_data <= loop_read_data;
-      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      loop_data <= '0;
+    end else if (state == STATE_WAIT_LOOP && loop_read_done) begin
+      loop_data <= loop_read_data;
     end
   end
 
