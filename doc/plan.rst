Sumbe-ACC plan
==============

Sumbe-ACC sums sparse INT8 products from a multiplier array into a 128 x 128 tile of INT32 accumulators, and sends the tile east as compacted rows when the array marks the tile's end. We build it as eight hardened accumulator slices (``acc_slice``) under a top (``sumbe_acc``) that sorts, merges, steers and drains. The kit is ASAP7, the clock is 850 MHz at SS (0.63 V, 100 C), and the block was planned at about 209,000 placed cells with 64 two-port SRAMs, closed to an automotive grade. It came out at 267,812 placed cells, and the planned size is corrected to about 268,000 from what synthesis and layout gave (see Budgets). What the block shows at its ports, and what a slice shows to the top, is specified in the Sumbe-ACC interface document, which these notes follow.

Names
-----

The sign-off limits and the constraints use these names.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels
     - ``acc_slice`` (eight copies), ``sumbe_acc`` (top)
   * - Clocks
     - ``clk`` (core, 1.176 ns), ``scan_clk`` (scan shift, 10 ns)
   * - Modes
     - ``func``, ``shift``
   * - Size parameter
     - ``ROWS_PER_SLICE``, 16 planned, 8 to 16 accepted
   * - Wrappers
     - ``acc_sram`` (SRAM), ``acc_clock_gate`` (clock gate), ``acc_clock_mux`` (clock mux), ``acc_reset_sync`` (reset synchronizer)

In ``shift`` the clock on a slice's ``clk`` pin is created as ``scan_clk``, so one clock table serves both levels.

Top pipeline
------------

We count cycles as the interface does. The west handshake is edge 0, and cycle n ends at edge n.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 1
     - West input register with a two-entry skid buffer, so ``west_ready`` comes from a flop
   * - 2 to 4
     - Bitonic sort of the eight lanes, two of the six compare-exchange stages a cycle
   * - 5
     - Merge of equal coordinates by a segmented sum (19-bit sums)
   * - 6
     - Crossbar into the 16 port FIFOs, bypassing a FIFO that is empty
   * - 7
     - FIFO head register at the spine
   * - 8
     - Spine register for the two far columns, and a pass-through register for the two near ones so that all slices see the same latency
   * - 9
     - Slice input register (S0), touched lookup and SRAM read address
   * - 10
     - SRAM data, forwarding mux, 32-bit add and optional saturation (S1)
   * - 11
     - Write register (S2), and the SRAM writes at edge 11

A product is therefore written 11 cycles after its handshake, against the specification's limit of 13, which leaves two cycles. The latency probe sends eight single products into an idle block and counts edges at the register files' write enables. Six were written at edge 11 and two at edge 12, the products to port 0 of slices 0 and 2, so one cycle is left at worst. We have not traced the extra cycle to its stage.

The sort key puts the port index first, {row[2:0], col[3], row[6:3], col[6:4], col[2:0]}, with invalid lanes last. Products for one port then sit in adjacent lanes, and after the merge a beat holds each coordinate at most once. Eight 16-bit products sum to at most 2^18 in magnitude, so merged sums are 19 bits.

Each port FIFO is four entries deep, counts the pop of the same cycle as free space, and takes up to three writes a cycle. A beat stays in the crossbar until all its products are written, and the sort and merge registers hold meanwhile through their clock gate enables.

A tile-end marker is written into all 16 FIFOs as a token behind the products ahead of it. At the marker's handshake the top sets a drain-pending flag, which holds ``west_ready`` low. The flag clears only after the tile's last east beat, once all slices show ``drain_idle``. The flag is needed because a slice still shows ``drain_idle`` from the previous tile until the marker reaches it, about 11 cycles later. The same handshake captures the tile base, a 32-bit label that is shown on ``east_base`` for all beats of that tile's drain. The base does not offset coordinates.

A configuration beat waits until the FIFOs and pipes are empty, then loads the tile base and the saturation mode. Saturation applies once per coordinate per beat, to the merged sum, in beat order, and the reference model follows the same rule.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Bits
   * - Slice
     - row[2:0]
   * - Local row
     - row[6:3] (row[5:3] at ``ROWS_PER_SLICE = 8``)
   * - Slice port and pipe
     - col[3], so port 0 owns banks 0 to 3 and port 1 banks 4 to 7
   * - Bank
     - col[3:1]
   * - Word address
     - {row[6:3], col[6:4]}, 128 words
   * - Lane in the word
     - col[0], the even column in bits 31 to 0

Each address belongs to one pipe, so no two pipes touch one word and forwarding stays inside a pipe. At ``ROWS_PER_SLICE = 8`` the macro is 64 x 64 and the tile is 64 rows by 128 columns.

Slice
-----

A slice holds two scatter-add pipes, eight ``fakeregfile_128x64`` macros behind ``acc_sram``, 16 x 64 touched flops and a drain engine.

- S0 reads and sets the word's touched bit, and compares its word address with S1 and S2.
- S1 forwards whole 64-bit words. Each 32-bit lane takes its half of the S2 word (distance 1), of a held copy of the word written in the last cycle (distance 2), of the SRAM data if the word was touched, or zero. The product is added in the lane that col[0] selects, and the other lane passes through.
- S2 writes the whole word with the mask tied high. On a first write the other lane is written as zero, so the touched bit stays true for both columns.
- The macro returns old data for a read and a write of one address at one edge, and the distance-2 forward covers that case.

The one-cycle loop is S2 word, forwarding mux, 32-bit add, saturation and back to S2. The read path into S1 shares the adder and is the tighter of the two (see Grade set-up).

The touched flops are control state with one clock gate a row. Reset clears all of them and opens all row gates to do so. The macros' contents are not relied on.

The drain engine starts reading its first row in the cycle that the marker is in S2 of both pipes, because no write is pending then. It reads a row as eight steps of eight banks, skips steps with no touched pair, and packs the bitmap and the touched pairs into a FIFO of 32 slots of 64 bits, which is bypassed when empty. It shows the beat count of its head row on ``drain_len`` and raises ``drain_ready`` two cycles ahead of the first go that it can serve back to back, which it knows from the row's count of touched steps and the reads already done. After a row is read its touched bits are cleared.

.. list-table:: Slice registers (estimate)
   :header-rows: 1
   :widths: 55 15 30

   * - Register
     - Bits
     - Note
   * - Product inputs (S0), two ports
     - 62
     - 31 bits a port
   * - S1, two pipes
     - about 70
     -
   * - S2 word and address, two pipes
     - about 150
     -
   * - Held copy of the last word written, two pipes
     - about 150
     - distance-2 forward
   * - Touched flags
     - 1,024
     - one clock gate a row
   * - Slot FIFO
     - 2,048
     - 32 x 64
   * - ``drain_data`` and ``drain_valid``
     - 257
     -
   * - Drain control, ``cfg_saturate``, ``rst_n``, ``drain_go``
     - about 60
     -
   * - Total
     - about 3,800
     - 3,961 at synthesis

Drain
-----

Rows leave in order 0 to 127 in the format that the interface gives, so the slices take turns in the order 0 to 7. The scheduler sits at the east end of the spine. The eight drain buses join along the spine in an OR chain with one register a column, because a slice drives zero when it has no turn. Slices 0 and 1 feed the east output register directly. The spine therefore carries one 257-bit drain path instead of eight.

A go that slice s samples at edge e puts beat j of its row at the east port in cycle e + 2 + D + j, where D is the number of registers from the slice to the port.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Column
     - Slices
     - D (cycles)
   * - 0 (east)
     - 0, 1
     - 1
   * - 1
     - 2, 3
     - 2
   * - 2
     - 4, 5
     - 3
   * - 3 (west)
     - 6, 7
     - 4

