--- a/tb/sumbe_acc_scoreboard.sv
+++ b/tb/sumbe_acc_scoreboard.sv
@@ -33,6 +33,7 @@
   output longint       tile_first_beat,
   output longint       tile_last_beat,
   output int           tile_beats,
+  output logic [31:0]  tile_label,       // east_base on its last beat
   output int           max_first_beat,   // slowest uncontended drain start
   output longint       east_beats,
   output int           beats_left
@@ -115,6 +116,7 @@
     tile_first_beat = -1;
     tile_last_beat = -1;
     tile_beats = 0;
+    tile_label = '0;
     marker_edge = -1;
     first_beat_edge = -1;
     beats_open = 0;
@@ -248,6 +250,7 @@
         tile_first_beat = first_beat_edge;
         tile_last_beat = edge_count;
         tile_beats = beats_open;
+        tile_label = east_base;
         $display("tile %0d drained: %0d products, %0d beats, first beat at +%0d, last at +%0d, base %h",
                  tiles_drained, products_open, beats_open, first_beat_edge - marker_edge,
                  edge_count - marker_edge, beat.base);
@@ -300,6 +303,9 @@
           if (marker_open)
             fail("marker taken while a drain is open");
           queue_tile();
+
+          // the next tile's label steps by one
+          tile_base = tile_base + 32'd1;
           marker_open = 1'b1;
           beat_seen = 1'b0;
           marker_edge = edge_count;
--- a/tb/sumbe_acc_tb.sv
+++ b/tb/sumbe_acc_tb.sv
@@ -82,6 +82,7 @@
   longint tile_first_beat;
   longint tile_last_beat;
   int     tile_beats;
+  logic [31:0] tile_label;
   int     max_first_beat;
   longint east_beats;
   int     beats_left;
@@ -118,6 +119,7 @@
     .tile_first_beat    (tile_first_beat),
     .tile_last_beat     (tile_last_beat),
     .tile_beats         (tile_beats),
+    .tile_label         (tile_label),
     .max_first_beat     (max_first_beat),
     .east_beats         (east_beats),
     .beats_left         (beats_left)
@@ -536,6 +538,106 @@
     end
   endtask
 
