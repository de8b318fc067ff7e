M4: the first mutant draw of puw_vga
====================================

The derivative's bench first passed on the RTL that took the frame size as a
parameter (merge 5b3ff5e), so its mutant check ran from there, with
``signoff run`` on ``signoff/puw_vga.toml --only mutants``. The draw comes
from the text of each expression under the derivative's instance names
(``u_puw.`` and below), so it is not the product's draw. It first caught 21
of 30 in the whole design and 16 of 20 in control logic:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 534 s
         fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

Three survivors change what the ports show, and the bench got a check for
each (commit 18a76af). Both levels' runs pass with them. Rerun on that
commit, the draw is the same and the three are caught:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 386 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - 5b3ff5e
     - 18a76af
   * - mutants caught, all modules
     - 21 of 30
     - 23 of 30 (bar 26)
   * - mutants caught, control logic
     - 16 of 20
     - 17 of 20 (bar 14)

The product's draw on 18a76af still passes, at 26 of 30 and 17 of 20. Its
survivors are those that the earlier records and ``signoff/pending``
explain, numbered 0, 24, 25, 29, 91, 92 and 97 in this draw.

Better tests
------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Place and change
     - Test
   * - 18
     - ``puw_rst_sync.sv:23``, ``rst_n`` stuck at 0 in the test-mode branch,
       so the core stays in reset while ``test_mode`` is high
     - ``ahb`` raises ``test_mode`` alone with ``rst_n`` high. STATUS must
       still show CFG_VALID without CORE_RESET, since in test mode the core
       is in reset exactly while ``rst_n`` is low. The derivative's runs had
       no ``short_reset``, so none raised ``test_mode``.
   * - 19
     - ``puw_f1_in.sv:182``, a framing term without its slot and stage
       qualifier, so F1_FRAMING is set outside a taken pixel
     - ``stalls`` reads STATUS at the end. When the frame store pauses the
       buffer runs empty, and the mutant set F1_FRAMING (STATUS 0x0a where
       0x02 was due).
   * - 97
     - ``puw_regs.sv:268``, ``irq_q`` never reset
     - irq must be low at every hclk edge while ``hresetn`` is low, and
       ``core_reset`` ends with a bus reset while CORE_RESET holds irq high.

Survivors that change no output
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Place and change
     - Why no output changes
   * - 3
     - ``puw_match.sv:218``, the last-column flag of lane dx = +1 stuck at 1
     - The lane writes its running sum into the bank of the block that it is
       summing at every step. At ``SEARCH_X`` = 3 the tree reads bank
       (b mod 2) only while every lane sums a block of the other parity, as
       ``m3-mutants-2.0.rst`` derives, and the block's last step writes the
       finished sum either way.
   * - 24
     - ``puw_sad_lane.sv:73``, a bank's gate opened by the last-column flag
       alone
     - The bank also captures in cycle A of the block's last column and in
       stalled cycles just before it. The finished sum replaces those values
       at the end of that slot's cycle B, before the tree reads the bank.
   * - 8, 11, 23
     - ``thresh_q`` of the frame contexts, ``p1_macro_q`` of the
       first-frequency store and ``test_difference_q`` of the unwrapper never
       reset
     - Each is loaded before it is read: a context's threshold at its
       frame's start, the phase select with the read that it selects, and the
       residual difference with its pixel, whose valid bit is still reset.
   * - 21
     - ``puw_win_store.sv:155``, window macro 5 enabled for every first-try
       read
     - The extra reads are captured only into macro 5's pins and never
       selected, since the capture mask and the row slot are unchanged. The
       window store's ``a_b_read`` assertion stops every plain bench run on
       this, but mutant runs leave assertions out.
   * - 16, 102
     - ``puw_sram.sv:38`` and ``:39``, a window macro's port enabled while
       ``test_mode`` is high
     - The specification leaves depth words undefined in test mode, so no
       port can show this. The scan shift bench's macro watch checks that
       every macro enable stays low in shift, on layout netlists.
   * - 103
     - ``puw_warp.sv:230``, ``try_valid`` loaded in every cycle in place of
       cycle B
     - The unwrapper samples it only at the end of cycle B, so the only
       difference is a valid bit one slot early where it changes, at the
       ends of the warp's run over a frame. No run showed a difference, the
       whole frames of ``gaps`` and ``framing`` included.
   * - 108
     - ``puw_stage_counter.sv:30``, the matching stage starting on context 0's
       position without its active bit
     - A context's position counts only while it is active and holds its
       last value or 0 otherwise, neither of which is the stage's start
       position.

None of the seven survivors of the whole draw can be caught by a port check,
so the check stays at 23 of 30 against 26, and ``signoff/pending`` lists it
as ``puw_vga:mutants:all``. Sign-off's proofs stopped at their time limit on
all ten survivors, with empty logs. Not done: no longer proof of them was
run, and the claims above rest on the RTL and the schedule. The derivative's
bench may not override parameters, so survivor 3 has no wider-range test as
the product has in ``make check-search-x6``.
