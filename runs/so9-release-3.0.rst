SO9: release build of 3.0
=========================

SO9 built release 3.0 from a fresh clone of commit 55baf9e with an empty
build folder, beside a copy of the lock so that sign-off's lock check could
judge it, and ran:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record    # 20.2 minutes
   make handoff HANDOFF_RUN=SO9           # 1.2 minutes
   make handoff-readback
   make handoff-readback-bad
   signoff run signoff/puw.toml --release --out build/signoff/puw.release

``make signoff`` synthesized the RTL, ran the flow to GDS in about four
minutes, signed the block off and ran our own checks on its routed layout.
The build's routed DEF and netlist equal PW2's byte for byte (SHA-256
``907a3301...`` and ``0330fc7a...``), and ``strmcmp`` finds no difference
between the two GDS files, whose bytes differ only in their time stamps.
Sign-off's figures equal PW2's working run but for the simulator's run time.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        12 of 12 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  slack        42 of 42 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  gatesim      16 of 16 items passed, 420 s
   PASS  rtl          6 of 6 items passed, 464 s
   PASS  power        4 of 4 items passed, 533 s
         note: activity comes from a run without cell delays, so glitch power is left out
   PASS  mutants      2 of 2 items passed, 579 s
   PASS  ir           2 of 2 items passed, 612 s
   PASS  lvs          10 of 10 items passed, 837 s
   PASS  drc          3 of 3 items passed, 880 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: density was not checked
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS puw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check of the 29 passed, the 24 not shown above among them. The record
wrote 3.0's figures over those of ``puw`` in ``runs/signoff.csv``. The rows
of ``puw_eco1`` stay as SO8 wrote them, and no configuration reads them now.

.. list-table:: Release 2.1 (SO8, ``puw_eco1``) against 3.0 (SO9)
   :header-rows: 1

   * - Figure
     - 2.1
     - 3.0
   * - power on the workload (mW)
     - 88.12
     - 54.86
   * - macros, clock network, registers, logic (mW)
     - 37.74, 11.12, 26.20, 13.06
     - 28.95, 6.92, 13.62, 5.37
   * - synthesized cells, clock gates
     - 34,124, 30
     - 28,888, 159
   * - cell area after layout (um2)
     - 699,404
     - 645,192
   * - die (um)
     - 2566.08 x 1712.34
     - 2530.08 x 1685.88
   * - setup, func, slow and fast (ns)
     - +0.851, +2.954
     - +1.128, +2.968
   * - hold, func, slow and fast (ns)
     - +0.250, +0.046
     - +0.311, +0.075
   * - setup, shift, slow and fast (ns)
     - +17.069, +20.537
     - +16.120, +20.172
   * - hold, shift, slow and fast (ns)
     - +0.250, +0.046
     - +0.260, +0.075
   * - static IR drop
     - 0.109% (1.31 mV)
     - 0.096% (1.15 mV)
   * - mutants, all and control
     - 25 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - routed signal wire (m)
     - 2.688
     - 2.452

Own checks on the routed layout
-------------------------------

.. code-block:: text

   PASS: every instance is of a listed cell
   PASS utilization: 51.99% synthesized (497884 um2 of cells), 55.81% as placed
   Floorplan check passed                 (on the routed database)
   window 1.50 to 2.40 ns: FAIL           (make check-lead-bad, as it must)
   XPROP PASS                             (four-state reset run on the routed netlist)
   SHIFT PASS                             (eight chains)
   Hold buffers: 100, 731.2 um2 (97 sg13g2_buf_1, 3 sg13g2_buf_2)
   Hold buffer share: 0.11% of the cell area, limit 8.0%
   Retry path worst slack: setup 1.726 ns in one cycle of 8.333 ns, hold 1.762 ns

The flow's lead report gave a macro clock lead of 0.918 to 0.968 ns at the
slow corner, inside its window of 0.60 to 2.40 ns.

Hand-off views
--------------

``make handoff HANDOFF_RUN=SO9`` wrote the views from the build's routed
database. ``MANIFEST.rst`` names commit ``55baf9e-dirty`` and run SO9,
because the record had rewritten ``runs/signoff.csv`` in the clone, the only
difference between the clone and its commit. The GDS is the flow's final GDS
(SHA-256 ``9d4e5fe3...``) and the netlist the routed one. The LEF is new: its
outline is 2530.08 x 1685.88 um, and the pins keep their edges and order at
new positions. Every read-back passed, and each bad input was rejected:

.. code-block:: text

   LEF read-back passed
   Liberty read-back (slow) passed
   Liberty read-back (fast) passed
   GDS read-back passed
   Netlist read-back passed
   PASS sdc_func: the hand-off constraints read as ours do with ideal clocks
   PASS sdc_shift: the hand-off constraints read as ours do with ideal clocks
   handoff-readback-bad: the LEF with clk on the east edge and the closed
   keep-out rejected, and the constraints that still need the sign-off
   procedures rejected

Release run
-----------

``signoff run signoff/puw.toml --release --out build/signoff/puw.release``
in the same clone, after the hand-off, took 15.8 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 606 s
   PASS  ir           2 of 2 items passed, 614 s
   PASS  lvs          10 of 10 items passed, 874 s
   PASS  drc          3 of 3 items passed, 937 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS puw: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release allows nothing open, and nothing was: the mutant check, which had
kept 1.x, 2.0 and 2.1 from sign-off, passes on 3.0's draw. The record check
compared the run with the figures that SO9 had just written and passed.

The kit's extra DRC rules
-------------------------

The kit's whole table of extra rules (``scripts/extra_drc.sh``, the same
deck and settings as ``make extra-drc``, deep mode, 8 threads) ran on the
final GDS of PW2's working build, which ``strmcmp`` finds equal to SO9's
hand-off GDS, from 15:14 to 17:16 UTC, so that its two hours overlapped the
release build. It spent 47 minutes reading the layout. All 292 rules ran, the
deck ended with exit 0 and wrote its report, and one rule found violations:

.. code-block:: text

   16:17:51 Rule M2.c1: 4 error(s)
   17:16:50 Number of DRC errors for maximum rule set: 4
   17:16:50 ... KLayout DRC run for maximum ruleSet completed in 7337.96 s
   extra_drc: the deck ended: 292 rules, 1 with violations

``scripts/drc_markers.py`` places the four markers in the SRAM's row-decoder
cell ``RM_IHPSG13_2P_ROWDEC7`` at (9.51, 5.14) and (9.99, 5.14) um in that
cell, 40 places over the ten macros. They are the markers of 1.1 and 2.0,
which the deck's hierarchical mode reports wherever the kit's unchanged macro
is placed as an instance and not on the macro alone (``runs/so7-release.rst``).
Nothing else was found. No waiver is written, and the markers stay open as
in 2.0. Unlike 2.0's run, KLayout did not crash on exit.

Not run
-------

The kit's density deck was not run on 3.0, because the block carries no
fill, which is the chip's (``doc/integration.rst``). The power figure leaves out glitch
power, because sign-off's activity comes from a run without cell delays, and
it is computed at the typical corner only. CI (``.ci/run``, which calls ``make test``) ran on commit 1fe4242
from a fresh clone with an empty HOME: 12 passed, 0 failed, in 9.7 minutes.
The commits from 55baf9e to 1fe4242 add the clock gate's model for the
simulator's builds outside sign-off (``tb/models``, which ``make
check-search-x6`` uses and neither the flow nor sign-off reads) and a line
in the tools' README. CI ran again the same way on commit 30c0e65, after the
release commit: 12 passed, 0 failed, in 7.7 minutes.
