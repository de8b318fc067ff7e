V2: first placement of puw_vga
==============================

Run V2 placed V1's netlist of ``puw_vga`` with ``make place LEVEL=puw_vga``
(commit 376315a) in the three-row floorplan of the specification's section
"Derivative puw_vga" (``flow/macros_puw_vga.tcl``). Floorplan and placement
took under a minute with four threads. Every step's log shows the kit's
``sg13g2_stdcell_slow_1p08V_125C.lib`` and
``sg13g2_stdcell_fast_1p32V_m40C.lib`` from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib`` and no other
standard-cell Liberty.

The outline search gave a die of 3183.84 x 2124.36 um (6.76 mm2) at 51.92%
starting utilization, 54.17% as placed, with the keep-out blocked to
795.96 x 708.12 um. ``make check-floorplan LEVEL=puw_vga`` passed every
target: outline and keep-out, the three rows in order with N1's and N2's gaps
at 142.03 um and S1's at 120.43 um (the first try floored S1's places to the
site grid and left 119.95 um, under the 120-um channel, so the script now
steps whole pitches from the east), the gaps of N1 and N2 in line, no cell
within a halo, 191 pins on their edges, routing up to Metal5, 5,978 scan flops
in chains of 839 to 840 flops and one ``hclk`` chain of 99.

.. image:: place-vga.png
   :width: 700
   :alt: placement of puw_vga: four macros in N1, three in N2, three in S1, logic in the main band

The logic gathers in the main band under window macros 1 and 2 and reaches
up through N2's open column to the vote macro. The band's west end over the
keep-out and its east end under the open column stay nearly empty, so the
band has room to spare. The estimated congestion
(``runs/congestion-vga.png``, ``make congestion-picture LEVEL=puw_vga``)
stays under about 60% in the band, with a few spots near 80% among the
lanes, and N2's gaps and the north channel show little demand. Global
placement ended at an overflow of 0.099. The floorplan therefore stays.

.. image:: congestion-vga.png
   :width: 700
   :alt: estimated congestion of puw_vga's placement

``make placed-timing LEVEL=puw_vga`` times the placed layout with placement
parasitics and ideal clocks, with the functional constraints and scan_en
free as the flow runs them, 5% OCV and the setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Failing ends
     - Hold WNS (ns)
   * - func, slow
     - -0.253
     - -48.21
     - 396
     - -0.461
   * - func, fast
     - +2.287
     - 0
     - 0
     - -0.187
   * - shift, slow
     - +15.754
     - 0
     - 0
     - +0.309
   * - shift, fast
     - +19.832
     - 0
     - 0
     - +0.093

.. code-block:: text

   END -0.253 u_puw.u_win_store.g_ram[0].u_ram.g_macro.u_macro/A_DOUT[18]
              -> u_puw.u_win_store.g_ram[0].u_ram.a_rdata_q[18]$_DFF_P_/D
   END -0.251 u_puw.u_f1_store.g_ram[0].u_ram.g_macro.u_macro/A_DOUT[11]
              -> u_puw.u_f1_store.g_ram[0].u_ram.a_rdata_q[11]$_DFF_P_/D

The worst setup at the slow corner is -0.253 ns, 3.0% of the 8.333 ns
period, inside the 5% that the plan allows at placement. Every one of the
twelve worst ends is a macro read into its pin register (7.41 to 7.55 ns of
clock-to-output before the 5% derate), which the macro clock lead of the
clock tree gives about a nanosecond more. The hold misses are before hold
repair, which runs after the tree. No RTL change followed.
