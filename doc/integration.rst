Sumbe-ACC integration notes
===========================

Sumbe-ACC takes the sparse products of one tensor core's multiplier array on its west port, sums them into a tile of INT32 accumulators, and sends the tile on its east port as compacted rows. The chip carries four blocks, one per sparse tensor core. Each has its own pins and shares no logic with the others, so everything below applies to each of the four instances on its own. The port behaviour is specified in the Sumbe-ACC interface document, and these notes give what the chip must provide around it.

Each figure names the run that made it. All of them come from the clean sign-off run of 9e19c8c, one ``make signoff`` in a clean checkout of commit 9e19c8c that built both levels, gathered their hand-off and signed them off. Top sign-off and slice sign-off below are that run's sign-off of ``sumbe_acc`` and of ``acc_slice`` (``signoff run --record signoff/sumbe_acc.toml`` and ``signoff/acc_slice.toml``, both ``SIGNOFF PASS``). The flat timing check and the scan shift check are the project's checks that the same make ran on the same builds after sign-off. Figures that rest on the register files' typical-only Liberty view are marked as estimates.

Release 1.1
-----------

Release 1.1 changes one rule at the ports. After each tile-end beat the tile base steps by one, modulo 2^32, so tiles with no configuration beat between them carry labels base, base + 1, base + 2 on ``east_base`` (Sumbe-ACC interface, West beats). Release 1.0 kept the base until the next configuration beat. Firmware that configures a base before every tile sees no difference.

The change is an ECO of the top alone, on release 1.0's routed database. Ports, pins, pin order, outline, the clock tree and the placement of every cell that stayed are those of release 1.0, which sign-off's ``frozen`` check compares, and the slices are release 1.0's. The figures in these notes are release 1.0's where the ECO left them unchanged. The ECO's own figures are in the runs/ record Release 1.1 ECO, and its hand-off is in ``build/handoff/sumbe_acc_eco``.

Release 1.2
-----------

Release 1.2 gates the clocks of the slices' register files, which changes power and nothing at the ports. Each register file's read and write clock pins are clocked only in the cycles that read or write it, and ``test_mode`` holds them open, so scan shift clocks them as before. The block draws 166.9 mW on the sustained workload instead of 436.9 mW (18.70 mW in each slice instead of 52.46 mW, estimates), so four instances take about 0.67 W instead of 1.75 W, and the static drop in a slice falls from 0.78% to 0.33% of the supply.

The change is an ECO of the slice on release 1.0's routed database. The slice's abstract is release 1.0's line for line, so the top's database is release 1.1's, unchanged, and only the merged GDS and the timing views differ. Pins, ports, outline and the block's clock arrivals are those of release 1.1 within the figures of the runs/ record Release 1.2 ECO. Its hand-off is in ``build/handoff/acc_slice_gated`` (the slice) and ``build/handoff/sumbe_acc_gated`` (the block), twenty files each under the names ``acc_slice`` and ``sumbe_acc``.

The chip drives ``scan_clk`` into the block's south edge, and under the constraints' driver (``BUFx4``) the net from that pin to the block's first scan clock buffer reaches 60.9 ps at SS in shift in releases 1.0 to 1.2, against 60 ps for clock nets. A chip that integrates one of these releases needs a stronger driver there. Release 1.3 meets the limit inside the block.

Release 1.3
-----------

Release 1.3 sizes down the first buffer on the ``scan_clk`` port net, which brings that net's transition from 61.0 to 54.9 ps at SS in shift under the constraints' ``BUFx4`` driver, so the chip can drive ``scan_clk`` as it drives every other port. Nothing else changes at the ports or in function. The shift clock reaches the block's registers 2.3 ps later, and since the scan ports' budgets are referred to a register's clock pin, their margins stay: ``scan_in`` keeps +17.7 ps of hold at FF in shift and ``scan_out`` +65.7 ps (release 1.3 sign-off run). The change is an edit of release 1.1's routed top over release 1.2's gated slices, so the slice hand-off is release 1.2's (``build/handoff/acc_slice_gated``) and the block's is in ``build/handoff/sumbe_acc_scan_clock``, twenty files under the name ``sumbe_acc``. The runs/ record Release 1.3 ECO has the figures before and after.

Release 1.4
-----------

Release 1.4 adds spare-cell groups to the slice and the top, so that a later fix can be made in metal and vias alone. Nothing changes at the ports, in function or in the slice's abstract: the spare slice's LEF equals release 1.2's line for line, and the spares drive nothing. The hand-off for chip integration is release 1.4's: ``build/handoff/acc_slice_spare`` for the slice and ``build/handoff/sumbe_acc_spare`` for the block, twenty files each under the names ``acc_slice`` and ``sumbe_acc``. Releases 1.0 to 1.3 stay as they were.

