SO14: both levels from an empty build
=====================================

Run SO14 is one ``make signoff`` at commit 765b5d5 on a newly installed
machine, with an empty build folder and sign-off 1.6d. It synthesized both
levels, ran the flow to GDS at both, ran the ECO stage at ``puw``, signed off
both levels and ran our own checks on both routed layouts. It took 24 min 26 s
of wall time while the CI run below used the same cores. Sign-off ran without
``--record``, so its record check compared the figures with
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS puw: 30 passed; not applicable: frozen, rebuilt, levels, faults

   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  record       20 of 20 items passed
   SIGNOFF OPEN puw_vga (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

``puw`` passes every check. ``puw_vga`` passes every check but the mutant
bar, whose miss stands in ``signoff/pending`` with the reason of each of the
seven survivors, so the verdict is OPEN where V4's was FAIL. The bench is
M4's, which catches 23 of 30 and 17 of 20 (V4's bench caught 21 and 16).

Every figure of SO13 and V4 in the README's tables came out the same in SO14
to the digits given there: slack in every mode and corner, power (66.4 and
65.0 mW), cell area (657,081 and 701,687 um2), IR drop (0.100% and 0.087%),
hold buffers (220 and 212), the retry path (+0.695 and +1.187 ns) and the
macro clock lead. The flow and the ECO stage repeat on a new machine from
committed files.

.. list-table:: Routed timing in SO14 (sign-off's extraction), worst slack in ns
   :header-rows: 1

   * - Mode and corner
     - ``puw`` setup
     - ``puw`` hold
     - ``puw_vga`` setup
     - ``puw_vga`` hold
   * - func, slow
     - +0.268
     - +0.294
     - +0.618
     - +0.191
   * - func, typical
     - +1.133
     - +0.149
     - +2.140
     - +0.085
   * - func, fast
     - +1.618
     - +0.075
     - +2.730
     - +0.021
   * - shift, slow
     - +16.479
     - +0.294
     - +16.032
     - +0.100
   * - shift, typical
     - +18.905
     - +0.149
     - +18.657
     - +0.055
   * - shift, fast
     - +20.312
     - +0.055
     - +20.162
     - +0.003

No endpoint fails at either level, so TNS is zero in every mode and corner.

Every step's log at both levels, from synthesis to the final report, the ECO
stage and the timing models, names ``sg13g2_stdcell_slow_1p08V_125C.lib`` and
``sg13g2_stdcell_fast_1p32V_m40C.lib`` from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib`` and no other
standard-cell Liberty, and sign-off's timing scripts read the kit's three
corners from the same folder.

Placed timing
-------------

``make placed-timing`` at both levels, on SO14's placements (placement
parasitics, ideal clocks, OCV, uncertainty, scan flops and clock gates):

.. list-table:: Placed timing in SO14, worst slack and TNS in ns (failing endpoints)
   :header-rows: 1

   * - Mode and corner
     - ``puw`` setup
     - ``puw`` hold
     - ``puw_vga`` setup
     - ``puw_vga`` hold
   * - func, slow
     - -0.706, -230.62 (415)
     - -0.483, -13.71 (84)
     - -0.246, -46.99 (396)
     - -0.509, -12.14 (55)
   * - func, fast
     - +1.466
     - -0.190, -5.79 (77)
     - +2.344
     - -0.202, -4.70 (55)
   * - shift, slow
     - +16.624
     - +0.291
     - +16.204
     - +0.293
   * - shift, fast
     - +20.177
     - +0.089
     - +20.020
     - +0.090

The failing setup endpoints at the slow corner are the macro reads into the
pin registers, which close once the tree gives the macros their clock lead:

.. code-block:: text

   END -0.246 u_puw.u_win_store.g_ram[0].u_ram.g_macro.u_macro/A_DOUT[31] -> u_puw.u_win_store.g_ram[0].u_ram.a_rdata_q[31]$_DFF_P_/D
   END -0.706 u_f1_store.g_ram[0].u_ram.g_macro.u_macro/B_DOUT[31] -> u_f1_store.g_ram[0].u_ram.b_rdata_q[31]$_DFF_P_/D

``puw_vga`` is -0.246 ns at the slow corner, 2.95% of 8.333 ns (V2's
placement, before the pins moved, was -0.253 ns). The hold misses before the
tree are repaired by the flow after it.

Bench time
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Simulation time of the runs together
     - Bench check with compilation
   * - ``puw``
     - 9
     - 24.9 s
     - 62 s
   * - ``puw_vga``
     - 7
     - 25.4 s
     - 45 s

The simulation time is sign-off's figure ``rtl_simulation_s``. Both levels
are under sign-off's advice to keep the runs under 40 s together. SO13's 43 s
and V3's 41 s were taken while other runs shared the machine.

Our own checks
--------------

