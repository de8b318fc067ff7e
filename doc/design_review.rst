Design review
=============

The plan was reviewed against the requirements, the SRAM datasheet and
Liberty, and the sign-off rules, by working concrete cases through it. The
table keeps each fault that was shown, the fix now in :doc:`spec`, and the
test or run that covers it. Findings DR-1 to DR-12 come from the review of the
first plan, SR-1 to SR-5 from a second review of the same plan, and RV-1 to
RV-5 from the review of release 2.0's amended plan (lanes and tree in two
halves, smaller outline), which worked the schedule at R = 3 and 6, stalls
and resets inside a slot, the frame's edge columns, the downstream retry and
vote timing and the new floorplan. RV3-1 to RV3-5 come from the review of
release 3.0's power measures (the section "Release 3.0: power" of
:doc:`spec`), which worked the measures through ordinary operation, stalls,
resets, scan, frame edges and the budgets. Testbench runs are named by their
``+test=`` argument (``tb/README.rst``). Every test and check named for DR-1
to SR-5 passed in the release builds SO4 and SO5 (``runs/so4-release.rst``,
``runs/so5-release.rst``), which also give the figures quoted, except
``make check-search-x6``, which passed on the same sources outside those
builds. The RV rows name the run that covers them. Release 4.0 (144 MHz)
changes no pipeline stage, schedule or memory access, only synthesis, the
placement of the macro pin registers and the macro clock lead, so it had no
review of its own. Its lead window replaces the edges that RV3-4 names
(section "Release 4.0: 144 MHz" of :doc:`spec`). R4-1 comes from the review
of release 4.0, which is covered by release 4.1 (section "Release 4.1:
library revision"). R41-1 to R41-3 come from the review of release 4.1. They
are covered by the work on the derivative ``puw_vga``, which also lays the
product out again (section "Derivative puw_vga" of :doc:`spec`): R41-1 by
that new layout on the kit's Liberty, R41-2 by the order of the release
steps, and R41-3 by the plan of the derivative's bench runs. V-1 to V-7 come
from the review of that section, which worked the floorplan's area and pin
counts, the window bus across the gaps, the macro timing at both corners,
the counts at the frame wrap, the latency bound and the bench time through
it. R5-1 to R5-4 come from the review of that first full pass of both
levels (run SO14) and are covered by release 5.0 (section "Release 5.0:
closing both levels" of :doc:`spec`, and ``runs/r5-closure.rst``). R51-1
and R51-2 come from the verification of release 5.0, and R51-3 from the
first layout of its repair (SO18); release 5.1 covers them (section
"Release 5.1: events after a clear" of :doc:`spec`, and
``runs/so19-release-5.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-to-back frames left no idle slot, so the old frame's last block row
       and rows 235 to 239 were never processed.
     - serious
     - Two frames in flight, each stage counting its own frame from its start.
     - ``workload``: two full frames back to back, every pixel compared.
   * - DR-2
     - A ratio committed at a frame start reached the previous frame's tail.
     - serious
     - Two configuration banks selected by the frame tag.
     - ``workload``: the second frame runs at 5:4 after the first at 4:3; the
       first frame's last rows are compared with 4:3 results.
   * - DR-3
     - Fetching first-frequency rows one row ahead needed twice the slot rate
       and overwrote phases before their unwrap.
     - serious
     - Row r accepted during second-frequency row r+1; a ring of six rows.
     - ``stalls`` with a frame store that answers as early as it may; an RTL
       assertion that no ring word is written before its last phase read.
   * - DR-4
     - Lane -4 finishes block b+1 in the same slot as lane +4 finishes b.
     - minor
     - Two result banks by block parity; the tree reads between columns
       8b+8+R and 8b+23-R.
     - RTL assertion in the lanes (``puw_match``), on in every bench run at
       the chosen ``SEARCH_X`` of 3, and ``make check-search-x6``: the
       ``workload`` and ``gaps`` runs at 6 against the model's outputs for 6
       (both pass, latency 3,931 cycles).
   * - DR-5
     - A frame after a gap, mid-tail or with sof mid-row deadlocked or missed
       the latency bound.
     - serious
     - A new frame starts in the next slot after its first pixel; own slots
       drain the tail; latency counts from the offer.
     - ``gaps``: frames 4, 1,000 and 20,000 cycles apart, with a watchdog on
       each sof pixel.
   * - DR-6
     - Behind a synchronizer the register file lost the first transfer after
       ``hresetn``.
     - serious
     - ``hresetn`` used directly, timed as an ``hclk`` input.
     - ``apply_across``: a write in the first ``hclk`` cycle after
       ``hresetn`` rises, read back.
   * - DR-7
     - ``scan_en`` constant in both modes and never timed; clock-to-clock
       false paths hid the scan hops.
     - serious
     - Only ``test_mode`` held in ``shift``; crossing bounds on the first
       stages only.
     - ``signoff run --early`` on the placed layout in CI (sdc, constrained
       and exceptions pass).
   * - DR-8
     - An AHB-only reset put reset values into the next frame; a two-write
       change could straddle a frame start.
     - serious
     - APPLY bit, holding set and four-phase handshake.
     - ``apply_across``: writes across a frame start and an AHB-only reset
       mid-frame.
   * - DR-9
     - No ``func`` budget matches ``rst_n``.
     - minor
     - None needed: ``rst_n`` is asynchronous and bounded at its synchronizer.
     - Sign-off's constrained and crossings checks.
   * - DR-10
     - Scan shift drove the macros' enables and corrupted the arrays.
     - minor
     - The wrapper holds both enables low while ``test_mode`` is high.
     - ``make check-shift``: a pattern through all eight chains on the
       placed netlist, with every macro enable watched and the collision
       assertion on.
   * - DR-11
     - The locked cell ceiling is twice the estimate.
     - minor
     - None: intended. Counts are reported against the planned size, about
       42,000 in release 1.x and about 34,000 in 2.0 (first estimate
       31,000).
     - Cell counts in ``runs/``.
   * - DR-12
     - Macro input hold was understated, so 640 pins missed by 0.25 ns.
     - serious
     - Macro clock lead of 0.9 to 1.0 ns; about 1,300 hold buffers budgeted.
     - The flow's lead and macro-hold report after the tree and in the final
       report, which stops the flow outside a lead of 0.60 to 2.40 ns
       (``scripts/clock_lead.tcl``: lead 0.92 to 1.00 ns slow, worst
       hold +0.45 ns on A_DIN), and ``make check-hold-buffers`` (85 buffers,
       0.08%).
   * - SR-1
     - A new frame's write could find both port-B cycles of its slot reading
       its word, leaving no free cycle.
     - serious
     - The retry follows the first try by 2R+1 slots, so one slot's two
       port-B words always differ; the write or the column read moves by the
       swap rule.
     - Macro collision assertion in every run; ``gaps`` puts the second frame
       4 cycles after the first.
   * - SR-2
     - Scan hops between the ``clk`` and ``hclk`` trees pass hold only if both
       ports are clocked together, which the chip does not guarantee.
     - serious
     - The ``hclk`` flops get a chain of their own.
     - ``make check-floorplan`` (chain count and balance) and
       ``make check-shift`` (chain 7 holds the 99 ``hclk`` flops).
   * - SR-3
     - A core reset near a frame boundary paired the two frequencies from
       different frames for good.
     - serious
     - Frame parity bits ``f2_fid`` and ``f1_fid``; the first frequency is
       dropped frame by frame until the parities agree.
     - ``core_reset`` and ``framing`` (an f1 frame with the wrong parity).
   * - SR-4
     - After a core reset alone the core ran with reset values while the
       registers showed the applied ones.
     - serious
     - A core reset clears CFG_VALID, which sets CORE_RESET if it was 1, and
       closes both streams until software applies a configuration, which the
       core takes at once.
     - ``core_reset``.
   * - SR-5
     - The core copied live AHB registers, which could change while sampled.
     - serious
     - APPLY copies into a holding set that ``hresetn`` does not clear and that
       changes only while request and acknowledge are idle.
     - ``apply_across``: writes while APPLY is pending.

   * - RV-1
     - Release 2.0 moves the die after 1.1's RTL freeze, so the outline, LEF
       and limits that integration holds for 1.1 no longer fit the block.
     - serious
     - No change of the outline, with this reason: each release has its own
       RTL freeze, and 2.0 is a block of its own with a new outline and new
       views. The 2.0 netlist fills 1.1's outline to only 50.3%, below the
       52% target. 1.1's commit still builds 1.1's layout, and the locked
       die-area goal stays as the ceiling beside 2.0's own goal.
     - Sign-off's ``goals`` (both die-area goals), ``make check-floorplan``
       (``outline_frozen``), and ``make final`` on a fresh clone of 1.1's
       commit, which gave SO5's layout again (``runs/so7-release.rst``).
   * - RV-2
     - The plan said that the tree's first-half group registers "also" load at
       the end of cycle A, which reads as loading in both cycles, so lanes 0
       to 19 (with the zero vector, lane 17) would be overwritten by the
       second half. It also left out the retry residuals, which load at the
       end of cycle A.
     - minor
     - The schedule now lists the registers that load at the end of cycle A,
       of both cycles and of cycle B, and when macro read data is taken. The
       RTL loads each group register in one cycle only.
     - Every bench run compares every pixel with the model. In the two test
       scenes the best vector lies in lanes 0 to 19 in 505 and 2,022 of 2,400
       blocks and in lanes 20 to 34 in the rest, and best and runner-up fall
       in different halves in 737 and 299 blocks (counted with the model).
   * - RV-3
     - The plan said the tree's registers load only in a slot that reads a
       bank, which would freeze levels 3 to 6 and the vector store between
       reads and hand the warp an earlier block's vectors.
     - minor
     - Wording: group registers load in the slot that reads a bank, the
       levels above and the store in the slots after it, all only in firing
       slots.
     - ``stalls``: random stalls on every stream, every pixel compared.
   * - RV-4
     - Sizes and margins gave a retry spacing of 9 slots (the value at R = 4),
       against T = 2R + 1 = 7 everywhere else.
     - minor
     - The table now gives T = 7 slots.
     - ``workload``: latency 3,913 cycles, which holds T = 7.
   * - RV-5
     - The plan put the matching steps R + 1 slots ahead of row 4k+5's
       pixels, which would pair every lane with the wrong first-frequency
       column.
     - minor
     - Wording: R slots ahead. The first-frequency read of step j falls in
       the slot of pixel (4k+5, j-R).
     - Every bench run (each vector's SAD decides the outputs), and ``make
       check-search-x6`` at R = 6.
   * - RV3-1
     - The plan counted about 25,000 um2 less cell area, but every register
       whose gate enable equals its load condition loses its multiplexer:
       some 3,300 multiplexers, about 55,000 um2. 2.0's outline would then
       start at 50.5%, outside the floorplan check's 51% to 53%, while the
       plan said the outline stays.
     - serious
     - The cut is stated as measured (497,884 um2 synthesized against
       555,736). Release 3.0 has an RTL freeze and outline of its own,
       derived at 52%: 2530.08 x 1685.88 um. The floorplan check, the die
       goal and the hand-off views follow it.
     - ``make check-floorplan`` on the placed design (51.99%, every macro,
       gap and channel target passes) and sign-off's ``goals``.
   * - RV3-2
     - P4 counted 20 gates and 640 multiplexers, but six of the twenty macro
       ports have no pin registers (port A of window macros 3 to 5, of F1 and
       F2, and of the vote macro), and the rest hold 396 registers. The vote's
       port B captures in almost every cycle, so gating it saves nothing.
     - minor
     - The counts and the saving are corrected in the plan. Synthesis drops
       the gates that have no registers behind them.
     - Synthesis counts (159 gates) and the power breakdown of the first
       layout.
   * - RV3-3
     - A retry's capture, one cycle after its read, must take the macros of
       that retry's row slot. Decoded from the slot register that feeds the
       enable, the mask would already belong to the next pixel, and a
       pixel whose runner-up row slot differs from its neighbour's would get
       an older word.
     - minor
     - The window store registers the per-macro retry mask with the read
       (``retry_taken_q``), and the capture uses that register.
     - ``workload`` and every other bench run (retried pixels compared with
       the model), and the gate-level runs of sign-off's ``gatesim``.
   * - RV3-4
     - P1 adds a term to the port-B enable, the end of the retry path, so the
       lead window's upper edge (from the retry slack) falls below 2.40 ns.
     - minor
     - The upper edge is derived again from the retry slack that
       ``make check-retry`` measures on the routed block. The flow's window
       changes only if the derived edge falls below 2.40 ns.
     - ``make check-retry`` on the routed block, with the lead from the
       flow's lead report.
   * - RV3-5
     - The power record counted 99 registers of the register file behind
       gates where 48 are (the other 51 are clocked by ``hclk`` at half the
       rate), and gave 7% retries where port B's duty shows 9.5% of the first
       tries.
     - minor
     - The breakdown counts registers behind a gate from the netlist, and the
       record gives the retry share from port B's duty.
     - ``make power-breakdown`` on 2.1's sign-off run, which rewrites
       ``runs/pw1-power-2.1-tables.rst``.
   * - R4-1
     - The block was built and signed off on two revisions of the
       standard-cell Liberty. Synthesis read the kit's own copy (0.1.4),
       while repair, the clock tree, sign-off's timing and power and the
       timing models read the flow platform's (0.1.3). On the kit's revision
       G0 timed 3.0's layout at 144 MHz at -0.543 ns and 647 endpoints
       against -0.220 ns and 84 on the platform's, so 4.0's +0.241 ns did
       not show the grade on the kit's current characterization.
     - serious
     - Release 4.1 times 4.0 on the kit's revision (G6: -0.077 ns in
       ``func`` setup, -0.007 ns in ``shift`` removal) and closes it by ECO 2
       on 4.0's routed database, with sign-off, the ECO and the hand-off
       models on the kit's revision.
     - G6, the trial runs E2 and E3, and the release build SO12, whose
       level ``puw_eco2`` is signed off on the kit's revision.
   * - R41-1
     - Release 4.1 keeps 4.0's placement, clock tree and routing repair,
       which ran on the flow platform's Liberty (0.1.3), and closes on the
       kit's revision (0.1.4) only by ECO 2, with +0.053 ns of setup and
       +0.033 ns of hold. The layout was never built on the library that it
       is signed off on. Before ECO 2, G6 missed setup by 0.077 ns at six
       lane registers.
     - serious
     - Every step of both levels reads the kit's revision from one setting
       of the flow: synthesis, the cell list, placement and routing repair,
       the clock tree, the ECO stage, sign-off's corners, the hand-off
       models and our timing scripts. ``puw`` is laid out anew from the
       parameterized RTL at 144 MHz in its outline and at release 4.0's pin
       places.
     - The first full pass of ``puw`` on the kit's revision, whose record
       lists the Liberty files that each step's log shows it read and sets
       its margins beside 4.1's in ``runs/``.
   * - R41-2
     - The hand-off manifest of 4.1 names commit ``e7ea67c-dirty``, because
       sign-off's ``--record`` rewrote ``runs/signoff.csv`` in the clone
       before the views were written. The views cannot be tied to a clean
       commit.
     - serious
     - The release steps write the hand-off views before sign-off's record
       rewrites ``runs/signoff.csv``, so the manifest names the commit that
       the views were built from, without local changes.
     - The release build of release 5.0 (SO17), whose manifests name commit
       ``40f3423`` without local changes.
   * - R41-3
     - The product's bench runs took 43 s and 47 s together at its two
       levels in SO12, against sign-off's advice of 40 s. A 640x480 row
       takes twice as long and a frame four times, so the product's
       whole-frame runs at the derivative's size would take about three
       minutes.
     - minor
     - The derivative's runs are strips of 48 rows or fewer, with a whole
       frame only where the frame wrap at 480 rows needs it.
     - The bench time at each level, recorded with the first full passes of
       ``puw`` and ``puw_vga``.
   * - V-1
     - The derivative's bench time was not budgeted. The one run that must
       cross the frame wrap feeds all 480 rows and six of the next frame,
       about 629,800 cycles, four product frames. Gate simulation repeats
       every run eight times and the mutant check once per mutant, so a
       bench near or over 40 s slows both.
     - serious
     - Every run but the frame-wrap runs works on a strip of rows
       (``+rows=N``), the frame-wrap runs carry every frame-end check, and
       the runs' time is measured and recorded.
     - The derivative's bench in its first full pass (run V3), with the
       time of its runs together.
   * - V-2
     - Laying ``puw`` out anew at the head of the repository leaves release
       4.1's ECO level (``puw_eco2``) without the routed database that its
       frozen start names, and the section did not say what becomes of it.
     - serious
     - ``puw_eco2`` and the measurement configuration leave the head, and
       release 4.1 rebuilds from its commit c3662b4. The product's new RTL
       is proved equal to 4.1's synthesized netlist, which is rebuilt from
       that commit.
     - ``make equiv-release`` (in CI) and the product's first full pass
       (run SO13).
   * - V-3
     - The section called 62,000 cells the ceiling. Sign-off lets the
       synthesized netlist hold 1.5 times the locked size, 93,000 logic
       cells.
     - minor
     - The section quotes the bar as sign-off applies it.
     - Sign-off's ``size`` check at both levels.
   * - V-4
     - The retry decision's budget was worked at a lead of 1.2 ns with
       0.40 ns of macro setup. At the lead window's upper edge (1.50 ns) and
       with ``B_MEN``'s setup of 0.57 ns it has 5.61 ns, about 5.3 ns of
       logic and wire after the derate, which must also cover about 2.5 mm of
       route to window macro 3.
     - minor
     - The section gives the budget at the window's upper edge.
     - ``make check-retry`` at the slow corner on the routed layout of
       ``puw_vga`` (run V3).
   * - V-5
     - The outline and the floorplan figures rested on the product's
       505,000 um2 of cells while the size plan gave 540,000 um2, so the
       section carried two outlines.
     - minor
     - The outline and the floorplan figures come from the trial netlist
       (run V1, 541,188 um2): 3183.84 x 2124.36 um at 51.92%.
     - The floorplan check at each placement of ``puw_vga``, in CI.
   * - V-6
     - The width of the stages' row counters was not derived. If a counter
       had to cover the rows before its frame's first row, 640x480 would
       need ten bits.
     - minor
     - Each stage counts its rows from 0 at its own frame's start, never
       below it, in the wider of the row and column widths: nine bits at
       320x240 and ten at 640x480.
     - The derivative's framing and workload runs across the frame wrap,
       with every assertion on.
   * - V-7
     - The section's clock table gave a setup uncertainty for ``clk`` alone.
       The requirements ask 3% of each period: 0.5 ns on ``hclk`` and 1.2 ns
       in the shift mode.
     - minor
     - The table gives the setup uncertainty of each clock in each mode.
     - Sign-off's ``sdc`` check against ``puw_vga``'s limits.
   * - R5-1
     - Sign-off's mutant check at ``puw_vga`` caught 23 of 30 against the
       bar of 26 in SO14 (control 17 of 20, met). The seven survivors were
       argued to change no output by reasoning alone.
     - serious
     - None in the design. Four different attempts: bench runs aimed at each
       survivor, checks of every output in cycles without valid, sign-off's
       proofs at three patience settings, and our own 30-minute proofs. None
       caught or proved a survivor, and each survivor's reason why no port
       shows it is in ``signoff/pending``, so the level is not signed off.
     - Sign-off's ``mutants`` check of the release build of 5.0, and
       ``runs/r5-closure.rst`` and ``runs/m5-mutant-proofs-vga.rst`` for the
       attempts.
   * - R5-2
     - Hold at the fast corner of ``puw_vga`` was +0.003 ns in ``shift`` and
       +0.021 ns in ``func`` on the flow's layout, and the ECO stage had not
       run at that level. The thinnest path was not the reset's removal but
       the event request into its synchronizer, a crossing from ``clk`` to
       ``hclk`` that only the shift mode times for hold.
     - serious
     - The flow's constraints restore hold on the crossings, so the clock
       tree stage and global routing repair them, and the ECO stage closes
       ``puw_vga`` as it closes ``puw``.
     - Sign-off's ``slack`` and our hold-buffer check on both levels'
       layouts in the release build of 5.0.
   * - R5-3
     - Synthesis left 110 register bits of ``puw_vga`` on the free clock
       (the first-frequency input entries, their write pointer and the frame
       count), which it gated at 320x240, 19 gates fewer than the product.
     - minor
     - Those registers sit behind wrapped clock gates in the RTL at both
       levels. The product's RTL stayed equivalent to release 4.1's netlist
       in 5.0.
     - ``make gating`` at both levels (4,521 gated bits at ``puw_vga``,
       4,411 before, and 4,018 at ``puw`` as before) and ``make
       equiv-release``.
   * - R5-4
     - The README's table of ``puw_vga`` called the locked 62,000 cells the
       planned size, which is about 30,500.
     - minor
     - The table gives the planned size and the limit apart.
     - The README of release 5.0.
   * - R51-1
     - A framing event or FRAME_DONE that the core raised while its
       handshake's acknowledge was high was dropped, though the AHB side had
       already set the bit, which software may have cleared: the event came
       after the W1C and the bit stayed 0.
     - serious
     - Such an event is held in a pending bit and raises a request of its
       own once the handshake is idle.
     - The bench's ``events`` run at both levels (it fails on 9d69731) in
       sign-off's ``bench`` check.
   * - R51-2
     - ``make signoff`` ran the four-state reset run on the RTL alone; the
       run on the routed netlist stood only in a target that nothing called,
       and the release 5.0 record claimed it for both layouts.
     - serious
     - ``signoff-level`` runs it on each level's final routed netlist and
       writes what each own check ran on.
     - ``check-xprop-netlist`` in the release build of 5.1 at both levels.
   * - R51-3
     - At ``puw_vga`` the held net from ``f1_valid`` to its input buffer,
       1,335 um away, broke the Metal5 antenna rule, and a held net takes no
       diode.
     - serious
     - Each input port's buffer moves to the row site nearest its pin
       before detailed placement.
     - Sign-off's ``antenna`` check in the release build of 5.1 at both
       levels.

Known blemishes
---------------

The 1.x RTL kept one unused input, the ``slot_b_d`` port of ``puw_unwrap``.
It was removed with the RTL change of release 2.0.
