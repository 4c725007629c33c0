--- a/model/sumbe_model.py
+++ b/model/sumbe_model.py
@@ -54,6 +54,7 @@
         self.touched = set()
         self.tile_base = 0
         self.saturate = True
+        self.hold_base = False
 
     def products(self, lanes):
         # merge equal coordinates, first occurrence keeps the beat order
@@ -66,9 +67,10 @@
             self.acc[key] = accumulate(self.acc.get(key, 0), total, self.saturate)
             self.touched.add(key)
 
-    def config(self, tile_base, saturate):
+    def config(self, tile_base, saturate, hold_base=0):
         self.tile_base = tile_base & 0xFFFFFFFF
         self.saturate = bool(saturate)
+        self.hold_base = bool(hold_base)
 
     def tile_end(self):
         beats = []
@@ -96,7 +98,9 @@
 
         self.acc = {}
         self.touched = set()
-        self.tile_base = (self.tile_base + 1) & 0xFFFFFFFF
+        # release 1.5: hold_base keeps the base, else it steps as in release 1.1
+        if not self.hold_base:
+            self.tile_base = (self.tile_base + 1) & 0xFFFFFFFF
         return beats
 
     def west_beat(self, beat_type, lane_valid, value, row, col):
@@ -110,7 +114,8 @@
                                   (value >> (16 * lane)) & 0xFFFF))
             self.products(lanes)
         elif beat_type == BEAT_CONFIG:
-            self.config(value & 0xFFFFFFFF, (value >> 32) & 1)
+            # bits 34 to 127 are reserved and ignored
+            self.config(value & 0xFFFFFFFF, (value >> 32) & 1, (value >> 33) & 1)
         elif beat_type == BEAT_TILE_END:
             return self.tile_end()
         return []
@@ -118,7 +123,7 @@
 
 # TEXT FORMAT
 #   P row col value [row col value ...]   product beat, at most eight lanes
-#   C tile_base saturate                  configuration beat
+#   C tile_base saturate [hold_base]      configuration beat, hold_base 0 if left out
 #   T                                     tile-end marker
 #   X                                     reserved beat
 #   W type lane_valid value row col       raw west fields in hexadecimal
@@ -142,7 +147,9 @@
                 raise ValueError("line %d: a product beat takes up to eight row col value triples" % number)
             model.products([tuple(numbers[i:i + 3]) for i in range(0, len(numbers), 3)])
         elif kind == "C":
-            model.config(numbers[0], numbers[1])
+            if len(numbers) not in (2, 3):
+                raise ValueError("line %d: a configuration beat takes tile_base saturate [hold_base]" % number)
+            model.config(*numbers)
         elif kind == "T":
             beats.extend(model.tile_end())
         elif kind in ("X", "I"):
@@ -242,6 +249,20 @@
     expect("wrap", labels(["C 0xfffffffe 0", "T", "T", "T", "T"]), [0xFFFFFFFE, 0xFFFFFFFF, 0, 1])
     expect("reset", labels(["T", "T", "C 0x5555aaaa 1", "R", "T", "T"]), [0, 1, 0, 1])
 
+    # release 1.5: hold_base keeps the label until a configuration beat clears it, and reset clears it
+    expect("hold", labels(["P 0 0 1", "C 0xc000 1 1", "T", "T", "X", "T"]), [0xC000] * 3)
+    expect("hold released", labels(["C 0xc000 1 1", "T", "T", "C 0xc000 1 0", "T", "T", "T"]),
+           [0xC000, 0xC000, 0xC000, 0xC001, 0xC002])
+    expect("hold after marker", labels(["T", "C 0xffffffff 1 1", "T", "T", "C 0xfffffffe 1 0", "T", "T", "T"]),
+           [0, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFE, 0xFFFFFFFF, 0])
+    expect("last configuration counts", labels(["C 0x500 1 0", "C 0x600 1 1", "T", "T", "C 0x700 1 1",
+                                                "C 0x800 1", "T", "T"]), [0x600, 0x600, 0x800, 0x801])
+    expect("hold reset", labels(["C 0x77770000 1 1", "T", "T", "R", "T", "T"]), [0x77770000, 0x77770000, 0, 1])
+    raw = "W 1 5a %032x %014x %014x" % ((0xFFFF << 112) | (0xABC << 40) | (1 << 33) | 0x42, 0xFF, 0xFF)
+    expect("raw hold", labels([raw, "T", "T"]), [0x42, 0x42])
+    raw = "W 1 5a %032x 0 0" % ((((1 << 94) - 1) << 34) | 0x42)
+    expect("reserved bits", labels([raw, "T", "T"]), [0x42, 0x43])
+
     # rows over 64 fold at the half-size tile
     model = SumbeModel(rows=64)
     beats = run_lines(model, ["P 65 0 1", "T"])
