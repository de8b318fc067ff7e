M1: the six surviving mutants
=============================

SO3 left six of the thirty drawn mutants alive (0, 18, 21, 22, 26 and 29), so
the mutant check stood at 24 of 30 against a bar of 26. We went back to each
survivor's place and change in ``mutants/mutants.csv`` and asked which legal
input sequence makes it visible at a port, first from the specification and
then from the RTL. The design, the draw and the bar were not changed.

Figures come from ``signoff run signoff/puw.toml --only
lock,design,bench,coverage,mutants`` on the testbench of this record (run
fn-m1, RTL unchanged since SO3).

.. list-table::
   :header-rows: 1

   * - Figure
     - SO3
     - fn-m1
   * - mutants caught, all modules
     - 24 of 30
     - 25 of 30 (bar 26)
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20 (bar 14)
   * - RTL simulation time of all runs
     - 15.9 s
     - 19.2 s (limit 40 s)
   * - line and branch coverage
     - 99.8%, 98.8%
     - 99.8%, 99.1% (the reset bypass of test mode is now reached)

Testbench changes
-----------------

The specification now says what the depth outputs and ``hrdata`` show while
their valid or data phase is absent, and the bench checks both in every cycle.
Both checks were seen to fail on a copy of the RTL that zeroed ``depth_dist``
while ``depth_valid`` was low and one that drove ``hrdata`` from the selected
register in every cycle. It also states how a core reset meets the frame-done
event and what a reset does with ``test_mode`` high, which gives the new
``short_reset`` run. ``core_reset`` now resets in both cycles of a slot, and
``gaps`` offers stray pixels across the end of a frame's tail.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Mutant
     - Place and change
     - Attempts
     - Outcome
   * - 18
     - ``puw_vote.sv:317``, ``ev_frame_done`` never reset
     - 1. ``short_reset``: with ``test_mode`` high, a 2.5 ns pulse on
       ``rst_n`` between the two edges after the frame's last word is formed.
     - Caught. STATUS showed FRAME_DONE and FRAME_COUNT read 2 for a frame
       whose last word never left.
   * - 0
     - ``puw_match.sv:198``, bit 1 of ``WINDOW_FIRST`` inverted in
       ``column_step >= WINDOW_FIRST``, so the window opens at column step 1
       instead of 3
     - 1. Scene ``s43``, whose background moves by dx = -2 in every run, so
       that the left block column wants vectors to the left.
       2. The frames after gaps and stray pixels in ``gaps``.
     - Survives. At steps 1 and 2 only the lanes with dx = -3 to -1 can run.
       They file their sums into block column 0, and the tree forces every
       sum of a lane with dx < 0 to all ones there (``at_left``). The lanes
       restart at the next block, so no output depends on those sums.
   * - 21
     - ``puw_win_store.sv:107``, ``retry_en`` stuck at 1 in
       ``retry_taken_q``
     - 1. The runs with retries (about 10,700 retried pixels in
       ``short_reset`` alone), with stalls and at frame tails.
     - Survives. Port B's pin registers also capture in the cycle after a
       slot without a retry read, and then take the word of the port's last
       read again. The only reader in that window is the unwrapper's
       runner-up sample, whose phase and intensity are used only when the
       first try failed, which is exactly when the retry read happened.
   * - 22
     - ``puw_unwrap.sv:200``, bit 4 of ``test_difference_q`` stuck at 0 in
       ``low == 0`` of pair 0's residual
     - 1. The uniform frame of ``ahb`` (phases 0 and 4092, RES_THRESH 4,080),
       whose difference has low bits 16 and a best residual of exactly the
       threshold. 2. The same difference worked through every reachable high
       part.
     - Survives. The mutant adds 4,096 to pair 0's residual only when the low
       bits are 16 and the high part h is negative. h lies in -4 to -1 at 4:3
       and -5 to -1 at 5:4, and for each of them another pair has the offset
       -h (residual 16) or -h-1 (residual 4,080), which is never larger than
       pair 0's true residual. Any pass that pair 0 gives, that pair gives
       too, and the retry decision only reads the OR of the passes.
   * - 26
     - ``puw_unwrap.sv:269``, ``test_pixel_q`` never reset
     - 1. ``core_reset``: resets deep in a frame in both cycles of a slot.
       2. ``short_reset``: a reset shorter than a cycle.
     - Survives. The stale pixel reaches the vote only as a candidate written
       at its old column a few slots after the first slot after the reset.
       The new frame's row 0 rewrites every column about 1,950 slots later,
       before that row is read, and the vote's output pixels follow the stage
       counters, not the candidates.
   * - 29
     - ``puw_ctrl.sv:121``, ``cycle_a & ~in_frame_q`` stuck at 1 in
       ``idle_drop``
     - 1. ``gaps``: 3,000 stray pixels right after a frame's last pixel, so
       that drops happen in the tail's own slots and just after it.
     - Survives. A slot's second cycle always has an active frame (a slot
       starts only for an active frame or at a frame start, and a frame
       becomes inactive only at the end of a second cycle), and an input
       frame is always active. With no active frame both removed terms are
       therefore 1.

Findings
--------

Survivors 0, 21, 22, 26 and 29 are findings about the frozen RTL: by the
reasons above, which are our analysis of the RTL and not a proof, no legal
input makes them visible at a port. They are two
redundant comparisons (0 and 22), a capture of data that no output uses (21),
a stale register that is overwritten before it is read (26) and a condition
that an invariant of the slot control makes redundant (29). Sign-off's own
analysis decided none of them within its time, and we ran no proof of our
own, so they stay survivors. The check stays open at 25 of 30 against 26 in
``signoff/pending``. In control logic, where the bar is met, 91
(``mcol_en`` never reset) and 101 (the same change as 26) survive as well.

M2 (``m2-mutant-proofs.rst``) then gave sign-off's proofs of all seven
survivors more time. None of them ended, so every outcome above stands.
