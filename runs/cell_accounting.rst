Cells added by the layout
=========================

The top synthesizes to 44,048 cells and is placed with 73,637, and the slice goes from 17,427 to 27,382, eight times over. The specification's estimate for the whole block is about 209,000 placed cells, and we stand at 292,693. This record counts the cells that each layout step added, names what each group serves, and lists which can go without giving up a limit. All figures come from the frozen databases and logs of the last signed-off runs (commit ff9a382), top run 14 over slice run 8. The trials below were run on copies of those databases in memory and wrote nothing back.

Cause
-----

**Top: timing-driven placement buffers in the spine's end bands.** The placement regions of the top (the front end, the four columns and the rest of the spine) hold every cell of the netlist. A cell in no group is kept out of every region, which leaves it the two 5.4 um bands at the ends of the spine, since the channels have no rows. The buffers that timing-driven global placement adds stayed in their driver's region (all but 32 of those behind grouped cells), but a buffer behind a slice output, a port or a port buffer has no region. Of the 19,070 buffers of global placement, 4,000 stood in the end bands: 1,030 behind slice outputs, 174 behind port buffers, and 2,754 further down such chains. A slice output at x = 328 um with one load at x = 407 um ran east to a buffer at x = 545 um and back:

.. code-block:: text

   u_slice3/drain_data[122] at 327.8 86.4
     -> BUFx3 at 327.7 115.6 -> 5 BUFx2, 36 um apart, to 508.8 129.7
     -> global placement's buffer at 545.2 129.7
     -> 3 BUFx2 back west -> u_join1 OR3x2 at 407.3 130.1

Placement repair then kept those detours within the 90 ps slew limit with chains of repeaters. It found no fanout violation, since global placement had already split the 810 nets with more than 20 loads, with about 4,700 of its buffers:

.. code-block:: text

   [INFO RSZ-0034] Found 5105 slew violations.
   [INFO RSZ-0036] Found 29 capacitance violations.
   [INFO RSZ-0037] Found 4200 long wires.
   [INFO RSZ-0038] Inserted 13815 buffers in 6147 nets.

Of these 13,815 buffers, 8,885 sit in 1,975 buffer trees that pass through a buffer in an end band, and 1,654 on ``scan_en``, which reaches all 6,128 scan flops (559 in the trial below). The detours doubled the wire. Global placement ended at 1,116,675 um of HPWL against 592,789 um when it adds no buffers. Setup repair after the tree then took 10,253 buffers out again.

**Slice: timing-driven placement buffers where no path needed them.** The slice met setup all through global placement (worst slack +50 ps, no negative slack). Global placement still added 8,106 cells, 3,702 of them inverters that stand in pairs where one buffer would do. After a global placement without them, placement repair needs 3,859 buffers for its 2,488 slew, 175 fanout and 17 capacitance violations.

**Top: crosstalk repair after global routing.** The repair after global routing found 4 slew violations and 23 long wires, and inserted 1,913 buffers in 1,855 nets. By its own count, 1,773 of those nets run into or over the slices and were sharpened against crosstalk. No limit asks for that. Sign-off times setup and hold on extracted wires with 5% OCV and checks slew, capacitance and fanout, and it has no noise check. With the repair's crosstalk cures off, the same step inserts 122 buffers and leaves the same slew, capacitance and fanout report (trial below). This is the only place where a crosstalk repair acts on nets. Placement repair changed by 8 buffers with it off, and the slice's repair after global routing flagged no net into or over a block. The flow's scripts ask for no crosstalk analysis, and no database of either level carries one.

**Hold margin.** Hold repair adds 2,023 buffers to each slice (1,342 after the tree, 681 after global routing) and 2,393 to the top (916 and 1,477). ``HOLD_SLACK_MARGIN`` is 10 ps at both levels. After global routing the slice's worst hold was already +5.5 ps, so none of its 681 buffers mended a miss. When no end falls under the margin, the hold repair still pads the ends that meet it narrowly, against coupling and variation, up to 0.6% of the area (495 buffers in the slice at a margin of 5 ps). Only a margin just under zero stops that padding.

