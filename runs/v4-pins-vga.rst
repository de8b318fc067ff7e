V4: puw_vga with its bus pins beside the register file
======================================================

Run V4 is ``puw_vga``'s second full pass, after the RTL and outline freeze
and the one layout change that V3 asked for (commit e313481): every AHB pin
and ``irq`` in N1's east gap, where placement had put the register file, in
place of the data pins' own gap further west. The layout was rebuilt from
the floorplan with ``make final LEVEL=puw_vga`` and signed off with
``make signoff-level LEVEL=puw_vga SIGNOFF_FLAGS=--record``, which also wrote
the derivative's first rows into ``runs/signoff.csv``.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        42 of 42 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
   PASS  goals        4 of 4 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL puw_vga (not signed off): 28 passed; failed: mutants

The antenna check passes: the router's antenna repair left no violation, and
the input buffers of the bus now sit beside their pins. The die area goal of
the freeze passes (6,763,622 of 6,763,623 um2). The only failing check is the
mutant bar, on the bench of this commit. The bench that followed it
(``runs/m4-mutants-puw-vga.rst``) catches three more survivors, 23 of 30 and
17 of 20, still under the bar of 26 of 30, and ``signoff/pending`` lists the
miss with the reason of each of the seven that remain.

.. list-table:: V3 and V4 by mode and corner (sign-off's extraction)
   :header-rows: 1

   * - Mode and corner
     - Setup V3 (ns)
     - Setup V4 (ns)
     - Hold V3 (ns)
     - Hold V4 (ns)
   * - func, slow
     - +0.639
     - +0.618
     - +0.123
     - +0.191
   * - func, fast
     - +2.733
     - +2.730
     - +0.001
     - +0.021
   * - shift, slow
     - +16.490
     - +16.032
     - +0.099
     - +0.100
   * - shift, fast
     - +20.299
     - +20.162
     - +0.001
     - +0.003

TNS is zero and no endpoint fails in any mode or corner. The fast-corner
hold margins of a few picoseconds are what the flow's hold repair leaves on
sign-off's extraction. They are met, and the ECO stage, whose aim is 0.03 ns
on sign-off's parasitics, can widen them in the closing work.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - V3
     - V4
   * - power on the workload
     - 64.7 mW
     - 65.0 mW (macros 38.1, clock 7.3, registers 13.9, logic 5.7)
   * - cell area, cells placed
     - 698,058 um2, 38,981
     - 701,687 um2, 39,070
   * - static IR drop
     - 0.081%
     - 0.087% (1.04 mV)
   * - antenna nets failing
     - 2
     - 0
   * - pixel interval, latency
     - 2,000, 7,753 cycles
     - 2,000, 7,753 cycles
   * - coverage, lines and branches
     - 99.8%, 98.8%
     - 99.8%, 98.8%
   * - mutants, all and control
     - 21 of 30, 16 of 20
     - 21 of 30, 16 of 20
   * - bench, runs together
     - 41 s
     - 25 s on a less loaded machine
   * - DRC, LVS
     - pass
     - pass

Our own checks passed on V4's routed layout: every instance is on the cell
list; the floorplan and scan targets hold, with the outline now checked
against its frozen size; the lead check fails on its bad window as it must;
the four-state reset run and the shift through all eight chains pass; hold
buffers are 212 (1,588 um2, 0.23% of the cell area); and the retry decision
closes in one cycle with +1.187 ns of 8.333 ns at the slow corner. The macro
clock lead is 1.18 to 1.23 ns at the slow corner and 0.46 to 0.49 ns at the fast
corner.
