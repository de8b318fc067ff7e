Runs
====

One row for each run that decided something. Figures are the slow corner
(1.08 V, 125 C) unless a column says otherwise; placement timing uses ideal
clocks and estimated wires. Each run has a record beside this file.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 9 9 9 12 8 15

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - S1
     - 9dcd8c1
     - synthesis, SEARCH_X 3, 4 and 6
     -
     -
     -
     -
     -
     - 627,361 / 730,459 / 946,313
   * - P1
     - 14feb87
     - detailed placement
     - -0.40
     - -10.91
     - -0.44
     - not run
     - not run
     - 627,467 synthesized
   * - P2
     - e41b64f
     - detailed placement, global route
     - 0.00
     - 0.00
     - -0.48
     - 2 tracks on 2 edges
     - not run
     - 627,467 synthesized

   * - C2
     - before c1ad18c
     - routed, GDS
     - +1.114 (sign-off)
     - 0.00
     - +0.057 (sign-off)
     - 2 tracks
     - 0
     - not recorded
   * - C3
     - c1ad18c
     - routed, GDS
     - +0.939 (sign-off)
     - 0.00
     - +0.059 (shift, fast)
     - 0
     - 0 (router)
     - 772,640

   * - SO1
     - 1cf6dd9
     - whole sign-off, stopped in DRC
     - slack PASS
     - slack PASS
     - slack PASS
     - 0
     - not finished
     - as C3

   * - SO2
     - ce10681
     - whole sign-off
     - +0.939
     - 0.00
     - +0.085
     - 0
     - 0
     - 772,790
   * - SO3
     - 3023aac
     - whole sign-off, recorded (OPEN: mutants)
     - +0.939
     - 0.00
     - +0.085
     - 0
     - 0
     - 772,793
   * - M1
     - 6e401de
     - testbench only: mutants 25 of 30
     -
     -
     -
     -
     -
     -
   * - SO4
     - 174346a
     - release build from a fresh clone, recorded (OPEN: mutants)
     - +0.939
     - 0.00
     - +0.085
     - 0
     - 0
     - 772,793

   * - M2
     - 0d6d178
     - mutant proofs with more time: 25 of 30
     -
     -
     -
     -
     -
     -
   * - SO5
     - 7a6bbff
     - release build from a fresh clone, recorded (OPEN: mutants)
     - +0.939
     - 0.00
     - +0.085
     - 0
     - 0
     - 772,793
   * - A1
     - 1afeb6a
     - synthesis by unit and trials of the 2.0 RTL, SEARCH_X 3, 4 and 6
     -
     -
     -
     -
     -
     - 626,995 (1.1) / 555,736 (2.0) synthesized
   * - P3
     - e07e08b
     - 2.0: placement, clock tree, routing, GDS
     - +0.05 (placement)
     - 0.00
     - -0.40 (placement, before the lead)
     - 0 (final)
     - 0 (router)
     - 555,736 synthesized
   * - M3
     - d46b437
     - testbench only, 2.0's draw: mutants 25 of 30
     -
     -
     -
     -
     -
     -
   * - SO6
     - a7260a6
     - 2.0 release build from a fresh clone, recorded (OPEN: mutants);
       stopped at the LEF read-back (keep-out)
     - +0.989
     - 0.00
     - +0.091
     - 0
     - 0
     - 703,895
   * - SO7
     - 9063e99
     - 2.0 release build from a fresh clone, recorded (OPEN: mutants)
     - +0.851
     - 0.00
     - +0.046
     - 0
     - 0
     - 699,402
   * - E1
     - 3abe5ba
     - 2.1: ECO 1 on 2.0's routed database, final stage, GDS (after four
       working runs, in the record)
     - +0.851 (sign-off, SO8)
     - 0.00
     - +0.046 (sign-off, SO8)
     - 0 (incremental)
     - 0 (router)
     - 699,404
   * - SO8
     - 3abe5ba
     - 2.1 release build from a fresh clone: 2.0 rebuilt and ECO 1, both
       levels signed off and recorded (OPEN: mutants on both)
     - +0.851 / +0.851
     - 0.00
     - +0.046 / +0.046
     - 0
     - 0
     - 699,402 / 699,404
   * - PW1
     - b8bb0fd
     - 2.1's power (SO8) broken down by group and unit, 88.1 mW
     -
     -
     -
     -
     -
     -
   * - PW2
     - bdc7354
     - 3.0's first layout, routed and GDS, with sign-off's power, slack
       and electrical checks and our own: 54.9 mW
     - +1.128 (sign-off)
     - 0.00
     - +0.075 (sign-off)
     - 0
     - 0 (router)
     - 497,884 synthesized
   * - SO9
     - 55baf9e
     - 3.0 release build from a fresh clone, signed off and recorded
       (PASS), hand-off views, release run (PASS)
     - +1.128
     - 0.00
     - +0.075
     - 0
     - 0
     - 645,192
   * - G0
     - 8f9ed88
     - 3.0's routed database (SO9) timed at 144 MHz, sign-off's timing
       groups
     - -0.220 (sign-off)
     - -4.624
     - +0.075 (sign-off)
     - 0
     - not run
     - 645,192
   * - G1
     - 8f9ed88
     - 4.0: synthesis at 6.944 ns and 3.0's flow, routed and GDS
     - -0.018 (sign-off)
     - -0.032
     - +0.026 (sign-off)
     - 4 (global route)
     - 0 (router)
     - 504,142 synthesized
   * - G2
     - between 5f13b09 and dfd2f22
     - pin registers at their pins, routed and GDS
     - +0.080 (sign-off)
     - 0.00
     - +0.050 (sign-off)
     - 0
     - 0 (router)
     - 504,142 synthesized
   * - G3
     - dfd2f22
     - pin registers and lead at 1.2 ns, routed and GDS
     - +0.266 (sign-off)
     - 0.00
     - +0.032 (sign-off)
     - 0
     - 0 (router)
     - 657,310 (flow report)
   * - SO10
     - 976f96b
     - 4.0's first release build from a fresh clone, signed off and
       recorded (PASS), hand-off views, release run (PASS); not released,
       because 127 pins had moved from 3.0's places
     - +0.266
     - 0.00
     - +0.032
     - 0
     - 0
     - 657,310
   * - G4
     - between 976f96b and 21989ab
     - pins at 3.0's places, routed and GDS; electrical fails on
       ``f1_valid``'s port buffer
     - +0.169 (sign-off)
     - 0.00
     - +0.023 (sign-off)
     - 0
     - 0 (router)
     - 504,142 synthesized
   * - G5
     - 21989ab
     - pins at 3.0's places and port buffers held, routed and GDS
     - +0.241 (sign-off)
     - 0.00
     - +0.030 (sign-off)
     - 0
     - 0 (router)
     - 504,142 synthesized
   * - SO11
     - 21989ab
     - 4.0 release build from a fresh clone, signed off and recorded
       (PASS), hand-off views, release run (PASS)
     - +0.241
     - 0.00
     - +0.030
     - 0
     - 0
     - 655,100
   * - G6
     - 0d2cda0
     - 4.0's routed database rebuilt (equal to SO11's) and timed on the
       kit's Liberty, sign-off's timing and power groups
     - -0.077 (sign-off)
     - -0.323
     - -0.007 (sign-off)
     - 0
     - not run
     - 655,100
   * - E2
     - before 0d2cda0
     - ECO 2 trial on 4.0's routed database, hold repair padding every
       near end; timing and power on the kit's Liberty
     - +0.053 (sign-off)
     - 0.00
     - +0.068 (sign-off)
     - 0
     - 0 (router)
     - not read
   * - E3
     - ab683ef
     - ECO 2 padding only the ends that miss; timing, power and frozen on
       the kit's Liberty, then a whole sign-off of ``puw_eco2`` (all but
       record passed)
     - +0.053 (sign-off)
     - 0.00
     - +0.033 (sign-off)
     - 0
     - 0
     - 655,174
   * - SO12
     - e7ea67c
     - 4.1 release build from a fresh clone: 4.0 rebuilt and ECO 2 applied,
       both levels signed off and recorded (PASS), hand-off views, release
       run of ``puw_eco2`` (PASS)
     - +0.053
     - 0.00
     - +0.033
     - 0
     - 0
     - 655,174
   * - V1
     - 88b4411
     - synthesis of both levels from the parameterized RTL; ``puw`` equal
       to 4.1's netlist, ``puw_vga`` 30,938 cells
     - -1.625 (ideal, ``puw_vga``)
     -
     -
     -
     -
     - 504,142 / 541,188 synthesized
   * - V2
     - 376315a
     - ``puw_vga`` detailed placement, floorplan check passes
     - -0.253
     - -48.21
     - -0.461
     - not run
     - not run
     - 541,188 synthesized
   * - SO13
     - c82a774
     - ``puw`` laid out anew on the kit's Liberty, ECO stage, whole sign-off
       (PASS) and own checks
     - +0.268 (sign-off)
     - 0.00
     - +0.055 (sign-off)
     - 0
     - 0
     - 657,081
   * - V3
     - b7bb227
     - ``puw_vga`` routed, GDS, whole sign-off (FAIL: antenna, mutants,
       record)
     - +0.639 (sign-off)
     - 0.00
     - +0.001 (sign-off)
     - 0
     - 0
     - 698,058
   * - M4
     - 18a76af
     - ``puw_vga`` testbench only, its first draw: mutants 23 of 30
     -
     -
     -
     -
     -
     -
   * - V4
     - e313481
     - ``puw_vga`` with its bus pins moved, whole sign-off and record (FAIL:
       mutants only)
     - +0.618 (sign-off)
     - 0.00
     - +0.003 (sign-off)
     - 0
     - 0
     - 701,687
   * - SO14
     - 765b5d5
     - both levels from an empty build on a new machine, whole sign-off and
       own checks (``puw`` PASS, ``puw_vga`` OPEN: mutants), then hand-off
       views of both at 8503ad6
     - +0.268 / +0.618 (sign-off)
     - 0.00
     - +0.055 / +0.003 (sign-off)
     - 0
     - 0
     - 657,081 / 701,687
   * - M5
     - fdbe3c1
     - ``puw_vga`` survivors' own proofs, 30 min each: none proved with every
       input free, 16 proved equal with ``test_mode`` at 0
     -
     -
     -
     -
     -
     -
   * - SO15
     - edb1927
     - both levels after the gating RTL and the crossing hold repair, whole
       sign-off (``puw`` FAIL: record, ``puw_vga`` FAIL: electrical, the
       unbuffered ``f1_valid``)
     - +0.179 / +0.697 (sign-off)
     - 0.00
     - +0.034 / +0.050 (sign-off)
     - 0
     - 0
     - 655,160 / not kept
   * - SO16
     - 0501c19
     - the same with the port buffer, whole sign-off (``puw`` FAIL: record,
       ``puw_vga`` OPEN: mutants)
     - +0.179 / +0.621 (sign-off)
     - 0.00
     - +0.034 / +0.038 (sign-off)
     - 0
     - 0
     - 655,160 / 708,959
   * - SO17
     - 31b7cec, views and release runs at 40f3423
     - release build of 5.0 from a fresh clone, ``make signoff`` with
       ``--record`` (``puw`` PASS, ``puw_vga`` OPEN: mutants), hand-off
       views, release runs, extra DRC
     - +0.179 / +0.621 (sign-off)
     - 0.00
     - +0.034 / +0.038 (sign-off)
     - 0
     - 0
     - 655,160 / 708,959
   * - SO18
     - 33fa8df
     - the event repair laid out, whole sign-off in the working tree
       (``puw`` PASS; ``puw_vga`` FAIL: antenna on ``f1_valid``, OPEN:
       mutants, stopped after LVS)
     - +0.071 (sign-off, ``puw``)
     - 0.00
     - +0.065 (sign-off, ``puw``)
     - 0
     - 0 (``puw``)
     - 649,746 (``puw``)
   * - SO19
     - e2a9cfb, views and release runs at 30db95c
     - release build of 5.1 from a fresh clone with the input buffers at
       their pins, ``make signoff`` with ``--record`` (``puw`` PASS,
       ``puw_vga`` OPEN: mutants), hand-off views, release runs, extra DRC
     - +0.306 / +0.628 (sign-off)
     - 0.00
     - +0.053 / +0.039 (sign-off)
     - 0
     - 0
     - 650,916 / 707,357

