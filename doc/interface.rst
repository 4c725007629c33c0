Sumbe-ACC interface
===================

Sumbe-ACC sums sparse signed products into a tile of INT32 accumulators and sends the tile out as compacted rows. Products arrive on the west port, eight to a beat. The tile leaves on the east port as 256-bit beats, one row after another. Everything here is what a user of the block sees at its ports, and what the slice shows at its own ports to the top.

All ports are synchronous to the rising edge of ``clk`` in functional mode. A transfer happens at an edge where both ``west_valid`` and ``west_ready`` are high. We count cycles from such an edge: the handshake edge is edge 0, and "cycle n" is the time between edge n-1 and edge n, so a value shown in cycle n is sampled at edge n.

The tile has 128 columns and 8 x ``ROWS_PER_SLICE`` rows, which is 128 rows at the planned ``ROWS_PER_SLICE = 16``. ``ROWS_PER_SLICE`` may be 8 to 16. At 8 the block ignores ``row[6]``, so a product with a row of 64 or more is accumulated into row ``row - 64``. At 9 to 15 a product whose row lies beyond the tile is accepted and dropped, and changes no accumulator or touched flag.

Top ports
---------

=================== ===== ====== =====================================================================
Port                Width Dir    Meaning
=================== ===== ====== =====================================================================
``clk``             1     in     core clock, 850 MHz
``scan_clk``        1     in     scan shift clock, 100 MHz, never active together with ``clk``
``rst_n``           1     in     reset, active low, asserted asynchronously, released synchronously inside
``test_mode``       1     in     selects ``scan_clk`` and enables the clock gates; 0 in functional use
``scan_en``         1     in     scan shift enable; 0 in functional use
``scan_in``         40    in     scan chain inputs (bits 4s+3 to 4s for slice s, bits 39 to 32 for the top)
``scan_out``        40    out    scan chain outputs, numbered as ``scan_in``
``west_valid``      1     in     a beat is offered
``west_ready``      1     out    the block takes the beat at this edge
``west_type``       2     in     0 products, 1 configuration, 2 tile end, 3 reserved
``west_lane_valid`` 8     in     lane i holds a product (product beats only)
``west_value``      128   in     lane i product at bits 16i+15 to 16i, two's complement
``west_row``        56    in     lane i row at bits 7i+6 to 7i
``west_col``        56    in     lane i column at bits 7i+6 to 7i
``east_valid``      1     out    a drain beat is shown
``east_data``       256   out    the beat, four 64-bit slots, slot k at bits 64k+63 to 64k
``east_row``        7     out    the row that the beat belongs to
``east_row_last``   1     out    last beat of its row
``east_tile_last``  1     out    last beat of the tile
``east_base``       32    out    the tile base that labels this tile
=================== ===== ====== =====================================================================

The east port has no ready. While ``east_valid`` is low, ``east_data``, ``east_row``, ``east_row_last``, ``east_tile_last`` and ``east_base`` are all zero.

West beats
----------

A beat of type 0 carries up to eight products. Lane i holds a product when ``west_lane_valid[i]`` is 1, and the lanes may be filled in any pattern, including none. Any lanes may hold the same coordinate.

A beat of type 1 is a configuration beat. Its fields are taken from ``west_value``, and ``west_lane_valid``, ``west_row`` and ``west_col`` are ignored.

=============== ====================== ============ =========================================
Field           Bits of ``west_value`` Reset value  Meaning
=============== ====================== ============ =========================================
``tile_base``   31 to 0                0            label shown on ``east_base``
``saturate``    32                     1            1 saturates each sum to INT32, 0 wraps
``hold_base``   33                     0            release 1.5: 1 keeps the base at tile ends
(reserved)      127 to 34                           written as 0
=============== ====================== ============ =========================================

A configuration beat takes effect for every product beat accepted after it, and never for one accepted before it. The block may hold ``west_ready`` low for up to eight cycles while the products ahead of it finish. The tile base has no effect on coordinates. It labels a tile: the value in force when a tile-end beat is accepted is shown on ``east_base`` for every beat of that tile's drain, so a configuration beat that follows the tile-end beat labels the next tile.

How the base moves between configuration beats depends on the release:

=========== ===================================================================================================
Release     Tile base after a tile-end beat is accepted
=========== ===================================================================================================
1.0         unchanged, so tiles with no configuration beat between them carry the same label
1.1 to 1.4  the label plus one, modulo 2^32, so such tiles are labelled base, base + 1, base + 2 and so on
1.5         the label plus one as in release 1.1 while ``hold_base`` is 0, unchanged as in release 1.0 while it is 1
=========== ===================================================================================================

