P3: first placement and layout of release 2.0
==============================================

P3 takes the 2.0 netlist (33,996 cells, 555,736 um2, commit d46b437's RTL)
through the flow on the new outline of commit e07e08b: floorplan, scan swap,
grid, placement (``make place``), clock tree (``make cts``) and routing to
GDS (``make final``), 4 threads. The floorplan script is that of 1.1. It
finds the macros by name and places the four rows from the core's edges, so
only the frozen width changed. By the stages' logs, placement took 36 s,
the tree and its repair 2 minutes, and routing to GDS about 1 minute.

Floorplan
---------

``make check-floorplan`` passed every target on the placement: a die of
2566.08 x 1712.34 um (ratio 1.4986), 51.92% starting utilization (55.21% as
placed), the keep-out of 641.52 x 570.78 um blocked for cells and Metal1 to
Metal4, ten unrotated macros in four rows at y = 7.56, 347.76, 1141.56 and
1481.76 um, gaps of 246.67 and 247.15 um that line up between paired rows,
no cell within a halo, every pin on its side, 5,435 scan flops and chains of
762 to 763 flops (99 in the ``hclk`` chain). The main band between rows S2
and N2 is 574 um high.

.. image:: place-2.0.png
   :width: 480
   :alt: placement of P3: logic in the main band and up the western gaps

The picture shows the same arrangement as 1.1 (``place.png``): the logic in
the main band, a column of cells up the western gap of the north rows toward
the window macros' pins and the north-edge pins, one down the western gap of
the south rows toward the first-frequency macros, and a thinner one up the
eastern north gap. The band's west and east ends stay nearly empty, so the
smaller die has not crowded the band.

.. image:: congestion-2.0.png
   :width: 480
   :alt: estimated routing congestion of P3's placement

The estimated congestion (``make congestion-picture``) stays under about 50%
in the band. The hottest strip is the row of window-macro pins along the south
edge of row N2, where the read buses leave the macros, and the western gap.
The macros and the keep-out read full because they block the lower layers.

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.1 (P2, C3)
     - 2.0 (P3)
   * - Placement, worst setup slack, slow corner, ideal clocks
     - +0.03 ns
     - +0.05 ns (window macro B_DOUT to its read register)
   * - Placement, worst hold slack
     - -0.48 ns
     - -0.40 ns (into A_DIN, before the macro clock lead)
   * - After the tree, worst setup slack
     - not recorded
     - +0.07 ns
   * - Macro clock lead, slow corner, after the tree
     - 0.92 to 1.00 ns
     - 0.94 to 0.96 ns
   * - Global route, final overflow
     - 2 tracks (P2)
     - none
   * - Global route usage, Metal2 to Metal5
     - 31%, 28%, 19%, 10% (P2)
     - 28%, 23%, 17%, 11%
   * - Wire length after global route
     - 3.86 m (P2)
     - 3.41 m
   * - Router DRC markers
     - 0
     - 0
   * - Final report, worst setup slack (flow's estimate)
     -
     - +1.00 ns

Placement timing includes the scan flops, the clock gates, the 5% derates and
the 3% setup uncertainty. It is well within 5% of the period before routing.
The hold miss at placement is the expected one into the macros' data pins,
which the tree's early macro clock takes (worst hold at the macro inputs
after the tree +0.43 ns slow and +0.14 ns fast). The final lead report read
0.90 to 0.98 ns at the slow corner, inside its window.

Not checked here: sign-off's own timing and the other sign-off checks, which
the release build SO6 runs (``so6-release.rst``).
