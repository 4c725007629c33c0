Clean sign-off
==============

``make signoff SIGNOFF_FLAGS=--record`` ran once in a clean clone of commit 9e19c8c, with an empty build folder. It synthesized and laid out both levels, gathered the hand-off (20 of 20 files at each level, checked complete), ran sign-off on the slice and then on the top, and ran the project's own checks at each level. It took about 54 minutes. Its routed DEF and netlist at both levels are identical to those of slice run 11 and top run 18, which were built from the same inputs. Both levels end ``SIGNOFF PASS``, and every check of the project's own passes.

.. code-block:: text

   SIGNOFF PASS acc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.016897 hold_slack_ns=0.009367 ...
   SIGNOFF PASS sumbe_acc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=1.2955e+05 ... setup_slack_ns=0.056217 hold_slack_ns=0.00998 ...

   ir drop/VSS pass 0.77943 % (at most 0.8), 5.46 mV at g_bank[7].u_bank.g_macro.u_sram_clock_buffer_0 (120.582, 34.02)
   ir drop/VSS pass 0.96543 % (at most 1.2), 6.76 mV at u_slice5 (213.288, 42.093)
   goals die_area_um2 pass 1.2955e+05 (at most 1.3e+05)
   mutants all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)

.. code-block:: text

   PASS clock network: 68 trunk nets, 323 leaf nets
   PASS clock network: 195 trunk nets, 807 leaf nets
   PASS func slow insertion delay: 560.2 ps at most (595)
   PASS func slow skew: 60.1 ps, arrivals 500.1 (u_slice0/g_bank[5].u_bank.g_macro.u_sram/rclk) to 560.2 ps (u_slice4/u_pipe1.held_word[32]$_DFF_P_/CLK) (100)
   PASS func fast hold: worst slack 9.7 ps between registers, at u_slice1/u_touched.g_row[9].row_flags[26]$_SDFF_PP0_/SI
   PASS aspect 2.50:1 (2.45 to 2.55)
   PASS chain 39: 766 flops, not inverting, 257 of 257 bits out after 766 shifts
   FIGURE west_to_sram_write_cycles 12

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ff9a382 (slice sign-off 5, top sign-off 3)
     - Clean sign-off run of 9e19c8c
   * - Slice setup and hold slack
     - +31.3 ps, +9.7 ps
     - +16.9 ps, +9.4 ps
   * - Top setup and hold slack
     - +70.4 ps, +1.1 ps
     - +56.2 ps, +10.0 ps
   * - Flat skew, insertion at SS (func)
     - 79.9 ps, 581.6 ps
     - 60.1 ps, 560.2 ps
   * - Trunk nets off their layers, slice and top
     - 4 of 65, 15 of 194
     - 0 of 68, 0 of 195
   * - Static drop, slice and top (worst rail)
     - 0.35%, 0.91%
     - 0.78%, 0.97%
   * - Die, top
     - 551.88 x 233.01 um, 2.37:1
     - 569.16 x 227.61 um, 2.50:1
   * - Placed cells, slice and top
     - 27,382 and 73,637
     - 25,171 and 66,444
   * - SLVT share, slice and top
     - 2.4%, 5.5%
     - 2.2%, 11.6%
   * - Mutants caught over all modules, slice and top
     - 90%, 97%
     - 100% (90% by the design's bench alone), 100%
   * - Power on the workload, top with its slices
     - 437.9 mW
     - 436.8 mW

The slice's drop rose from 0.35% to 0.78% of its 0.8% share when it became wider and lower. The worst point is at the register files' clock buffers along the south edge, and the figure rests on the register files' typical-only power, so it is an estimate with little margin. Setup slack fell at both levels. The cells now carry the composed late derate of 1.1025 in place of 1.10 and the register files 1.155 in place of 1.15, and both layouts changed with the wider slice and the placement settings, so the share of each was not separated.

What sign-off says it did not check: LVS traced the GDS's metal and vias to the cells' pins and extracted no device, since ASAP7 has no LVS deck. The DRC deck ran on a sample of windows (36 of 112 in the slice, 263 of 1,311 at the top) and left out the 11 and 16 rules that stock blocks also break (28,018 and 413,504 markers). The register files have no layout and stand as their LEF pins. The top's ``rst_n`` crossing into the west registers rests on its written reason, and the top times the slices by their Liberty views, not flat, which the project's own flat check covers.

The top's repair on the routed wires came in with top run 17. In top run 16 the flow's stage report (``make report`` at FF) read hold at nine slice scan inputs from -1.9 to -15.6 ps, where the global-route repair had met them. With the routed repair, sign-off's ``--only slack`` on run 17 read +10.3 ps of hold at the top and named no slice input among its worst paths, while the same stage report on run 17 still read -10.5 ps there. That difference between the stage report and sign-off was not explained here. It was later traced to the stage report, which timed routed stages without wires (runs/ record Stage report hold at the slice scan inputs). Sign-off was not run on run 16. In run 18 and the clean run, the routed repair found hold at +10.1 ps on its own reading and changed nothing.

Release runs
------------

``signoff run --release`` ran on each level in a clean clone of eed1846, whose build folder was the clean run's, so that both runs judged the same databases. eed1846 differs from 9e19c8c only in documents, records, pictures, the recorded figures and an empty pending list. The first try of the slice failed only its ``record`` check, because the clone still held the figures recorded on ff9a382. With the clean run's figures committed, both levels passed, and ``record`` compared every figure with the clean run's.

.. code-block:: text

   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 3728.7, recorded as 3817.6 (within 76.4)
           fail wire_length_um: 2.2716e+05, recorded as 2.3601e+05 (within 4.72e+03)
   SIGNOFF PASS acc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sumbe_acc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the release the slice's mutant figure counts its design's bench alone, 27 of 30 caught (90%, bar 85%), since three survivors are caught only by the slice's extra bench.

Release 1.1 sign-off run
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once more in a clean clone of 04f568e, with an empty build folder, after the release 1.1 ECO had landed. It took 82 minutes. It rebuilt release 1.0's slice and top, ran the ECO on the top, gathered the three hand-offs (20 of 20 files each, checked complete), signed off the slice, the frozen top and the ECO, and ran the project's checks on all three.

.. code-block:: text

   SIGNOFF PASS acc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumbe_acc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sumbe_acc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FIGURE west_to_sram_write_cycles 12
   LATENCY PASS

Release 1.0's databases came out as its clean build of 9e19c8c left them: the routed DEF, the final and synthesized netlists, the top's final database and the slice's Liberty views and LEF are identical byte for byte, and both GDS files hold the same records apart from the dates in their headers. The slice's and the frozen top's figures equal those above, and so do the recorded figures of both levels. The ECO's figures and report lines are in the runs/ record Release 1.1 ECO.

``signoff run --release signoff/sumbe_acc_eco.toml`` then ran in the same clone on the same build and ended ``SIGNOFF PASS sumbe_acc_eco: 31 passed`` with nothing open, its ``record`` check passing 17 of 17 figures against the figures that the run above recorded. Release 1.0's levels were not released again, since their databases and figures are unchanged.

Release 1.2 sign-off run
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once more in a clean clone of 8439202, with an empty build folder, after the release 1.2 ECO had landed. It took 137 minutes, and ended with exit status 2 because one project check failed. It rebuilt release 1.0's slice and top and release 1.1's ECO of the top, ran the release 1.2 ECO on the slice, merged release 1.1's top with the gated slice and wrote its views again, gathered the five hand-offs (20 of 20 files each, checked complete), signed off all five configurations, and ran the project's checks on every level of every release.

.. code-block:: text

   SIGNOFF PASS acc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumbe_acc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sumbe_acc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS acc_slice_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumbe_acc_gated: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   project checks: checks at sumbe_acc
   FAIL shift slow clock transition: 61.0 ps at most, at scan_clock_buffer/A, over 46182 clock pins; 1 over 60 ps
   project checks failed: checks at sumbe_acc
   project checks: eco-checks at sumbe_acc
   FAIL shift slow clock transition: 61.0 ps at most, at scan_clock_buffer/A, over 46182 clock pins; 1 over 60 ps
   project checks failed: eco-checks at sumbe_acc
   project checks: gated-checks at sumbe_acc
   FAIL shift slow clock transition: 61.0 ps at most, at scan_clock_buffer/A, over 46470 clock pins; 1 over 60 ps
   project checks failed: gated-checks at sumbe_acc

Releases 1.0 and 1.1 came out as their clean build of 04f568e left them: the routed DEFs, the final and synthesized netlists, the tops' final databases, and the slice's and the tops' LEF, Liberty views, netlist and SPEF are identical byte for byte, and the three GDS files hold the same records apart from the dates in their library and cell headers. Their figures equal those of the release 1.1 sign-off run. The gated slice's routed DEF equals the one that the development build gave.

Every other item of the project's checks passed at all five levels: floorplan and scan targets, trunk layers, SLVT share, flat timing with skew and insertion, scan shift through every chain, the four-state reset run and the west-to-SRAM latency (12 cycles at worst at every level), and the release 1.1 step check. The one failure is the clock transition item that the flat timing check gained in this release. It finds the same pin at all three tops, which share release 1.0's top database: the net from the ``scan_clk`` port to ``scan_clock_buffer/A`` reaches 61.0 ps at SS in shift under the constraints' ``BUFx4`` driver (60.9 ps when OpenSTA reads sign-off's own parasitics of release 1.1's top), against 60 ps. No other clock pin of any level goes over 57.4 ps. Sign-off's electrical check judges that pin at 90 ps. The item stands in ``tb/pending``, and the top's database and constraints are frozen since release 1.0.

``signoff run --release`` then ran on both release 1.2 configurations in the same clone on the same build, one after the other, and ended ``SIGNOFF PASS acc_slice_gated: 30 passed`` and ``SIGNOFF PASS sumbe_acc_gated: 30 passed`` with nothing open, their ``record`` checks passing 16 of 16 and 17 of 17 figures against the run above. At the release the slice's mutant figures count its design's bench alone: 27 of 30 over all modules (bar 85%) and 18 of 20 in control logic (bar 70%). Releases 1.0 and 1.1 were not released again, since their databases and figures are unchanged.

Release 1.3 sign-off run
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once more in a clean clone of 421d022, with an empty build folder and an empty HOME, after the release 1.3 edit had landed. It took 189 minutes (11,344 s, partly beside CI runs) and exited 0. It rebuilt release 1.0's slice and top, release 1.1's ECO of the top and release 1.2's ECO of the slice, ran the release 1.3 edit on release 1.1's top, gathered the six hand-offs (20 of 20 files each, checked complete), signed off all six configurations, and ran the project's checks on every level of every release.

.. code-block:: text

   SIGNOFF PASS acc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumbe_acc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sumbe_acc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS acc_slice_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumbe_acc_gated: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sumbe_acc_scan_clock: 30 passed; not applicable: antenna, rebuilt, faults, record
   project checks: checks at sumbe_acc
   OPEN shift slow clock transition: 61.0 ps at most, at scan_clock_buffer/A, over 46182 clock pins; 1 over 60 ps (pending: sumbe_acc,sumbe_acc_eco,sumbe_acc_gated/hier_timing/clock_transition@scan_clock_buffer/A)
   CHECK OPEN
   project checks: scan-clock-checks at sumbe_acc
   PASS shift slow clock transition: 57.1 ps at most, at u_slice0/g_bank[4].u_bank.g_macro.u_sram_clock_buffer_1/Y, over 46470 clock pins; 0 over 60 ps
   PASS shift slow insertion delay: 540.0 ps at most (595)
   PASS shift fast hold: worst slack 4.8 ps between registers, at u_slice1/u_touched.g_row[8].row_flags[37]$_SDFF_PP0_/SI
   PASS chain 39: 766 flops, not inverting, 257 of 257 bits out after 766 shifts
   FIGURE west_to_sram_write_cycles 12
   EXIT 0 after 11344 s

Releases 1.0 to 1.2 came out as their clean build of 8439202 left them: the routed DEFs, the final and synthesized netlists, the final databases, and the LEF, Liberty views, netlists and SPEF of every view folder compared are identical byte for byte, and the five GDS files hold the same records apart from the dates in their library and cell headers. Their sign-off figures equal those of the release 1.2 sign-off run, and ``--record`` added rows for the new configuration alone. Release 1.3's routed DEF, netlist, SPEF and GDS records equal those that the development build gave from the same inputs.

Every project check passed at release 1.3's top and at the gated slice, with nothing held open: floorplan and scan targets, trunk layers, SLVT share, flat timing with skew, insertion and every clock pin's transition, scan shift through every chain, the four-state reset run and the west-to-SRAM latency. The three earlier tops failed only the clock transition item on ``scan_clock_buffer/A``, which ``tb/pending`` holds for them, so their checks ended open and the make passed.

``signoff run --release`` then ran on ``acc_slice_gated`` and ``sumbe_acc_scan_clock`` in the same clone on the same build, one after the other, each with its own output folder.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acc_slice_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sumbe_acc_scan_clock: 31 passed; not applicable: antenna, rebuilt, faults

Both passed with nothing open, their ``record`` checks comparing every figure with the run above. At the release the slice's mutant figures count its design's bench alone, as in release 1.2. Releases 1.0 to 1.2's other configurations were not released again, since their databases and figures are unchanged.

Release 1.4 sign-off run
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 968e525, with an empty build folder and an empty HOME, on a machine that held no earlier build. It rebuilt release 1.0's slice and top, release 1.1's ECO of the top, release 1.2's ECO of the slice and release 1.3's edit of the top, ran the release 1.4 spare stages on the slice and the top, gathered the eight hand-offs (20 of 20 files each, checked complete), and then ran the eight sign-offs and the project's checks on every level of every release side by side, three at a time on four threads each. For its first 46 minutes two CI runs shared the machine with it. It exited 0 after 24,265 s (404 minutes).

.. code-block:: text

   SIGNOFF PASS acc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumbe_acc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sumbe_acc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS acc_slice_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumbe_acc_gated: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sumbe_acc_scan_clock: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS acc_slice_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumbe_acc_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       8 of 8 items passed, 438 s
   PASS  goals        7 of 7 items passed, 0 s
   OPEN shift slow clock transition: 61.0 ps at most, at scan_clock_buffer/A, over 46182 clock pins; 1 over 60 ps (pending: sumbe_acc,sumbe_acc_eco,sumbe_acc_gated/hier_timing/clock_transition@scan_clock_buffer/A)
   PASS func fast skew: 41.2 ps, arrivals 284.9 (u_crossbar.g_port[3].u_fifo.g_entry[0].entry_q[16]$_DFF_P_/CLK) to 326.1 ps (u_slice1/spare_gap_ff1/CLK) (100)
   PASS largest distance from a placed standard cell to a complete group: 39.0 um (input49), target 40 um
   PASS largest distance from a placed standard cell to a complete group: 29.6 um (g_bank[3].u_bank.g_macro.u_sram_84), target 30 um
   EXIT 0 after 24265 s

The build took about 115 minutes to the last hand-off; the slices' three sign-offs took 26 to 28 minutes each beside the checks, and each top's about 125 to 137 minutes on four threads, most of it in the DRC deck's windows. The second round held only the two tops of releases 1.3 and 1.4, so about seven cores stood idle in it until the spare slice's release run, and then the spare top's, took them (below).

The machine that had held the clean build of release 1.3's sign-off run was replaced before this run, so its files could not be compared with it byte for byte. What was compared: ``--record`` wrote rows for ``acc_slice_spare`` and ``sumbe_acc_spare`` alone and left every recorded figure of the other six configurations as it was, so releases 1.0 to 1.3 came out with the figures of their release 1.3 sign-off run; the spare levels' pictures drawn from this build equal those committed from the development build of c0d9196 (their groups did not change). ``make handoff-digests`` then wrote the digests of this run's eight hand-offs to ``runs/handoff_digests.tsv``, which ``make handoff-compare`` compares a later build with.

Every project check passed at release 1.4's top and slice, with nothing held open: floorplan and scan targets with the spare flops on no chain, trunk layers, SLVT share, flat timing with skew, insertion and every clock pin's transition, scan shift through every chain, the four-state reset run, the west-to-SRAM latency, the spare check and the four planted cases at each level. Release 1.3's levels passed as in its own run, and the three earlier tops failed only the clock transition item on ``scan_clock_buffer/A``, which ``tb/pending`` holds for them, so their checks ended open and the make passed.

``signoff run --release`` then ran on ``acc_slice_spare`` and ``sumbe_acc_spare`` in the same clone on the same build, each with its own output folder (``build/signoff-release``), on four and six threads, beside the make's last two sign-offs and then after it:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acc_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   exit 0 after 1877 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sumbe_acc_spare: 31 passed; not applicable: antenna, rebuilt, faults
   exit 0 after 5690 s

Both passed with nothing open, their ``record`` checks comparing every figure with the run above. Releases 1.0 to 1.3's configurations were not released again, since their figures are unchanged.