Beats count in the order they are accepted. In release 1.1 a tile's label is therefore the ``tile_base`` of the last configuration beat accepted before its tile-end beat (0 if none since reset), plus one for each tile-end beat accepted between that configuration beat and this one. A configuration beat accepted after a tile-end beat replaces the stepped value, so the next tile carries exactly the configured label. The step wraps from 2^32 - 1 to 0. Reset sets the base to 0 in every release, so the first tile after reset is labelled 0 unless a configuration beat comes first, and the count starts again from 0 after a reset in the middle of a sequence.

In release 1.5 ``hold_base`` is written by every configuration beat, together with the other fields. It acts on every tile-end beat accepted after that configuration beat and never on one accepted before it. With ``hold_base = 1`` a tile-end beat leaves the base as it is, so every tile up to the next configuration beat carries the same label. When a later configuration beat writes ``hold_base = 0``, the step resumes from the base that this beat writes. Reset clears ``hold_base`` with the other fields, so tiles step again from 0 after a reset. Releases 1.0 to 1.4 ignore bit 33. Bits 34 to 127 of a configuration beat are reserved and must be written as 0, and firmware for releases 1.1 to 1.4 must write bit 33 as 0, since release 1.5 reads it.

A beat of type 2 is the tile-end marker. Its other fields are ignored. A beat of type 3 is accepted and has no effect.

Accumulation
------------

Each coordinate (row, column) has a signed 32-bit accumulator and a touched flag. Both are clear at reset and after the coordinate's row has been drained. In each product beat, the lanes that hold the same coordinate are summed first, exactly, into a merged sum of at most 19 bits. Each coordinate that occurs in the beat is then updated once, in beat order:

- with ``saturate = 1``, acc = clamp(acc + merged sum) to the range -2^31 to 2^31 - 1
- with ``saturate = 0``, acc = (acc + merged sum) mod 2^32, as a signed value

A coordinate is touched once any product beat of the tile has held it, even where its merged sum is zero. The order in which different coordinates are updated inside the block is free, because each coordinate's result depends only on the beats in order. Back-to-back beats on one coordinate, on both columns of one pair, or on one coordinate two beats apart all give the same result as the rule above.

Peak intake is one beat of eight products a cycle while no slice port gets more than one product a beat. On uniformly spread coordinates with ``west_valid`` held high, the block takes at least seven products a cycle on average, counted from the first to the last product beat of a tile. A product accepted at edge 0 is written into its SRAM at edge 11 or 12 when no other product waits ahead of it (of eight single products probed, the two to port 0 of slices 0 and 2 were written at edge 12), within the limit of 13 cycles. That is not seen at the ports, but the testbench measures it.

Drain
-----

After a tile-end marker is accepted, the block finishes every product ahead of it and then drains the tile. ``west_ready`` is low from the cycle after the marker's handshake until the tile's last beat has been shown, so the next tile's products cannot pass the marker. It rises again in the cycle after that beat.

Rows are sent in order from row 0 to the last row, each as one or more beats, with no idle cycle between the first beat of the tile and its last. A row has n touched pairs, where pair p holds columns 2p and 2p+1 and is touched when either column is. Its beats hold 1 + n slots, four to a beat, so it takes ceil((1 + n) / 4) beats:

- slot 0 of the first beat is the row's pair bitmap, with bit p set when pair p is touched
- the touched pairs follow in ascending pair order, one slot each, with column 2p in bits 31 to 0 and column 2p+1 in bits 63 to 32 of the slot
- an untouched column of a touched pair reads zero
- slots after the last pair in the last beat are zero

A row with no touched pair still sends its bitmap beat, so a tile takes at least as many beats as it has rows. Every beat of row r shows ``east_row = r``, ``east_row_last`` marks the row's last beat, and ``east_tile_last`` marks the last beat of the last row.

Without contention, when no product ahead of the marker waits in a slice port's queue and no configuration beat ahead of it waits for earlier products, the first beat of the tile is shown no later than cycle 20 after the marker's handshake edge. A tile with no products, and two markers back to back, each drain a full tile of bitmap beats.

Reset
-----

The block has one clock domain, so reset acts on all of it at once.

- ``west_ready`` is forced low by ``rst_n`` itself, without waiting for a clock edge, so no beat is taken at an edge that ``rst_n`` falls more than 300 ps ahead of. The integration notes ask the multiplier array to take the same reset.
- A low pulse of 100 ps or more on ``rst_n`` is a full reset, also one that holds no rising ``clk`` edge. In releases 1.0 to 1.5 only a pulse that holds a rising edge is one, and a shorter pulse lets ``west_ready`` and the east outputs open again at its release.
- While ``rst_n`` is low and for the cycles after release that the block needs to clear itself, ``east_valid`` is low and the east outputs are zero.
- Reset clears every touched flag, abandons any drain, empties every queue and restores the configuration reset values. Accumulated sums are lost.
- ``west_ready`` rises only after every slice has left reset. The first beat offered then is taken normally.

