--- a/tb/sumbe_acc_tb.sv
+++ b/tb/sumbe_acc_tb.sv
@@ -160,7 +160,11 @@
   end
 
   // STOP
+  int pulse_errors = 0;   // found by the reset pulse watches
+
   task automatic finish_run(string reason);
+    if (reason == "" && pulse_errors > 0)
+      reason = $sformatf("%0d errors around reset pulses", pulse_errors);
     if (reason == "" && errors == 0 && (beats_left > 0 || stimulus.pending.size() > 0 || offering))
       reason = "stimulus or drain left unfinished";
     if (reason != "")
@@ -938,6 +942,311 @@
       step_from(32'hf << (4 * group));
   endtask
 
+  // PORT BURSTS
+  // All eight products of a beat go to one slice port, so back-to-back beats keep its queue full.
+  // The sort orders a port's products by local row, and the lowest rows come as pairs that merge,
+  // so a lane reaches the crossbar with each rank from its position down, into an empty queue and
+  // into a full one.
+  localparam int BURST_PAIRS = 4;
+  localparam int BURST_BEATS = 3;
+  localparam int BURST_IDLE = 20;
+  localparam int BURST_RANDOM_BEATS = 6;
+
+  function automatic int port_row(int port, int local_row);
+    return port / 2 + SLICES * local_row;
+  endfunction
+
+  function automatic int port_col(int port);
+    return ($urandom_range(127, 0) & ~8) | (8 * (port % 2));
+  endfunction
+
+  task automatic port_beat(int port, int pairs, int gap);
+    int local_rows [$];
+    int needed;
+
+    // distinct local rows, drawn in ascending order
+    needed = LANES - pairs;
+    for (int local_row = 0; local_row < TILE_ROWS / SLICES; local_row++)
+      if ($urandom_range(TILE_ROWS / SLICES - local_row - 1, 0) < needed) begin
+        local_rows.push_back(local_row);
+        needed--;
+      end
+
+    foreach (local_rows[index]) begin
+      int row;
+      int col;
+      row = port_row(port, local_rows[index]);
+      col = port_col(port);
+      stimulus.stage(row, col, stimulus.random_value());
+      if (index < pairs)
+        stimulus.stage(row, col, stimulus.random_value());
+    end
+    stimulus.flush(gap);
+  endtask
+
+  task automatic run_port_bursts();
+    for (int port = 0; port < 2 * SLICES; port++) begin
+      // merged pairs first, after an idle gap and then back to back
+      for (int pairs = 0; pairs < BURST_PAIRS; pairs++)
+        for (int beat = 0; beat < BURST_BEATS; beat++)
+          port_beat(port, pairs, (beat == 0) ? BURST_IDLE : 0);
+
+      // merges at random, from a few coordinates of the port
+      for (int beat = 0; beat < BURST_RANDOM_BEATS; beat++) begin
+        int rows [LANES];
+        int cols [LANES];
+        int count;
+
+        count = $urandom_range(LANES, 2);
+        for (int index = 0; index < count; index++) begin
+          rows[index] = port_row(port, $urandom_range(TILE_ROWS / SLICES - 1, 0));
+          cols[index] = port_col(port);
+        end
+        for (int lane = 0; lane < LANES; lane++) begin
+          int pick;
+          pick = $urandom_range(count - 1, 0);
+          stimulus.stage(rows[pick], cols[pick], stimulus.random_value());
+        end
+        stimulus.flush($urandom_range(1, 0) ? 0 : $urandom_range(BURST_IDLE, 1));
+      end
+    end
+    marker_and_wait();
+  endtask
+
+  // CONFIGURATION AFTER IDLE CYCLES
+  // The settle count has long run out, so the configuration beat waits for nothing, whatever the
+  // number of idle cycles ahead of it.
+  localparam int QUIET_OFFSETS = 6;
+  localparam int QUIET_BEATS = 12;
+
+  task automatic run_config_quiet();
+    for (int offset = 0; offset < QUIET_OFFSETS; offset++) begin
+      longint start;
+      longint first_edge;
+
+      stimulus.uniform_beats(2);
+      marker_and_wait();
+      wait_edges(QUIET_CYCLES + offset);
+      start = handshakes;
+      configure_hold(32'h00005000 + offset, 1'($urandom));
+      for (int beat = 0; beat < QUIET_BEATS; beat++) begin
+        stimulus.stage(stimulus.random_row(), $urandom_range(127, 0), stimulus.random_value());
+        stimulus.flush();
+      end
+
+      while (handshakes < start + 1)
+        @(negedge clk);
+      first_edge = edge_count;
+      while (handshakes < start + 1 + QUIET_BEATS)
+        @(negedge clk);
+      if (edge_count - first_edge != QUIET_BEATS)
+        finish_run($sformatf("%0d beats after a configuration beat offered %0d idle cycles after a drain took %0d edges",
+                             QUIET_BEATS, QUIET_CYCLES + offset, edge_count - first_edge));
+      marker_and_wait();
+      expect_label(32'h00005000 + offset);
+    end
+  endtask
+
+  // RESET PULSE
+  // A pulse on rst_n that holds no rising edge of clk must act as a longer one. Release 1.5 let
+  // west_ready and the east outputs through again at its release.
+  localparam int PULSE_SHAPES = 3;
+  localparam int READY_EDGE = 5;
+  localparam int PULSE_MESSAGES = 6;
+
+  bit     watch_ready = 1'b0;
+  bit     watch_east = 1'b0;
+  longint pulse_edge = -1;
+  int     edges_after_pulse = 0;
+
+  task automatic pulse_fail(string message);
+    pulse_errors++;
+    if (pulse_errors <= PULSE_MESSAGES)
+      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
+  endtask
+
+  function automatic bit east_quiet();
+    return {east_valid, east_data, east_row, east_row_last, east_tile_last, east_base} === '0;
+  endfunction
+
+  function automatic string east_text();
+    return $sformatf("east_valid %b row %0d row_last %b tile_last %b base %h data %h", east_valid, east_row,
+                     east_row_last, east_tile_last, east_base, east_data);
+  endfunction
+
+  // watches between edges
+  always @(west_ready)
+    if (watch_ready && west_ready !== 1'b0)
+      pulse_fail($sformatf("west_ready %b between edges %0d and %0d after a reset pulse", west_ready,
+                           edges_after_pulse, edges_after_pulse + 1));
+
+  always @(east_valid or east_data or east_row or east_row_last or east_tile_last or east_base)
+    if (watch_east && !east_quiet())
+      pulse_fail({"east outputs shown after a reset pulse and before the next drain: ", east_text()});
+
+  // watches at edges
+  // The east watch ends at the next marker's handshake, from which the scoreboard checks the
+  // outputs at every edge up to the drain's first beat.
+  always @(posedge clk) begin
+    edges_after_pulse++;
+    if (watch_ready && west_ready !== 1'b0)
+      pulse_fail($sformatf("west_ready %b at edge %0d after a reset pulse", west_ready, edges_after_pulse));
+    if (watch_east && east_valid !== 1'b0)
+      pulse_fail($sformatf("receiver took an east beat at edge %0d after a reset pulse: %s", edges_after_pulse,
+                           east_text()));
+    if (watch_east && west_valid === 1'b1 && west_ready === 1'b1 && west_type === TYPE_TILE_END)
+      watch_east = 1'b0;
+  end
+
+  always @(negedge clk)
+    if (watch_east && !east_quiet())
+      pulse_fail({"east outputs not zero after a reset pulse: ", east_text()});
+
+  // Falls after the next rising edge of clk, edge k, and rises before edge k + 1.
+  task automatic reset_pulse(int shape);
+    int  period_ps;
+    int  fall_ps;
+    int  rise_ps;
+    real after_fall;
+
+    // pulse places
+    period_ps = int'(period_ns * 1000.0);
+    case (shape)
+      0: begin
+        fall_ps = $urandom_range(period_ps * 40 / 100, period_ps * 3 / 100);
+        rise_ps = $urandom_range(period_ps * 47 / 100, fall_ps + period_ps * 2 / 100);
+      end
+      1: begin
+        fall_ps = $urandom_range(period_ps * 90 / 100, period_ps * 53 / 100);
+        rise_ps = $urandom_range(period_ps * 97 / 100, fall_ps + period_ps * 2 / 100);
+      end
+      default: begin
+        fall_ps = $urandom_range(period_ps * 45 / 100, period_ps * 10 / 100);
+        rise_ps = $urandom_range(period_ps * 90 / 100, period_ps * 55 / 100);
+      end
+    endcase
+    $display("reset pulse %0s: falls %0d ps and rises %0d ps after edge %0d",
+             shape == 0 ? "in the high phase" : shape == 1 ? "in the low phase" : "across the falling edge",
+             fall_ps, rise_ps, edge_count + 1);
+
+    @(posedge clk);
+    #(real'(fall_ps) / 1000.0);
+    pulse_edge = edge_count;
+    edges_after_pulse = 0;
+    rst_n = 1'b0;
+    watch_ready = 1'b1;
+    watch_east = 1'b1;
+
+    // one picosecond after each edge of rst_n, as the RTL has no delays
+    #(0.001);
+    if (west_ready !== 1'b0)
+      pulse_fail($sformatf("west_ready %b with rst_n low", west_ready));
+    if (!east_quiet())
+      pulse_fail({"east outputs not zero with rst_n low: ", east_text()});
+    after_fall = real'(rise_ps - fall_ps) / 1000.0 - 0.001;
+    #(after_fall) rst_n = 1'b1;
+    #(0.001);
+    if (west_ready !== 1'b0)
+      pulse_fail($sformatf("west_ready %b at the release of rst_n", west_ready));
+    if (!east_quiet())
+      pulse_fail({"east outputs not zero at the release of rst_n: ", east_text()});
+  endtask
+
+  // Called at a falling edge of clk. The product beat goes on the port at edge k, so it is offered
+  // through the pulse and held until taken.
+  task automatic pulse_with_beat(int shape);
+    longint taken;
+
+    stimulus.uniform_beats(1);
+    reset_pulse(shape);
+    taken = handshakes;
+
+    // edges 1 to 5 after release
+    repeat (READY_EDGE) @(posedge clk);
+    watch_ready = 1'b0;
+    @(negedge clk);
+    if (handshakes != taken)
+      pulse_fail($sformatf("%0d beats taken from the fall of rst_n to the fifth edge after release",
+                           handshakes - taken));
+
+    // the first edge with west_ready high
+    @(negedge clk);
+    if (ready_rise_edge != pulse_edge + READY_EDGE + 1)
+      pulse_fail($sformatf("west_ready first high at edge %0d after release, expected %0d",
+                           ready_rise_edge - pulse_edge, READY_EDGE + 1));
+    else if (!ready_rise_taken || handshakes != taken + 1)
+      pulse_fail("the beat offered through the reset pulse was not taken when west_ready rose");
+  endtask
+
+  // The tile after the pulse holds the offered beat alone, under the reset label.
+  task automatic drain_after_pulse();
+    marker_and_wait();
+    if (tile_products != LANES || tile_label !== 32'd0)
+      pulse_fail($sformatf("tile after a reset pulse: %0d products labelled %h, expected %0d labelled 0",
+                           tile_products, tile_label, LANES));
+    if (watch_east)
+      pulse_fail("east outputs still watched after the next drain");
+    if (pulse_errors > 0)
+      finish_run($sformatf("%0d errors around reset pulses", pulse_errors));
+  endtask
+
+  // idle after a few product beats
+  task automatic run_reset_pulse();
+    int shape;
+
+    shape = $urandom_range(PULSE_SHAPES - 1, 0);
+    for (int round = 0; round < 2 * PULSE_SHAPES; round++) begin
+      stimulus.configure($urandom, 1'($urandom));
+      stimulus.uniform_beats($urandom_range(6, 1));
+      wait_sent();
+      wait_edges($urandom_range(30, 3));
+      if (west_ready !== 1'b1)
+        finish_run("west_ready low on an idle block");
+      @(negedge clk);
+      pulse_with_beat(shape);
+      drain_after_pulse();
+      shape = (shape + 1) % PULSE_SHAPES;
+    end
+  endtask
+
+  // A tile with products in every slice under a configured label, and the pulse in its drain: while
+  // a beat drawn over the whole drain is shown, and in the last round before the first beat.
+  task automatic run_reset_pulse_drain();
+    int shape;
+    int beats;
+    int shown;
+
+    shape = $urandom_range(PULSE_SHAPES - 1, 0);
+    for (int round = 0; round <= PULSE_SHAPES; round++) begin
+      stimulus.configure($urandom, 1'($urandom));
+      for (int slice = 0; slice < SLICES; slice++)
+        stimulus.stage(stimulus.slice_row(slice), $urandom_range(127, 0), stimulus.random_value());
+      stimulus.flush();
+      stimulus.uniform_beats($urandom_range(24, 2));
+      stimulus.marker();
+      wait_sent();
+      @(negedge clk);
+      beats = beats_left;
+      shown = east_beats;
+
+      if (round < PULSE_SHAPES) begin
+        // The receiver has taken beats 0 to beat, and beat + 2 is shown in the cycle of the pulse.
+        int beat;
+        beat = $urandom_range(beats - 3, 0);
+        while (east_beats < shown + beat + 1)
+          @(negedge clk);
+        $display("reset pulse at beat %0d of a drain of %0d", beat + 2, beats);
+      end else begin
+        wait_edges($urandom_range(8, 1));
+        @(negedge clk);
+        $display("reset pulse at the start of a drain of %0d, %0d beats shown", beats, east_beats - shown);
+      end
+      pulse_with_beat(shape);
+      drain_after_pulse();
+      shape = (shape + 1) % PULSE_SHAPES;
+    end
+  endtask
+
   // CASE FILE
   // Beat lists in the reference model's text form. "I n" adds n idle cycles before the next beat,
   // and "R wait low" drops rst_n for low cycles once wait cycles have passed after the last beat.
@@ -1052,7 +1361,23 @@
   endtask
 
   // MAIN
+  // +test takes one name or several joined by commas, which run one after another on the same
+  // power-up, so that sign-off's runs can take more tests than it allows runs.
+  function automatic void split_tests(string list, ref string names [$]);
+    string name;
+    name = "";
+    names.delete();
+    for (int index = 0; index <= list.len(); index++)
+      if (index == list.len() || list.getc(index) == ",") begin
+        names.push_back(name);
+        name = "";
+      end else
+        name = {name, string'(list.getc(index))};
+  endfunction
+
   initial begin
+    string names [$];
+
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("test=%s", test));
@@ -1067,22 +1392,28 @@
     wait_edges(10);
     #(period_ns * 0.3) rst_n = 1'b1;
 
-    case (test)
-      "workload":   run_workload();
-      "collisions": run_collisions();
-      "drain":      run_drain();
-      "saturation": run_saturation();
-      "tiles":      run_tiles();
-      "reset":      run_reset();
-      "random":     run_random();
-      "case":       run_case();
-      "test_mode":  run_test_mode();
-      "tile_labels": run_tile_labels();
-      "hold_base":  run_hold_base();
-      default:      finish_run({"unknown test ", test});
-    endcase
-
-    wait_drained();
+    split_tests(test, names);
+    foreach (names[index]) begin
+      case (names[index])
+        "workload":   run_workload();
+        "collisions": run_collisions();
+        "drain":      run_drain();
+        "saturation": run_saturation();
+        "tiles":      run_tiles();
+        "reset":      run_reset();
+        "random":     run_random();
+        "case":       run_case();
+        "test_mode":  run_test_mode();
+        "tile_labels": run_tile_labels();
+        "hold_base":  run_hold_base();
+        "reset_pulse": run_reset_pulse();
+        "reset_pulse_drain": run_reset_pulse_drain();
+        "port_bursts": run_port_bursts();
+        "config_quiet": run_config_quiet();
+        default:      finish_run({"unknown test ", names[index]});
+      endcase
+      wait_drained();
+    end
     wait_edges(30);
     finish_run("");
   end
