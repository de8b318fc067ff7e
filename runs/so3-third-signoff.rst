SO3: third whole sign-off run, recorded
=======================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 3023aac ran the whole
sign-off command on the same layout as SO2 (the changes since were to
design.json and the sign-off configuration only) and wrote
``runs/signoff.csv``. Its verdict:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 66 s
   PASS  slack        42 of 42 items passed, 195 s
   PASS  crossings    7 of 7 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  gatesim      14 of 14 items passed, 522 s
   PASS  routing      6 of 6 items passed, 674 s
   OPEN  mutants      1 of 2 items passed, 679 s
   PASS  power        4 of 4 items passed, 711 s
   PASS  ir           2 of 2 items passed, 935 s
   PASS  rtl          7 of 7 items passed, 954 s
   PASS  lvs          10 of 10 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1220 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN puw (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but the mutants, which stand open in ``signoff/pending``
(24 of 30 caught against 26). The block is therefore not signed off. The
project's own checks after the command all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - +0.939 ns
   * - hold slack, worst over modes and corners
     - +0.085 ns
   * - clock skew, port skew, clock slew
     - 0.138 ns, 0.074 ns, 60 ps
   * - register clock latency
     - 2.09 ns
   * - power on the workload
     - 83.3 mW (37.7 mW in the macros, 10.9 mW in the clock)
   * - static IR drop
     - 0.088% (1.06 mV)
   * - cells synthesized, cell area after layout
     - 41,739, 772,793 um2
   * - die, sign-off utilization
     - 4.538 mm2, 51.0%
   * - hold buffers (own check)
     - 85, 617 um2, 0.08% of the cell area
   * - retry path (own check, extracted)
     - +1.720 ns in one cycle
   * - macro clock lead, slow corner (flow report)
     - 0.924 to 1.000 ns

The IR drop is read with the supply fed at all of the block's TopMetal1 pin
shapes, as sign-off does for a block; the chip's own share of the 3% is not
known here. The kit's extra DRC rules and density rules were not run.
