PW1: power of release 2.1 by group and unit
============================================

Release 2.1 draws 88.1 mW on the workload (sign-off's ``power`` check in
SO8, level ``puw_eco1``). That check runs the testbench's ``workload`` run
on the routed netlist for its whole length (2,593,570 ns, 311,203 clock
cycles at 120 MHz, the 48-row strip inside it), annotates every pin with the
toggle rate and high time it saw, and computes each instance's power at the
typical corner with the extracted parasitics. We read its per-instance table
(``power/instances.tsv``), its pin activity (``activity/activity.tcl``) and
the netlist and DEF it used, with no ``[power]`` settings, so the breakdown
below adds up to the sign-off figure exactly. The tables are in
``pw1-power-2.1-tables.rst``, written by ``scripts/power_breakdown.py``
(``make power-breakdown POWER_RUN=`` SO8's ``puw_eco1`` folder), which counts
the registers behind each gate by tracing their clock nets.

Groups follow sign-off's own split. The clock network is every cell between
a clock port and the register and macro clock pins (buffers, inverters and
clock gates). Cells that synthesis left without a hierarchical name (most of
the combinational logic and the clock buffers) are given the unit of the
registers and macro pins their outputs reach.

.. list-table:: Release 2.1 by group
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - macros
     - 37.74
     - 43%
   * - sequential (5,435 registers)
     - 26.20
     - 30%
   * - clock network (935 buffers, 30 gates, 120.8 mm of wire)
     - 11.12
     - 13%
   * - combinational
     - 13.06
     - 15%
   * - total
     - 88.13
     -

.. list-table:: Largest units (mW)
   :header-rows: 1

   * - Unit
     - Macros
     - Clock network
     - Registers
     - Logic
     - Total
   * - window store
     - 20.34
     - 1.30
     - 2.48
     - 0.98
     - 25.09
   * - vote
     - 9.58
     - 0.80
     - 2.39
     - 0.90
     - 13.68
   * - SAD lanes
     -
     - 2.53
     - 6.12
     - 4.36
     - 13.01
   * - unwrapper
     -
     - 1.90
     - 5.92
     - 2.11
     - 9.93
   * - first-frequency store
     - 7.82
     - 0.44
     - 0.53
     - 0.14
     - 8.93
   * - minimum tree
     -
     - 1.53
     - 3.71
     - 2.09
     - 7.32
   * - matcher outside the lanes
     -
     - 0.75
     - 1.91
     - 0.38
     - 3.04

What the activity shows
-----------------------

Registers. Only 165 of 5,435 registers sit behind a clock gate: synthesis
inferred 30 gates in the two stream inputs and the register file, and none
elsewhere. Every other register sees all 240 million clock edges a second,
although its output changes on 0.1% (minimum tree) to 7.5% (unwrapper) of
them. A scan flip-flop's clock pin alone costs about 4.5 uW at 120 MHz, so the
registers' 26.2 mW is almost all clock pin power, and the leaf buffers that
drive those pins add most of the clock network's 11.1 mW. By the schedule,
the lanes add only in the rows that are matched (one row in four), write a
result bank once every eight columns of such a row, and the minimum tree
loads its groups, levels and vector store in four slots of every eight
columns of such a row. The pipeline registers of the warp, unwrapper and vote
load once per slot, at the end of cycle B.

Macros. The window store's port B reads all six macros for each try (enable
duty 0.541, of which 0.494 are first tries and the rest retries, 9.5% of the
first tries), 14.0 mW by the macro's
read energy of 36 pJ. The warp uses 20 of the 180 bits it gets: the
intensity and phase of one row slot, which lie in two macros (three for slots
4 and 7). The pin registers of all six macros and a 180-bit copy of the word
load every slot for the same 20 bits. Port A of the window store and both
ports of the first-frequency store enable a macro only when its word is
written or read. The vote macro runs both ports in both cycles of every slot
(9.6 mW): the candidate word and the output word are each read and written
once per slot, as its schedule requires. Two neighbouring output distances
share a word, so each output word is read twice and written twice. Halving
that would save about 2 mW at the cost of a buffer of pending distances.

Idle buses. The matcher presents the upper or lower half of each column to
the lanes by the slot phase, in every slot, including the three rows in four
that match nothing. The 160 bits of column halves therefore change every
cycle although the columns themselves are held, and the lanes' subtractors
and adders (4.36 mW) switch with them. The minimum tree's leaves choose the
upper or lower half of the banks by the same phase, so its first two merge
levels (2.09 mW) switch every cycle as well, where a bank is read only once
every eight columns of a matched row.

Clock tree. 935 buffers and inverters (639 of them ``buf_4``) and 120.8 mm of
routed clock wire, almost all free running. With so few gates the tree has
nothing to stop.
