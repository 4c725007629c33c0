package sumbe_acc_stimulus_pkg;
  import sumbe_acc_tb_pkg::*;

  class sumbe_acc_stimulus;
    int         tile_rows;
    west_beat_t pending [$];
    int         stage_row [$];
    int         stage_col [$];
    int         stage_value [$];
    int         markers;

    // random traffic
    int         hot_rows [4];
    int         hot_cols [4];
    int         burst;

    // saturation corners
    int         corner_rows [4];
    int         corner_cols [4];

    function new(int tile_rows);
      this.tile_rows = tile_rows;
      markers = 0;
      burst = 0;
      corner_rows = '{1, 2, 20, tile_rows - 1};
      corner_cols = '{2, 11, 77, 126};
      for (int index = 0; index < 4; index++) begin
        hot_rows[index] = $urandom_range(tile_rows - 1, 0);
        hot_cols[index] = $urandom_range(127, 0);
      end
    endfunction

    function int random_value();
      return int'($signed(16'($urandom)));
    endfunction

    // At 64 rows the upper half of the row range folds onto the lower half.
    function int random_row();
      return $urandom_range(127, 0);
    endfunction

    // QUEUE
    function void push(west_beat_t beat, int gap = 0);
      if (stage_row.size() > 0)
        flush(0);
      beat.gap = gap;
      pending.push_back(beat);
    endfunction

    function void stage(int row, int col, int value);
      if (stage_row.size() == LANES)
        flush(0);
      stage_row.push_back(row);
      stage_col.push_back(col);
      stage_value.push_back(value);
    endfunction

    // Staged products go out as one beat in shuffled lanes.
    function void flush(int gap = 0);
      west_beat_t beat;
      int         lanes [LANES];

      for (int lane = 0; lane < LANES; lane++)
        lanes[lane] = lane;
      for (int lane = LANES - 1; lane > 0; lane--) begin
        int other;
        int held;
        other = $urandom_range(lane, 0);
        held = lanes[lane];
        lanes[lane] = lanes[other];
        lanes[other] = held;
      end

      beat = noise_beat(TYPE_PRODUCTS);
      for (int index = 0; index < stage_row.size(); index++)
        beat = with_lane(beat, lanes[index], stage_row[index], stage_col[index], stage_value[index]);
      beat.gap = gap;
      pending.push_back(beat);
      stage_row.delete();
      stage_col.delete();
      stage_value.delete();
    endfunction

    function void marker(int gap = 0);
      push(noise_beat(TYPE_TILE_END), gap);
      markers++;
    endfunction

    function void configure(logic [31:0] tile_base, bit saturate, int gap = 0);
      push(config_beat(tile_base, saturate), gap);
    endfunction

    // ROW PATTERNS
    // Eight touched pairs, all in one bank at eight word addresses.
    function void one_bank_row(int row, int bank, int value_base);
      for (int word = 0; word < 8; word++)
        stage(row, 16 * word + 2 * bank + (word % 2), value_base + word);
    endfunction

    // Five touched word addresses, the most that let a drain's first row be ready at once. The
    // three empty ones start at first_empty.
    function void five_word_row(int row, int first_empty, int value_base);
      for (int word = 0; word < 8; word++)
        if ((word - first_empty + 8) % 8 >= 3)
          stage(row, 16 * word + 2 * word + (row % 2), value_base + word);
    endfunction

    function void dense_row(int row);
      for (int col = 0; col < 128; col++)
        stage(row, col, random_value());
    endfunction

    // Every coordinate once. A beat holds one column of eight neighbouring rows, so each slice takes
    // one product a beat.
    function void full_tile();
      for (int col = 0; col < 128; col++)
        for (int row = 0; row < tile_rows; row++)
          stage(row, col, random_value());
    endfunction

    function void uniform_beats(int count, int gap = 0);
      for (int index = 0; index < count; index++) begin
        west_beat_t beat;
        beat = noise_beat(TYPE_PRODUCTS);
        for (int lane = 0; lane < LANES; lane++)
          beat = with_lane(beat, lane, random_row(), $urandom_range(127, 0), random_value());
        push(beat, $urandom_range(gap, 0));
      end
    endfunction

    function void mixed_rows();
      for (int row = 0; row < tile_rows; row++)
        case ($urandom_range(5, 0))
          0: one_bank_row(row, $urandom_range(7, 0), row);
          1: dense_row(row);
          2, 3:
            for (int count = $urandom_range(12, 1); count > 0; count--)
              stage(row, $urandom_range(127, 0), random_value());
          default: ;
        endcase
    endfunction

    // COLLISIONS
    function void collision_patterns();
      // both columns of one pair in one beat
      stage(0, 4, 5);
      stage(0, 5, 7);
      flush();

      // equal coordinates in one beat, and the merged extremes
      stage(1, 9, 3);
      stage(1, 9, -10);
      stage(1, 10, -1);
      stage(1, 9, 100);
      stage(9, 9, 32767);
      flush();
      for (int lane = 0; lane < LANES; lane++)
        stage(2, 2, -32768);
      for (int lane = 0; lane < LANES; lane++)
        stage(2, 3, 32767);
      for (int lane = 0; lane < LANES; lane++)
        stage(10, 127, (lane % 2) ? 32767 : -32768);

      // one word in consecutive beats, both lanes
      for (int beat = 0; beat < 6; beat++) begin
        stage(3, 16 + (beat % 2), 1 << beat);
        flush();
      end
      for (int beat = 0; beat < 4; beat++) begin
        stage(4, 40, beat + 1);
        flush();
      end

      // one word two, three and four beats apart
      for (int distance = 2; distance <= 4; distance++)
        for (int beat = 0; beat < 3 * distance; beat++) begin
          if (beat % distance == 0)
            stage(5 + 8 * distance, 32 + (beat / distance) % 2, 100 * distance + beat);
          else
            stage(6, beat, 1);
          flush();
        end

      // both ports of one slice, both lanes of two words
      stage(7, 8, 1);
      stage(7, 9, 2);
      stage(7, 0, 3);
      stage(7, 1, 4);
      stage(15, 8, 5);
      stage(15, 0, 6);
      flush();
      stage(7, 9, 7);
      stage(7, 1, 8);
      flush();
    endfunction

    // A few words of one slice and their neighbours, with gaps that sweep the forwarding distances.
    function void cluster_traffic(int beats);
      int rows [3];
      int cols [4];

      rows[0] = random_row();
      rows[1] = (rows[0] + 8) % tile_rows;
      rows[2] = random_row();
      cols[0] = 2 * $urandom_range(63, 0);
      cols[1] = cols[0] + 1;
      cols[2] = (cols[0] + 16) % 128;
      cols[3] = (cols[0] + 2) % 128;
      for (int beat = 0; beat < beats; beat++) begin
        int count;
        count = $urandom_range(LANES, 1);
        for (int lane = 0; lane < count; lane++)
          stage(rows[$urandom_range(2, 0)], cols[$urandom_range(3, 0)], random_value());
        flush(($urandom_range(3, 0) == 0) ? $urandom_range(4, 0) : 0);
      end
    endfunction

    // SATURATION
    function void corner(int index, int value);
      stage(corner_rows[index], corner_cols[index], value);
    endfunction

    function void reserved_noise();
      west_beat_t beat;
      beat = noise_beat(TYPE_RESERVED);
      for (int lane = 0; lane < LANES; lane++)
        beat = with_lane(beat, lane, corner_rows[lane % 4], corner_cols[lane % 4], random_value());
      push(beat);
    endfunction

    // Corners 0 and 1 climb to 2^31 - 100, corners 2 and 3 fall to -2^31 + 100.
    // Each needs 65,536 products of full size to get there.
    function void saturation_climb();
      for (int beat = 0; beat < 32768; beat++) begin
        for (int index = 0; index < 4; index++) begin
          corner(index, (index < 2) ? 32767 : -32768);
          corner(index, (index < 2) ? 32767 : -32768);
        end
        if (beat % 4096 == 0)
          reserved_noise();
      end
      for (int index = 0; index < 2; index++) begin
        corner(index, 32767);
        corner(index, 32669);
      end
      corner(2, 100);
      corner(3, 100);
      flush();
    endfunction

    function void saturation_checks(logic [31:0] tile_base);
      // one beat against two, on both signs
      corner(0, 16384);
      corner(0, -16256);
      corner(1, 16384);
      corner(2, -16384);
      corner(2, 16256);
      corner(3, -16384);
      flush();
      reserved_noise();
      corner(1, -16256);
      corner(3, 16256);
      flush();

      // wrap mode holds from the beat after the configuration beat
      corner(0, 5);
      flush();
      configure(tile_base, 1'b0);
      corner(0, 1);
      corner(1, 16300);
      corner(2, -1);
      corner(3, -16300);
      flush();

      // and saturation again
      configure(tile_base, 1'b1);
      corner(2, 1000);
      corner(3, -30000);
      flush();
      reserved_noise();
    endfunction

    // RANDOM TRAFFIC
    // Bursts with the valid held high, idle gaps, hot coordinates and every beat type.
    function void random_beat();
      int choice;
      int gap;

      if (burst > 0) begin
        burst--;
        gap = 0;
      end else if ($urandom_range(9, 0) == 0) begin
        burst = $urandom_range(64, 8);
        gap = 0;
      end else
        gap = ($urandom_range(3, 0) == 0) ? $urandom_range(20, 1) : 0;

      choice = $urandom_range(99, 0);
      if (choice < 2)
        configure($urandom, 1'($urandom), gap);
      else if (choice < 4)
        push(noise_beat(TYPE_RESERVED), gap);
      else if (choice < 5)
        marker(gap);
      else if (choice < 7)
        push(noise_beat(TYPE_PRODUCTS), gap);
      else begin
        logic [7:0] lanes;
        west_beat_t beat;
        lanes = (choice < 40) ? 8'hff : 8'($urandom);
        beat = noise_beat(TYPE_PRODUCTS);
        for (int lane = 0; lane < LANES; lane++)
          if (lanes[lane]) begin
            if (choice < 60)
              beat = with_lane(beat, lane, hot_rows[$urandom_range(3, 0)] ^ $urandom_range(1, 0),
                               hot_cols[$urandom_range(3, 0)] ^ $urandom_range(1, 0), random_value());
            else
              beat = with_lane(beat, lane, random_row(), $urandom_range(127, 0), random_value());
          end
        push(beat, gap);
      end
    endfunction

  endclass

endpackage
