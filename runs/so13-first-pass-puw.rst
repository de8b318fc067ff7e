SO13: the product laid out anew on the kit's Liberty
====================================================

Run SO13 built ``puw`` from the parameterized RTL (commit c82a774) with every
step on the kit's own standard-cell Liberty, revision 0.1.4, at 144 MHz in
release 3.0's outline and at the pin places of ``flow/pin_places.txt``,
which 4.0 and 4.1 keep. It is the product's first full pass after the
derivative's RTL change, and it answers finding R41-1: release 4.1 keeps
4.0's placement, clock tree and routing repair, which ran on the flow
platform's copy (0.1.3), and closes on 0.1.4 only by ECO 2.

.. code-block:: sh

   make final
   make eco-final
   make signoff-level LEVEL=puw SIGNOFF_VARIANT=eco

Synthesis gives 4.1's netlist but for the macros' instance names (run V1).
The flow took 2 min 23 s from synthesis to GDS with four threads, and the
ECO stage 2 min 24 s. Every step's log (``1_synth`` to ``6_report`` and the
ECO's ``5_4_eco``) shows ``sg13g2_stdcell_slow_1p08V_125C.lib`` and
``sg13g2_stdcell_fast_1p32V_m40C.lib`` from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, and none reads the
platform's copy. Sign-off read the same files through
``signoff/kit_corners.toml``.

The flow's own layout met setup with +0.34 ns by its estimate. A trial of
the same flow on 4.1's RTL (the same gates) had shown sign-off one miss, the
reset pin's removal check into the reset synchronizer in the shift mode at
the fast corner, by 0.0007 ns: the flow repairs the functional mode, where
``rst_n`` has no hold check. The ECO stage therefore closed the layout, as
ECO 2 closed 4.1. On sign-off's parasitics it found five ends in the shift
mode under its 0.03 ns hold aim (worst +0.016 ns), added three hold buffers
and made one repair buffer smaller, and routed eight nets again, with every
other cell, the clock network and the pins in place.

.. code-block:: text

   ECO: 3 cells added, 1 resized, 0 removed, 8 nets rerouted
   SIGNOFF PASS puw: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off took 18 minutes. Our own checks passed on the routed layout: every
instance is on the cell list, the floorplan and scan targets, the lead check
failing on its bad window, the four-state reset run, the shift through all
eight chains, the hold-buffer share and the retry decision in one cycle.

.. list-table:: SO13 against release 4.1 (SO12), both on the kit's Liberty
   :header-rows: 1

   * - Figure
     - 4.1 (SO12, ECO 2 on 4.0's layout)
     - SO13 (new layout and ECO stage)
   * - setup, func, slow / fast
     - +0.053 / +1.624 ns
     - +0.268 / +1.618 ns
   * - hold, func, slow / fast
     - +0.237 / +0.033 ns
     - +0.294 / +0.075 ns
   * - setup, shift, slow / fast
     - +16.612 / +20.325 ns
     - +16.479 / +20.312 ns
   * - hold, shift, slow / fast
     - +0.172 / +0.033 ns
     - +0.294 / +0.055 ns
   * - macro clock lead, slow / fast
     - 1.26 to 1.32 / 0.47 to 0.52 ns
     - 1.18 to 1.24 / 0.48 to 0.50 ns
   * - power on the workload
     - 66.9 mW
     - 66.4 mW
   * - cell area (routed)
     - 655,174 um2
     - 657,081 um2
   * - cells synthesized
     - 29,690
     - 29,690
   * - static IR drop
     - 0.115%
     - 0.100%
   * - coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - bench, runs together
     - 43 s
     - 43 s

The setup margin grows from +0.053 to +0.268 ns and the fast-corner hold
margin from +0.033 to +0.055 ns, because placement, the tree and repair now
see the pin capacitance ranges that the kit's revision gives. The macro
reads keep 0.49 ns of setup at the macro inputs and 0.47 ns of hold on
``A_DIN`` at the slow corner.

The mutant draw moved with the RTL's new text, so the survivors differ
from 4.1's: 26 of 30 are caught (the bar is 85%) and 17 of 20 in control
logic (bar 70%). The bench's nine runs took 43 s together, over sign-off's
advice of 40 s, as in SO12.

What this run leaves open: the layout is the product's first on the kit's
Liberty and is not a release. Release 4.1 (commit c3662b4, run SO12) stays
the signed-off product until release 5.0, and rebuilds from its commit.
