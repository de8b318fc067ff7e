SO6: first build of release 2.0, stopped at the LEF read-back
=============================================================

SO6 was meant to be release 2.0's build. A fresh clone of commit a7260a6,
with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``
(synthesis, layout to GDS, the whole sign-off command and our own checks) in
23 minutes, and then ``make handoff HANDOFF_RUN=SO6`` and ``make
handoff-readback``. The layout was the same as P3's: the routed DEF and
netlist equal those of our working build byte for byte.

Sign-off and our own checks passed as in SO5, with the mutant check open:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 238 s
   PASS  rtl          6 of 6 items passed, 596 s
   OPEN  mutants      1 of 2 items passed, 731 s
   PASS  ir           2 of 2 items passed, 760 s
   PASS  lvs          10 of 10 items passed, 966 s
   PASS  drc          3 of 3 items passed, 1042 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN puw (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The LEF read-back failed:

.. code-block:: text

   FAIL keepout: (0, 0) to (641.52, 570.78) um, opened up to (641.76, 570.78) um:
        obstructions inside {Metal1 0.00 570.56 641.76 1712.34}, pin shapes inside none

Cause
-----

The cells' Metal1 rails reach 0.22 um beyond their rows. The floorplan
rounded the keep-out up to whole sites and rows, and in 1.1's outline that
left 2.52 um between the keep-out's edge (579.60 um) and the first row above
it (582.12 um). In 2.0's outline a third of the height, 570.78 um, falls
exactly on a row edge, so the row above starts there and its cells' rails
reach down to 570.56 um. A look at the GDS found Metal1 of 166
``sg13g2_fill_8`` cells, 139 um2 in all, in a strip 0.22 um high along the
keep-out's north edge. The requirements allow no Metal1 there.

Sign-off's DRC does not know the keep-out, and our ``check-floorplan`` tested
the cells' boxes, not their shapes, so neither saw it. The hand-off LEF
writer knew about the rails and opened Metal1 0.22 um less, which put the
obstruction inside the keep-out, and the read-back caught that.

Fix
---

- ``flow/floorplan.tcl`` rounds the keep-out up so that the first row above
  it starts at least 0.22 um above its edge: the blockage now ends at
  574.56 um, one row higher.
- ``check-floorplan`` gained ``keepout_cell_shapes``, which places the
  Metal1 to Metal4 pin and obstruction shapes of every cell near the keep-out
  and fails on any inside it. On SO6's routed layout it fails as it must:

  .. code-block:: text

     FAIL keepout_cell_shapes: 166 cells with Metal1 to Metal4 shapes inside FILLER_149_0
          FILLER_149_1000 FILLER_149_1008 FILLER_149_1016 FILLER_149_1024, 0 of unknown orientation

  On SO5's layout (release 1.1) it passes.

The hand-off and the release run of SO6 were stopped, and so was the kit's
extra DRC run that had started on SO6's GDS. Release 2.0 was built again as
SO7 (``so7-release.rst``).

Figures
-------

Sign-off's figures of SO6 against SO5. The routed figures of SO7 differ only
where the new rows near the keep-out move cells (``so7-release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - SO5 (1.1)
     - SO6
   * - synthesized cells
     - 41,739
     - 33,996
   * - placed cells (without fill)
     - 49,313
     - 41,602
   * - cell area (um2)
     - 772,793
     - 703,895
   * - die area (um2)
     - 4,537,851
     - 4,394,001
   * - setup slack, func, slow (ns)
     - +0.939
     - +0.989
   * - hold slack, fast (ns)
     - +0.085
     - +0.091
   * - setup slack, shift, slow (ns)
     - +16.569
     - +16.443
   * - power on the workload (mW)
     - 83.3
     - 88.4
   * - static IR drop
     - 0.088%
     - 0.083%
   * - wire length (m)
     - 3.05
     - 2.65
   * - clock skew (ns)
     - 0.138
     - 0.101
   * - mutants, all and control
     - 25 and 18 of 30 and 20
     - 25 and 17 of 30 and 20
