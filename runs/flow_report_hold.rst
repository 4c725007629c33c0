Stage report hold at the slice scan inputs
==========================================

The top's stage report (``make LEVEL=sumbe_acc report``) is the timer that an ECO's repairs will rest on. In top runs 16 and 17 it read hold at the slices' scan inputs (``u_sliceN/scan_in[k]``, FF) down to -15.6 and -10.5 ps, where sign-off's slack check read +10.3 ps on run 17 with none of those pins among its worst. The clean sign-off record left the difference unexplained. On the clean build the flow's stage report at FF reads -14.1 ps at ``u_slice6/scan_in[1]`` in func and -12.0 ps in shift, with 8 of the 32 slice scan inputs below zero. Sign-off's slack check reads +16.4 and +18.4 ps at the same pin, and no slice scan input below zero.

Cause
-----

The flow's stage report timed every routed stage without wires. It extracted the routed database but never gave the result to the timer. The router keeps an extraction from its timer until it is written out and read back as SPEF, and the report did neither, so the timer ran on pin loads alone and warned only that the placed design had no parasitics. The slice's report passed its extraction on. The top's never had, since it was first written (8faba2e). Sign-off's timer, given no SPEF, reads the same miss (-14.3 ps), and the router's timer, given sign-off's SPEF, reads +16.3 ps.

Wires do not delay every clock sink alike. The scan ports' budget counts from a reference register near the mean clock arrival, at the end of a deep branch behind a clock gate. The slices' clock pins hang from a short branch with two pad buffers. At the worst pin, with the same reference register in both readings, wires delay the reference register by 91.7 ps and the slice's clock pin by 73.1 ps. The port's own net adds 7.7 ps, and the slice's hold time falls by 3.6 ps with the slower data edge. Hold gains 29.9 ps once extracted.