The scheduler keeps T, the cycle in which the next row's first beat must reach the port. It sends that row's go so that the slice samples it at e = T - 2 - D, then adds the row's ``drain_len`` to T. Each slice's ``drain_ready`` and ``drain_len`` reach the scheduler through one register, and each go reaches the slice from one register at the scheduler. These control paths are one cycle long across the spine. The longest, to slices 6 and 7, is about 465 um. On M6 (11.9 ohm and 0.18 fF a micrometre) that wire has about 0.2 ns of distributed RC delay unbuffered, well inside the 1.176 ns cycle.

The first round waits until all eight slices show ``drain_ready``, so that no later slice of the round can miss its turn. Later rounds find each slice ready, because a slice has at least eight cycles between its turns and its reads run ahead into the slot FIFO. Each of their goes waits only on its slice's registered ``drain_ready``.

The worst first row has its eight touched pairs in one bank. It takes eight reads on one read port and sends three beats, and pair 7 is in beat 2.

.. list-table:: Marker to first east beat, worst case
   :header-rows: 1
   :widths: 20 80

   * - Cycle or edge
     - Event
   * - cycle 11
     - Marker in S2 of both pipes, first read at edge 11
   * - edges 11 to 18
     - Eight reads of the one-bank row
   * - cycle 14
     - Slice shows ``drain_ready``, so a go at edge 16 or later is served
   * - cycle 15
     - Scheduler's input register holds all eight readies, and its go register is set at edge 15
   * - edge 16
     - Slice 0 samples ``drain_go``
   * - cycle 18
     - Beat 0 on slice 0's ``drain_data``
   * - cycle 19
     - Beat 0 at the east port (D = 1)
   * - cycle 20
     - Beat 2 on ``drain_data``, holding pair 7 from the read at edge 18

The first east beat comes in cycle 19 against the specification's limit of 20, whichever slice holds the slow row. The testbench's drain run (``+test=drain``) measured its slowest drain start without contention at edge 19 after the marker. When all first rows are ordinary, the slices show ``drain_ready`` in cycle 12 and the first beat comes in cycle 17. In the first round slice k is sampled at e = 19 + S - 2 - D, where S is the number of beats in rows 0 to k-1. Since S is at least k and D - 1 is at most k/2, e is at least 16 for each slice, so a slow row in a far slice is covered by the rows ahead of it. For a slow row in slice 7 the seven rows ahead take at least seven cycles against its three extra registers.

Throughput
----------

The sustained rate is counted over accumulation, from the first to the last product beat of a tile with ``west_valid`` held high. A drain is paced by the east port and is reported as its own figure, in cycles per tile. A dense tile (64 touched pairs in each row, 17 beats a row) drains in 128 x 17 = 2,176 cycles.

A port FIFO is served at one product a cycle, while a beat of eight uniform products brings each of the 16 ports 0.5 on average and sometimes three or four. A cycle model of the crossbar and FIFOs (200,000 beats of uniform coordinates) gives these rates.

.. list-table:: Products a cycle, uniform coordinates
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Writes a cycle into one FIFO
     - Depth 2
     - Depth 3
     - Depth 4
     - Depth 8
   * - 2
     -
     -
     - 6.83
     -
   * - 3
     - 6.12
     - 7.41
     - 7.77
     - 7.89
   * - 4
     -
     -
     - 7.84
     -

Three writes a cycle is the fewest that reaches the specification's 7. Four entries leave 0.77 of margin where three would leave 0.41, and real coordinates spread less evenly than the model's. The workload run of the testbench measured 7.813 products a cycle, and 1,864 cycles to drain its tile.

Clocks, reset and test
----------------------

- ``clk`` (1.176 ns) and ``scan_clk`` (10 ns) meet in one clock mux wrapper at the top, selected by ``test_mode``. The mux is built from two named kit cells (``INVx2`` and ``AO22x2``), which synthesis keeps. ``func`` and ``shift`` fix ``test_mode`` by case analysis, so only one clock propagates. The flow's own mode leaves ``test_mode`` free, so that its net to the clock gates gets buffered, and holds the mux's select pins instead. The two clocks are never active together.
- ``rst_n`` is asserted asynchronously and synchronized at the top by a two-flop synchronizer wrapper. The synchronized reset is registered and sent to each slice, which takes it into its input flop and uses it as a synchronous reset. The top's own logic takes the synchronizer's output ANDed with its registered copy, so a reset pulse across a single edge reaches it at that edge. Datapath flops have no reset.
- ``west_ready`` is the ready flop ANDed with ``rst_n`` and the synchronizer's output, so it falls as soon as reset is asserted and stays low until the synchronizer releases. It rises no earlier than the slices' reset ends. The path from ``rst_n`` to ``west_ready`` is bound to 300 ps in the constraints (Sumbe-ACC design review, DR-20). The east outputs are gated the same way by a second synchronizer beside them (Release 1.6 ECO below). In releases 1.0 to 1.5 both gates took ``rst_n`` alone.
- The functional slice ports (``prod*``, ``cfg_saturate``, ``drain_*``, ``rst_n``) are flops at the slice edge. ``scan_en`` and ``test_mode`` are buffered straight to their loads, and ``scan_in`` and ``scan_out`` are a chain's first input and last output.
- Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``acc_clock_gate``, with the test enable on ``test_mode``. They gate the touched rows, the port FIFOs, the slot FIFO and the sort stages.
- From release 1.2, each register file's ``rclk`` and ``wclk`` also come through a clock gate in ``acc_sram``, enabled by the bank's read and write enable, with ``test_mode`` holding both open (Release 1.2 ECO below). In releases 1.0 and 1.1 both pins take ``clk`` directly.
- ``scan_clk`` enters at the foot of the spine's channel and runs 85 um on M7 to ``scan_clock_buffer``, which drives the clock mux. From release 1.3 that buffer is a ``BUFx8``, whose small input pin keeps the port net's transition under 60 ps with the constraints' ``BUFx4`` driver (Release 1.3 ECO below).
- Full scan. Flops are swapped for ``SDFHx1_ASAP7_75t_R`` after the floorplan and stitched by location after the first global placement. Each slice has 4 chains and the top 8, which gives ``scan_in[39:0]`` and ``scan_out[39:0]``. The synchronizers' flops have an asynchronous clear, for which the kit has no scan flop, so they stay out of the chains and no chain ends on a first stage.

The slice's 3,961 scan flops form chains of 991, 991, 991 and 988 flops, and the top's 6,128 (the synchronizer flops stay plain, two until release 1.5 and four from release 1.6) form eight chains of 766. A load at 100 MHz takes 9.9 us.

After ``rst_n`` rises the reset needs two edges in the synchronizer, one in the top's reset register and one at each slice's input, so the slices leave reset at the fourth edge and ``west_ready`` can rise from the fifth. The clock must run during reset, since the slices see reset only through registers.

Grade set-up
------------

The grade set-up is written by a script from the installed kit at build time. It only adds derates and tightens limits, so the kit's decks apply unchanged. Derates that stack compose as products, never as sums: aging on top of OCV gives 1.05 x 1.05 = 1.1025 on every cell's late delay, and aging on top of the typical-view margin gives 1.10 x 1.05 = 1.155 over the register files' corner factor.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Cell delays, late
     - 1.1025 (1.05 for OCV times 1.05 for aging)
   * - Cell delays, early
     - 0.95
   * - Net delays, late and early
     - 1.05 and 0.95
   * - Corner factor from ``DFFHQNx1``, SS and FF
     - 1.585 and 0.673
   * - Macro delays on the typical view, late and early
     - 1.831 and 0.900 at SS, 1.155 and 0.606 at FF
   * - Macro setup and hold checks on the typical view
     - 1.831 at SS, 1.155 at FF
   * - Maximum transition, data and clock
     - 90 ps and 60 ps
   * - Maximum fanout
     - 20
   * - Clock uncertainty, setup and hold
     - 35 ps and 8 ps