+  // TILE LABELS
+  // Each label is also checked against a value written out here, because the scoreboard derives
+  // it by the same rule as the block.
+  task automatic expect_label(logic [31:0] label);
+    if (tile_label !== label)
+      finish_run($sformatf("tile %0d labelled %h, expected %h", tiles_drained, tile_label, label));
+  endtask
+
+  task automatic labelled_tile(logic [31:0] label, int beats = 2);
+    stimulus.uniform_beats(beats);
+    marker_and_wait();
+    expect_label(label);
+  endtask
+
+  // A marker offered through the reset must be taken at the first edge with west_ready high.
+  task automatic marker_after_reset(int low_cycles);
+    int target;
+    target = tiles_drained + 1;
+    stimulus.marker();
+    raise_reset(low_cycles);
+    check_first_beat_after_reset();
+    wait_tiles(target);
+    if (tile_marker != ready_rise_edge)
+      finish_run($sformatf("marker taken at edge %0d, west_ready rose at %0d", tile_marker, ready_rise_edge));
+    expect_label(32'd0);
+  endtask
+
+  task automatic run_tile_labels();
+    // marker as the first beat after the power-up reset
+    stimulus.marker();
+    check_first_beat_after_reset();
+    wait_tiles(1);
+    expect_label(32'd0);
+
+    // tiles with no configuration beat between them, an empty one and a reserved beat included
+    labelled_tile(32'd1);
+    stimulus.push(noise_beat(TYPE_RESERVED));
+    labelled_tile(32'd2, 0);
+    labelled_tile(32'd3);
+
+    // a configuration beat inside a tile sets that tile's label
+    stimulus.uniform_beats(2);
+    stimulus.configure(32'h00000a00, 1'b1);
+    labelled_tile(32'h00000a00);
+    labelled_tile(32'h00000a01);
+
+    // a configuration beat right after the marker replaces the step
+    stimulus.uniform_beats(2);
+    stimulus.marker();
+    stimulus.configure(32'h12345678, 1'b1);
+    stimulus.uniform_beats(2);
+    stimulus.marker();
+    wait_tiles(tiles_drained + 1);
+    expect_label(32'h00000a02);
+    wait_tiles(tiles_drained + 1);
+    expect_label(32'h12345678);
+    labelled_tile(32'h12345679);
+
+    // back-to-back markers, each held by the drain ahead of it
+    stimulus.marker();
+    stimulus.marker();
+    stimulus.marker();
+    wait_tiles(tiles_drained + 1);
+    expect_label(32'h1234567a);
+    wait_tiles(tiles_drained + 1);
+    expect_label(32'h1234567b);
+    wait_tiles(tiles_drained + 1);
+    expect_label(32'h1234567c);
+
+    // the step wraps from 2^32 - 1 to 0
+    stimulus.configure(32'hfffffffe, 1'b0);
+    labelled_tile(32'hfffffffe);
+    labelled_tile(32'hffffffff);
+    labelled_tile(32'h00000000);
+    labelled_tile(32'h00000001);
+
+    // reset between tiles, with the next marker taken at the first ready edge
+    wait_sent();
+    drop_reset();
+    marker_after_reset($urandom_range(8, 1));
+    labelled_tile(32'd1);
+    labelled_tile(32'd2);
+
+    // reset in mid-drain
+    stimulus.uniform_beats(2);
+    stimulus.marker();
+    wait_sent();
+    wait_edges($urandom_range(120, 30));
+    drop_reset();
+    marker_after_reset($urandom_range(8, 1));
+    labelled_tile(32'd1);
+
+    // a configured base is lost at reset
+    stimulus.configure(32'h5555aaaa, 1'b1);
+    wait_sent();
+    drop_reset();
+    marker_after_reset($urandom_range(8, 1));
+    labelled_tile(32'd1);
+  endtask
+
   // CASE FILE
   // Beat lists in the reference model's text form. "I n" adds n idle cycles before the next beat,
   // and "R wait low" drops rst_n for low cycles once wait cycles have passed after the last beat.
@@ -675,6 +777,7 @@
       "random":     run_random();
       "case":       run_case();
       "test_mode":  run_test_mode();
+      "tile_labels": run_tile_labels();
       default:      finish_run({"unknown test ", test});
     endcase
 
--- a/model/sumbe_model.py
+++ b/model/sumbe_model.py
@@ -96,6 +96,7 @@
 
         self.acc = {}
         self.touched = set()
+        self.tile_base = (self.tile_base + 1) & 0xFFFFFFFF
         return beats
 
     def west_beat(self, beat_type, lane_valid, value, row, col):
@@ -229,6 +230,18 @@
     expect("next label", {beat.base for beat in beats[128:]}, {7})
     expect("raw lanes", row_beats(beats, 2)[0].slot(1), 2)
 
+    # the label steps after each marker, wraps, and restarts at reset
+    def labels(lines):
+        beats = run_lines(SumbeModel(), lines)
+        return [beat.base for beat in beats if beat.tile_last]
+
+    expect("step", labels(["T", "P 0 0 1", "T", "X", "T"]), [0, 1, 2])
+    expect("config after marker", labels(["C 0xa00 1", "T", "C 0x12345678 1", "T", "T"]),
+           [0xA00, 0x12345678, 0x12345679])
+    expect("config inside tile", labels(["T", "P 0 0 1", "C 0xa00 1", "P 0 0 1", "T", "T"]), [0, 0xA00, 0xA01])
+    expect("wrap", labels(["C 0xfffffffe 0", "T", "T", "T", "T"]), [0xFFFFFFFE, 0xFFFFFFFF, 0, 1])
+    expect("reset", labels(["T", "T", "C 0x5555aaaa 1", "R", "T", "T"]), [0, 1, 0, 1])
+
     # rows over 64 fold at the half-size tile
     model = SumbeModel(rows=64)
     beats = run_lines(model, ["P 65 0 1", "T"])
