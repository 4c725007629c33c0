Power of release 1.1 by group
=============================

Every slice holds eight register files (``fakeregfile_128x64``) whose ``rclk`` and ``wclk`` are tied to ``clk`` in ``acc_sram``. We split the workload power of release 1.1 into groups to see what a clock gate (``ICGx1_ASAP7_75t_R``) in front of each register file clock pin would save. The gate on ``rclk`` would be enabled by the bank's ``read_enable`` and the one on ``wclk`` by its ``write_enable``, with ``test_mode`` holding both open. Every figure of release 1.1 below comes from the release 1.1 clean sign-off build of commit 04f568e, runs acc_slice and sumbe_acc_eco (``build/signoff/acc_slice`` and ``build/signoff/sumbe_acc_eco``). Nothing was rebuilt and sign-off was not run again.

How sign-off computes the power
-------------------------------

Sign-off's power step (``power/power.tcl``) reads the TT libraries, the routed database and the TT parasitics, annotates every pin from ``activity/activity.tcl`` and writes each leaf instance's internal, switching and leakage power to ``power/instances.tsv``. The annotation was counted in a zero-delay run of the slice's netlist in the testbench on ``+test=workload +seed=1``, with the slice at ``dut.u_slice0``.

The window is the whole of that run. The counting run was given no start or end time (``activity/run.log.cmd``), so it counts from time 0 to the finish at 4,715.172 ns (the report's ``workload_ns``), which takes in 4,010 rising edges of ``clk``, the 12.5 cycles of reset and the drain.

.. code-block:: text

   SIGNOFF clock clk 1.176000 4009
   SIGNOFF reset 4700.472 4715.172
   set "::so::activity(g_bank\[0\].u_bank.g_macro.u_sram.rclk)" {1.70068e+09 0.499938}
   set "::so::activity(g_bank\[0\].u_bank.g_macro.u_sram.ren_in)" {1.34884e+08 0.0955231}

Both register file clock pins carry the full clock, 1.70068e9 transitions per second, which is both edges of every 1.176 ns cycle. The register file Liberty in the kit (``platforms/asap7/lib/NLDM/fakeregfile_128x64.lib``) charges 1.345 pJ on each rise and each fall of ``rclk`` and of ``wclk``, with no condition on ``ren_in`` or ``wen_in``. One clock pin therefore draws 1.345 pJ x 1.70068e9/s = 2.287 mW, and one register file 4.575 mW on its clock pins, whether it is read or written or not. Sign-off read a copy of that Liberty (``power/macro0.lib``) that differs from the kit's only in the timing type of ``rdata_out``, so its power figures are the kit's.

.. code-block:: text

   pin(rclk)   {
       capacitance : 0.025;
       internal_power(){
           rise_power(fakeregfile_128x64_energy_template_clkslew) {
               values ("1.345, 1.345")
           fall_power(fakeregfile_128x64_energy_template_clkslew) {
               values ("1.345, 1.345")
   cell_leakage_power : 128.900;

The slice's ``instances.tsv`` sums to 40.460 mW, while ``power_mw`` is 52.460 mW. The 12.000 mW between them is 1.5 mW for each of the eight register files. It is added in neither ``power.tcl`` nor ``power.log``. It comes from the slice's sign-off limits (``signoff/acc_slice.limits.toml``, lines 28 and 29), and the power check of the report (``report.json``) names it in a note.

.. code-block:: text

   [power]
   macro_mw = { fakeregfile_128x64 = 1.5 }

   "text": "52.46 mW on the run test=workload,seed=1, mode func, corner TT"
   "the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates"

At the top, the eight ``acc_slice`` instances have no power of their own in the top's ``instances.tsv`` (all zero), and their Liberty view carries no energy. Sign-off counts each slice at the 52.46 mW of the slice's own run on ``dut.u_slice0``, so ``macro_power_mw`` is 8 x 52.460 = 419.680 mW, and the top's own cells add 17.269 mW.

.. code-block:: text

   "text": "436.9 mW on the run test=workload,seed=1, mode func, corner TT"
   "each acc_slice counts with the 52.46 mW of its own run"

Groups
------

We grouped the instances of ``instances.tsv`` as follows:

- Register file clock pins: 2.287 mW for each of ``rclk`` and ``wclk`` of every register file, from the Liberty energy and the annotated clock activity above.
- Register files' other pins and leakage: the rest of each register file's row (internal power on ``ren_in`` and ``wen_in``, switching of the ``rdata_out`` nets, and 128.9 uW of leakage).
- Fixed per register file: ``macro_mw`` of the limits, 1.5 mW each.
- Clock tree: the instances that sign-off's ``power/clocks.log`` lists as ``GROUP clock`` (clock buffers and the ``ICGx1`` gates, 390 in the slice, and 999 at the top with the clock mux).
- Registers: ``GROUP sequential`` without the register files (3,961 flops in the slice, 6,130 at the top).
- Other logic: every other instance.

The last three groups equal the report's ``clock_power_mw``, ``sequential_power_mw`` and ``combinational_power_mw`` to within 1e-12 mW. Together the first two make up the register files' rows. Each register file's internal power in ``instances.tsv`` is its two clock pins plus 0.013 pJ per transition of ``ren_in`` and ``wen_in``, to within 0.3 nW (bank 0: 4.57781 mW against 4.57483 mW and 2.98 uW).

.. code-block:: text

   instance                          cell                internal_w   switching_w  leakage_w   total_w
   g_bank[0].u_bank.g_macro.u_sram   fakeregfile_128x64  0.004577812  9.418e-06    0.0001289   0.004716130

The groups sum to ``power_mw`` at both levels within 1e-11 mW. The tables round to 0.001 mW and 0.01%.

.. list-table:: Slice (run acc_slice), power_mw 52.460
   :header-rows: 1
   :widths: 46 18 18

   * - Group
     - mW
     - Share
   * - Register file clock pins, 16 pins
     - 36.599
     - 69.77%
   * - Register files' other pins and leakage
     - 1.118
     - 2.13%
   * - Fixed, 8 x 1.5 mW
     - 12.000
     - 22.87%
   * - Clock tree
     - 0.867
     - 1.65%
   * - Registers
     - 1.090
     - 2.08%
   * - Other logic
     - 0.787
     - 1.50%
   * - Total
     - 52.460
     - 100%

.. list-table:: Top (run sumbe_acc_eco), power_mw 436.949
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Group
     - Eight slices (8 x slice run)
     - Top's own cells
     - mW
     - Share
   * - Register file clock pins, 128 pins
     - 292.789
     - 0
     - 292.789
     - 67.01%
   * - Register files' other pins and leakage
     - 8.941
     - 0
     - 8.941
     - 2.05%
   * - Fixed, 64 x 1.5 mW
     - 96.000
     - 0
     - 96.000
     - 21.97%
   * - Clock tree
     - 6.937
     - 2.983
     - 9.920
     - 2.27%
   * - Registers
     - 8.718
     - 5.473
     - 14.191
     - 3.25%
   * - Other logic
     - 6.295
     - 8.814
     - 15.108
     - 3.46%
   * - Total
     - 419.680
     - 17.269
     - 436.949
     - 100%

Bank rates
----------

We counted, at every ``acc_sram`` instance, the rising edges of ``clk`` and those on which ``read_enable`` or ``write_enable`` was high. These are the edges on which the register file takes the enable, and the edges that a gate on its clock would pass. The probe is bound to ``acc_sram`` from ``tests/power/sumbe_bank_rate_probe.sv`` and counts over the whole run, which is the window of the power analysis. The bench was built from the release's RTL and testbench (their hashes match the report's inputs) with the kit's cell models, and its run printed the same lines as sign-off's workload run (``base 00e58c67``, 4009 edges, ``BENCH PASS``). We ran it from the repository's top folder:

.. code-block:: text

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 --top-module sumbe_acc_tb -Mdir /var/cache/sumbe-acc/power_probe/obj -o bench $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_{SEQ_RVT_TT_220101,INVBUF_RVT_TT_201020,AO_RVT_TT_201020}.v rtl/macros/*.sv rtl/sumbe_pkg.sv $(ls rtl/*.sv | grep -v sumbe_pkg) tb/sumbe_acc_tb_pkg.sv tb/sumbe_acc_stimulus_pkg.sv tb/sumbe_acc_scoreboard.sv tb/sumbe_acc_tb.sv tests/power/sumbe_bank_rate_probe.sv && /var/cache/sumbe-acc/power_probe/obj/bench +verilator+seed+1 +test=workload +seed=1 +period_ns=1.176 | grep 'BANK RATE'

.. code-block:: text

   BANK RATE sumbe_acc_tb.dut.u_slice0.g_bank[0].u_bank.rate_probe cycles 4010 reads 383 writes 269 read_rate 0.0955 write_rate 0.0671

The rates of ``dut.u_slice0`` agree to four digits with the fraction of time that sign-off's annotation holds ``ren_in`` and ``wen_in`` high (bank 0: 0.0955231 and 0.0670907).

.. list-table:: Banks of dut.u_slice0, workload seed 1, 4,010 cycles
   :header-rows: 1
   :widths: 12 16 16 16 16 24

   * - Bank
     - Reads
     - Read rate
     - Writes
     - Write rate
     - Gated clock pins (mW)
   * - 0
     - 383
     - 0.0955
     - 269
     - 0.0671
     - 0.372
   * - 1
     - 364
     - 0.0908
     - 258
     - 0.0643
     - 0.355
   * - 2
     - 402
     - 0.1002
     - 286
     - 0.0713
     - 0.392
   * - 3
     - 381
     - 0.0950
     - 268
     - 0.0668
     - 0.370
   * - 4
     - 371
     - 0.0925
     - 260
     - 0.0648
     - 0.360
   * - 5
     - 394
     - 0.0983
     - 276
     - 0.0688
     - 0.382
   * - 6
     - 388
     - 0.0968
     - 274
     - 0.0683
     - 0.378
   * - 7
     - 394
     - 0.0983
     - 281
     - 0.0701
     - 0.385
   * - All
     - 3,077
     - 0.0959
     - 2,172
     - 0.0677
     - 2.994

The other seven slices of the same run are a little quieter. Over their 56 banks the read rate runs from 0.0835 to 0.0975 (mean 0.0907) and the write rate from 0.0559 to 0.0691 (mean 0.0633).

Expected saving
---------------

With the gates in place, each register file clock pin is charged 2.287 mW times its bank's rate, so the 16 pins of slice 0 fall from 36.599 mW to 2.287 mW x (3,077 + 2,172) / 4,010 = 2.994 mW.

We estimated the gates from the ``ICGx1_ASAP7_75t_R`` Liberty (``asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib``) at about 30 ps of clock slew. A closed gate takes about 0.34 fJ a cycle on ``CLK``, an open one about 1.37 fJ (``CLK`` and the fall of ``GCLK``), and ``ENA`` about 0.8 fJ an edge. The ``GCLK`` net (the 25 fF clock pin and about 5 fF of wire) switches only on open cycles. At these rates that is about 1.5 uW a gate and 0.024 mW for the 16 gates of a slice. The 48 ``ICGx1`` already in the slice draw 0.31 to 0.39 uW each in the same run, which agrees with the internal part of that figure. All other groups are taken as unchanged.

.. list-table:: Expected power on the workload after the change (estimate)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Slice mW
     - Share
     - Top mW
     - Share
   * - Register file clock pins, gated
     - 2.994
     - 15.86%
     - 23.953
     - 14.23%
   * - Clock gates, 16 a slice
     - 0.024
     - 0.12%
     - 0.189
     - 0.11%
   * - Register files' other pins and leakage
     - 1.118
     - 5.92%
     - 8.941
     - 5.31%
   * - Fixed per register file
     - 12.000
     - 63.56%
     - 96.000
     - 57.04%
   * - Clock tree
     - 0.867
     - 4.59%
     - 9.920
     - 5.89%
   * - Registers
     - 1.090
     - 5.77%
     - 14.191
     - 8.43%
   * - Other logic
     - 0.787
     - 4.17%
     - 15.108
     - 8.98%
   * - ``power_mw``
     - 18.88
     - 100%
     - 168.30
     - 100%

The top counts every slice at the slice run's figure, as sign-off does today, so it is 8 x 18.88 + 17.27 = 168.30 mW. With each slice at its own bank rates it would be 167.07 mW. Both levels meet their goals: the slice at 18.9 mW against 30 mW, and the block at 168.3 mW against 260 mW. The saving is 33.6 mW in the slice and 268.6 mW at the top, almost all of it from the register file clock pins.

Other large groups
------------------

The only other group above a tenth of either level is the fixed 1.5 mW per register file (22.9% of the slice now and 63.6% after the change, 22.0% and 57.0% at the top). It is a constant of the analysis that no activity changes, so the clock gates do not touch it. No clock tree, register or logic group comes near a tenth before the change. After it the top's other logic (9.0%) and registers (8.4%) are the closest. Of the registers, the flops on an ungated clock whose output changes on fewer than 5% of cycles draw 0.469 mW in the slice and 0.519 mW among the top's own cells, 4.3 mW in all at the top (2.5% of the expected block power).

Estimates and what was not checked
----------------------------------

- Every register file figure rests on the kit's typical-only ``fakeregfile_128x64`` view and the limits' 1.5 mW, so all of them, and both levels' totals, are estimates.
- The analysis charged no internal energy on the register files' address, data and mask buses, although the Liberty gives 0.013 pJ a transition there. At the annotated activity that would add about 0.12 mW a register file, 0.97 mW a slice.
- The gate power is a hand estimate from the Liberty tables with an assumed 5 fF of wire. We took no credit for the clock tree, whose leaf nets would drive the gates' 2.19 fF ``CLK`` pins in place of the register files' 25 fF clock pins, worth about 0.15 mW a slice.
- The activity comes from a zero-delay run, so glitch power is left out, as sign-off's own note says.
- Rates come from ``+test=workload +seed=1`` only.
- Not checked: the timing of ``read_enable`` and ``write_enable`` into the gates' ``ENA``, the register files' behaviour with gated clocks, and the design with the gates. No power analysis was run on a gated design.
