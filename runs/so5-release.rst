SO5: release 1.1 from a fresh clone
===================================

SO5 is the build of release 1.1. A fresh clone of commit 7a6bbff, with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``: synthesis,
the layout to GDS, the whole sign-off command and our own checks on the
routed layout, in 28 minutes, of which the sign-off command was 21. ``make
handoff HANDOFF_RUN=SO5``, ``make handoff-readback`` and ``make
handoff-readback-bad`` followed, and then the release run of the sign-off
command.

Against SO4, only the sign-off configuration changed: ``patience = 3``
(``m2-mutant-proofs.rst``). The RTL, the testbench and the layout scripts are
those of SO4, and the layout came out the same. The routed DEF and netlist
are identical to SO4's byte for byte, and KLayout's ``strmcmp`` finds no
difference between the two GDS files, which differ only in their time
stamps. Sign-off's record wrote the same 18 figures to ``runs/signoff.csv``.

Sign-off
--------

.. code-block:: text

   PASS  bench        12 of 12 items passed, 51 s
   PASS  slack        42 of 42 items passed, 208 s
   PASS  crossings    7 of 7 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  gatesim      16 of 16 items passed, 626 s
   PASS  routing      6 of 6 items passed, 722 s
   OPEN  mutants      1 of 2 items passed, 755 s
   PASS  power        4 of 4 items passed, 762 s
   PASS  rtl          7 of 7 items passed, 946 s
         note: not a full proof: 98 of 19489 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 984 s
   PASS  lvs          10 of 10 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 1275 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN puw (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals SO4's: setup slack +0.939 ns (slow) and hold slack
+0.085 ns (fast) in the functional mode, +16.569 ns and +0.085 ns in the shift
mode, 83.3 mW on the workload, a static drop of 0.088%, and 41,739
synthesized cells in 772,793 um2. The mutant check is open at 25 of 30, as
before. The RTL-to-netlist check now proves 5,337 of 5,435 register next
states (4,111 in SO4) and all 3,120 macro inputs (3,114), so 98 compare points
rest on random cycles instead of 1,330.

.. list-table::
   :header-rows: 1

   * - Figure
     - SO4
     - SO5
   * - ``rtl``: registers' next states proved
     - 4,111 of 5,435
     - 5,337 of 5,435
   * - ``rtl``: macro inputs proved
     - 3,114 of 3,120
     - 3,120 of 3,120
   * - ``rtl``: compare points on random cycles
     - 1,330 of 19,489
     - 98 of 19,489
   * - mutants caught
     - 25 of 30
     - 25 of 30
   * - sign-off command
     - 20 minutes
     - 21 minutes

Own checks
----------

All passed after the sign-off command, with the same figures as in SO4:

.. code-block:: text

   PASS: every instance is of a listed cell
   PASS scan_chains: lengths 762, 762, 762, 763, 762, 762, 763, 99
   window 1.50 to 2.40 ns: FAIL            (check-lead-bad, as it must)
   XPROP PASS
   SHIFT PASS
   Hold buffer share: 0.08% of the cell area, limit 8.0%
   Retry path worst slack: setup 1.720 ns in one cycle of 8.333 ns, hold 1.671 ns

The flow's lead report read 0.924 to 1.000 ns at the slow corner, inside the
window of 0.60 to 2.40 ns, and 0.338 to 0.379 ns at the fast corner.

Hand-off views
--------------

``MANIFEST.rst`` in the hand-off folder names commit 7a6bbff and run SO5.
Every read-back passed, and each bad input was rejected
(``make handoff-readback-bad``):

.. code-block:: text

   LEF read-back passed
   Liberty read-back (slow) passed
   Liberty read-back (fast) passed
   GDS read-back passed
   Netlist read-back passed
   PASS sdc_func: the hand-off constraints read as ours do with ideal clocks
   PASS sdc_shift: the hand-off constraints read as ours do with ideal clocks

The netlist read-back again found 49,295 instances alike in the netlist and
the routed DEF, and 108,024 filler and antenna cells in the layout only. The
views' figures against the port budgets are those of SO4.

Release run
-----------

``signoff run signoff/puw.toml --release --out build/signoff/puw.release`` in
the same clone, after the hand-off, took 21 minutes:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 743 s
   PASS  drc          3 of 3 items passed, 1256 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL puw (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release nothing may stand open, so the mutant check fails here with the
same 25 of 30. Every other check passed again, and the record check found
SO5's figures unchanged against ``runs/signoff.csv``. The release is
therefore not signed off.

The kit's extra DRC rules
-------------------------

Sign-off leaves the kit's extra rules (its ``sg13g2_maximal`` deck) out at
this size, so they are not a sign-off check. We ran them once for the chip
team with ``scripts/extra_drc.sh`` (the script of ``make extra-drc``, 8
threads), in the background from the start of the session, on SO4's hand-off
GDS. SO5 reproduced that layout (``strmcmp`` finds no difference), so the
result holds for release 1.1 too.

The deck ended after 2 h 39 min (9,548 s by its own count). It spent 64
minutes reading the layout and deriving its layers before the first rule
ended, and 51 minutes of the rest in the latch-up rules LU.a and LU.d1. The machine
also ran the SO5 build and the proofs of M2 for part of that time. All
272 rules ran, and one found violations:

.. code-block:: text

   02:17:31 Rule M2.c1: 4 error(s)
   03:28:09 Number of DRC errors for maximum rule set: 4
   03:28:09 ... KLayout DRC run for maximum ruleSet completed in 9548.29 seconds
   03:28:11 ERROR: RuntimeError: Unable to open file: /var/cache/puw-build/extra-drc-so4//build/extra-drc-so4/maximal.lyrdb

The deck could not write its report database, because KLayout took the
script's relative report path from the GDS's folder. It still exited 0, and
the script took that as a finished run. The script now passes absolute paths
and fails without a report. A second run with the corrected script, on the
same GDS, ended after 2 h 35 min (9,323 s) with the same four markers of
M2.c1 and nothing else, and wrote its report. ``scripts/drc_markers.py``
placed that report's markers in the block. They are also the four markers
that the stopped SO4 run (``so4-release.rst``) had reported.

M2.c1 is the Metal2 endcap enclosure of Via1 (0.05 um). All four markers lie
in the kit's SRAM layout, in its row-decoder cell ``RM_IHPSG13_2P_ROWDEC7``,
at (9.51, 5.14) to (9.70, 5.33) um and (9.99, 5.14) to (10.18, 5.33) um in
that cell. The macro places the cell twice, so every one of the ten macros
has four markers of 0.19 x 0.19 um, 40 in all. Sign-off's DRC checks the
macro as a black box. Their lower-left corners in the block are:

.. list-table::
   :header-rows: 1

   * - Macro
     - Markers' x (um)
     - Markers' y (um)
   * - ``u_win_store.g_ram[0]``, ``g_ram[3]``
     - 340.25, 340.73, 359.94, 360.42
     - 1228.06, 1568.26
   * - ``u_win_store.g_ram[1]``, ``g_ram[4]``
     - 1294.48, 1294.96, 1314.17, 1314.65
     - 1228.06, 1568.26
   * - ``u_win_store.g_ram[2]``, ``g_ram[5]``
     - 2248.73, 2249.21, 2268.42, 2268.89
     - 1228.06, 1568.26
   * - ``u_f1_store.g_ram[1]``, ``g_ram[0]``
     - 1294.48, 1294.96, 1314.17, 1314.65
     - 167.10, 507.30
   * - ``u_f1_store.g_ram[2]``, ``u_vote.u_ram``
     - 2248.73, 2249.21, 2268.42, 2268.89
     - 167.10, 507.30

These are findings on the block's layout. They lie inside the kit's macro and
not in our routing, so the fix belongs to the next job, and no waiver is
written for them.

Release 1.0 still builds
------------------------

A fresh clone of commit b294b86 (release 1.0) ran ``make final`` with an
empty build folder in 202 s. Its routed DEF and netlist are identical to
SO5's byte for byte, and ``strmcmp`` finds no difference between the two GDS
files. The sign-off command was not run on that build.

Not run or not checked
----------------------

- A proof of the five mutant survivors (``m2-mutant-proofs.rst``).
- The kit's density rules were not run again, because the layout is that of
  SO4 (``so4-release.rst``).
- The Liberty models were compared with sign-off's timing only through the
  budgets, as in SO4.