Every group holds the same fifteen cells, named ``spare_GROUP_ROLE``:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Role
     - Cell (RVT group; SLVT groups take ``_SL`` for the gates and buffer)
     - Inputs tied to
   * - ``ff0``, ``ff1``
     - ``SDFHx1_ASAP7_75t_R``
     - D, SI, SE to the group's low net; CLK on a leaf net of the tree
   * - ``xnor0``
     - ``XNOR2x2_ASAP7_75t_R``
     - low
   * - ``aoi0``, ``oai0``
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - high
   * - ``mux0``
     - ``AO22x1_ASAP7_75t_R`` (a mux with its selects)
     - low
   * - ``buf0``
     - ``BUFx4_ASAP7_75t_R``
     - low
   * - ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - high
   * - ``inv0``, ``inv1``
     - ``INVx2_ASAP7_75t_R``
     - low
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - drive ``spare_GROUP_low`` (15 loads) and ``spare_GROUP_high`` (16 loads)

The groups, by the middle of their cells in um (the plan's table ``build/LEVEL_spare/groups.tsv`` of the clean build of 968e525, the release 1.4 sign-off run; a group spans 2 to 5 um by 2 to 3 um):

- Slice, SLVT beside the bank enables: ``c0`` (15.7, 22.0) in the channel of banks 0 and 1, ``c1`` (42.1, 7.6) at the south end of the channel of banks 2 and 3, ``c2`` (89.6, 29.3) in the channel of banks 4 and 5, ``c3`` (117.2, 22.0) in the channel of banks 6 and 7. RVT: ``gap`` (66.4, 22.0) between the halves, ``c2s`` (90.5, 7.3) at the south end of the channel of banks 4 and 5, ``u0`` to ``u6`` in the rows above the macros at (10.9, 61.4), (20.8, 65.6), (47.1, 63.5), (65.0, 61.4), (87.6, 62.6), (97.3, 56.8), (121.4, 60.1), and ``f0`` (18.7, 36.2), ``f1`` (61.5, 47.4), ``f2`` (107.8, 76.3).
- Top, SLVT: ``west`` (17.0, 105.8) at the west handshake, ``merge`` (75.0, 102.7) at the sort-to-merge handshake, ``config`` (329.8, 119.1), ``sched`` (448.4, 121.6). RVT: ``join3`` (94.4, 122.4), ``join2`` (204.6, 133.5), ``join1`` (366.7, 123.7), ``east`` (490.7, 123.8) at the east output register, and the spine grid ``a00`` to ``a09`` along y = 93.7 um from x = 7.6 to 505.8 um, ``a10`` (540.1, 100.0), ``b00`` to ``b10`` along y = 133.9 um from x = 8.1 to 533.6 um, and ``b11`` (548.7, 127.0).

Every placed standard cell lies within 29.6 um of a group's middle in the slice and 39.0 um at the top. ``scripts/check_spares.py`` lists them from a routed DEF, and the stage writes each spare flop's leaf net, its loads, transition, distance and the clock gate above it to ``5_spare_leaves.txt`` in the stage's results.

How a later change uses them:

- A spare gate is taken by cutting its input's via to the tie net and wiring the input to its new driver, and wiring its output to its loads. An input of the change that must stay constant keeps its tie; an input that a change frees (a gate that is bypassed or a pin that is no longer used) is re-tied to the nearest group's ``spare_GROUP_low`` or ``spare_GROUP_high`` net, through that group's ``TIELO`` or ``TIEHI``, each of which has four loads to spare under the fanout limit of 20. Take SLVT groups for paths with little slack: a threshold cannot change in metal.
- A spare flop is already clocked: its CLK sits on a leaf net of the tree, one spare flop a leaf, so it needs no clock wiring and keeps the tree's balance. Its D is cut from the low net and wired to the new logic. In the slice, every spare flop's leaf lies behind a clock gate of the touched rows or the slot FIFOs (no ungated leaf there has room), so the flop is clocked only when that gate's row or lane is enabled; a change that needs a free-running clock moves CLK in metal to an ungated leaf and checks that leaf's limits. At the top, 38 of the 62 spare flops sit on ungated leaves.
- To put a spare flop on a chain, cut its SI and SE from the low net, wire SE to the nearest ``scan_en`` branch, and splice it between two neighbouring flops of a chain: the earlier flop's QN into the spare's SI, and the spare's QN into the later flop's SI. The chain grows by one flop and, since ``SDFHx1`` has only QN, its inversion count changes parity, which the test program must follow; the project's floorplan and scan check then expects that flop on the chain, so its name leaves the spare list.

Release 1.6
-----------

Release 1.6 mends the reset of the west and east ports. A low pulse on ``rst_n`` of 100 ps or more is now a full reset, also one that holds no rising ``clk`` edge: ``west_ready`` stays low until the fifth edge after release, and the east outputs stay zero until a new drain (Reset below). In releases 1.0 to 1.5 such a pulse let a beat be taken and lost at release, and showed the east beat that had been on the port until the next edge. The clock trunks of both levels also keep to their layers under the corrected rule, which counts every clock net above the leaf buffers (152 nets in the slice, 325 at the top).

The current hand-off is ``build/handoff/acc_slice_trunk`` for the slice and ``build/handoff/sumbe_acc_reset_gate`` for the block, twenty files each under the names ``acc_slice`` and ``sumbe_acc``. The slice is release 1.4's spare slice changed in metal and vias alone: 4 trunks are routed again on M5 and M6 and 88 nets near them move, on M1 to M6 and V1 to V5, and its abstract is release 1.2's line for line. The block is release 1.5's top with five cells added by the east outputs and 235 nets rerouted on M1 to M7 and V1 to V6, so its base layers change too. No start cell moves, and ports, pins, pin order, outline and the clock tree are release 1.5's, the two new flops on one leaf excepted, as sign-off's ``frozen`` check proves.

Cells used and added at the top (the stage's list ``spare_edits.tsv`` holds release 1.5's spares and this one):

=========================================== ============================ ==========================================================
Cell                                        Master                       Use
=========================================== ============================ ==========================================================
``spare_west_nand0``                        ``NAND2x1_ASAP7_75t_SL``     spare, ``rst_n`` ANDed with the west synchronizer, inverted, into ``west_ready``'s gate
``u_east_reset_sync.first_q$_DFF_PN0_``     ``DFFASRHQNx1_ASAP7_75t_R``  new, first stage of the east synchronizer
``u_east_reset_sync.second_q$_DFF_PN0_``    ``DFFASRHQNx1_ASAP7_75t_R``  new, second stage
``u_east_reset_sync._05_``                  ``INVx1_ASAP7_75t_R``        new, between the stages
``u_east_reset_sync.tie_high``              ``TIEHIx1_ASAP7_75t_R``      new, D and set of both stages
``u_east_reset_gate``                       ``OR2x4_ASAP7_75t_R``        new, inverted pin or the second stage's QN, at the root of the east gate tree
=========================================== ============================ ==========================================================

Left at the top: 452 of the 465 spare cells. The west group gave its first ``NAND2`` and keeps its second, so 30 of the 31 groups still hold every kind of spare, as in release 1.5. The scan chains are release 1.5's: the two new flops have an asynchronous clear and stay out of them, like the west synchronizer's.

Release 1.5
-----------

Release 1.5 adds the configuration field ``hold_base`` at bit 33 of a configuration beat (Sumbe-ACC interface, West beats). While it is 1, a tile-end beat leaves the tile base as it is, as in release 1.0; while it is 0, which reset gives, the base steps as in releases 1.1 to 1.4. Bits 34 to 127 of a configuration beat are reserved and must be written as 0. Release 1.5 reads bit 33, so firmware that leaves it undefined would lose the step with no error. We ask the firmware owners to confirm that every configuration beat writes bit 33 as 0, or as the ``hold_base`` they mean, before the metal masks are ordered.

Release 1.5's hand-off is ``build/handoff/acc_slice_spare`` for the slice, which release 1.5 keeps from release 1.4, and ``build/handoff/sumbe_acc_hold_base`` for the block, twenty files each under the names ``acc_slice`` and ``sumbe_acc``. The block is release 1.4's routed top changed in metal and vias alone: no cell is added, removed, resized or moved, the fill stays, and ports, pins, pin order, outline and the clock tree are release 1.4's, as sign-off's ``frozen`` check proves. The change rewires 27 nets on M1 to M7 and the vias V1 to V6, so the masks of those layers change; the base layers, M8, M9 and V7 to V8 stay.

Spares used (the stage's list ``spare_edits.tsv``, which the spare and scan checks read):

========================== ========================= =========================================
Spare                      Cell                      Use
========================== ========================= =========================================
``spare_config_ff0``       ``SDFHx1_ASAP7_75t_R``    the ``hold_base`` register, on an ungated leaf
``spare_config_mux0``      ``AO22x1_ASAP7_75t_SL``   load mux (bit 33 on a write, else held)
``spare_config_nor0``      ``NOR2x1_ASAP7_75t_SL``   synchronous reset of the register
``spare_config_buf0``      ``BUFx4_ASAP7_75t_SL``    configuration write (its complement), buffered
``spare_config_inv0``      ``INVx2_ASAP7_75t_SL``    write, other polarity
``spare_config_nand0``     ``NAND2x1_ASAP7_75t_SL``  marker gated by ``hold_base``
``spare_config_nand1``     ``NAND2x1_ASAP7_75t_SL``  the tile base's enable term
``spare_config_inv1``      ``INVx2_ASAP7_75t_SL``    its complement
``spare_b06_inv0``         ``INVx2_ASAP7_75t_R``     relay of the reset, inverting
``spare_a04_inv0``         ``INVx2_ASAP7_75t_R``     relay of payload bit 33, inverting
``spare_a05_inv0``         ``INVx2_ASAP7_75t_R``     relay of payload bit 33, inverting
``spare_a06_inv0``         ``INVx2_ASAP7_75t_R``     relay of payload bit 33, inverting
========================== ========================= =========================================

Left at the top: 453 of the 465 spare cells, with 61 spare flops (37 on ungated leaves). The relays are inverters, one from each of the groups ``a04``, ``a05``, ``a06`` and ``b06``, each of which keeps a second inverter, so 30 of the 31 groups still hold every kind of spare; the configuration group keeps its second flop, its XNOR, AOI22, OAI22 and second NOR2, and its ties. The spare check of the release 1.5 sign-off run measures 39.0 um from the farthest placed cell to a group that holds every kind, against 40 um. The slice's 240 spares are all left.

Scan chain 38 of the block (``scan_in[38]`` to ``scan_out[38]``) takes the used flop between ``u_config.tile_label[12]`` and ``u_config.tile_base_q[16]``. It now holds 767 flops instead of 766, the only chain of the block that is longer than the others, and since each ``SDFHx1`` inverts, it now inverts what it shifts where it did not before. The test program must load and compare that chain with one more bit and the other polarity; the hand-off netlist gives its order. Every other chain is as in release 1.4.

Footprint, layers and orientation
---------------------------------

The block is 569.16 x 227.61 um (2.50:1, the final DEF of the clean sign-off run). Its eight slices are 132.62 x 79.38 um each, in two rows about a 60 um spine that runs west to east at mid-height. The signal pins sit on the west and east edges between y = 85.7 and 141.9 um, and the clock and test pins at the middle of the south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 45 10 15

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West, at mid-height
     - ``west_*``, ``rst_n``, 44 of the scan ports
     - 297
     - M4, M6
   * - East, at mid-height
     - ``east_*``, 36 of the scan ports
     - 334
     - M4, M6
   * - South, at the middle
     - ``clk``, ``scan_clk``, ``test_mode``, ``scan_en``
     - 4
     - M7 (``test_mode`` on M5)
   * - Whole block
     - ``VDD``, ``VSS``
     - 208 straps
     - M9

The block takes every metal layer over its whole outline.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Use inside the block
   * - M1, M2
     - cell rails of the supply grid
   * - M2 to M7
     - signals of the top (M2 to M6 inside the slices), clock trunks on M6 and M7 (M5 and M6 in the slices)
   * - M5 to M7
     - supply straps, M5 and M6 outside the slices only, since the slices obstruct them
   * - M8, M9
     - supply mesh at a 5.4 um pitch without signals, whose M9 straps are the supply pins

Its abstract obstructs M1 to M9 over the whole outline, so chip signals and the chip's own straps are routed around the block. Only the chip grid's connections land on the block, on its M9 straps.

The slices were placed and signed off in R0 and MX inside the block. For the block, R0 and MX keep the west port on the west edge, with the clock and test pins on the south (R0) or north (MX) edge. MY and R180 also keep each layer's direction but swap the port edges, and no layout of the project has used them. R90 and R270 are not allowed, because they turn the side pins on M4 and M6 and the supply straps across their layers' directions.

Clocks
------

``clk`` is the core clock at 850 MHz (1.176 ns). ``scan_clk`` is the scan shift clock at up to 100 MHz (10 ns). A clock mux inside the block selects between them by ``test_mode``. It is not glitch-free, so ``test_mode`` changes only while ``rst_n`` is low and both clocks are stopped. The two are never active together. In functional use ``scan_clk`` is held low, as sign-off times it. In test mode ``clk`` is stopped, at either level. Sign-off timed it held low, and the testbench run ``+test=test_mode`` resets the block on ``scan_clk`` with ``clk`` held low and then high.

The port budgets count from the mean clock arrival at the top's own registers (the 6,130 outside the slices), which is how sign-off times the block. The 815 port registers sit within 11.0 ps of that mean. The chip's tree must therefore present each clock at the block's pin earlier than at the chip's registers around it by that mean arrival. The block's port registers and the chip's registers are then clocked together, and the budgets below hold as written. Each of the four instances needs its own branch, balanced alike.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock arrival after the block's clock pin
     - ``clk``, func
     - ``scan_clk``, shift
     - Run
   * - Mean at the top's 6,130 registers, SS / TT / FF
     - 479.1 / 350.6 / 277.4 ps
     - 452.8 / 332.2 / 264.2 ps
     - top sign-off
   * - Largest distance of the 815 port registers from that mean, SS
     - 11.0 ps
     - 11.0 ps
     - top sign-off
   * - Latest register or register file, SS / FF
     - 560.2 / 326.6 ps
     - 532.8 / 312.7 ps
     - flat timing check
   * - Skew over every register and register file, SS / FF
     - 60.1 / 41.8 ps
     - 60.1 / 41.8 ps
     - flat timing check

The flat timing check is ``make LEVEL=sumbe_acc check-hier-timing``, which reads the routed slice under each of its eight instances. The specification allows 595 ps of insertion and 100 ps of skew. The Liberty views time the ports from the clock pin, so their arcs hold the insertion delay, and a chip timing run with them shows a lead that falls short.

Port timing
-----------

All functional ports are timed against ``clk`` with 35 ps of setup and 8 ps of hold uncertainty. A margin below is sign-off's slack beyond the budget (top sign-off, func). Sign-off keeps only the worst path into each endpoint, which can hide an input's path behind a register's, so the input margins come from a timing session that reads sign-off's database, parasitics and constraints at that corner and reports the worst path from each group of ports. It agrees with sign-off wherever both report the same path. A setup margin is time that the chip may add to its side. For an input, a hold margin is how far ahead of the clock edge at the mean arrival the input may change. For an output, it is the hold time, with any lateness of its clock, that the chip's receiving register may have.

.. list-table::
   :header-rows: 1
   :widths: 26 6 32 18 18

   * - Ports
     - Dir
     - Chip's side
     - Setup margin, SS
     - Hold margin, FF
   * - ``west_valid``, ``west_type``, ``west_lane_valid``, ``west_value``, ``west_row``, ``west_col``
     - in
     - settled by 500 ps after the clock, may change from 0 ps
     - +56.2 ps
     - +35.5 ps
   * - ``west_ready``
     - out
     - 590 ps for the array's logic and setup
     - +265.9 ps
     - +109.5 ps
   * - ``east_*``
     - out
     - 470 ps for the receiver's logic and setup
     - +385.1 ps
     - +65.8 ps
   * - ``scan_in``
     - in
     - settled by 117.6 ps (a tenth of the period)
     - +471.6 ps
     - +16.4 ps
   * - ``scan_out``
     - out
     - 117.6 ps
     - +411.0 ps
     - +65.5 ps

The west inputs' setup margin is the block's worst setup slack at SS (``west_type[0]`` into the west port's head register), so the chip has only 56 ps to add on the array's side. In shift every port has half the ``scan_clk`` period (5,000 ps) outside on each side. The setup margins there are at least 4,352 ps at SS, and the hold margins at FF are +18.4 ps on ``scan_in``, +37.5 ps on the west inputs, +65.8 ps on the east outputs and +65.5 ps on ``scan_out``. ``scan_in`` has the least hold margin in either mode, so the chip's scan source must not be clocked ahead of the block's port registers.

Inputs are timed as driven by ``BUFx4_ASAP7_75t_R``, so the chip drives each input pin with at least that strength. Outputs are timed into 5 fF. A ``BUFx4`` input is 0.54 fF, which leaves about 4.5 fF for wire, or about 25 um on M4 to M6, so the chip's first cell on each output sits within about 25 um of the pin.

Reset
-----

``rst_n`` is active low, asserted asynchronously and released through two-flop synchronizers inside the block, one at the west edge and, from release 1.6, one beside the east outputs. While it is low, ``west_ready`` is low and the east outputs are zero, and both stay so until the synchronizers release. Reset clears the touched flags, abandons any drain, empties the queues and restores the configuration reset values (tile base 0, saturation on). Accumulated sums are lost. After release the slices leave reset at the fourth edge, and ``west_ready`` rises at the fifth (``+test=test_mode`` counts five edges of either clock). From release 1.6 a low pulse of 100 ps or more is a full reset, whether or not a rising ``clk`` edge falls inside it (``+test=reset_pulse`` and ``+test=reset_pulse_drain``). The synchronizers' flops need 50 ps low on their clear at SS at the 23 to 29 ps transitions of those pins, the kit's minimum pulse width, and the pin's falling and rising delays to the east synchronizer differ by 3.9 ps at SS, so 100 ps leaves half the pulse as margin. In releases 1.0 to 1.5 only a pulse that holds a rising edge is a full reset: a shorter one reopens ``west_ready`` at release, so a beat offered then is taken and lost, and shows the east beat that was on the port until the next edge.

The constraints bound every path from ``rst_n`` to one period, so that the whole block sees an assertion within a cycle, and the path to ``west_ready`` to 300 ps. At SS, release 1.6's stage measured 126.7 ps from ``rst_n`` to ``west_ready`` on extracted wires, and its sign-off 633.1 ps to the east outputs, whose bound is the period less their 470 ps output budget (release 1.5's sign-off: 146.4 and 562.5 ps). If ``rst_n`` falls less than 300 ps before a clock edge, the array can still see ``west_ready`` high at that edge or see it change in its setup window. The chip should therefore reset the array's west-port logic with the same ``rst_n``, so that a beat taken at that edge is lost with the reset on both sides.

Four pins decide whether a reset takes effect, and the chip holds them as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Around reset
   * - ``rst_n``
     - Low resets the block. It enters on the west edge beside the west port. It is low whenever ``test_mode`` changes, and high during shift.
   * - ``clk``
     - Runs during reset and for at least five edges after ``rst_n`` rises, because the block resets its slices through registers. In test mode ``scan_clk`` does the same.
   * - ``test_mode``
     - 0 in functional use, so that ``clk`` reaches the block and the clock gates follow their enables.
   * - ``scan_en``
     - 0, because a scan flop in shift takes its scan input and ignores the reset in its functional logic.

The synchronizers' flops are outside the scan chains.

Multiplier array
----------------

The west port is a valid/ready port. A beat is taken at an edge where ``west_valid`` and ``west_ready`` are both high, and at no other edge, so the array may change or withdraw a beat that has not been taken. ``west_ready`` comes from a flop, gated only by reset, so it has no path from the west inputs, and the array may compute ``west_valid`` from it.

- Peak intake is one beat of eight products a cycle while no slice port gets more than one product a beat (Sumbe-ACC interface, Slice ports). On uniformly spread coordinates the block sustains at least seven products a cycle with ``west_valid`` held high.
- ``west_ready`` stays low from the cycle after a tile-end beat until that tile's last east beat, and rises in the cycle after it. A tile drains in about 17 cycles a dense row and 1 an empty row (2,176 and 128 cycles at ``ROWS_PER_SLICE = 16``).
- ``west_ready`` can also be low around a configuration beat while the products ahead of it finish. The Sumbe-ACC interface (West beats) bounds that stall.

East receiver
-------------

The east port has no ready, so the receiver must take a beat in each cycle in which ``east_valid`` is high. A tile leaves as one beat or more per row, rows 0 to 8 x ``ROWS_PER_SLICE`` - 1 in order (0 to 127 at the planned ``ROWS_PER_SLICE = 16``), with no idle cycle between its first and last beat. A row takes 1 to 17 beats. Without contention (Sumbe-ACC interface, Drain) the first beat comes within 20 cycles of the tile-end handshake. While ``east_valid`` is low, all east outputs are zero.

The tile base is a 32-bit label and has no effect on coordinates. The value in force when a tile-end beat is taken is shown on ``east_base`` with each beat of that tile, so the chip can use it to tell tiles apart or to address their output. A configuration beat sent after a tile-end beat labels the next tile.

Scan and test
-------------

``test_mode`` at 1 selects ``scan_clk`` and opens every clock gate, and ``scan_en`` at 1 shifts the chains. Both are tied to 0 in functional use. Each instance has 40 chains, and ``scan_in[i]`` feeds the chain that ends at ``scan_out[i]``.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Chains
     - Bits of ``scan_in``, ``scan_out``
     - Flops
     - Run
   * - 4 in each slice, 32 in all
     - 4s+3 to 4s for slice s
     - 991, 991, 991 and 988 (bits 4s to 4s+3)
     - scan shift check of the slice
   * - 8 at the top
     - 39 to 32
     - 766 each
     - scan shift check of the top

The scan shift check (``make check-scan-shift`` at each level, on the routed netlists of the clean sign-off run) shifted patterns through every chain with ``test_mode``, ``scan_en`` and ``rst_n`` high. The scan flop has only an inverted output, so the first three chains of each slice invert what they shift, and the fourth and the top's chains do not. The hand-off netlist gives each chain's order. At 100 MHz a load of the longest chain takes 9.91 us. The four instances have 160 chains, unless the chip joins them. Each scan port sits at the end of the spine nearer the cells on its net. ``scan_out`` carries no function in functional use.

Power
-----

The block's supply pins are its ``VDD`` and ``VSS`` straps on M9, where the chip grid lands. They are 1.6 um wide and run the whole height of the block, 104 for ``VDD`` and 104 for ``VSS``, each net at a 5.4 um pitch (the block's abstract from the clean sign-off run). The block's share of the static IR drop is 2% of the supply (14 mV at 0.7 V), of which 0.8% is inside each slice, measured from the slice's M6 straps, and 1.2% at the top, measured from the M9 straps. The chip's drop down to those straps comes on top of it and is the chip's to budget.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Run
   * - Drop in a slice, VDD and VSS
     - 0.545% (3.81 mV) and 0.779% (5.46 mV), an estimate
     - slice sign-off
   * - Drop at the top, VDD and VSS
     - 0.934% (6.54 mV) and 0.965% (6.76 mV), an estimate
     - top sign-off
   * - Power of a block on the sustained workload, TT
     - 436.8 mW, an estimate
     - top sign-off
   * - of which each slice
     - 52.46 mW, 49.72 mW of it in its register files, an estimate
     - slice sign-off

The workload is the testbench run ``+test=workload`` at 850 MHz, which sustains 7.813 products a cycle, on the final netlist with extracted parasitics. Four instances take about 1.75 W. The register files' power is that of their typical-only Liberty view with 1.5 mW added for each of the 64 in a block, so the power and both drops are estimates. The slice's ``VSS`` drop is within 0.021% (0.15 mV) of its 0.8% share, at the clock buffers of its register files, so a register file that draws more than this estimate can take the slice over its share.

Timing exceptions
-----------------

Sign-off reads each level's constraints in two modes, ``func`` and ``shift``. A third mode, ``flow``, serves the layout steps alone. The table gives every exception and case analysis in the constraints, as written there. The files they source, the grade set-up and sign-off's helper for the port budgets, hold derates, transition limits and procedures, and no exception. Sign-off counts 4 exceptions at the slice and 9 at the top, since it reads no ``flow`` mode (top sign-off, slice sign-off). The slice's ``rst_n`` comes from the top's reset register and is timed as a port, with no exception.

.. list-table::
   :header-rows: 1
   :widths: 10 24 18 22 26

   * - Level, mode
     - Command
     - Covers
     - Written reason
     - Proof or check
   * - slice, shift
     - ``set_case_analysis 1 [get_ports test_mode]``
     - the test enable of every clock gate
     - Shift mode: clock gates held open
     - scan shift check of the slice, with ``test_mode`` at 1
   * - slice, shift
     - ``set_case_analysis 1 [get_ports scan_en]``
     - the scan select of every scan flop
     - Shift mode: scan flops take their scan input
     - scan shift check of the slice
   * - slice, func
     - ``set_case_analysis 0 [get_ports test_mode]``
     - the test enable of every clock gate
     - Functional use: clock gates follow their enables
     - driven from the top's ``test_mode`` pin, which the top's ``func`` holds at 0 and every testbench run but ``+test=test_mode`` ties to 0
   * - slice, func
     - ``set_case_analysis 0 [get_ports scan_en]``
     - the scan select of every scan flop
     - Functional mode: scan flops take their functional input
     - the testbench ties ``scan_en`` to 0, and sign-off's equivalence holds it at 0
   * - top, shift
     - ``set_case_analysis 1 [get_ports test_mode]``
     - the clock mux and every clock gate
     - Shift mode: the clock mux passes scan_clk and every clock gate is held open
     - scan shift check of the top, and ``+test=test_mode``
   * - top, shift
     - ``set_case_analysis 0 [get_ports clk]``
     - ``clk`` at the clock mux
     - Shift mode: the core clock is stopped while scan_clk runs
     - ``+test=test_mode`` holds ``clk`` low and then high and counts ``scan_clk`` edges to ``west_ready``. The scan shift check holds it low.
   * - top, shift
     - ``set_case_analysis 1 [get_ports scan_en]``
     - the scan select of every scan flop
     - Shift mode: scan flops take their scan input
     - scan shift check of the top
   * - top, func and flow
     - ``set_case_analysis 0 [get_ports scan_clk]``
     - ``scan_clk`` at the clock mux
     - Functional use: scan_clk is stopped while the core clock runs
     - every testbench run but ``+test=test_mode`` holds ``scan_clk`` low
   * - top, func
     - ``set_case_analysis 0 [get_ports test_mode]``
     - the clock mux and every clock gate
     - Functional use: the clock mux passes clk and clock gates follow their enables
     - every testbench run but ``+test=test_mode`` ties it to 0
   * - top, flow
     - ``set_case_analysis 1 [get_pins u_clock_mux.u_select/A2]`` and ``set_case_analysis 0 [get_pins u_clock_mux.u_select/B2]``
     - the clock mux's select pins, in the layout steps only
     - The flow leaves test_mode free, so that its net to every clock gate gets buffered, and holds the clock mux's own select pins instead, so that only clk reaches the tree
     - none. The values are those that ``test_mode`` at 0 gives through ``u_select_inverter``, and sign-off times the final layout in ``func`` and ``shift`` without them.
   * - top, func
     - ``set_case_analysis 0 [get_ports scan_en]``
     - the scan select of every scan flop
     - Functional mode: scan flops take their functional input
     - the testbench ties ``scan_en`` to 0, and sign-off's equivalence holds it at 0
   * - top, all modes
     - ``set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]``
     - every path from ``rst_n``: 1,176 ps in ``func`` and ``flow``, 10,000 ps in ``shift``
     - Its paths are bound to one period of the mode's clock, so that all of them see an assertion within a cycle.
     - a bound, met by 143.5 ps at SS (top sign-off). ``+test=reset`` checks at every edge that ``west_ready`` is low and the east outputs are zero while ``rst_n`` is low.
   * - top, func and flow
     - ``set_max_delay 890 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports west_ready]``
     - ``rst_n`` to ``west_ready``, 300 ps beyond its 590 ps output budget
     - The gate on west_ready must close within 300 ps of an assertion, so that no beat is taken at an edge that reset falls that far ahead of.
     - a bound, met by 153.6 ps at SS (top sign-off)
   * - top, all modes
     - ``set_false_path -hold -from [get_ports rst_n]``
     - hold on every path from ``rst_n``
     - Hold does not apply, because the synchronizer retimes the release.
     - Sign-off's crossing check finds the reset synchronizer's structure on its two crossings. The four into ``u_west_in`` rest on the reason in the sign-off configuration and are not verified. ``+test=reset`` releases ``rst_n`` at random phases, without cell delays.

