A1: area by unit, and the two changes for release 2.0
=====================================================

Release 1.1 synthesizes to 41,739 cells at ``SEARCH_X`` = 3 (flat ``make
synth``), 35% over the first estimate of 31,000. To see where they are, we
synthesized the same RTL with every unit kept as a module of its own (``make
units``: the synthesis settings of ``make synth``, the units placed where they
stand and timed with the whole design). Keeping the units costs about 900
cells and 131 registers against the flat netlist, so the totals below differ a
little from those of ``make synth``. Cells leave out the ten macros.

.. list-table:: Standard cells by unit at SEARCH_X = 3
   :header-rows: 1

   * - Unit
     - 1.1 cells
     - 1.1 area (um2)
     - 1.1 registers
     - 1.1 share
     - 2.0 cells
     - 2.0 share
   * - ``puw_sad_lane``, all 35 lanes
     - 17,675
     - 236,552
     - 1,365
     - 41.4%
     - 11,635
     - 33.7%
   * - ``puw_min_tree``
     - 8,657
     - 114,015
     - 869
     - 20.3%
     - 7,371
     - 21.3%
   * - ``puw_unwrap``
     - 6,124
     - 107,897
     - 1,186
     - 14.4%
     - 5,992
     - 17.4%
   * - ``puw_match`` (without the lanes)
     - 3,179
     - 47,800
     - 415
     - 7.5%
     - 2,630
     - 7.6%
   * - ``puw_vote``
     - 2,209
     - 40,145
     - 451
     - 5.2%
     - 2,177
     - 6.3%
   * - ``puw_warp``
     - 1,073
     - 17,975
     - 178
     - 2.5%
     - 1,041
     - 3.0%
   * - ``puw_win_store``
     - 1,042
     - 30,959
     - 435
     - 2.4%
     - 1,042
     - 3.0%
   * - ``puw_f1_store``, ``puw_f1_in``, ``puw_f2_in``
     - 1,357
     - 26,258
     - 290
     - 3.2%
     - 1,304
     - 3.8%
   * - ``puw_ctrl``, ``puw_regs``, ``puw_out``, top
     - 1,332
     - 29,081
     - 377
     - 3.1%
     - 1,339
     - 3.9%
   * - total
     - 42,648
     - 650,684
     - 5,566
     - 100%
     - 34,531
     - 100%

The lanes, the matcher and the tree hold 29,511 cells, 69% of the block. A
lane is 505 cells, of which 39 are registers (the running sum and two result
banks of 13 bits). The rest is four 9-bit subtractors and a nine-input
13-bit sum, built for one cycle because each lane takes a whole column in
the second cycle of its slot, so this logic idles in the first. The tree is
mostly its 34 merge nodes, about 200 cells each, and its first two levels,
26 of the 34, see the 35 lane sums at once.

Changes
-------

Two changes follow from the table, each with its estimate before the trial:

- Lanes add two rows in each cycle of the slot (rows 0 and 1 in cycle A,
  rows 2 and 3 in cycle B). A lane then has two subtractors and a five-input
  sum, about 200 cells less, so about 7,000 over 35 lanes. The matcher
  presents the halves of the window column and of the first-frequency
  columns once for all lanes (160 multiplexers in place of 1,120 inside the
  lanes), and each lane reads 16 intensity bits from each side in a cycle,
  not 32.
- The tree reads each bank in two halves: groups 0 to 4 of four lanes in
  cycle A and groups 5 to 8 in cycle B, through one two-level stage of 20
  inputs in place of one of 35. That removes 7 of the 17 first-level and 4
  of the 9 second-level merges and adds 195 multiplexers, about 1,000 to
  2,000 cells. The record of the first synthesis had estimated about 4,000.

Neither changes the schedule. The group registers are loaded by the end of
the same slot as before, and the lanes' banks are written at the end of the
same cycle B. ``doc/spec.rst`` gives both cycle by cycle.

The unused ``slot_b_d`` input of ``puw_unwrap`` goes with this RTL change, as
``doc/design_review.rst`` planned. It removes no cell.

Trial synthesis
---------------

Flat ``make synth`` on the cell list, with every register kept and clock
gating inferred, as for release 1.1. Each change was tried alone on the 1.1
RTL and then both together.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Logic cells
     - Standard-cell area (um2)
     - Saved against 1.1
   * - 1.1 (commit 21eb3ea)
     - 41,739
     - 40,284
     - 626,995
     -
   * - lanes in two halves only
     - 35,197
     -
     - 567,758
     - 6,542
   * - tree in two halves only
     - 40,662
     -
     - 617,419
     - 1,077
   * - both (2.0)
     - 33,996
     - 32,701
     - 555,736
     - 7,743

Both save cells, so both are kept. Together they recover 7,743 cells (18.6%),
against the bar of 4,000, and leave the block 3,000 cells over 31,000. The
registers stay at 5,435. The synthesis estimate meets the clock with 0.02 ns
to spare on both netlists. On 2.0 its latest path runs from the slot phase
register through the half select into a lane's bank.

The tree's halves save less than the first estimate. In the unit tables
the tree falls from 8,657 to 7,371 cells (1,286), and the flat trial of the
tree change alone saves 1,077. Both figures include the half select in front
of the first level. We did not break them down further. Reading the levels
above the groups in halves as well would take perhaps three more merges out
(about 600 cells) but would change the tree's pipeline above the groups, so
it was not tried.

Search range
------------

With the new lanes and tree, trial synthesis at the other ranges gives:

.. list-table::
   :header-rows: 1

   * - ``SEARCH_X``
     - 1.1 cells (S1)
     - 2.0 cells
     - 2.0 standard-cell area (um2)
   * - 3
     - 41,744
     - 33,996
     - 555,736
   * - 4
     - 49,614
     - 39,470
     - 635,332
   * - 6
     - 66,188
     - 51,335
     - 811,826

``SEARCH_X`` = 3 is still the range nearest 31,000, so it stays.

Not done
--------

No per-unit figure was taken from a placed or routed layout. The per-unit
columns rest on one synthesis with the units kept apart and the flat counts
on ``make synth``.
