SO2: second whole sign-off run
==============================

``make signoff`` at commit ce10681, on a layout rebuilt with the fixed names
of the clock delay stages, ran the whole sign-off command in 22 minutes and
then the project's own checks. With the extra DRC rules left out, every
layout, timing and deck check passed. Report lines, as printed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 196 s
   PASS  slack        42 of 42 items passed, 209 s
   PASS  crossings    7 of 7 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  gatesim      14 of 14 items passed, 557 s
   OPEN  mutants      1 of 2 items passed, 649 s
   PASS  power        4 of 4 items passed, 711 s
   FAIL  rtl          7 of 8 items passed, 889 s
           fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
   FAIL  structure    4 of 6 items passed, 82 s
           fail constant_output: 10 constant outputs not listed under [[allow]] ...
           fail unread_input: 20 unread inputs not listed under [[allow]] ...
   PASS  ir           2 of 2 items passed, 939 s
   PASS  lvs          10 of 10 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 1187 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL puw (not signed off): 26 passed; failed: rtl, structure, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

Figures: setup slack +0.939 ns and hold slack +0.085 ns over both modes and
all corners, 41,739 synthesized cells, 772,790 um2 of cells after layout on a
4.538 mm2 die, 3.05 m of signal wire, 83.3 mW on the workload.

Causes and fixes:

- rtl: design.json described ``hresetn`` as a synchronous reset. The system
  releases it in step with ``hclk``, but the register file uses it as an
  asynchronous reset of its flops, which is what the key describes, so it is
  now ``"sync": false``.
- structure: the constant outputs are the ten ``hrdata`` bits that no
  register of the map has, and the unread inputs are the two low amplitude
  bits of each stream (intensity is the upper eight), ``htrans[0]`` (NONSEQ
  and SEQ are served alike) and ``hwdata[31:17]`` (no register has writable
  bits there). Each is listed under ``[[allow]]`` with that reason.
- record: ``runs/signoff.csv`` did not exist; the next run records it.
- The project's floorplan check failed the keep-out's routing blockages on
  the final DEF, because the flow's final report removes routing blockages
  before the GDS is written. The wires and shapes in the keep-out were
  checked on that same DEF and are absent, so ``make signoff`` now reads the
  floorplan targets from the routed DEF, which still has the blockages.

The other own checks passed on the routed layout: the final netlist holds
only listed cells, the four-state reset run, the scan shift through all
eight chains, hold buffers (0.08% of cell area) and the retry path (+1.720 ns
setup in one cycle at the slow corner, with extracted parasitics).

Not run: the kit's extra DRC rules (left out above 10,000 cells) and its
density rules.