The constraints also give a shared reason for the ``clk`` and ``scan_clk`` case analysis. The two clocks are never active together, so each mode holds the idle one low, and it stays out of the timing even where ``test_mode`` is left free. The clock mux is an ``AO22x2`` (A1·A2 + B1·B2) with no consensus term, so in use ``test_mode`` alone keeps the idle clock out of the tree.

Hand-off
--------

``make`` (or ``make handoff``) builds both levels to their timing views and gathers each level's hand-off from its final database into ``build/handoff/LEVEL``. ``make LEVEL=L handoff-level`` gathers one level from what is built, and ``make LEVEL=L handoff-check`` checks it again. The check fails when a file below is missing or empty, or when the GDS holds an empty cell other than the register files, which have no layout. It then writes ``MANIFEST.tsv`` with each file's size, SHA-256 and the commit.

The project's constraints take their mode and the corner's role from the environment, and without them give the flow's own mode. They also source sign-off's helper from its installation and the grade from ``build/grade``. The hand-off therefore carries them as the timer holds them after reading, one file for each mode and corner, which read alone. The corners differ in the register files' derates and in the register from which the port budgets count. Times are in ps and capacitances in fF, the units of the kit's Liberty. In the clean sign-off run the six files of each level held the same constraints, line for line, as those that sign-off recorded for each mode and corner, once its times and capacitances (ns and pF) were written in these units.

