P1 and P2: first placement on the designed floorplan
====================================================

Both runs take the SEARCH_X 3 netlist (41,843 cells, 627,467 um2) through the
floorplan, scan swap, grid, first global placement, chain stitching, pin
placement, timing-driven global placement and detailed placement
(``make place``, 4 threads, 73 s and 52 s). The outline came out at
2610.24 x 1738.80 um with a 652.56 x 579.60 um keep-out, for 52.00%
starting utilization by the plan's definition (55.2% as placed, after the scan
flops and repair buffers). ``make check-floorplan`` passed every target.

P1: the worst setup path was a recovery check from ``test_mode`` through the
reset multiplexer of ``puw_rst_sync`` into the reset tree (-0.40 ns, TNS
-10.91 ns). The flow's constraints left ``test_mode`` free, together with
``scan_en``, so that repair also sees the shift paths; but sign-off holds
``test_mode`` in both modes (0 in ``func``, 1 in ``shift``), so that path is
never timed there. The next register-to-register path was a lane sum at
-0.15 ns.

Fix: the flow's constraints now hold ``test_mode`` at 0 by case analysis and
leave only ``scan_en`` free.

P2: setup is met at the slow corner with ideal clocks (WNS 0.00, TNS 0.00;
worst slack +0.03 ns, from a window macro's B_DOUT to its read register; the
clock's minimum period reads 8.30 ns). Hold misses by up to 0.48 ns into the
macros' data pins, as expected before the clock tree gives the macros their
early clock.

A global route of P2 with the layer adjustments of 0.65 (Metal2), 0.5
(Metal3) and 0.15 (Metal4, Metal5) left 2 tracks of overflow on 2 Metal2
edges, both at the keep-out's northeast corner (676.8, 561.6 um), where the
main band's cells meet the corner. Usage was 31% on Metal2, 28% on Metal3,
19% on Metal4 and 10% on Metal5, and 3.86 m of wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - WNS (ns)
     - -0.40
     - 0.00
   * - TNS (ns)
     - -10.91
     - 0.00
   * - Worst hold (ns)
     - -0.44
     - -0.48
   * - Global-route overflow
     - not run
     - 2 tracks

The picture (``place.png``) shows the cells in the main band, with columns of
cells running up both gaps of the north macro rows (toward the north-edge
pins and the window macros' pins) and down the western gap of the south rows
(toward the first-frequency macros).

Not checked here: clocks (ideal), the fast corner's setup, and detailed
routing.
