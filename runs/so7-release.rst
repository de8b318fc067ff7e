SO7: release 2.0 from a fresh clone
===================================

SO7 is the build of release 2.0. A fresh clone of commit 9063e99, with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``: synthesis,
the layout to GDS, the whole sign-off command and our own checks on the
routed layout, in 22 minutes. ``make handoff HANDOFF_RUN=SO7``, ``make
handoff-readback`` and ``make handoff-readback-bad`` followed, then the
release run of the sign-off command, and in the background the kit's extra
DRC rules on the hand-off GDS.

Against SO6 (``so6-first-build-2.0.rst``), only the keep-out's blockage, the
floorplan check and the LEF's number format changed. The routed DEF and
netlist are identical to those of our working build of the same commit byte
for byte. Sign-off's record wrote the new figures to ``runs/signoff.csv``;
that file is the only difference between the clone and its commit, which is
why the hand-off manifest names ``9063e99-dirty``.

Sign-off
--------

.. code-block:: text

   PASS  bench        12 of 12 items passed, 43 s
   PASS  slack        42 of 42 items passed, 143 s
   PASS  crossings    7 of 7 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  gatesim      16 of 16 items passed, 407 s
   PASS  rtl          6 of 6 items passed, 464 s
   PASS  routing      6 of 6 items passed, 525 s
   PASS  power        4 of 4 items passed, 544 s
   OPEN  mutants      1 of 2 items passed, 573 s
   PASS  ir           2 of 2 items passed, 628 s
   PASS  lvs          10 of 10 items passed, 935 s
   PASS  drc          3 of 3 items passed, 960 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN puw (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The mutant check is open at 25 of 30, as in SO5, with 17 of 20 in control
logic (``m3-mutants-2.0.rst``). The ``goals`` check now holds five goals,
among them the locked die-area ceiling and 2.0's own die area. The ``rtl``
check now proves the next state of all 5,435 registers and all 3,120 macro
inputs equal to the RTL. In SO5, 98 of 19,489 compare points rested on
random cycles, all of them lane sums and bank selects, the logic that 2.0
rebuilt.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - SO5 (1.1)
     - SO7 (2.0)
   * - synthesized cells
     - 41,739
     - 33,996
   * - placed cells (without fill)
     - 49,313
     - 41,384
   * - cell area after routing (um2)
     - 772,793
     - 699,402
   * - die (um)
     - 2609.76 x 1738.80
     - 2566.08 x 1712.34
   * - die area (um2)
     - 4,537,851
     - 4,394,001
   * - starting utilization (``check-floorplan``)
     - 52.00%
     - 51.92%
   * - setup slack, func, slow / fast (ns)
     - +0.939 / +2.899
     - +0.851 / +2.954
   * - hold slack, func, slow / fast (ns)
     - +0.306 / +0.085
     - +0.250 / +0.046
   * - setup slack, shift, slow / fast (ns)
     - +16.569 / +20.337
     - +17.083 / +20.541
   * - retry path in one cycle (ns)
     - +1.720
     - +1.539
   * - macro clock lead, slow corner (ns)
     - 0.92 to 1.00
     - 0.89 to 0.94
   * - clock skew (ns)
     - 0.138
     - 0.104
   * - hold buffers
     - 85, 617 um2, 0.08%
     - 57, 414 um2, 0.06%
   * - power on the workload (mW)
     - 83.3
     - 88.1
   * - static IR drop
     - 0.088% (1.06 mV)
     - 0.109% (1.31 mV)
   * - wire length (m)
     - 3.05
     - 2.69
   * - latency, throughput
     - 3,913 cycles, 2.000
     - 3,913 cycles, 2.000
   * - coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - mutants, all and control
     - 25 of 30, 18 of 20
     - 25 of 30, 17 of 20

The worst hold path of both modes is now an input port: ``scan_in[2]`` into
a lane's first scan flop at the fast corner, +0.046 ns. Power rose by 5%
because the lanes' sums load in both cycles of a slot and the column halves
change every cycle. The drop rose with the smaller grid over the same
current, and stays far under 3%.

Own checks
----------

All passed after the sign-off command:

.. code-block:: text

   PASS: every instance is of a listed cell
   PASS outline_frozen: 2566.08 x 1712.34 um, frozen at 2566.08 x 1712.34 um
   PASS keepout_cell_shapes: 0 cells with Metal1 to Metal4 shapes inside , 0 of unknown orientation
   PASS utilization: 51.92% synthesized (555736 um2 of cells), 55.53% as placed
   PASS scan_chains: lengths 762, 762, 762, 763, 762, 762, 763, 99
     window 1.50 to 2.40 ns: FAIL            (check-lead-bad, as it must)
   XPROP PASS
   SHIFT PASS
   Hold buffer share: 0.06% of the cell area, limit 8.0%
   Retry path worst slack: setup 1.539 ns in one cycle of 8.333 ns, hold 1.984 ns

Every other target of ``check-floorplan`` passed on the routed layout.
Outside the build, ``make check-search-x6`` on commit 38f6bfd (the same RTL)
passed the ``workload`` and ``gaps`` runs at ``SEARCH_X`` = 6, with a latency
of 3,931 cycles, and ``signoff lock`` passed on all 21 locked files.

Hand-off views
--------------

``MANIFEST.rst`` names run SO7. Every read-back passed:

.. code-block:: text

   PASS keepout: (0, 0) to (641.52, 570.78) um, opened up to (641.76, 574.56) um:
        obstructions inside none, pin shapes inside none
   LEF read-back passed
   Liberty read-back (slow) passed
   Liberty read-back (fast) passed
   GDS read-back passed
   Netlist read-back passed
   PASS sdc_func: the hand-off constraints read as ours do with ideal clocks
   PASS sdc_shift: the hand-off constraints read as ours do with ideal clocks

Release run
-----------

``signoff run signoff/puw.toml --release --out build/signoff/puw.release`` in
the same clone, after the hand-off, took 17 minutes:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 663 s
   PASS  drc          3 of 3 items passed, 1001 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL puw (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

A release allows nothing open, so the mutant check fails there as it did in
SO5's release run. The record check compared the run with the figures that
SO7 had just written and passed.

The kit's extra DRC rules
-------------------------

On the kit's own SRAM layout (``make extra-drc-sram``, which reads
``RM_IHPSG13_2P_512x32_c2_bm_bist.gds`` where the kit keeps it, with the
macro as the top cell), the whole table ran in 8 minutes and found nothing.
So the four M2.c1 markers that 1.1's layout showed in the macro's row-decoder
cell ``RM_IHPSG13_2P_ROWDEC7`` do not appear on the macro alone. We looked
further, each run with the whole table of 292 rules:

.. list-table::
   :header-rows: 1

   * - Layout
     - Deck's mode
     - Run time
     - Markers
   * - the kit's SRAM alone (``make extra-drc-sram``)
     - deep
     - 8 min
     - none
   * - the same (``EXTRA_DRC_MODE=flat``)
     - flat
     - 22 min
     - none
   * - the SRAM placed twice, unrotated and mirrored, in an otherwise empty
       top cell (``make extra-drc-sram-placed``)
     - deep
     - 12 min
     - 4 of M2.c1, at 8 places: the same places in the row-decoder cell as
       in 1.1's layout
   * - the same (``EXTRA_DRC_MODE=flat``)
     - flat
     - 42 min
     - none

Beside these runs:

- Every cell under the macro in 1.1's GDS equals the kit's, shape for shape
  on every layer and instance for instance (compared with KLayout's Python
  module), so the flow's merge changed nothing in the macro.
- Around each marked Via1 the merged Metal2 encloses it by 0.035 um on one
  side and by 0.05 um or more on the other three. The via and its Metal2 pad
  belong to a via cell and the rest of the Metal2 to the row-decoder cells.
  We did not trace the deck's steps. One reading is that in deep mode it
  measures the via against a part of its Metal2.

The markers therefore come from the deck's hierarchical (deep) evaluation of
the kit's unchanged macro, wherever it is placed as an instance, and not from
our layout. No waiver is written, and nothing in the macro is changed.

The whole table ran once on SO7's hand-off GDS (``make extra-drc``, 8
threads), in the background as for 1.1, from 08:13 to 10:12 UTC. It spent 44
minutes reading the layout before the first rule ended. All 292 rules ran,
and one found violations:

