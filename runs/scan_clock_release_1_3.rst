Release 1.3 ECO
===============

Release 1.3 brings the ``scan_clk`` port net of the top under the specification's 60 ps for clock nets. Releases 1.0 to 1.2 read 61.0 ps there at SS in shift, the one clock pin of the block over the limit. The change is an edit of release 1.1's routed top, which release 1.2 also keeps, over release 1.2's gated slice (``scripts/scan_clock.mk``, ``flow/sumbe_acc/scan_clock.tcl``). It changes no logic, pin, constraint or slice.

Cause
-----

Both clock pins enter at the foot of the spine's channel, which has no rows. ``scan_clk``'s net ends on ``scan_clock_buffer``, the ``BUFx12f`` (LVT) that the top's tree step places where the channel's rows start, and that buffer drives only the clock mux's ``B1`` pin, 54 um away. We read the routed net in release 1.1's final DEF and timed it in the layout tool's Tcl on release 1.1's final database and parasitics, in shift, with the gated slice's views.

The net is one straight M7 wire from the pin (M7, x = 284.75 um) up to the buffer at y = 84.8 um, then a via stack down to the buffer's ``A`` pin on M1. It has no detour, and its 85.07 um of wire are as short as the pin and the first row allow.

.. code-block:: text

   - scan_clk ( PIN scan_clk ) ( scan_clock_buffer A ) + USE SIGNAL
     NEW M7 ( 284880 80 ) ( * 84816 )
     NEW M7 ( 284752 16 ) ( * 80 )
   Net scan_clk
    Pin capacitance: 1.6881-2.2580
    Wire capacitance: 9.9146
    Total capacitance: 11.6027-12.1726

The wire carries 9.9 fF and the buffer's pin 2.26 fF (SS, rise). Under the constraints' ``BUFx4`` driver the port itself switches in 57.2 ps, and the wire's resistance adds 3.8 ps on the way to the pin, so the pin reads 61.0 ps. The driver's edge into the wire sets most of it. Sizing the buffer in the same session (table below) shows the floor: with an input pin of 0.5 fF the pin still reads 53.5 ps.

.. list-table:: ``scan_clock_buffer`` sized in one timing session on release 1.1's top (SS, shift, ps)
   :header-rows: 1
   :widths: 28 14 14 14 16

   * - Cell
     - Input pin (fF)
     - At ``A``
     - At ``Y``
     - Mux output arrival
   * - ``BUFx12f`` LVT (release 1.1)
     - 2.26
     - 61.0
     - 21.5
     - 90.4
   * - ``BUFx12`` LVT
     - 1.16
     - 56.1
     - 24.3
     - 98.7
   * - ``BUFx6f`` LVT
     - 1.16
     - 56.1
     - 32.3
     - 93.1
   * - ``BUFx8`` LVT
     - 0.82
     - 54.8
     - 29.9
     - 100.8
   * - ``BUFx8`` SLVT
     - 0.85
     - 54.9
     - 27.0
     - 92.5
   * - ``BUFx4`` LVT
     - 0.53
     - 53.5
     - 46.9
     - 111.4

Fix
---

The stage sizes ``scan_clock_buffer`` down in place to ``BUFx8`` SLVT, whose input pin loads the net 1.4 fF less and which reaches the mux 2.3 ps after the old cell at SS (2.2 ps in the sizing session before routing), so the shift clock's insertion barely moves. The cell is narrower than the old one and keeps its origin. The router's edit session then routes the two nets whose pins changed, with every other cell locked, and a repair of setup and hold on the extracted routes follows (it found nothing to do). Fill closes the freed sites, and the main flow's finishing step writes the final report and merges the GDS with the gated slice. The port net's wiring is unchanged in the final DEF, and the buffer's output net gains only a new M2 stub to the new ``Y`` pin.

Trials, each a whole stage run in the development build (about a minute):

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Change
     - Result
   * - 1
     - Resize and the edit repair as the ECOs of releases 1.1 and 1.2 call it
     - 55.2 ps at the pin, but the repair's slew pass split a net far from the edit with ``load_slew270213``: its quicker extraction read ``load_slew270109/A`` at 89.4 ps against 90 ps, a pin that sign-off passed in releases 1.1 and 1.2.
   * - 2
     - Repair of setup and hold alone (``eco_place_and_route_timing_only`` in ``tools/``)
     - 55.2 ps at the pin, one cell resized and nothing added. Kept.

