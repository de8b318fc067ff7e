PW2: first layout of release 3.0
================================

The RTL of release 3.0 (commit b51995e, the measures P1 to P5 of the plan)
went through synthesis and the whole flow at commit bdc7354, with the
outline that the plan derives at 52%. Sign-off's ``power``, ``slack``,
``electrical``, ``clocks`` and ``size`` checks then ran on the routed
layout (``--only``, so the goals that need other figures could not be
judged), and the project's own checks ran on the same layout. It was the
first layout of 3.0, and it met every goal it could be judged on, so 3.0
went on to a whole sign-off without a second attempt.

Synthesis gave 28,888 cells (2.1: 34,124) and 497,884 um2 (555,736), with
159 clock gates (30). The gates took the enable multiplexers of about 3,300
registers with them, more than the plan had counted (RV3-1), and the
starting utilization on the new outline of 2530.08 x 1685.88 um is 51.99%.
The flow ran from synthesis to GDS in 3.5 minutes on 4 threads. The router
left no violation, and the flow's last report gave +1.23 ns of setup slack
at the slow corner.

Power by group
--------------

.. list-table:: Workload power (mW), sign-off's figures
   :header-rows: 1

   * - Group
     - 2.1 (SO8)
     - 3.0 (PW2)
     - Change
   * - macros
     - 37.74
     - 28.95
     - -8.79
   * - clock network
     - 11.12
     - 6.92
     - -4.20
   * - sequential
     - 26.20
     - 13.62
     - -12.58
   * - combinational
     - 13.06
     - 5.37
     - -7.69
   * - total
     - 88.12
     - 54.86
     - -33.26

.. list-table:: By unit (mW), from ``make power-breakdown``
   :header-rows: 1

   * - Unit
     - 2.1
     - 3.0
     - Measure
   * - window store
     - 25.09
     - 13.56
     - P1, P4
   * - vote
     - 13.68
     - 12.19
     - P4, P5
   * - SAD lanes
     - 13.01
     - 3.79
     - P2
   * - unwrapper
     - 9.93
     - 6.84
     - P5
   * - first-frequency store
     - 8.93
     - 8.31
     - P4
   * - minimum tree
     - 7.32
     - 0.43
     - P3
   * - matcher outside the lanes
     - 3.04
     - 3.14
     -
   * - all other units, ports and the clock trunk
     - 7.12
     - 6.60
     -

The window macros' port-B enable fell from a duty of 0.541 on every macro to
0.12 to 0.24, and the six macros from 20.3 to 11.6 mW. The lanes' registers
now see a clock edge in 8.7% of the cycles and the tree's in 2.0%, and both
units' logic holds still outside their reads. The vote gained least, because
its macro (9.6 mW) runs both ports in every cycle and its pin register
captures in almost every cycle, as the plan said. The clock network has more
buffers (1,185 against 935) and more wire (160.2 against 120.8 mm), because
each gate drives a branch of its own, but most of them stop with their gate.

Against the plan's estimate of about 30 mW the layout saved 33.3 mW. The
logic saved more than estimated (7.7 mW against about 4), because the
held column halves also quiet the logic between the lanes and the tree, and
the registers that lost their multiplexers no longer drive them.

Timing and own checks
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (SO8)
     - 3.0 (PW2)
   * - setup, func, slow and fast
     - +0.851, +2.954 ns
     - +1.128, +2.968 ns
   * - hold, func, slow and fast
     - +0.250, +0.046 ns
     - +0.311, +0.075 ns
   * - setup, shift, slow and fast
     - +17.069, +20.537 ns
     - +16.120, +20.172 ns
   * - retry decision (``make check-retry``)
     - +1.538 ns
     - +1.726 ns
   * - macro clock lead, slow corner (flow report)
     - 0.89 to 0.94 ns
     - 0.918 to 0.968 ns
   * - hold buffers
     - 57, 0.06% of the cell area
     - 100, 0.11%
   * - clock skew, port skew, mean register latency (sign-off)
     - 0.104, 0.052, 2.006 ns
     - 0.205, 0.116, 2.244 ns

The floorplan check (outline, keep-out, pins, macro rows, gaps and channels,
halos, layers and the eight chains of 763 or 764 ``clk`` flops and one of 99
``hclk`` flops), the cell-list check, the lead check's bad window, the
four-state reset run on the routed netlist and the shift through all eight
chains passed. The gated branches doubled the clock skew that sign-off
reports and added 0.24 ns of mean latency, both inside the limits. With the
retry slack of 1.726 ns at a lead of 0.97 ns, the
lead window's upper edge from the retry path lies near 2.7 ns, above the
flow's 2.40 ns, so the window stays (RV3-4).

The testbench, coverage (RTL) and mutants ran beside the layout on the same
RTL: 27 of 30 mutants and 17 of 20 in control logic were caught, which meets
both bars. Three survivors lie in changed code and change no output
(``signoff/pending``).

Not run in this record: the whole sign-off (DRC, LVS, equivalence, gate-level
simulation, IR drop and the goals), which the release build SO9 ran.
