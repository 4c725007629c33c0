Sumbe-ACC runs
==============

Each layout and sign-off run whose log we kept has one row below, the slice first. The flow rows carry the flow's own timing with the grade set-up in force: setup WNS and TNS and the worst hold slack after the clock tree and its repair, and the setup slack of ``clk`` after global routing. Overflow is the total of the global router's final congestion report, in tracks. DRC is the detailed router's count at its last iteration. Area is the flow's design area (cells, taps and macros) at the last stage reached, and placed cells are the standard cells without fill, taps and macros, as sign-off counts them. The sign-off rows give sign-off's own worst figures over modes and corners. All times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 8 7 17 12 9 7 8 8 7 10 7

   * - Level
     - Run
     - Commit or state
     - Stage reached
     - WNS / TNS
     - Worst hold
     - Setup slack after global route
     - Overflow
     - DRC
     - Area (um2)
     - Placed cells
   * - slice
     - first route
     - first slice flow, macros not clear of the M5 tracks
     - detailed routing, not closed
     - 0 / 0
     - +10.0
     - +14.9
     - 11
     - 5,616
     - 6,114 (63%)
     - not reached
   * - slice
     - first pass
     - 47d3a84, macros clear of the M5 tracks, pin strips under M5 obstructions
     - GDS
     - 0 / 0
     - +10.0
     - +17.4
     - 30
     - 0
     - 6,088 (63%)
     - 27,014
   * - slice
     - views
     - as the first pass, first hand-off views
     - GDS and views
     - 0 / 0
     - +10.0
     - +18.8
     - 23
     - 0
     - 6,063 (62%)
     - 27,013
   * - slice
     - 2
     - skew bound 40 ps, ``test_mode`` held at 0 in the flow
     - GDS and views
     - 0 / 0
     - +10.0
     - +18.0
     - 55
     - 0
     - 6,057 (62%)
     - 26,631
   * - slice
     - sign-off 1
     - database of slice run 2
     - SIGNOFF FAIL, slew on ``test_mode``
     - +32.7 / none
     - +9.7
     - not measured
     - not measured
     - 0
     - 3,752.8 in cells
     - 26,631
   * - slice
     - 3
     - eaa2181, ``test_mode`` free in the flow
     - GDS and views
     - 0 / 0
     - +10.0
     - +22.2
     - 97
     - 0
     - 6,097 (63%)
     - 27,089
   * - slice
     - sign-off 2
     - database of slice run 3
     - SIGNOFF PASS, 27 passed
     - +28.3 / none
     - +9.2
     - not measured
     - not measured
     - 0
     - 3,793.7 in cells
     - 27,089
   * - top
     - 1
     - 45 um spine, front end in the west 50%, rows in the channels
     - routed, GDS merge failed
     - 0 / 0
     - +17.1
     - +52.9
     - 39
     - 0
     - 93,550 (82%)
     - 74,467
   * - top
     - 2
     - database of top run 1, slice GDS merged (8faba2e)
     - GDS
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - 93,550 (82%)
     - 74,467
   * - top
     - 3
     - slice 82.08 um tall, reset fix in the RTL, ``test_mode`` free
     - global routing (GRT-0116)
     - -57.6 / -1,232
     - -323.0
     - not reached
     - 11,367
     - not reached
     - 92,572 (81%)
     - not reached
   * - top
     - 4
     - front end in the west 65%, blockages over the channel rows
     - detailed placement (DPL-0033)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 93,134 (82%)
     - not reached
   * - top
     - 5
     - e124493, rows cut across the channels
     - GDS
     - 0 / 0
     - -353.6
     - +3.2
     - 1,945
     - 0
     - 93,603 (82%)
     - 82,824
   * - top
     - 6
     - 5055b99 and 1a66555, clock mux from kit cells, ``test_mode`` buffered
     - detailed routing not closed, extraction stopped
     - 0 / 0
     - +10.0
     - -75.5
     - 4,114
     - 11,348
     - 93,366 (82%)
     - not reached
   * - top
     - 7
     - front end over the whole 45 um spine
     - global routing (GRT-0232)
     - -126.5 / -23,381
     - +10.0
     - not reached
     - 184,555
     - not reached
     - 95,945 (84%)
     - not reached
   * - top
     - 8
     - 60 um spine, front end in the west 65%
     - GDS
     - 0 / 0
     - +10.0
     - +41.3
     - 5,732
     - 0
     - 93,886 (77%)
     - 84,228
   * - top
     - 9
     - aa9c4df, 60 um spine, as run 8
     - GDS
     - 0 / 0
     - +10.0
     - +42.8
     - 166
     - 0
     - 93,059 (76%)
     - 74,758

   * - top
     - 11
     - 1369b5b, port-queue entries as registers, M7 to M9 straps at 5.4 um
     - GDS and views
     - 0 / 0
     - +10.0
     - +58.1
     - not measured
     - 0
     - not measured
     - not measured
   * - top
     - sign-off 1
     - database of top run 9
     - ``rtl`` could not read the port queues; ``ir`` 3.40%
     - met
     - met
     - not measured
     - not measured
     - 0
     - not measured
     - not measured
   * - top
     - sign-off 2
     - database of top run 13 (macro clocks led by about 10 ps, one strong scan-clock buffer)
     - stopped in the DRC deck; ``ir`` failed
     - met
     - met
     - not measured
     - not measured
     - 0
     - not measured
     - not measured
   * - slice
     - 8
     - ff9a382, M6 supply straps 0.576 um wide
     - GDS and views
     - 0 / 0
     - +10.0
     - not measured
     - not measured
     - 0
     - not measured
     - 27,382
   * - slice
     - sign-off 5
     - database of slice run 8
     - SIGNOFF PASS, 27 checks
     - +31.3 / none
     - +9.7
     - not measured
     - not measured
     - 0
     - 3,817.6 in cells
     - 27,382
   * - top
     - 14
     - the slice of run 8 under the top of run 13
     - GDS and views
     - 0 / 0
     - +10.0
     - +42.3
     - not measured
     - 0
     - not measured
     - about 73,600

   * - top
     - sign-off 3
     - database of top run 14
     - SIGNOFF PASS, 29 checks
     - +70.4 / none
     - +1.1
     - not measured
     - not measured
     - 0
     - 8,680.1 in cells
     - 73,637
   * - slice
     - 9
     - 0052dc6, trunk layers with leaf buffers, slice widened to 128.2 x 75.1 um
     - GDS and views
     - 0 / 0
     - +10.0
     - not measured
     - 104
     - 0
     - 6,087 (63%)
     - not counted
   * - slice
     - sign-off 6
     - database of slice run 9
     - SIGNOFF PASS, 28 checks
     - +24.8 / none
     - +9.7
     - not measured
     - not measured
     - 0
     - not measured
     - not counted
   * - slice
     - 10
     - 5f55476, no buffers kept from timing-driven placement, no crosstalk repair
     - GDS and views
     - 0 / 0
     - +10.0
     - not measured
     - 94
     - 0
     - 6,058 (63%)
     - 25,477
   * - slice
     - sign-off 7
     - database of slice run 10
     - SIGNOFF PASS, 28 checks
     - +21.0 / none
     - +2.3
     - not measured
     - not measured
     - 0
     - 3,753.6 in cells
     - not counted
   * - slice
     - 11
     - bd92a47, trunk layers without leaf buffers
     - GDS and views
     - 0 / 0
     - +10.0
     - not measured
     - 108
     - 0
     - 6,033 (63%)
     - 25,171
   * - top
     - 15
     - 0052dc6 over slice run 9, die 569.16 x 227.61 um
     - GDS
     - 0 / 0
     - +10.0
     - not measured
     - 205
     - 0
     - 92,959 (76%)
     - not counted
   * - top
     - 16
     - 5f55476 over slice run 10
     - GDS
     - 0 / 0
     - +10.0
     - not measured
     - 135
     - 0
     - 92,417 (75%)
     - 67,154
   * - top
     - 17
     - 7fb1701 over slice run 10, hold repair on the routed wires
     - GDS
     - 0 / 0
     - +10.0
     - not measured
     - 135
     - 0
     - 92,429 (75%)
     - 67,378
   * - top
     - 18
     - bd92a47 over slice run 11
     - GDS
     - 0 / 0
     - +10.0
     - not measured
     - 76
     - 0
     - 92,228 (75%)
     - 66,444
   * - slice
     - clean sign-off
     - clean checkout of 9e19c8c, slice run 11 rebuilt
     - SIGNOFF PASS, 28 checks; release PASS, 29 checks
     - +16.9 / none
     - +9.4
     - not measured
     - not measured
     - 0
     - 3,728.7 in cells
     - 25,171
   * - top
     - clean sign-off
     - clean checkout of 9e19c8c, top run 18 rebuilt
     - SIGNOFF PASS, 29 checks; release PASS, 30 checks
     - +56.2 / none
     - +10.0
     - not measured
     - not measured
     - 0
     - 7,923.9 in cells
     - 66,444
   * - top ECO
     - trial 1
     - development build, cone matched by cell function, step as a ripple chain
     - ECO to GDS
     - -328 / -7,623
     - +10.6
     - not measured
     - 305
     - 0
     - not measured
     - not counted
   * - top ECO
     - trial 3
     - development build, cone matched by simulated values, hold margin 5 ps
     - ECO to GDS; sign-off frozen only
     - +44.7 / 0
     - +10.6
     - not measured
     - 0
     - 0
     - not measured
     - 375 added
   * - top ECO
     - trial 4
     - as trial 3, hold margin just under zero
     - ECO to GDS; sign-off equiv failed on 32 registers
     - +43.3 / 0
     - +10.1
     - not measured
     - 0
     - 0
     - not measured
     - 143 added
   * - top ECO
     - trial 6
     - development build, values with uneven odds and equal supports, nearest copies
     - ECO to GDS; sign-off PASS but record
     - +14.6 / 0
     - +10.1
     - not measured
     - 0
     - 0
     - 7,940.1 in cells
     - 248 added, 87 removed
   * - slice
     - release 1.1 sign-off
     - clean checkout of 04f568e, slice run 11 rebuilt
     - SIGNOFF PASS, 28 checks
     - +16.9 / none
     - +9.4
     - not measured
     - not measured
     - 0
     - 3,728.7 in cells
     - 25,171
   * - top
     - release 1.1 sign-off
     - clean checkout of 04f568e, top run 18 rebuilt
     - SIGNOFF PASS, 29 checks
     - +56.2 / none
     - +10.0
     - not measured
     - not measured
     - 0
     - 7,923.9 in cells
     - 66,444
   * - top ECO
     - release 1.1 sign-off
     - clean checkout of 04f568e, ECO of top run 18
     - SIGNOFF PASS, 30 checks; release PASS, 31 checks
     - +29.9 / none
     - +10.0
     - not measured
     - not measured
     - 0
     - 7,940.1 in cells
     - 66,605
   * - slice ECO
     - release 1.2 sign-off
     - clean checkout of 8439202, ECO of slice run 11
     - SIGNOFF PASS, 29 checks; release PASS, 30 checks
     - +9.2 / none
     - +4.2
     - not measured
     - not measured
     - 0
     - 3,733.9 in cells
     - 25,195
   * - top over the gated slice
     - release 1.2 sign-off
     - clean checkout of 8439202, release 1.1's top ECO unchanged
     - SIGNOFF PASS, 29 checks; release PASS, 30 checks
     - +29.9 / none
     - +10.0
     - not measured
     - not measured
     - 0
     - 7,940.1 in cells
     - 66,605
   * - top edit of release 1.3
     - release 1.3 sign-off
     - clean checkout of 421d022, edit of release 1.1's top ECO
     - SIGNOFF PASS, 30 checks; release PASS, 31 checks
     - +29.9 / none
     - +10.0
     - not measured
     - not measured
     - 0
     - 7,940.0 in cells
     - 66,605
   * - slice spare stage
     - release 1.4 sign-off
     - clean clone of 968e525, spare stage on release 1.2's gated slice
     - SIGNOFF PASS, 29 checks; release PASS, 30 checks
     - +9.1 / none
     - +4.2
     - not measured
     - 0 in the edit's route
     - 0
     - 3,765.3 in cells
     - 25,435
   * - top spare stage
     - release 1.4 sign-off
     - clean clone of 968e525, spare stage on release 1.3's top over the spare slice
     - SIGNOFF PASS, 30 checks; release PASS, 31 checks
     - +29.9 / none
     - +10.0
     - not measured
     - 1 (one edge) in the edit's route
     - 0
     - 8,001.0 in cells
     - 67,070

   * - slice trunk stage
     - release 1.6 sign-off
     - clean clone of 27d319b, trunk stage on release 1.4's spare slice
     - SIGNOFF PASS, 29 checks
     - +9.5 / none
     - +4.2
     - not measured
     - 19 (12 edges) in the edit's global route
     - 0
     - 3,765.3 in cells
     - 25,435
   * - top reset gates and trunks
     - release 1.6 sign-off
     - clean clone of 27d319b, stage on release 1.5's top over the trunk slice
     - SIGNOFF PASS, 30 checks
     - +29.8 / none
     - +9.8
     - not measured
     - 92 (62 edges) in the edit's global route
     - 0
     - not measured
     - 67,075