Before and after
----------------

Figures come from the release 1.3 sign-off run: sign-off's own runs of ``sumbe_acc_gated`` (release 1.2) and ``sumbe_acc_scan_clock`` (release 1.3) and the flat timing check of each (``make LEVEL=sumbe_acc gated-checks`` and ``scan-clock-checks``). The timing sessions ran on the development build's final databases and the flow's extraction, which equal that run's byte for byte. The scan ports' margins are the least hold slack of sign-off's tables over paths from ``scan_in`` and to ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.2
     - Release 1.3
     - Source
   * - ``scan_clock_buffer/A``, SS, shift
     - 61.0 ps (60.8 ps)
     - 54.9 ps (54.7 ps)
     - flat timing check and timing session (on sign-off's SPEF)
   * - ``scan_clock_buffer/A``, FF, shift
     - 35.0 ps
     - 29.9 ps
     - timing session
   * - ``scan_clk`` port (driver's edge), SS
     - 57.2 ps
     - 52.2 ps
     - timing session
   * - Worst clock pin of the block, SS, shift
     - 61.0 ps (``scan_clock_buffer/A``)
     - 57.1 ps (a slice's register-file clock buffer)
     - flat timing check
   * - Shift insertion, SS and FF
     - 537.7 ps, 311.3 ps
     - 540.0 ps, 313.6 ps
     - flat timing check
   * - Shift skew, SS and FF
     - 71.7 ps, 40.2 ps
     - 71.7 ps, 40.2 ps
     - flat timing check
   * - Flat setup and hold between registers
     - +5.7 ps (SS), +4.8 ps (FF)
     - +5.7 ps (SS), +4.8 ps (FF)
     - flat timing check
   * - ``scan_in`` hold, shift, FF and SS
     - +17.7 ps, +56.2 ps
     - +17.7 ps, +56.7 ps
     - sign-off ``slack`` tables
   * - ``scan_out`` hold, shift, FF
     - +65.7 ps
     - +65.7 ps
     - sign-off ``slack`` tables
   * - Top setup and hold, every mode and corner
     - +29.9 ps (SS), +10.0 ps (FF)
     - +29.9 ps (SS), +10.0 ps (FF)
     - sign-off ``slack``
   * - Power, sustained workload
     - 166.87 mW
     - 166.87 mW
     - sign-off ``power``
   * - Static drop
     - 0.34%
     - 0.34%
     - sign-off ``ir``
   * - Cells added, removed, resized, moved; nets rerouted
     - none, against release 1.1
     - 0, 0, 1, 0; 1
     - sign-off ``frozen``

Sign-off's own lines for the edit, from the release 1.3 sign-off run of ``sumbe_acc_scan_clock``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 1 changes
   frozen placement pass 0 changes
   goals cells_added pass 0 (at most 2)
   goals cells_moved pass 0 (at most 0)
   goals registers pass 6130 (at most 6130)
   goals power_mw pass 166.87 (at most 260)
   electrical slew/shift/SS pass 0 pins over; worst eco_cell_8/C 0.08481 ns (at most 0.09)
   SIGNOFF PASS sumbe_acc_scan_clock: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off reads no data pin of the top above 84.8 ps, so the pin that the repair's quicker extraction put at 89.4 ps in trial 1 keeps its margin without the buffer.

The shift clock arrives 2.3 ps later everywhere, since the smaller buffer is slower into the mux. The scan ports' input and output delays are referred to a register's clock pin in the constraints, so they follow the clock and the port margins stay. Functional timing does not see the buffer, since ``scan_clk`` is held low in func.

Not checked
-----------

- Another route of the port net was not tried. The net is already one straight wire on M7, so only a different layer could lower its capacitance, and the resize alone left 5 ps.
- The buffer's delay was read at SS and FF only in our sessions; TT is covered only by sign-off's own run.
