C1 to C3: clock tree with the macros' early clock, and the first route
=======================================================================

These runs take the placed SEARCH_X 3 netlist through the clock tree, repair,
global and detailed routing, fill and the GDS (``make final``, 4 to 8
threads, about 2 min 50 s from the cell list to the GDS in C3). Timing
figures marked sign-off come from ``signoff run --only
slack,electrical,clocks`` on the routed DEF with its own extraction; the
others are the flow's own reports.

The plan asks for the macro clock pins to be clocked 0.9 to 1.0 ns before the
registers at the slow corner, so that the early macro clock takes most of the
macros' hold demand on their data and mask pins (up to 1.09 ns slow). The
tree builder ignores latencies set on pins, so the flow takes the twenty
macro clock pins off ``clk`` before the tree, builds the register trees, then
hangs the macro pins on a branch of their own at the ``clk`` port and puts
delay stages between each clock port and its register tree. ``hclk`` gets
its own stages so that its registers line up with ``clk``'s. At the time of
these runs we gave the reason as the scan hops between the two trees; since
SR-2 no chain crosses between them, and the reason that holds is the hold of
the synchronizers' first stages in ``shift``, which SO4 records.

C1 stacked the delay buffers without legalizing them, which read a lead of
1.054 to 1.075 ns (0.40 to 0.42 ns fast) after repair. C2 legalized each
stage and aimed at 0.95 ns: after routing the lead was 1.017 to 1.081 ns,
about 0.1 ns more than placement estimated, because the routed macro branch
is faster than its estimate. C3 aims at 0.85 ns on the placement estimate
and adds a 15 um soft placement blockage around the keep-out, which removed
the last global-route overflow at the keep-out's corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - C2
     - C3
   * - Setup, slow (ns)
     - +1.114 (sign-off)
     - +0.939 (sign-off)
   * - Setup, fast (ns)
     - not run
     - +2.899 (sign-off)
   * - Hold, slow / fast (ns)
     - +0.057 (sign-off)
     - +0.322 / +0.085 (sign-off; shift at fast +0.059)
   * - Macro clock lead, slow (ns)
     - 1.017 to 1.081
     - 0.947 to 1.022
   * - Macro clock lead, fast (ns)
     - not measured
     - 0.359 to 0.402
   * - Global-route overflow
     - 2 tracks
     - 0
   * - Router violations
     - 0
     - 0
   * - Hold buffers
     - not counted
     - 85, 617 um2, 0.08% of cell area

In C3 the worst hold at the macro inputs, with sign-off's parasitics, is
+0.505 (A_DIN), +0.723 (A_BM), +0.823 (A_ADDR) and +0.651 ns (B_ADDR) at
the slow corner and +0.175, +0.235, +0.270 and +0.213 ns at the fast corner,
so the macro inputs needed almost none of the 1,300 hold buffers that the
plan budgeted. Sign-off read a clock skew of 0.138 ns, port skew 0.074 ns and
a clock slew of 60 ps, with a mean clock arrival of 1.99 ns on ``clk`` and
1.92 ns on ``hclk``. The worst setup path at the slow corner is the reset
recovery from the reset synchronizer through its buffer tree (+0.94 ns).

C3 has 49,285 cells and 772,640 um2 of standard cells after the tree and
repair (4,961 buffers), against 41,843 cells and 627,467 um2 synthesized.

What is still short: the four south macros (first-frequency store and vote)
are clocked 1.006 to 1.022 ns ahead, up to 22 ps beyond the plan's 1.0 ns,
while the window macros sit at 0.95 to 0.97 ns. The aim of 0.85 ns on the
placement estimate is a measured correction, not a derived one. The register
trees' latency of about 2 ns is the cost of the lead. DRC, LVS, IR drop,
power and the other sign-off checks were not run in these runs.
