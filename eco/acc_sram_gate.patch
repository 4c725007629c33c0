diff -ru a/rtl/acc_slice.sv b/rtl/acc_slice.sv
--- a/rtl/acc_slice.sv
+++ b/rtl/acc_slice.sv
@@ -158,6 +158,7 @@
 
     acc_sram u_bank (
       .clk           (clk),
+      .test_mode     (test_mode),
       .read_enable   (read_enable),
       .read_address  (read_address),
       .read_data     (bank_read_data[bank]),
diff -ru a/rtl/acc_sram.sv b/rtl/acc_sram.sv
--- a/rtl/acc_sram.sv
+++ b/rtl/acc_sram.sv
@@ -3,6 +3,7 @@
   import sumbe_pkg::*;
 (
   input  logic                      clk,
+  input  logic                      test_mode,
   input  logic                      read_enable,
   input  logic [SRAM_ADDR_BITS-1:0] read_address,
   output logic [WORD_BITS-1:0]      read_data,
@@ -11,14 +12,36 @@
   input  logic [WORD_BITS-1:0]      write_data
 );
 
+  // PORT CLOCK GATES
+  // Each port of the macro is clocked only in the cycles that use it, so the
+  // macro's clock pins stop drawing power while the bank is idle. The macro
+  // holds its read data while ren_in is low, so the read port's gate changes
+  // no output. test_mode holds both gates open for scan.
+  logic read_clk;
+  logic write_clk;
+
+  acc_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_mode),
+    .gated_clk   (read_clk)
+  );
+
+  acc_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_mode),
+    .gated_clk   (write_clk)
+  );
+
   // MACRO BY DEPTH
   if (SRAM_ADDR_BITS == 7) begin : g_macro
     fakeregfile_128x64 u_sram (
-      .rclk      (clk),
+      .rclk      (read_clk),
       .ren_in    (read_enable),
       .raddr_in  (read_address),
       .rdata_out (read_data),
-      .wclk      (clk),
+      .wclk      (write_clk),
       .wen_in    (write_enable),
       .waddr_in  (write_address),
       .wdata_in  (write_data),
@@ -26,11 +49,11 @@
     );
   end else begin : g_macro
     fakeregfile_64x64 u_sram (
-      .rclk      (clk),
+      .rclk      (read_clk),
       .ren_in    (read_enable),
       .raddr_in  (read_address),
       .rdata_out (read_data),
-      .wclk      (clk),
+      .wclk      (write_clk),
       .wen_in    (write_enable),
       .waddr_in  (write_address),
       .wdata_in  (write_data),
