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

