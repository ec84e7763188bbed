diff -ru a/rtl/top/sunfish_trk.sv b/rtl/top/sunfish_trk.sv
--- a/rtl/top/sunfish_trk.sv
+++ b/rtl/top/sunfish_trk.sv
@@ -95,10 +95,12 @@
   logic [1:0][DOWN_WIDTH-1:0]           feeder_word;
   logic [1:0]                           feeder_ready;
   logic [1:0]                           engine_ready;
+  logic                                 code_next;
   logic                                 code_request;
   logic                                 code_write;
   logic [10:0]                          code_address;
   logic [63:0]                          code_write_data;
+  logic                                 code_hold;
   logic                                 code_granted;
   logic                                 code_done;
   logic [63:0]                          code_read_data;
@@ -245,10 +247,12 @@
     .feeder_valid    (feeder_valid),
     .feeder_word     (feeder_word),
     .feeder_ready    (feeder_ready),
+    .ring_next       (code_next),
     .ring_request    (code_request),
     .ring_write      (code_write),
     .ring_address    (code_address),
     .ring_write_data (code_write_data),
+    .ring_hold       (code_hold),
     .ring_granted    (code_granted),
     .ring_done       (code_done),
     .ring_read_data  (code_read_data)
@@ -389,10 +393,12 @@
     .loop_read_address     (loop_read_address),
     .loop_read_done        (loop_read_done),
     .loop_read_data        (loop_read_data),
+    .code_next             (code_next),
     .code_request          (code_request),
     .code_write            (code_write),
     .code_address          (code_address),
     .code_write_data       (code_write_data),
+    .code_hold             (code_hold),
     .code_granted          (code_granted),
     .code_done             (code_done),
     .code_read_data        (code_read_data)
diff -ru a/rtl/top/trk_code_feeder.sv b/rtl/top/trk_code_feeder.sv
--- a/rtl/top/trk_code_feeder.sv
+++ b/rtl/top/trk_code_feeder.sv
@@ -16,10 +16,12 @@
   output logic [1:0][DOWN_WIDTH-1:0]    feeder_word,
   input  logic [1:0]                    feeder_ready,
 
+  input  logic                          ring_next,
   input  logic                          ring_request,
   input  logic                          ring_write,
   input  logic [10:0]                   ring_address,
   input  logic [63:0]                   ring_write_data,
+  output logic                          ring_hold,
   output logic                          ring_granted,
   output logic                          ring_done,
   output logic [63:0]                   ring_read_data
@@ -65,6 +67,12 @@
   logic [SRAMS-1:0]          sram_enable;
   logic                      sram_write;
   logic [7:0]                sram_address;
+  logic                      write_pending;
+  logic [SRAMS-1:0]          write_select;
+  logic [7:0]                write_address;
+  logic [SRAMS-1:0]          pin_enable;
+  logic [SRAMS-1:0]          pin_write;
+  logic [7:0]                pin_address;
   logic [SRAMS-1:0][63:0]    sram_read_data;
   logic [SRAMS-1:0][63:0]    sram_word;
   tag_t                      read_tag;
@@ -143,9 +151,8 @@
   end
 
   // SRAM inputs, registered. Code c lies in SRAM c/4 at word (c mod 4)*64.
-  // The registers that drive the SRAMs change only at clock edges: rst_n
-  // reloads them at the first edge in reset, where no access is issued, so an
-  // assertion of rst_n cannot reach an SRAM input between edges.
+  // These registers reload at the first edge in reset, where no access is
+  // issued.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sram_enable <= '0;
@@ -163,12 +170,44 @@
         for (int sram = 0; sram < SRAMS; sram++) begin
           sram_enable[sram] <= ring_address[10:8] == 3'(sram);
         end
-        sram_write <= ring_write;
+        sram_write <= ring_write && write_pending;
         sram_address <= ring_address[7:0];
       end
     end
   end
 
+  // Code SRAM writes. A reset can land anywhere in a cycle, so it may decide
+  // one register bit of a write and no more. write_select and write_address
+  // take no reset. They follow the ring's address and hold it while
+  // write_pending is set, from the first cycle of a write's request to the
+  // cycle after its grant; the register file holds the write data
+  // (ring_hold) over the same cycles. sram_write, loaded at the grant, is the
+  // one bit that decides the write: with it set the SRAM writes the held word
+  // at the next edge. It can be set only while write_pending is, and it
+  // clears at the first edge in reset. write_pending clears there too, as the
+  // register file's state is reset at once.
+  always_ff @(posedge clk) begin
+    write_pending <= ring_write && (ring_next || ring_request);
+    if (!write_pending) begin
+      for (int sram = 0; sram < SRAMS; sram++) begin
+        write_select[sram] <= ring_address[10:8] == 3'(sram);
+      end
+      write_address <= ring_address[7:0];
+    end
+  end
+
+  assign ring_hold = write_pending;
+
+  // SRAM pins. The grant takes a cycle without reads, so no read is under way
+  // while sram_write is set.
+  always_comb begin
+    for (int sram = 0; sram < SRAMS; sram++) begin
+      pin_write[sram] = sram_write && write_select[sram];
+      pin_enable[sram] = sram_enable[sram] || pin_write[sram];
+    end
+    pin_address = sram_write ? write_address : sram_address;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_tag <= '0;
@@ -188,9 +227,9 @@
   for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
     trk_sram_1p_256x64 u_sram (
       .clk        (clk),
-      .enable     (sram_enable[sram]),
-      .write      (sram_write),
-      .address    (sram_address),
+      .enable     (pin_enable[sram]),
+      .write      (pin_write[sram]),
+      .address    (pin_address),
       .write_data (ring_write_data),
       .read_data  (sram_read_data[sram])
     );
diff -ru a/rtl/top/trk_register_file.sv b/rtl/top/trk_register_file.sv
--- a/rtl/top/trk_register_file.sv
+++ b/rtl/top/trk_register_file.sv
@@ -51,10 +51,12 @@
   input  logic                   loop_read_done,
   input  logic [63:0]            loop_read_data,
 
+  output logic                   code_next,
   output logic                   code_request,
   output logic                   code_write,
   output logic [10:0]            code_address,
   output logic [63:0]            code_write_data,
+  input  logic                   code_hold,
   input  logic                   code_granted,
   input  logic                   code_done,
   input  logic [63:0]            code_read_data
@@ -381,6 +383,8 @@
     end
   end
 
+  // A code SRAM access may be requested in the cycle after the execute state
+  assign code_next = state == STATE_EXECUTE;
   assign code_request = state == STATE_WAIT_CODE;
   assign code_write = access_data[0];
   assign code_write_data = code_data;
@@ -482,10 +486,14 @@
   end
 
   // Data words filled by the code feeder and the loop engine. The code data
-  // word is the code SRAMs' write data, so it changes only at clock edges:
-  // rst_n clears it at the first edge in reset.
+  // word is the code SRAMs' write data, so it changes only at clock edges,
+  // and it holds while the feeder holds a write (code_hold), in reset too, so
+  // that a reset cannot split the write. rst_n clears it at the first edge in
+  // reset after that.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (code_hold) begin
+      code_data <= code_data;
+    end else if (!rst_n) begin
       code_data <= '0;
     end else begin
       if (state == STATE_EXECUTE && finish && access_write) begin
