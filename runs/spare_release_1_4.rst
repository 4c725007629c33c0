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

In the clean build of c0d9196 (the make signoff run below), whose routed DEFs of both spare levels are byte for byte those of the development build:

- Slice: 265 fill cells removed, 16 groups, 240 cells, 32 flops. Of the slice's clock leaves, 82 may take a flop and none of them is ungated (156 carry more than 15 loads, 3 lack the slack). The route held 25,877 nets (644,175 shapes) and closed with no violation. Edit-session timing: setup +5.66 to +5.53 ps, hold +4.76 to +4.17 ps. The spare slice's LEF equals release 1.2's.
- Top: 462 fill cells removed, 31 groups, 465 cells, 62 flops; 581 leaves may take a flop, 185 of them ungated, and 38 of the 62 flops took an ungated one. The route held 69,220 nets (1,276,802 shapes) and closed with no violation. Edit-session timing: setup +13.31 to +12.69 ps, hold +10.12 to +10.12 ps. Spare clock pins reach 44.8 ps at most, and no flop lies farther than 34.4 um from its leaf.

``runs/acc_slice_spare_groups.png`` and ``runs/sumbe_acc_spare_groups.png`` show the groups of that build and each one's reach (``make LEVEL=acc_slice|sumbe_acc spare-picture ROUTED_DEF=build/LEVEL_spare/final.def``).

Spare check and planted cases
-----------------------------

``scripts/check_spares.py`` on the clean build's routed DEFs::

    PASS groups planned: 16
    INFO complete groups by threshold: RVT 12, SLVT 4
    PASS spare logic inputs not on their group's tie of the planned level: 0 []
    PASS spare outputs that drive a net: 0 []
    PASS spare flops whose clock is not on a leaf net of the tree: 0 []
    PASS leaf nets with more than one spare flop: 0 []
    PASS tie nets over 20 loads: 0 []; most loads 16 on spare_c0_high
    PASS largest distance from a placed standard cell to a complete group: 29.6 um (g_bank[3].u_bank.g_macro.u_sram_84), target 30 um

    PASS groups planned: 31
    INFO complete groups by threshold: RVT 27, SLVT 4
    PASS tie nets over 20 loads: 0 []; most loads 16 on spare_a00_high
    PASS largest distance from a placed standard cell to a complete group: 39.0 um (input49), target 40 um

The four planted cases, on the slice's routed DEF (development build)::

    PASS fault spare_missing_cell: FAIL group c0 (SLVT): 14 of 15 cells; missing ['spare_c0_inv0']
    PASS fault spare_open_input: FAIL spare logic inputs not on their group's tie of the planned level: 1 ['spare_c0_nand0/A (open, not on spare_c0_tiehi)']
    PASS fault scan_spare_on_chain: FAIL spare flops on a chain: 1 {spare_c0_ff0 (1)}
    PASS fault scan_flop_off_chain: FAIL scan flops not in exactly one chain: 991 ...

Sign-off of the slice on the development build
----------------------------------------------

``signoff run signoff/acc_slice_spare.toml`` (without ``--record``) on the development build, whose routed DEF the clean build reproduced byte for byte: 29 checks passed, and ``record`` failed only because ``runs/signoff.csv`` had no row for the configuration yet. ``frozen`` passed 8 of 8 with ``logic`` kept; cells added 240, removed 0, resized 0, moved 0; nets rerouted 64 (the 32 leaves and the 32 new tie nets); registers 3,961. Setup +9.148 ps at SS and hold +4.054 ps at FF; power 18.702 mW; drop 0.326%.