.. code-block:: text

   09:11:53 Rule M2.c1: 4 error(s)
   10:12:34 Number of DRC errors for maximum rule set: 4
   10:12:34 ... KLayout DRC run for maximum ruleSet completed in 7161.89 seconds
   10:12:35 ERROR: Signal number: 11
   extra_drc: FAIL: the deck did not end (exit 11) after 292 rules

The deck finished every rule and wrote its report, and KLayout then crashed
while freeing its layout (the stack ends in ``DeepShapeStore``'s destructor),
so it exited with signal 11 and our script failed the run, as it must for a
non-zero exit. The report's four markers are those of 1.1, in the SRAM's
row-decoder cell, at 40 places over the ten macros (``scripts/drc_markers.py``);
nothing else was found. No second run that ends cleanly was made before
this record was written; one takes two hours.

Release 1.1 still builds
------------------------

A fresh clone of commit 21eb3ea (release 1.1) ran ``make final`` with an
empty build folder in 220 s. Its routed DEF and netlist are identical to
SO5's byte for byte, and ``strmcmp`` finds no difference between the two GDS
files. The sign-off command was not run on that build.

CI
--

``.ci/run`` on a fresh clone, with an empty HOME and a minimal environment,
passed on commit a7260a6 in 616 s while SO6 ran beside it, and on commit
fea09bf (release 2.0 and its README) in 393 s, each with 12 passed and 0
failed, the lock check among them.
