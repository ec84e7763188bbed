diff -ru a/rtl/top/trk_code_feeder.sv b/rtl/top/trk_code_feeder.sv
--- a/rtl/top/trk_code_feeder.sv
+++ b/rtl/top/trk_code_feeder.sv
@@ -192,6 +192,13 @@
       for (int sram = 0; sram < SRAMS; sram++) begin
         write_select[sram] <= ring_address[10:8] == 3'(sram);
       end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_address <= '0;
+    end else if (!write_pending) begin
       write_address <= ring_address[7:0];
     end
   end
