Integration notes
=================

The depth processor carries one Rembang-PUW. This page is for the chip team
that places it: what the hand-off contains, how the block is clocked, reset,
powered and tested, and what the chip must provide around it. The ports and
registers are in :doc:`interface`, and the floorplan and clocking in
:doc:`spec`.

Release 5.0 released the block at two levels built from one RTL: the product
``puw`` for a 320x240 sensor at 144 MHz, and for the first time its
derivative ``puw_vga`` for a 640x480 sensor at 120 MHz, with ten 1024x32
macros (section "Derivative puw_vga" of :doc:`spec`). Both levels have the
same ports, register map, modes and port budgets in nanoseconds. The
sections Hand-off views, What the chip provides, Software sequence, Scan and
Later changes therefore hold for both levels, and the derivative's own
figures for them are in its section. The sections Port budgets, Clock
grades, Outline and keep-out, Power and Known limits describe the product.
Their figures come from the release build SO12 of release 4.1
(``runs/so12-release-4.1.rst``) unless they name another run, and the
product's figures in 5.0 and 5.1 follow below. The section Derivative puw_vga at the
end of this page gives the derivative's outline, pins, macros, supplies,
clocks and power.

In release 5.0 the product keeps 4.1's function, ports, register map,
outline, pin places and port budgets, and is laid out anew from the
parameterized RTL (build SO17, ``runs/so17-release-5.0.rst``). Its RTL
gates the first-frequency input buffer and the frame count with wrapped
clock gates, where 4.1's synthesis inferred them, and is proved equal to
4.1's netlist.

Release 5.1 repairs the register file's event handshake: an event that the
core raises after a W1C of its STATUS bit has completed sets the bit again
(:doc:`interface`, Registers), where 5.0 could lose it about 50 ns after
the event before it reached STATUS. The rest of the RTL is 5.0's, which
``make equiv-release`` proves equal to 4.1's netlist with 5.0's register
file in place of the repaired one. Both levels are laid out anew (build
SO19, ``runs/so19-release-5.1.rst``), with each input port's buffer next to
its pin. Ports, register map, outline, pin places and port budgets are
unchanged. The chip takes 5.1's views, whose figures differ from 4.1's as
follows.