Parasitics are extracted from the DEF by OpenROAD with the kit's rules and via resistances, as sign-off extracts them, a session for each corner. In the clean sign-off run they equalled sign-off's files at both levels, line for line but the date in the header, while the layout tool's own extractor gave 8.7% more capacitance on the slice. Sign-off's own files are not taken, because ``make signoff`` runs sign-off after the hand-off, so they could belong to an earlier database. ASAP7 has one set of extraction rules, so the three files of a level are equal.

The release 1.1 top is gathered the same way, from the ECO's final database, into ``build/handoff/sumbe_acc_eco`` (``make LEVEL=sumbe_acc eco-handoff``), with the same twenty files under the name ``sumbe_acc``. The slices' hand-off is release 1.0's.

The files below are those of each level L (``acc_slice`` and ``sumbe_acc``), as gathered in the clean sign-off run. Its ``handoff-check`` found 20 of 20 files at each level, none empty, and no empty GDS cell but the register files' (257 cells in the slice's GDS and 298 in the top's), and both manifests name commit 9e19c8c.

.. list-table::
   :header-rows: 1
   :widths: 26 26 10 38

   * - File
     - Made by
     - Commit
     - Use
   * - ``L.odb``
     - ``final``, copied by ``handoff-level``
     - 9e19c8c
     - routed database, for the layout tool
   * - ``L.def``
     - ``final``, copied by ``handoff-level``
     - 9e19c8c
     - routed layout, as sign-off reads it
   * - ``L.gds``
     - ``final``, copied by ``handoff-level``
     - 9e19c8c
     - layout, the top's with the slices merged and the register files as empty cells
   * - ``L.lef``
     - ``views``, copied by ``handoff-level``
     - 9e19c8c
     - abstract with pins, supply straps and obstructions
   * - ``L_SS.lib``, ``L_TT.lib``, ``L_FF.lib``
     - ``views``, a session for each corner, copied by ``handoff-level``
     - 9e19c8c
     - timing models, written without the clock port's driving cell and without the grade's derates
   * - ``L.v``
     - ``handoff-level``, from the final database in the layout tool
     - 9e19c8c
     - gate netlist without taps, fillers and decaps, for timing and simulation
   * - ``L_physical.v``
     - ``handoff-level``, same session
     - 9e19c8c
     - gate netlist with every cell and its supply pins, for LVS and power
   * - ``L_SS.spef``, ``L_TT.spef``, ``L_FF.spef``
     - ``handoff-level``, from ``L.def`` in OpenROAD
     - 9e19c8c
     - parasitics of ``L.v``, at each sign-off corner
   * - ``L_func_SS.sdc`` to ``L_shift_FF.sdc`` (six)
     - ``handoff-level``, from the constraints in OpenROAD
     - 9e19c8c
     - constraints of each mode at each corner, with the grade and the reference register resolved
   * - ``grade.tcl``
     - ``grade``, copied by ``handoff-level``
     - 9e19c8c
     - the grade set-up that the constraints source: derates and transition limits for a corner's role
   * - ``grade_setup.tcl``
     - the project's script, copied by ``handoff-level``
     - 9e19c8c
     - writes ``grade.tcl`` from the kit's Liberty
   * - ``MANIFEST.tsv``
     - ``handoff-check``
     - 9e19c8c
     - each file's size and SHA-256, and the commit
