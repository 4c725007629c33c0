Release 1.6: reset gates and clock trunks
=========================================

Release 1.6 mends two faults of release 1.5 (plan, Release 1.6 ECO). A low pulse on ``rst_n`` with no rising ``clk`` edge inside it reopened ``west_ready`` and the east outputs at release, before the registers behind them were reset, so a beat offered then was taken and lost and a stale east beat was shown (DR-44). The trunk check and the hook that gives trunks their layers left out the last clock level above the leaf buffers (DR-45). This record has the stages' trials, the figures before and after, the report lines of the clean ``make signoff`` run and what failed or went unchecked.

Trials ran in the development build of commits a1a9937 to c597eb1. The figures of the release come from one clean ``make signoff SIGNOFF_FLAGS=--record`` of commit 27d319b in a fresh clone with an empty build folder (run C below).

Reset gates
-----------

The bench runs ``+test=reset_pulse`` and ``+test=reset_pulse_drain`` put pulses in the high phase, the low phase and across the falling edge at positions drawn from the seed. ``make reset-gate-bench`` runs them on four seeds each:

.. code-block:: text

   release 1.5's RTL:
   FAIL +test=reset_pulse +seed=1 (exit 1): BENCH ERROR 53.213 ns: west_ready 1 between edges 0 and 1 after a reset pulse
   FAIL +test=reset_pulse_drain +seed=1 (exit 1): BENCH ERROR 79.331 ns: east outputs shown after a reset pulse and before the next drain: east_valid 1 row 22 row_last 1 ...
   reset gate bench: 8 of 8 runs failed
   release 1.6's RTL:
   reset gate bench: 8 of 8 runs passed

Each trial ran the top's stage and its timing on extracted wires at SS in func, on release 1.5's routed top.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Gates
     - What it showed
   * - 1
     - One spare ``NAND2`` (``spare_west_nand0``) of the pin's buffer and the west synchronizer's output, driving both ``west_ready``'s ``NOR2`` and the head of the pin's 18-inverter chain to the east gate tree
     - Setup of -79.9 ps from the synchronizer's second flop to ``east_data[59]``, and -79.90 ps worst. The flop's clock arrives at 506.0 ps late and the outputs' reference at 427.6 ps early, and flop, gate, chain and gate tree take 694 ps against 614 ps left by the 470 ps output budget and the 35 ps uncertainty. The NAND2x1 drove the chain's head at 126 ps of transition.
   * - 2
     - The spare ``NAND2`` at ``west_ready`` alone; the east outputs from a synchronizer of their own at the chain's east end, whose QN goes with the chain's inverted pin into a new ``OR2x4`` at the gate tree's root
     - Worst setup +12.23 ps and hold +10.12 ps (release 1.5: +12.30, +10.12); the synchronizers to the ports +204.8 ps. Sign-off then failed LVS and routing on two shorts: three held nets ran on M1 and M2 over the new flops.
   * - 3
     - As trial 2, with the nets whose M1 and M2 wires cross a new cell routed again (6 nets)
     - No violation in the edit's route; sign-off's LVS and routing passed.

The stage's timing of trial 3 with the trunk routes below (development build):

.. code-block:: text

   RESET: before rst_n to west_ready arrival 148.5 ps, slack 151.5 ps, at west_ready
   RESET: before rst_n to east arrival 561.8 ps, slack 144.2 ps, at east_data[59]
   RESET: after rst_n to west_ready arrival 126.7 ps, slack 173.3 ps, at west_ready
   RESET: after rst_n to east arrival 629.2 ps, slack 76.8 ps, at east_data[59]
   RESET: after synchronizers to the ports slack 203.5 ps, at east_data[59]

Clock trunks
------------

The corrected check counts 152 trunks in the slice (68 under the old rule) and 325 at the top (195). On the start databases it fails 4 in the slice and 20 at the top, the largest 29.273 um and 4 vias below M6 away from pins (``clknet_0_u_crossbar_g_port_15__u_fifo__0125_``). Both stages route the failing trunks again with every trunk on its layer range.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Route
     - What it showed
   * - 1
     - the failing trunks alone, every other net held
     - 3 of the slice's 4 and 18 of the top's 20 pass. ``clknet_leaf_4_clk`` keeps 2.305 um of M4 and 2 vias below M5 between the clock pins of seven slot-FIFO clock gates; ``clknet_9_11__f__5171_`` and ``clknet_9_2__f__5171_`` keep 0.814 and 0.378 um and 2 vias each below M6.
   * - 2
     - as trial 1, with the failing trunks given to the router as its first nets
     - The same wires on the three nets.
   * - 3
     - as trial 1, with the nets that have wire on the trunk layers or the layer below within 2 um of a failing trunk's pins left unheld (the stages now)
     - Every trunk passes at both levels. The router moved 88 of those nets in the slice and 196 at the top.

Figures
-------

Run C, the clean ``make signoff SIGNOFF_FLAGS=--record`` of 27d319b, exited 0 in 3,150 s (02:21 to 03:14 UTC). Every release's layout and hand-off passed, the comparison found 180 of 180 files of releases 1.0 to 1.5 equal to the digest table, and both release 1.6 levels and their checks passed:

