M5: longer proofs of puw_vga's mutant survivors
===============================================

Sign-off's mutant check at puw_vga leaves seven survivors (M4), and its own
proofs of them stop undecided at their fixed CPU limit. We wrote a proof set-up
of our own (``scripts/mutant_proof``, see its README) and gave each survivor a
30-minute wall-clock limit on one core, at most four runs at a time, on the RTL
of 8f82e4a with the set-up of fdbe3c1. It neither reads nor changes sign-off's
files.

Each run builds a miter of the RTL and a mutated copy. All registers start at
zero, and every input is free in every step, both resets included. One global
clock steps the model, and free ``clk_tick`` and ``hclk_tick`` inputs say
which clock edges come in a step, so the two clocks are asynchronous. A clock
gate is a load enable, and an asynchronous reset acts in the step where it is
low. The ten macros are a behavioural abstraction shared by both designs:
reads return free words (the same word to both designs for one address in one
cycle) into read registers that update as in the kit's model, and an assertion
holds the two designs' writes equal in every cycle. Extra or missing reads
therefore change the read registers, which a cut-out macro would hide. sby runs
ABC's signal correspondence, then ``pdr``.

The miter has 12,749 registers and 181,627 gates. On the design against itself,
signal correspondence pairs every register and the proof ends in 9 min 49 s.
The lost reset of ``irq_q`` (mutant 97 of the product's draw, which the
bench's ``core_reset`` run catches) fails in 10 min 15 s with a
counterexample of 15 steps (``make mutant-proof-bad``). The bus enables the
interrupts, a core reset sets a status flag, and in step 14 ``hresetn``
falls, so ``irq`` is 0 in the design and 1 in the mutant.

``bmc3`` on the same miter finds a shorter one of 11 steps in 52 s.

.. code-block:: text

   m97 prove 30min FAIL 615s
   step 14: irq is 0 in the design and 1 in the mutant
   m97 bmc 3min FAIL 52s
   step 10: irq is 0 in the design and 1 in the mutant

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 32 18 10 20 12

   * - Mutant
     - Change
     - Method
     - Limit
     - Result
     - Time
   * - 3
     - ``next_last[4]`` stuck at 1
     - scorr, pdr
     - 30 min
     - undecided, pdr at frame 139
     - 1,801 s
   * - 8
     - ``thresh_q`` never reset
     - scorr, pdr
     - 30 min
     - undecided, pdr at frame 58
     - 1,802 s
   * - 11
     - ``p1_macro_q`` never reset
     - scorr, pdr
     - 30 min
     - undecided, pdr at frame 59
     - 1,802 s
   * - 16
     - macro 0's port B open in test mode
     - scorr, pdr
     - 30 min
     - undecided, pdr at frame 88
     - 1,801 s
   * - 16
     - the same, ``test_mode`` held at 0
     - scorr, pdr
     - 30 min
     - proved equal
     - 604 s
   * - 21
     - macro 5 read at every first try
     - scorr, pdr
     - 30 min
     - undecided, pdr at frame 111
     - 1,802 s
   * - 23
     - ``test_difference_q`` never reset
     - scorr, pdr
     - 30 min
     - undecided, pdr at frame 43
     - 1,802 s
   * - 24
     - lane bank gate without ``step && second``
     - scorr, pdr
     - 30 min
     - undecided, pdr at frame 78
     - 1,802 s
   * - 97
     - ``irq_q`` never reset (bad input)
     - scorr, pdr
     - 30 min
     - not equal, 15 steps
     - 615 s

No survivor was proved equal with every input free. Mutant 16 is proved equal
only with ``test_mode`` held at 0, which the interface gives as its value in
normal operation. With ``test_mode`` free it stays undecided, and we expect a
difference there, since the interface leaves depth words undefined in test
mode. Where we could time it, signal correspondence took about 10 minutes of
the limit. The registers that it could not pair were left to ``pdr``, which
was still adding frames when the limit came. The frames are ABC's own count
of ``pdr`` frames, not a proof depth.

Bounded checks
--------------

We also ran ABC's ``bmc3`` on four of the miters, with a 12-minute limit and
no signal correspondence. None found a difference in the steps that it
finished before the limit. This is a bounded check and not a proof. A depth
word needs far more steps than these to form, since the block rows span 640
columns, so these depths say little about the depth outputs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Method
     - Limit
     - Result
     - Time
   * - 3
     - bmc3
     - 12 min
     - no difference in the first 16 steps, stopped at the limit
     - 721 s
   * - 16 (``test_mode`` free)
     - bmc3
     - 12 min
     - no difference in the first 16 steps, stopped at the limit
     - 721 s
   * - 21
     - bmc3
     - 12 min
     - no difference in the first 15 steps, stopped at the limit
     - 721 s
   * - 24
     - bmc3
     - 12 min
     - no difference in the first 16 steps, stopped at the limit
     - 721 s

Each proof repeats with ``make mutant-proof-N`` (``scripts/mutant_proof/run.sh
N 30``), the held case with ``HOLD_LOW=test_mode scripts/mutant_proof/run.sh 16
30``, and each bounded check with ``scripts/mutant_proof/run.sh N 12 bmc:100``.

Not done: no run longer than 30 minutes, no k-induction, and no
invariants written by hand. The check stays open in ``signoff/pending``.
