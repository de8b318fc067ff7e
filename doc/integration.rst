Integration notes
=================

The depth processor carries one Rembang-PUW. This page is for the chip team
that places it: what the hand-off contains, how the block is clocked, reset,
powered and tested, and what it expects from its neighbours. The ports and
registers are in :doc:`interface`, and the floorplan and clocking in
:doc:`spec`.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed
layout.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``puw.gds``
     - the block's layout, with the kit's SRAMs merged
   * - ``puw.lef``
     - the abstract: pins, and obstructions on every layer the block uses,
       with the fuse keep-out left open on Metal1 to Metal4
   * - ``puw_slow.lib``, ``puw_fast.lib``
     - timing models at 1.08 V, 125 C and 1.32 V, -40 C, from the routed
       layout with its extracted parasitics
   * - ``puw.v``, ``puw.spef``
     - the routed netlist and its parasitics (the flow's extraction)
   * - ``func.sdc``, ``func_test_off.sdc``, ``shift.sdc``
     - the block's constraints for the functional and the scan shift mode
   * - ``cell_list.tcl``
     - the script that derives the approved cell list from the installed
       Liberty and checks a netlist against it

The timing models are written from constraints without the ports' driving
cell, so the chip's own drivers count once. Each corner is written in a
session of its own.

Outline and keep-out
--------------------

The block is 2609.76 x 1738.80 um. Its southwest corner, from (0, 0) to
(652.80, 582.12) um, belongs to the chip's calibration fuse bank: the block
has no cells there and no shapes on Metal1 to Metal4, and its abstract leaves
that corner open on those layers. The block's grid crosses the corner on
Metal5 and TopMetal1, so the fuse bank must route below Metal5 there.

Pins sit on the edges that face their neighbours: the second-frequency
stream and ``clk`` on the west edge (the receiver abuts), the frame store,
the AHB-Lite port and ``irq`` on the north edge, the depth output on the east
edge, and the test ports on the south edge east of the keep-out.

Power
-----

Signals use Metal1 to Metal5. The block's supply pins (VDD, VSS) are
TopMetal1 stripes across the whole block; the chip connects them from
TopMetal2, which the block leaves free. The static drop inside the block is
0.09% of the supply when it is fed at all of its TopMetal1 pins (SO3), so
nearly all of the 3% budget is left for the chip's grid.

Clocks and resets
-----------------

``clk`` (120 MHz) and ``hclk`` (60 MHz) are asynchronous in normal operation.
Inside, the macros are clocked about 1 ns ahead of the registers, and the
mean clock arrival at the registers is about 2.1 ns after the port at the
slow corner; the port budgets count from that mean arrival, so the timing
models already include it.

``rst_n`` may be asserted at any time and is released inside through a
synchronizer. ``hresetn`` must be released in step with ``hclk``, as
AHB-Lite asks; the register file uses it directly. After every core reset
software must set APPLY again (STATUS.CORE_RESET and ``irq`` tell it so).

Both pixel streams carry a frame parity bit with their sof (``f2_fid``,
``f1_fid``). The receiver and the frame store must give the two subframes of
one frame the same parity, so that the block can pair them again after a
core reset.

Scan
----

Scan shift runs at 25 MHz with ``test_mode`` at 1, from one tester source for
both clocks. There are eight chains from ``scan_in[i]`` to ``scan_out[i]``:
chains 0 to 6 hold the 5,336 ``clk`` flops (762 or 763 each) and chain 7 the
99 ``hclk`` flops, so no chain crosses between the two clock trees, which the
chip feeds through separate networks. The SRAMs are idle while ``test_mode``
is high. There are no lockup latches.

Known limits
------------

The block has 41,739 synthesized cells at the smallest legal search range
(``SEARCH_X`` = 3). The first estimate was 31,000 cells, and trial synthesis
put the planned size at about 42,000.
The mutant check of the testbench is open (``signoff/pending``), so the block
is not signed off.
