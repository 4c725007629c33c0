Release 1.4: spare-cell groups
==============================

Release 1.4 adds spare-cell groups to release 1.2's routed gated slice and to release 1.3's routed top (plan, Release 1.4 ECO). This record has the stages' trials on the development build, what the final stages did, and the figures of release 1.4 against release 1.3's.

Trials of the slice stage
-------------------------

All on release 1.2's gated slice in the development build; each changed one thing found in the one before.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Stage
     - What it showed
   * - 1
     - 12 groups near their anchors, the edit session's route with nothing held
     - The route closed, but 63 start nets changed: the 24 leaves that took a flop and 39 neighbours that the router moved out of the way.
   * - 2
     - every other net held as special wires, its own wire still on it
     - The session placed every cell again and failed detailed placement (DPL-0036) on 5,786 of them. Every placed cell is locked for the route since.
   * - 3
     - cells locked
     - No access point for a ``TIELOx1`` output and a ``NOR2x1`` input (DRT-0073): held wires shut the pins in.
   * - 4
     - no spare under held M1, at most three held M2 wires over a spare
     - 315,819 violations counted, nearly all cut shorts between each held net's copy and its own wire, which stayed attached; 30 real shorts on M2.
   * - 5
     - each held net's wire taken off it while held (``dbWire`` detach) and given back after
     - 30 violations, at spare flops and an ``XNOR2x1``, whose pins and obstructions lie on M2.
   * - 6
     - at most two held M2 wires over a spare, a whole group within one window
     - 11 shorts; and hold fell from +4.76 to +0.45 ps: a leaf that took a flop 20 um away captures a scan input (SI) with little hold.
   * - 7
     - the flops' own M2 kept 36 nm clear of held M2 on the same track, one free M2 track over every pin to be wired, ``XNOR2x2`` (no M2) for the XNOR, leaves with 8 ps of hold at D and SI and 10 ps of setup at Q to give
     - 2 violations (corner and end-of-line spacing at one spare flop's M2 line end, with a held wire on the next track); setup +5.53, hold +4.17 ps.
   * - 8
     - the flops' M2 line ends also kept clear of held wires on the next tracks, 72 nm along them
     - No violation. Only the 32 leaf nets that took a flop changed, beside 32 new tie nets. The plan needs three more groups for the distance target (16 in all, 240 cells).

The first top trial, with the bounds of slice trial 8 but none on the distance from a flop to its leaf, hung flops up to 62 um from their leaves: the edit session's setup fell from +13.31 to +8.99 ps and one spare clock pin reached 66.2 ps. With at most 45 um and 12 ps of hold and 15 ps of setup to give, the groups at the spine's east end found no leaf: the east end holds port buffers alone, and its nearest registers are 39 to 59 um from the corners. Its two grid groups now stand in from the corners, at (540, 100) and (548, 127) um.

The stages as they stand
------------------------

The stages of 0077113 (the leaf's arrival bound added), as the clean build of 968e525 ran them in the release 1.4 sign-off run below (``5_spare.log`` of each stage):

- Slice: 265 fill cells removed, 16 groups, 240 cells, 32 flops. Of the slice's clock leaves, 82 may take a flop and none of them is ungated (156 carry more than 15 loads, 3 lack the slack). Every spare flop lies within 37.5 um of its leaf, on a leaf of 5 to 15 loads and at most 39.2 ps. The route held 25,877 nets (644,177 shapes) and closed with no violation. Edit-session timing: setup +5.66 to +5.51 ps, hold +4.76 to +4.75 ps; the latest clock arrival at any register moved from 228.5 to 228.6 ps. The spare slice's LEF equals release 1.2's.
- Top: 462 fill cells removed, 31 groups, 465 cells, 62 flops; 581 leaves may take a flop, 185 of them ungated, and 38 of the 62 flops took an ungated one. Every spare flop lies within 34.4 um of its leaf, on a leaf of at most 15 loads and 33.6 ps. The route held 69,220 nets (1,276,808 shapes); global routing of the edits left one edge at an overflow of 1, and detailed routing closed with no violation. Edit-session timing: setup +13.31 to +12.69 ps, hold +10.12 to +10.12 ps; the latest clock arrival at any register moved from 535.5 to 536.1 ps, and at a spare flop it is 536.0 ps.

Before the arrival bound (the stages of c0d9196, whose clean build ran the spare slice's sign-off), the slice's edit session ended at +5.53 ps setup and +4.17 ps hold, and one slice flop 21 um from its leaf made the whole leaf 7 ps later.

``runs/acc_slice_spare_groups.png`` and ``runs/sumbe_acc_spare_groups.png`` show the groups of that build and each one's reach (``make LEVEL=acc_slice|sumbe_acc spare-picture ROUTED_DEF=build/LEVEL_spare/final.def``).

Before and after
----------------

Every figure comes from the release 1.4 sign-off run (a clean ``make signoff SIGNOFF_FLAGS=--record`` of 968e525), which also signed off and checked release 1.3's levels, so both columns come from one build: sign-off's runs of ``acc_slice_gated``, ``sumbe_acc_scan_clock``, ``acc_slice_spare`` and ``sumbe_acc_spare``, and the project checks of each level (``gated-checks``, ``scan-clock-checks``, ``spare-checks``).

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Figure
     - Release 1.3
     - Release 1.4
     - Target and verdict
   * - Slice setup slack (sign-off, worst over modes and corners)
     - +9.200 ps
     - +9.122 ps
     - at least 0: met
   * - Slice hold slack (sign-off)
     - +4.241 ps
     - +4.239 ps
     - at least 0: met
   * - Top setup slack (sign-off)
     - +29.928 ps
     - +29.924 ps
     - at least 0: met
   * - Top hold slack (sign-off)
     - +9.966 ps
     - +9.969 ps
     - at least 0: met
   * - Flat setup at SS, between registers
     - +5.7 ps
     - +5.6 ps
     - within 1 ps: met
   * - Flat hold at FF, between registers
     - +4.8 ps
     - +4.8 ps
     - within 1 ps: met
   * - Skew through the hierarchy, SS (func and shift)
     - 71.7 ps
     - 71.6 ps
     - within 1 ps: met
   * - Insertion, SS, func / shift
     - 565.1 / 540.0 ps
     - 565.1 / 540.0 ps
     - within 1 ps: met
   * - Skew through the hierarchy, FF (func and shift)
     - 40.2 ps
     - 41.2 ps
     - within 1 ps: met at its edge, as printed to 0.1 ps
   * - Insertion, FF, func / shift
     - 325.1 / 313.6 ps
     - 326.1 / 314.6 ps
     - within 1 ps: met at its edge, as printed to 0.1 ps
   * - Worst clock transition over the block's clock pins, SS
     - 57.1 ps (46,472 pins)
     - 57.1 ps (46,790 pins)
     - at most 60 ps: met
   * - Slice insertion SS / FF, alone
     - 228.5 / 128.1 ps
     - 228.6 / 129.0 ps
     - (the slice's share)
   * - Slice skew SS / FF, alone
     - 51.5 / 25.8 ps
     - 51.5 / 26.8 ps
     - (the slice's share)
   * - Slice static drop
     - 0.3264%
     - 0.3261%
     - within 0.01%: met
   * - Top static drop
     - 0.3441%
     - 0.3441%
     - within 0.01%: met
   * - Slice power, TT (clock, leakage)
     - 18.6998 mW (0.7106, 1.0440)
     - 18.7020 mW (0.7113, 1.0445)
     - +2.2 uW for 32 spare flops: met (under 0.3 mW a block)
   * - Block power, TT
     - 166.868 mW
     - 166.973 mW
     - at most 260 mW: met; higher by 105.5 uW with 62 spare flops at the top and 256 in the slices
   * - Cells added, removed, resized, moved (sign-off ``frozen``)
     - slice 27, 3, 0, 0 (release 1.2's ECO)
     - slice 240, 0, 0, 0; top 465, 0, 0, 0
     - at most 240 and 465 added, 0 moved: met
   * - Nets rerouted (sign-off ``frozen``)
     - slice 175 (release 1.2's ECO)
     - slice 64; top 124
     - at most 64 and 124: met
   * - Registers
     - 3,961 and 6,130
     - 3,961 and 6,130
     - as before: met
   * - Placed standard cells
     - 25,195 and 66,605
     - 25,435 and 67,070
     - under 1% added: 0.95% and 0.70%
   * - SLVT share
     - 2.3% and 11.6%
     - 2.4% and 11.6%
     - at most 28%: met
   * - Nets without parasitics in the flat check
     - 95 of 276,650
     - 2,162 of 276,968
     - at most 1%: met; the 2,067 more are the spare outputs' nets, which have no wire
   * - Scan chains
     - 4 a slice (988 to 991 flops), 8 at the top (766)
     - the same, no spare on a chain
     - every chain shifts: met
   * - West port to SRAM write
     - 12 cycles
     - 12 cycles
     - at most 13: met

The slice's power rose by 2.2 uW with its 32 spare flops: 0.78 uW of clock power and 0.47 uW of leakage, the rest in internal and switching power of the leaves that drive them. At FF the spare flop ``spare_gap_ff1``, 14.3 um from its leaf, became the slice's latest clock pin: 0.1 ps after the latest register at SS (228.6 against 228.5 ps) and 0.9 ps at FF (129.0 against 128.1 ps). The stage's bound on a leaf's arrival estimates the flop's own wire at 0.3 ps a micron and is judged at SS alone.

Spare check and planted cases
-----------------------------

``scripts/check_spares.py`` on the routed DEFs of the release 1.4 sign-off run (the lines of each group, all ``15 of 15 cells``, left out)::

    PASS groups planned: 16
    INFO complete groups by threshold: RVT 12, SLVT 4
    PASS spare cells outside the plan: 0 []
    PASS spare logic inputs not on their group's tie of the planned level: 0 []
    PASS spare outputs that drive a net: 0 []
    PASS spare flops whose clock is not on a leaf net of the tree: 0 []
    PASS leaf nets with more than one spare flop: 0 []
    INFO 32 spare flops on 32 leaf nets
    PASS tie nets over 20 loads: 0 []; most loads 16 on spare_c0_high
    PASS largest distance from a placed standard cell to a complete group: 29.6 um (g_bank[3].u_bank.g_macro.u_sram_84), target 30 um

    PASS groups planned: 31
    INFO complete groups by threshold: RVT 27, SLVT 4
    PASS spare cells outside the plan: 0 []
    PASS spare logic inputs not on their group's tie of the planned level: 0 []
    PASS spare outputs that drive a net: 0 []
    PASS spare flops whose clock is not on a leaf net of the tree: 0 []
    PASS leaf nets with more than one spare flop: 0 []
    INFO 62 spare flops on 62 leaf nets
    PASS tie nets over 20 loads: 0 []; most loads 16 on spare_a00_high
    PASS largest distance from a placed standard cell to a complete group: 39.0 um (input49), target 40 um

The four planted cases, in the same run, on the slice's and then the top's routed DEF::

    PASS fault spare_missing_cell: FAIL group c0 (SLVT): 14 of 15 cells; missing ['spare_c0_inv0']
    PASS fault spare_open_input: FAIL spare logic inputs not on their group's tie of the planned level: 1 ['spare_c0_nand0/A (open, not on spare_c0_tiehi)']
    PASS fault scan_spare_on_chain: FAIL spare flops on a chain: 1 {spare_c0_ff0 (1)}
    PASS fault scan_flop_off_chain: FAIL scan flops not in exactly one chain: 991 ...

    PASS fault spare_missing_cell: FAIL group a00 (RVT): 14 of 15 cells; missing ['spare_a00_inv0']
    PASS fault spare_open_input: FAIL spare logic inputs not on their group's tie of the planned level: 1 ['spare_a00_nand0/A (open, not on spare_a00_tiehi)']
    PASS fault scan_spare_on_chain: FAIL spare flops on a chain: 1 {spare_a00_ff0 (1)}
    PASS fault scan_flop_off_chain: FAIL scan flops not in exactly one chain: 766 ...

The floorplan and scan check on each spare level counts the spare flops apart and finds them on no chain::

    PASS scan flops: 3961 and 32 spare, plain flops: 0
    PASS scan flops not in exactly one chain: 0
    PASS spare flops on a chain: 0

    PASS scan flops: 6128 and 62 spare, plain flops: 0
    PASS scan flops not in exactly one chain: 0
    PASS spare flops on a chain: 0


Report lines
------------

Sign-off of both spare configurations in the release 1.4 sign-off run (``build/signoff-logs``):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 185 s
   PASS  slack        36 of 36 items passed, 512 s
   PASS  routing      6 of 6 items passed, 560 s
   PASS  equiv        6 of 6 items passed, 562 s
   PASS  power        3 of 3 items passed, 1102 s
   PASS  ir           2 of 2 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1548 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS acc_slice_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  frozen       8 of 8 items passed, 438 s
   PASS  slack        42 of 42 items passed, 1043 s
   PASS  power        3 of 3 items passed, 1126 s
   PASS  routing      6 of 6 items passed, 1651 s
   PASS  ir           2 of 2 items passed, 2092 s
   PASS  drc          3 of 3 items passed, 8091 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS sumbe_acc_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen figures of ``sumbe_acc_spare``: 465 cells added, 0 removed, 0 resized, 0 moved, 124 nets rerouted (the 62 leaves that took a spare flop and the 62 new tie nets), 6,130 registers; of ``acc_slice_spare``: 240, 0, 0, 0, 64 and 3,961 (``report.json`` of each run).