**Smaller groups.** 4,838 of the top's 7,705 synthesized inverters, and 1,822 of the slice's 3,313, stand behind a QN pin or ahead of D pins alone. The kit's only scan flop, ``SDFHx1``, gives QN alone, and synthesis keeps every register in its own polarity for the equivalence and register checks. Each slice has 516 tie cells, 512 of them on the register files' write-mask pins, one to a pin. At the top, 197 of the 288 input port buffers left ended as delay cells, on inputs whose hold bound is 0 ps at the port. Most of the slice's output port buffers were sized down to ``BUFx2`` against the 5 fF load of its constraints. Each slice output that runs more than about 60 um at the top therefore needs a buffer there. The routed step runs no repair at either level.

Counts
------

The tables come from ``tools/count_added_cells.py`` on the two snapshot folders. Added and Taken out come from the step's log. Taken out also counts the synthesized cells that were removed or rebuilt. In the final netlist counts the cells of the final database by the step that first put them in. The rows without fill and taps add up to the placed count that sign-off reports.

.. list-table:: acc_slice: 17,427 cells synthesized, 27,382 placed (676 synthesis buffers taken out before placement)
   :header-rows: 1
   :widths: 26 44 10 10 10

   * - Step
     - Serves
     - Added
     - Taken out
     - In the final netlist
   * - Synthesis
     - logic and registers; 1,822 inverters at QN-only flops
     - 17,427
     - 1,523
     - 15,904
   * - Tie cells
     - constant pins
     - 516
     -
     - 516
   * - Taps and endcaps
     - physical only
     - 1,930
     -
     - 1,930
   * - Port buffers
     - ports
     - 339
     -
     - 271
   * - Timing-driven global placement
     - setup, fanout, slew
     - 8,106
     -
     - 6,664
   * - Placement repair
     - nets: 30 slew, 61 near a limit
     - 66
     -
     - 48
   * - Clock tree and clock hooks
     - clock; 16 from the hooks
     - 341
     -
     - 341
   * - Setup repair after the tree
     - setup; 0 cells of rebuilt logic
     - 1,362
     - 1,487
     - 1,326
   * - Hold repair after the tree
     - hold
     - 1,342
     -
     - 1,337
   * - Repair after global route
     - nets: 8 slew, 16 near a limit
     - 15
     -
     - 16
   * - Setup repair after global route
     - setup; 113 cells of rebuilt logic
     - 291
     - 103
     - 278
   * - Hold repair after global route
     - hold
     - 681
     -
     - 681
   * - Repair after detailed route
     - not run
     - 0
     -
     - 0
   * - Fillers and decaps
     - physical only
     - 27,773
     -
     - 27,773
   * - Placed cells
     - without fill, taps and macros
     -
     -
     - 27,382

.. list-table:: sumbe_acc: 44,048 cells synthesized, 73,637 placed (1,763 synthesis buffers taken out before placement)
   :header-rows: 1
   :widths: 26 44 10 10 10

   * - Step
     - Serves
     - Added
     - Taken out
     - In the final netlist
   * - Synthesis
     - logic and registers; 4,838 inverters at QN-only flops
     - 44,048
     - 2,745
     - 41,303
   * - Tie cells
     - constant pins
     - 11
     -
     - 10
   * - Taps and endcaps
     - physical only
     - 2,708
     -
     - 2,708
   * - Port buffers
     - ports
     - 633
     -
     - 577
   * - Timing-driven global placement
     - setup, fanout, slew
     - 19,070
     -
     - 13,278
   * - Placement repair
     - nets: 5,105 slew, 29 capacitance, 4,200 long wire, 1,071 near a limit, 1 into or over blocks (noise)
     - 13,815
     -
     - 9,146
   * - Clock tree and clock hooks
     - clock; 17 from the hooks
     - 870
     -
     - 870
   * - Setup repair after the tree
     - setup; 852 cells of rebuilt logic
     - 4,896
     - 10,253
     - 4,368
   * - Hold repair after the tree
     - hold
     - 916
     -
     - 916
   * - Repair after global route
     - nets: 4 slew, 23 long wire, 210 near a limit, 1,773 into or over blocks (noise)
     - 1,913
     -
     - 1,619
   * - Setup repair after global route
     - setup; 0 cells of rebuilt logic
     - 73
     - 784
     - 73
   * - Hold repair after global route
     - hold
     - 1,477
     -
     - 1,477
   * - Repair after detailed route
     - not run
     - 0
     -
     - 0
   * - Fillers and decaps
     - physical only
     - 141,912
     -
     - 141,912
   * - Placed cells
     - without fill, taps and macros
     -
     -
     - 73,637

