E1: ECO 1 on release 2.0's routed database
==========================================

ECO 1 makes release 2.1: the confidence's bits 4:0 read 0 when the chosen try
failed. The stage (``make eco-route eco-final``, ``flow/eco_cone.tcl`` and
``flow/eco.tcl``) starts from the routed database ``5_route.odb`` that make
rebuilds for release 2.0, takes the input cones of the five
``u_vote.count_level_q`` registers from the resynthesized patched RTL, and
ends with fill and the flow's final stage to GDS. The figures below are those
of the release build SO8 (``so8-release-2.1.rst``), whose ECO database is the
same as that of our working build byte for byte. The edit itself runs in
15 s and the final stage in 27 s.

Plan against run
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (``doc/spec.rst``)
     - Run
   * - cells added
     - at most 47 (goal)
     - 47 (sign-off's ``cells_added``)
   * - cells removed
     - 47
     - 47 (``cells_removed``)
   * - cells resized
     - 0
     - 0 (``cells_resized``)
   * - cells moved
     - 0 (goal)
     - 0 (``cells_moved``)
   * - nets rerouted
     - at most 132 (goal): 47 new, 47 removed, at most 38 that stay
     - 130 (``nets_rerouted``): 47 new, 47 removed, 36 that stay
   * - where the new cells went
     - the area of the old cone, x = 1987 to 2104 um, y = 703 to 764 um
     - centres at x = 1919 to 2079 um, y = 713 to 777 um, on average 3.0 um and at
       most 11.1 um from their targets

The 36 nets that stay and are rerouted are the 30 register outputs and 4
slot-B tree nets that lost loads to the old cone, ``own_q[22]`` (the passed
flag, which the level now reads) and one more tree net. The cone's three
slot-B inputs went to the tree nets ``net8082`` (true polarity) and
``net12126`` and ``net12127`` (inverted), each within the fanout limit. The new
cone spreads further west than the old one, because its targets are the mean
positions of what each gate connects to, and the AMP_MIN registers lie west
of the level registers. Every other wire near the edit (5,412 nets) is held
while the router works, so that none of them moves.

The frozen check of SO8:

.. code-block:: text

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass placement: 0 changes
   pass clock_tree: 0 changes
   pass layer/TopMetal1: 0 changes
   pass listed: 0 frozen.except names that match no change
   note: placement: frozen.except allows 47 changes
   figures: cells_added 47, cells_removed 47, cells_resized 0, cells_moved 0, nets_rerouted 130

Timing before and after
-----------------------

Sign-off's figures of the whole block, SO7 (2.0) against SO8's two levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - SO7, 2.0
     - SO8, 2.0 rebuilt
     - SO8, 2.1 (ECO)
   * - setup, func, slow / fast (ns)
     - +0.851 / +2.954
     - +0.851 / +2.954
     - +0.851 / +2.954
   * - hold, func, slow / fast (ns)
     - +0.250 / +0.046
     - +0.250 / +0.046
     - +0.250 / +0.046
   * - setup, shift, slow / fast (ns)
     - +17.083 / +20.541
     - +17.083 / +20.541
     - +17.069 / +20.537

The functional mode's worst paths lie elsewhere, and the ECO leaves their
slack as it was. The shift mode's worst setup slack fell by 14 ps at the
slow corner (17.083 to 17.069 ns), still 17 ns above its limit; we did not
trace that path. Into the five changed registers alone (``make eco-paths``
on our working build, whose DEF and SPEF equal SO8's, with the extracted
parasitics of each layout and the functional constraints):

.. code-block:: text

   slow base: setup slack 4.538 ns, u_ctrl.slot_b_q$_DFF_PP0_/Q to u_vote.count_level_q[1]$_DFFE_PP0P_/D
   slow base: hold slack 0.689 ns, u_vote.own_q[31]$_DFFE_PP0P_/Q to u_vote.count_level_q[4]$_DFFE_PP0P_/D
   fast base: setup slack 6.571 ns, u_ctrl.slot_b_q$_DFF_PP0_/Q to u_vote.count_level_q[1]$_DFFE_PP0P_/D
   fast base: hold slack 0.251 ns, u_vote.own_q[31]$_DFFE_PP0P_/Q to u_vote.count_level_q[4]$_DFFE_PP0P_/D
   slow eco1: setup slack 4.464 ns, u_vote.window_pixel_q[18]$_DFFE_PP0P_/Q to u_vote.count_level_q[1]$_DFFE_PP0P_/D
   slow eco1: hold slack 0.710 ns, u_vote.own_q[27]$_DFFE_PP0P_/Q to u_vote.count_level_q[0]$_DFFE_PP0P_/D
   fast eco1: setup slack 6.594 ns, u_vote.window_pixel_q[18]$_DFFE_PP0P_/Q to u_vote.count_level_q[1]$_DFFE_PP0P_/D
   fast eco1: hold slack 0.259 ns, u_vote.own_q[27]$_DFFE_PP0P_/Q to u_vote.count_level_q[0]$_DFFE_PP0P_/D

The worst setup path into the level registers now starts at the frame tag
(``window_pixel_q[18]``), which selects the AMP_MIN bank, and keeps 4.46 ns.
Hold keeps 0.26 ns at the fast corner, so no hold buffer was needed.

What failed on the way
----------------------

Four runs of the stage on our working build came before the committed one.

1. Cells at their targets, legalized by the detailed placer, and the stock
   detailed route. The router moved six nets that the edit did not touch
   (four signal nets and two clock leaf nets, ``clknet_leaf_523_clk`` and
   ``clknet_leaf_537_clk``) by short jogs, to make way for the new wires, so
   the frozen check counted 136 rerouted nets against the goal of 132. The
   clock tree's cells, places and sinks were unchanged. Marking every other
   net dont-touch changed nothing: 136 again.
2. Every other wire near the edit held as fixed special shapes while the
   router works, and put back afterwards. Nothing else moved, but the
   router then found no way into five pins of the new cells, because held
   Metal2 wires ran over them (for example ``net12072`` over the B pin of a
   ``nand2``). Placing each new cell on the site of a removed one left five
   pins shut in as well.
3. Placement of our own: for each new cell, the free sites nearest its
   target, taken only where every signal pin has a Metal2 track over it that
   is clear of held wires, with room for a via's pad and its spacing. All 47
   cells were placed so, the detailed placer moved none of them, and the
   router finished with no violation and moved no other net: 130 rerouted.
4. A partial sign-off of that layout (slack, electrical, frozen, routing,
   DRC, LVS, equivalence, crossings and more) passed everything but one
   fanout: ``rebuffer12157/Y`` drove 10 pins against the limit of 8. Two
   cone inputs of the same polarity had each chosen the same slot-B tree net,
   each counted alone. The stage now counts the loads already given to a
   net, and the two inputs went to ``net12126`` and ``net12127``.

Not run on the ECO: the kit's extra DRC rules and its density deck, as for
2.0 (``so7-release.rst``).
