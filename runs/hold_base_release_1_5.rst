Release 1.5: hold_base by a metal-only change
=============================================

Release 1.5 adds the configuration field ``hold_base`` (Sumbe-ACC interface, West beats) to release 1.4's routed top in metal and vias alone, from spare cells, over release 1.4's spare slice unchanged (plan, Release 1.5 ECO). This record has the stage's trials, the spares and nets of the change, its figures against release 1.4's, the report lines of the clean ``make signoff`` run, its timing, and what failed or went unchecked.

Figures come from two clean ``make signoff SIGNOFF_FLAGS=--record`` runs, each in a fresh clone with an empty build folder: run A of commit 51498b7 and run B of commit b128776, which differs from it only in the hand-off comparison's script. Both ran the same stage on the same inputs. Unless a figure names run A, it is run B's.

Trials
------

Each trial ran the stage and its timing report on release 1.4's routed top in the development build.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Taps
     - What it showed
   * - 1
     - QN of the crossbar's payload register (bit 33) wired straight to the mux, 240 um away
     - 196 ps of setup lost at the port queues that the register's tree feeds.
   * - 2
     - spare buffers as relays, with no bound on their reach
     - Relay transitions of 92 to 137 ps over 120 to 140 um, against the 90 ps limit; 456 other endpoints lost more than 1 ps, at most 5.2 ps.
   * - 3
     - spare buffers as relays, each output within 60 um, 2 um of cost a relay
     - Transitions met and 80 other endpoints lost more than 1 ps, at most 8.25 ps; but four spine groups lost their only buffer and the spare check's largest distance to a group that holds every kind grew to 96.6 um, against 40 um.
   * - 4
     - spare inverters as relays, one from a group that keeps a second; taps in either polarity (the stage now)
     - Transitions at most 86.4 ps, the spare check's largest distance 39.0 um, sign-off passed; 389 other endpoints lost more than 1 ps, at most 11.84 ps (below).

Spares and nets
---------------

From the stage's list ``build/sumbe_acc_hold_base/spare_edits.tsv`` and its log (``5_hold_base.log``): 12 spares used, 41 pins edited, 12 nets made, 27 nets to route. The plan's section Release 1.5 ECO derives the 27.