The macro's Liberty has only a typical view. The grade set-up scales it to SS and FF by the ratio of the kit's ``DFFHQNx1`` clock-to-output delays against TT, taking the worst entry of the whole table for each corner: 1.585 at SS (the table runs from 1.414) and 0.673 at FF (up to 0.731). The typical-view margin of 10% and aging then multiply the late factor by 1.155, and the margin alone takes 10% off the early one, so the macro's delays are derated by 1.831 at SS and 0.606 at FF, and its setup and hold checks by 1.831 and 1.155. A factor that would make the macro faster than its typical view is held at 1, so the early derate at SS is 0.90 and the late derate at FF is 1.155. The worst entry is taken rather than the median because nothing tells at which slew and load the macro's own read path sits. All SRAM figures below are estimates because they rest on this scaled typical view.

.. list-table:: Macro timing after scaling
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Clock to read data (218 ps typical), late and early
     - 399 ps and 196 ps
     - 252 ps and 132 ps
   * - Setup and hold (50 ps typical)
     - 92 ps
     - 58 ps
   * - ``DFFHQNx1`` clock to output, early
     - 75 ps
     - 36 ps

The macro clock pins are taken from an earlier tap of the slice's tree. We planned that tap about 50 ps ahead of the flops, so that at SS a macro input needs 92 - 50 = 42 ps of hold, which the launching flop's 75 ps covers. The register files' clock pins are then the earliest sinks of the whole block, and with a 50 ps lead the skew through the hierarchy came to 100.1 ps against its 100 ps limit (runs/ record of the top sign-off). The tap is now aimed 25 ps ahead and lands 4 to 15 ps ahead, because the taps near the macros are coarse, and the flow's hold repair buffers the macro inputs that the smaller lead leaves short.

The read path into S1 is the tightest in the slice. From the flops' clock edge the data arrives at 397 - 50 = 347 ps at SS, which leaves 1,176 - 35 - 347 = 794 ps for the forwarding mux, the 32-bit add, saturation and the S2 setup. The loop from S2 has 1,176 - 35 - 87 = 1,054 ps for the same logic. At sign-off the read path is the slice's worst setup path, at +28.3 ps from bank 3 into ``u_pipe0.s2_word``, an estimate like every figure that rests on the macro's view.

Memories
--------

``fakeregfile_128x64`` is 8.36 x 33.6 um with all signal pins on its west edge on M4, and it blocks M1 to M4 over its body. It has a read port (``raddr_in``, ``ren_in``, ``rclk``, ``rdata_out``) and a write port (``waddr_in``, ``wen_in``, ``wclk``, ``wdata_in``, ``wmask_in``). With the mask tied high, 144 pins are live. The shipped model has other ports, so we write our own behind ``acc_sram``. At ``ROWS_PER_SLICE = 8`` the slice takes ``fakeregfile_64x64`` (8.36 x 28 um). The IR analysis counts 1.5 mW for each macro.

Floorplan
---------

Slice
~~~~~

The slice's area comes from its planned cells, the scan flops and the macros at 54% utilization. Utilization counts cells, taps and macros over the core, as sign-off does.

- Eight macros of 8.36 x 33.6 um take 2,247 um2.
- About 3,800 scan flops of 0.3645 um2 (``SDFHx1``) take 1,385 um2.
- The other 20,200 cells, at an assumed mean of 0.079 um2, take 1,591 um2.
- The total of 5,223 um2 at 54% needs a core of 9,672 um2, which is 124 x 78 um at the first aspect, and 128.2 x 75.1 um at the aspect that puts the top at 2.5:1 (see Top).

The macro row sets the least width. The macros form four facing pairs along the south edge, each an MY macro and an R0 macro with their pin edges facing across a 10 um channel, 2 x 8.36 + 10 = 26.7 um a pair. Two pairs stand back to back in each half, and a 128.3 - 4 x 26.8 = 21.2 um gap between the halves holds the drain engine's read wiring. Banks 0 to 3 and pipe 0 are in the west half, banks 4 to 7 and pipe 1 in the east half, and the touched flops and the drain engine sit between them above the gap. The rows above the macros are 75.1 - 33.6 = 41.5 um tall.

A pair's channel carries 2 x 144 live pins north to the logic. M3 and M5 give 27.8 + 20.8 = 48.6 vertical tracks a micrometre, so 10 um holds 486 tracks and the pins take 59% of them. The channel rows are under 14 um long, but the kit's endcap at each row end is its tap cell, so every channel row has its tap and the channels hold the pins' logic. Sign-off's tap check found no cell farther than 12.4 um from a tap (limit 30 um).

The router must reach the pins on M4 from the channel. Each macro is therefore placed so that no M5 track crosses its pin column, an M5 obstruction covers the pin column and the open strip beside it, and each R0 macro sits one M4 track higher than its MY partner so that facing pins never share a track (run record Slice macro pin columns).

The mean logic cell is the weakest number here. ASAP7 cells without the xp sizes, which the flow bars, run from 0.044 um2 (``INVx1``) through 0.087 um2 (``NAND2x1``) to 0.175 um2 (``AO222x2``). Each 0.01 um2 on the mean adds 374 um2 at 54%, or 3 um of height. At 0.11 um2 the slice needs 10,840 um2, which at the top's 2.5:1 is 129 x 84 um. The outline is therefore set from the synthesized cell area, not from the planned count.

The first synthesis gave 17,427 cells, of which 16,749 are logic cells and 3,961 registers. The outline script takes their area with every flop counted as a scan flop, adds the macros and divides by 0.54 at the planned aspect. At the first aspect of 124 by 78 um that gave a core of 123.98 x 77.76 um and a die of 128.30 x 82.08 um. The top then came to 2.37:1 with its 60 um spine, so the slice was made wider and lower at the same utilization. Its synthesized area (2,930.6 um2 of cells with every flop as a scan flop, and 2,247.2 um2 of macros) now gives a core of 128.30 x 75.06 um at 53.8% and a die of 132.62 x 79.38 um (10,528 um2, within the goal of 10,600 um2), with 21.2 um between the halves and 41.5 um of rows above the macros. The wider north edge also gives the pins more room.

All ports sit on the north edge on M5, in three groups.

.. list-table:: Slice pins, north edge
   :header-rows: 1
   :widths: 40 15 45

   * - Group
     - Pins
     - Place
   * - ``prod0_*``
     - 31
     - west part
   * - ``drain_*``
     - 265
     - middle
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``cfg_saturate``, ``scan_in``, ``scan_out``
     - 13
     - beside the drain group
   * - ``prod1_*``
     - 31
     - east part
   * - Total
     - 340
     - 32.6 um at one pin on alternate M5 tracks (0.096 um), 26% of the edge

Top
~~~

The top's outline is set by the slices. Two rows of four slices stand about a horizontal spine, with 10 um channels between the columns. The core is the slice array itself, so no short row is left beside it, and the die edge is 16 rows (4.32 um) from the core on every side.

- The width is 4 x 132.62 + 3 x 10 = 560.5 um of core and 569.16 um of die.
- The height is 2 x 79.38 + 60 = 218.76 um of core, 218.97 um in whole rows, and 227.61 um of die.

The die is 569.16 x 227.61 um (129,546 um2), 2.50:1 as the specification asks, and within the goal of 130,000 um2. The plan's 534 x 210 um assumed 124 x 78 um slices and a 45 um spine. We raised the spine from 45 to 60 um after the front end's wiring overflowed in detailed routing (run record Top spine height), which took the die of 128.30 x 82.08 um slices to 551.88 x 233.01 um, 2.37:1. With the slices at the same area but wider and lower, the 60 um spine gives 2.5:1 again. For a slice of area A at a 60 um spine, 4w + 38.64 = 2.5 (2h + 68.64) with wh = A, and A = 10,528 um2 gives about 132.6 x 79.4 um.

