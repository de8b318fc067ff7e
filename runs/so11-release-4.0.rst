SO11: release build of 4.0
==========================

SO11 built release 4.0 from a fresh clone of commit 21989ab with an empty
build folder, beside a copy of the lock so that sign-off's lock check could
judge it, and ran:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record    # 26.6 minutes
   make handoff HANDOFF_RUN=SO11          # 18 seconds
   make handoff-readback
   make handoff-readback-bad
   signoff run signoff/puw.toml --release --out build/signoff/puw.release

``make signoff`` synthesized the RTL (29,690 cells, 504,142 um2), ran the
flow to GDS, signed the block off and ran our own checks on its routed
layout. ``strmcmp`` finds its GDS equal to G5's, on which the kit's extra
DRC rules ran.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        13 of 13 items passed, 88 s
         note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  gatesim      18 of 18 items passed, 506 s
   PASS  rtl          6 of 6 items passed, 556 s
   PASS  power        4 of 4 items passed, 639 s
         note: activity comes from a run without cell delays, so glitch power is left out
   PASS  mutants      2 of 2 items passed, 652 s
   PASS  ir           2 of 2 items passed, 735 s
   PASS  lvs          10 of 10 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 1132 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS puw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 16 checks passed as well (design, size, structure, placement,
antenna, grid, parasitics, electrical, corners, crossings, macros,
exceptions, constrained, clocks, sdc, routing). Our own checks on the routed
layout all passed:

.. code-block:: text

   PASS: every instance is of a listed cell
   PASS utilization: 52.16% synthesized (504142 um2 of cells), 56.07% as placed
   Floorplan check passed
     window 1.40 to 1.50 ns: FAIL          (the lead check on its bad window, as it must)
   XPROP PASS                              (four-state reset run)
   SHIFT PASS                              (eight chains on the routed netlist)
   Hold buffers: 146, 1126.7 um2 (121 sg13g2_buf_1, 21 sg13g2_buf_2, 4 sg13g2_buf_4)
   Retry path worst slack: setup 0.718 ns in one cycle of 6.944 ns, hold 2.121 ns
   Retry path: PASS

The hand-off views were written (``make handoff``), read back with open
tools (every view passed) and the bad read-back inputs were rejected. The
release run ended ``SIGNOFF PASS puw: 30 passed; not applicable: frozen,
rebuilt, levels, faults``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (SO9, 120 MHz)
     - 4.0 (SO11, 144 MHz)
   * - setup, func, slow / fast (ns)
     - +1.128 / +2.968
     - +0.241 / +1.700
   * - hold, func, slow / fast (ns)
     - +0.311 / +0.075
     - +0.299 / +0.060
   * - setup, shift, slow / fast (ns)
     - +16.120 / +20.172
     - +16.683 / +20.376
   * - hold, shift, slow / fast (ns)
     - +0.260 / +0.075
     - +0.135 / +0.030
   * - retry decision, residual registers (``make check-retry``)
     - +1.726 in 8.333 ns
     - +0.718 in 6.944 ns
   * - retry decision, registered threshold (``make path-classes``)
     - not measured
     - +0.528
   * - macro clock lead, slow / fast (ns)
     - 0.918 to 0.968 / 0.303 to 0.360
     - 1.255 to 1.321 / 0.469 to 0.517
   * - power on the workload (mW)
     - 54.86 (macros 28.95, clock 6.92, registers 13.62, logic 5.37)
     - 66.47 (macros 34.73, clock 8.93, registers 16.34, logic 6.47)
   * - workload energy (uJ)
     - 142.3
     - 143.6
   * - synthesized cells, cell area after routing (um2)
     - 28,888, 645,192
     - 29,690, 655,100
   * - hold buffers
     - 0.11% (100, 731 um2)
     - 0.17% (146, 1,127 um2)
   * - static IR drop
     - 0.096% (1.15 mV)
     - 0.114% (1.37 mV)
   * - coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - latency, pixel interval
     - 3,913 cycles, 2.000
     - 3,913 cycles, 2.000