- Configuration group (SLVT): ``spare_config_ff0`` (``SDFHx1``, the register), ``mux0`` (``AO22x1``, load mux), ``nor0`` (``NOR2x1``, reset), ``buf0`` (``BUFx4``, write), ``inv0`` (``INVx2``, write's other polarity), ``nand0`` and ``nand1`` (``NAND2x1``, marker gate and enable term), ``inv1`` (``INVx2``, its complement).
- Relays (RVT): ``spare_b06_inv0`` for the reset; ``spare_a04_inv0``, ``spare_a05_inv0`` and ``spare_a06_inv0`` for payload bit 33.
- Taps (stage plan log): write ``net269295`` (``BUFx3``, 3.6 um from the buffer, the branch with the fewest tile base bits); reset ``net241516`` through ``spare_b06_inv0``; reset's complement ``net244449`` directly; marker ``net262402`` directly (22.0 um); bit 33 ``net244789`` through the three relays, 26.8 um to the first.
- Scan: ``u_config.tile_label[12]`` to ``spare_config_ff0`` to ``u_config.tile_base_q[16]`` on ``_1882_``, a detour of 2.3 um; SE from ``net249512`` (10 loads before).
- The 27 routed nets lie on M1 to M7 and use the vias V1 to V6 (counted by comparing the NETS sections of release 1.4's and release 1.5's routed DEF: 27 nets differ).

The picture ``sumbe_acc_hold_base_change.png`` shows the change's region of the routed top, the used spares outlined and the 27 routed nets drawn over the rest. It is written by ``make LEVEL=sumbe_acc hold-base-picture``.

Figures before and after
------------------------

Release 1.4 is the sign-off record of the clean build of 968e525 (``spare_release_1_4.rst``, ``signoff.csv``); release 1.5 is run B.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - Figure
     - Release 1.4
     - Release 1.5
     - Target
   * - Change's endpoints (``tile_base_q``, the new flop's D and SI, ``tile_base_q[16]``'s SI), stage's own timing, worst setup / hold
     - 12.81 / 31.62 ps
     - 12.30 / 27.37 ps
     - met (setup and hold positive)
   * - New flop D, setup / hold (stage)
     - unconnected
     - 199.04 / 46.04 ps
     - met
   * - New flop SI, setup / hold (stage)
     - unconnected
     - 988.81 / 33.41 ps
     - met
   * - ``tile_base_q[16]`` SI, setup / hold (stage)
     - 993.55 / 31.62 ps
     - 994.15 / 27.37 ps
     - met
   * - Every other endpoint, worst setup / hold (stage)
     - 42.54 / 10.12 ps
     - 42.54 / 10.12 ps
     - within 1 ps: met
   * - Every other endpoint, each (stage, ``5_hold_base_losses.txt``)
     - 19,432 endpoints
     - 389 lost more than 1 ps of setup, at most 11.84 ps (``u_crossbar.g_port[2].u_fifo.g_entry[2].entry_q[1]``), each with 96.6 ps or more left; hold lost at most 0.59 ps
     - within 1 ps each: missed (open)
   * - Sign-off setup / hold, worst of all corners
     - +29.924 / +9.969 ps
     - +29.919 / +9.969 ps
     - within 1 ps: met
   * - Flat setup SS / hold FF (func), project check
     - 5.6 / 4.8 ps
     - 5.6 / 4.8 ps
     - within 1 ps: met
   * - Skew through the hierarchy SS / FF
     - 71.6 / 41.2 ps
     - 71.6 / 41.2 ps
     - within 1 ps: met
   * - Insertion SS / FF, func
     - 565.1 / 326.1 ps
     - 565.1 / 326.1 ps
     - within 1 ps: met
   * - Worst clock transition over the block's clock pins, SS
     - 57.1 ps
     - 57.1 ps (46,788 pins in shift)
     - at most 60 ps: met
   * - Top static drop
     - 0.3441%
     - 0.3441%
     - within 0.01%: met
   * - Block power, TT
     - 166.973 mW
     - 166.977 mW
     - at most 260 mW: met; one flop's switching: see below
   * - Registers (sign-off)
     - 6,130
     - 6,131
     - 6,131: met
   * - Cells added, removed, resized, moved (sign-off ``frozen`` and goals)
     - top 465, 0, 0, 0 (release 1.4's spare stage)
     - 0, 0, 0, 0
     - 0: met
   * - Nets rerouted (sign-off goal)
     - 124
     - 27
     - at most 27: met
   * - Scan chain 38
     - 766 flops, not inverting
     - 767 flops, inverting
     - one flop longer, parity changed: met
   * - Spare check: largest distance to a group with every kind unused
     - 39.0 um (31 groups)
     - 39.0 um (30 of 31 groups)
     - at most 40 um: met
   * - Sustained rate, drain cycles (sign-off bench)
     - 7.813, 1864
     - 7.813, 1864
     - as before: met
   * - West beat to SRAM write (project latency check)
     - 12 cycles
     - 12 cycles
     - as before: met

Power rose by 4 uW. The top's sequential power at TT is 5.52 mW over 6,131 registers, 0.90 uW a register on average, so the rise, which holds the new flop, its eleven gates and 27 rerouted nets, is about four registers' average. Read strictly as one flop's switching, the target is missed; sign-off reports no split by instance, so the share of the flop alone was not measured.

The stage's timing figures are its own analysis on the router's extraction; sign-off's come from sign-off's own extraction and corners. Both were read; neither was tuned to the other.

Report lines
------------

Run B, ``build/release-logs/signoff_sumbe_acc_hold_base.log``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS sumbe_acc_hold_base: 30 passed; not applicable: antenna, rebuilt, faults, record

Project checks of the top (``make LEVEL=sumbe_acc hold-base-checks``), excerpts:

.. code-block:: text

   PASS chain 38: 767 flops, inverting, 257 of 257 bits out after 767 shifts
   PASS used spare flops not in exactly one chain: 0 of 1
   PASS func slow setup: worst slack 5.6 ps between registers
   PASS func fast hold: worst slack 4.8 ps between registers
   PASS func fast clock transition: 43.3 ps at most ...; 0 over 60 ps
   PASS SLVT share 11.6% (at most 28%)
   PASS largest distance from a placed standard cell to a complete group: 39.0 um (input49), target 40 um, 30 of 31 groups with every kind unused
   PASS fault spare_used_unlisted: FAIL spare outputs that drive a net: 1 ['spare_config_buf0/Y drives hold_base_write_n']
   PASS fault scan_used_spare_off_chain: FAIL used spare flops not in exactly one chain: 1 of 1 {spare_config_ff0 (0)}

The ``make signoff`` run
------------------------

Run B (commit b128776, fresh clone, empty build folder, 15 cores): ``make signoff SIGNOFF_FLAGS=--record`` exited 0 after 1,928 s (32 min), from 14:15:51 to 14:47:59 UTC. Each task's start and end (``build/release-logs``):

.. code-block:: text

   slice lane (4 threads)   layout/acc_slice 14:15:51-14:16:49, layout/acc_slice_gated -14:17:09,
                            layout/acc_slice_spare -14:17:33, signoff/acc_slice_spare 14:17:33-14:27:30 (597 s),
                            checks/acc_slice+spare-checks -14:28:16, checks/sumbe_acc+hold-base-checks 14:28:16-14:30:51
   top lane (8 threads)     layout/sumbe_acc 14:16:49-14:18:43, eco -14:19:31, scan_clock -14:20:04, gated -14:20:26,
                            spare -14:21:25, hold_base -14:22:34, signoff/sumbe_acc_hold_base 14:27:30-14:47:59 (1,229 s)
   hand-off lane (3 x 1)    handoff/acc_slice 14:16:49 ... handoff/sumbe_acc_spare -14:26:17,
                            handoff/compare 14:26:17-14:27:40 (160 of 160 files equal), handoff/sumbe_acc_hold_base -14:29:06

The top's sign-off waits for the slice's, whose report it reads; it starts 5 min after its level is built. Run A (commit 51498b7) took 1,643 s and failed only at the hand-off comparison (below). ``signoff run --release signoff/sumbe_acc_hold_base.toml`` on run B's build (own ``--out``, 15 threads) gave ``SIGNOFF PASS sumbe_acc_hold_base: 31 passed; not applicable: antenna, rebuilt, faults`` in 864 s.

CI: ``.ci/run`` in a fresh clone of 76be3f3 with an empty HOME, on an idle machine, ended ``24 passed, 0 failed`` in 942 s; its release 1.5 steps: ``signoff_hold_base_top`` 261 s, ``mutants_hold_base_config`` 38 s, ``hold_base_bench`` 42 s.

What failed or went unchecked
-----------------------------

- Every other endpoint within 1 ps: 389 of 19,432 endpoints lost more than 1 ps of setup in the stage's timing, at most 11.84 ps, all at port queue entries of the crossbar that the bit 33 tap's buffer tree feeds, each left with 96.6 ps or more. The worst-slack figures are unchanged. No check reads the per-endpoint losses; the stage writes them to ``5_hold_base_losses.txt``. Open.
- One flop's switching: the rise of 4 uW is about four average registers (above). Open as read strictly.
- Run A's hand-off comparison failed: every SPEF file of releases 1.0 to 1.4 was one byte longer than the table's, from the *DATE line (Tuesday against Sunday), with every digest equal. The comparison now leaves a SPEF's byte count out with that line (commit b128776); run B compared all 160 files equal.
- Mutants over the patched configuration module: the default draw, which sign-off runs, caught all; on draws with ``--seed 1`` three ``settle_q`` mutants survived, and with ``--seed 2`` two ``settle_q`` mutants and three at the top survived (bench development runs, not in CI). These are listed misses; no better test has landed for them.
- The release 1.1 step bench (``tests/eco_step``) drives a 33-bit ``config_value`` and was not widened for release 1.5; it tests release 1.1's copy only.
- The bench's case-file reader takes decimal numbers only.
- The bench keeps noise in bits 34 and up, which the interface says are written as 0; the design ignores them, and no run writes them as 0 alone.
