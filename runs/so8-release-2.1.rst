SO8: release 2.1 from a fresh clone
===================================

SO8 is the build of release 2.1. A fresh clone of commit 3abe5ba, with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``: synthesis and
the layout of release 2.0 to GDS, the synthesis of the patched RTL, ECO 1 on
2.0's routed database (``e1-eco1.rst``), the whole sign-off command on both
levels and our own checks on both routed layouts, in 44 minutes.
``make handoff HANDOFF_RUN=SO8``, ``make handoff-readback`` and ``make
handoff-readback-bad`` followed, then the release run of ``puw_eco1``.

Release 2.0 rebuilt
-------------------

The routed DEF (``5_route.def``, which the ECO starts from, and
``6_final.def``) and netlist (``6_final.v``) that SO8 built for 2.0 equal
those of our working build byte for byte:

.. code-block:: text

   ca508becb88bb9d642682388460ca99690c71543ae263a6c020cbb3ea22e2373  base/5_route.def
   983f926f8e8672b703787af0a5a8f2e0f643f1ca7ea68a59fcd8440a869eeede  base/6_final.def
   9b5148dc9c5d0ec57ca04242ccf95c6ce3209a873e29ae3e580fb47eb2e4c73a  base/6_final.v
   90969cb994320b6f4116219fb8a305ff8b5921cb805b344f483422bda9cd8404  eco1/6_final.def
   a8dde0b14e87dd669e4b52c6f48fcfd44ae518fb3f575c90040a2f779bfb0f31  eco1/6_final.v

