SO17: release build of 5.0
==========================

SO17 built release 5.0 from a fresh clone of commit 31b7cec with an empty
build folder, beside a copy of the lock so that sign-off's lock check could
judge it. The release steps are ordered so that sign-off's record writes
nothing into the tree before the views are built (finding R41-2):

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record        # 17:18 to 17:41 UTC, 22.5 minutes
   # runs/signoff.csv committed as 40f3423, the clone fast-forwarded to it
   make handoff HANDOFF_RUN=SO17              # 9 s
   make handoff HANDOFF_RUN=SO17 LEVEL=puw_vga
   make handoff-readback handoff-readback-bad                 # both levels
   signoff run signoff/puw.toml -D variant=eco --release --out build/signoff/puw.release
   signoff run signoff/puw_vga.toml -D variant=eco --release --out build/signoff/puw_vga.release
   make extra-drc EXTRA_DRC_THREADS=4         # both levels, side by side

Commit 40f3423 adds the recorded figures, the records of the closing work and
our own mutant proof scripts to 31b7cec, none of which is an input of the
build. In the clone at 40f3423, ``make`` of both levels' final ECO databases
rebuilt nothing, since every stage's content stamp was unchanged, and the
clone had no local changes when the views were written.

Sign-off
--------

``make signoff`` synthesized both levels, laid each out, closed each with the
ECO stage and signed off both, then ran our own checks on both routed
layouts:

.. code-block:: text

   SIGNOFF PASS puw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN puw_vga (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The only open item at ``puw_vga`` is the mutant bar:

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The release runs at 40f3423 apply sign-off's release bars, where an open
item fails:

.. code-block:: text

   SIGNOFF PASS puw: 30 passed; not applicable: frozen, rebuilt, levels, faults     (18:04 to 18:11 UTC)
   SIGNOFF FAIL puw_vga (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults     (18:11 to 18:20 UTC)

``puw`` passes every check of its release run, the record check included,
which compares the figures with those just committed. ``puw_vga`` is not
signed off, and release 5.0 hands off its views from the ECO stage's routed
database of this build, the best that we have.

.. list-table:: Timing by mode and corner, setup / hold (ns), TNS 0 everywhere
   :header-rows: 1

   * - Level, mode
     - Slow
     - Typical
     - Fast
   * - ``puw``, ``func`` (6.944 ns)
     - +0.179 / +0.309
     - +1.208 / +0.132
     - +1.648 / +0.034
   * - ``puw``, ``shift`` (40 ns)
     - +16.854 / +0.309
     - +19.104 / +0.132
     - +20.403 / +0.034
   * - ``puw_vga``, ``func`` (8.333 ns)
     - +0.621 / +0.272
     - +2.244 / +0.120
     - +2.801 / +0.038
   * - ``puw_vga``, ``shift`` (40 ns)
     - +16.697 / +0.272
     - +19.032 / +0.120
     - +20.383 / +0.038

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - ``puw``
     - ``puw_vga``
   * - synthesized cells, standard-cell area
     - 29,135, 497,166 um2
     - 30,972, 539,646 um2
   * - placed cell area (sign-off)
     - 655,160 um2
     - 708,959 um2
   * - power on the workload (typical corner)
     - 66.5 mW
     - 65.7 mW
   * - static IR drop
     - 0.094%
     - 0.085%
   * - coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 23 of 30 (bar 26), 17 of 20
   * - bench runs together (``rtl_simulation_s``)
     - 33.2 s
     - 25.8 s
   * - wire length
     - 2,444,985 um
     - 2,652,258 um

The layouts equal those of SO16 in the working tree: every timing, area and
wire-length figure is the same. Power differs by under 0.001 mW because the
bench now pulses the valid inputs between edges. The bench time of ``puw``
(33.2 s) was measured while our own mutant proofs ran beside it, and was
21.7 s in SO16.

Our own checks
--------------

At both levels every instance is on the cell list, the floorplan and scan
targets hold with the outline checked against its frozen size, the lead check
fails on its bad window as it must, the four-state run after both resets
passes, and the shift run passes through all eight chains (763 or 764 flops
at ``puw`` and 839 or 840 at ``puw_vga``, 99 in the last chain). Hold buffers
are 365 (2,705 um2, 0.41% of the cell area) at ``puw`` and 731 (5,552 um2,
0.78%) at ``puw_vga``, against the bar of 8%. The retry decision closes in
one cycle with +1.140 ns of 6.944 ns and +1.362 ns of 8.333 ns at the slow
corner.

``make path-classes-120`` on ``puw``'s ECO layout with SO17's parasitics,
against release 3.0's 120 MHz constraints: ``func`` setup +1.527 ns (lanes
into the tree) at the slow corner and hold +0.034 ns at the fast corner,
``shift`` setup +16.854 ns and hold +0.034 ns. The product's layout also
serves the 120 MHz grade.

Hand-off views
--------------

Both manifests name commit ``40f3423`` without local changes. The hand-off
GDS of each level has the checksum that sign-off read (``puw`` ccd5c3d3...,
``puw_vga`` fbe2fe1b...). ``make handoff-readback`` passes at both levels:

.. code-block:: text

   LEF read-back passed
   Liberty read-back (slow) passed
   Liberty read-back (fast) passed
   GDS read-back passed
   Netlist read-back passed
   PASS sdc_func: the hand-off constraints read as ours do with ideal clocks
   PASS sdc_shift: the hand-off constraints read as ours do with ideal clocks

``make handoff-readback-bad`` sees the broken abstract fail at both levels,
for example at ``puw_vga``:

.. code-block:: text

   FAIL pin_clk: input on Metal3, east edge; planned Metal3, west edge; routed input
   FAIL keepout: (0, 0) to (795.96, 708.12) um, opened up to (796.32, 710.64) um: obstructions inside ...

The kit's extra DRC rules
-------------------------

``make extra-drc EXTRA_DRC_THREADS=4`` (``scripts/extra_drc.sh``, the kit's
maximal deck, deep mode) ran on both hand-off GDS files side by side, while
the release runs went on.

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Exit
     - Found
   * - ``puw``, 18:04 to 18:54 UTC
     - 292, report written
     - 0
     - M2.c1: 4
   * - ``puw_vga``, 18:04 to 19:26 UTC
     - 292, report written
     - 0
     - M2.c1: 6

``scripts/drc_markers.py`` places every marker in the kit's SRAM layout, as
in SO14: at ``puw`` in the row-decoder cell ``RM_IHPSG13_2P_ROWDEC7`` at
(9.51, 5.14) and (9.99, 5.14) um in that cell, and at ``puw_vga`` in the
1024x32 macro's ``RM_IHPSG13_2P_ROWDEC8`` at the same two places, 40 places
over the ten macros at each level. Nothing is found in our own logic or
wiring. No waiver is written, and the markers stay open.

CI
--

``.ci/run`` in a fresh clone at 3513222, with an empty ``HOME`` and an empty
build folder, after the release runs: 19 passed, 0 failed, in 10 min 28 s.

Not run or not checked
----------------------

- Sign-off's extra DRC rules are off at both levels, as before, and the kit's
  density deck was not run.
- The release runs repeat sign-off's checks on the same build. They were not
  run from a second clone.
