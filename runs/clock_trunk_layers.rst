Clock trunk layers
==================

The specification puts clock trunks, every clock net above the leaf buffers, on M5 and M6 in the slice and on M6 and M7 at the top. On the layouts of ff9a382 ``make check-trunks`` failed at both levels: 4 of the slice's 65 trunk nets and 15 of the top's 194 ran below their layers away from pin access, the longest stretch 2.7 um in the slice and 27.9 um at the top.

.. code-block:: text

   FAIL trunk clknet_leaf_1_clk: 74.5 um, 9.78 um below M5 at pins, 2.741 um and 1 vias below M5 away from pins
   FAIL trunk clknet_3_2__f__5171_: 74.8 um, 2.25 um below M6 at pins, 27.943 um and 5 vias below M6 away from pins
   FAIL trunk scan_clock_buffered: 41.7 um, 3.17 um below M6 at pins, 15.047 um and 12 vias below M6 away from pins

The global router applies its clock layer range only to clock nets that reach no register or clock-gate pin, and counts a clock gate's CLK pin as a register pin. The failing slice nets feed clock gates beside tree buffers, and their route guides lay mostly on M2 to M4 (``clknet_leaf_2_clk``: 64 of 70 guide boxes). At the top the detailed router also left the guides of a net that drives only three buffers.

The fix gives each trunk net its layers as a per-net routing range once the tree is built (the trunk hook in ``tools/``, sourced from each level's ``cts_post.tcl``). The routers and the later repairs keep to that range, pin access excepted, and nets behind new buffers take it over. At the top the hook runs again after the clock-lead pads, which join the trunks.

Attempt 1 also put a leaf buffer ahead of the registers and clock gates that a trunk drives, so that trunks drive tree cells alone (591e351, slice run 9, top run 15). The trunk check then passed at both levels, but most of those loads were the slot FIFO's 32 clock gates, and the added stage delayed about half of the slice's flops. The flops' clock arrivals at SS, read on the extracted slice, spread from 142-172 ps to 128-206 ps. With the placement change of the same day (slice run 10, top run 17), the flat check through the hierarchy failed on skew and insertion at SS.

.. code-block:: text

   FAIL func slow insertion delay: 627.2 ps at most (595)
   FAIL func slow skew: 141.3 ps, arrivals 485.9 (u_slice0/g_bank[0].u_bank.g_macro.u_sram/wclk) to 627.2 ps (u_slice4/u_touched.g_row[2].row_flags[60]$_SDFF_PP0_/CLK) (100)

A round of ``repair_clock_tree`` on the slice's tree after the split was tried offline and undone by the tool itself (skew unchanged at 96 ps on estimated wires, hold -14 ps). Attempt 2 drops the leaf buffers and keeps the per-net layers alone (bd92a47, slice run 11, top run 18). A trunk that feeds clock gates keeps them, and its wire to each gate counts as pin access. The trunk check passes at both levels, and the tree keeps its balance.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ff9a382
     - Attempt 1 (slice run 10, top run 17)
     - Attempt 2 (slice run 11, top run 18)
   * - Slice trunk nets, failing
     - 4 of 65
     - 0 of 68
     - 0 of 68
   * - Top trunk nets, failing
     - 15 of 194
     - 0 of 205
     - 0 of 195
   * - Slice flops' clock arrival at SS (extracted)
     - 142 to 172 ps
     - 135 to 207 ps
     - 140 to 167 ps
   * - Flat skew and insertion at SS, func
     - 79.9 ps, 581.6 ps
     - 141.3 ps, 627.2 ps
     - 60.1 ps, 560.2 ps
   * - Flat hold between registers at FF
     - +10.0 ps
     - +8.7 ps
     - +9.7 ps
   * - Top sign-off slack, setup and hold
     - +70.4 ps, +1.1 ps
     - +44.2 ps, +10.3 ps (``--only slack``)
     - +56.2 ps, +10.0 ps (``--only slack``)

The final figures of both levels, from one ``make signoff`` in a clean checkout, are in the sign-off records and the README.