The upper row is mirrored (MX) so that its ports face the spine. Slices 0 and 1 take the east column and slices 6 and 7 the west column, so the first drained rows have the shortest path out.

The spine height comes from the wires that run along it. At the east end of the front end (x = 267 um) these cross: 8 product ports of 31 bits for slices 0 to 3 (248), the drain path from column 2 (257), the drain control of slices 4 to 7 (32), the resets and ``cfg_saturate`` of slices 0 to 3 (8) and their scan chains (32), about 580 wires. M4 and M6 give 20.8 + 15.6 = 36.5 horizontal tracks a micrometre, so the planned 45 um held 1,640 tracks, of which the through wires took 35%. The 60 um spine holds 2,190 tracks, and the through wires take 26%, which leaves the rest to the front end's wiring and the grid. Above the slices the top can route only vertically on M7, so all horizontal wiring stays in the spine.

The input register, sort, merge, crossbar and FIFOs take the west 65% of the spine, a region of 359.0 x 60.2 um (21,612 um2). The plan gave them the west half, with an estimate of 4,090 um2 of flops and muxes at 34% there. The crossbar with its sixteen port FIFOs came out at about 31,500 cells at synthesis, and the front end overflowed global routing in the west half of a 45 um spine (run record Top channels and front-end region). In top run 9 the cells placed in the region come to 7,600 um2, 36% of it, counted from the routed DEF. Spine registers and the drain OR stages sit at each column, and the scheduler and the east output register at the east edge.

The 10 um column channels carry the top's grid between the slices and stay below the specification's 12 um. They have no rows, because the slices' row halo (5.2 um) cuts every row across them. The channels then carry wires only, and no row too short for a tap is left. Hard blockages over channel rows were tried first and failed in detailed placement, because the endcaps at the row ends lay under them.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 25 35 10 30

   * - Edge
     - Ports
     - Pins
     - Use of the edge
   * - West, at the spine
     - ``west_*``, ``rst_n``, 44 scan ports
     - 297
     - M4 and M6, 1,026 slots at one pin on alternate tracks within 2 um of the slice corners, 29%
   * - East, at the spine
     - ``east_*``, 36 scan ports
     - 334
     - M4 and M6, 33%
   * - South, at the centre channel
     - ``clk``, ``scan_clk``, ``test_mode``, ``scan_en``
     - 4
     - M7, and M5 for ``scan_en``

``rst_n`` enters beside the west port because the synchronizer's output gates ``west_ready``, and that path is kept short. Each scan port sits at the end of the spine nearer the cells on its net. The clock and mode pins enter at the south edge at the foot of the centre channel, and the clock mux sits in the spine just above that channel, at the middle of the block. In the clean sign-off build the slices' clock pins see the clock 339 to 353 ps after the block's clock pin, and their flops 535 to 548 ps after it, by the tree step's estimate at SS.

Layers and grid
~~~~~~~~~~~~~~~

Layers are M1 to M6 in the slice and M1 to M7 at the top, and M8 and M9 carry power. The slice grid has M1 and M2 rails with M5 straps and 0.576 um M6 straps at a pitch of 5.4 um, and its supply pins are its M6 straps. The top grid adds M7 straps over the slices and an M8 and M9 mesh, all at a pitch of 5.4 um, and its supply pins are its M9 straps, where the chip grid lands. Both the pitch of the top's straps and the width of the slice's M6 straps come from the top's drop analysis, which draws each slice's current from the middle of each of its M6 straps (runs/ record of the top sign-off). Clock trunks, which are all clock nets above the leaf buffers, run on M5 and M6 in the slice and on M6 and M7 at the top, and go lower only for pin access.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Slice
     - Top
     - Block
   * - Cells (planned)
     - 24,000
     - 17,000
     - 209,000
   * - Cells at synthesis
     - 17,302
     - 43,956
     - 182,372
   * - Placed cells (corrected plan)
     - 25,200
     - 66,400
     - 268,000
   * - Placed cells (clean sign-off build)
     - 25,171
     - 66,444
     - 267,812
   * - Planned size in the sign-off limits
     - 48,000
     - 34,000
     -
   * - Static IR drop
     - 0.8% (5.6 mV)
     - 1.2% (8.4 mV)
     - 2% (14 mV)
   * - Clock insertion
     - 300 ps
     - 295 ps to the slice pins
     - 595 ps
   * - Clock skew
     - 50 ps
     - 50 ps between levels
     - 100 ps
   * - SLVT share
     - 28% (6,720 cells)
     - 28% (8,400 cells at 30,000)
     -
   * - Measured insertion and skew (clean sign-off build, SS)
     - flops at 140 to 167 ps after the slice's clock pin
     - slice clock pins at 339 to 353 ps
     - 560.2 ps at most, 60.1 ps skew (flat)

The levels' drops add, because the top feeds each slice at its M6 straps and the slice's drop starts there. The specification's 2% is therefore split as 0.8% in the slice and 1.2% at the top, in millivolts of the 0.7 V typical supply at which the drop is judged. Each slice's macros draw 8 x 1.5 = 12 mW, and the logic's share comes from the workload run.

