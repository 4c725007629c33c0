--- a/rtl/acc_east_out.sv
+++ b/rtl/acc_east_out.sv
@@ -4,7 +4,7 @@
 (
   input  logic                  clk,
   input  logic                  rst_n,
-  input  logic                  pin_rst_n,       // reset pin, clears the outputs at once
+  input  logic                  pin_rst_n,       // low from the reset pin's fall until the synchronizer releases
 
   input  logic [BEAT_BITS-1:0]  upstream,
   input  logic [BEAT_BITS-1:0]  slice_even,
@@ -53,7 +53,8 @@
   end
 
   // OUTPUTS
-  // The reset pin clears them in the cycle it falls, before the synchronized reset arrives
+  // The reset pin clears them in the cycle it falls, before the synchronized reset arrives, and
+  // they stay clear until the synchronizer releases, after the registers have been reset
   assign east_valid = valid_q & pin_rst_n;
   assign east_data = data_q & {BEAT_BITS{pin_rst_n}};
   assign east_row = row_q & {COORD_BITS{pin_rst_n}};
--- a/rtl/acc_west_in.sv
+++ b/rtl/acc_west_in.sv
@@ -4,7 +4,7 @@
 (
   input  logic                        clk,
   input  logic                        rst_n,
-  input  logic                        pin_rst_n,       // reset pin, gates ready at once
+  input  logic                        pin_rst_n,       // low from the reset pin's fall until the synchronizer releases
   input  logic                        test_mode,
   input  logic                        open,            // every slice has left reset
 
--- a/rtl/sumbe_acc.sv
+++ b/rtl/sumbe_acc.sv
@@ -72,6 +72,20 @@
   // output, which falls with the pin.
   assign reset_n = rst_top_n & rst_sync_n;
 
+  // PORT GATES
+  // The gates on west_ready and the east outputs close with the pin and
+  // open only once a synchronizer has released, so that a pulse that holds
+  // no clock edge still clears the ready and east registers first. The east
+  // port has a synchronizer of its own beside its outputs, since a path from
+  // the one at the west edge would cross the die inside the east budget.
+  logic east_rst_sync_n;
+
+  acc_reset_sync u_east_reset_sync (
+    .clk        (core_clk),
+    .rst_n      (rst_n),
+    .rst_sync_n (east_rst_sync_n)
+  );
+
   // WEST INPUT
   logic                        advance;
   logic                        drain_pending;
@@ -86,7 +100,7 @@
   acc_west_in u_west_in (
     .clk             (core_clk),
     .rst_n           (reset_n),
-    .pin_rst_n       (rst_n),
+    .pin_rst_n       (rst_n & rst_sync_n),
     .test_mode       (test_mode),
     .open            (open_q),
     .west_valid      (west_valid),
@@ -520,7 +534,7 @@
   acc_east_out u_east_out (
     .clk            (core_clk),
     .rst_n          (reset_n),
-    .pin_rst_n      (rst_n),
+    .pin_rst_n      (rst_n & east_rst_sync_n),
     .upstream       (join_east),
     .slice_even     (drain_data[0]),
     .slice_odd      (drain_data[1]),