--- a/tb/sumbe_acc_scoreboard.sv
+++ b/tb/sumbe_acc_scoreboard.sv
@@ -49,6 +49,7 @@
   bit           touched [TILE_ROWS][COLUMNS];
   logic [31:0]  tile_base;
   bit           saturate;
+  bit           hold_base;          // release 1.5: tile ends leave the base as it is
   east_beat_t   expected [$];
 
   // TILE TRACKING
@@ -88,6 +89,7 @@
     clear_model();
     tile_base = 32'd0;
     saturate = 1'b1;
+    hold_base = 1'b0;
     expected.delete();
     beats_left = 0;
     marker_open = 1'b0;
@@ -301,14 +303,16 @@
         TYPE_CONFIG: begin
           tile_base = west_value[31:0];
           saturate = west_value[32];
+          hold_base = west_value[33];
         end
         TYPE_TILE_END: begin
           if (marker_open)
             fail("marker taken while a drain is open");
           queue_tile();
 
-          // the next tile's label steps by one
-          tile_base = tile_base + 32'd1;
+          // the next tile's label steps by one, unless the last configuration beat holds it
+          if (!hold_base)
+            tile_base = tile_base + 32'd1;
           marker_open = 1'b1;
           beat_seen = 1'b0;
           marker_edge = edge_count;
--- a/tb/sumbe_acc_stimulus_pkg.sv
+++ b/tb/sumbe_acc_stimulus_pkg.sv
@@ -86,8 +86,9 @@
       markers++;
     endfunction
 