Records: ``s1-first-synthesis.rst``, ``p1-p2-first-placement.rst``,
``c1-c3-clock-tree-and-route.rst``, ``so1-first-signoff.rst``,
``so2-second-signoff.rst``, ``so3-third-signoff.rst``,
``m1-mutant-survivors.rst``, ``so4-release.rst``, ``m2-mutant-proofs.rst``,
``so5-release.rst``, ``a1-area-by-unit.rst``, ``p3-first-layout-2.0.rst``, ``m3-mutants-2.0.rst``,
``so6-first-build-2.0.rst``, ``so7-release.rst``, ``e1-eco1.rst``,
``so8-release-2.1.rst``, ``pw1-power-2.1.rst`` (with its tables in
``pw1-power-2.1-tables.rst``, written by ``make power-breakdown``),
``pw2-first-layout-3.0.rst``, ``so9-release-3.0.rst``,
``g0-3.0-at-144mhz.rst`` (with its class tables in ``g0-classes.rst``,
written by ``make path-classes``), ``g1-g3-layouts-4.0.rst``,
``so10-first-release-build-4.0.rst``, ``g4-g5-pins-4.0.rst``,
``so11-release-4.0.rst`` (with its class tables in ``so11-classes.rst``),
``g6-4.0-on-kit-liberty.rst`` (with its class tables in ``g6-classes.rst``,
written by ``make path-classes CLASS_LIBRARY=kit``), ``e2-e3-eco2.rst``,
``so12-release-4.1.rst`` (with its class tables in ``so12-classes.rst``,
written by ``make eco-classes``), ``v1-trial-synthesis.rst``,
``v2-first-placement-vga.rst``, ``so13-first-pass-puw.rst``,
``v3-first-pass-vga.rst``, ``m4-mutants-puw-vga.rst``,
``v4-pins-vga.rst``, ``so14-both-levels-from-empty-build.rst``,
``m5-mutant-proofs-vga.rst``, ``r5-closure.rst`` (SO15 and SO16),
``so17-release-5.0.rst`` and ``so19-release-5.1.rst`` (SO18 and SO19).
``signoff.csv``
holds the figures of ``puw`` and ``puw_vga`` from SO19 (release 5.1), of
``puw_eco2`` (SO12's, release 4.1, which no configuration at the head
reads now) and of ``puw_eco1``
(SO8's, release 2.1, which no configuration reads now), written by
sign-off's record, which its record check compares with later runs. SO3 to
SO5 had written 1.1's. In SO8's row, the first figure is 2.0's level and the
second 2.1's.
``final-2.0.png`` is the routed layout of SO7 and ``final.png`` that of
SO4, which SO5 reproduced, both drawn by
``scripts/layout_picture.tcl`` and scaled to 700 pixels, and ``place.png``
the placement of P2. ``place-2.0.png`` and ``congestion-2.0.png`` are P3's
placement and its estimated congestion (``make layout-picture``, scaled to 700
pixels, and ``make congestion-picture``, reduced to 64 colours).
``eco1-cells.png`` shows the ECO's new cells in SO8's layout, drawn by
``scripts/eco_picture.py`` at commit 34ee5bd. ``final-3.0.png`` is the
routed layout of release 3.0, drawn by ``scripts/layout_picture.tcl`` from
PW2's DEF and scaled to 700 pixels, ``final-4.0.png`` that of release
4.0's build SO11 and ``final-4.1.png`` that of release 4.1's build SO12,
drawn the same way. ``eco2-cells.png`` shows where ECO 2 changed cells in
SO12's layout and ``eco2-e2-cells.png`` those of the trial run E2, both
drawn by ``make eco-picture``. ``place-vga.png`` and ``congestion-vga.png``
are V2's placement of ``puw_vga`` and its estimated congestion, drawn and
reduced the same way, and ``final-vga.png`` is V4's routed layout of
``puw_vga``, drawn by ``scripts/layout_picture.tcl`` from V4's DEF and
scaled to 700 pixels. ``final-5.0-puw.png`` and ``final-5.0-vga.png``
are the routed layouts of release 5.0's build SO17 at both levels, drawn the
same way from the ECO stage's DEF, and ``final-5.1-puw.png`` and
``final-5.1-vga.png`` those of release 5.1's build SO19.
