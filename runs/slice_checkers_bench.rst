Slice checkers in the counted bench
===================================

Three slice mutants are caught only by the slice's extra bench, whose checkers are bound into every slice and into each slice's register files (plan, Mutants that survive). Sign-off counts an extra bench everywhere but at a release, so release figures leave those three catches out. We tried to move the checkers into the design's own bench, the one that a release counts, at both levels.

The three checker files were moved into ``tb/`` and added to the bench's file list in both design descriptions, and the extra bench was taken out of the slice's configuration. ``signoff run signoff/acc_slice.toml --only design,bench`` then stopped at the design check:

.. code-block:: text

   fail bench/inside: 2 places where the bench reaches inside the design: tb/sumbe_slice_binds.sv:1 bind acc_slice, tb/sumbe_slice_binds.sv:19 bind fakeregfile_128x64
   PASS  bench        14 of 14 items passed, 31 s
   SIGNOFF FAIL acc_slice (not signed off): 1 passed; failed: design

The design's own bench may not reach inside the design, and a bind is such a reach. The slice is tested where it stands, inside the top, so its ports and its register files' pins are inside the design at both levels, and no checker of the counted bench can see them without a bind. The bench itself passed with the checkers in, so the rules they check hold.

The change was taken back. The checkers stay in the slice's extra bench, where sign-off counts them outside a release, and the three mutants count as survivors at a release (27 of 30 in the slice's draw, against a bar of 85%). A bench of the slice's own, with the slice as its design, would see the slice's ports without a bind, but not its register files' pins. It was not written, because it would have to match the top's bench in coverage and mutants for the slice to keep its sign-off. The design was not changed.
