Slice hold in release 1.2
=========================

Release 1.2's sign-off run of ``acc_slice_gated`` reads the slice's worst hold at FF as +4.2 ps, against +9.4 ps in release 1.0's sign-off run of ``acc_slice`` (the clean sign-off run of 9e19c8c). The worst endpoint is the scan input of ``u_touched.g_row[8].row_flags[37]``, fed from ``u_pipe0.held_word[45]``, which had +12.7 ps in release 1.0. Sign-off reads the same figure in func and in shift, and its slack check names ``hold/func/FF``. The run record of the release 1.2 ECO left the cause open. We traced it on the routed databases of both releases with sign-off's own parasitics.

Cause
-----

The loss is in the clock tree, on both sides of the path, and comes from the loads that the ECO moved on shared tree nets. The data path, the derates, the clock uncertainty and the common point are unchanged. The path has no cell between ``QN`` and ``SI``, and none of the six repair cells or new clock cells lies on it. Clock reconvergence pessimism is taken at ``clkbuf_0_clk/Y`` in both releases and gives back 3.35 ps in each.

The launch clock arrives 5.4 ps earlier. In release 1.0 ``clkbuf_4_2_0_clk`` (``BUFx4``) drove ``clkbuf_5_2__f_clk`` and bank 4's two register-file clock buffers, 10.2 fF in all. The ECO clocks bank 4's gates from a new ``BUFx6f`` beside that cell, on its input net, so ``clkbuf_4_2_0_clk`` is left with one load of 1.6 fF. It is 3.7 ps faster, and its sharper edge (7.6 ps against 20.9 ps) takes 2.2 ps off the next buffer. The twins of banks 2 and 4 on ``clknet_leaf_2_clk`` (14.6 to 17.1 fF) give back only 1.3 ps of that.

The capture clock arrives 3.0 ps later. Banks 0 and 1 had pad buffers that fed their register files alone. The ECO removed them and put the four gates on their input net, ``clknet_leaf_1_clk``, which also clocks eight ``u_touched`` row gates, ``g_row[8]`` among them. The net keeps its length (6.6 fF of wire in sign-off's SPEF in both releases), but two ``BUFx2`` inputs of 0.60 fF became four SLVT ``ICGx1`` clock pins of 2.52 fF. The load of ``clkbuf_leaf_1_clk`` rose from 27.0 to 36.0 fF. The buffer, its wire and the row gate (whose input edge slows from 23.2 to 29.7 ps) add 3.0 ps under the late derate.

The drop is the ECO's doing, not the plain result of touching the tree. ``flow/acc_slice/eco.tcl`` sets out to keep the tap nets' length and load so that the register-file pins keep their arrivals. The length holds, but the load does not, and the flops that share those tree cells and leaf nets were not considered. The same pattern accounts for all 15 endpoints that lost more than 1 ps and now have less than 10 ps. Their launch passes a tree cell that lost a register file's buffers (``clkbuf_4_2_0_clk``, ``clkbuf_4_3_0_clk`` or ``clkbuf_4_5_0_clk``), or their capture hangs from a leaf net that took gates or twins (``clknet_leaf_1_clk``, ``clknet_leaf_3_clk`` or ``clknet_leaf_6_clk``), or both. The ECO stage's own log shows the fall. Its worst hold was 9.7 ps when the session opened and 4.8 ps once the edits were routed. Its repair left that as it was, because ``GATED_HOLD_MARGIN`` is just under zero.

No endpoint fails. Every hold end meets at every corner and in both modes, with at least +4.2 ps at FF on top of the 8 ps hold uncertainty. The margin is smaller than before, though. Sign-off lists 19 endpoints under 10 ps against 4 in release 1.0, and 12 of them are ``u_touched`` scan inputs.

The ECO moved margin but broke no limit and no function, so release 1.3 leaves the slice as release 1.2 laid it, and the slice keeps its signed-off database and abstract. The stage's comment, which said that the tap nets keep their load, now says that the loads move. Were the margin wanted back, the place to act is these tree cells and leaf nets (a twin in place of each removed pad buffer, so the leaf nets keep a buffer input's load), or a hold margin above zero in the ECO's repair. Neither was tried.

