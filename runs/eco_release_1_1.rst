Release 1.1 ECO
===============

Release 1.1 steps the tile base by one after each tile-end marker (Sumbe-ACC interface, West beats). The change is an ECO on release 1.0's routed top (``scripts/eco.mk``, ``scripts/eco_cone.py``, ``flow/sumbe_acc/eco.tcl``, and the router's hook in ``tools/``). Only the next-state logic of the 32 ``u_config.tile_base_q`` registers changes. The slices and their views are those of the frozen build.

The stage synthesizes the patched RTL with release 1.0's settings and walks back from each ``tile_base_q`` D pin to registers and ports, which gives a cone of 297 cells. Each cone net is matched against the nets of the frozen top's cones of all ``u_config`` registers by the registers and ports it depends on and by its values under the same random values there, in blocks with 2% to 98% ones. A cone cell whose output matches is not copied, and copies that fed only matched logic are dropped, which leaves 129 new cells. In the routed database the new cells are created, the D pins move to them, and the 87 cells of the old cone that then drive nothing are removed: 29 gates from synthesis and 58 buffers and remapped gates that the layout had added. Each new cell starts at the mean site of the old D drivers it feeds, and each of its inputs takes the copy of its signal in the layout's buffer tree whose driver is nearest. The router's edit session then places the new cells with every start cell locked, routes the changed nets globally and in detail, and a repair on the extracted routes fixes slew and setup.

Trials
------

Each trial ran the whole stage in the development build (about two minutes) and was judged by the flow's setup and hold after repair and, where it got that far, by sign-off's ``frozen`` and ``equiv`` checks.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 10 34

   * - Trial
     - Change
     - New cells
     - Added
     - Result
   * - 1
     - Cone matched by cell function and inputs; RTL step written as ``+ 1``
     - 186
     - not counted
     - -328 ps after repair, through the 30-gate ripple chain
   * - 2
     - Step looked ahead over groups of four bits
     - 195
     - not counted
     - -692 ps: copies of the configuration-beat logic placed between the crossbar and the tile base, each with a long wire
   * - 3
     - Nets matched by simulated values, so shared logic is not copied
     - 67
     - 375
     - +44.7 ps, but 230 of the added cells were hold pads at 294 narrow endpoints across the top
   * - 4
     - Hold margin just under zero; D-pin drivers start at the old drivers' sites
     - 67
     - 143
     - +43.3 ps; equivalence failed on all 32 registers
   * - 5
     - Values with uneven odds and the same register and port support required; unused copies dropped
     - 129
     - 308
     - +8.8 ps, 127 slew violations before repair
   * - 6
     - Every new cell at the old drivers' sites; inputs on the nearest copy of their signal
     - 129
     - 248
     - +14.6 ps in the flow; sign-off passes

Trial 4's equivalence failure came from the matching. Under values with even odds a wide AND is almost always 0, so the lookahead's group carries matched unrelated nets of the old logic that were also almost always 0. Our own evaluation of the ECO'd netlist showed 5 of the 32 D functions differing in 1 of 4,096 values. Blocks with uneven odds and equal supports removed those matches, and sign-off's equivalence check then proved all 6,130 registers' next states. In trial 5 the new cells' inputs hung on the driver-side end of each buffer tree, and cells that fed no D pin stood between their ends. The repair added 179 buffers on 124 nets. With every new cell at the old drivers' sites and 38 inputs moved to a nearer copy, it added 119 on 68.

Before and after
----------------

The figures after the ECO come from the release 1.1 sign-off run, one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 04f568e (``SIGNOFF PASS sumbe_acc_eco: 30 passed``). Its ECO gave the same 129 new cells, 87 removed cells and routed DEF as trial 6 in the development build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 top (clean sign-off run of 9e19c8c)
     - Release 1.1 ECO
   * - Setup slack, func SS
     - +56.2 ps
     - +29.9 ps, ``u_crossbar.g_port[2].u_fifo.count_q[1]`` to ``u_config.tile_base_q[15]``
   * - Hold slack, worst over modes and corners (FF)
     - +10.0 ps
     - +10.0 ps
   * - Cells added, removed, resized, moved
     - 
     - 248, 87, 0, 0 (129 logic cells and 119 repair buffers added)
   * - Nets rerouted
     - 
     - 647
   * - Registers
     - 6,130
     - 6,130
   * - Static drop, VSS and VDD
     - 0.97%, 0.93%
     - 0.97%, 0.93%
   * - Mutants caught, all modules and control logic
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

.. code-block:: text

   SIGNOFF PASS sumbe_acc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  equiv        6 of 6 items passed
           pass registers: 6130 of 6130 registers' next states proved equal to the synthesised netlist
   PASS  slack        42 of 42 items passed
           pass setup/func/SS: 0.029928 ns (at least 0), u_crossbar.g_port[2].u_fifo.count_q[1]$_DFF_P_/QN to u_config.tile_base_q[15]$_DFFE_PP_/D
   PASS  mutants      2 of 2 items passed
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   PASS  frozen       7 of 7 items passed
           pass placement: 0 changes
           pass listed: 0 frozen.except names that match no change
   PASS  goals        5 of 5 items passed
           pass cells_added: 248 (at most 300)
           pass cells_moved: 0 (at most 0)
           pass registers: 6130 (at most 6130)
   PASS  ir           2 of 2 items passed
           pass drop/VSS: 0.96543 % (at most 1.2), 6.76 mV at u_slice5 (213.288, 42.093)

The project's own checks passed on the ECO'd top with the frozen slices in the same run (``make LEVEL=sumbe_acc eco-checks``): floorplan and scan targets (2.50:1), trunk layers (195 trunk nets), SLVT share (11.6%), flat timing through the hierarchy (+12.9 ps setup at SS at ``u_config.tile_base_q[15]``, +9.7 ps hold at FF, skew 60.8 ps, insertion 561.1 ps in func and 533.6 ps in shift), scan shift through every chain, the four-state reset run, the west-to-SRAM latency (12 cycles) and the step check of the new logic (40,128 bases). The drain latency and the sustained rate come from the ECO's bench in its sign-off run (7.813 products a cycle, drain start within 20 cycles with no idle beat).

``signoff run --release signoff/sumbe_acc_eco.toml`` then ran in the same clone on the same build and passed with nothing open, its ``record`` check comparing every figure with the run above:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sumbe_acc_eco: 31 passed; not applicable: antenna, rebuilt, faults

What failed or went unchecked
-----------------------------

- The matching is a simulation, not a proof. Sign-off's equivalence check is what proves the result, and it failed in trial 4.
- Sign-off's ``frozen`` check does not count fill, so the fill cells that the edit session took out where new cells went, and those laid again at the end, are not listed.
- The order of the configuration beat and the step in the new logic can't be reached by any legal stimulus (design review, DR-29).
- The ECO keeps the frozen slices' databases and views, and release 1.0's slice sign-off stands for them.
