--- a/rtl/acc_config.sv
+++ b/rtl/acc_config.sv
@@ -8,7 +8,7 @@
   input  logic                 front_busy,      // a port queue or head holds an entry
   output logic                 config_quiet,
   input  logic                 config_write,
-  input  logic [BASE_BITS:0]   config_value,
+  input  logic [BASE_BITS+1:0] config_value,
   input  logic                 marker_written,
 
   output logic                 cfg_saturate,
@@ -24,6 +24,7 @@
 
   logic [1:0]           settle_q;
   logic [BASE_BITS-1:0] tile_base_q;
+  logic                 hold_base_q;
   logic [GROUPS-1:0]    group_full;
   logic [GROUPS-1:0]    group_carry;
   logic [BASE_BITS-1:0] step_carry;
@@ -66,15 +67,18 @@
 
   // FIELDS
   // A configuration beat sets the base. Otherwise each written marker steps
-  // it by one, so tiles with no beat between them get consecutive labels.
+  // it by one, so tiles with no beat between them get consecutive labels,
+  // unless the beat asked to hold the base.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       tile_base_q <= '0;
       cfg_saturate <= 1'b1;
+      hold_base_q <= 1'b0;
     end else if (config_write) begin
       tile_base_q <= config_value[BASE_BITS-1:0];
       cfg_saturate <= config_value[BASE_BITS];
-    end else if (marker_written) begin
+      hold_base_q <= config_value[BASE_BITS+1];
+    end else if (marker_written && !hold_base_q) begin
       tile_base_q <= tile_base_step;
     end
   end
--- a/rtl/acc_crossbar.sv
+++ b/rtl/acc_crossbar.sv
@@ -21,7 +21,7 @@
   // CONFIGURATION AND MARKER
   input  logic                         config_quiet,
   output logic                         config_write,
-  output logic [BASE_BITS:0]           config_value,
+  output logic [BASE_BITS+1:0]         config_value,
   output logic                         marker_written,
 
   // PORT HEADS
@@ -156,7 +156,7 @@
   // CONFIGURATION AND MARKER
   // A configuration beat keeps its value bits in lanes 0 to 2
   assign config_write = is_config & config_quiet;
-  assign config_value = {payload_q[2][0], payload_q[1][VALUE_BITS-1:0], payload_q[0][VALUE_BITS-1:0]};
+  assign config_value = {payload_q[2][1:0], payload_q[1][VALUE_BITS-1:0], payload_q[0][VALUE_BITS-1:0]};
   assign marker_written = is_marker;
 
 endmodule
--- a/rtl/sumbe_acc.sv
+++ b/rtl/sumbe_acc.sv
@@ -165,7 +165,7 @@
   // CROSSBAR AND PORT QUEUES
   logic                        config_quiet;
   logic                        config_write;
-  logic [BASE_BITS:0]          config_value;
+  logic [BASE_BITS+1:0]        config_value;
   logic                        marker_written;
   logic [PORTS-1:0]            head_valid;
   logic [PORTS*ENTRY_BITS-1:0] head_entry;
