Integration notes
=================

The depth processor carries one Rembang-PUW. This page is for the chip team
that places it: what the hand-off contains, how the block is clocked, reset,
powered and tested, and what the chip must provide around it. The ports and
registers are in :doc:`interface`, and the floorplan and clocking in
:doc:`spec`. Figures come from the release build SO12 of release 4.1
(``runs/so12-release-4.1.rst``) unless they name another run.

Release 4.1 is release 4.0 timed and closed on the kit's own standard-cell
Liberty, revision 0.1.4, where 4.0 was signed off on the flow platform's
copy, revision 0.1.3. The two revisions have the same delay tables but
different input capacitance: 0.1.4 gives each pin a range, and the timer
loads late paths with its top and early paths with its bottom. On 0.1.4,
4.0 missed setup by 0.077 ns at six lane registers and the reset pin's
removal check in the scan shift mode by 0.007 ns. An ECO on 4.0's routed
database resized 13 cells and added 5 hold buffers, so 4.1 meets setup by
+0.053 ns and hold by +0.033 ns on 0.1.4. Its function, netlist, pins, LEF
and outline are 4.0's, and the chip sees no change but new timing models
and a layout with 18 changed cells. A chip that times the block with the
kit's current library takes 4.1's views. Everything below holds for both
releases unless it names one.

A derivative for a 640x480 sensor, ``puw_vga``, is being built from the
same RTL at 120 MHz, with ten 1024x32 macros, the product's ports, register
map and port budgets, and an outline of 3183.84 x 2124.36 um (section
"Derivative puw_vga" of :doc:`spec`). It has no release yet. Its development
views can be built and read back as the product's are (below), but nothing
on this page applies to it until it has a release.

