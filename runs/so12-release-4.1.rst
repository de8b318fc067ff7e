SO12: release build of 4.1
==========================

SO12 built release 4.1 from a fresh clone of commit e7ea67c with an empty
build folder, beside a copy of the lock so that sign-off's lock check could
judge it, and ran:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record    # 43.0 minutes
   make handoff HANDOFF_RUN=SO12          # 20 seconds
   make handoff-readback
   make handoff-readback-bad
   signoff run signoff/puw_eco2.toml --release --out build/signoff/puw_eco2.release

``make signoff`` synthesized the RTL (29,690 cells, 504,142 um2), ran the
flow to GDS, took sign-off's extraction of that layout, applied ECO 2 to its
routed database and ran the final stage of the ECO's variant, then signed
off both levels and ran our own checks on both routed layouts. Release 4.0's
``5_route.def``, ``6_final.def`` and ``6_final.v`` equal SO11's byte for
byte, and the ECO's ``5_route.odb``, ``6_final.def``, ``6_final.v`` and
report equal those of the working build E3 and of a second fresh clone.
``strmcmp`` finds SO12's hand-off GDS equal to the GDS on which the kit's
extra DRC rules ran.

Sign-off
--------

Both levels passed every check that applies. ``puw`` is release 4.0 as
released, on the flow platform's copy of the standard-cell Liberty
(revision 0.1.3), and its figures equal SO11's in every row of
``runs/signoff.csv``. ``puw_eco2`` is release 4.1, on the kit's own copy
(revision 0.1.4):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        13 of 13 items passed, 56 s
         note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  frozen       9 of 9 items passed, 413 s
         note: placement: frozen.except allows 3 changes
   PASS  gatesim      18 of 18 items passed, 414 s
   PASS  power        4 of 4 items passed, 542 s
   PASS  rtl          6 of 6 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 597 s
   PASS  ir           2 of 2 items passed, 640 s
   PASS  lvs          10 of 10 items passed, 966 s
   PASS  drc          3 of 3 items passed, 1007 s
   PASS  goals        14 of 14 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS puw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS puw_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The other checks of ``puw_eco2`` passed as well (design, size, structure,
placement, antenna, grid, parasitics, electrical, corners, crossings,
coverage, macros, exceptions, constrained, clocks, sdc, routing). The frozen
check found no change but the three listed cells:

.. code-block:: text

   pass ports, pins, pin_order, outline, logic, placement, clock_tree: 0 changes
   pass layer/TopMetal1: 0 changes
   pass listed: 0 frozen.except names that match no change
   figures: cells_added 5, cells_removed 0, cells_resized 13, cells_moved 3, nets_rerouted 45

Our own checks passed on both routed layouts. On the ECO's:

.. code-block:: text

   PASS: every instance is of a listed cell
   PASS utilization: 52.16% synthesized (504142 um2 of cells), 56.07% as placed
   Floorplan check passed
   XPROP PASS                              (four-state reset run)
   SHIFT PASS                              (eight chains on the routed netlist)
   Hold buffers: 151, 1163.0 um2 (126 sg13g2_buf_1, 21 sg13g2_buf_2, 4 sg13g2_buf_4)
   Retry path worst slack: setup 0.718 ns in one cycle of 6.944 ns, hold 2.121 ns
   Retry path: PASS