A second, smaller fault is in both levels' reports. The constraints pick the reference register (``at_mean_arrival``) when they are read, and the reports read them before the parasitics. The pick was then made on arrivals without wires. Sign-off reads its SPEF first. At the top this is worth 0.6 ps. In the slice it picked a register file's clock pin, and hold on a port path read 4.7 ps short (``u_pipe1.s0_value[13]$_DFF_P_/D``, +9.0 ps against sign-off's +13.5).

Worst pin, FF, func, trimmed. The flow's stage report before the fix:

.. code-block:: text

            9.2    0.0  157.2 ^ u_sort.g_layer[5].g_register.stage_q[0][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                   0.0  157.2 v input external delay
     1.0    4.2   10.8  168.8 v input31/Y (BUFx6f_ASAP7_75t_R)
            4.2    0.0  168.8 v u_slice6/scan_in[1] (acc_slice)
            9.4    0.0  121.5 ^ u_slice6/clk (acc_slice)
                   8.0  129.5   clock uncertainty
                  53.4  182.9   library hold time
                        -14.1   slack (VIOLATED)

The flow's stage report after the fix:

.. code-block:: text

           14.4    0.8  249.5 ^ u_crossbar.payload_q[6][21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   0.0  249.5 v input external delay
     9.1   13.0   14.5  265.7 v input31/Y (BUFx6f_ASAP7_75t_R)
           16.0    3.1  268.8 v u_slice6/scan_in[1] (acc_slice)
           10.3    0.3  194.6 ^ u_slice6/clk (acc_slice)
                   8.0  202.6   clock uncertainty
                  49.8  252.4   library hold time
                         16.4   slack (MET)

Sign-off's slack check:

.. code-block:: text

            9.2    0.3  254.5 ^ u_crossbar.g_port[10].u_fifo.g_entry[1].entry_q[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                   0.0  254.5 v input external delay
     9.1   13.2   13.4  269.9 v input31/Y (BUFx6f_ASAP7_75t_R)
           18.0    3.9  273.8 v u_slice6/scan_in[1] (acc_slice)
           10.2    0.4  200.3 ^ u_slice6/clk (acc_slice)
                   8.0  208.3   clock uncertainty
                  49.1  257.4   library hold time
                         16.4   slack (MET)

One change at a time
--------------------

We timed the clean build's ``6_final`` in two scratch sessions: one with the stage report's set-up in the router's timer, and one with the set-up of sign-off's slack check, taken from the timer script in its run folder. That script, rerun unchanged, gives the release run's figures exactly. Each row changes one thing from the row's baseline. In the stage report's column "wires" means its own extraction read after the constraints (+15.8 ps), and in sign-off's column its own SPEF (+16.4 ps). Figures are hold slack in ps at ``u_slice6/scan_in[1]``, FF, func, which stays the worst slice scan input in every row.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Set-up
     - Stage report's set-up
     - Sign-off's set-up
   * - As found (report without wires, sign-off with its SPEF)
     - -14.1
     - +16.4
   * - Without wires
     - -14.1
     - -14.3
   * - Shift mode, without wires and with them
     - -12.0, +17.8
     - -12.2, +18.4
   * - Flow mode (``test_mode`` and ``scan_en`` free), without wires and with them
     - -14.1, +15.8
     - -14.3, +16.4
   * - Wires read after the constraints
     - +15.8
     - +16.2
   * - Wires read before the constraints
     - +16.4
     - +16.4
   * - Sign-off's SPEF in the router's timer
     - +16.3
     - +16.4 (its own)
   * - Wires estimated from placement
     - +20.5
     - +23.5
   * - Slow and fast corners in one session, SPEF read once
     - +16.4
     - +13.5
   * - Slow and fast corners in one session, SPEF read for each corner
     - +16.4
     - +16.2
   * - Slow and fast corners in one session, without wires
     - -14.0
     - -14.2
   * - Slice's slow view read at FF, with wires and without
     - -4.4, -34.7
     - -3.8, -34.9
   * - Ideal clocks, with wires and without
     - +78.4, +66.9
     - +81.5, +69.0
   * - No derates, with wires and without
     - +46.3, +6.1
     - +47.5, +5.9
   * - No hold uncertainty, with wires and without
     - +23.8, -6.1
     - +24.4, -6.3

Every row except the parasitics moves both timers alike, and they stay within 3.1 ps of each other in each. The slice's views are not at fault. The fast view was written in a session of its own from the constraints without the clock port's driving cell, and both timers read the same file at FF. Its clock-to-output at ``scan_out[0]`` is 171 ps against the slow view's 328, its clock tree 87 to 114 ps against 149 to 195, and its hold at ``scan_in[1]`` 27 to 61 ps against 42 to 95. The late arrival at the slices' clock pins is 110.5 to 121.8 ps without wires in both timers, 188.3 to 199.0 ps on the router's extraction and 195.7 to 206.4 ps on sign-off's SPEF.

Fix
---

Both levels' stage reports now extract a routed stage, write the SPEF into the report folder, read it back, and only then read the constraints. Placed stages still estimate after the constraints, since the estimate needs the clocks. The figures below are the flow's stage report at FF from ``make report`` on the clean build (shift mode run with the same variables), and sign-off's slack check rerun from its run folder's script.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Stage report before
     - Stage report after
     - Sign-off's slack check
   * - Top worst hold, func
     - -14.1 ps
     - +10.1 ps
     - +10.0 ps
   * - Top hold TNS, func
     - -51.1 ps
     - 0
     - 0
   * - Hold at ``u_slice6/scan_in[1]``, func and shift
     - -14.1, -12.0 ps
     - +16.4, +18.3 ps
     - +16.4, +18.4 ps
   * - Hold at ``u_slice6/scan_in[2]``, ``u_slice7/scan_in[0]``
     - -8.3, -7.6 ps
     - +27.0, +22.6 ps
     - +26.4, +21.9 ps
   * - Slice scan inputs below zero, of 32
     - 8
     - 0
     - 0
   * - Top worst setup, func
     - +241.9 ps
     - +223.9 ps
     - +224.8 ps
   * - Slice worst hold, func
     - +9.0 ps
     - +9.7 ps
     - +9.4 ps
   * - Slice hold at ``u_pipe1.s0_value[13]$_DFF_P_/D``
     - +9.0 ps
     - +13.7 ps
     - +13.5 ps
   * - Lead of ``u_slice0``'s 263 capture registers
     - 33.7 to 40.0 ps
     - 9.2 to 13.0 ps
     - not judged

The report's clock lead at the slices was read without wires as well and falls with them, as the last row shows. No run record quotes it.

The earlier runs
----------------

The same session on top run 16's database, with slice run 10's views, gives the recorded nine pins from -1.9 to -15.6 ps without wires. With wires it reads +13.3 ps at the worst of them (``u_slice6/scan_in[2]``) and +10.5 ps of worst hold. On top run 17, read from sign-off's DEF, it gives -10.5 ps without wires. With them it reads +27.0 ps at its worst scan input and +10.5 ps overall, against sign-off's +25.7 and +10.3 ps. The repair at global route had met the scan inputs, so the repair on the routed wires, added in run 17, answered a reading that was never real. That repair extracts for itself, reads +10.1 ps on the clean build, changes nothing, and costs about a second of the routing step. We would keep it and the margins (``HOLD_SLACK_MARGIN`` 10, ``ROUTED_HOLD_MARGIN`` 5) as they are, and correct its comment in ``tools/``, which still puts 16 ps of hold on the trunks. Neither would change the database.

Not checked
-----------

- At SS the corrected report reads setup 13.7 ps below sign-off (+42.5 against +56.2 ps, and +42.5 against +59.5 on ``u_merge.sum_q[5][16]``). With sign-off's SPEF the router's timer reads +54.0 on that path, so about 11.5 ps lies between the two extractions and the rest between the timers. We did not pursue it. Hold at SS reads +29.5 against +28.3 ps.
- With both corners in one session, sign-off's timer read 2.9 ps less hold at FF when the SPEF was read once than when it was read for each corner. The router's timer read the same either way. Sign-off times one corner a session, so only scripts that load both corners are affected.
- The constraints' helper counts the register files' clock pins among the slice's clock sinks in the router, which does not take them for macros. After the fix both levels pick flops as reference registers, but not the same ones as sign-off (``u_crossbar.payload_q[6][21]`` against ``u_crossbar.g_port[10].u_fifo.g_entry[1].entry_q[16]`` at the top), which is worth under 1 ps here.
- Stage reports before routing still pick the reference register before the estimate. They were not measured.
- Each routed stage's report now leaves a SPEF of about 95 MB in the report folder.
- No layout stage and no whole sign-off was run. Flat timing across the hierarchy, and the slice's views against its layout, were not checked here.