Clock insertion adds in the same way, 300 ps from a slice's clock pin to its flops and 295 ps from the block's clock pin to the slice pins. Top registers are balanced to the slice flops (about 595 ps), not to the slice pins. Skew is 50 ps inside a slice and 50 ps between levels. That second share has a fixed sign for the top registers that capture from a slice (the OR stages and the scheduler's inputs), which are clocked 0 to 40 ps ahead of the slice flops, because their wires are only 10 to 30 um long and would otherwise need hold buffers on 2,048 bits. The top registers that launch into a slice take hold buffers instead (Sumbe-ACC design review, DR-19).

We count the SLVT share at each level with a short script, since sign-off does not measure it. The read path and the loop need about 600 cells a pipe, 5% of a slice, so most of the 28% is left to repair.

The sizes came out larger than planned, and the plan's size is corrected here from what synthesis and layout gave. The specification's counts are estimates, and size is no sign-off condition.

The corrected size counts the synthesized cells and adds what the layout needs for the limits, from the cell accounting on the clean sign-off build (runs/ record Cells added by the layout). Two groups that no limit asks for are no longer built: the timing-driven placer's own buffers, which also pushed about 4,000 top buffers into the spine's end bands, and repair against crosstalk after global routing.

- Slice: 17,302 synthesized cells, of which 3,961 registers and 1,798 inverters behind QN-only scan flops. Of these, 15,933 stay through layout, which adds 516 tie cells (512 on the register files' write masks), 339 port buffers, 342 clock cells, 3,393 buffers for slew, capacitance and the fanout limit of 20, 3,214 cells of setup repair and 1,434 hold buffers. That comes to 25,171, so we plan 25,200, 1.46 times the synthesized count.
- Top: 43,956 synthesized cells, of which 6,130 registers, 4,919 inverters behind QN-only flops and about 31,500 cells in the crossbar and its sixteen port FIFOs. Of these, 40,575 stay through layout, which adds 10 tie cells, 610 port buffers, 912 clock cells, 9,084 buffers for slew, capacitance and fanout, 12,000 cells of setup repair and 3,253 hold buffers. Most of the repair serves the 90 ps slew limit and setup on the spine's long wires. That comes to 66,444, so we plan 66,400, 1.51 times the synthesized count.
- Block: 8 x 25,200 + 66,400 = 268,000 placed cells, against the specification's estimate of 209,000. The gap is the top's crossbar (the estimate gave the whole top 17,000 cells) and the buffers that the slew limit and setup need along a 569 um spine.

``ROWS_PER_SLICE`` stays at 16, because the first synthesis came to 183,348 cells, below the specification's 209,000, and a smaller value would halve the tile and shrink every macro only to reach a number.

Mutants that survive
--------------------

Sign-off draws 30 mutants over all modules and 20 in control logic at each level, and the benches must catch 85% of the first draw and 70% of the second. Six mutants survived the last sign-off runs, since no functional run shows them at the block's ports. One more survivor, a touched flag of slice 4 that is never set, showed a gap in the bench, and the drain run now drains a tile that touches every coordinate once.

Four of the six change something that the Sumbe-ACC interface now states (sections Slice ports and Test mode), and a check of each rule catches them. The slice's rules are checked at its ports and at its register files' pins, in every slice of the top. The design's own bench may not reach inside the block, so these checks are bound into the slice and its register files in an extra bench of the slice, which runs the workload, drain, tiles, reset and random runs. Sign-off counts an extra bench everywhere but at a release, where the three slice mutants that only it catches count as survivors again. Moving the checkers into the design's own bench was tried, and sign-off's design check refused it, since that bench may not reach inside the design (runs/ record Slice checkers in the counted bench). The top's survivor is caught by the design's own bench, in its test-mode run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - Slice, a register file's read enable stuck at 1 (``g_bank[7]``)
     - Caught. A bank may be read only for a product in S0 or by the drain. The read probe on each register file's read enable fails a few cycles into the first reset.
   * - Slice, ``head_read | head_on_reader`` stuck at 1 in ``head_known``
     - Caught. While the reader lags behind the head row, ``drain_len`` shows a length kept for another row, where it must be zero or the head row's length. The slice check compares every ``drain_len`` shown for a row with the beats the row sends.
   * - Slice, ``step_needed[4]`` stuck at 1 in ``steps_left``
     - Caught. A first row at five word addresses without word 4 must be ready as the drain starts, and the mutant makes it a cycle late. The slice check predicts the first row's ready cycle from the entries the slice took, and the drain run now drains first rows at five word addresses.
   * - Slice, ``~active`` stuck at 1 in ``start``
     - Survives. It matters only if a marker arrives during a drain, and the top sends a slice no entry while its ``drain_idle`` is low. The slice check confirms that rule at every slice, so no legal stimulus shows the mutant.
   * - Slice, ``active`` stuck at 1 in ``finish``
     - Survives. ``head_finished`` is set only by a go, which the top sends only while ``drain_ready`` is high, and ready needs an active drain. The slice check confirms the go rule at every slice.
   * - Top, the clock mux's inverter input stuck at 0
     - Caught. The select then passes ``clk`` too, so with ``clk`` held high in test mode the block sees no ``scan_clk`` edge. The test-mode run resets the block from ``scan_clk`` with ``clk`` held low and then high, and fails when ``west_ready`` rises after another number of edges than in functional mode (one against five with this mutant).

The figures before are those of the last sign-off runs. The mutant check was then run again at each level with ``--only mutants`` on 592b631, and drew the same mutants.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Draw
     - Before
     - After
   * - Slice
     - all modules
     - 27 of 30 (90%)
     - 30 of 30 (100%), 27 by the design's own bench
   * - Slice
     - control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - Top
     - all modules
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - Top
     - control logic
     - 20 of 20 (100%)
     - 20 of 20 (100%)

RTL freeze
----------

The RTL is frozen at the commit that builds the clock mux from two named kit cells (5055b99, 2026-12-20). From then on an RTL change needs a reason from a report, a review or a failing test. One change has followed, for a report: the top's sign-off run could not read the port queues' entry array, written under four clock gates, as anything but a memory, so each entry became a register of its own (1369b5b). The logic is unchanged.

Release 1.1 ECO
---------------

Release 1.1 changes one rule. The tile base advances by one, modulo 2^32, after each tile-end marker, so tiles with no configuration beat between them get consecutive labels (Sumbe-ACC interface, West beats). A configuration beat still sets the base, and the reset value stays 0. Release 1.0 is signed off, so the change comes as an ECO on its routed top. The RTL, constraints and scripts of release 1.0 stay as they are, and ``make`` still rebuilds its databases unchanged.

Logic
~~~~~

The change lives in ``acc_config`` alone, and the slices do not change. No register is added. Only the next-state logic of the 32 ``tile_base_q`` registers changes:

- a configuration beat written in this cycle (``config_write``) loads ``tile_base`` from the beat, as before
- otherwise a marker leaving the crossbar (``marker_written``) loads ``tile_base_q + 1``
- otherwise the base holds

The label register takes ``tile_base_q`` at the same edge as the step, so a tile gets the base in force when its marker was accepted and the next tile gets one more. A configuration beat waits until the port queues and the slice pipes are empty, so it is written only after every marker ahead of it, and its value replaces the step. ``config_write`` and ``marker_written`` are never high in one cycle, because both decode the crossbar's one beat-type register, which holds either a configuration beat or a marker. The configuration beat wins in the logic anyway, and no legal stimulus can tell the order of the two branches apart.

The step is ``tile_base_q`` plus one with the carry looked ahead over eight groups of four bits. The first patch wrote a plain ``+ 1``, which synthesis built as a ripple chain 30 gates deep, and in the first ECO trial the path through it still missed the cycle by 330 ps after repair. The carry is checked against ``tile_base_q + 1`` for every pattern of ones ending at each bit and 40,000 random bases, besides the bench's new run.

The RTL change, the bench's new run (``+test=tile_labels``) and the reference model's rule are patches in ``eco/``. The run checks labels with no configuration beat between tiles, a configuration beat inside a tile and right after a marker, back-to-back markers, the wrap from 2^32 - 1 to 0, three resets in mid-sequence (between tiles, during a drain and after a configuration beat), and a marker offered during reset and taken in the first cycle after it. The build applies them to a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/`` under ``build/sumbe_acc_eco/src``, and the ECO's sign-off reads that copy.

ECO stage
~~~~~~~~~

The stage starts from the top's final database of release 1.0 and keeps the slices' databases and views of that build.

1. The patched RTL is synthesized with release 1.0's synthesis settings. Its netlist is the reference for the ECO.
2. A script takes the fan-in cone of each ``tile_base_q`` D pin in the new netlist, back to registers and ports, and matches it against the routed database. A cone cell whose function and inputs equal those of an existing cell is not copied, and buffers on either side are seen through. The rest is new logic.
3. In the routed database the new cells are created, the D pins are moved to the new cone, and every gate that then drives nothing is removed.
4. A new cell that drives a D pin starts where the pin's old driver stood, and the others start at the mean of the placed pins on their nets. Every start cell is locked while the router's edit session legalizes the new cells, taking out fill only where a new cell needs room, and routes the nets that changed, globally and in detail.
5. Slew, setup and hold are repaired on the extracted routes, the nets that the repair touched are routed again, and fill, the final report, extraction and the GDS merge follow as in the main flow. Hold is repaired only where it fails. A margin of zero or more would pad every narrow hold endpoint of the whole top (294 in the first trial, 230 buffers), which release 1.0 already signed off.

The ECO's own targets are at most 300 cells added, no start cell moved and no register added. The first two are the sign-off figures ``cells_added`` and ``cells_moved``, repair buffers included, and stand as goals in the ECO's configuration. For the third, a goal holds the patched RTL's synthesized registers to release 1.0's 6,130, and the frozen clock tree, whose sinks sign-off compares with the start, fails on any flop that the layout adds. In the release 1.1 sign-off run the ECO added 248 cells (129 from the cone and 119 repair buffers), removed 87, moved none, and met setup by 29.9 ps and hold by 10.0 ps (runs/ record Release 1.1 ECO). Sign-off runs on its own configuration, which holds the locked limits of ``sumbe_acc``, proves the ECO'd netlist equal to the new netlist, and compares the result with release 1.0's routed top: ports, pins, pin order, outline, the clock tree and placement, with the removed gates listed as exceptions.

Release 1.2 ECO
---------------

Release 1.2 gates the register files' clocks. Each register file's Liberty view charges 1.345 pJ on every edge of each clock pin, whether or not the port is used, so the 16 clock pins of a slice draw 36.6 mW of the slice's 52.46 mW in the sustained workload, while a bank is read on about one cycle in ten and written on one in fifteen (runs/ record Power of release 1.1). A gate on each pin leaves the pins about 3.0 mW, so we expect about 18.9 mW a slice and 168 mW for the block, against goals of 30 mW and 260 mW. The fixed 1.5 mW that the analysis adds for each register file (12 mW a slice) stays. All these figures are estimates, because they rest on the register files' typical-only view.

Logic
~~~~~

``acc_sram`` takes ``test_mode`` and puts an ``acc_clock_gate`` in front of each clock pin of its macro: ``rclk`` is enabled by the bank's ``read_enable`` and ``wclk`` by its ``write_enable``, and ``test_mode`` holds both gates open. ``acc_slice`` passes its ``test_mode`` to every bank. Nothing else changes. The macro holds ``rdata_out`` while ``ren_in`` is low, so a read gate that is closed changes no output, and function at the slice's ports is unchanged. The enables are the same nets as the macro's ``ren_in`` and ``wen_in``. The read enable is combinational from the pipes' and the drain's stage registers and settles late in the cycle.

The RTL change is ``eco/acc_sram_gate.patch`` and the gate tests are ``eco/gate_bench.patch``. Release 1.2's source copy under ``build/acc_slice_gated/src`` takes release 1.1's two patches and then these two, while release 1.1's copy keeps its own two, because the gated ``acc_sram`` under release 1.0's slice views would fail the top's level check.

ECO stage
~~~~~~~~~

The stage starts from the slice's final database of release 1.0.

1. The patched slice is synthesized with release 1.0's settings. Its netlist is the reference that sign-off proves the result equal to, and names the 16 gates. A script lists each gate with the macro clock pin that it drives and the macro pin that shares its enable.
2. In the routed database each gate is created under its netlist name and placed beside the register file's own clock buffer from the tree step, which it drives. Its enable is the net on the macro's ``ren_in`` or ``wen_in``, and its test enable the nearest copy of ``test_mode`` that the slice's other gates use.
3. The gate stands in for the tree cell that fed that clock buffer, so the macro pin keeps about its release 1.0 arrival. Where that cell fed the register file alone (the pad buffers of banks 0, 1 and 5), the gates take its input net, which already reaches them, and the cell is removed. Where it also feeds other cells it stays, and a twin of it (``BUFx6f``) at its own site, on the same input net, drives the register file's two gates. The tap nets above keep their length, so every clock pin stays under 60 ps. Their loads do change, since a pad's input net takes two gate clock pins in place of the pad's and a tree cell loses the register file's buffers. That moves the flops under those cells by a few picoseconds, and the slice's worst hold at FF fell from +9.4 to +4.2 ps (run record Slice hold in release 1.2). Hanging the gates on the tap nets directly, as a first layout did, stretched those nets to 140 um and took 17 clock pins over 60 ps (Sumbe-ACC design review, DR-31).
4. The gate checks its enable earlier than the macro pin takes ``ren_in``, by one stage of the tree less the twin buffer where there is one, and the read enable settles late. The RVT gate's setup at SS is 63 ps against the SLVT gate's 36 ps, so the layout uses ``ICGx1_ASAP7_75t_SL``. With the RVT gate and no twin buffers, the enables of seven banks missed by up to 28 ps, and repair took 410 cells to reach -2 ps (DR-32).
5. The clock trunks are found again, since the gates change which nets lie above the leaf buffers, and keep M5 and M6. The write masks' tie nets are held as they are. Every start cell is locked while the router's edit session legalizes the new cells and routes the changed nets. Slew, setup and hold are repaired on the extracted routes, hold only where it fails, and fill, the final report, extraction and the GDS merge follow as in the main flow.

The slice's abstract must equal release 1.0's line for line, which the view step checks, so the top's database does not change. The top of release 1.2 is release 1.1's routed top, unchanged, with its GDS merged again over the gated slice and its timing views written again over the gated slice's.

The ECO's own targets are at most 150 cells added, no start cell moved, no register added and at most 30 mW for the slice, and at most 260 mW for the block. Each is a goal in the sign-off configurations ``acc_slice_gated`` and ``sumbe_acc_gated``.

Release 1.3 ECO
---------------

Release 1.3 brings the one clock pin of releases 1.0 to 1.2 that is over 60 ps under the limit. The ``scan_clk`` port net reads 61.0 ps at ``scan_clock_buffer/A`` at SS in shift. Its 85 um of M7 carry 9.9 fF, and the ``BUFx12f`` that the top's tree step placed there adds 2.26 fF of input pin, although it drives only the clock mux. A ``BUFx8`` SLVT has 0.85 fF of input pin and reaches the mux 2.3 ps after the old cell at SS, which brings the pin to 54.9 ps.

The change is an edit of release 1.1's routed top, which release 1.2 keeps, over release 1.2's gated slice. It changes no logic, so release 1.1's patched RTL stays the reference that sign-off proves the netlist equal to.

1. The buffer is sized down in place. It is narrower than the old cell and keeps its origin.
2. The router's edit session routes the port net and the buffer's output net to the new pins, with every other cell locked. Setup and hold are repaired on the extracted routes. Slew repair is left out, because its quicker extraction reads one net of release 1.1, which sign-off passed, within a picosecond of the 90 ps limit and would split it.
3. Fill, the final report, extraction and the GDS merge with the gated slice follow as in the main flow, and the top's views are written over the gated slice's.

The ECO's own targets are at most 2 cells added, no start cell moved, 6,130 registers and at most 260 mW, goals in the sign-off configuration ``sumbe_acc_scan_clock``, whose frozen table lists the resized buffer as the one change to the clock tree.


Release 1.4 ECO
---------------

Release 1.4 adds spare-cell groups to release 1.2's routed gated slice and to release 1.3's routed top, so that a later release can take a fix by a change in metal and vias alone. Nothing of releases 1.0 to 1.3 changes. Each level has a scripted stage on its final database (``scripts/spare.mk``, ``flow/spare.tcl``); the top's stage reads the spare slice's views, and its GDS merges the spare slice.

Group mix
~~~~~~~~~

Every group holds the same fifteen cells. The mix is chosen to build a few gates of control logic and one or two register bits:

- two ``SDFHx1`` scan flops, the design's own flop, so that a flop used later can also join a chain by metal;
- an ``XNOR2x2`` for a compare or a parity bit. The ``XNOR2x1`` and ``XOR2x1`` have pins on M2, which the held wires of a routed layout shut in (see Routing below); the ``x2`` has none;
- an ``AOI22x1`` and an ``OAI22x1`` for two-level and-or logic, an ``AO22x1`` as a two-input mux with its selects;
- a ``BUFx4`` of medium strength, to drive a long new wire or split a load;
- two ``NAND2x1``, two ``NOR2x1`` and two ``INVx2`` for enables, qualifiers and polarity;
- a ``TIELOx1`` and a ``TIEHIx1``.

The flops' D, SI and SE, the inverters', buffer's, XNOR's and AO22's inputs hang on the group's ``TIELO`` (15 loads); the NAND, NOR, AOI22 and OAI22 inputs on its ``TIEHI`` (16 loads). Both stay under the fanout limit of 20 and leave four loads each for a later change. Outputs are open. Groups beside timing-critical control logic take SLVT versions of the gates and the buffer, because a threshold cannot be changed by metal: an RVT ``AO22x1`` put into the west handshake (+56.2 ps at SS) would miss by about 21 ps with the late derate, where an SLVT one passes. Flops and tie cells stay RVT in every group.

Each spare flop takes its clock from a leaf net of the tree, so that sign-off and the flat timing check see no unclocked register and a later change finds the flop on a balanced clock. A leaf may take one spare flop, and only if it has at most 15 loads (the limit is 20), every load's clock transition is at or under 45 ps at SS (the project's clock-pin limit is 60 ps), the paths its registers capture have hold slack to give and those they launch setup slack (slice: 8 and 10 ps, top: 12 and 15 ps, a little over each level's worst in the edit session: 4.8 and 5.7 ps, 10.1 and 13.3 ps), it lies within 40 um (slice) or 45 um (top) of the flop, and its latest clock arrival, plus 0.3 ps for each micrometre to the flop, stays under the level's latest register arrival, so that no spare flop sets the insertion delay or the skew. An ungated leaf within 10 um is taken first. The first trial at the top, with no bound on the distance, hung flops up to 62 um from their leaves, took 4.3 ps of setup and reached 66 ps at a spare clock pin. Without the arrival bound, a slice flop 21 um from its leaf made the whole leaf 7 ps later and raised the insertion through the hierarchy by 9.5 ps. The slice's ungated leaves all carry 17 to 20 loads, so every slice spare flop sits on a leaf behind a clock gate of the touched rows or the slot FIFOs; the integration notes name the gate of each.

Grid and counts
~~~~~~~~~~~~~~~

The target is that every placed standard cell lies within 30 um (slice) or 40 um (top), Manhattan, of the middle of a complete group. ``scripts/spare_plan.py`` reads the grid from ``flow/LEVEL/spare_groups.txt``, puts each group into the fill nearest its anchor, and, where the grid's groups, moved to where they fit, still leave a cell out of reach, adds a group beside that cell (at most four).

Slice (132.6 x 79.4 um). The rows above the macros are 41.5 um tall (y = 35.8 to 77.2 um) and run the whole core; the four macro channels (10 um) and the gap between the halves (21 um) hold cells from the core's south edge up to the macros' tops.

- Channels and gap: one group each. A group at mid-height of a 34 um channel, 5 um from its sides, reaches 17 + 5 = 22 um, well inside 30. The four channels hold the bank enables beside each macro pair's pins, so their groups are SLVT. The channels of banks 2 and 3 and of banks 4 and 5 have no room for a whole group in their middle: every run of fill there is crossed by held M2 where a flop would go. Banks 2 and 3 take their group at the channel's south end (y = 8 um); banks 4 and 5 take theirs beside their enables (y = 29 um) and an RVT group at the south end.
- Rows above the macros: one line at y = 60 um, 17 um below the north edge, whose groups 18.3 um apart leave 9.2 + 17.2 = 26.4 um to the north corners between them. Seven groups.
- The grid gives 13 groups. Moved to where they fit (up to 9 um from their anchors in the dense west rows), they left the tops of two channels and one north-edge corner 31 to 32 um out; the plan added a group near each (f0 to f2). 16 groups, 240 cells (0.95% of 25,195), every cell within 29.6 um.

Top (569.2 x 227.6 um). Every standard cell of the top stands in the 60 um spine (y = 83.7 to 143.9 um); the channels between the slices have no rows.

- Two lines of groups 10 um inside the spine's edges (y = 93.7 and 133.9 um). A line's groups 55.3 um apart leave 27.7 + 10 = 37.7 um to the spine's edge midway between them; in the spine's middle a cell is 20 um from both lines, and the other line's group, offset by half a step, is 13.8 um away along it, 33.8 in all. Line a has eleven groups from end to end, line b ten between them and one at each end, so the spine's corners are 3 + 10 um from a group.
- The spine's east end holds the east port buffers and no register within 40 um of its corners, so a group there would hang its flops on leaves 40 to 60 um away. Its two groups stand in from the corners, at (540, 100) and (548, 127) um, which leaves the corner buffers 39.0 um from a group.
- Control logic gets groups of its own at the middle of its cells: SLVT at the west handshake (``u_west_in``), the sort-to-merge handshake (``u_merge``), the configuration (``u_config``) and the drain scheduler (``u_drain_sched``); RVT at the drain collector's column joins (``u_join1`` to ``u_join3``) and the east output register (``u_east_out``).
- 31 groups, 465 cells (0.70% of 66,605). The front end has room for each group near its anchor; only the column 2 join's group (``u_join2``) went farther, 11.8 um north to y = 133.5 um, at the spine's upper line. The largest distance is 39.0 um, at the east end's corner buffers.

Routing
~~~~~~~

Only the fill under a group goes; no start cell moves. The router's edit session routes the new tie nets and the leaves that took a flop while every other net of the start is held: its wires are copied as special wires, which the router keeps, and are given back after the route. A first trial with nothing held moved the wires of 39 neighbouring nets of the slice. Held wires also shut pins in: trials left shorts and spacing faults at spare flops, whose own M2 spans four of a row's six tracks, and at ``XNOR2x1``. The plan therefore keeps a spare off held M1, keeps the flops' M2 and its line ends clear of held M2 on the same and the next tracks, and keeps one free M2 track over every pin to be wired. With that, both routes closed with no violation and changed exactly the leaves that took a flop (32 in the slice, 62 at the top).

Sign-off
~~~~~~~~

Each level has a configuration of its own (``acc_slice_spare``, ``sumbe_acc_spare``) with the level's locked limits and a frozen table on its start that keeps ports, pins, pin order, outline, placement, the clock tree and logic, with ``spare_*`` excepted and the reason given. The goals are the planned cell count (240 and 465), no start cell moved, nets rerouted at most the leaves that took a flop and the new tie nets (64 and 124), the registers as before (3,961 and 6,130), and power at most 30 and 260 mW. The slice's abstract must equal release 1.2's line for line, so the top takes the spare slice unchanged. ``scripts/check_spares.py`` checks the groups, ties, open outputs, flop clocks, tie fanout and the largest distance on each routed DEF, and the floorplan and scan check expects every spare flop on no chain.

Release 1.5 ECO
---------------

Release 1.5 adds the configuration field ``hold_base`` (Sumbe-ACC interface, West beats) by a change in metal and vias alone on release 1.4's routed top, with release 1.4's spare slice under it unchanged. No cell is added, removed, resized or moved, and the fill stays, so the frozen check can prove the change metal-only.

Logic
~~~~~

The RTL gets one register in ``acc_config`` and one more bit of ``config_value`` from the crossbar (``eco/hold_base.patch``). At gate level the register is a spare ``SDFHx1`` on an ungated leaf that keeps its ``spare_*`` name. It stores ``hold_base`` itself, so its QN is the complement that both the load mux and the step gate want:

- D = NOR2(reset, AO22(write, bit33_n, write_n, QN)), which loads bit 33 on a configuration write, holds otherwise and clears on reset. The payload register holds bit 33 as its complement, so the mux takes it as it is.
- The release 1.1 ECO brings the tile-end marker into the tile base's enable as reset-or-marker, on four pins, and as its complement on four more. Those pins take NAND2(reset_n, NAND2(marker, QN)) = reset | marker & ~hold_base and its inverse instead. With ``hold_base`` at 0 this is the old term.

``scripts/hold_base_plan.py`` finds every net by function in release 1.4's routed netlist, not by name. The tile label's next state names the reset and the marker over the five control registers (reset synchronizer, top reset, crossbar valid and type); the saturation bit's next state names the configuration write; the pins where reset-or-marker enters are those whose cells reach only the tile base registers. It then checks the edited netlist against the patched RTL's next state on 400 random states before it writes the edits.

Taps
~~~~

A new wire slows the other loads of the net it taps, and the plan's bound of 1 ps on every other endpoint counts that. Each tap is therefore the net of the right value, in either polarity and buffers and inverters of it included, that costs least as its wire length over the driver's strength, taken directly or through free spare inverters (relays) where that costs less, at 2 um for each relay. The relays' count sets the polarity the tap must have. A relay is one inverter from a group, never from the configuration group, and each of those groups keeps a second inverter, so every group but the configuration group still holds every kind of spare. A relay's output runs at most 60 um, since a ``BUFx4`` reached 92 to 137 ps of transition over 120 to 140 um in a trial, against the 90 ps limit. The configuration write goes into the configuration group's buffer from the branch of its tree that feeds the fewest tile base bits, because the top's worst setup path ends at the tile base through that write (DR-43).

Payload bit 33 is held in the crossbar, west of the configuration group (the first relay, in group a04, sits at x = 228 um and the group at x = 341 um), and its buffer tree feeds the port queues on paths that the first trial, which wired the register's QN straight to the mux, slowed by 196 ps. It now reaches the mux through three spare inverters of the spine grid (groups a04, a05 and a06). The reset reaches the register's NOR2 through one more (group b06); the reset's complement and the marker are taken directly.

Trials, each run through the stage and its timing report on release 1.4's routed top:

1. QN of the payload register wired straight to the mux: 196 ps of setup lost at the port queues.
2. Spare buffers as relays with no bound on their reach: relay transitions of 92 to 137 ps, over the 90 ps limit.
3. Spare buffers as relays, each output within 60 um: timing met, but four spine groups lost their only buffer and the spare check's largest distance to a group with every kind grew to 96.6 um, against 40 um.
4. Spare inverters as relays, one from a group that keeps a second (the plan above): timing met, the transitions at most 86.4 ps, and the largest distance 39.0 um.

Scan
~~~~

The flop joins the chain link whose detour through it is shortest: its SI takes the earlier flop's QN net, its QN goes to the later flop's SI, and its SE comes from the nearest ``scan_en`` buffer with room under the fanout limit. That chain grows by one flop and its parity changes, since ``SDFHx1`` inverts.

Nets rerouted
~~~~~~~~~~~~~

The stage routes the cut and new nets alone, with every other net held as in release 1.4. The planned count, which sign-off's goal ``nets_rerouted`` takes, is 27:

- 8 new nets of the register and its gates, and one new net for each of the 4 relay inverters;
- the 5 tapped nets (write, reset, reset_n, marker, bit 33), the chain link and the ``scan_en`` net;
- the 2 nets of reset-or-marker and its complement, whose 8 entry pins move;
- the configuration group's 2 tie nets and the low tie net of each relay's group (4), which lose the used inputs.

Sign-off
~~~~~~~~

The configuration ``sumbe_acc_hold_base`` has the top's locked limits and a frozen table on release 1.4's routed top that keeps ports, pins, pin order, outline, placement, the clock tree and ``base_layers``, with no exception. The goals are 0 cells added, removed, resized and moved, at most 27 nets rerouted, 6,131 registers (release 1.4's 6,130 and the used spare flop), and at most 260 mW. Equivalence compares the routed netlist with the netlist synthesized from the patched RTL.

Release 1.6 ECO
---------------

Release 1.6 mends two faults of release 1.5 on its routed top and on release 1.4's spare slice. A reset pulse with no rising ``clk`` edge inside it reopened ``west_ready`` and the east outputs at release, before the registers behind them were reset (DR-44). The trunk rule left out the last clock level above the leaf buffers (DR-45).

Reset gates
~~~~~~~~~~~

Each port gate now takes the pin ANDed with a synchronizer's output (``eco/reset_gate.patch``). The output falls with the pin and rises at the second edge after release, so a pulse that holds no edge still keeps both ports closed until the ready flop and the east registers have been reset at the first edge.

- ``west_ready`` takes the synchronizer at the west edge. A spare ``NAND2`` of the west group (SLVT) joins the pin's buffer and the synchronizer's output and takes the place of the inverted pin at the ``NOR2`` that makes ``west_ready``. The synchronizer's own clear keeps the pin alone.
- The east outputs take a synchronizer of their own (``u_east_reset_sync``), placed at the east end of the pin's repeater chain, about 467 um from the west one. The first trial gated them from the west synchronizer through one spare ``NAND2`` at the head of the chain, and the path from its second flop to ``east_data`` then missed setup by 79.9 ps: 694 ps of launch, chain and gate tree against 614 ps left by the 470 ps output budget, the 35 ps uncertainty and the derates on the clock. A second synchronizer beside the outputs leaves that path 204.8 ps of slack. An ``OR2x4`` of the chain's inverted pin and the new synchronizer's QN drives the root of the east gate tree, and the chain's last inverter moves onto its input.

The stage (``flow/sumbe_acc/reset_gate.tcl``) finds both gates by structure: it follows the pin's repeater tree, keeps the branches that reach the synchronizer's clear, and sorts the other loads by the ports in their cone. It adds the east synchronizer's two ``DFFASRHQNx1`` flops, its inverter and tie cell and the ``OR2x4`` (five cells, placed into fill cleared within 5 um with every start cell locked, and the nets whose M1 and M2 wires run over them routed again) and clocks both flops from the nearest leaf net with room (11 loads before, 13 after). No start cell moves. Like the west synchronizer, the new flops have an asynchronous clear, which no scan flop of the kit has, so they stay out of the chains.

Clock trunks
~~~~~~~~~~~~

A trunk is every clock net above the leaf buffers. The check and the hook of releases 1.0 to 1.5 counted a net only when it fed a tree cell other than a leaf buffer, so a net whose tree loads were all leaf buffers was left out. The corrected rule counts every clock net that feeds a buffer or inverter of the tree, leaf or not, a hardened slice, or a clock gate with such a cell behind it, so that leaf nets are only the outputs of leaf buffers and clock gates. It counts 152 trunks in the slice (68 before) and 325 at the top (195 before).

Release 1.6's stages run the corrected check on their start and route every trunk that fails it again, with every trunk on its layer range (``tools/eco/trunk_layers.tcl``): 4 in the slice (``flow/acc_slice/trunks.tcl``) and 20 at the top. The nets with wire on the trunk layers or the layer below within 2 um of those trunks' pins are left free to move, and every other net is held. With every other net held, 3 of the slice's 4 and 18 of the top's 20 passed, and the rest kept 0.4 to 2.3 um of lower metal between pins that lie close together, also when the router took them first. With the nets near them free, the router moved 88 of those nets in the slice and 196 at the top, and every trunk passes at both levels.

Sign-off
~~~~~~~~

``acc_slice_trunk`` keeps release 1.2's patched netlist as its reference and a frozen table on release 1.4's spare slice with ``base_layers``: 0 cells changed, 92 nets rerouted (the 4 trunks and the 88 nets that moved), 3,961 registers. Its abstract equals release 1.2's line for line. ``sumbe_acc_reset_gate`` proves the routed netlist equal to the netlist synthesized from the patched RTL, over the new slice's views, with a frozen table on release 1.5's top that keeps ports, pins, pin order, outline, placement and the clock tree, the east synchronizer's flops excepted as new sinks of one leaf. Its goals are 5 cells added, none removed, resized or moved, 235 nets rerouted (the 13 nets of the gates, 6 of them new, the 6 nets whose M1 and M2 wires crossed the new cells, the 20 trunks and the 196 nets that moved) and 6,133 registers.