Worst path, term by term
------------------------

Figures are in ps, from our sessions on each release's routed database with its sign-off SPEF (func, FF). Launch terms carry the early derates and capture terms the late ones.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Term
     - Release 1.0
     - Release 1.2
     - Change
   * - Launch: ``clk`` to ``clkbuf_leaf_2_clk/A``
     - 26.42
     - 26.42
     - 0.00
   * - ``clkbuf_leaf_2_clk`` (6 to 8 loads, 14.6 to 17.1 fF)
     - 20.35
     - 20.64
     - +0.29
   * - Wire to ``clkbuf_4_2_0_clk/A``
     - 4.17
     - 5.21
     - +1.04
   * - ``clkbuf_4_2_0_clk`` (3 to 1 loads, 10.2 to 1.6 fF)
     - 21.29
     - 17.58
     - -3.71
   * - Wire to ``clkbuf_5_2__f_clk/A``
     - 1.02
     - 0.27
     - -0.75
   * - ``clkbuf_5_2__f_clk`` (input edge 20.9 to 7.6 ps)
     - 13.77
     - 11.53
     - -2.24
   * - ``clkbuf_leaf_15_clk`` and wires to ``held_word[45]/CLK``
     - 16.53
     - 16.46
     - -0.07
   * - Launch clock arrival
     - 103.54
     - 98.10
     - -5.45
   * - Data: ``CLK`` to ``QN`` and wire to ``SI``
     - 43.33
     - 43.34
     - +0.00
   * - Capture: ``clk`` to ``clkbuf_leaf_1_clk/A``
     - 32.71
     - 32.71
     - 0.00
   * - ``clkbuf_leaf_1_clk`` (11 to 13 loads, 27.0 to 36.0 fF)
     - 27.78
     - 28.62
     - +0.84
   * - Wire to ``u_touched.g_row[8].u_gate.u_icg/CLK``
     - 3.50
     - 5.03
     - +1.53
   * - ``u_touched.g_row[8].u_gate.u_icg`` (input edge 23.2 to 29.7 ps)
     - 16.45
     - 17.07
     - +0.62
   * - Row buffers and wires to ``row_flags[37]/CLK``
     - 43.31
     - 43.32
     - +0.02
   * - Capture clock arrival
     - 123.75
     - 126.76
     - +3.00
   * - Uncertainty, pessimism removed, hold time
     - 8.00, -3.35, 5.80
     - 8.00, -3.35, 5.81
     - +0.00
   * - Slack (our sessions)
     - +12.67
     - +4.22
     - -8.45
   * - Slack (sign-off runs)
     - +12.69
     - +4.24
     - -8.45

Launch clock in both releases, trimmed:

.. code-block:: text

   release 1.0
        6   14.648   14.330   20.350   46.767 ^ clkbuf_leaf_2_clk/Y (BUFx12_ASAP7_75t_L)
                     19.253    4.173   50.940 ^ clkbuf_4_2_0_clk/A (BUFx4_ASAP7_75t_L)
        3   10.206   20.723   21.289   72.228 ^ clkbuf_4_2_0_clk/Y (BUFx4_ASAP7_75t_L)
                     20.862    1.018   73.246 ^ clkbuf_5_2__f_clk/A (BUFx6f_ASAP7_75t_L)
        3    8.071   11.495   13.770   87.016 ^ clkbuf_5_2__f_clk/Y (BUFx6f_ASAP7_75t_L)
   release 1.2
        8   17.145   15.859   20.640   47.057 ^ clkbuf_leaf_2_clk/Y (BUFx12_ASAP7_75t_L)
                     22.807    5.209   52.266 ^ clkbuf_4_2_0_clk/A (BUFx4_ASAP7_75t_L)
        1    1.600    7.594   17.575   69.841 ^ clkbuf_4_2_0_clk/Y (BUFx4_ASAP7_75t_L)
                      7.625    0.269   70.110 ^ clkbuf_5_2__f_clk/A (BUFx6f_ASAP7_75t_L)
        3    8.062   11.107   11.528   81.638 ^ clkbuf_5_2__f_clk/Y (BUFx6f_ASAP7_75t_L)

