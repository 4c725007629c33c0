--- a/tb/sumbe_acc_scoreboard.sv
+++ b/tb/sumbe_acc_scoreboard.sv
@@ -35,6 +35,7 @@
   output int           tile_beats,
   output logic [31:0]  tile_label,       // east_base on its last beat
   output int           max_first_beat,   // slowest uncontended drain start
+  output logic [63:0]  bank_hits,        // bit 8s+b: bank b of slice s updated since the last reset
   output longint       east_beats,
   output int           beats_left
 );
@@ -100,6 +101,7 @@
     ready_seen = 1'b0;
     ready_rise_edge = -1;
     ready_rise_taken = 1'b0;
+    bank_hits = '0;
   endtask
 
   initial begin
@@ -195,6 +197,7 @@
     for (int j = 0; j < count; j++) begin
       acc[keys[j] / 128][keys[j] % 128] = accumulate(acc[keys[j] / 128][keys[j] % 128], sums[j], saturate);
       touched[keys[j] / 128][keys[j] % 128] = 1'b1;
+      bank_hits[BANKS * ((keys[j] / 128) % SLICES) + (keys[j] % 128) / 2 % BANKS] = 1'b1;
     end
 
     if (count > 0) begin
--- a/tb/sumbe_acc_stimulus_pkg.sv
+++ b/tb/sumbe_acc_stimulus_pkg.sv
@@ -215,6 +215,97 @@
       end
     endfunction
 
+    // BANK PATTERNS
+    // A pair's column 2p lies in bank p % 8 at word address p / 8, and bank[2] is the column's port.
+    function int bank_col(int bank, int word);
+      return 16 * word + 2 * bank + $urandom_range(1, 0);
+    endfunction
+
+    function int slice_row(int slice);
+      return slice + SLICES * $urandom_range(tile_rows / SLICES - 1, 0);
+    endfunction
+
+    // One product for each slice in every beat, to bank (slice + beat + rotation) % 8, so eight
+    // beats update a word in each of the 64 banks. Each further pass updates the same words again
+    // and reads back what the pass before wrote. Odd passes take the banks in reverse order, so a
+    // word comes back after 1 to 15 beats.
+    function void bank_sweep(int rotation, int passes = 2);
+      int rows [SLICES][BANKS];
+      int cols [SLICES][BANKS];
+
+      for (int slice = 0; slice < SLICES; slice++)
+        for (int bank = 0; bank < BANKS; bank++) begin
+          rows[slice][bank] = slice_row(slice);
+          cols[slice][bank] = bank_col(bank, $urandom_range(WORDS - 1, 0));
+        end
+      for (int pass = 0; pass < passes; pass++)
+        for (int beat = 0; beat < BANKS; beat++) begin
+          for (int slice = 0; slice < SLICES; slice++) begin
+            int bank;
+            bank = (slice + ((pass % 2) ? BANKS - 1 - beat : beat) + rotation) % BANKS;
+            stage(rows[slice][bank], cols[slice][bank], random_value());
+          end
+          flush();
+        end
+    endfunction
+
+    // Each slice updates one word and the same word again distance beats later, for distances 1 to
+    // 8 and a word in every bank. Only the slice's other port takes products in between, so the
+    // word's bank idles from its write to the next read, whatever the pipe's depth.
+    function void reread_sweep();
+      for (int group = 0; group < BANKS; group++)
+        for (int distance = 1; distance <= 8; distance++) begin
+          int rows [SLICES];
+          int cols [SLICES];
+
+          for (int slice = 0; slice < SLICES; slice++) begin
+            rows[slice] = slice_row(slice);
+            cols[slice] = bank_col((slice + group) % BANKS, $urandom_range(WORDS - 1, 0));
+          end
+          for (int beat = 0; beat <= distance; beat++) begin
+            for (int slice = 0; slice < SLICES; slice++)
+              if (beat == 0)
+                stage(rows[slice], cols[slice], random_value());
+              else if (beat == distance)
+                stage(rows[slice], cols[slice] ^ (distance % 2), random_value());
+              else
+                stage(slice_row(slice), bank_col((slice + group + 4) % BANKS, $urandom_range(WORDS - 1, 0)),
+                      random_value());
+            flush();
+          end
+        end
+    endfunction
+
+    // The last beats of the tile update, in every slice, the lowest word of its first row (row equal
+    // to the slice), which the drain reads in the cycle it starts. The marker follows at once, so the
+    // drain reads a word written in the cycle before.
+    function void last_update_tile(int rotation);
+      int words [SLICES];
+
+      for (int slice = 0; slice < SLICES; slice++)
+        words[slice] = $urandom_range(WORDS - 2, 0);
+
+      // earlier touches of the lowest word and of a word above it
+      for (int slice = 0; slice < SLICES; slice++)
+        stage(slice, bank_col((slice + rotation) % BANKS, words[slice]), random_value());
+      flush();
+      for (int slice = 0; slice < SLICES; slice++)
+        stage(slice, bank_col($urandom_range(BANKS - 1, 0), $urandom_range(WORDS - 1, words[slice] + 1)),
+              random_value());
+      flush();
+
+      // the other port's bank, then the first bank in two beats back to back
+      for (int slice = 0; slice < SLICES; slice++)
+        stage(slice, bank_col((slice + rotation + 4) % BANKS, words[slice]), random_value());
+      flush();
+      for (int beat = 0; beat < 2; beat++) begin
+        for (int slice = 0; slice < SLICES; slice++)
+          stage(slice, bank_col((slice + rotation) % BANKS, words[slice]), random_value());
+        flush();
+      end
+      marker();
+    endfunction
+
     // SATURATION
     function void corner(int index, int value);
       stage(corner_rows[index], corner_cols[index], value);
