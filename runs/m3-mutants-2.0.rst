M3: the mutant check on release 2.0's RTL
=========================================

The RTL change of release 2.0 (commit d46b437) moves the lines that the
mutant draw is taken from, so the check ran again on the new draw
(``signoff run signoff/puw.toml --only lock,design,bench,coverage,mutants``,
the locked testbench unchanged). Bench and coverage pass. The check stays
open:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 287 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - 1.1 (SO5)
     - 2.0 (M3)
   * - all, 30 mutants
     - 25 caught (bar 26)
     - 25 caught (bar 26)
   * - control logic, 20 mutants
     - 18 caught (bar 14)
     - 17 caught (bar 14)

The five survivors of the whole draw are the five of release 1.1 (0, 21, 22,
29, and 27, which was 26 before three lines of ``puw_unwrap.sv`` went with its
unused port), with the causes given in ``m1-mutant-survivors.rst``. In the
control draw 91 and 101 survive as before, mutant 107 was proved to change no
output, and one survivor is new:

.. code-block:: text

   survivor 103 (control): rtl/puw_sad_lane.sv:53: 'second && last' stuck at 1,
   in the logic of u_match.g_row[0].g_column[2].u_lane.banks

With the condition stuck at 1, the lane writes its running sum into the bank
of the block it is summing in both cycles of every slot, not only the
finished sum at the end of the block. By our analysis no input at
``SEARCH_X`` = 3 shows this. The tree reads bank (b mod 2) in the slot of
column 8b+11, and in that slot lane dx sums first-frequency column
8b+11-dx, which lies in block b+1 for every dx from -3 to +3. So between
a block's last column and the tree's read, every lane writes only the bank
of the other parity, and the partial sums of block b+2 reach bank (b mod 2)
only after the read. The final sum is written at the block's last cycle B
either way.

At ``SEARCH_X`` = 6 the lanes dx = -6 to -2 are already summing block b+2
when the tree reads block b, so the mutant does show there. We checked this
with a probe: the sources of ``make check-search-x6`` with the mutant put in
by hand failed the ``workload`` run at the first rows of the first frame:

.. code-block:: text

   BENCH FAIL cycle 4633: s43_cfga frame 0 pixel (1,11): dist 16477 conf c5 sof 0 eol 0, expected dist 16493 conf c4
   BENCH FAIL stopped after 20 errors

The locked testbench runs at ``SEARCH_X`` = 3 only, and sign-off's bench may
not override parameters, so no sign-off run can catch survivor 103. The test
that catches it is the ``workload`` run at a wider search range, which ``make
check-search-x6`` runs outside sign-off. The item stands in
``signoff/pending`` as ``bench-lane-bank-write``. The design is not changed
to remove the mutant.

Not done: no proof of survivor 103 at ``SEARCH_X`` = 3 was run. The claim
above rests on the schedule.
