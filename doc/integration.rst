Integration notes
=================

The depth processor carries one Rembang-PUW. This page is for the chip team
that places it: what the hand-off contains, how the block is clocked, reset,
powered and tested, and what the chip must provide around it. The ports and
registers are in :doc:`interface`, and the floorplan and clocking in
:doc:`spec`. Figures come from the release build SO8 of release 2.1
(``runs/so8-release-2.1.rst``) unless they name another run.

Release 2.1 changes one output rule: ``depth_conf[4:0]`` now reads 0 when
the chosen try failed (``depth_conf[7]`` at 0), as it already did below
AMP_MIN. A point-cloud filter that keeps points by bits 4:0 alone therefore
drops every failed pixel. The distance, bits 7:5, every other output, the
registers and the ports are as in release 2.0. The change was made by an ECO
on 2.0's routed layout (``runs/e1-eco1.rst``), so the outline, pins,
placement and clock tree are 2.0's, and 47 cells near the vote logic were
exchanged. The LEF of 2.1 equals 2.0's byte for byte. The GDS, netlist,
SPEF and timing models are new. No value of 2.1's timing models differs from
2.0's by more than 0.0006 in the models' units (ns and pF), as written from
the same commit's two databases. Release 2.0 had a smaller outline than 1.x, so
its views replaced those of 1.1 as a whole.

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` writes the views of one build into
``build/handoff``, from that build's routed database, with a ``MANIFEST.rst``
that gives each file's corner, size and SHA-256, and the commit and run that
made them. Release 2.1's views came from ECO 1's database in the build SO8.
``make handoff-readback`` then reads every view back with open tools only, as
SO8 did (``runs/so8-release-2.1.rst``).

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
sign-off measures it, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``clk`` registers
     - 1.946 ns
     - 0.881 ns
   * - ``hclk`` registers
     - 2.006 ns
     - 0.845 ns
   * - SRAM clock pins, lead on the ``clk`` registers (flow report)
     - 0.888 to 0.942 ns
     - 0.369 to 0.384 ns

So an input budget of 3.3 ns on ``f2_*`` means that the data may arrive 3.3 ns
after the block's registers are clocked, which at the slow corner is
3.3 + 1.946 = 5.246 ns after the edge at the ``clk`` pin. The Liberty models
already contain this insertion delay, so a chip that times the block by its
models needs no adjustment. A chip that budgets from the SDC files alone must
add the table's arrival to each input delay and subtract it from each output
delay at that corner.

Outline and keep-out
--------------------

The block is 2566.08 x 1712.34 um (release 1.1: 2609.76 x 1738.80 um). Its
southwest corner belongs to the chip's calibration fuse bank. The fuse
keep-out is the corner's quarter of the width by a third of the height, from
(0, 0) to (641.52, 570.78) um. The block has no cells there and no shapes on
Metal1 to Metal4, and its abstract leaves the corner open on those layers up
to (641.76, 574.56) um, the site grid's rounding of the keep-out with room
for the cells' rails. On Metal1 the opening ends at 574.34 um, because the
filler cells of the row above reach 0.22 um below it with their rails.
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
0.11% of the supply when it is fed at all of its TopMetal1 pins (SO8), so the
chip's grid, bumps and package may take up to 2.9% of the 3% limit. Power on
the sustained workload is 88 mW at the typical corner.

What the chip provides
----------------------

- Two clock networks, one to ``clk`` (120 MHz) and one to ``hclk`` (60 MHz),
  asynchronous to each other in normal operation. In scan test both come
  from one tester source at 25 MHz. The shift mode times the paths between
  the two trees (the synchronizers' first stages) as if both pins were
  clocked together. In SO8 every hold path of the shift mode keeps at least
  0.046 ns of slack at the fast corner.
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
  on 1.1's layout (``runs/so4-release.rst``). The deck was not run on 2.0.
- A reading of the kit's extra DRC rules on the merged layout. In their
  deep (hierarchical) mode they report four markers of M2.c1 (Metal2 endcap
  enclosure of Via1) in the SRAM's row-decoder cell ``RM_IHPSG13_2P_ROWDEC7``,
  at (9.51, 5.14) and (9.99, 5.14) um in that cell, which the macro places
  twice, so 40 places over the ten macros. They appear wherever the unchanged
  macro is placed as an instance, also alone in an otherwise empty top cell,
  but not on the macro's own layout and not in the deck's flat mode, and our
  layout does not touch them. No waiver is written (``runs/so7-release.rst``).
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
reaches the registers directly and the SRAMs are idle. There are eight
chains from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 hold the 5,336
``clk`` flops (762 or 763 each) and chain 7 the 99 ``hclk`` flops, so no
chain crosses between the two clock trees. There are no lockup latches.

Later changes
-------------

A later change of the function can be made as an ECO on this build's routed
database. ``flow/eco_cone.tcl`` takes the netlist that synthesis makes from
the changed RTL and the names of the changed registers (``ECO_NETLIST`` and
``ECO_REGISTERS``) and writes those registers' input cones. ``flow/eco.tcl``
then exchanges the cones in a copy of the routed database (``5_route.odb``),
places the new cells and routes their nets with every other wire held, before
the flow's final stage. Both ran this way for ECO 1 on release 2.0, and
neither has been run on release 3.0's database.

Known limits
------------

The block has 33,996 synthesized cells at the smallest legal search range
(``SEARCH_X`` = 3), against 41,739 in release 1.1, and release 2.1 exchanged
47 of them. The first estimate was 31,000 cells. The mutant check of the
testbench is open on both levels (``signoff/pending``), so the block is not
signed off.
