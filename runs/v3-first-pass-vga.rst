V3: first full pass of puw_vga
==============================

Run V3 took V2's placement of ``puw_vga`` through the clock tree, routing,
fill and GDS (``make final LEVEL=puw_vga``, 1 min 38 s after placement with
four threads) and ran the whole sign-off on it with our own checks
(``make signoff-level LEVEL=puw_vga`` at commit b7bb227). Every step read the
kit's standard-cell Liberty (revision 0.1.4), as in V2, and sign-off read it
through ``signoff/kit_corners.toml``.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 2 nets break an antenna rule: hwdata[13] on Metal5 at
         input3311/A (ratio 809.79, at most 200.00), hwdata[15] on Metal5 at
         input3313/A (ratio 810.85, at most 200.00)
   PASS  slack        42 of 42 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
   FAIL  record       runs/signoff.csv has no row for puw_vga: run once with
         --record, and commit it
   SIGNOFF FAIL puw_vga (not signed off): 27 passed; failed: mutants, antenna, record

Timing, power, IR drop, DRC, LVS, the grid, equivalence, gate-level
simulation, crossings, coverage and the goals passed. The failing checks by
class:

- Layout, antenna: two AHB data inputs. Their pins stood in N1's middle gap
  (x = 1649 um), and placement put their input buffers at the register file
  in N1's east gap (x = 2391 um), so each wire ran about 740 um on Metal5
  across window macro 5 to a single buffer's gate. The router's antenna
  repair could not mend them (``GRT-0243``). Fix: every bus pin in N1's east
  gap, beside the register file (commit 2b49452). A trial layout with the
  pins moved had no antenna violation after repair.
- Function, mutants: 21 of 30 drawn mutants caught against a bar of 85%, and
  16 of 20 in control logic. The survivors are listed in ``signoff/pending``
  with what is known of each, and the benches are being extended for them.
- Record: the derivative had no row in ``runs/signoff.csv`` yet. The next
  run writes it with ``--record``.

.. list-table:: V3 by mode and corner (sign-off's extraction)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Failing ends
   * - func, slow
     - +0.639
     - +0.123
     - 0
   * - func, fast
     - +2.733
     - +0.001
     - 0
   * - shift, slow
     - +16.490
     - +0.099
     - 0
   * - shift, fast
     - +20.299
     - +0.001
     - 0

TNS is zero in every mode and corner. The fast-corner hold margin of 1 ps is
what the flow's hold repair, with its 0.1 ns aim on the flow's own
parasitics, left on sign-off's extraction. The ECO stage, whose aim is 0.03
ns on sign-off's parasitics, is there to widen it in the closing work.

.. list-table:: Other figures of V3
   :header-rows: 1

   * - Figure
     - V3
     - Limit or goal
   * - die
     - 3183.84 x 2124.36 um, 6,763,622 um2
     - 1.5:1, 52% starting utilization
   * - cells synthesized, logic cells
     - 30,938, 30,106
     - 62,000 planned (93,000 at most)
   * - cells placed and routed, cell area
     - 38,981, 698,058 um2
     -
   * - macro area
     - 2,641,673 um2
     - at least 2,641,000 um2
   * - power on the workload
     - 64.7 mW (macros 38.1, clock 7.0, registers 13.9, logic 5.7)
     -
   * - static IR drop
     - 0.081% (0.97 mV)
     - under 3%
   * - pixel interval, latency
     - 2,000, 7,753 cycles
     - at most 2,000 and 8,992
   * - coverage, lines and branches
     - 99.8%, 98.8%
     - 90%
   * - bench, runs together
     - 41 s
     - 40 s advised
   * - route DRC, sign-off DRC and LVS
     - 0, pass, pass
     -

Our own checks passed on V3's routed layout: in the sign-off target, every
instance is on the cell list and the floorplan and scan targets hold; in a
separate ``make checks LEVEL=puw_vga`` on the same layout, the four-state
reset run, the shift through all eight chains, the hold-buffer share (200
buffers, 1,477 um2, 0.21% of the cell area) and the retry decision in one
cycle (worst +1.321 ns of 8.333 ns at the slow corner, once the check took the
macros' ten address bits from their Liberty). The lead check's bad-window
run did not finish in V3: the commit of the outline's freeze, made while the
own checks ran, changed the flow's settings, so the sign-off target began to
rebuild the layout under them, and the run was stopped. The macro clock lead
is 1.19 to 1.23 ns at the slow corner and 0.50 to 0.52 ns at the fast
corner.