.. list-table:: ``puw`` in releases 5.0 and 5.1 against 4.1
   :header-rows: 1

   * - Figure
     - 4.1 (SO12)
     - 5.0 (SO17)
     - 5.1 (SO19)
   * - setup, ``func``, slow and fast
     - +0.053 ns, +1.624 ns
     - +0.179 ns, +1.648 ns
     - +0.306 ns, +1.579 ns
   * - hold, ``func`` and ``shift``, fast
     - +0.033 ns
     - +0.034 ns
     - +0.057 ns, +0.053 ns
   * - 120 MHz grade (3.0's constraints), setup and hold
     - +1.401 ns, +0.033 ns
     - +1.527 ns, +0.034 ns
     - +1.654 ns, +0.053 ns
   * - mean ``clk`` register arrival, slow and fast (flow report)
     - 2.474 ns, 1.065 ns (sign-off)
     - 2.384 ns, 1.064 ns
     - 2.320 ns, 1.012 ns
   * - mean ``hclk`` register arrival, slow and fast (flow report)
     - 2.575 ns, 1.087 ns (sign-off)
     - 2.557 ns, 1.091 ns
     - 2.509 ns, 1.066 ns
   * - macro clock lead, slow and fast
     - 1.255 to 1.320 ns, 0.468 to 0.516 ns
     - 1.242 to 1.294 ns, 0.472 to 0.511 ns
     - 1.175 to 1.213 ns, 0.476 to 0.492 ns
   * - power on the workload
     - 66.9 mW
     - 66.5 mW
     - 65.6 mW
   * - static IR drop
     - 0.115%
     - 0.094%
     - 0.099%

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
kit's current library takes 4.1's views. The product's sections hold for
both releases unless they name one.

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
the same for the derivative, whose views differ as its section says.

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

- Two clock networks, one to ``clk`` (144 MHz, or 120 MHz for that grade
  and for the derivative) and one to ``hclk`` (60 MHz),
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
  on 1.1's layout (``runs/so4-release.rst``). The deck was not run on 2.0,
  3.0 or the derivative.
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

1. Read STATUS. CORE_RESET is set after a core reset alone of a configured
   core. Write it back to clear it.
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
chains from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 hold the 5,349
``clk`` flops (764 or 765 each, SO19) and chain 7 the 99 ``hclk`` flops, so no
chain crosses between the two clock trees. There are no lockup latches.

Later changes
-------------

Release 4.1 is itself an ECO on 4.0's routed database: ``flow/eco_timing.tcl``
resizes cells and adds hold buffers on the kit's revision, with every other
cell locked, and routes only the changed nets (``make eco-route eco-final``).
A later timing change runs the same way. Both levels of release 5.1 pass
through this stage, which changed no cell in SO19.

A later change of the function can be made as an ECO on this build's routed
database. ``flow/eco_cone.tcl`` takes the netlist that synthesis makes from
the changed RTL and the names of the changed registers (``ECO_NETLIST`` and
``ECO_REGISTERS``) and writes those registers' input cones. ``flow/eco.tcl``
then exchanges the cones in a copy of the routed database (``5_route.odb``),
places the new cells and routes their nets with every other wire held, before
the flow's final stage. The two scripts stay as the block's ECO stage for
the next functional ECO, which would run on the routed database of the
release that it changes, with a make stage written for it. Both ran this way for ECO 1 on release
2.0, at commit 34ee5bd, whose ``make signoff`` runs them, and neither has
been run on a later release's database. No build or CI step at the head
runs them.

Known limits
------------

The block has 29,155 synthesized cells in release 5.1 at the smallest legal
search range (``SEARCH_X`` = 3), against 29,135 in release 5.0, 29,690 in
release 4.1, 28,888 in release 3.0 (synthesized for 120 MHz), 34,124 in
release 2.1 and 41,739 in release 1.1. The first estimate was 31,000 cells.
The block is signed off: the release build SO19 and its release run ended
SIGNOFF PASS. Four survivors of the mutant draw, three of them in control
logic, which the check's bars allow, and a weakness of the testbench at
``SEARCH_X`` = 3 are listed in ``signoff/pending``. The smallest margins in
SO19 are setup +0.306 ns at the slow corner, from the core's reset
synchronizer into the minimum tree's runner store, and hold +0.053 ns at
the fast corner in the shift mode, on ``rst_n`` into the reset
synchronizer.

Derivative puw_vga
------------------

``puw_vga`` is the block for a 640x480 sensor, built from the product's RTL
with the frame size as a parameter. It runs ``clk`` at 120 MHz, where one
depth pixel every two cycles carries the sensor's 60 Mpixel/s burst, and its
ten SRAMs are ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` macros of 685.49 x
385.37 um. The ports, register map, modes, clock names and cell list are the
product's, and :doc:`interface` gives the few figures that follow the frame
size. Its figures on this page come from release 5.1's build SO19
(``runs/so19-release-5.1.rst``) unless they name another run.

Outline and fuse keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~

The block is 3183.84 x 2124.36 um, fixed at the derivative's RTL freeze. As
at the product, the southwest corner belongs to the chip's calibration fuse
bank. The keep-out is a quarter of the width by a third of the height, from
(0, 0) to (795.96, 708.12) um. The floorplan rounds it out to whole sites
and rows, with room for the rails of the row above, so the block has no
cells and no shapes on Metal1 to Metal4 up to (796.32, 710.64) um, and its
abstract leaves the corner open on those layers up to the same point. On
Metal1 the opening ends at 710.42 um, because the filler cells of the row
above reach 0.22 um below it with their rails. The abstract opens only
Metal1 to Metal4 there, and the block's TopMetal1 stripes cross the corner,
so the fuse bank must route below Metal5.

Macro rows
~~~~~~~~~~

Four rows of the taller 1024x32 macro would leave too little height for the
logic between them, so the derivative places its ten macros in three rows.
No macro is rotated, and each has its signal pins on Metal2 along one long
edge, which faces the logic. ``flow/macros_puw_vga.tcl`` computes the places
from the outline.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Lower-left corners (um)
     - Orientation
   * - N1, at the top of the core
     - window macros 3, 4 and 5 (phase), then the vote macro
     - (7.68, 1731.24), (835.20, 1731.24), (1662.72, 1731.24),
       (2490.24, 1731.24)
     - R0, pins facing south
   * - N2, below the north channel
     - window macros 0, 1 and 2 (intensity)
     - (7.68, 1224.72), (835.20, 1224.72), (1662.72, 1224.72)
     - R0, pins facing south
   * - S1, at the bottom of the core east of the keep-out
     - first-frequency macros F0, F1 and F2
     - (878.40, 7.56), (1684.32, 7.56), (2490.24, 7.56)
     - MX (mirrored, FS in DEF), pins facing north

The instances are ``u_puw.u_win_store.g_ram[i].u_ram.g_macro.u_macro`` for
window macro i, ``u_puw.u_f1_store.g_ram[i].u_ram.g_macro.u_macro`` for
F0 to F2 and ``u_puw.u_vote.u_ram.g_macro.u_macro``. The columns of N1 and
N2 line up, so the gaps between them, 142.03 um each, run straight through
both rows. Between N2 and N1 lies the north channel, 121.15 um high, which
holds N1's pin registers and write drivers. N2 leaves its east column open
under the vote macro. The main band between S1 and N2 is about 832 um high
and holds the logic, from west to east the input and control, the SAD
lanes, the tree, warp and unwrapper, and the vote and output. The gaps in
S1 are 120.43 um wide, and F0 stands about 82 um east of the keep-out.
Every macro has a 40 um halo without cells.

Pins
~~~~

The pins sit on the edges that face their neighbours, as at the product.
The layout scripts (``flow/pins.tcl``) derive each group's span from the
outline and the macro rows, and the pin placer puts each pin on a place
inside its span. Pins on the west and east edges are on Metal3 at places
0.84 um apart, and pins on the north and south edges on Metal4 at places
0.96 um apart. The derivative has no table of fixed pin places, as the
product has, so a pin can move inside its span from one build to the next.
The abstract of the release gives each pin's place.

.. list-table::
   :header-rows: 1

   * - Edge and span
     - Ports
     - Pins
     - Layer
     - Budget
   * - west, y from 956.42 to 976.42 um, the middle of the main band at
       the root of the clock tree
     - ``clk``
     - 1
     - Metal3
     -
   * - west, y from 748.12 to 1184.72 um, the main band above the keep-out
     - ``rst_n``, ``f2_*``
     - 28
     - Metal3
     - 3.3 ns (``rst_n`` within one ``clk`` period)
   * - east, y from 432.93 to 1184.72 um, the main band
     - ``depth_*``
     - 28
     - Metal3
     - 3.8 ns
   * - north, x from 703.17 to 825.20 um, N1's west gap
     - ``f1_*``
     - 27
     - Metal4
     - 4.2 ns
   * - north, x from 2358.21 to 2480.24 um, N1's east gap beside the
       register file
     - ``hclk``, ``hresetn``, the other ``h*`` ports, ``irq``
     - 89
     - Metal4
     - 7.5 ns on ``hclk``
   * - south, x from 1573.89 to 1674.32 um, between F0 and F1
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - Metal4
     - 40% of the clock's period (3.333 ns, or 6.667 ns on ``hclk`` for
       chain 7)

In the scan shift mode every port has 16 ns, 40% of the shift period. The
north spans keep 10 um of clearance at each macro, and so does the south
span at F0 and F1. The bus pins all sit in N1's east gap because the
register file is placed there. In run V3 two ``hwdata`` pins in the middle
gap had their input buffers at the register file, and their Metal5 wires
across window macro 5 broke the antenna rule (V4 moved them).

Supplies
~~~~~~~~

The grid is the product's. The block's supply pins ``VDD`` and ``VSS`` are
TopMetal1 stripes, 2.2 um wide, that run north to south over the whole
height of the block. ``VDD`` and ``VSS`` alternate every 37.8 um, so each
net has 42 stripes at a pitch of 75.6 um. The chip connects them from
TopMetal2, which the block leaves free. Inside the block, the rows' Metal1
rails connect to the TopMetal1 stripes, and Metal5 straps of both nets every
40 um over each macro connect its Metal4 supply pins to them. The macros'
``VDD!`` and ``VDDARRAY!`` pins are both joined to ``VDD`` inside, so the
block has one supply pair.

The static drop inside the block is 0.079% of the supply (0.95 mV),
computed as at the product, so the chip's grid, bumps and package may take
up to 2.9% of the 3% limit.

Clocks and modes
~~~~~~~~~~~~~~~~

``clk`` runs at 120 MHz (8.333 ns) and ``hclk`` at 60 MHz, asynchronous to
``clk``, in the functional mode. In scan shift both come from one tester
source at 25 MHz, as at the product. ``constraints/puw_vga_clocks.sdc``
creates ``clk`` with 0.25 ns of setup uncertainty, and the rest of the
constraints are the product's files, which take their bounds from that
period.

The crossings are those of the product. Every path into a synchronizer's
first stage, from the register file's holding set into the ``clk`` domain,
and from ``rst_n`` is bounded to one ``clk`` period, 8.333 ns, without clock
latency, and is not checked for hold in the functional mode. In the shift
mode the paths between the two trees, into the synchronizers and from the
holding set, are timed for setup and hold as if both clock pins were driven
together. The flow repairs those paths for hold, and the ECO stage closes
the derivative as it closes the product (section "Release 5.0: closing both
levels" of :doc:`spec`). In the first full pass (SO14) the event request
into its synchronizer had only +0.003 ns of hold at the fast corner, and in
release 5.0's SO17 every such path had more than +0.1 ns. A chip that skews the two clock pins further in
test must keep the capture pulses of the two clocks apart.

The macro clock pins lead the ``clk`` registers, as at the product. In SO19
the lead is 1.149 to 1.185 ns at the slow corner and 0.473 to 0.491 ns at
the fast corner, inside the window of 0.90 to 1.50 ns at the slow corner
that the flow checks.

Port budgets and register arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are the product's in nanoseconds (see the pin table above), and
our constraints count them from the mean clock arrival at the block's
registers, as at the product. The hand-off SDC files write them against the
clock ports with ideal clocks. The mean register arrival after the clock
port, as the flow's final report of SO19 measures it, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``clk`` registers
     - 2.209 ns
     - 0.975 ns
   * - ``hclk`` registers
     - 2.444 ns
     - 1.042 ns

So an input budget of 3.3 ns on ``f2_*`` lets the data arrive
3.3 + 2.209 = 5.509 ns after the edge at the ``clk`` pin at the slow corner.
At 120 MHz the block keeps 8.333 - 3.8 = 4.533 ns for each path behind the
depth outputs. A chip that times the block by its Liberty models needs no
adjustment, because the models contain the insertion delay. A chip that
budgets from the SDC files alone must add the table's arrival to each input
delay and subtract it from each output delay at that corner.

Timing in SO19
~~~~~~~~~~~~~~

.. list-table:: Worst slack with sign-off's extraction, SO19
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - functional, slow
     - +0.628 ns
     - +0.287 ns
   * - functional, typical
     - +2.155 ns
     - +0.122 ns
   * - functional, fast
     - +2.719 ns
     - +0.039 ns
   * - scan shift, slow
     - +16.499 ns
     - +0.287 ns
   * - scan shift, fast
     - +20.277 ns
     - +0.039 ns

No endpoint fails. The retry decision closes in one cycle with +1.910 ns at
the slow corner, and the layout has 404 hold buffers (2,974 um2).

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The derivative draws 65.9 mW on its workload at 120 MHz (SO19): 38.1 mW in
the ten SRAMs, 8.5 mW in the clock network, 13.6 mW in the registers and
5.7 mW in the logic. Sign-off computes it as at the
product, at the typical corner (1.20 V, 25 C) from the routed netlist and
its extracted parasitics. The derivative's workload run is a strip of 144
rows at full rate, since whole frames take too long for the bench. Against
the product at 144 MHz, the SRAMs take more and the clock network, registers
and logic less.

Views and timing models
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff LEVEL=puw_vga HANDOFF_RUN=NAME`` writes the views of the
table in Hand-off views into ``build/puw_vga/handoff``, with ``puw_vga`` in
place of ``puw`` in every file name (``puw_vga.gds``, ``puw_vga.lef``,
``puw_vga_slow.lib``, ``puw_vga_fast.lib``, ``puw_vga.v``,
``puw_vga.spef``, ``puw_vga_func.sdc`` and ``puw_vga_shift.sdc``), beside
``cell_list.tcl`` and the manifest. Both levels now take their views from
the ECO stage's routed database, which is the layout that each level signs
off. ``make handoff-readback LEVEL=puw_vga`` reads them back, and it passed
on release 5.1's views. The timing
models read the 1024x32 macro's views at 1.08 V, 125 C and at 1.32 V,
-55 C, and ``puw_vga_func.sdc`` starts with the derivative's 8.333 ns clock.

The timing models are written as at the product. Each corner is written in
a session of its own, from the routed layout with its extracted parasitics
and the flow's functional constraints without the ports' driving cell, so
the chip's own drivers count once and the fast model carries only
fast-corner delays. The models time the functional mode with ``test_mode``
at 0. They leave out the scan shift mode, which only ``puw_vga_shift.sdc``
describes, and the typical corner, at which sign-off computes power.

Test and known limits
~~~~~~~~~~~~~~~~~~~~~

Scan is the product's with longer chains. Chains 0 to 6 hold 840 or 841
``clk`` flops each and chain 7 the 99 ``hclk`` flops (SO19). The kit's
extra DRC rules on release 5.1's GDS (SO19) find six M2.c1 markers in the 1024x32 macro's
row-decoder cell ``RM_IHPSG13_2P_ROWDEC8``, at the same two places in the
cell as at the product, so 40 places over the ten macros, and nothing in
our own logic or wiring. No waiver is written.

The derivative has 30,945 synthesized cells (SO19). In release 5.1 it
passes every sign-off check but the testbench's mutant bar, which catches 23
of 30 mutants against 26, so it is not signed off. The miss stands in
``signoff/pending`` with the reason that each of the seven survivors changes
no output and the four attempts made on them.