Capture clock in both releases, trimmed:

.. code-block:: text

   release 1.0
       11   27.046   21.287   27.784   60.497 ^ clkbuf_leaf_1_clk/Y (BUFx12_ASAP7_75t_L)
                     23.176    3.499   63.996 ^ u_touched.g_row[8].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
        1    1.598   12.606   16.451   80.447 ^ u_touched.g_row[8].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                     15.087    2.180  123.754 ^ u_touched.g_row[8].row_flags[37]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                              -3.350  128.404   clock reconvergence pessimism
                                       12.667   slack (MET)
   release 1.2
       13   36.002   26.398   28.620   61.333 ^ clkbuf_leaf_1_clk/Y (BUFx12_ASAP7_75t_L)
                     29.721    5.029   66.362 ^ u_touched.g_row[8].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
        1    1.598   12.640   17.072   83.434 ^ u_touched.g_row[8].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                     15.103    2.181  126.757 ^ u_touched.g_row[8].row_flags[37]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                              -3.350  131.407   clock reconvergence pessimism
                                        4.217   slack (MET)

What the ECO changed on those nets, from the two final DEFs:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Net
     - Release 1.0 loads
     - Release 1.2 loads
   * - ``clknet_leaf_1_clk``
     - 8 row gates, ``clkbuf_4_0_0_clk``, pad buffers of banks 0 and 1
     - 8 row gates, ``clkbuf_4_0_0_clk``, 4 gates of banks 0 and 1
   * - ``clknet_leaf_2_clk``
     - 4 tree buffers, 2 row gates
     - the same, and the twins of banks 2 and 4
   * - ``clknet_4_2_0_clk``
     - ``clkbuf_5_2__f_clk``, bank 4's 2 clock buffers
     - ``clkbuf_5_2__f_clk``
   * - ``clknet_4_3_0_clk``, ``clknet_4_5_0_clk``, ``clknet_4_12_0_clk``
     - next tree buffer, clock buffers of banks 2, 3, and 6 and 7
     - next tree buffer
   * - ``clknet_leaf_3_clk``, ``clknet_leaf_6_clk``
     - tree buffers and gates, bank 5's pad buffer on leaf 6
     - the same, with bank 3's twin on leaf 3, and bank 5's gates and the twins of banks 6 and 7 on leaf 6

Five worst endpoints
--------------------

Slacks are sign-off's, in ps, from release 1.2's sign-off run of ``acc_slice_gated`` and release 1.0's sign-off run of ``acc_slice`` (func, FF, the same in shift). The launch and capture changes come from our sessions, read to 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Endpoint (``SI``) and start
     - Release 1.0
     - Release 1.2
     - Where it went
   * - ``u_touched.g_row[8].row_flags[37]`` from ``u_pipe0.held_word[45]``
     - +12.7
     - +4.2
     - launch -5.4 (``clkbuf_4_2_0_clk``), capture +3.0 (``clkbuf_leaf_1_clk``)
   * - ``u_touched.g_row[4].row_flags[63]`` from ``u_drain.stage_bitmap[6]``
     - +13.7
     - +6.5
     - launch -4.3 (``clkbuf_4_3_0_clk``), capture +2.8 (``clkbuf_leaf_1_clk``)
   * - ``u_drain.u_slot_fifo.g_row[6].g_lane[0].slot[19]`` from ``u_drain.stage_bitmap[34]``
     - +12.7
     - +7.8
     - launch -4.3 (``clkbuf_4_3_0_clk``), capture +0.6 (``clkbuf_leaf_3_clk``)
   * - ``u_touched.g_row[4].row_flags[38]`` from ``u_pipe0.held_word[36]``
     - +16.3
     - +8.0
     - launch -5.4 (``clkbuf_4_2_0_clk``), capture +2.8 (``clkbuf_leaf_1_clk``)
   * - ``u_pipe1.held_word[34]`` from ``u_drain.u_slot_fifo.g_row[1].g_lane[2].slot[24]``
     - +11.9
     - +8.8
     - both under ``clkbuf_leaf_6_clk``: launch +2.5, capture +5.8, 0.2 of it given back by the pessimism removed