On release 4.0's layout they gave the same lines as in SO11, and the lead
check failed on its bad window, as it must. The hand-off views were written
from the ECO's database with timing models on revision 0.1.4, read back
with open tools (every view passed), and the bad read-back inputs were
rejected. The LEF equals SO11's byte for byte. The release run of ``puw_eco2`` ended
``SIGNOFF PASS puw_eco2: 31 passed; not applicable: rebuilt, levels,
faults``, its record check comparing the figures that ``make signoff`` had
just written.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 (SO11, on 0.1.3)
     - 4.0 on 0.1.4 (G6)
     - 4.1 (SO12, on 0.1.4)
   * - setup, func, slow / fast (ns)
     - +0.241 / +1.700
     - -0.077 / +1.624
     - +0.053 / +1.624
   * - hold, func, slow / fast (ns)
     - +0.299 / +0.060
     - +0.236 / +0.023
     - +0.237 / +0.033
   * - setup, shift, slow / fast (ns)
     - +16.683 / +20.376
     - +16.584 / +20.313
     - +16.612 / +20.325
   * - hold, shift, slow / fast (ns)
     - +0.135 / +0.030
     - +0.075 / -0.007
     - +0.172 / +0.033
   * - failing endpoints, TNS (ns)
     - 0
     - 6 setup (-0.323), 2 removal (-0.014)
     - 0
   * - retry decision, residual registers (``make check-retry``)
     - +0.718 in 6.944 ns
     - not run
     - +0.718 in 6.944 ns
   * - retry decision, registered threshold (path classes)
     - +0.528
     - +0.346
     - +0.346
   * - macro clock lead, slow / fast (ns, the flow's report)
     - 1.255 to 1.321 / 0.469 to 0.517
     - not run
     - 1.255 to 1.320 / 0.468 to 0.516
   * - power on the workload (mW)
     - 66.47 (macros 34.73, clock 8.93, registers 16.34, logic 6.47)
     - 66.93 (macros 34.73, clock 9.09, registers 16.37, logic 6.74)
     - 66.93 (macros 34.73, clock 9.09, registers 16.37, logic 6.74)
   * - synthesized cells, cell area after routing (um2)
     - 29,690, 655,100
     - 29,690, 655,100
     - 29,690, 655,174
   * - hold buffers
     - 0.17% (146, 1,127 um2)
     - 0.17% (146, 1,127 um2)
     - 0.18% (151, 1,163 um2)
   * - static IR drop
     - 0.114% (1.37 mV)
     - not run
     - 0.115% (1.38 mV)
   * - coverage, lines and branches
     - 99.8%, 99.1%
     - not run
     - 99.8%, 99.1%
   * - mutants
     - 27 of 30, 17 of 20
     - not run
     - 27 of 30, 17 of 20
   * - latency, pixel interval
     - 3,913 cycles, 2.000
     - not run
     - 3,913 cycles, 2.000

The 120 MHz grade on 0.1.4 (``make path-classes-120 CLASS_LIBRARY=kit`` on
SO12's ECO layout and parasitics, 3.0's constraints) has setup +1.401 ns at
the slow corner and +2.972 ns at the fast corner, hold +0.236 ns and
+0.033 ns in ``func``, and hold +0.033 ns in ``shift`` at the fast corner.

Paths by class
--------------

Worst setup in ``func`` at the slow corner, G6 against SO12, on the kit's
revision (all tables: ``runs/g6-classes.rst`` and ``runs/so12-classes.rst``):

.. list-table::
   :header-rows: 1

   * - Class
     - G6 (ns)
     - SO12 (ns)
     - Worst path in SO12
   * - matcher and lanes
     - -0.077 (6 failing)
     - +0.053
     - ``u_match.lane_run[3]`` to
       ``u_match.g_row[3].g_column[4].u_lane.g_bank[0].bank_q[12]``
   * - lanes into the tree
     - +0.108
     - +0.108
     - ``u_match.block_row[2]`` to
       ``u_min_tree.g_group[3].g_stage.runner_sad[12]``
   * - minimum tree
     - +0.227
     - +0.227
     - ``u_ctrl.slot_b_q`` to ``u_min_tree.g_group[4].g_stage.runner_sad[5]``
   * - macro read into the pin registers
     - +0.325
     - +0.325
     - ``u_win_store.g_ram[0].u_ram.u_macro/B_DOUT[25]`` to
       ``u_win_store.g_ram[0].u_ram.b_rdata_q[25]``
   * - retry decision into port B
     - +0.346
     - +0.346
     - ``u_unwrap.residual_thresh_q[3]`` to
       ``u_win_store.g_ram[2].u_ram.u_macro/B_MEN``
   * - ports
     - +0.389
     - +0.389
     - ``f1_valid`` to ``u_f1_in.ready_q``

Worst hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - Mode, class
     - G6 (ns)
     - SO12 (ns)
     - Worst path in SO12
   * - ``shift``, reset recovery and removal
     - -0.007 (2 failing)
     - +0.045
     - ``rst_n`` to ``u_rst_sync.u_sync.stage2_q``
   * - ``shift``, other, into ``u_regs``
     - +0.018
     - +0.058
     - ``u_regs.event_req_q[4]`` to ``u_regs.u_event_req_sync.stage1_q[2]``
   * - ``shift`` and ``func``, ports
     - +0.023
     - +0.033
     - ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]``

