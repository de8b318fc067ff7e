R5: closing both levels for release 5.0
=======================================

The review of the first full pass (SO14) left three findings at ``puw_vga``:
the mutant bar (R5-1), thin hold at the fast corner on the flow's layout
(R5-2) and 110 register bits without a clock gate (R5-3). This record gives
the cause and fix of each, with figures before and after. SO15 and SO16 are
whole ``make signoff`` runs of both levels in the working tree, at edb1927
and at 0501c19 (after the port-buffer fix below). The release run
of 5.0 renews every figure (``runs/so17-release-5.0.rst``).

R5-3: clock gates at 640x480
----------------------------

Run V1's synthesis log gives the cause. At 320x240 synthesis inferred 26
gates for 142 register bits and left 25 bits in small sets ungated. At
640x480 it inferred 7 gates for 32 bits and left 135 bits ungated, noting
them as sets too small to pay for their gates:

.. code-block:: text

   puw:     26 clock gates for 142 bits, of which 94 keep a multiplexer; no gate for 25 bits in small sets
   puw_vga:  7 clock gates for 32 bits, of which 0 keep a multiplexer; no gate for 135 bits in small sets

The 110 bits in between are the four entries of the first-frequency input
buffer (4 x 23 bits), its write pointer and the frame count. The RTL
(8f82e4a) now clocks them through wrapped gates, one per entry opened by a
push into it, one for the write pointer and one for the frame count, so the
gating no longer depends on that cost rule. ``make gating`` counts the bits
of a synthesized netlist (``scripts/gating_bits.py``, which exits 1 on a
netlist without registers).

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Gated bits
     - Load-enable bits on the free clock
   * - ``puw``, before (dbbe5ad)
     - 159
     - 4,018
     - 1,362
   * - ``puw``, after (8f82e4a)
     - 146
     - 4,018
     - 1,362
   * - ``puw_vga``, before (dbbe5ad)
     - 140
     - 4,411
     - 1,502
   * - ``puw_vga``, after (8f82e4a)
     - 146
     - 4,521
     - 1,392

At both levels synthesis now reports 7 inferred gates for 32 bits and 25
bits in small sets. ``make equiv-release`` proves the new RTL at 320x240
equal to release 4.1's synthesized netlist (EQUIVALENT, exit 0, clock gates
taken as enables of their flip-flops), and both levels' benches pass. The
1,362 and 1,392 load-enable bits left on the free clock are the unwrapper's
residual registers and the controller, which the specification keeps there,
and pipeline registers whose enable synthesis keeps as a multiplexer. They
were not part of this finding and are unchanged.

R5-2: hold at the fast corner
-----------------------------

We read the hold paths of the flow's layout of ``puw_vga`` at dbbe5ad, which
repeats SO14 (setup +0.618 ns, hold +0.0029 ns), with ``signoff run --only
slack``. The thinnest path is not the reset's removal: ``hresetn`` into the
register file has +0.092 ns at the fast corner. It is the event request
crossing from ``clk`` to ``hclk``:

.. code-block:: text

   Startpoint: u_puw.u_regs.event_req_q[2]$_DFF_PP0_ (clocked by clk)
   Endpoint:   u_puw.u_regs.u_event_req_sync.stage1_q[0]$_DFF_PN0_ (clocked by hclk)
     0.8841 ^ u_puw.u_regs.event_req_q[2]$_DFF_PP0_/CLK
     1.0283 v u_puw.u_regs.u_event_req_sync.stage1_q[0]$_DFF_PN0_/D
     1.0729 ^ u_puw.u_regs.u_event_req_sync.stage1_q[0]$_DFF_PN0_/CLK
     1.0254   data required time
     0.0029   slack (MET)

The shift mode times this path for hold because the tester drives both
clocks from one source. The capturing leaf of ``hclk`` comes 0.19 ns after
the launching ``clk`` leaf at the fast corner, and the path is one register
output. The flow's repair reads the functional constraints, where hold on
the synchronizers' first stages is false, so it never saw the path. The
ECO stage, which reads both modes, had not run at this level.

The fix is in the flow (edb1927). ``constraints/flow_scan.sdc`` restores hold
on the synchronizers' first stages and on the holding set, so the clock tree
stage and global routing repair them, and ``puw_vga`` now closes with the
ECO stage as ``puw`` does.

