--- a/rtl/acc_config.sv
+++ b/rtl/acc_config.sv
@@ -19,8 +19,15 @@
   // spine register, then the slice stages S0 to S2 behind their input flops.
   localparam logic [1:0] SETTLE_CYCLES = 2'd3;
 
+  localparam int GROUP_BITS = 4;
+  localparam int GROUPS = BASE_BITS / GROUP_BITS;
+
   logic [1:0]           settle_q;
   logic [BASE_BITS-1:0] tile_base_q;
+  logic [GROUPS-1:0]    group_full;
+  logic [GROUPS-1:0]    group_carry;
+  logic [BASE_BITS-1:0] step_carry;
+  logic [BASE_BITS-1:0] tile_base_step;
 
   // PIPE EMPTY
   always_ff @(posedge clk) begin
@@ -35,7 +42,31 @@
 
   assign config_quiet = ~front_busy & (settle_q == 2'd0);
 
+  // TILE BASE STEP
+  // The carry into each bit is looked ahead over groups of four bits, which
+  // keeps the step to a few gates where a ripple chain would not meet the
+  // cycle.
+  always_comb begin
+    for (int group = 0; group < GROUPS; group++) begin
+      group_full[group] = &tile_base_q[group*GROUP_BITS +: GROUP_BITS];
+    end
+    group_carry[0] = 1'b1;
+    for (int group = 1; group < GROUPS; group++) begin
+      group_carry[group] = group_carry[group-1] & group_full[group-1];
+    end
+    for (int index = 0; index < BASE_BITS; index++) begin
+      step_carry[index] = group_carry[index/GROUP_BITS];
+      for (int lower = (index/GROUP_BITS)*GROUP_BITS; lower < index; lower++) begin
+        step_carry[index] = step_carry[index] & tile_base_q[lower];
+      end
+    end
+  end
+
+  assign tile_base_step = tile_base_q ^ step_carry;
+
   // FIELDS
+  // A configuration beat sets the base. Otherwise each written marker steps
+  // it by one, so tiles with no beat between them get consecutive labels.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       tile_base_q <= '0;
@@ -43,6 +74,8 @@
     end else if (config_write) begin
       tile_base_q <= config_value[BASE_BITS-1:0];
       cfg_saturate <= config_value[BASE_BITS];
+    end else if (marker_written) begin
+      tile_base_q <= tile_base_step;
     end
   end
 