Release 4.0 is the 144 MHz speed grade of release 3.0. Its ``clk`` runs at
6.944 ns at the slow corner, so one depth pixel every two cycles carries a
72 Mpixel/s burst. Function, confidence rule, register map, ports, schedule
in cycles, port budgets in nanoseconds, outline and pins are 3.0's, so
software and the neighbouring blocks see no change but the faster clock.
The same layout also meets 3.0's 120 MHz constraints (see Clock grades).
It draws 66.5 mW on the sustained workload at 144 MHz on revision 0.1.3
(66.9 mW on 0.1.4, release 4.1), against 3.0's 54.9 mW at 120 MHz, which is
65.8 mW scaled to 144 MHz.

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` writes the views of one build into
``build/handoff``, from the routed database that sign-off reads (the ECO
stage's), with a ``MANIFEST.rst``
that gives each file's corner, size and SHA-256, and the commit and run that
made them, and the revision of the standard-cell Liberty that the timing
models were written on. Release 4.1's views come from the ECO's routed
database of the build SO12, with models on revision 0.1.4, and release
4.0's came from SO11's, with models on 0.1.3 (``make handoff
HANDOFF_VARIANT=base`` writes those). ``make handoff-readback`` then reads
every view back with open tools only, as SO12 did
(``runs/so12-release-4.1.rst``). With ``LEVEL=puw_vga`` both targets do
the same for the derivative, from the flow's routed database, into
``build/puw_vga/handoff``, and its files are named ``puw_vga`` in place of
``puw``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``puw.gds``
     - the block's layout, with the kit's SRAMs merged
   * - ``puw.lef``
     - the abstract: pins, and obstructions on Metal1 to Metal5 and
       TopMetal1, with the fuse keep-out left open on Metal1 to Metal4
   * - ``puw_slow.lib``, ``puw_fast.lib``
     - timing models at 1.08 V, 125 C and 1.32 V, -40 C (the SRAMs' fast
       view is at -55 C), from the routed layout with its extracted
       parasitics
   * - ``puw.v``, ``puw.spef``
     - the routed netlist (no filler or antenna cells) and its parasitics
   * - ``puw_func.sdc``, ``puw_shift.sdc``
     - the block's constraints for the functional and the scan shift mode,
       as plain SDC
   * - ``cell_list.tcl``
     - the script that derives the approved cell list from the installed
       Liberty and checks a netlist against it

The timing models are written from constraints without the ports' driving
cell, so the chip's own drivers count once. Each corner is written in a
session of its own, so the fast model carries only fast-corner delays.

Port budgets
------------

The block's own constraints count every port budget from the mean clock
arrival at its registers, not from the clock port. The hand-off SDC files
write the same budgets against the clock ports with ideal clocks, which is
how they read before the clock tree exists, and they read back exactly as
our constraints do then. The mean register arrival after the clock port, as
sign-off measures it for release 4.1 on the kit's revision, is (4.0 on the
platform's revision, SO11: 2.475, 1.067, 2.577 and 1.089 ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``clk`` registers
     - 2.474 ns
     - 1.065 ns
   * - ``hclk`` registers
     - 2.575 ns
     - 1.087 ns
   * - SRAM clock pins, lead on the ``clk`` registers (flow report)
     - 1.255 to 1.320 ns
     - 0.468 to 0.516 ns

So an input budget of 3.3 ns on ``f2_*`` means that the data may arrive 3.3 ns
after the block's registers are clocked, which at the slow corner is
3.3 + 2.474 = 5.774 ns after the edge at the ``clk`` pin. The register
arrival grew by 0.34 ns against 3.0's 2.136 ns, because the macro clock now
leads the registers by about 1.3 ns where it led by 0.9 ns. The Liberty models
already contain this insertion delay, so a chip that times the block by its
models needs no adjustment. A chip that budgets from the SDC files alone must
add the table's arrival to each input delay and subtract it from each output
delay at that corner.

Clock grades
------------

The block is built and signed off at 144 MHz. ``constraints/func.sdc`` gives
``clk`` 6.944 ns with 0.209 ns of setup uncertainty and bounds the crossings
and the reset to one ``clk`` period, and the hand-off SDC files and Liberty
models follow these constraints. The port budgets in nanoseconds are 3.0's,
so at 144 MHz the block keeps less time for each port path inside (for
example 6.944 - 3.8 = 3.144 ns behind the depth outputs, against 4.533 ns at
120 MHz), and every port path meets it.

The same layout also meets release 3.0's 120 MHz constraints, which ``make
path-classes-120`` takes from 3.0's release commit d9c7d80 and times on
sign-off's extracted parasitics in both modes at both corners. Release 4.1
on the kit's revision (SO12) has setup +1.401 ns slow and +2.972 ns fast,
hold +0.236 ns slow and +0.033 ns fast in ``func``, and in ``shift``, which
is the same in both grades, hold +0.033 ns at the fast corner. Release 4.0
on the platform's revision (SO11) had +1.589, +3.048, +0.299, +0.060 and
+0.030 ns. This is our own timing run with sign-off's parasitics, not a
sign-off run, since the locked limits now give 144 MHz. A chip that clocks
the block at 120 MHz uses its own 8.333 ns clock with the release's views.

Against 4.0's hand-off, release 4.1 changes the GDS, the netlist and the
SPEF (13 cells resized, 5 hold buffers added, 45 nets routed again) and the
Liberty models, which are written on the kit's revision 0.1.4. The LEF
equals 4.0's byte for byte, and the SDC files are the same.

Against 3.0's hand-off, 4.0 changed every view but the LEF: the GDS, the
netlist, the SPEF, the Liberty models (timed with the 144 MHz constraints)
and the SDC files (6.944 ns). The LEF equals 3.0's in every pin, shape and
obstruction, because the flow places the pins at 3.0's places
(``flow/pin_places.txt``), and it differs only in the pins' antenna areas,
which follow the new routing. No pin moved.

Outline and keep-out
--------------------

The block is 2530.08 x 1685.88 um (releases 2.0 and 2.1: 2566.08 x
1712.34 um). Its southwest corner belongs to the chip's calibration fuse
bank. The fuse keep-out is the corner's quarter of the width by a third of
the height, from (0, 0) to (632.52, 561.96) um. The block has no cells there
and no shapes on Metal1 to Metal4, and its abstract leaves the corner open
on those layers up to (632.64, 563.22) um, the site grid's rounding of the
keep-out with room for the cells' rails. On Metal1 the opening ends at
563.00 um, because the filler cells of the row above reach 0.22 um below it
with their rails.
The block's grid crosses the corner on Metal5 and TopMetal1, so the fuse bank
must route below Metal5 there.

Pins sit on the edges that face their neighbours: the second-frequency
stream, ``clk`` and ``rst_n`` on the west edge (the receiver abuts), the frame
store, the AHB-Lite port, ``hclk`` and ``irq`` on the north edge, the depth
output on the east edge, and the test ports on the south edge east of the
keep-out.

Power
-----

Signals use Metal1 to Metal5. The block's supply pins (VDD, VSS) are
TopMetal1 stripes across the whole block, and the chip connects them from
TopMetal2, which the block leaves free. The static drop inside the block is
0.115% of the supply when it is fed at all of its TopMetal1 pins (SO12), so
the chip's grid, bumps and package may take up to 2.8% of the 3% limit.

Power on the sustained workload at 144 MHz is 66.9 mW on the kit's revision
(4.0 on the platform's: 66.5 mW; 3.0: 54.9 mW at 120 MHz): 34.7 mW in the
ten SRAMs, 9.1 mW in the clock network, 16.4 mW in the registers and
6.7 mW in the logic. The later revision's larger pin loads account for the
0.5 mW, almost all of it in the clock network and the logic. The figure is sign-off's. It runs the
testbench's workload (two frames back to back at full rate, 311,211 cycles at
144 MHz) on the routed netlist, takes every pin's toggle rate and high
time over the whole run, and computes each instance's power at the typical
corner (1.20 V, 25 C) with the extracted parasitics. Idle time, stalls or a
lower pixel rate in the camera lower it, since most registers and the SRAMs
then stand still. The energy of the workload is 144.6 uJ on the kit's
revision (143.6 uJ for 4.0 on the platform's) against 3.0's 142.3 uJ.
``runs/pw2-first-layout-3.0.rst`` breaks 3.0's figure down by unit.

What the chip provides
----------------------

- Two clock networks, one to ``clk`` (144 MHz, or 120 MHz for that grade)
  and one to ``hclk`` (60 MHz),
  asynchronous to each other in normal operation. In scan test both come
  from one tester source at 25 MHz. The shift mode times the paths between
  the two trees (the synchronizers' first stages) as if both pins were
  clocked together. In SO12 every hold path of the shift mode keeps at least
  0.033 ns of slack at the fast corner on the kit's revision.
  A chip that skews the two pins further in test must keep the capture
  pulses of the two clocks apart.
- ``rst_n``, which may be asserted at any time for 1 ns or more and is
  released inside the block through a synchronizer. ``hresetn`` must be
  released in step with ``hclk``, as AHB-Lite asks.
- Metal fill and the density rules at chip level. The block carries filler
  cells and no fill. The kit's density deck reads its global densities as
  Activ 28%, Metal1 24%, Metal2 to Metal4 17 to 19%, Metal5 7% and TopMetal1
  6%, below the minimums of 35% (25% on TopMetal1), so fill must be added
  over the block on the chip's merged layout. These figures were measured
  on 1.1's layout (``runs/so4-release.rst``). The deck was not run on 2.0 or
  3.0.
- A reading of the kit's extra DRC rules on the merged layout. In their
  deep (hierarchical) mode they report four markers of M2.c1 (Metal2 endcap
  enclosure of Via1) in the SRAM's row-decoder cell ``RM_IHPSG13_2P_ROWDEC7``,
  at (9.51, 5.14) and (9.99, 5.14) um in that cell, which the macro places
  twice, so 40 places over the ten macros. They appear wherever the unchanged
  macro is placed as an instance, also alone in an otherwise empty top cell,
  but not on the macro's own layout and not in the deck's flat mode, and our
  layout does not touch them. No waiver is written (``runs/so7-release.rst``,
  for 3.0 ``runs/so9-release-3.0.rst``, for 4.0
  ``runs/so11-release-4.0.rst`` and for 4.1 ``runs/so12-release-4.1.rst``).
- The fuse bank's own routing below Metal5 inside the keep-out.
- Frame parity on both pixel streams. The receiver and the frame store must
  give the two subframes of one frame the same ``f2_fid`` and ``f1_fid``, so
  that the block can pair them again after a core reset.

Software sequence
-----------------

After power-up, after a core reset and after an AHB reset:

1. Read STATUS. CORE_RESET is set after a core reset alone. Write it back to
   clear it.
2. Write RATIO, RES_THRESH and AMP_MIN. An AHB reset returns them to their
   reset values, and a core reset alone leaves them as they were.
3. Write APPLY (CTRL bit 0). The core holds no configuration after power-up
   or a core reset, so it takes the set at once, and CFG_VALID rises. Until
   then ``f2_ready`` and ``f1_ready`` stay low.
4. Set IRQ_EN for the events that software wants on ``irq``.

An AHB reset alone leaves the core's configuration and the traffic alone, so
after it only steps 2 and 4 are needed before the next change of settings.
A new configuration is applied with APPLY at any time, and the core takes it
at the next frame start.

Scan
----

Scan shift runs at 25 MHz with ``test_mode`` at 1 and ``scan_en`` at 1, from
one tester source for both clocks. While ``test_mode`` is high, ``rst_n``
reaches the registers directly and the SRAMs are idle. Every clock gate
opens while ``scan_en`` is high, so every register shifts. There are eight
chains from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 hold the 5,346
``clk`` flops (763 or 764 each) and chain 7 the 99 ``hclk`` flops, so no
chain crosses between the two clock trees. There are no lockup latches.

Later changes
-------------

Release 4.1 is itself an ECO on 4.0's routed database: ``flow/eco_timing.tcl``
resizes cells and adds hold buffers on the kit's revision, with every other
cell locked, and routes only the changed nets (``make eco-route eco-final``).
A later timing change runs the same way.

A later change of the function can be made as an ECO on this build's routed
database. ``flow/eco_cone.tcl`` takes the netlist that synthesis makes from
the changed RTL and the names of the changed registers (``ECO_NETLIST`` and
``ECO_REGISTERS``) and writes those registers' input cones. ``flow/eco.tcl``
then exchanges the cones in a copy of the routed database (``5_route.odb``),
places the new cells and routes their nets with every other wire held, before
the flow's final stage. The two scripts stay as the block's ECO stage for
the next functional ECO, which would run on release 4.1's routed database
with a make stage written for it. Both ran this way for ECO 1 on release
2.0, and neither has been run on release 3.0's, 4.0's or 4.1's database.

Known limits
------------

The block has 29,690 synthesized cells at the smallest legal search range
(``SEARCH_X`` = 3), against 28,888 in release 3.0 (synthesized for 120 MHz),
34,124 in release 2.1 and 41,739 in release 1.1. The first estimate was
31,000 cells. Release 4.1 adds 5 hold buffers in layout. The block is
signed off: the release build SO12 and its release run ended SIGNOFF PASS.
Three survivors of the mutant draw, which the check's bars allow, and a
weakness of the testbench at ``SEARCH_X`` = 3 are listed in
``signoff/pending``. The smallest margins on the kit's revision are setup
+0.053 ns into the lanes and hold +0.033 ns at the fast corner, on
``scan_in[2]`` into a macro pin register.
