Release 1.2 ECO
===============

Release 1.2 puts a clock gate in front of each clock pin of the slice's eight register files, enabled by the bank's read or write enable and held open by ``test_mode`` (plan, Release 1.2 ECO). The change is an ECO on release 1.0's routed slice (``scripts/gated.mk``, ``scripts/eco_gates.py``, ``flow/acc_slice/eco.tcl`` and the router's hook in ``tools/``). The top is release 1.1's routed top, unchanged, over the gated slice.

The stage synthesizes the patched slice with release 1.0's settings, lists the 16 gates of its netlist with the macro pins they drive, and edits the routed database: each gate is created under its netlist name beside the register file's own clock buffer, which it drives, and stands in for the tree cell that fed that buffer. Where the tree cell fed only that register file (the pad buffers of banks 0, 1 and 5) the gates take its input net and the cell goes. Where it also fed other cells a new ``BUFx6f`` beside it, on its input net, clocks the register file's two gates. The router's edit session then places the new cells with every start cell locked and routes the changed nets, and a repair on the extracted routes follows.

Trials
------

Each trial ran the whole stage in the development build (about 35 seconds) and was judged by the flow's setup and hold after repair and, in trials 3, 4, 5, 7 and 8, by a sign-off run of ``acc_slice_gated``. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 44

   * - Trial
     - Change
     - Added
     - Result
   * - 1
     - Gate beside the clock buffer, clocked from the tap whose arrival was the old one less 40 ps, RVT gate
     - not counted
     - Macro pins 50 to 100 ps late, -55 setup and -45 hold after repair. Two gates had taken a tap behind a slot-FIFO clock gate, which would have gated banks 6 and 7 by the FIFO's enable.
   * - 2
     - Gate clocked from the input of the tree cell that fed the clock buffer
     - about 410
     - Macro pins within 20 of release 1.0, but the read enables missed the RVT gate's 63 ps setup by up to 28, and repair reached -2.
   * - 3
     - SLVT gate (36 ps of setup)
     - 165
     - +0.9 setup, +9.7 hold; 91 hold pads and 56 split tie cells. Sign-off: 40 nets without parasitics (unescaped names), 165 cells against 150.
   * - 4
     - Hold margin just under zero, tie nets held, names escaped
     - 18
     - Sign-off passes (+10.2 setup, +3.4 hold), but the tap nets grew to reach the gates and 17 clock pins went over 60 (76.0 at bank 4's gates, design review DR-31).
   * - 5
     - Gate at the tree cell's site, driving the old net down to the clock buffer
     - 24
     - Sign-off: bank 4's gate drove 104 into its clock buffer, against 90.
   * - 6
     - As 5, gates at x3
     - 24
     - -11.4 setup after repair, the enables now longer and the x3 setup higher.
   * - 7
     - A new buffer beside every tree cell on its input net, driving the gates beside the clock buffers
     - 32
     - Sign-off's timing: +4.8 setup from bank 0 into S2, +6.5 hold (the run was stopped before its DRC). Banks 0, 1 and 5 lost their pad buffers' lead.
   * - 8
     - As 7, but where the tree cell was a register file's own pad buffer, the gates take its input net
     - 27
     - Sign-off passes: +9.2 setup, +4.2 hold, every clock pin at or under 57.1.

The stage's first print of each macro pin's arrival in trial 8 took the start's extraction without the wires' delay (DR-35). The released stage extracts the start for timing first, which moves the incremental routes slightly and gives the figures below.

Before and after
----------------

The figures after the ECO come from the release 1.2 sign-off run, one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 8439202. The figures before are release 1.0's slice and release 1.1's top in the same run, which rebuilt them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (release 1.0's slice, release 1.1's top)
     - Release 1.2
   * - Power on the workload, slice and block, TT (estimates)
     - 52.46 mW, 436.95 mW
     - 18.70 mW, 166.87 mW
   * - of which the slice's register files (``macro_power_mw``)
     - 49.72 mW
     - 16.11 mW
   * - Slice setup slack, func SS
     - +16.9 ps
     - +9.2 ps, ``g_bank[3]`` read data into ``u_pipe0.s2_word[63]``
   * - Slice hold slack, worst over modes and corners (FF)
     - +9.4 ps
     - +4.2 ps, ``u_pipe0.held_word[45]`` into a scan input of ``u_touched``
   * - Slice clock skew and latency at SS (sign-off, own registers)
     - 26.5 ps, 185.0 ps
     - 27.5 ps, 185.7 ps
   * - Flat setup and hold between registers, top with the slices
     - +12.9 ps SS, +9.7 ps FF
     - +5.7 ps SS, +4.8 ps FF
   * - Flat skew and insertion, func SS
     - 60.8 ps, 561.1 ps
     - 71.7 ps, 565.1 ps
   * - Highest clock transition, slice (flat check, SS)
     - 57.4 ps
     - 57.1 ps
   * - Static drop, slice (VDD, VSS) and top (VDD, VSS), estimates
     - 0.55%, 0.78%; 0.93%, 0.97%
     - 0.33%, 0.28%; 0.33%, 0.34%
   * - Cells added, removed, resized, moved (slice)
     - 
     - 27, 3, 0, 0 (16 gates, 5 clock buffers, 6 repair buffers)
   * - Nets rerouted (slice)
     - 
     - 175
   * - Registers, slice and top
     - 3,961, 6,130
     - 3,961, 6,130 (equivalence also proves the 16 gates' latches)
   * - Mutants caught, slice: all modules and control logic
     - 27 of 30 and 18 of 20 by the design's bench (30 and 18 with the extra bench)
     - the same


Power by group on the workload, split as in the runs/ record Power of release 1.1 (register-file clock pins from the Liberty's 1.345 pJ an edge and each pin's annotated activity; the other groups as sign-off's clock report groups the instances). The top is the top's own cells and eight times the slice run. All are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group, mW
     - Slice before
     - Slice after
     - Block before
     - Block after
   * - Register-file clock pins
     - 36.599
     - 2.995
     - 292.789
     - 23.956
   * - Register files' other pins and leakage
     - 1.118
     - 1.118
     - 8.941
     - 8.941
   * - Fixed, 1.5 mW a register file
     - 12.000
     - 12.000
     - 96.000
     - 96.000
   * - Clock tree, gates included
     - 0.867
     - 0.711
     - 9.920
     - 8.667
   * - Registers
     - 1.090
     - 1.090
     - 14.191
     - 14.191
   * - Other logic
     - 0.787
     - 0.787
     - 15.108
     - 15.112
   * - ``power_mw``
     - 52.460
     - 18.700
     - 436.949
     - 166.868

The 16 new gates draw 0.014 mW a slice and the five new clock buffers 0.031 mW. The slice's clock tree draws less than before because the 16 clock buffers of the register files now switch only when their gate opens. The register-file clock pins came out at 2.995 mW a slice against the 2.994 mW expected from the banks' rates. The block's groups sum to ``power_mw`` within 0.001 mW.

Register-file clock arrivals at SS, from the stage's prints on the extracted routes before and after the edit:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Bank
     - ``rclk`` before
     - ``rclk`` after
     - ``wclk`` before
     - ``wclk`` after
   * - 0
     - 185.1
     - 178.6
     - 182.5
     - 178.5
   * - 1
     - 190.6
     - 177.6
     - 187.6
     - 177.6
   * - 2
     - 190.7
     - 204.9
     - 189.0
     - 203.2
   * - 3
     - 193.1
     - 197.9
     - 191.1
     - 197.5
   * - 4
     - 205.0
     - 207.3
     - 204.0
     - 206.3
   * - 5
     - 183.9
     - 179.1
     - 180.8
     - 177.0
   * - 6
     - 206.0
     - 203.7
     - 204.4
     - 203.4
   * - 7
     - 201.4
     - 203.0
     - 199.5
     - 203.0

.. code-block:: text

   SIGNOFF PASS acc_slice_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  equiv
           pass registers: 3977 of 3977 registers' next states proved equal to the synthesised netlist
   PASS  slack
           pass setup/func/SS: 0.0092 ns (at least 0), g_bank[3].u_bank.g_macro.u_sram/rdata_out[32] to u_pipe0.s2_word[63]$_DFF_P_/D
           pass hold/func/FF: 0.004241 ns (at least 0), u_pipe0.held_word[45]$_DFF_P_/QN to u_touched.g_row[8].row_flags[37]$_SDFF_PP0_/SI
   PASS  frozen
           pass placement: 0 changes
           pass listed: 0 frozen.except names that match no change
   PASS  goals
           pass cells_added: 27 (at most 150)
           pass cells_moved: 0 (at most 0)
           pass registers: 3961 (at most 3961)
           pass power_mw: 18.7 (at most 30)
   PASS  ir
           pass drop/VDD: 0.32643 % (at most 0.8), 2.28 mV at clkbuf_leaf_16_clk (57.132, 22.41)
           pass drop/VSS: 0.28 % (at most 0.8), 1.96 mV at g_bank[4].u_bank.g_macro.u_sram_gate_clock_buffer (57.132, 25.92)
   PASS  mutants
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

.. code-block:: text

   SIGNOFF PASS sumbe_acc_gated: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  levels
           pass acc_slice: build/signoff/acc_slice_gated/report.json says PASS
   PASS  power
           pass total: 166.9 mW on the run test=workload,seed=1, mode func, corner TT
           note: each acc_slice counts with the 18.7 mW of its own run
   PASS  goals
           pass power_mw: 166.87 (at most 260)
   PASS  ir
           pass drop/VDD: 0.33314 % (at most 1.2), 2.33 mV at u_slice4 (213.288, 184.845)
           pass drop/VSS: 0.34414 % (at most 1.2), 2.41 mV at u_slice5 (213.288, 42.093)
   PASS  slack
           pass setup/func/SS: 0.029928 ns (at least 0), u_crossbar.g_port[2].u_fifo.count_q[1]$_DFF_P_/QN to u_config.tile_base_q[15]$_DFFE_PP_/D

The top's power is the top's own 17.27 mW and eight times the slice run's 18.70 mW, as before with 52.46 mW, so it follows the slice's power.

The slice's equivalence counts 3,977 next states: its 3,961 registers and the latches of the 16 gates. Its worst setup path is now the read path from bank 3 into S2, whose macro clock arrives 4.8 ps later than in release 1.0 Its worst hold endpoint is a scan input of the touched flags, at +4.2 ps against release 1.0's +9.4 ps; the cause of that shift was not traced. The power of the register files fell from 49.72 to 16.11 mW a slice. The drop fell with it, from 0.78% to 0.33% of the supply in the slice and from 0.97% to 0.34% at the top.

What failed or went unchecked
-----------------------------

- All power and drop figures rest on the register files' typical-only view and the fixed 1.5 mW that the limits add for each, so they are estimates. The activity comes from a zero-delay run, so glitch power is left out.
- A gate held open, or a test enable held low, changes no output in functional mode, so no test of function can catch it (design review, DR-34). Neither was in sign-off's draw.
- The shift steps of ``+test=test_mode`` act only in a netlist, since the RTL has no scan chains. They ran in sign-off's gate-level runs, which passed, and no check reads what the register files hold after shift.
- Sign-off's ``frozen`` check does not count fill, so the fill taken out where the new cells went and laid again is not listed.
- The flat timing check's clock transition item fails at the top on one pin of release 1.0's frozen top (tb/pending). The gated slice has no clock pin over 60 ps.