--- a/tb/sumbe_acc_tb.sv
+++ b/tb/sumbe_acc_tb.sv
@@ -15,6 +15,8 @@
   bit          clk_stopped = 1'b0;   // clk holds its level
   logic        scan_clk = 1'b0;
   logic        test_mode = 1'b0;
+  logic        scan_en = 1'b0;
+  logic [39:0] scan_in = '0;
   logic        rst_n = 1'b1;
   int unsigned seed = 1;
   string       test = "";
@@ -49,8 +51,8 @@
     .scan_clk        (scan_clk),
     .rst_n           (rst_n),
     .test_mode       (test_mode),
-    .scan_en         (1'b0),
-    .scan_in         (40'd0),
+    .scan_en         (scan_en),
+    .scan_in         (scan_in),
     .scan_out        (scan_out),
     .west_valid      (west_valid),
     .west_ready      (west_ready),
@@ -84,6 +86,7 @@
   int     tile_beats;
   logic [31:0] tile_label;
   int     max_first_beat;
+  logic [63:0] bank_hits;
   longint east_beats;
   int     beats_left;
 
@@ -121,6 +124,7 @@
     .tile_beats         (tile_beats),
     .tile_label         (tile_label),
     .max_first_beat     (max_first_beat),
+    .bank_hits          (bank_hits),
     .east_beats         (east_beats),
     .beats_left         (beats_left)
   );
@@ -272,6 +276,10 @@
       stimulus.cluster_traffic(300);
       marker_and_wait();
     end
+
+    // a word read again 1 to 8 beats after its update, in every bank
+    stimulus.reread_sweep();
+    marker_and_wait();
   endtask
 
   // DRAIN
@@ -333,6 +341,12 @@
       stimulus.mixed_rows();
       marker_and_wait(QUIET_CYCLES);
     end
+
+    // marker right behind the last update, which the drain reads first
+    for (int rotation = 0; rotation < BANKS; rotation++) begin
+      stimulus.last_update_tile(rotation);
+      wait_tiles(stimulus.markers);
+    end
     $display("slowest uncontended drain start: edge %0d after the marker", max_first_beat);
   endtask
 
@@ -409,13 +423,23 @@
     $display("west_ready rose %0d edges after reset fell, with a beat taken", ready_rise_edge - reset_fall_edge);
   endtask
 
+  task automatic expect_every_bank();
+    if (bank_hits !== '1)
+      finish_run($sformatf("banks updated since reset %h, expected all", bank_hits));
+  endtask
+
+  // Every reset is followed by a sweep over all 64 banks, offered while rst_n is still low, so each
+  // bank's first read and write come as early as the ports allow. Each sweep starts at other banks.
   task automatic run_reset();
+    int rotation;
+    rotation = $urandom_range(BANKS - 1, 0);
     for (int round = 0; round < 4; round++) begin
       // mid-traffic, with a beat held across the reset
       stimulus.uniform_beats(60, 2);
       wait_edges($urandom_range(40, 2));
       drop_reset();
       stimulus.pending.delete();
+      stimulus.bank_sweep(rotation++);
       stimulus.stage(stimulus.random_row(), $urandom_range(127, 0), stimulus.random_value());
       stimulus.stage(0, 0, round + 1);
       stimulus.flush();
@@ -423,6 +447,7 @@
       check_first_beat_after_reset();
       stimulus.uniform_beats(4);
       marker_and_wait();
+      expect_every_bank();
 
       // mid-drain, at a random point from the marker to the last beat
       stimulus.configure($urandom, 1'b0);
@@ -435,23 +460,27 @@
       drop_reset();
 
       // the next tile holds only its own products, under the reset label
+      stimulus.bank_sweep(rotation++);
       stimulus.stage(0, 0, -3);
       stimulus.stage(3, 5, 11);
       stimulus.flush();
       raise_reset($urandom_range(4, 1));
       check_first_beat_after_reset();
       marker_and_wait();
+      expect_every_bank();
     end
 
     // a second reset while the block is still clearing itself
     reset_at_random_phase(2);
     wait_edges(1);
     drop_reset();
+    stimulus.bank_sweep(rotation);
     stimulus.stage(2, 2, 2);
     stimulus.flush();
     raise_reset(3);
     check_first_beat_after_reset();
     marker_and_wait();
+    expect_every_bank();
   endtask
 
   // RANDOM
@@ -500,6 +529,35 @@
     end
   endtask
 
+  // test_mode changes only while rst_n is low
+  task automatic enter_test_mode(bit clk_level);
+    @(posedge clk);
+    #(period_ns * (clk_level ? 0.25 : 0.75)) clk_stopped = 1'b1;
+    rst_n = 1'b0;
+    #(period_ns) test_mode = 1'b1;
+  endtask
+
+  task automatic leave_test_mode();
+    #(SCAN_PERIOD_NS) rst_n = 1'b0;
+    #(SCAN_PERIOD_NS) test_mode = 1'b0;
+    clk_stopped = 1'b0;
+  endtask
+
+  // Random chain data, so that the registers driving the register files' pins also toggle while
+  // every port clock gate is held open.
+  localparam int SHIFT_CYCLES = 200;
+  localparam int CAPTURE_CYCLES = 3;
+
+  task automatic scan_shift(int count);
+    scan_en = 1'b1;
+    repeat (count) begin
+      scan_in = 40'({$urandom, $urandom});
+      scan_cycles(1);
+    end
+    scan_en = 1'b0;
+    scan_in = '0;
+  endtask
+
   task automatic run_test_mode();
     int functional_edges;
     int scan_edges;
@@ -513,11 +571,7 @@
     count_ready_edges(1'b0, functional_edges);
 
     for (int level = 0; level < 2; level++) begin
-      // test_mode changes only while rst_n is low
-      @(posedge clk);
-      #(period_ns * (level ? 0.25 : 0.75)) clk_stopped = 1'b1;
-      rst_n = 1'b0;
-      #(period_ns) test_mode = 1'b1;
+      enter_test_mode(1'(level));
       scan_cycles(4);
       #(SCAN_PERIOD_NS * 0.3) rst_n = 1'b1;
       count_ready_edges(1'b1, scan_edges);
@@ -527,15 +581,42 @@
         finish_run("reset in test mode took another number of edges than in functional mode");
 
       // back to functional mode
-      #(SCAN_PERIOD_NS) rst_n = 1'b0;
-      #(SCAN_PERIOD_NS) test_mode = 1'b0;
-      clk_stopped = 1'b0;
+      leave_test_mode();
       stimulus.stage(level, 3, 1);
       stimulus.flush();
       raise_reset(4);
       check_first_beat_after_reset();
       marker_and_wait();
     end
+
+    // Shift, capture and shift again with the traffic idle. In a netlist the chains load every
+    // register and the open gates let the register files take those writes, so the first tile
+    // after test mode must not depend on what the banks hold.
+    enter_test_mode(1'b0);
+    scan_cycles(4);
+    #(SCAN_PERIOD_NS * 0.3) rst_n = 1'b1;
+    scan_shift(SHIFT_CYCLES);
+    scan_cycles(CAPTURE_CYCLES);
+    scan_shift(SHIFT_CYCLES);
+    leave_test_mode();
+    stimulus.bank_sweep($urandom_range(BANKS - 1, 0), 3);
+    stimulus.reread_sweep();
+    raise_reset(4);
+    check_first_beat_after_reset();
+    marker_and_wait();
+    expect_every_bank();
+
+    // test_mode up and down between two tiles, with clk held high
+    stimulus.bank_sweep($urandom_range(BANKS - 1, 0));
+    marker_and_wait();
+    enter_test_mode(1'b1);
+    scan_cycles(2);
+    leave_test_mode();
+    stimulus.bank_sweep($urandom_range(BANKS - 1, 0));
+    raise_reset(4);
+    check_first_beat_after_reset();
+    marker_and_wait();
+    expect_every_bank();
   endtask
 
   // TILE LABELS
--- a/tb/sumbe_acc_tb_pkg.sv
+++ b/tb/sumbe_acc_tb_pkg.sv
@@ -13,6 +13,9 @@
   localparam int LANES = 8;
   localparam int COLUMNS = 128;
   localparam int PAIRS = 64;
+  localparam int SLICES = 8;
+  localparam int BANKS = 8;
+  localparam int WORDS = 8;   // word addresses in a row
 
   typedef struct packed {
     logic [1:0]   beat_type;
