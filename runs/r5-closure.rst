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
