M2: more time for sign-off's mutant proofs
==========================================

The mutant check stood at 25 of 30 against a bar of 26 after two rounds of
better tests (SO1 and M1). The five survivors (0, 21, 22, 26 and 29) are, by
our analysis of the RTL, logic that no legal input makes visible, which is the
kind that sign-off replaces when its proof shows that no output changes. In
SO4 none of those proofs ended. This third attempt gave them more time. The
RTL, the testbench, the draw and the bars were not changed.

Sign-off's time-outs
--------------------

The sign-off command's help says that ``patience = N`` in the configuration
multiplies every tool's time-out. We ran ``signoff run signoff/puw.toml
--only mutants``, each with its own ``--out``, at patience 3 (run mut-p3,
313 s) and 10 (run mut-p10, 293 s), on the RTL and testbench of commit
7e37294, which are those of 0d6d178.

Both gave the figures of SO4. Each survivor's proof command
(``proofs/proofN.log.cmd``) still runs under ``prlimit --cpu=20``, and the
set-aside analysis beside it under ``--cpu=21``, as at patience 1 in SO4.
Every survivor's proof log is empty, because the proof was stopped by that
CPU limit before it printed a result. Patience does not reach that limit, so
a larger value cannot decide these proofs.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 313 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   cd .../mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof0.blif; strash;
     miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

Patience does reach the RTL-to-netlist comparison (check ``rtl``). We ran
``--only rtl`` at patience 1 and 3 side by side on the SO4 netlist (runs
rtl-p1 and rtl-p3). At 1, the final proof step was stopped without a result
and 1,330 of the 19,489 compare points rested on 20,000 random cycles, as in
SO4. At 3, the step ended after 170 s and 98 points were left, all of them
registers of the SAD lanes' sums and bank selects that the step left
undecided.
The configuration therefore sets patience to 3.

The same proofs with 900 s
--------------------------

To find out whether time alone would decide the survivors, we ran sign-off's
own proof commands again, unchanged but for a CPU limit of 900 s, on the
proof models of run mut-p10. The run deletes each model when its proof ends,
so the models were copied while it ran.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Mutant
     - Proof (``dprove``), 900 s
     - Set-aside analysis (``pdr``), 900 s
     - Outcome
   * - 0
     - undecided, stopped at 900 s
     - undecided at frame 29, stopped at 900 s
     - survives
   * - 21
     - undecided, stopped at 900 s
     - not set aside: the miter output is asserted in frame 9 (6 s)
     - survives
   * - 22
     - undecided, stopped at 900 s
     - not set aside: asserted in frame 11 (8 s)
     - survives
   * - 26
     - undecided, stopped at 900 s
     - undecided at frame 297, stopped at 900 s
     - survives
   * - 29
     - undecided, stopped at 900 s
     - not set aside: asserted in frame 22 (13 s)
     - survives
   * - 91 (control)
     - undecided, stopped at 900 s
     - not set aside: asserted in frame 42 (20 s)
     - survives
   * - 101 (control)
     - undecided, stopped at 900 s
     - not set aside: asserted in frame 44 (23 s)
     - survives

No proof ended with a counterexample, so there was no input sequence to check
against the legal inputs or to turn into a test. A set-aside analysis that
ends asserted shows only that the mutant changes more than a memory's idle
pins or its unused reads. It does not show that an output changes.

Why more time does not help
---------------------------

The proof first pairs the registers of the two copies in its miter (register
and signal correspondence), and then proves the rest by induction. Where every
pair is proved equal, the miter's output becomes a constant and no register is
left. On this design that first step pairs few registers. On the miter of the
unchanged design against itself, 8,528 of its 10,870 registers remain after
it. On mutant 29's miter 10,587 remain, and still 10,587 with a conflict limit
of 5,000 instead of 100. The induction that follows must then cover nearly the
whole state of both copies (about 10,600 registers and 230,000 gates), and it
did not end in 900 s for any survivor. Each survivor's proof is therefore
limited by the size of the state it has to cover, not by its time. By our
analysis, survivors 0 and 26 would also need invariants that span a block row
or a whole frame (the left-edge mask of the minimum tree, and the rewrite of
every column by row 0 about 1,950 slots after a reset).

.. code-block:: text

   self-miter, after &lcorr; &scl; &scorr   ff =  8528  and = 205399
   mutant 29, &scorr -C 5000                RBeg = 10860. REnd = 10587.
   mutant 29, dprove after 900 s            Latch-corr (I= 63): Latches = 10587. Nodes = 229272.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SO4 (patience 1)
     - mut-p3, mut-p10, SO5 (patience 3 and 10)
   * - mutants caught, all modules
     - 25 of 30 (bar 26)
     - 25 of 30 (bar 26)
   * - mutants caught, control logic
     - 18 of 20 (bar 14)
     - 18 of 20 (bar 14)
   * - survivors' proofs that ended
     - 0 of 7
     - 0 of 7, and 0 of 7 at 900 s
   * - ``rtl`` compare points on random cycles
     - 1,330 of 19,489
     - 98 of 19,489 (rtl-p3)

This was the third attempt at the bar, after the directed checks before SO1
and the every-cycle output checks and reset phases of M1. The check stays open
in ``signoff/pending`` at 25 of 30, and the survivors stay findings about the
frozen RTL that rest on our analysis, not on a proof.

CI ran green with patience 3 on commit 7a6bbff in 582 s (12 checks), with
the 900 s proofs running beside it. Its sign-off part reached the end of the
mutant check 344 s into the run. The testbench is unchanged, and its runs
took 21.5 s of RTL simulation together in SO5 (limit 40 s).

Not run or not decided
----------------------

- A proof of the survivors by other means than sign-off's proof. The 900 s
  runs above are sign-off's own commands with more CPU time, and the
  conflict-limit run is a diagnosis of its first step, not a proof.
- Why the correspondence step does not pair the registers of two identical
  copies was not traced further.
