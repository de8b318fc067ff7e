SO4: release build from a fresh clone
=====================================

SO4 is the release build. A fresh clone of commit 174346a, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--record``: synthesis, the layout to
GDS, the whole sign-off command, and our own checks on the routed layout. It
took 26 minutes, of which the sign-off command was 20. ``make handoff
HANDOFF_RUN=SO4`` and ``make handoff-readback`` followed, and then the
release run of the sign-off command. The RTL and the layout scripts are those
of SO3, so the layout came out the same. The flow's lead report now has a
window, and the hand-off views changed (stand-alone constraints, the Metal1
opening of the LEF). Sign-off's record wrote the same 18 figures to
``runs/signoff.csv`` as SO3 did.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        12 of 12 items passed, 46 s
   PASS  slack        42 of 42 items passed, 199 s
   PASS  crossings    7 of 7 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  gatesim      16 of 16 items passed, 580 s
   PASS  routing      6 of 6 items passed, 659 s
   OPEN  mutants      1 of 2 items passed, 680 s
   PASS  power        4 of 4 items passed, 687 s
   PASS  ir           2 of 2 items passed, 934 s
   PASS  lvs          10 of 10 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 1200 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN puw (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but the mutants (25 of 30 against 26, ``m1-mutant-survivors.rst``),
which stand open in ``signoff/pending``. The equivalence check notes that 1,330 of
19,489 compare points, the macros' port-B enables among them, rest on 20,000
random cycles rather than a proof.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, 1.08 V 125 C
     - Typical
     - Fast, 1.32 V -40 C
   * - setup slack, func
     - +0.939 ns
     - +2.384 ns
     - +2.899 ns
   * - hold slack, func
     - +0.306 ns
     - +0.169 ns
     - +0.085 ns
   * - setup slack, shift
     - +16.569 ns
     - +18.961 ns
     - +20.337 ns
   * - hold slack, shift
     - +0.295 ns
     - +0.169 ns
     - +0.085 ns
   * - mean clock arrival at the registers, clk and hclk
     - 2.006, 2.086 ns
     - 1.282, 1.305 ns
     - 0.883, 0.881 ns

Clock skew is 0.138 ns, port skew 0.074 ns and clock slew 60 ps. Power on the
workload is 83.3 mW (37.7 mW in the macros, 10.9 mW in the clock), and the
static drop is 0.088% (1.06 mV) with the supply fed at the block's TopMetal1
pins. The cell area is 772,793 um2 (51.0% of the core) from 41,739
synthesized cells, in a die of 4,537,851 um2, which meets the outline goal.

Own checks
----------

All passed after the sign-off command (``make signoff``):

.. code-block:: text

   PASS: every instance is of a listed cell
   PASS utilization: 52.00% synthesized (626995 um2 of cells), 55.55% as placed
   PASS scan_chains: lengths 762, 762, 762, 763, 762, 762, 763, 99
   window 1.50 to 2.40 ns: FAIL            (check-lead-bad, as it must)
   XPROP PASS
   SHIFT PASS
   Hold buffer share: 0.08% of the cell area, limit 8.0%
   Retry path worst slack: setup 1.720 ns in one cycle of 8.333 ns, hold 1.671 ns

The flow's lead report read 0.924 to 1.000 ns at the slow corner after
routing, inside the window of 0.60 to 2.40 ns, and 0.338 to 0.379 ns at the
fast corner. It gave the mean register arrival as 1.907 ns (``clk``) and
2.065 ns (``hclk``) at the slow corner, about 0.1 ns below sign-off's figures
because the flow's extraction differs.

Widest search range
-------------------

``make check-search-x6`` ran on the same RTL, testbench and model at commit
dfbd587, outside the SO4 build. With ``SEARCH_X`` = 6 and the model's
expected outputs for it, ``workload`` and ``gaps`` both pass with the lanes'
bank assertion on (latency 3,931 cycles, pixel interval 2.000 cycles).

Hold between the clock trees
----------------------------

``scripts/clock_pair_hold.tcl`` on sign-off's routed layout and parasitics,
in the shift mode:

.. code-block:: text

   fast  clk registers to hclk registers  u_event_req_sync.stage1_q[0]/D   slack 0.102
   fast  hclk registers to clk registers  u_event_ack_sync.stage1_q[2]/D   slack 0.138
   slow  clk registers to hclk registers  u_event_req_sync.stage1_q[0]/D   slack 0.295
   slow  hclk registers to clk registers  u_event_ack_sync.stage1_q[2]/D   slack 0.484

The ``hclk`` root stages add 0.65 ns at the fast corner. Without them the
``hclk`` registers would be clocked that much earlier, and the paths into the
``clk`` synchronizers would miss hold by about 0.5 ns, so the stages stay.

Hand-off views
--------------

``MANIFEST.rst`` in the hand-off folder names commit 174346a and run SO4.
Every read-back passed, and each bad input was rejected
(``make handoff-readback-bad``).

.. list-table::
   :header-rows: 1

   * - View
     - Read back with
     - Result
   * - ``puw.lef``
     - OpenROAD, with the kit's technology LEF
     - 2609.76 x 1738.80 um, class BLOCK; all 191 signal pins on their
       planned edges and layers; obstructions on Metal1 to Metal5 and
       TopMetal1, none in the keep-out on Metal1 to Metal4; VDD and VSS on
       TopMetal1 only; TopMetal2 free
   * - ``puw_slow.lib``, ``puw_fast.lib``
     - OpenSTA, one session each
     - every port present with its direction; setup and hold arcs on every
       timed input, clock-to-output on every output; the fast model's
       clock-to-output below the slow one's everywhere
   * - ``puw.gds``
     - KLayout
     - one top cell ``puw``, its box equal to the LEF's; 157,309 standard
       cells, 10 macros; no Metal1 to Metal4 shape inside the LEF's opening
   * - ``puw.v``
     - OpenROAD, against the routed DEF
     - 49,295 instances with the same names and masters, 168,543 pin
       connections alike; 108,024 filler and antenna cells in the layout only
   * - ``puw_func.sdc``, ``puw_shift.sdc``
     - OpenSTA, against our constraints
     - the same constraints as ours with ideal clocks, in both modes

The slow model's figures against the budgets, with the clock edge at the
block's pins, 0.1 ns input transitions and 0.015 pF loads:

.. code-block:: text

   f2     setup 0.812  hold 1.440  clock-to-output 3.585 to 3.751 ns
   f1     setup 0.131  hold 1.418  clock-to-output 3.425 to 3.568 ns
   depth  setup 0.485  hold 1.277  clock-to-output 2.471 to 2.647 ns
   ahb    setup -0.456 hold 1.631  clock-to-output 2.701 to 3.930 ns

Against the input budgets, counted from the model's latest internal clock
arrival (1.95 ns) as an estimate of the mean, these leave 2.02 ns (f2),
1.80 ns (f1) and 1.85 ns (depth). The AHB inputs' negative setup means that
their data may arrive after the edge at the ``hclk`` pin, because the
registers are clocked about 2.1 ns later. The first GDS read-back failed: filler cells in the
row above the keep-out put their Metal1 rails 0.22 um into the area that the
LEF left open. The LEF now opens Metal1 only to 581.90 um, and the read-back
passes.

Density
-------

The kit's density deck (``run_drc.py --density_only``, 24 minutes) on the
SO4 GDS, for the chip team. The block carries filler cells and no metal fill,
so it is below every global minimum, and the 25% minimum of the 800 x 800 um
windows fails in 5 windows on Metal1, 22 to 24 on Metal2 to Metal5 and 2 on
Activ. The release run checks no density either.

.. code-block:: text

   Activ      Density % = 28.31%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 18.51%  [Min = 15.00%]
   Metal1     Density % = 23.96%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 16.65%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 19.45%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 19.12%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  6.73%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  5.82%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Release run
-----------

``signoff run signoff/puw.toml --release --out build/signoff/puw.release`` in
the same clone, after the hand-off, took 21 minutes:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 846 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL puw (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release nothing may stand open, so the mutant check, open in SO4, fails
here, with the same 25 of 30. Every other check passed again, and the record
check found SO4's figures unchanged against ``runs/signoff.csv``. The release
is therefore not signed off.

Not run or not checked
----------------------

- The kit's extra DRC rules. The kit's deck without density
  (``run_drc.py --no_density --mp=4``) ran on the SO4 GDS. Its 37 other
  tables finished with no violation in about 55 minutes, but the table of the
  extra rules (``sg13g2_maximal``), which runs as one process, had not ended
  after two hours and was stopped.
- A proof of the five mutant survivors that no input shows.
- The Liberty models were compared with sign-off's timing only through the
  budgets above, not path by path.
