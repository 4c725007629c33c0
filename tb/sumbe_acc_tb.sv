`timescale 1ns/1ps

module sumbe_acc_tb;
  import sumbe_acc_tb_pkg::*;
  import sumbe_acc_stimulus_pkg::*;

  localparam int TILE_ROWS = sumbe_pkg::TILE_ROWS;
  localparam int STOP_AFTER_ERRORS = 4;

  // CLOCKS
  localparam real SCAN_PERIOD_NS = 10.0;

  real         period_ns = 1.176;
  logic        clk = 1'b0;
  bit          clk_stopped = 1'b0;   // clk holds its level
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        rst_n = 1'b1;
  int unsigned seed = 1;
  string       test = "";
  longint      max_edges = 200000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) if (!clk_stopped) clk = 1'b1;
      #(period_ns / 2.0) if (!clk_stopped) clk = 1'b0;
    end
  end

  // DUT
  logic         west_valid = 1'b0;
  logic         west_ready;
  logic [1:0]   west_type = '0;
  logic [7:0]   west_lane_valid = '0;
  logic [127:0] west_value = '0;
  logic [55:0]  west_row = '0;
  logic [55:0]  west_col = '0;
  logic         east_valid;
  logic [255:0] east_data;
  logic [6:0]   east_row;
  logic         east_row_last;
  logic         east_tile_last;
  logic [31:0]  east_base;
  logic [39:0]  scan_out;

  sumbe_acc dut (
    .clk             (clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         (40'd0),
    .scan_out        (scan_out),
    .west_valid      (west_valid),
    .west_ready      (west_ready),
    .west_type       (west_type),
    .west_lane_valid (west_lane_valid),
    .west_value      (west_value),
    .west_row        (west_row),
    .west_col        (west_col),
    .east_valid      (east_valid),
    .east_data       (east_data),
    .east_row        (east_row),
    .east_row_last   (east_row_last),
    .east_tile_last  (east_tile_last),
    .east_base       (east_base)
  );

  // SCOREBOARD
  int     errors;
  int     tiles_drained;
  longint edge_count;
  longint handshakes;
  longint ready_rise_edge;
  bit     ready_rise_taken;
  longint reset_fall_edge;
  longint tile_products;
  longint tile_first_product;
  longint tile_last_product;
  longint tile_marker;
  longint tile_first_beat;
  longint tile_last_beat;
  int     tile_beats;
  int     max_first_beat;
  longint east_beats;
  int     beats_left;

  sumbe_acc_scoreboard #(
    .TILE_ROWS (TILE_ROWS)
  ) scoreboard (
    .clk                (clk),
    .rst_n              (rst_n),
    .west_valid         (west_valid),
    .west_ready         (west_ready),
    .west_type          (west_type),
    .west_lane_valid    (west_lane_valid),
    .west_value         (west_value),
    .west_row           (west_row),
    .west_col           (west_col),
    .east_valid         (east_valid),
    .east_data          (east_data),
    .east_row           (east_row),
    .east_row_last      (east_row_last),
    .east_tile_last     (east_tile_last),
    .east_base          (east_base),
    .errors             (errors),
    .tiles_drained      (tiles_drained),
    .edge_count         (edge_count),
    .handshakes         (handshakes),
    .ready_rise_edge    (ready_rise_edge),
    .ready_rise_taken   (ready_rise_taken),
    .reset_fall_edge    (reset_fall_edge),
    .tile_products      (tile_products),
    .tile_first_product (tile_first_product),
    .tile_last_product  (tile_last_product),
    .tile_marker        (tile_marker),
    .tile_first_beat    (tile_first_beat),
    .tile_last_beat     (tile_last_beat),
    .tile_beats         (tile_beats),
    .max_first_beat     (max_first_beat),
    .east_beats         (east_beats),
    .beats_left         (beats_left)
  );

  // WEST DRIVER
  // A beat is held until it is taken, and the fields of an idle cycle carry noise.
  sumbe_acc_stimulus stimulus;
  west_beat_t        current;
  bit                offering = 1'b0;
  int                idle_cycles = 0;

  always @(posedge clk) begin
    west_beat_t shown;

    if (offering && west_valid === 1'b1 && west_ready === 1'b1) begin
      offering = 1'b0;
      idle_cycles = 0;
    end
    if (!offering && stimulus.pending.size() > 0 && idle_cycles >= stimulus.pending[0].gap) begin
      current = stimulus.pending.pop_front();
      offering = 1'b1;
    end
    if (!offering)
      idle_cycles++;

    shown = offering ? current : noise_beat(2'($urandom));
    west_valid <= offering;
    west_type <= shown.beat_type;
    west_lane_valid <= shown.lane_valid;
    west_value <= shown.value;
    west_row <= shown.row;
    west_col <= shown.col;
  end

  // STOP
  task automatic finish_run(string reason);
    if (reason == "" && errors == 0 && (beats_left > 0 || stimulus.pending.size() > 0 || offering))
      reason = "stimulus or drain left unfinished";
    if (reason != "")
      $display("BENCH ERROR %s", reason);
    $display("%0d edges, %0d west beats, %0d tiles drained, %0d errors", edge_count, handshakes, tiles_drained,
             errors + (reason != ""));
    if (errors == 0 && reason == "") begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  endtask

  // WATCHDOG
  localparam int STALL_EDGES = 1000;

  bit     keep_going = 1'b0;
  longint first_error_edge = -1;
  longint last_activity = 0;
  longint last_handshakes = 0;
  longint last_east_beats = 0;

  // Decided at the falling edge, after every check of the rising edge has run.
  always @(negedge clk) begin
    if (edge_count > max_edges)
      finish_run($sformatf("watchdog: %0d edges", max_edges));
    if (handshakes != last_handshakes || east_beats != last_east_beats || !(offering || beats_left > 0)) begin
      last_activity = edge_count;
      last_handshakes = handshakes;
      last_east_beats = east_beats;
    end
    if (edge_count > last_activity + STALL_EDGES)
      finish_run($sformatf("watchdog: no beat taken or shown for %0d edges", STALL_EDGES));
    if (errors > 0 && first_error_edge < 0)
      first_error_edge = edge_count;
    if (!keep_going && (errors >= STOP_AFTER_ERRORS || (first_error_edge >= 0 && edge_count > first_error_edge + 40)))
      finish_run("");
  end

  // WAITS
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (stimulus.pending.size() > 0 || offering)
      @(posedge clk);
  endtask

  task automatic wait_drained();
    wait_sent();
    @(posedge clk);
    while (beats_left > 0)
      @(posedge clk);
  endtask

  task automatic wait_tiles(int count);
    while (tiles_drained < count)
      @(posedge clk);
  endtask

  // Only where no other drain is open.
  task automatic marker_and_wait(int gap = 0);
    int target;
    target = tiles_drained + 1;
    stimulus.marker(gap);
    wait_tiles(target);
  endtask

  // Reset edges fall between clock edges, at a random phase of the cycle.
  task automatic drop_reset();
    real phase;
    @(posedge clk);
    phase = period_ns * (0.05 + 0.9 * real'($urandom_range(1000, 0)) / 1000.0);
    #(phase) rst_n = 1'b0;
  endtask

  task automatic raise_reset(int low_cycles);
    real phase;
    repeat (low_cycles) @(posedge clk);
    phase = period_ns * (0.05 + 0.9 * real'($urandom_range(1000, 0)) / 1000.0);
    #(phase) rst_n = 1'b1;
  endtask

  task automatic reset_at_random_phase(int low_cycles);
    drop_reset();
    raise_reset(low_cycles);
  endtask

  // WORKLOAD
  task automatic run_workload();
    int  products;
    real rate;

    products = 16384;
    void'($value$plusargs("products=%d", products));
    stimulus.configure($urandom, 1'b1);
    stimulus.uniform_beats(products / LANES);
    marker_and_wait();

    rate = real'(tile_products) / real'(tile_last_product - tile_first_product + 1);
    $display("FIGURE sustained_rate %0.3f", rate);
    $display("FIGURE drain_cycles %0d", tile_last_beat - tile_marker);
  endtask

  // COLLISIONS
  task automatic run_collisions();
    stimulus.collision_patterns();
    marker_and_wait();
    for (int round = 0; round < 2; round++) begin
      stimulus.cluster_traffic(300);
      marker_and_wait();
    end
  endtask

  // DRAIN
  // Each marker follows a quiet pipe, so the drain start is held to its limit.
  task automatic run_drain();
    // one-bank row as row 0
    stimulus.one_bank_row(0, 0, 1);
    marker_and_wait(QUIET_CYCLES);

    // one-bank rows in the far column
    stimulus.one_bank_row(6, 7, 100);
    stimulus.one_bank_row(7, 3, 200);
    marker_and_wait(QUIET_CYCLES);

    // one-bank row right after a dense row
    stimulus.dense_row(0);
    stimulus.one_bank_row(1, 5, 300);
    marker_and_wait(QUIET_CYCLES);

    // empty row 0, then a one-bank row
    stimulus.one_bank_row(1, 2, 400);
    marker_and_wait(QUIET_CYCLES);

    // empty tile
    marker_and_wait(QUIET_CYCLES);

    // every slice's first row one-bank
    for (int row = 0; row < 8; row++)
      stimulus.one_bank_row(row, row, 1000 * row);
    marker_and_wait(QUIET_CYCLES);

    // every slice's first row at five word addresses
    for (int row = 0; row < 8; row++)
      stimulus.five_word_row(row, row, 500 * row);
    marker_and_wait(QUIET_CYCLES);

    // one slice busy, its neighbours empty
    for (int row = 3; row < TILE_ROWS; row += 8)
      stimulus.one_bank_row(row, $urandom_range(7, 0), row);
    marker_and_wait(QUIET_CYCLES);

    // every row one-bank
    for (int row = 0; row < TILE_ROWS; row++)
      stimulus.one_bank_row(row, row % 8, -row);
    marker_and_wait(QUIET_CYCLES);

    // dense first round, and a dense last row
    for (int row = 0; row < 8; row++)
      stimulus.dense_row(row);
    stimulus.dense_row(TILE_ROWS - 1);
    marker_and_wait(QUIET_CYCLES);

    // every coordinate of the tile
    stimulus.full_tile();
    marker_and_wait(QUIET_CYCLES);

    // mixed rows
    for (int round = 0; round < 2; round++) begin
      stimulus.mixed_rows();
      marker_and_wait(QUIET_CYCLES);
    end
    $display("slowest uncontended drain start: edge %0d after the marker", max_first_beat);
  endtask

  // SATURATION
  task automatic run_saturation();
    stimulus.configure(32'hdeadbeef, 1'b1);
    stimulus.saturation_climb();
    stimulus.saturation_checks(32'hdeadbeef);
    stimulus.marker();

    // a configuration beat after the marker labels the next tile
    stimulus.configure(32'h12345678, 1'b1);
    stimulus.stage(TILE_ROWS / 2, 65, -7);
    stimulus.reserved_noise();
    marker_and_wait();
    wait_tiles(2);

    // reserved beats alone leave an empty tile
    stimulus.reserved_noise();
    stimulus.reserved_noise();
    stimulus.configure(32'h80000001, 1'b0);
    marker_and_wait(QUIET_CYCLES);
  endtask

  // TILES
  task automatic run_tiles();
    // back-to-back tiles with west_valid held high
    stimulus.configure(32'h00000a00, 1'b1);
    stimulus.uniform_beats(40);
    stimulus.marker();
    stimulus.configure(32'h00000b00, 1'b1);
    stimulus.uniform_beats(40);
    stimulus.marker();
    stimulus.uniform_beats(5);
    stimulus.marker();

    // two markers back to back
    stimulus.marker();
    stimulus.marker();

    // a one-beat tile followed at once by the next tile
    stimulus.stage(0, 0, 5);
    stimulus.marker();
    stimulus.stage(0, 0, 7);
    stimulus.stage(0, 1, 9);
    stimulus.uniform_beats(20);
    stimulus.marker();

    // a marker right after a configuration beat, and a one-product tile
    stimulus.configure(32'hffffffff, 1'b0);
    stimulus.marker();
    stimulus.stage(TILE_ROWS - 1, 127, -1);
    stimulus.marker();

    // the same after a quiet pipe
    stimulus.stage(0, 0, 3);
    stimulus.marker(QUIET_CYCLES);
    stimulus.stage(1, 1, 3);
    stimulus.marker();
    wait_tiles(stimulus.markers);
  endtask

  // RESET
  task automatic check_first_beat_after_reset();
    int waited;
    waited = 0;
    while (ready_rise_edge < 0) begin
      @(posedge clk);
      if (++waited > 400)
        finish_run("west_ready still low 400 edges after reset");
    end
    if (!ready_rise_taken)
      finish_run($sformatf("no beat taken at edge %0d when west_ready rose", ready_rise_edge));
    $display("west_ready rose %0d edges after reset fell, with a beat taken", ready_rise_edge - reset_fall_edge);
  endtask

  task automatic run_reset();
    for (int round = 0; round < 4; round++) begin
      // mid-traffic, with a beat held across the reset
      stimulus.uniform_beats(60, 2);
      wait_edges($urandom_range(40, 2));
      drop_reset();
      stimulus.pending.delete();
      stimulus.stage(stimulus.random_row(), $urandom_range(127, 0), stimulus.random_value());
      stimulus.stage(0, 0, round + 1);
      stimulus.flush();
      raise_reset($urandom_range(8, 1));
      check_first_beat_after_reset();
      stimulus.uniform_beats(4);
      marker_and_wait();

      // mid-drain, at a random point from the marker to the last beat
      stimulus.configure($urandom, 1'b0);
      stimulus.uniform_beats(120);
      for (int row = 0; row < 4; row++)
        stimulus.dense_row(row);
      stimulus.marker();
      wait_sent();
      wait_edges($urandom_range(round < 2 ? 30 : 300, 1));
      drop_reset();

      // the next tile holds only its own products, under the reset label
      stimulus.stage(0, 0, -3);
      stimulus.stage(3, 5, 11);
      stimulus.flush();
      raise_reset($urandom_range(4, 1));
      check_first_beat_after_reset();
      marker_and_wait();
    end

    // a second reset while the block is still clearing itself
    reset_at_random_phase(2);
    wait_edges(1);
    drop_reset();
    stimulus.stage(2, 2, 2);
    stimulus.flush();
    raise_reset(3);
    check_first_beat_after_reset();
    marker_and_wait();
  endtask

  // RANDOM
  task automatic run_random();
    int beats;

    beats = 3000;
    void'($value$plusargs("beats=%d", beats));
    for (int beat = 0; beat < beats; beat++) begin
      stimulus.random_beat();

      // a short queue keeps the gaps in step with time
      while (stimulus.pending.size() > 64)
        @(posedge clk);
    end
    stimulus.marker();
    wait_tiles(stimulus.markers);
  endtask

  // TEST MODE
  // The clock gates are open in test mode, so only the reset is checked there: west_ready must
  // rise after as many scan_clk edges as it takes clk edges in functional mode. clk is stopped low
  // and then high, since a clock select that still let clk through would hold the clock high.
  localparam int READY_EDGES_LIMIT = 400;

  task automatic scan_cycles(int count);
    repeat (count) begin
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
    end
  endtask

  // Edges of the running clock from rst_n rising to west_ready high.
  task automatic count_ready_edges(bit on_scan_clk, output int edges);
    edges = 0;
    while (west_ready !== 1'b1) begin
      if (edges == READY_EDGES_LIMIT)
        finish_run($sformatf("west_ready still low %0d %s edges after reset", edges, on_scan_clk ? "scan_clk" : "clk"));
      if (on_scan_clk)
        scan_cycles(1);
      else begin
        @(posedge clk);
        #(period_ns / 4.0);
      end
      edges++;
    end
  endtask

  task automatic run_test_mode();
    int functional_edges;
    int scan_edges;

    stimulus.uniform_beats(20);
    marker_and_wait();

    // reference count in functional mode
    drop_reset();
    raise_reset(4);
    count_ready_edges(1'b0, functional_edges);

    for (int level = 0; level < 2; level++) begin
      // test_mode changes only while rst_n is low
      @(posedge clk);
      #(period_ns * (level ? 0.25 : 0.75)) clk_stopped = 1'b1;
      rst_n = 1'b0;
      #(period_ns) test_mode = 1'b1;
      scan_cycles(4);
      #(SCAN_PERIOD_NS * 0.3) rst_n = 1'b1;
      count_ready_edges(1'b1, scan_edges);
      $display("test mode, clk held at %0d: west_ready rose %0d scan_clk edges after reset, %0d clk edges in functional mode",
               level, scan_edges, functional_edges);
      if (scan_edges != functional_edges)
        finish_run("reset in test mode took another number of edges than in functional mode");

      // back to functional mode
      #(SCAN_PERIOD_NS) rst_n = 1'b0;
      #(SCAN_PERIOD_NS) test_mode = 1'b0;
      clk_stopped = 1'b0;
      stimulus.stage(level, 3, 1);
      stimulus.flush();
      raise_reset(4);
      check_first_beat_after_reset();
      marker_and_wait();
    end
  endtask

  // CASE FILE
  // Beat lists in the reference model's text form. "I n" adds n idle cycles before the next beat,
  // and "R wait low" drops rst_n for low cycles once wait cycles have passed after the last beat.
  function automatic void split_words(string line, ref string words [$]);
    string word;
    word = "";
    words.delete();
    for (int index = 0; index <= line.len(); index++) begin
      byte character;
      character = (index < line.len()) ? line.getc(index) : " ";
      if (character == "#")
        break;
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else
        word = {word, string'(character)};
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic logic [127:0] hex_value(string text);
    logic [127:0] value;
    value = '0;
    for (int index = 0; index < text.len(); index++) begin
      byte character;
      character = text.getc(index);
      value = value << 4;
      if (character >= "0" && character <= "9")
        value[3:0] = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        value[3:0] = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F")
        value[3:0] = 4'(character - "A" + 10);
    end
    return value;
  endfunction

  task automatic run_case();
    string path;
    string line;
    string words [$];
    int    file;
    int    gap;

    logic [1:0]   raw_type;
    logic [7:0]   raw_lanes;
    logic [127:0] raw_value;
    logic [55:0]  raw_row;
    logic [55:0]  raw_col;

    path = "";
    void'($value$plusargs("case=%s", path));
    file = $fopen(path, "r");
    if (file == 0)
      finish_run({"cannot read case file ", path});

    gap = 0;
    while ($fgets(line, file) > 0) begin
      split_words(line, words);
      if (words.size() == 0)
        continue;
      case (words[0])
        "P": begin
          for (int index = 1; index + 2 < words.size(); index += 3)
            stimulus.stage(words[index].atoi(), words[index + 1].atoi(), words[index + 2].atoi());
          stimulus.flush(gap);
          gap = 0;
        end
        "C": begin
          stimulus.configure(words[1].atoi(), words[2].atoi() != 0, gap);
          gap = 0;
        end
        "T": begin
          stimulus.marker(gap);
          gap = 0;
        end
        "X": begin
          stimulus.push(noise_beat(TYPE_RESERVED), gap);
          gap = 0;
        end
        "W": begin
          raw_type = 2'(hex_value(words[1]));
          raw_lanes = 8'(hex_value(words[2]));
          raw_value = hex_value(words[3]);
          raw_row = 56'(hex_value(words[4]));
          raw_col = 56'(hex_value(words[5]));
          stimulus.push('{raw_type, raw_lanes, raw_value, raw_row, raw_col, 0}, gap);
          gap = 0;
        end
        "I":
          gap = words[1].atoi();
        // the beats that follow are offered while rst_n is still low
        "R": begin
          int low_cycles;
          low_cycles = (words.size() > 2) ? words[2].atoi() : 4;
          wait_sent();
          wait_edges((words.size() > 1) ? words[1].atoi() : 0);
          drop_reset();
          fork
            raise_reset(low_cycles);
          join_none
        end
        default:
          finish_run({"unknown line in case file: ", line});
      endcase
    end
    $fclose(file);
    wait_drained();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("max_edges=%d", max_edges));
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    stimulus = new(TILE_ROWS);
    $display("test %s, seed %0d, period %0.3f ns", test, seed, period_ns);

    // Reset falls before the first clock edge, so that it acts on any start state.
    #(period_ns * 0.25) rst_n = 1'b0;
    wait_edges(10);
    #(period_ns * 0.3) rst_n = 1'b1;

    case (test)
      "workload":   run_workload();
      "collisions": run_collisions();
      "drain":      run_drain();
      "saturation": run_saturation();
      "tiles":      run_tiles();
      "reset":      run_reset();
      "random":     run_random();
      "case":       run_case();
      "test_mode":  run_test_mode();
      default:      finish_run({"unknown test ", test});
    endcase

    wait_drained();
    wait_edges(30);
    finish_run("");
  end

endmodule
