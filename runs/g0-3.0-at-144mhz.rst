G0: release 3.0's routed database at 144 MHz
============================================

Run G0 timed 3.0's routed database, as SO9 built it, against 4.0's
constraints at commit 8f9ed88: ``clk`` at 6.944 ns with 0.209 ns of setup
uncertainty, and the crossing and reset bounds at one ``clk`` period. We
copied SO9's ``6_final`` DEF and GDS into a scratch checkout of 8f9ed88 and
ran sign-off's timing groups alone, which extract parasitics afresh and time
both modes at the slow, typical and fast corners.

.. code-block:: text

   signoff run signoff/puw.toml --only slack,clocks,electrical --out build/signoff/g0
   PASS  electrical   19 of 19 items passed
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.22002 ns (at least 0),
         u_match.block_col[0]$_DFFE_PP0P_/Q to
         u_min_tree.g_group[4].g_stage.runner_sad[2]$_DFF_PP0_/D;
         84 of 11842 endpoints miss, by 4.624 ns in all
   PASS  clocks       16 of 16 items passed

``make path-classes`` then read the same DEF with sign-off's extracted
parasitics and took the worst path to every endpoint in each mode and
corner. Its figures equal sign-off's (-0.220 ns, 84 endpoints). It reads the
flow's copy of the standard-cell Liberty, as sign-off does. The kit's own
copy, which synthesis reads, is a later revision with slower arcs and gave
-0.543 ns and 647 endpoints on the same layout, so the script would have
judged the block by the wrong library.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, slow
     - -0.220 (84 endpoints, TNS -4.624)
     - +0.311
   * - func, fast
     - +3.947
     - +0.075
   * - shift, slow
     - +16.120
     - +0.260
   * - shift, fast
     - +20.172
     - +0.075

Failing classes in ``func`` at the slow corner, with the classes that come
within 0.5 ns (all tables: ``runs/g0-classes.rst``):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Failing
     - TNS (ns)
     - Worst path
   * - lanes into the tree
     - -0.220
     - 32
     - -2.484
     - ``u_match.block_col[0]`` to ``u_min_tree.g_group[4].g_stage.runner_sad[2]``
   * - matcher and lanes
     - -0.173
     - 39
     - -1.618
     - ``u_match.lane_run[3]`` to ``u_match.g_row[3].g_column[3].u_lane.sum[11]``
   * - macro read into the pin registers
     - -0.130
     - 11
     - -0.439
     - ``u_f1_store.g_ram[2].u_ram.u_macro/B_DOUT[20]`` to ``u_f1_store.g_ram[2].u_ram.b_rdata_q[20]``
   * - minimum tree
     - -0.044
     - 2
     - -0.083
     - ``u_ctrl.slot_b_q`` to ``u_min_tree.g_group[1].g_stage.runner_sad[12]``
   * - retry decision into port B
     - +0.087
     - 0
     - 0
     - ``u_unwrap.residual_thresh_q[0]`` to ``u_win_store.g_ram[3].u_ram.u_macro/B_MEN``
   * - other macro address, enable and data
     - +0.109
     - 0
     - 0
     - ``u_f2_in.head_q[20]`` to ``u_win_store.g_ram[3].u_ram.u_macro/A_ADDR[4]``
   * - warp
     - +0.110
     - 0
     - 0
     - ``u_warp.u_stage.col[3]`` to ``u_warp.read_best_addr_q[7]``
   * - ports
     - +0.116
     - 0
     - 0
     - ``depth_ready`` to ``u_out.port_q[17]``
   * - clock-gate enables
     - +0.233
     - 0
     - 0
     - ``u_f1_in.read_ptr_q[0]`` to ``u_min_tree.u_lower_gate``
   * - residual test
     - +0.481
     - 0
     - 0
     - ``u_f1_in.read_ptr_q[0]`` to ``u_unwrap.residual_q[1]``

Reset recovery has +1.171 ns, the vote +1.897 ns, the crossing bounds
+4.616 ns and the tree into the warp +5.760 ns.

The two worst classes start at control registers of the matcher that fan
out to all 35 lanes and to the tree's group stage. 3.0 was synthesized and
repaired against 8.333 ns, so nothing built them for speed. The worst read
comes from the macro at 8.121 ns (a clock at 1.205 ns and 6.916 ns of derated
read), then passes a capacitance buffer (0.300 ns) on its way to a register
579 um from the pin, and reaches it with a 0.28 ns edge, which raises the
register's setup time to 0.397 ns. Of 19 pin registers that we sampled in
four macros of SO9's layout, 10 lie 300 to 740 um from their pins, some on
the far side of the next macro row, and the nearest lies 80 um away. The retry decision has +0.087 ns: the threshold register fans out
through 0.6 ns of buffers before 20 levels of comparator and the enable's
AND-OR. These figures set the measures in the section "Release 4.0: 144
MHz" of ``doc/spec.rst``.
