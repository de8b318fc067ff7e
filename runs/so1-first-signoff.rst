SO1: first whole sign-off run
=============================

``make signoff`` at commit 1cf6dd9 built the layout to GDS (3 min 29 s) and
ran the sign-off command on it. The run was stopped after 48 minutes, while
the kit's DRC deck was still running, because a fault in the netlist had
already decided the next change. The project's own checks after the command
did not run. Report lines, as printed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 17 s
   ERROR rtl          0 of 1 items passed, 26 s
   ERROR structure    0 of 1 items passed, 26 s
   ERROR crossings    0 of 1 items passed, 26 s
   ERROR equiv        0 of 1 items passed, 26 s
   PASS  placement    3 of 3 items passed, 39 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  antenna      1 of 1 items passed, 117 s
   ERROR power        0 of 1 items passed, 123 s
   ERROR ir           0 of 1 items passed, 123 s
   FAIL  parasitics   0 of 3 items passed, 162 s
   PASS  slack        42 of 42 items passed, 170 s
   ERROR gatesim      7 of 8 items passed, 346 s
   PASS  clocks       16 of 16 items passed, 349 s
   PASS  routing      6 of 6 items passed, 514 s
   OPEN  mutants      1 of 2 items passed, 568 s
   PASS  lvs          10 of 10 items passed, 956 s

Lock, design, bench, coverage, macros, electrical, corners, exceptions,
constrained and sdc passed as well.

Every ERROR has one cause. The delay stages that the clock-tree hook puts
ahead of the register trees named each new net after its buffer
(``clk_root_delay_0`` was both), so the final netlist that sign-off writes
could not be read back (``Cannot add cell `\clk_root_delay_0' because a
signal with the same name was already created``), and the 18 nets of those
stages lost their extracted parasitics. The rtl, structure, crossings, equiv,
power, ir and the final-netlist gate simulation all start from that netlist.

Fix (commit 184c8c1): the stage nets are named ``..._net_N``. The same run
also showed that the kit's extra DRC rules take more than 40 minutes of one
core per tile at this size (four of six tiles finished, with 0 errors); they
are now left out of block runs, as a release of this size leaves them out
(commit ce10681). The main DRC rules had not finished when the run was
stopped.