Trials
------

Each trial repeats one step of the flow from the snapshot's database before that step, with the flow's libraries, constraints, cells kept out and arguments. The unchanged runs gave the flow's own counts again, to within five cells (19,070 and 13,820 buffers at the top's placement, 8,106 and 66 in the slice, 1,913 after the top's global routing, 1,338 and 681 hold buffers in the slice). No trial went on to the clock tree, routing or sign-off, so the setup figures are on ideal clocks and estimated wires. The setup repair after placement stands in for the repair after the tree.

.. list-table:: Global placement without buffering (``GPL_KEEP_OVERFLOW = 0``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Top now
     - Top trial
     - Slice now
     - Slice trial
   * - Cells after global placement
     - 64,708
     - 45,643
     - 26,951
     - 19,542
   * - HPWL after global placement (um)
     - 1,116,675
     - 592,789
     - 204,385
     - 186,566
   * - Buffers from placement repair
     - 13,820
     - 13,019
     - 66
     - 3,859
   * - Cells after placement repair
     - 78,527
     - 58,661
     - 27,017
     - 23,401
   * - Worst setup slack then (ps)
     - -497
     - -1,210
     - +47.6
     - -81.2
   * - Cells after setup repair
     - 70,658
     - 64,043
     - 27,215
     - 25,146
   * - Worst setup slack then (ps)
     - +83.1
     - +71.0
     - +86.4
     - +65.0

.. list-table:: Top, repair after global routing, from the database after the tree
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Crosstalk cures on (now)
     - Crosstalk cures off
   * - Buffers from the repair
     - 1,913 in 1,855 nets
     - 122 in 122 nets
   * - Setup repair, buffers taken out and added
     - 784 and 73
     - none needed
   * - Hold buffers
     - 1,477
     - 1,367
   * - Worst setup and hold slack after repair (ps)
     - +44.2, +10.05
     - +57.9, +10.05
   * - Slew, capacitance and fanout violations left
     - one clock buffer input, 65.2 ps against 60 ps
     - the same

.. list-table:: Slice, hold buffers by margin
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hold margin (ps)
     - 10 (now)
     - 5
     - just under 0
   * - After the tree, hold buffers put back
     - 1,338
     - 1,007
     - 952
   * - Worst hold after the tree (ps)
     - +10.0
     - +7.0
     - +7.0
   * - After global routing, hold buffers
     - 681
     - 495
     - 0
   * - Worst hold after global routing (ps)
     - +11.3
     - +8.8
     - +5.5

Recommended changes
-------------------

The savings are from the trials, each on its own. They were not tried together, and none went through a whole layout and sign-off.

1. ``GPL_KEEP_OVERFLOW = 0`` in the PLACEMENT section of ``flow/sumbe_acc/config.mk``. Global placement stays timing-driven in its net weights but adds no buffers. Placement repair, with the regions already cleared, then puts its buffers beside their nets. The saving is about 6,600 cells, 9% of the top. No limit asks for the cells that go, since they kept the slew limit on detours that the end bands made. The risk is the repair after the tree, which starts further behind: -1.21 ns against -0.50 ns after placement repair, mostly on the ``rst_n`` bound to ``west_ready``, the west ready register and the east outputs. The trial's setup repair closed it at +71 ps with ideal clocks.
2. ``GPL_KEEP_OVERFLOW = 0`` in ``flow/acc_slice/config.mk`` as well. The saving is about 2,070 cells a slice, about 16,500 over the eight. Placement repair still splits every net over 20 loads and keeps slew and capacitance within their limits. The risk is setup after the tree, which had +86 ps with ideal clocks and has +65 ps, and the slice's timing views, which are written again.
3. Crosstalk cures off at the top. The switch is the layout tool's own, kept in the database, so it is set once at the floorplan from ``tools/flow.mk``. The saving is about 1,200 cells after global routing (1,791 fewer repair buffers and 110 fewer hold buffers, with no setup repair needed). No limit asks for these cells, because sign-off has no crosstalk check and the slew, capacitance and fanout report is unchanged. The risk is that, with no noise analysis in sign-off, nothing now bounds coupling on nets over the slices. The slice does not need the switch.
4. ``HOLD_SLACK_MARGIN = 5`` in ``flow/acc_slice/config.mk``. The saving is about 520 hold buffers a slice (330 after the tree and 190 after global routing), about 4,200 over the eight. The hold limit is 0 ps at FF and SS with 5% OCV. The slice signed off at +9.2 to +9.7 ps with a flow margin of 10 ps, so about +5 ps is to be expected. A margin just under zero would save about 1,070 a slice but leaves only the estimate's +5.5 ps, so it needs a sign-off run first. The top keeps 10 ps, since it signed off at +1.1 ps.
5. A load of about 15 fF on the slice's output ports in ``constraints/acc_slice.sdc``, in place of 5 fF, so that the slice's output buffers are sized for the spine's wires. The saving is about 650 buffers at the top: in the trial of change 1, 637 slice outputs each got a single buffer within 60 um of the pin. The slew limit stays with the slice's own drivers. The risk is the slice's output paths and power, and the views change. This was not tried.
6. Long drain-bus nets on M6 and M7. The three drain joins held about 2,400 repair buffers in the trial of change 1. M6 and M7 have about a third of the resistance of the estimate's wire, which could take off perhaps 40% of those buffers. The risk is tracks shared with the clock trunks, and the way to give nets their layers is again the layout tool's own. This was not tried.

These stay:

* The 810 fanout splits at the top, the clock tree (fanout 20 and 60 ps at the registers) and the tie cells, which carry limits or function. In a trial the layout tool's tie sharing merged none of the 512 write-mask ties.
* The port buffers. At the top many of them hold the west inputs' hold delay, and in the slice they are the output drive.
* The inverters of the QN-only scan flops, which stay as long as registers keep their polarity.
* The hold cells after global routing. Letting the top's hold repair there use the ``HB*`` delay cells made it worse in a trial: 1,750 hold buffers, and 660 setup buffers added.

Taken together, changes 1 to 4 would bring the top to about 65,800 cells and each slice to about 24,800, about 264,000 for the block, if they add up as tried. That is still above the specification's estimate. Nothing here changes the synthesized netlists.

Applied
-------

Changes 1, 2 and 3 went into one run of both levels (5f55476 and 012b609), together with the trunk layers and the wider slice of the same day, and the clean sign-off build gave the counts below (``tools/count_added_cells.py`` on that build, whose output the tables are). Change 4 was not applied. The flat check through the hierarchy reads hold inside a slice 4 to 6 ps worse than the slice alone, and the slice now signs off with less hold in hand than before, so the 10 ps margin stays. Change 5 was not applied either, because the sign-off limits time the slice's ports at 5 fF and the constraints keep that load. Change 6 was not tried.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placed cells
     - ff9a382
     - Clean sign-off build
     - Change
   * - Slice
     - 27,382
     - 25,171
     - -2,211
   * - Top
     - 73,637
     - 66,444
     - -7,193
   * - Block (8 slices and the top)
     - 292,693
     - 267,812
     - -24,881

At the top, placement repair now adds 12,445 buffers and keeps 8,968, where global placement and placement repair together kept 22,424 before. Setup repair after the tree starts further behind and keeps 11,390 cells, against 4,368 before, so the two changes together take off about 7,000 cells at the top rather than the 7,800 of the trials. The repair after global routing adds 63 buffers in place of 1,913. The tables' row for repair after detailed route reads not run, because the top's repair on the routed wires (7fb1701) found hold at +10.1 ps on its own reading, above its 5 ps margin, and changed nothing.

.. list-table:: acc_slice: 17,294 cells synthesized, 25,171 placed (666 synthesis buffers taken out before placement)
   :header-rows: 1
   :widths: 26 44 10 10 10

   * - Step
     - Serves
     - Added
     - Taken out
     - In the final netlist
   * - Synthesis
     - logic and registers; 1,798 inverters at QN-only flops
     - 17,294
     - 1,361
     - 15,933
   * - Tie cells
     - constant pins
     - 516
     - 
     - 516
   * - Taps and endcaps
     - physical only
     - 1,966
     - 
     - 1,966
   * - Port buffers
     - ports
     - 339
     - 
     - 339
   * - Timing-driven global placement
     - setup, fanout, slew
     - 0
     - 
     - 0
   * - Placement repair
     - nets: 2,540 slew, 28 capacitance, 171 fanout, 436 near a limit
     - 3,850
     - 
     - 3,391
   * - Clock tree and clock hooks
     - clock; 19 from the hooks
     - 342
     - 
     - 342
   * - Setup repair after the tree
     - setup; 195 cells of rebuilt logic
     - 3,742
     - 1,404
     - 3,055
   * - Hold repair after the tree
     - hold
     - 856
     - 
     - 855
   * - Repair after global route
     - nets: 17 near a limit
     - 2
     - 
     - 2
   * - Setup repair after global route
     - setup; 159 cells of rebuilt logic
     - 159
     - 0
     - 159
   * - Hold repair after global route
     - hold
     - 579
     - 
     - 579
   * - Repair after detailed route
     - not run
     - 0
     - 
     - 0
   * - Fillers and decaps
     - physical only
     - 23,671
     - 
     - 23,671
   * - Placed cells
     - without fill, taps and macros
     - 
     - 
     - 25,171

.. list-table:: sumbe_acc: 43,948 cells synthesized, 66,444 placed (1,806 synthesis buffers taken out before placement)
   :header-rows: 1
   :widths: 26 44 10 10 10

   * - Step
     - Serves
     - Added
     - Taken out
     - In the final netlist
   * - Synthesis
     - logic and registers; 4,919 inverters at QN-only flops
     - 43,948
     - 3,373
     - 40,575
   * - Tie cells
     - constant pins
     - 11
     - 
     - 10
   * - Taps and endcaps
     - physical only
     - 2,817
     - 
     - 2,817
   * - Port buffers
     - ports
     - 633
     - 
     - 610
   * - Timing-driven global placement
     - setup, fanout, slew
     - 0
     - 
     - 0
   * - Placement repair
     - nets: 7,321 slew, 272 capacitance, 807 fanout, 71 near a limit
     - 12,445
     - 
     - 8,968
   * - Clock tree and clock hooks
     - clock; 16 from the hooks
     - 912
     - 
     - 912
   * - Setup repair after the tree
     - setup; 796 cells of rebuilt logic
     - 14,115
     - 5,651
     - 11,390
   * - Hold repair after the tree
     - hold
     - 1,391
     - 
     - 1,391
   * - Repair after global route
     - nets: 3 slew, 80 near a limit
     - 63
     - 
     - 116
   * - Setup repair after global route
     - setup; 178 cells of rebuilt logic
     - 675
     - 625
     - 610
   * - Hold repair after global route
     - hold
     - 1,862
     - 
     - 1,862
   * - Repair after detailed route
     - not run
     - 0
     - 
     - 0
   * - Fillers and decaps
     - physical only
     - 141,144
     - 
     - 141,144
   * - Placed cells
     - without fill, taps and macros
     - 
     - 
     - 66,444

Not checked
-----------

The trials themselves changed nothing in the flow and ran no layout stage or sign-off. The setup figures of the placement trials are on ideal clocks, so the clock lead, the register files' clock aim, the skew through the hierarchy and the trunk layers were not looked at. Whether the savings of changes 1 and 3 add up was not tried, because fewer detours may leave fewer nets over the slices. The front end's placement density was not varied.