-    function void configure(logic [31:0] tile_base, bit saturate, int gap = 0);
-      push(config_beat(tile_base, saturate), gap);
+    // hold_base comes last, so that the calls with a gap keep their meaning
+    function void configure(logic [31:0] tile_base, bit saturate, int gap = 0, bit hold_base = 1'b0);
+      push(config_beat(tile_base, saturate, hold_base), gap);
     endfunction
 
     // ROW PATTERNS
--- a/tb/sumbe_acc_tb.sv
+++ b/tb/sumbe_acc_tb.sv
@@ -717,6 +717,225 @@
     drop_reset();
     marker_after_reset($urandom_range(8, 1));
     labelled_tile(32'd1);
+
+    // release 1.5's hold_base after release 1.1's runs, then the other fields of the
+    // configuration block
+    run_hold_base();
+    run_config_fields();
+  endtask
+
+  // HOLD BASE
+  // Release 1.5: bit 33 of a configuration beat, hold_base, keeps the base at tile-end beats while
+  // it is 1. It is written with the other fields by every configuration beat, acts on every
+  // tile-end beat accepted after that beat and on none before it, and reset clears it. Each
+  // label is written out here as well as derived by the scoreboard.
+  task automatic configure_hold(logic [31:0] tile_base, bit hold_base);
+    stimulus.configure(tile_base, 1'b1, 0, hold_base);
+  endtask
+
+  // the next tile of markers queued back to back
+  task automatic next_label(logic [31:0] label);
+    wait_tiles(tiles_drained + 1);
+    expect_label(label);
+  endtask
+
+  // A configuration beat offered through a reset must be taken at the first edge with west_ready
+  // high. The next two tiles show its label, held or stepped.
+  task automatic configure_after_reset(logic [31:0] tile_base, bit hold_base);
+    longint taken;
+    wait_sent();
+    drop_reset();
+    configure_hold(tile_base, hold_base);
+    raise_reset($urandom_range(8, 1));
+    check_first_beat_after_reset();
+    taken = handshakes;
+    labelled_tile(tile_base);
+    if (handshakes - taken != 3)
+      finish_run($sformatf("%0d beats taken after the configuration beat, expected 3", handshakes - taken));
+    labelled_tile(hold_base ? tile_base : tile_base + 32'd1);
+  endtask
+
+  task automatic run_hold_base();
+    // several tiles under hold_base = 1, set inside a tile: an empty tile, a reserved beat and
+    // back-to-back markers all carry the configured label
+    stimulus.uniform_beats(2);
+    configure_hold(32'h0000c000, 1'b1);
+    labelled_tile(32'h0000c000);
+    labelled_tile(32'h0000c000, 0);
+    stimulus.push(noise_beat(TYPE_RESERVED));
+    labelled_tile(32'h0000c000);
+    stimulus.marker();
+    stimulus.marker();
+    stimulus.marker();
+    next_label(32'h0000c000);
+    next_label(32'h0000c000);
+    next_label(32'h0000c000);
+
+    // hold_base = 0 with the held value: the step resumes from it
+    configure_hold(32'h0000c000, 1'b0);
+    labelled_tile(32'h0000c000);
+    labelled_tile(32'h0000c001);
+    labelled_tile(32'h0000c002);
+
+    // a configuration beat right after a tile-end beat, holding at the top of the range; the
+    // marker before it is labelled by the step
+    stimulus.uniform_beats(2);
+    stimulus.marker();
+    configure_hold(32'hffffffff, 1'b1);
+    stimulus.marker();
+    stimulus.marker();
+    next_label(32'h0000c003);
+    next_label(32'hffffffff);
+    next_label(32'hffffffff);
+
+    // a configuration beat with hold_base = 0 right after a held tile-end beat: the next tiles
+    // step from the value it writes, through the wrap
+    stimulus.uniform_beats(2);
+    stimulus.marker();
+    configure_hold(32'hfffffffe, 1'b0);
+    stimulus.marker();
+    stimulus.marker();
+    stimulus.marker();
+    next_label(32'hffffffff);
+    next_label(32'hfffffffe);
+    next_label(32'hffffffff);
+    next_label(32'h00000000);
+
+    // a configuration beat right before a tile-end beat acts on it: held, then stepping again
+    stimulus.uniform_beats(2);
+    configure_hold(32'h00000200, 1'b1);
+    stimulus.marker();
+    stimulus.marker();
+    configure_hold(32'h00000300, 1'b0);
+    stimulus.marker();
+    stimulus.marker();
+    configure_hold(32'h00000400, 1'b1);
+    stimulus.marker();
+    stimulus.marker();
+    next_label(32'h00000200);
+    next_label(32'h00000200);
+    next_label(32'h00000300);
+    next_label(32'h00000301);
+    next_label(32'h00000400);
+    next_label(32'h00000400);
+
+    // two configuration beats in one tile: the last one's fields count, both ways round
+    stimulus.uniform_beats(1);
+    configure_hold(32'h00000500, 1'b0);
+    stimulus.uniform_beats(1);
+    configure_hold(32'h00000600, 1'b1);
+    labelled_tile(32'h00000600);
+    labelled_tile(32'h00000600);
+    configure_hold(32'h00000700, 1'b1);
+    stimulus.uniform_beats(1);
+    configure_hold(32'h00000800, 1'b0);
+    labelled_tile(32'h00000800);
+    labelled_tile(32'h00000801);
+
+    // reset in mid-traffic with hold_base = 1: tiles step again from 0
+    configure_hold(32'h77770000, 1'b1);
+    labelled_tile(32'h77770000);
+    stimulus.uniform_beats(60, 2);
+    wait_edges($urandom_range(40, 2));
+    drop_reset();
+    stimulus.pending.delete();
+    stimulus.marker();
+    raise_reset($urandom_range(8, 1));
+    check_first_beat_after_reset();
+    next_label(32'd0);
+    labelled_tile(32'd1);
+    labelled_tile(32'd2);
+
+    // reset in mid-drain with hold_base = 1
+    configure_hold(32'h88880000, 1'b1);
+    stimulus.uniform_beats(2);
+    stimulus.marker();
+    wait_sent();
+    wait_edges($urandom_range(120, 30));
+    drop_reset();
+    marker_after_reset($urandom_range(8, 1));
+    labelled_tile(32'd1);
+
+    // a configuration beat in the first cycle after reset, holding and then stepping
+    configure_after_reset(32'h0000beef, 1'b1);
+    configure_after_reset(32'h0000cafe, 1'b0);
+  endtask
+
+  // CONFIGURATION FIELDS
+  // The step from each base whose carry ends at another place of the look-ahead, which carries
+  // over groups of four bits: a run of k ones (2^k - 1 to 2^k), the ones up to the end of a
+  // group with one zero in that group, and a full group over zeros. Each label is also checked
+  // against a plain add.
+  task automatic step_from(logic [31:0] base);
+    configure_hold(base, 1'b0);
+    stimulus.marker();
+    stimulus.marker();
+    next_label(base);
+    next_label(base + 32'd1);
+  endtask
+
+  // A configuration beat after a quiet pipe has no products ahead of it, so the beats behind it
+  // are taken back to back, with west_ready held high. Each holds one product, so that no beat
+  // waits for a port of its own.
+  task automatic configure_without_stall(logic [31:0] tile_base, int beats);
+    longint start;
+    longint first_edge;
+    wait_drained();
+    start = handshakes;
+    configure_hold(tile_base, 1'b0);
+    stimulus.pending[stimulus.pending.size() - 1].gap = QUIET_CYCLES + $urandom_range(3, 0);
+    for (int beat = 0; beat < beats; beat++) begin
+      stimulus.stage(stimulus.random_row(), $urandom_range(127, 0), stimulus.random_value());
+      stimulus.flush();
+    end
+    while (handshakes < start + 1)
+      @(negedge clk);
+    first_edge = edge_count;
+    while (handshakes < start + 1 + beats)
+      @(negedge clk);
+    if (edge_count - first_edge != beats)
+      finish_run($sformatf("%0d beats after a configuration beat on a quiet pipe took %0d edges", beats,
+                           edge_count - first_edge));
+  endtask
+
+  task automatic run_config_fields();
+    // saturate is 1 from reset: one coordinate climbs past 2^31 - 1 with no configuration beat
+    // since, in 8,193 beats of eight products of 32767
+    wait_sent();
+    drop_reset();
+    stimulus.marker();
+    raise_reset($urandom_range(8, 1));
+    check_first_beat_after_reset();
+    next_label(32'd0);
+    for (int beat = 0; beat < 8193; beat++)
+      for (int lane = 0; lane < LANES; lane++)
+        stimulus.stage(5, 9, 32767);
+    stimulus.flush();
+
+    // a product right ahead of a configuration beat keeps the mode before it, so the sum stays at
+    // 2^31 - 1 and only the product behind the beat wraps it to -2^31
+    stimulus.stage(5, 9, 1);
+    stimulus.flush();
+    stimulus.configure(32'd1, 1'b0);
+    stimulus.stage(5, 9, 1);
+    stimulus.flush();
+    marker_and_wait();
+    expect_label(32'd1);
+
+    // the configuration beat waits for nothing on a quiet pipe, at each phase of its settle count
+    for (int round = 0; round < 4; round++) begin
+      configure_without_stall(32'h00001000 * (round + 1), 12);
+      labelled_tile(32'h00001000 * (round + 1), 0);
+    end
+
+    // the step's carries
+    for (int ones = 1; ones < 32; ones++)
+      step_from((32'd1 << ones) - 32'd1);
+    for (int zero = 0; zero < 32; zero++)
+      if (zero % 4 != 3)
+        step_from(((32'd1 << ((zero / 4) * 4 + 4)) - 32'd1) ^ (32'd1 << zero));
+    for (int group = 0; group < 7; group++)
+      step_from(32'hf << (4 * group));
   endtask
 
   // CASE FILE
@@ -791,7 +1010,7 @@
           gap = 0;
         end
         "C": begin
-          stimulus.configure(words[1].atoi(), words[2].atoi() != 0, gap);
+          stimulus.configure(words[1].atoi(), words[2].atoi() != 0, gap, (words.size() > 3) && (words[3].atoi() != 0));
           gap = 0;
         end
         "T": begin
@@ -859,6 +1078,7 @@
       "case":       run_case();
       "test_mode":  run_test_mode();
       "tile_labels": run_tile_labels();
+      "hold_base":  run_hold_base();
       default:      finish_run({"unknown test ", test});
     endcase
 
--- a/tb/sumbe_acc_tb_pkg.sv
+++ b/tb/sumbe_acc_tb_pkg.sv
@@ -74,11 +74,14 @@
     return beat;
   endfunction
 
-  function automatic west_beat_t config_beat(logic [31:0] tile_base, bit saturate);
+  // Bits 34 and up are reserved and keep their noise. Bit 33 is hold_base from release 1.5, which
+  // releases 1.1 to 1.4 ignore, so it is written even where a run never holds the base.
+  function automatic west_beat_t config_beat(logic [31:0] tile_base, bit saturate, bit hold_base = 1'b0);
     west_beat_t beat;
     beat = noise_beat(TYPE_CONFIG);
     beat.value[31:0] = tile_base;
     beat.value[32] = saturate;
+    beat.value[33] = hold_base;
     return beat;
   endfunction
 