SO7's own files are not on this machine, and the repository holds no DEF or
netlist, so SO8's 2.0 database could not be compared with SO7's byte for
byte. What was compared: sign-off's record of
``puw`` in SO8 wrote exactly the figures that SO7 had written to
``runs/signoff.csv`` (the file is unchanged, all 18 figures, among them
setup slack 0.851452 ns, hold slack 0.045658 ns, wire length 2,686,443 um,
cell area 699,402 um2 and power 88.1194 mW), and the SHA-256 sums above are
kept here, so that later builds can be compared byte for byte.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: puw (block, ihp-sg13g2)
   OPEN  mutants      1 of 2 items passed, 688 s
   PASS  lvs          10 of 10 items passed, 992 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN puw (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

   signoff 1.6d: puw_eco1 (block, ihp-sg13g2)
   PASS  electrical   19 of 19 items passed, 130 s
   PASS  slack        42 of 42 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  frozen       8 of 8 items passed, 310 s
   PASS  gatesim      16 of 16 items passed, 374 s
   PASS  rtl          6 of 6 items passed, 432 s
   OPEN  mutants      1 of 2 items passed, 524 s
   PASS  routing      6 of 6 items passed, 526 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  lvs          10 of 10 items passed, 832 s
   PASS  drc          3 of 3 items passed, 879 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN puw_eco1 (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

Both levels end OPEN on the mutant check alone, 25 of 30 against a bar of
26, with the same five survivors (17 of 20 in control logic, which passes).
The clone has no lock beside it, so the lock check is not applicable there.
``signoff lock`` passed on 46 locked files in the working tree of the same
commit. ``equiv`` proves the ECO's netlist against the resynthesized patched
netlist and ``rtl`` against the patched RTL, register by register. ``frozen``
holds the ECO's layout to 2.0's routed database:

.. code-block:: text

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass placement: 0 changes
   pass clock_tree: 0 changes
   pass layer/TopMetal1: 0 changes
   pass listed: 0 frozen.except names that match no change
   note: placement: frozen.except allows 47 changes
   figures: cells_added 47, cells_removed 47, cells_resized 0, cells_moved 0, nets_rerouted 130

and ``goals`` holds the ECO's own targets: ``cells_moved`` 0 (at most 0),
``cells_added`` 47 (at most 47), ``nets_rerouted`` 130 (at most 132).

.. list-table:: 2.0 against 2.1
   :header-rows: 1

   * - Figure
     - SO8, ``puw`` (2.0, as SO7)
     - SO8, ``puw_eco1`` (2.1)
   * - setup slack, func, slow / typical / fast (ns)
     - +0.851 / +2.451 / +2.954
     - +0.851 / +2.451 / +2.954
   * - hold slack, func, slow / typical / fast (ns)
     - +0.250 / +0.122 / +0.046
     - +0.250 / +0.122 / +0.046
   * - setup slack, shift, slow / fast (ns)
     - +17.083 / +20.541
     - +17.069 / +20.537
   * - cells synthesized (``files.synth``)
     - 33,996
     - 34,124 (the resynthesized patched RTL, whose cones alone went in)
   * - placed cells, cell area after routing
     - 41,384, 699,402 um2
     - 41,384, 699,404 um2
   * - wire length (m)
     - 2.686
     - 2.688
   * - power on the workload (mW)
     - 88.12
     - 88.13
   * - static IR drop
     - 0.109% (1.31 mV)
     - 0.109% (1.31 mV)
   * - clock skew, latency (ns)
     - 0.104, 2.006
     - 0.104, 2.006
   * - macro clock lead, slow / fast (ns)
     - 0.888 to 0.942 / 0.369 to 0.384
     - 0.888 to 0.942 / 0.369 to 0.384
   * - latency, throughput
     - 3,913 cycles, 2.000
     - 3,913 cycles, 2.000
   * - coverage, mutants
     - 99.8% and 99.1%, 25 of 30 (17 of 20)
     - 99.8% and 99.1%, 25 of 30 (17 of 20)

The hold slack of 2.1 differs from 2.0's in the sixth decimal (0.045665
against 0.045658 ns). The shift mode's setup slack fell by 14 ps at the slow
corner, and we did not trace that path.

Own checks
----------

All passed after the sign-off command, on 2.0's routed layout and on the
ECO's:

.. code-block:: text

   2.0:  PASS: every instance is of a listed cell
         Floorplan check passed (outline_frozen, keepout_cell_shapes, utilization 51.92%, scan_chains 762 to 763 and 99)
         window 1.50 to 2.40 ns: FAIL                 (check-lead-bad, as it must)
         XPROP PASS                                   (RTL)
         SHIFT PASS
         Hold buffer share: 0.06% of the cell area, limit 8.0%
         Retry path worst slack: setup 1.539 ns in one cycle of 8.333 ns, hold 1.984 ns
   2.1:  PASS: every instance is of a listed cell
         Floorplan check passed (the same targets on the ECO's routed database)
         XPROP PASS                                   (the ECO's routed netlist)
         SHIFT PASS
         Hold buffer share: 0.06% of the cell area, limit 8.0%
         Retry path worst slack: setup 1.538 ns in one cycle of 8.333 ns, hold 1.984 ns
   2.1's testbench on 2.0's RTL (make eco-bench-2.0), as it must fail:
         ahb: BENCH FAIL cycle 11744: bright_cfga frame 0 pixel (0,9): dist 22457 conf 13 sof 0 eol 0, expected dist 22457 conf 00
         20 confidence words of failed pixels with bits 4:0 set, 0 other failures
         workload: BENCH FAIL cycle 4035: s43_cfga frame 0 pixel (0,41): dist 16889 conf 05 sof 0 eol 0, expected dist 16889 conf 00
         20 confidence words of failed pixels with bits 4:0 set, 0 other failures

The ECO's final stage ran the flow's lead report as 2.0's does: a lead of
0.888 to 0.942 ns at the slow corner, inside its window of 0.60 to 2.40 ns.

Hand-off views
--------------

``make handoff HANDOFF_RUN=SO8`` wrote the views from ECO 1's database in
26 s. ``MANIFEST.rst`` names commit ``3abe5ba-dirty`` and run SO8: the
record had rewritten ``runs/signoff.csv`` in the clone, which is the only
difference between the clone and its commit. The netlist and SPEF are
SO8's ECO files, byte for byte (SHA-256 ``a8dde0b1...`` and ``cca3efac...``).
The LEF equals release 2.0's byte for byte, written by ``make handoff
HANDOFF_VARIANT=base`` from the 2.0 database of our working build, whose
routed DEF equals SO8's. Every read-back passed, and each bad input was
rejected:

.. code-block:: text

   LEF read-back passed
   Liberty read-back (slow) passed
   Liberty read-back (fast) passed
   GDS read-back passed
   Netlist read-back passed
   PASS sdc_func: the hand-off constraints read as ours do with ideal clocks
   PASS sdc_shift: the hand-off constraints read as ours do with ideal clocks
   FAIL pin_clk: input on Metal3, east edge; planned Metal3, west edge   (handoff-readback-bad, as it must)
   FAIL keepout: ... obstructions inside {Metal1 ...}                    (handoff-readback-bad, as it must)

Release run
-----------

``signoff run signoff/puw_eco1.toml --release --out
build/signoff/puw_eco1.release`` in the same clone, after the hand-off, took
19 minutes:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 408 s
   FAIL  mutants      1 of 2 items passed, 584 s
   PASS  drc          3 of 3 items passed, 1124 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL puw_eco1 (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults

A release allows nothing open, so the mutant check fails there, as in 2.0's
release run. The record check compared the run with the figures that SO8 had
just written and passed.

Not run
-------

The kit's extra DRC rules and its density deck were not run on 2.1, as on
2.0 in SO7: sign-off leaves the extra rules out at this size, and the block
carries no fill. CI (``.ci/run``, which calls ``make test``) ran on commit 4335119 from a
fresh clone with an empty HOME and a minimal environment: 18 passed, 0
failed, in 13.6 minutes, with the new checks of 2.1 (the patches apply, the
patched model's tests, 2.1's bench, coverage and mutants, the bench failing
on 2.0's RTL, the patched synthesis and the early constraint run). The commits
from there to 3abe5ba add ``make eco-paths`` and the tools' README. CI ran
again the same way on commit 42a5c2f, which names release 2.1 in the README:
18 passed, 0 failed, in 15.5 minutes, with the four-state netlist run's bad
input among the own checks' rejections.