The current databases are those of the release 1.6 sign-off run (a clean clone of 27d319b, run C of its record), which rebuilt every release from an empty build folder with hand-offs equal to the digest table's and ran release 1.6's stages. The release 1.4 sign-off run (a clean clone of 968e525) had rebuilt slice run 11, top run 18, release 1.1's ECO of the top, release 1.2's ECO of the slice and release 1.3's edit of the top from an empty build folder, with the sign-off figures of the release 1.3 sign-off run, and ran release 1.4's spare stages on the slice and the top. The ECO rows give the flow's setup slack after the ECO's repair, on extracted wires, in place of WNS, and the hold slack of the same report. Trials 2 and 5 are in the ECO's record. Top run 14 and slice run 8 were the databases before them, and top runs 9 and 13 and slice run 3 before those. Hold at the finish, from the flow's final report, was -368.8 ps in top run 5, +3.4 ps in run 8 and +9.9 ps in run 9. The DRC figure of a sign-off row is the router's count, and the DRC deck judged no marker there beyond the classes that stock blocks also break.

Records of the runs that decided something:

- Slice macro pin columns (``slice_pin_column_drc.rst``), which placed the macros clear of the M5 tracks and reached their pins from the channel.
- Slice sign-off (``slice_signoff.rst``), which left ``test_mode`` free in the flow and signed off the slice.
- Top GDS merge (``top_slice_gds.rst``), which handed the slice's GDS to the top's merge.
- Top channels and front-end region (``top_channel_rows.rst``), which put the front end in the west 65% of the spine and left the channels without rows.
- Top hold at the clock mux (``top_clock_mux_hold.rst``), which built the clock mux from named kit cells and held its select pins.
- Top spine height (``top_spine_height.rst``), which raised the spine from 45 to 60 um.
- Top sign-off (``top_signoff.rst``), which widened the supply straps for the drop at the slices' pins, cut the macro clock lead for the skew through the hierarchy, and drove the scan clock from one strong buffer.
- Cells added by the layout (``cell_accounting.rst``), which counted the cells of each step and took out the placer's own buffers and the repair against crosstalk.
- Clock trunk layers (``clock_trunk_layers.rst``), which gave every trunk net its layers and dropped the leaf buffers that spread the slice's clock.
- Clean sign-off (``clean_signoff.rst``), the one ``make signoff`` from a clean checkout with the report lines of both levels, the release runs, and the release 1.1 sign-off run.
- Stage report hold at the slice scan inputs (``flow_report_hold.rst``), which found that the top's stage report timed routed stages without wires.
- Slice checkers in the counted bench (``slice_checkers_bench.rst``), which sign-off's design check refused.
- Release 1.1 ECO (``eco_release_1_1.rst``), the stage on release 1.0's routed top and its trials.
- Power of release 1.1 (``power_release_1_1.rst``), which split the power by group and measured the banks' rates before the clocks were gated.
- Release 1.2 ECO (``eco_release_1_2.rst``), the stage on release 1.0's routed slice, its eight trials and the release 1.2 sign-off figures.
- Slice hold in release 1.2 (``slice_hold_release_1_2.rst``), which traced the gated slice's lower hold margin to the loads that its ECO moved on shared tree nets.
- Release 1.3 ECO (``scan_clock_release_1_3.rst``), the edit on release 1.1's routed top that sized down the scan clock's first buffer, its two trials and the figures before and after.
- Release 1.4 spare groups (``spare_release_1_4.rst``), the spare stages on release 1.2's slice and release 1.3's top, their trials and the figures before and after.
- Release 1.5 ``hold_base`` (``hold_base_release_1_5.rst``), the metal-only stage on release 1.4's top, its four trials, the figures before and after, and the timing of the clean ``make signoff``.
- Release 1.6 reset gates and clock trunks (``reset_gate_release_1_6.rst``), the stages on release 1.5's top and release 1.4's spare slice, their trials, the figures before and after, and the clean ``make signoff``.