.. list-table:: Worst hold at the fast corner, sign-off's extraction
   :header-rows: 1

   * - Layout
     - ``shift``
     - ``func``
   * - flow's layout, dbbe5ad (= SO14)
     - +0.0029 ns, event request into its synchronizer
     - +0.0209 ns, ``scan_in[5]`` into a macro read register
   * - ECO stage's layout, SO16
     - +0.0383 ns, ``scan_in[6]`` into a macro read register
     - +0.0383 ns, the same path
   * - the crossings into the synchronizers, SO16
     - above +0.108 ns (none in the report's 15 worst)
     -

At ``puw`` the same change leaves hold at +0.034 ns (+0.055 ns in SO14).

.. list-table:: Hold buffers against the 8% bar, ``make checks``
   :header-rows: 1

   * - Level
     - SO14
     - SO16
   * - ``puw``
     - 220, 1,617 um2
     - 365, 2,705 um2, 0.41% of the cell area
   * - ``puw_vga``
     - 212, 1,588 um2
     - 731, 5,552 um2, 0.78% of the cell area

The hold buffers grew with the RTL change, not with the restored crossings.
Building ``puw_vga`` to the clock tree at dbbe5ad, at 8f82e4a (the gates
alone), at edb1927 (with the constraints) and at 0501c19 (with the port
buffer) gave 153, 338, 362 and 398 hold buffers at that stage. With the new gates the tree came out with a
shorter register arrival, the macro lead then needed 0.89 ns of root delay
in place of 0.43 ns, and most of the new buffers sit on scan paths between
neighbouring flops of differently gated branches (77 into the lanes' scan
inputs). Both levels stay far under the 8% bar and under the plan's 2%.

Port buffer of f1_valid
-----------------------

SO15 failed ``puw_vga``'s electrical check on one item:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: f1_valid

The flow's port buffering passed over ``f1_valid`` at this level, which now
feeds the push that opens the new entry gates. ``flow/place_finish.tcl``
now gives a buffer to every input that still meets logic after global
placement (0501c19). It added one at ``puw_vga`` and none at ``puw``, and
SO16 passes the check.

SO15 and SO16
-------------

.. code-block:: text

   SO16  SIGNOFF FAIL puw (not signed off): 29 passed; failed: record
   SO16  SIGNOFF OPEN puw_vga (not signed off): 29 passed; open: mutants

``puw`` fails only ``record``, because the new layout moved its wire length
by more than 2% from the recorded figures (2.445e+06 against 2.4985e+06 um).
The release run records the new figures. Every own check passes at both
levels, among them the shift through every chain, the four-state reset run
and the retry path in one cycle (+1.140 ns at ``puw``, +1.362 ns at
``puw_vga``).

R5-1: the mutant bar at puw_vga
-------------------------------

SO16's draw at ``puw_vga`` is M4's: 23 of 30 caught against 26, and 17 of
20 in control logic. The survivors are 3, 8, 11, 16, 21, 23 and 24 (and 102,
103 and 108 in the control draw, whose bar is met). We made four attempts,
each different, and none moved the figure.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Attempt
     - What it tried
     - Result
   * - 1. Bench runs aimed at each survivor's effect
     - A scratch run of 24 core resets at shifting offsets over both cycles
       of a slot, with valid pixels in the unwrapper and the threshold
       changed between resets, each followed by APPLY and a checked strip
       (8, 11, 23). 3,000 cycles of ``test_mode`` in mid-traffic, then
       functional traffic with and without a reset between (16, and 21 and
       102). Both whole 640x480 frames of ``workload`` and ``stalls`` at two
       more seeds (3, 21, 24). Each ran against sign-off's own mutated
       build.
     - All passed, so nothing was caught. The scratch runs were not kept,
       because they catch nothing and the bench is near its time advice.
   * - 2. The bench checks what the outputs do in cycles without valid
     - The bench already checked the depth outputs and ``hrdata`` in every
       cycle. It now also checks ``hresp`` and ``hreadyout`` at every
       ``hclk`` edge outside an ERROR response, that the readies,
       ``depth_valid`` and the depth outputs change only at a ``clk`` edge or
       as ``rst_n`` falls and ``irq`` only at an ``hclk`` edge or as
       ``hresetn`` falls, and pulses ``f2_valid`` and ``f1_valid`` between
       edges to see that no ready follows them (commits 2ae74ec, 713dfa7).
       Each new check failed on a scratch copy of the RTL with one fault.
     - No survivor caught. ``puw`` still passes (26 of 30, 17 of 20).
   * - 3. Sign-off's own proofs with more patience
     - ``patience`` = 1, 3 and 12 in copies of ``signoff/puw_vga.toml``,
       ``--only mutants``.
     - 23 of 30 at each. Every proof and set-aside analysis ran under the
       same 20 s CPU limit (``prlimit --cpu=20`` in each proof's command
       file), whatever the patience, and all ten survivors ended undecided.
   * - 4. Our own proofs, 30 minutes each
     - A miter of the RTL and a mutated copy with every input free and the
       macros as a shared behavioural memory (``scripts/mutant_proof``,
       ``runs/m5-mutant-proofs-vga.rst``). It finds the lost reset of
       ``irq_q`` unequal in 15 steps.
     - All seven undecided at 30 minutes. 16 is proved equal only with
       ``test_mode`` held at 0, where the change vanishes, so that proof
       says nothing about test mode.

Why no port shows them, from the schedule and the interface:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Reason
   * - 3, 24
     - At ``SEARCH_X`` = 3 the tree reads bank (b mod 2) at column 8b+11,
       while the lane sums block b+1 into the other bank, and a bank takes
       partial values only in its own last-column slot, which the true sum
       replaces before the tree reads it. Only a wider search range shows it,
       and the bench may not override parameters (``make check-search-x6``
       runs outside sign-off at the product).
   * - 8, 11, 23
     - Each register is loaded before any valid pixel reads it after a
       reset: a context's threshold in the slot that starts its frame, the
       phase select with the pin register that it selects, and the residual
       difference with its pixel, whose valid bit is reset.
   * - 16
     - Port B of the window store never writes, and the interface leaves
       depth words formed from test-mode reads undefined.
   * - 21
     - The capture mask is unchanged, so the extra read is never captured
       or selected, and the address-only write swap never meets it.

The miss stays in ``signoff/pending`` with these reasons, and ``puw_vga`` is
not signed off. Sign-off's documentation says that patience multiplies every
tool's time-out, while its mutant proofs kept a fixed limit. We note that
here, but it is not why the bar is missed: our own proofs with 90 times the
time did not decide either.