``scan_out`` shows no function in functional mode and may take any value.

Test mode
---------

With ``test_mode`` high, every register of the block is clocked by ``scan_clk`` and ``clk`` has no effect. ``clk`` must be stopped in test mode, and it may be held at either level. ``test_mode`` may change only while ``rst_n`` is low, because the clock select is not glitch-free. Every clock gate is open in test mode, so a register behind a gate takes its input at every ``scan_clk`` edge and the ports show no defined function, apart from the reset. After ``rst_n`` rises in test mode, ``west_ready`` rises after as many ``scan_clk`` edges as it takes ``clk`` edges in functional mode.

Slice ports
-----------

``acc_slice`` holds ``ROWS_PER_SLICE`` rows, the rows whose ``row[2:0]`` equals its index. It has two product ports. Port 0 owns the columns with ``col[3] = 0`` and port 1 those with ``col[3] = 1``. Every functional input and output of the slice is a flop at its edge. The clock, test and scan pins are not registered.

=================== ============== ====== ===============================================================
Port                Width          Dir    Meaning
=================== ============== ====== ===============================================================
``clk``             1              in     clock, ``clk`` in functional mode and ``scan_clk`` in shift
``rst_n``           1              in     synchronous reset, active low, from the top's reset register
``test_mode``       1              in     clock gate test enable
``scan_en``         1              in     scan shift enable
``scan_in``         4              in     scan chain inputs
``scan_out``        4              out    scan chain outputs
``prodN_valid``     1              in     port N carries a product or a marker this cycle
``prodN_marker``    1              in     the entry is the tile-end marker, other fields ignored
``prodN_row``       4 (3 at R = 8) in     local row, ``row[6:3]`` (``row[5:3]`` at R = 8)
``prodN_col``       6              in     column without its port bit, ``{col[6:4], col[2:0]}``
``prodN_value``     19             in     merged sum, two's complement
``cfg_saturate``    1              in     saturation mode, stable while products are in the slice
``drain_go``        1              in     send the head row
``drain_len``       5              out    beats of the head row
``drain_ready``     1              out    the head row can be sent back to back
``drain_idle``      1              out    no drain is in progress
``drain_valid``     1              out    a beat is shown
``drain_data``      256            out    the beat, zero while ``drain_valid`` is low
=================== ============== ====== ===============================================================

R is ``ROWS_PER_SLICE``. The product ports have no ready. A port delivers at most one entry a cycle, a product's coordinate appears at most once in one cycle across both ports, and the marker arrives on both ports after the products ahead of it.

The slice starts its drain in the cycle in which the marker stands in the last pipe stage (S2) of both ports, since every product ahead of it has then been written. ``drain_idle`` falls in the cycle after that and rises once every row has been read, every touched flag cleared and every beat sent. It is high after reset. The top sends no entry to a slice while its ``drain_idle`` is low, so a slice starts a drain only from idle.

Each bank is one two-port register file, whose read enable sets most of its power. A bank is read only for a product in the first pipe stage (S0) of its port, or by the drain. In any cycle in which ``drain_idle`` is high and neither product port has carried an entry in the four cycles before, no bank is read.

The head row is the lowest row of this drain not yet sent. ``drain_len`` and ``drain_ready`` are valid together. When ``drain_ready`` is high in cycle t, a ``drain_go`` sampled at any edge e of t+2 or later is served: beat j of the head row is shown in cycle e+2+j, with ``drain_valid`` high, for every beat of the row. ``drain_ready`` falls in cycle e+1, and ``drain_len`` belongs to the next row from cycle e+3. The top never sends a go while ``drain_ready`` is low, and never a second go to a slice within four cycles of the first.

``drain_len`` is zero while ``drain_idle`` is high. During a drain it is either zero, while the slice has not yet looked up the head row, or the number of beats of the head row, never another value.

The slice reads a row one word address a cycle, lowest first, and skips the addresses that hold no touched pair (word address w holds pairs 8w to 8w+7, one in each bank). It raises ``drain_ready`` for the head row once the row can no longer run dry, which is when N - 4 <= floor((P + N) / 4), where N is the number of the row's addresses still to read and P the number of its pairs already read. The first row of a drain is read from the cycle in which the drain starts, so its ``drain_ready`` rises in the cycle in which ``drain_idle`` falls if the rule holds before any read, and k cycles later if it takes k reads. A first row with five touched addresses or fewer is ready at once.

The tightest case is a head row whose touched pairs all sit in one bank at eight word addresses. Its reads take eight cycles, and the slice raises ``drain_ready`` no later than cycle 14 after the top's marker handshake when the marker reached the slice without contention.