At both levels every instance is on the cell list, the floorplan and scan
targets hold with the outline checked against its frozen size, the lead check
fails on its bad window as it must, the four-state run after both resets
passes, and the shift run passes through all eight chains (763 or 764 flops
at ``puw`` and 839 or 840 at ``puw_vga``, 99 in the last chain, 10 macros
watched). Hold buffers are 220 (1,617 um2) at ``puw`` and 212 (1,588 um2) at
``puw_vga``. The retry decision closes in one cycle with +0.695 ns of 6.944 ns
and +1.187 ns of 8.333 ns at the slow corner. The macro clock lead is 1.176
to 1.244 ns slow and 0.478 to 0.499 ns fast at ``puw``, and 1.181 to 1.225 ns
slow and 0.462 to 0.485 ns fast at ``puw_vga``.

The 120 MHz grade
-----------------

``make path-classes-120`` on ``puw``'s ECO layout with sign-off's parasitics
from SO14, against release 3.0's 120 MHz constraints: func setup +1.615 ns
(lanes into the tree) at the slow corner and hold +0.075 ns at the fast
corner, shift setup +16.479 ns and hold +0.055 ns, no failing endpoint. The
product's layout also serves the 120 MHz grade.

Hand-off views
--------------

``make handoff HANDOFF_RUN=SO14`` at both levels, at commit 8503ad6, wrote
the views from SO14's routed databases (the ECO stage's at ``puw``, the
flow's at ``puw_vga``). The commits between 765b5d5 and 8503ad6 change only
the hand-off targets and their read-back scripts, not the layout. Each
manifest names commit ``8503ad6`` without local changes, and the hand-off GDS
of ``puw`` has the checksum that sign-off read (b507b21e...). Each timing
model is written in a session of its own, and its log shows it read only
the kit's Liberty of its corner:

.. code-block:: text

   read_liberty -corner slow .../sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty -corner slow .../sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
   write_timing_model -scene slow .../puw_vga/base/puw_vga_slow.lib
   read_liberty -corner fast .../sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
   read_liberty -corner fast .../sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
   write_timing_model -scene fast .../puw_vga/base/puw_vga_fast.lib

``puw``'s logs read the same files with the 512x32 views. ``make
handoff-readback`` passes at both levels (LEF, both Liberty models with the
fast model's clock-to-output below the slow one's in every group, GDS,
netlist, and both SDC files), and ``make handoff-readback-bad`` sees the
broken LEF and the unresolved constraints fail at both. Two faults kept the
hand-off from building at the head before this run, and were fixed for it: the
layout variant was set after the flow's include had used it, and the Liberty
read-back could not evaluate the period that ``constraints/func.sdc`` now
takes from the clock.

CI
--

``.ci/run`` in a fresh clone at 765b5d5, with an empty ``HOME``, beside SO14:
19 passed, 0 failed, in 13 min 19 s. Again in a fresh clone at a163a08, after
the hand-off fixes, with an empty build folder: 19 passed, 0 failed, in
12 min 56 s.

The kit's extra DRC rules
-------------------------

``make extra-drc`` (``scripts/extra_drc.sh``, the kit's maximal deck, deep
mode) ran on both hand-off GDS files, side by side with 4 threads each.

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Exit
     - Found
   * - ``puw``, 4 threads, 05:24 to 06:29 UTC
     - 292, report written
     - signal 11 after the report, so the script failed it
     - M2.c1: 4
   * - ``puw``, 8 threads, 07:10 to 08:08 UTC
     - 292, report written
     - 0
     - M2.c1: 4
   * - ``puw_vga``, 4 threads, 05:24 to 07:01 UTC
     - 292, report written
     - 0
     - M2.c1: 6

The first run of ``puw`` finished every rule and wrote its report, then
KLayout 0.30.8 crashed while freeing its deep shape store:

.. code-block:: text

   06:29:00 Number of DRC errors for maximum rule set: 4
   06:29:00 ERROR: Signal number: 11
   extra_drc: FAIL: the deck did not end (exit 11) after 292 rules

The second run on the same GDS ended with exit 0 and the same markers, and
it is the one we count. ``scripts/drc_markers.py`` places every marker in
the kit's SRAM layout. At ``puw`` the four markers sit in the row-decoder
cell ``RM_IHPSG13_2P_ROWDEC7`` at (9.51, 5.14) and (9.99, 5.14) um in that
cell, 40 places over the ten macros, the same as on 2.0 to 4.1. At
``puw_vga`` the six markers sit in the 1024x32 macro's
``RM_IHPSG13_2P_ROWDEC8`` at the same two places in the cell, 40 places.
Deep mode reports that cell in more than one variant. Nothing is found in
our own logic or wiring. No waiver is written, and the markers stay open.

Not run or not checked
----------------------

- The crash of the first ``puw`` run is not explained. It came after the
  report was complete, and a second run ended cleanly.
- Power is sign-off's, at the typical corner, without glitch power.
- These are development views, not a release. ``runs/signoff.csv`` was not
  rewritten.
