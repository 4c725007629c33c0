Sumbe-ACC design review
=======================

The plan was broken against concrete cases worked through it step by step: area and pin counts against the floorplan, timing budgets across the levels and corners, the clock and power plans, and the design's hazards. Each row is a fault shown by such a case, with its fix or the reason for none, and the testbench run (``+test=NAME``) or layout run that covers it. DR-1 to DR-11 come from the first review of the plan, DR-12 to DR-16 from a second review, and DR-17 to DR-21 from recomputing the budgets while the plan and the interface were written. DR-22 to DR-24 are faults found while the design was built. DR-25 to DR-30 come from a review of the release 1.1 ECO, whose reviewer got the requirements, the interface and the ECO's plan and worked the new label rule through them. DR-31 to DR-36 come from a review of the release 1.2 ECO, whose reviewer got the requirements, the plan, the interface and the ECO's plan, patch and stage script, and worked the gated clocks through them on the stage's first built layout. DR-37 to DR-40 come from a review of the release 1.4 plan, which worked the spare-cell groups through the requirements, the plan, the integration notes, the release 1.3 record and configuration, and sign-off's notes on frozen, equivalence and ECOs. DR-44 to DR-46 are faults of release 1.5's design, checks and configurations found after its sign-off. The plan and the interface carry the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Row 0 is touched at columns 0, 16, ..., 112, so its eight pairs sit in bank 0 and take eight reads on one port. With reads from cycle 13 and the go in cycle 15 its later beats have no data, and sent back to back instead the first east beat lands in cycle 22 to 25.
     - high
     - Reads start when the marker is in S2 (cycle 11), the slot FIFO is bypassed when empty, each slice raises ``drain_ready`` when its head row can stream and the scheduler waits for it, and slices 0 and 1 feed the east register directly. Worst case now cycle 19 (see DR-14).
     - ``+test=drain``, with a one-bank row as row 0, as rows 6 and 7, and right after a dense row. The bench checks the first east beat by cycle 20 and no idle beat inside a drain.
   * - DR-2
     - One beat holds (0,4,+5) and (0,5,+7), both new. Both go to pipe 0, word 0, and a distance-1 forward of a 32-bit sum matched on the 64-bit word makes column 5 read 12 and loses column 4's 5.
     - high
     - Forward whole 64-bit words lane by lane, and add only in the lane that col[0] selects.
     - ``+test=collisions``, with both columns of a pair in one beat, in consecutive beats and two beats apart.
   * - DR-3
     - The marker is taken at edge 0 and product (0,0,+5) at edge 1. The product reaches S2 in cycle 12 while row 0 is still touched, leaves east inside the old sum and is lost from the new tile. Later beats also meet drain reads on the macros' read ports.
     - high
     - ``west_ready`` falls after a marker and rises only when the tile's drain is done (with the flag of DR-12).
     - ``+test=tiles``, with tiles back to back under ``west_valid`` held high, two markers back to back and an empty tile.
   * - DR-4
     - 65,536 uniform products take 8,317 cycles to accumulate and 2,176 to drain (17 beats a row), which gives 6.2 products a cycle over both.
     - medium
     - Not a fault of the design. The sustained rate is the intake rate over accumulation, which is what the specification pairs with the peak of eight. The drain is paced by the east port and reported as cycles per tile. The macros hold one tile, so no overlap is planned.
     - ``+test=workload`` prints the sustained rate and the drain cycles per tile.
   * - DR-5
     - ``rst_n`` falls 0.4 ns into cycle n. The ready flop has a synchronous reset and still holds 1 at edge n, so the beat is taken and then lost.
     - medium
     - ``west_ready`` is gated by the asynchronously asserted reset, and rises no earlier than the slices' reset ends.
     - ``+test=reset``, dropping ``rst_n`` at random phases with ``west_valid`` high, checking that no handshake happens while it is low, and offering a beat in the first cycle after release.
   * - DR-6
     - A gate-level run starts from all ones, so +5 at (0,0) adds to 0xFFFFFFFF and drains as 4. A reset in mid-drain leaves later rows touched behind closed row gates.
     - medium
     - Reset clears all touched flops and opens all row gates to do it.
     - ``+test=reset`` (reset in mid-drain, then a new tile), and the sign-off gate-level runs from all ones.
   * - DR-7
     - The accumulator holds 2^31-100. With +16384 and -16256 in one beat the result is 2^31-1, and in two beats it is 2,147,467,391.
     - low
     - Saturation applies once per coordinate per beat to the merged sum, in beat order. The interface states it and the model follows it.
     - ``+test=saturation``, with both groupings, both signs and wrap mode.
   * - DR-8
     - The front end takes about 4,090 um2 of flops and muxes. In the west quarter of the spine (6,008 um2) that is 68%, and 75 to 82% after the tree, repair and hold buffers, in the region that sets congestion.
     - medium
     - The front end takes the west 65% of a 60 um spine (20,932 um2). The west half of a 45 um spine overflowed global routing, and the west 65% of it failed detailed routing once the ``test_mode`` net was buffered (DR-24). In top run 9 the front end's cells fill 36% of their region.
     - Run records Top channels and front-end region and Top spine height (top runs 3 to 9).
   * - DR-9
     - A slice drain flop is 10 to 30 um from its column's OR register. With 345 ps and 395 ps of unshared clock and 50 ps of skew of either sign, hold misses by 18 to 48 ps at SS and FF.
     - medium
     - The skew between levels has a fixed sign. Top registers that capture from a slice are clocked 0 to 40 ps ahead of the slice flops.
     - The project's flat timing check across the hierarchy on the layouts of ff9a382: hold met by 10.0 ps at FF and 26.4 ps at SS between registers, the drain bits included. The hold buffers on the drain bits were not counted.
   * - DR-10
     - The top holds about 7,200 flops (front end 5,300, spine 496, OR chain and east port), near 30,000 cells rather than 17,000, and four chains would be 1,800 flops long.
     - low
     - The top has 8 chains (``scan_in[39:0]``) and the port FIFOs are four deep with the pop counted. The sizes are corrected to what was built. The slice synthesized to 17,427 cells (3,961 registers) and places 27,089. The top synthesized to 43,932 cells (6,130 registers, about 31,500 of them in the crossbar and its FIFOs) and places 74,758, so the block comes to about 291,000.
     - Budgets in the plan. The scan shift simulation shifted the top's eight chains of 766 flops, on an earlier database of the top. The slice's chains (991, 991, 991 and 988 flops) have not been shifted in simulation on the signed-off database.
   * - DR-11
     - Slices 6 and 7 are about 465 um from the scheduler, while the product path over 400 um takes two registers, so their reports seemed unable to reach it in one cycle.
     - low
     - Each go waits only on its slice's registered ``drain_ready``. The 465 um wire has about 0.2 ns of RC delay in a 1.176 ns cycle, so one register serves.
     - ``+test=drain`` (far-column cases), and the top's sign-off, whose setup at SS over the drain control paths is met (runs/ record of the top sign-off).
   * - DR-12
     - A one-beat tile. The slices still show ``drain_idle`` from the previous tile until the marker reaches them, so ``west_ready`` rose again before the drain began and the next tile's products passed the marker.
     - high
     - The top sets a drain-pending flag at the marker's handshake and clears it only after the tile's last east beat, once all slices show ``drain_idle``.
     - ``+test=tiles``, with a one-beat tile and the next tile offered at once.
   * - DR-13
     - 595 ps of insertion seemed to leave 1,176 - 595 - 470 - 35 = 76 ps for the east outputs, if the budget counted from the block's clock pin.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the port registers, as sign-off times them, and the integration notes ask the chip's tree to present the block's clock pin earlier by the block's insertion delay.
     - Port budgets in the top's sign-off, which passed its ``sdc`` and ``slack`` checks (runs/ record of the top sign-off).
   * - DR-14
     - Row 0 is empty and row 1 is a one-bank row. Slice 0 is ready in cycle 12 and slice 1 in cycle 14, so starting row 0 on its own ready left an idle beat before row 1, and holding row 0 until row 1's ready had crossed the spine through two registers put the first beat past cycle 20.
     - high
     - Slices raise ``drain_ready`` two cycles ahead of the go they can serve, ready, length and go cross the spine in one register each, and the first round waits for all eight readies. Worst case cycle 19 (slow row in column 0). For a slow row in slice 7 the rows ahead of it cover its three extra OR-chain registers.
     - ``+test=drain``, with row 0 empty and row 1 one-bank, and with one-bank rows 0, 6 and 7.
   * - DR-15
     - The SRAM view is typical only. Timed at SS with only the 10% derate its clock to data is 240 ps, while the kit's flops are 1.49 times slower at SS than at TT. A macro that slows alike reads in 325 ps, so the S1 read path would be signed off 85 ps short.
     - medium
     - The grade set-up scales the macro's view by the worst entries of the kit's ``DFFHQNx1`` tables (SS 1.585, FF 0.673 against TT) and adds 1.155 late (the 10% typical-view margin times 5% aging) and 0.90 early. The delays are derated 1.831 late at SS and 0.606 early at FF, and the setup and hold checks 1.831 at SS and 1.155 at FF.
     - Run record Slice sign-off (worst setup +31.3 ps in the last passing run, on a macro read path, an estimate) and the top's sign-off.
   * - DR-16
     - The tile base had no defined effect, so a tile whose base changed could be drained with offset coordinates or with a bare label, and the testbench could check neither.
     - low
     - The base is a 32-bit label. The value in force at the tile-end handshake is shown on ``east_base`` for that tile's drain, and coordinates are not offset.
     - ``+test=saturation`` (label checks).
   * - DR-17
     - The slice outline (124 x 78 um at 54%) holds 24,000 cells only at 0.079 um2 a logic cell. ASAP7's usable cells run from 0.044 to 0.175 um2, and at a mean of 0.11 um2 the slice is at 60.5% before taps, tree and repair, which add 7 to 10 points.
     - low
     - The outline follows the synthesized area. The slice's 17,427 cells gave a core of 123.98 x 77.76 um (die 128.30 x 82.08 um), 54.5% full at the floorplan and 63.2% at sign-off after the tree and repair. The top was 551.88 x 233.01 um, 2.37:1, once its spine grew to 60 um (DR-24). The slice is now wider and lower at the same utilization, a core of 128.30 x 75.06 um (die 132.62 x 79.38 um), which puts the top at 569.16 x 227.61 um, 2.50:1 (clean sign-off run of 9e19c8c).
     - Run record Slice sign-off, and the floorplan check of the slice (54.5% at the floorplan).
   * - DR-18
     - A hold buffer for a macro pin lands in the 10 um channel of a macro pair. Its row is under 14 um long and gets no tap, so the tap rule (30 um along each well) fails. The top's 10 um column channels and 4 um side margins are the same, and the specification's 12 um cap on channels rules out widening them to 14 um.
     - medium
     - The top's channels have no rows, because the slices' row halo cuts every row across them, and the core ends at the slices, so no side margin holds rows. Hard blockages over channel rows were tried and failed in detailed placement, with the endcaps under them. The slice's pair channels keep their rows, whose endcaps are the kit's tap cell, so every such row has a tap.
     - Run record Top channels and front-end region (top runs 4 and 5). Slice sign-off's tap check, 12.4 um at most from a tap (limit 30 um).
   * - DR-19
     - The spine register for slice 0's ``prod0`` port sits at column 0, 10 to 30 um from the slice pins, at the same mean clock as the slice flops. With about 370 ps of unshared clock, the late 1.10 and early 0.95 derates open 55 ps at FF against the flop's 36 ps clock to output, so hold misses by about 30 ps on each of the 496 product bits and on ``drain_go``, ``cfg_saturate`` and ``rst_n``. The plan's claim that launching registers sit far enough away fails for all registers at a column.
     - low
     - Hold buffers on the launching bits, about 1,500 cells planned in the top's size. Clocking these registers late was rejected, because it moves the miss to the short paths from the FIFO heads to the near columns' pass-through registers. Top run 9 inserted 924 hold buffers after the clock tree and 1,920 after global routing, 2,844 in all.
     - Run record Top hold at the clock mux (hold buffer counts), and the project's flat timing check across the hierarchy, which found hold met by 10.0 ps at FF and 26.4 ps at SS between registers on the layouts of ff9a382.
   * - DR-20
     - ``rst_n`` falls 20 ps before edge n with ``west_valid`` high. The path from ``rst_n`` through the synchronizer's clear and the AND gate to ``west_ready`` is longer than that, so both sides take the beat at edge n, in the cycle in which reset fell. When the change lands in the array's setup and hold window, the array's flop can go metastable. No path delay meets the interface's rule as written.
     - low
     - The interface states the rule for ``rst_n`` falling more than 300 ps before an edge, the constraints bound the path from ``rst_n`` to ``west_ready`` to 300 ps beyond its output budget, and the integration notes ask for the array's west logic to be reset by the same ``rst_n``.
     - ``+test=reset`` for the cycle behaviour, and the top's sign-off, whose ``constrained`` and ``slack`` checks hold the bound (runs/ record of the top sign-off).
   * - DR-21
     - The interface makes every slice input and output a flop at its edge. Taken through a flop, ``scan_en`` reaches the scan muxes one shift edge late, so the first shift captures functional data, and the flop that holds it cannot sit in a chain.
     - low
     - The rule applies to the functional ports (``prod*``, ``cfg_saturate``, ``drain_*``, ``rst_n``). ``scan_en`` and ``test_mode`` are buffered straight to their loads, and ``scan_in`` and ``scan_out`` are a chain's first input and last output. The interface now says so.
     - The project's scan shift check, which shifts patterns through all four chains of the slice and the eight chains of the top on their routed netlists.
   * - DR-22
     - ``rst_n`` pulses low across a single rising edge with ``west_valid`` high. The synchronizer's output falls with the pin, but the top's logic took reset only from its registered copy, which sees it after that edge. A beat was taken, and a stale beat of the abandoned drain was left on the east port.
     - medium
     - The top's logic is reset by the synchronizer's output ANDed with its registered copy, so the pulse reaches it at that edge.
     - ``+test=reset`` with seeds 1 and 2, and ``+test=case`` with the short reset pulses case.
   * - DR-23
     - The flow's mode leaves ``test_mode`` free so that its net is buffered. The clock mux was one generic gate from synthesis, and the timer put a clock-gating check of ``test_mode`` against ``clk`` on it. In top run 5 hold repair began at -353.5 ps, inserted 9,517 hold buffers without meeting the check, and the run finished at -368.8 ps.
     - medium
     - The clock mux is built from two named kit cells that synthesis keeps, and the flow's mode holds their select pins by case analysis while ``test_mode`` stays free. In top run 9 hold repair begins at -60.1 ps on register paths and inserts 2,844 buffers.
     - Run record Top hold at the clock mux (top runs 5, 6 and 9).
   * - DR-24
     - With a 45 um spine the front end's region (west 65%) is 52% full. Top run 5 routed with 1,945 tracks of overflow after global routing and +3.2 ps of setup slack. Run 6, with the ``test_mode`` net buffered, left 11,348 violations in the front end, and run 7, with the front end over the whole spine, overflowed global routing.
     - medium
     - The spine is raised to 60 um, with the front end in the west 65%. Top runs 8 and 9 route with no violations, the front end's region is 36% full in run 9, and the die becomes 551.88 x 233.01 um (2.37:1). The wider slice later brings it to 2.50:1 (DR-17).
     - Run record Top spine height (top runs 5 to 9).
   * - DR-25
     - The ECO's first patch wrote the step as ``tile_base_q + 1``. Synthesis built a ripple chain 30 gates deep, and its netlist lists ``tile_base_q[31]/D`` at -112.7 ps, where release 1.0 has no tile base endpoint at all. The plan claimed the increment was far inside the cycle. In the first ECO trial the path through the copied chain still missed by 330 ps after repair.
     - high
     - The step looks the carry ahead over eight groups of four bits. The ECO then meets setup in the flow's view, and the plan states the figures instead of the claim.
     - ``+test=tile_labels`` with the wrap, the step against ``tile_base_q + 1`` for every run of ones and 40,000 random bases (plan, Release 1.1 ECO), and the ECO's sign-off slack check.
   * - DR-26
     - The plan's ECO stage repaired timing with every other cell fixed, yet repair resizes and legalization moves cells, and the fill that the plan removed and laid again would be removed and new. The 300-cell target did not say whether repair buffers count. In the first trial the repair's default hold margin padded 294 narrow endpoints across the top with 230 buffers, and the ECO added 375 cells.
     - medium
     - Start cells are locked while the edit is placed and repaired, fill goes only where a new cell needs room, and hold is repaired only where it fails. The targets are sign-off's ``cells_added`` (repair included) and ``cells_moved`` as goals beside a ``[frozen]`` table whose exceptions are the removed gates.
     - The ECO's sign-off: ``frozen`` and ``goals``.
   * - DR-27
     - A marker reaches the crossbar while the queues are empty. ``config_quiet`` is high while ``marker_written`` is high (10 of 12 markers in a trial run), so the plan's reason why ``config_write`` and ``marker_written`` never meet was false, though the claim holds.
     - low
     - The plan gives the true reason: both decode the crossbar's one beat-type register.
     - A trial assertion that the two never meet, which never fired in the twelve bench runs; this is not a proof.
   * - DR-28
     - A product beat, a configuration beat with ``tile_base = 0x1000`` and a marker are accepted at edges 0, 1 and 2. The configuration is written after the marker's handshake edge, so "the value in force when a tile-end beat is accepted" reads as 0x1000 by beat order and as the old base by register value at that edge. The RTL gives 0x1000.
     - low
     - The interface states that beats count in the order they are accepted, and defines the label as the last configured base plus one for each marker since.
     - ``+test=tile_labels`` (a configuration beat inside a tile, labelled by it).
   * - DR-29
     - ``config_write`` and ``marker_written`` never meet, so no stimulus can tell the order of the two branches apart, and a mutant that swaps them can't be caught. A bench trial with the branches swapped passed.
     - low
     - None in the design, which keeps the configuration beat first. The plan states that no legal stimulus exercises the order. A mutant of it that survives is listed with the others.
     - Not covered by a test, as stated.
   * - DR-30
     - The plan cited a section of the interface that does not exist, and named the bench's new run without its cases, while the requirements ask for a reset in mid-traffic and an access in the first cycle after reset.
     - low
     - The plan cites West beats and lists the run's cases.
     - ``+test=tile_labels``: tiles with no configuration beat between them, a configuration beat right after a marker, the wrap, three resets in mid-sequence and a marker taken in the first cycle after reset.
   * - DR-31
     - The stage hung each gate's clock on the input net of the tree cell that fed the register file's clock buffer, and placed the gate beside that buffer at the macro's edge. The tap nets grew to reach the gates (``clknet_leaf_2_clk`` from 71.9 to 140.1 um), and 17 clock pins went over the specification's 60 ps at SS, up to 76.5 ps at the CLK pins of bank 4's gates, with flops below those taps clocked up to 25.7 ps later. Sign-off's electrical check judges these pins at 90 ps and passed.
     - high
     - The gates stand in for the tree cell that fed the clock buffer. Where it fed that register file alone (the pad buffers of banks 0, 1 and 5, which then go) the gates take its input net, which already reaches them. Where it also feeds flops it stays, and a twin of it at its own site drives the two gates. The tap nets keep their length and load. The project's flat timing check now measures every clock pin against 60 ps at SS and FF, at both levels.
     - The flat timing check's clock transition items (which failed on the first layout), and the release 1.2 sign-off run.
   * - DR-32
     - The gate checks the bank's enable about one tree stage ahead of the macro pin, and the read enable settles late. With the netlist's RVT gate (63 ps of setup at SS) the read enables of seven banks missed by up to 28 ps, and repair took 410 cells to reach -2 ps. With the SLVT gate the margin was +0.84 ps in the layout's view.
     - medium
     - The layout uses the SLVT gate (36 ps of setup). On five banks the twin buffer of DR-31 clocks the gate one buffer later, which gives the enable that time. A wider enable that settles earlier was not taken, because the release gates each clock with the bank's own enable and changes nothing else in the RTL.
     - Sign-off slack of ``acc_slice_gated``, and the flat timing check under the top.
   * - DR-33
     - The first layout added 165 cells against the 150-cell target: 91 hold buffers that padded endpoints which met hold narrowly (a hold margin of zero), and 56 tie cells from repair splitting release 1.0's write-mask tie nets, which the change does not touch.
     - medium
     - Hold is repaired only where it fails (a margin just under zero), and the tie nets are held as they are during the edit.
     - Sign-off ``frozen`` and ``goals`` of ``acc_slice_gated`` (``cells_added``).
   * - DR-34
     - The plan named gate tests that did not exist. A gate enable tied high or a test enable tied low changes no output in functional mode, so no run fails on them.
     - medium
     - The gate tests are in ``eco/gate_bench.patch``. A gate that stays open only costs power, and a test enable held low shows only in test mode, so neither can fail a test of function. Sign-off's rules replace the first after a proof that no output changes and set the second aside. Neither was in the draw of the release 1.2 runs, and both are listed as untestable from the ports.
     - ``+test=reset`` (first read and write of every bank after each of nine resets), ``+test=collisions`` (a read right after a write to the same word, in every bank), ``+test=drain`` (a marker right after the last update), ``+test=test_mode`` (shift mode entered and left, then traffic), and the mutants of ``acc_slice_gated``.
   * - DR-35
     - On the first layout the macro clock pins arrived 15 to 23 ps earlier than in release 1.0, against the plan's claim, and skew inside the slice grew to 55.8 ps against its 50 ps share. The stage's "was at" arrivals were printed without the routed wires' delay.
     - low
     - With DR-31's rule the pins land near release 1.0's arrivals (runs/ record Release 1.2 ECO). The stage extracts the start for timing before it prints.
     - The flat timing check (skew and insertion) and the stage's printed arrivals before and after.
   * - DR-36
     - The stage created the gates and their nets under unescaped names (``g_bank[0].u_bank.u_read_gate.u_icg``) beside the database's escaped ones. In sign-off 40 nets had no parasitics, and in the flat check the 16 gated nets of every slice had none.
     - low
     - The stage escapes the names as the database spells them.
     - Sign-off ``parasitics`` of ``acc_slice_gated``, and the flat check's count of nets without parasitics (95, as in release 1.1).
   * - DR-37
     - A spare flop whose clock pin is tied low is an unclocked register: 16 to 24 such pins in the slice and 50 to 70 at the top, in both modes at every corner. Sign-off's constrained check reports each, and the project's flat timing check stops at the first with "has no clock arrival".
     - high
     - Each spare flop takes its clock from a leaf net of the tree, at most one flop a leaf, and only from a leaf with at most 15 loads, a transition of at most 45 ps, at least 8 ps (slice) or 12 ps (top) of hold and 10 or 15 ps of setup to give, within 40 or 45 um, and whose latest arrival plus 0.3 ps a micron stays under the level's latest register arrival (plan, Release 1.4 ECO). D, SI and SE stay tied low. The spare configurations' ``frozen`` tables except ``spare_*`` alone, with the reason that each spare flop adds one sink to one leaf and moves no tree cell.
     - Sign-off's timing, constraint and ``frozen`` checks of ``acc_slice_spare`` and ``sumbe_acc_spare``, and the flat timing check on release 1.4 (every clock pin at or under 60 ps); power of each level against release 1.3's.
   * - DR-38
     - The floorplan and scan check counted every ``SDFH*`` instance as a scan flop that must sit on exactly one chain, so spare flops kept off the chains failed it: 32 in the slice and 62 at the top.
     - high
     - The check expects every ``spare_*`` flop on no chain and every other scan flop on exactly one, and prints both counts. The spare check also lists spare flops found on a chain.
     - The floorplan and scan check on both spare levels, and its two planted cases: ``tests/cases/scan_spare_on_chain.sh`` (a spare flop put on a chain) and ``tests/cases/scan_flop_off_chain.sh`` (a functional flop taken off its chain), each seen to fail on both levels.
   * - DR-39
     - The router's edit session moves neighbouring wires and clock trunks: release 1.2 added 27 cells and sign-off counted 175 nets rerouted. With 240 to 465 spares over a whole level, wiring would move everywhere, and release 1.2's slice hold moved by 5.2 ps through clock loads alone.
     - medium
     - The stage routes only the new nets and the leaves that took a flop: every other net is held as special wiring with its own wire detached, every placed cell is locked, and groups avoid pins that held wires shut in (the slice's trials 1 to 8 in the runs/ record of release 1.4).
     - Sign-off ``frozen`` and ``goals`` of both spare configurations (``nets_rerouted`` at most 64 in the slice and 124 at the top, ``cells_moved`` 0).
   * - DR-40
     - An RVT spare cannot serve a later fix on a tight control path: an RVT ``AO22x1`` put as a mux into the west handshake (+56.2 ps at SS) takes 77.7 ps with the late derate and misses by about 21 ps, where an SLVT one passes by 5.5 ps. A threshold cannot be changed in metal.
     - medium
     - Groups beside timing-critical control logic hold SLVT gates and buffer: in the slice the four macro channels beside the bank enables, at the top the west handshake, the sort-to-merge handshake, the configuration and the drain scheduler. Flops and tie cells stay RVT.
     - The SLVT share check on release 1.4's levels, and the spare check's count of complete groups by threshold (slice RVT 12, SLVT 4; top RVT 27, SLVT 4).
   * - DR-41
     - Bit 33 of a configuration beat already carried noise: the bench filled every bit above ``saturate`` at random, so with ``hold_base`` at bit 33 half the seeds held the base, and release 1.1's label run read ``00000a00`` for its second tile (with three such beats, 7 seeds in 8 fail). Firmware for releases 1.1 to 1.4 that leaves bit 33 undefined would lose the step with no error, which metal cannot take back.
     - high
     - The interface names bits 34 to 127 of a configuration beat reserved, to be written as 0, and says that release 1.5 reads bit 33. The integration notes ask the firmware owners to confirm that bit 33 is written as 0 before the metal masks. Release 1.5's bench writes ``hold_base`` into bit 33 of every configuration beat and keeps the noise in bits 34 and up.
     - Release 1.5's bench in sign-off, with the ``hold_base`` run, and ``make hold-base-bench``: the label run on eight seeds and the ``hold_base`` run on four, seen to fail on release 1.4's RTL.
   * - DR-42
     - The floorplan and scan check takes every ``SDFH*`` named ``spare_*`` as a spare that must be on no chain, so the spare flop that release 1.5 joins to a chain, which keeps its name because a renamed instance counts as removed and added, fails it with ``spare flops on a chain: 1``.
     - medium
     - The check reads the stage's list of used spares: a used spare flop must be on exactly one chain and every unused one on none. The planted case for a spare on a chain takes an unused spare, and a new one takes the used flop off its chain.
     - The floorplan and scan check on release 1.5's top, and its planted cases ``scan_spare_on_chain``, ``scan_flop_off_chain`` and ``scan_used_spare_off_chain``, each seen to fail.
   * - DR-43
     - The 1 ps bound sits on the paths that the change loads. The top's worst setup path at release 1.4 (+29.924 ps, func, SS) ends at ``u_config.tile_base_q[15]/D`` through ``config_write``; the new mux select hangs an inverter, an AO22 input and a wire on that net, and the step gate goes into the same registers' enable. With no cell added or resized, a few fF move the path by more than 1 ps while the limit is still met. A new scan wire can land anywhere from 0 to +8.97 ps of hold.
     - medium
     - The select takes ``config_write`` from behind a spare buffer, on the write net nearest that buffer. The change's own endpoints (``tile_base_q``, the new flop's D and SI, the next chain flop's SI) are held to the limits with their margins reported; every other endpoint, skew, insertion and drop are held to 1 ps and 0.01%.
     - Sign-off's slack of ``sumbe_acc_hold_base``, the stage's slack of every other endpoint before and after, and the flat timing check on release 1.5, with the change's endpoints listed.
   * - DR-44
     - A low pulse on ``rst_n`` that holds no rising ``clk`` edge cleared the synchronizer but not the ready flop or the east registers, whose resets are synchronous, and the gates on ``west_ready`` and the east outputs took the pin alone, so they opened again at release. A beat offered then was taken at the next edge and lost, and the east beat that was on the port showed again until that edge. DR-22 had covered a pulse across one edge only.
     - high
     - Each gate takes the pin ANDed with a synchronizer's output, which falls with the pin and rises at the second edge after release. The east outputs get a synchronizer of their own beside them, since the path from the west one to ``east_data`` missed the 470 ps output budget by 79.9 ps (plan, Release 1.6 ECO).
     - ``+test=reset_pulse`` and ``+test=reset_pulse_drain`` on release 1.6's bench, pulses in the high and the low phase and across the falling edge, and ``make reset-gate-bench``, which fails every run on release 1.5's RTL.
   * - DR-45
     - The trunk check and the hook that gives trunks their layers counted a net as a trunk only when it fed a tree cell other than a leaf buffer, so a net whose tree loads were all leaf buffers was judged as a leaf and got no layer range: 68 slice trunks and 195 top trunks were measured of 152 and 325.
     - high
     - The check and release 1.6's hook count every clock net that feeds a buffer or inverter of the tree, a slice, or a clock gate with such a cell behind it. Release 1.6's stages route again the 4 slice trunks and 20 top trunks that then fail, with the nets near them free to move.
     - The trunk check on both levels of release 1.6, and its planted faults: ``clknet_5_0__f_clk`` in the slice and ``clknet_9_0__f__5171_`` at the top, nets that only the corrected rule counts, each seen to fail with their trunk-layer wires on M3.
   * - DR-46
     - Release 1.5's focused mutant draw kept ``acc_crossbar`` on the reason that the release changes ``acc_config`` alone, while its patch also changes the crossbar, which carries bit 33, and the top. The draw meant for that change never mutated the line that carries ``hold_base``.
     - medium
     - The crossbar is drawn in release 1.5's and release 1.6's focused configurations. Survivors got better tests where a legal stimulus tells them apart (``+test=port_bursts``, ``+test=config_quiet``); the rest are listed with the reason none can (runs/ record of release 1.6).
     - ``signoff run --only mutants`` on ``sumbe_acc_hold_base_config`` and ``sumbe_acc_reset_gate_config``, and CI's focused draw.
