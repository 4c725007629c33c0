module sumbe_slice_port_checks
  import sumbe_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                prod0_valid,
  input logic                prod0_marker,
  input logic [ROW_BITS-1:0] prod0_row,
  input logic [5:0]          prod0_col,
  input logic                prod1_valid,
  input logic                prod1_marker,
  input logic [ROW_BITS-1:0] prod1_row,
  input logic [5:0]          prod1_col,
  input logic                drain_go,
  input logic [LEN_BITS-1:0] drain_len,
  input logic                drain_ready,
  input logic                drain_idle,
  input logic                drain_valid
);

  localparam int ROWS = ROWS_PER_SLICE;
  localparam int WORDS = PAIRS / BANKS;
  localparam int QUIET_CYCLES = 4;

  // IDLE BANKS
  // The read probes sample banks_idle at the same edge as this module, so it is formed only from
  // values that change after the edge.
  bit          armed = 1'b0;          // rst_n seen low at two edges
  int unsigned reset_edges = 0;
  int unsigned quiet_cycles = 0;      // cycles without an entry, up to the last edge
  logic        banks_idle;

  always @(posedge clk) begin
    reset_edges <= (rst_n === 1'b0) ? reset_edges + 1 : 0;
    if (rst_n === 1'b0 && reset_edges > 0)
      armed <= 1'b1;
    if (prod0_valid !== 1'b0 || prod1_valid !== 1'b0)
      quiet_cycles <= 0;
    else if (quiet_cycles < QUIET_CYCLES)
      quiet_cycles <= quiet_cycles + 1;
  end

  assign banks_idle = armed && quiet_cycles >= QUIET_CYCLES && drain_idle === 1'b1;

  // TOUCHED PAIRS
  logic [PAIRS-1:0] touched [ROWS];

  // Pair p holds columns 2p and 2p+1, so the port is pair bit 2.
  function automatic int pair_of(logic [5:0] col, bit port);
    return int'({col[5:3], port, col[2:1]});
  endfunction

  // Word reads of a drain's first row before it can no longer run dry.
  function automatic int reads_before_ready(logic [PAIRS-1:0] bitmap);
    int words [$];
    int pairs_read;

    for (int word = 0; word < WORDS; word++)
      if (|bitmap[word*BANKS +: BANKS])
        words.push_back($countones(bitmap[word*BANKS +: BANKS]));

    pairs_read = 0;
    for (int reads = 0; reads < words.size(); reads++) begin
      int left;
      left = words.size() - reads;
      if (left - 4 <= (pairs_read + left) / 4)
        return reads;
      pairs_read += words[reads];
    end
    return words.size();
  endfunction

  // DRAIN STATE
  longint edge_count = 0;
  bit     after_reset = 1'b1;
  bit     drain_open;
  longint drain_start;
  int     gos;                 // gos sampled since the drain started
  bit     go_before [2];       // drain_go at the last two edges
  bit     ready_before [2];
  bit     ready_waiting;
  int     ready_reads;
  int     length_low [ROWS];   // nonzero drain_len shown for each row
  int     length_high [ROWS];
  int     beats [ROWS];

  task automatic clear_drain();
    drain_open = 1'b0;
    gos = 0;
    go_before = '{1'b0, 1'b0};
    ready_before = '{1'b0, 1'b0};
    ready_waiting = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      length_low[row] = 0;
      length_high[row] = 0;
      beats[row] = 0;
    end
  endtask

  task automatic clear_touched();
    for (int row = 0; row < ROWS; row++)
      touched[row] = '0;
  endtask

  task automatic open_drain();
    clear_drain();
    drain_open = 1'b1;
    drain_start = edge_count;
    ready_waiting = 1'b1;
    ready_reads = reads_before_ready(touched[0]);
    clear_touched();
  endtask

  task automatic close_drain();
    for (int row = 0; row < ROWS; row++)
      if (length_high[row] != 0)
        assert (length_low[row] == length_high[row] && length_high[row] == beats[row])
        else $error("%m: row %0d showed drain_len %0d to %0d and sent %0d beats", row, length_low[row],
                    length_high[row], beats[row]);
    clear_drain();
  endtask

  initial begin
    clear_drain();
    clear_touched();
  end

  // CHECKS
  always @(posedge clk) begin
    int length_row;
    int beat_row;

    edge_count++;

    // The slice registers rst_n, so its state changes one edge after the pin.
    if (rst_n !== 1'b1 || after_reset || !armed) begin
      after_reset = (rst_n !== 1'b1);
      clear_drain();
      clear_touched();
    end else begin
      // entries
      if (prod0_valid === 1'b1 && prod0_marker === 1'b0)
        touched[prod0_row][pair_of(prod0_col, 1'b0)] = 1'b1;
      if (prod1_valid === 1'b1 && prod1_marker === 1'b0)
        touched[prod1_row][pair_of(prod1_col, 1'b1)] = 1'b1;
      assert (drain_idle !== 1'b0 || (prod0_valid === 1'b0 && prod1_valid === 1'b0))
      else $error("%m: an entry on a product port while a drain is in progress");

      // go
      if (drain_go === 1'b1)
        assert (drain_ready === 1'b1 && ready_before[0] && ready_before[1])
        else $error("%m: drain_go without drain_ready in this cycle and the two before");

      // drain_len and beats by row
      // drain_len moves to the next row in the third cycle after a go, and the row's beats start
      // in the second.
      if (drain_idle === 1'b1) begin
        assert (drain_len === '0)
        else $error("%m: drain_len %0d while drain_idle is high", drain_len);
        if (drain_open)
          close_drain();
      end else begin
        if (!drain_open)
          open_drain();
        length_row = gos - int'(go_before[0]) - int'(go_before[1]);
        beat_row = gos - int'(go_before[0]) - 1;
        if (drain_len !== '0 && length_row < ROWS) begin
          if (length_high[length_row] == 0 || int'(drain_len) < length_low[length_row])
            length_low[length_row] = int'(drain_len);
          if (int'(drain_len) > length_high[length_row])
            length_high[length_row] = int'(drain_len);
        end
        if (drain_valid === 1'b1 && beat_row >= 0 && beat_row < ROWS)
          beats[beat_row]++;

        // ready for the first row
        if (ready_waiting) begin
          if (drain_ready === 1'b1)
            ready_waiting = 1'b0;
          else
            assert (edge_count < drain_start + ready_reads)
            else $error("%m: drain_ready for the first row low %0d cycles after drain_idle fell, with %0d word reads needed",
                        edge_count - drain_start, ready_reads);
        end

        if (drain_go === 1'b1)
          gos++;
      end
    end

    go_before[1] = go_before[0];
    go_before[0] = (drain_go === 1'b1);
    ready_before[1] = ready_before[0];
    ready_before[0] = (drain_ready === 1'b1);
  end

endmodule