Worst setup by class at the slow corner in ``func`` (``make path-classes``
on SO11's extracted parasitics, all tables in ``runs/so11-classes.rst``):

.. list-table::
   :header-rows: 1

   * - Class
     - G0 (3.0 at 144 MHz)
     - SO11
     - Worst path in SO11
   * - matcher and lanes
     - -0.173
     - +0.241
     - ``u_match.lane_run[3]`` to ``u_match.g_row[3].g_column[0].u_lane.sum[11]``
   * - macro read into the pin registers
     - -0.130
     - +0.371
     - ``u_win_store.g_ram[0].u_ram.u_macro/B_DOUT[25]`` to ``b_rdata_q[25]``
   * - lanes into the tree
     - -0.220
     - +0.394
     - ``u_match.block_row[2]`` to ``u_min_tree.g_group[3].g_stage.runner_sad[12]``
   * - minimum tree
     - -0.044
     - +0.477
     - ``u_ctrl.slot_b_q`` to ``u_min_tree.g_group[4].g_stage.runner_sad[5]``
   * - ports
     - +0.116
     - +0.512
     - ``f1_valid`` to ``u_f1_in.ready_q``
   * - retry decision into port B
     - +0.087
     - +0.528
     - ``u_unwrap.residual_thresh_q[3]`` to ``u_win_store.g_ram[2].u_ram.u_macro/B_MEN``
   * - warp
     - +0.110
     - +0.638
     - ``u_warp.u_stage.col[3]`` to ``u_warp.read_best_addr_q[7]``
   * - other macro address, enable and data
     - +0.109
     - +0.647
     - ``u_ctrl.pos_q[1][14]`` to ``u_win_store.g_ram[0].u_ram.u_macro/A_MEN``
   * - reset recovery
     - +1.171
     - +0.747
     - ``u_rst_sync.u_sync.stage2_q`` to ``u_regs.event_req_q[3]``
   * - residual test
     - +0.481
     - +0.782
     - ``u_unwrap.rank_2_q[55]`` to ``u_unwrap.cand_a[15]``
   * - clock-gate enables
     - +0.233
     - +1.707
     - ``u_ctrl.slot_b_q`` to window macro 3's port-B capture gate

The 120 MHz grade
-----------------

``make path-classes-120`` timed SO11's layout against 3.0's constraints from
commit d9c7d80, on SO11's extracted parasitics: setup +1.589 ns slow and
+3.048 ns fast, hold +0.299 ns slow and +0.060 ns fast in ``func``, and hold
+0.030 ns at the fast corner in ``shift``, whose constraints did not change.
This is our own timing script on sign-off's parasitics, not a sign-off run,
because the locked limits now give 144 MHz.

Hand-off views
--------------

The LEF equals 3.0's in every pin, shape and obstruction, so the pins stand
where 3.0 has them. It differs only in the pins' antenna areas (680 of its
1,083 antenna lines), which follow the new routing. The GDS, the netlist,
the SPEF, both Liberty models (timed with the 144 MHz constraints) and the
SDC files (6.944 ns) are new.

Continuous integration
----------------------

``.ci/run`` ran in a fresh clone of 7876c88 with an empty ``HOME`` and
``CI=true``, beside a read-only copy of the lock: ``12 passed, 0 failed`` in
13.2 minutes. A run on 21989ab had failed two checks that only CI runs on
the placed design. The placed netlist for the equivalence check could not
drop the scan outputs' ports, whose nets placement now holds, and the retry
check judged the placed design's slack, -0.234 ns before the repair that
follows the clock tree. Commits f8f9ee8 and b25d468 fixed both, and the
routed layout's retry check is judged as before.

The kit's extra DRC rules
-------------------------

The kit's whole table of extra rules (``scripts/extra_drc.sh``, the same
deck and settings as ``make extra-drc``, deep mode, 4 threads) ran on G5's
final GDS, which ``strmcmp`` finds equal to SO11's hand-off GDS, from 20:09
to 22:24 UTC. All 292 rules ran, the deck ended with exit 0 and wrote its
report, and one rule found violations:

.. code-block:: text

   21:25:32 Rule M2.c1: 4 error(s)
   22:24:51 Number of DRC errors for maximum rule set: 4
   22:24:51 ... KLayout DRC run for maximum ruleSet completed in 8097.3 se
   extra_drc: the deck ended: 292 rules, 1 with violations

``scripts/drc_markers.py`` places the four markers in the SRAM's row-decoder
cell ``RM_IHPSG13_2P_ROWDEC7`` at (9.51, 5.14) and (9.99, 5.14) um in that
cell, 40 places over the ten macros, the same markers as on 2.0 and 3.0,
which the deck's hierarchical mode reports wherever the kit's unchanged macro
is placed as an instance (``runs/so7-release.rst``). Nothing else was found,
and KLayout did not crash. No waiver is written, and the markers stay open
as in 3.0. An earlier start of the rules on G3's GDS was stopped after 83
minutes, when the pins changed, with 231 of the 292 rules ended and the same
four M2.c1 markers as their only finding.

Open and weak
-------------

- Survivors 25 and 97 of the mutant draw change only power. The window
  store's assertions ``a_b_read`` and ``a_b_capture`` stop every bench run
  on both (``make check-win-store-bad``), but sign-off's mutant runs drop
  the design's assertions and its design check refuses a ``bind`` from the
  bench, so sign-off still counts them as survivors (rows in
  ``signoff/pending``). Survivor 92 has no test.
- Survivor 102 appeared with the 144 MHz bench clock and is caught by the
  second ``ahb`` run at 8.333 ns.
- The bench's runs took 46 s together where sign-off advises 40 s. The
  second ``ahb`` run adds about 2 s, and the machine was loaded.
- Hold in ``shift`` at the fast corner keeps 0.030 ns (``rst_n`` into the
  reset synchronizer's second stage), the smallest margin of the build.
- The power figure is sign-off's, at the typical corner and without glitch
  power. The density deck was not run, since fill is the chip's.
- The kit's extra rules' four M2.c1 markers in the SRAM's row decoder (40
  places) stay open with no waiver, as in 2.0 and 3.0.