Release 1.0's own worst endpoint (``u_drain.u_slot_fifo.g_row[4].g_lane[0].slot[36]``, +9.4 ps) is unchanged in release 1.2 within 0.1 ps. Of the 8,878 hold ends that both releases share, 757 flop ends lost more than 4 ps and 420 gained more than 4 ps. The largest losses, up to 13.4 ps, are at the inputs of bank 2's register file, whose clock pins now arrive later, and those keep at least +41.6 ps.

What was run
------------

- Sign-off's hold reports and its table of hold ends at FF, in both modes, from the sign-off folders of ``acc_slice`` and ``acc_slice_gated``. The DEF of ``acc_slice_gated`` that they timed is byte for byte the one of release 1.2's sign-off run, and their hold reports are identical to that run's.
- One timing session per release and mode in the layout tool's Tcl, 2 threads each, two at a time. Each read sign-off's FF Liberty list for that run (the kit's ``FF_nldm`` files for L, R and SL, sign-off's copies of the sequential libraries, and ``fakeregfile_128x64.lib``), ``read_db`` of ``build/acc_slice/results/asap7/acc_slice/base/6_final.odb`` or ``build/acc_slice_gated/results/asap7/acc_slice/base/6_final.odb``, and ``read_spef`` of the run's ``parasitics/FF.spef``. It then sourced sign-off's own constraint procedures, set ``::clock_tree_built 1``, ``SIGNOFF_MODE`` func or shift and ``SIGNOFF_ROLE`` fast, ran ``read_sdc constraints/acc_slice.sdc``, ``set_propagated_clock [all_clocks]`` and ``set_operating_conditions -analysis_type on_chip_variation``, and read the SPEF again, in the order of sign-off's timer script.
- ``report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pin fanout}`` through the worst endpoint, and the same report as JSON for the 91 endpoints under 12 ps in release 1.2.
- The derates come from the grade set-up, which the constraints source. For the cells they are 0.95 early and 1.1025 late, for the nets 0.95 and 1.05. The register files are derated 0.6057 early and 1.155 late in the fast role. They are the same in both releases.
- Our sessions agree with sign-off within 0.03 ps: +12.667 against +12.694 ps and +4.217 against +4.241 ps at the worst endpoint, and the same to 0.03 ps at the other six endpoints compared in each release. They give +9.37 and +4.22 ps as the worst hold, in func and in shift alike.
- Sign-off extracts once, and its FF, SS and TT SPEF files of each run are the same file.
- Net loads were read from the two final DEFs, and wire capacitance from sign-off's SPEF.

Not checked
-----------

- Hold at SS and TT, where sign-off also reads less (+25.8 to +17.8 ps and +17.7 to +11.8 ps), was not traced.
- The top's flat hold between registers, +9.7 to +4.8 ps at FF in the run record of the release 1.2 ECO, was not traced.
- Setup on the same tree changes was not traced.
- No trial was run on a copy with the loads restored, so the split between the twin banks and the banks whose pad buffers went rests on the path reports alone.
- The slice's timing views of release 1.2 were not compared with these paths.
