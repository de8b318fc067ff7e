V1: trial synthesis of both levels from the parameterized RTL
==============================================================

Run V1 synthesized the RTL with the frame size as parameters of ``puw``
(commits dd49371 and 3360e80, and 88b4411, which gives ``puw_vga`` its own
``SEARCH_X`` parameter and changed no gate) at both levels with ``make synth`` and ``make synth
LEVEL=puw_vga``. Synthesis reads the kit's own standard-cell Liberty,
``sg13g2_stdcell_slow_1p08V_125C.lib`` from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib`` (revision 0.1.4), as
its run record ``build/synth/run.json`` shows, with the level's SRAM Liberty.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``puw`` at 144 MHz
     - ``puw_vga`` at 120 MHz
   * - cells
     - 29,690
     - 30,938
   * - logic cells, buffers, inverters
     - 29,001, 669, 2,431
     - 30,106, 812, 2,274
   * - registers
     - 5,445
     - 5,978
   * - clock gates
     - 159
     - 140
   * - standard-cell area
     - 504,142 um2
     - 541,188 um2
   * - macro area
     - 1,506,501 um2 (ten 512x32)
     - 2,641,673 um2 (ten 1024x32)
   * - worst slack, ideal clocks before repair
     - -1.110 ns
     - -1.625 ns (TNS -484.4 ns)
   * - run time
     - 8.5 s
     - 11.4 s

At 320x240 the netlist is release 4.1's byte for byte, but for the names of
the ten macros, which the SRAM wrapper's generate block moves from
``u_ram.u_macro`` to ``u_ram.g_macro.u_macro``. ``make equiv-release``
rebuilds 4.1's netlist from commit c3662b4 with that tree's own synthesis
and proves the new RTL equal to it: EQUIVALENT, exit 0, 72 outputs and 3,120
SRAM pins compared, 13 s for the checker and 35 s with both syntheses. The
checker pairs macros by instance name, so a copy of the release netlist and
its hints takes the new names first, and the target stops unless exactly ten
instances changed.

The derivative comes to 1,248 more cells and 37,046 um2 more than the
product. The vector store doubles from 40 to 80 blocks (480 registers with
their multiplexers), and some 100 column, row and address registers gain a
bit. That is close to the plan's 30,500 cells and 540,000 um2, so the planned
size in the specification stands, and the outline follows from this netlist
(run V2). The locked size of 62,000 cells is far above it.

The derivative has 19 fewer clock gates. Synthesis no longer gates
``u_f1_in.entry_q`` (92 bits), its write pointer and ``frame_count_q``, 110
register bits in all, at 640x480. ``puw`` synthesized as the top at that
size loses the same gates, so the frame size causes it, not the derivative's
top. It costs power only, and it is left for the closing work.

The ideal-clock misses are the macro reads before the macro clock lead, which
the clock tree provides, and the lanes' bank select (``block_col[0]``, a
fan-out of about 455 before repair) through the bank multiplexer into the
tree, which the product has as well. At 640x480 the warp's look-up in the
80-entry vector store and the tree's frame-edge checks on ``block_row`` and
``block_col`` take 0.5 to 0.9 ns more by ideal clocks than at 320x240.
Synthesis's own layout estimate meets 8.333 ns by 0.046 ns, so no path was
pipelined, and placed timing decided (run V2).