.. code-block:: text

   signoff/acc_slice_trunk: SIGNOFF PASS acc_slice_trunk: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff/sumbe_acc_reset_gate: SIGNOFF PASS sumbe_acc_reset_gate: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS layout/acc_slice_trunk 31 s
   PASS layout/sumbe_acc_reset_gate 72 s
   PASS handoff/compare 174 s
   PASS signoff/acc_slice_trunk 869 s
   PASS checks/acc_slice+trunk-checks 100 s
   PASS signoff/sumbe_acc_reset_gate 2087 s
   PASS checks/sumbe_acc+reset-gate-checks 295 s
   PASS clock network: 152 trunk nets, 257 leaf nets          (slice, trunk check: CHECK PASS)
   PASS clock network: 325 trunk nets, 677 leaf nets          (top, trunk check: CHECK PASS)
   PASS fault trunks_low_metal clknet_5_0__f_clk: FAIL trunk clknet_5_0__f_clk: 26.9 um, 7.38 um below M5 at pins, 19.521 um and 0 vias below M5 away from pins
   PASS fault trunks_low_metal clknet_9_0__f__5171_: FAIL trunk clknet_9_0__f__5171_: 52.3 um, 5.87 um below M6 at pins, 27.546 um and 0 vias below M6 away from pins

``signoff run --release`` then passed on both levels in run C's clone, each with an output folder of its own (``SIGNOFF PASS acc_slice_trunk: 30 passed``, record 16 of 16; ``SIGNOFF PASS sumbe_acc_reset_gate: 31 passed``, record 17 of 17). The top's release run ended its DRC check 2,367 s after it started, beside the slice's release run and CI.

The old check passed the slice's planted case (``clock network: 68 trunk nets, 341 leaf nets``, ``CHECK PASS``), since it counted ``clknet_5_0__f_clk`` as a leaf net.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (run B of its record)
     - Release 1.6 (run C)
   * - Top setup / hold, sign-off
     - +29.919 / +9.969 ps
     - +29.759 / +9.815 ps
   * - Slice setup / hold, sign-off
     - +9.1 / +4.2 ps (release 1.4's slice)
     - +9.518 / +4.238 ps
   * - Power, block / slice
     - 166.977 / 18.702 mW
     - 166.982 / 18.702 mW
   * - Static drop, top / slice
     - 0.3441% / 0.3261%
     - 0.3441% / 0.3261%
   * - Flat setup / hold
     - +5.6 / +4.8 ps
     - +5.9 / +4.8 ps
   * - Skew, SS / FF
     - 71.6 / 41.2 ps
     - 71.1 / 41.0 ps
   * - Insertion, SS / FF
     - 565.1 / 326.1 ps
     - 565.1 / 326.1 ps
   * - ``rst_n`` to ``west_ready``, SS
     - 146.4 ps (sign-off); 148.5 ps (stage)
     - 126.7 ps (stage)
   * - ``rst_n`` to the east outputs, SS
     - 562.5 ps (sign-off); 561.8 ps (stage)
     - 633.1 ps, +72.9 ps against 706 ps (sign-off)
   * - Synchronizers to the ports, SS
     - no such path
     - +203.5 ps (stage)
   * - Trunks measured, slice / top
     - 68 / 195, under the old rule
     - 152 / 325, all passing
   * - Registers, top / placed cells
     - 6,131 / 67,070
     - 6,133 / 67,075
   * - Nets rerouted, slice / top
     - 0 / 27
     - 92 / 235
   * - Spare check's largest distance, top
     - 39.0 um, 30 of 31 groups complete
     - 39.0 um, 30 of 31 groups complete

Mutant draws of the focused configurations (``--only mutants``), before and after the bench's ``port_bursts`` and ``config_quiet`` runs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Before
     - After
   * - ``sumbe_acc_reset_gate_config``, sign-off's seed
     - 28 of 30, control 20 of 20
     - the same
   * - seed 1
     - 29 of 30, control 19 of 20
     - the same
   * - seed 2
     - 26 of 30, control 19 of 20
     - 28 of 30, control 19 of 20
   * - seed 3
     - 28 of 30, control 20 of 20
     - 29 of 30, control 20 of 20
   * - seed 4
     - 30 of 30, control 20 of 20
     - the same
   * - ``sumbe_acc_hold_base_config`` without the crossbar kept, sign-off's seed
     - 12 of 12 items passed, one survivor
     -

What failed or went unchecked
-----------------------------

- No legal stimulus can tell apart the surviving mutants, each for the reason given: a port queue's read pointer left out of reset (sign-off's draw of both configurations; its count is still reset, so a start pointer only rotates where the entries sit), a lane's row bit raised while the lane holds no product (absent lanes never merge or rank), a head register's clock gate held open (it loads only while its valid is low), extra writes into a free queue entry (seeds 1 and 2), ``reset_n`` following the synchronizer alone (seed 2; every register holds its reset value in the extra edge), east data loaded at a reset edge (seed 2; cleared at the next edge, while the east gate stays closed), and a slice's ``test_mode`` pin tied low (seed 3; it only opens clock gates). No test was written for them.
- 1,503 of 19,467 endpoints of the top lost more than 1 ps in the stage's timing, at most 71.6 ps at ``east_data[125]`` on the pin's path through the new OR2, which keeps +72.9 ps in sign-off. Release 1.6 sets no bound on other endpoints; the worst slacks moved by 0.2 ps at most.
- Power rose by 5 uW at the top, with the five new cells and the moved wires; it was not split by cause.
- The shortest full-reset pulse of 100 ps rests on the kit's minimum pulse width on the clear pins and on the rising and falling delays of the pin's chain timed at SS only; no simulation of the netlist with a short pulse was run.
- The stage reports ``rst_n`` to ``west_ready`` from its own timing; sign-off's reports list only the worst paths of the group, which end at the east outputs.
- The edit sessions' global routes left overflow on 12 edges (19) in the slice and 62 edges (92) at the top; the detailed routes closed with no violation, and sign-off's routing and DRC checks passed at both levels.
- CI with release 1.6's steps (``make ci`` through ``.ci/run`` in a fresh clone of 84c91d9 with an empty HOME) passed 24 of 24 steps in 1,470 s, for its first 19 minutes beside the top's release run; it was not timed on an idle machine.