The other classes did not move, because the ECO touched only the lane-run
fan-out and the five hold ends. ``runs/eco2-cells.png`` shows the changed
cells (``make eco-picture``): the 13 resized cells in red in the matcher's
part of the main band, west of the middle, and the 5 hold buffers in yellow
by the reset synchronizer at the west edge, by the register file near the
north edge and by the test ports' macro register at the south.

Continuous integration
----------------------

``.ci/run`` (which calls ``make test``) ran in a fresh clone with an empty
``HOME`` and ``CI=true``, beside a read-only copy of the lock, on c3662b4
and again on e5e8369: ``13 passed, 0 failed`` in 13.5 and 11.9 minutes. The
thirteenth check is new, sign-off's early checks at the level ``puw_eco2``
on the placed layout.

The kit's extra DRC rules
-------------------------

The kit's whole table of extra rules (``scripts/extra_drc.sh``, the same
deck and settings as ``make extra-drc``, deep mode, 4 threads) ran on E3's
final GDS, which ``strmcmp`` finds equal to SO12's hand-off GDS, from 23:40
to 01:46 UTC. All 292 rules ran, the deck ended with exit 0 and wrote its
report, and one rule found violations:

.. code-block:: text

   00:46:36 Rule M2.c1: 4 error(s)
   01:46:37 Number of DRC errors for maximum rule set: 4
   01:46:37 ... KLayout DRC run for maximum ruleSet completed in 7552.49 s
   extra_drc: the deck ended: 292 rules, 1 with violations

``scripts/drc_markers.py`` places the four markers in the SRAM's row-decoder
cell ``RM_IHPSG13_2P_ROWDEC7`` at (9.51, 5.14) and (9.99, 5.14) um in that
cell, 40 places over the ten macros, the same markers as on 2.0, 3.0 and
4.0. Nothing else was found. No waiver is written, and the markers stay
open as before.

Finding R4-1
------------

The review of release 4.0 found that the block was built from two revisions
of the standard-cell Liberty (R4-1 in ``doc/design_review.rst``). Its
failing case is run G0, which timed 3.0's layout at 144 MHz at -0.543 ns and
647 endpoints on the kit's revision against -0.220 ns and 84 endpoints on
the platform's. G6 measured 4.0 on the kit's revision (-0.077 ns), the trial
runs E2 and E3 and this build closed it by the ECO, and the level
``puw_eco2`` is now signed off on that revision, with the hand-off models
written on it.

Open and weak
-------------

- Release 4.0's placement, clock tree and routing repair ran on revision
  0.1.3, and 4.1 keeps their result.
- The smallest margins are the ECO's aims: setup +0.053 ns and hold
  +0.033 ns.
- The bench's runs took 43 s (``puw``) and 47 s (``puw_eco2``) together
  where sign-off advises 40 s, while the kit's extra rules ran beside them.
- Survivors 25, 92 and 97 of the mutant draw, and ``bench-lane-bank-write``,
  stand in ``signoff/pending`` as in 4.0.
- The manifest names the commit as ``e7ea67c-dirty``, because sign-off's
  record had just rewritten ``runs/signoff.csv`` in the clone.
