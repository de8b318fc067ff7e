Path classes of G0: release 3.0's routed database (SO9) at 144 MHz, written by make path-classes
================================================================================================

func_slow, setup
----------------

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
     - ``u_match.block_col[0]$_DFFE_PP0P_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[2]$_DFF_PP0_``
   * - matcher and lanes
     - -0.173
     - 39
     - -1.618
     - ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[3].u_lane.sum[11]$_DFF_PP0_``
   * - macro read into the pin registers
     - -0.130
     - 11
     - -0.439
     - ``u_f1_store.g_ram[2].u_ram.u_macro/B_DOUT[20]`` to ``u_f1_store.g_ram[2].u_ram.b_rdata_q[20]$_DFF_P_``
   * - minimum tree
     - -0.044
     - 2
     - -0.083
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[1].g_stage.runner_sad[12]$_DFF_PP0_``
   * - retry decision into port B
     - +0.087
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[0]$_DFFE_PP0P_`` to ``u_win_store.g_ram[3].u_ram.u_macro/B_MEN``
   * - other macro address, enable and data
     - +0.109
     - 0
     - 0.000
     - ``u_f2_in.head_q[20]$_DFFE_PP0P_`` to ``u_win_store.g_ram[3].u_ram.u_macro/A_ADDR[4]``
   * - warp
     - +0.110
     - 0
     - 0.000
     - ``u_warp.u_stage.col[3]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[7]$_DFFE_PP0P_``
   * - ports
     - +0.116
     - 0
     - 0.000
     - ``depth_ready`` to ``u_out.port_q[17]$_DFFE_PP0P_``
   * - clock-gate enables
     - +0.233
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_min_tree.u_lower_gate.u_cell``
   * - residual test
     - +0.481
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_unwrap.residual_q[1]$_DFFE_PP0P_``
   * - other, into u_ctrl
     - +0.979
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_ctrl.pixel_slot_q$_DFFE_PP0P_``
   * - reset recovery and removal
     - +1.171
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_unwrap.test_retry_slot_q[1]$_DFF_PP0_``
   * - other, into u_f1_in
     - +1.835
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_f1_in.framing_q$_DFF_PP0_``
   * - other, into u_win_store
     - +1.860
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[0]$_DFFE_PP0P_`` to ``u_win_store.retry_taken_q[3]$_DFF_PP0_``
   * - vote
     - +1.897
     - 0
     - 0.000
     - ``u_vote.count_a_q[6]$_DFF_PP0_`` to ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_``
   * - other, into u_out
     - +1.929
     - 0
     - 0.000
     - ``u_vote.count_a_q[6]$_DFF_PP0_`` to ``u_out.entry_q[1][6]$_DFFE_PP0P_``
   * - other, into u_f1_store
     - +2.550
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_f1_store.p1_macro_q$_DFFE_PP0P_``
   * - crossing bounds
     - +4.616
     - 0
     - 0.000
     - ``u_regs.hold_amp_min_q[7]$_DFFE_PP_`` to ``u_ctrl.amp_min_q[1][7]$_DFFE_PP0P_``
   * - other, into u_regs
     - +5.050
     - 0
     - 0.000
     - ``u_f1_store.g_ram[1].u_ram.b_rdata_q[6]$_DFF_P_`` to ``u_regs.event_req_q[3]$_DFF_PP0_``
   * - other, into u_f2_in
     - +5.071
     - 0
     - 0.000
     - ``u_f2_in.head_q[21]$_DFFE_PP0P_`` to ``u_f2_in.head_q[17]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +5.656
     - 0
     - 0.000
     - ``u_win_store.g_copy[0].copy_q[27]$_DFF_PP0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
   * - tree into the warp
     - +5.760
     - 0
     - 0.000
     - ``u_min_tree.runner_store[35][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.row[1]$_DFFE_PP0P_``

Worst paths, lanes into the tree:

- -0.220 ns, ``u_match.block_col[0]$_DFFE_PP0P_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[2]$_DFF_PP0_``
- -0.177 ns, ``u_match.block_col[0]$_DFFE_PP0P_`` to ``u_min_tree.g_group[4].g_stage.runner_lane[0]$_DFF_PP0_``
- -0.164 ns, ``u_match.block_col[0]$_DFFE_PP0P_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[9]$_DFF_PP0_``

Worst paths, matcher and lanes:

- -0.173 ns, ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[3].u_lane.sum[11]$_DFF_PP0_``
- -0.154 ns, ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[3].u_lane.sum[12]$_DFF_PP0_``
- -0.145 ns, ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[3].u_lane.g_bank[0].bank_q[11]$_DFF_PP0_``

Worst paths, macro read into the pin registers:

- -0.130 ns, ``u_f1_store.g_ram[2].u_ram.u_macro/B_DOUT[20]`` to ``u_f1_store.g_ram[2].u_ram.b_rdata_q[20]$_DFF_P_``
- -0.075 ns, ``u_f1_store.g_ram[2].u_ram.u_macro/B_DOUT[10]`` to ``u_f1_store.g_ram[2].u_ram.b_rdata_q[10]$_DFF_P_``
- -0.054 ns, ``u_f1_store.g_ram[2].u_ram.u_macro/B_DOUT[19]`` to ``u_f1_store.g_ram[2].u_ram.b_rdata_q[19]$_DFF_P_``

Worst paths, minimum tree:

- -0.044 ns, ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[1].g_stage.runner_sad[12]$_DFF_PP0_``
- -0.039 ns, ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[6].g_stage.runner_sad[12]$_DFF_PP0_``
- +0.030 ns, ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[5].g_stage.runner_sad[6]$_DFF_PP0_``

Worst paths, retry decision into port B:

- +0.087 ns, ``u_unwrap.residual_thresh_q[0]$_DFFE_PP0P_`` to ``u_win_store.g_ram[3].u_ram.u_macro/B_MEN``
- +0.270 ns, ``u_unwrap.residual_thresh_q[0]$_DFFE_PP0P_`` to ``u_win_store.g_ram[0].u_ram.u_macro/B_MEN``
- +0.295 ns, ``u_unwrap.residual_thresh_q[0]$_DFFE_PP0P_`` to ``u_win_store.g_ram[2].u_ram.u_macro/B_MEN``

Worst paths, other macro address, enable and data:

- +0.109 ns, ``u_f2_in.head_q[20]$_DFFE_PP0P_`` to ``u_win_store.g_ram[3].u_ram.u_macro/A_ADDR[4]``
- +0.156 ns, ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_f1_store.g_ram[2].u_ram.u_macro/B_MEN``
- +0.234 ns, ``u_f2_in.head_q[20]$_DFFE_PP0P_`` to ``u_win_store.g_ram[0].u_ram.u_macro/A_ADDR[7]``

Worst paths, warp:

- +0.110 ns, ``u_warp.u_stage.col[3]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[7]$_DFFE_PP0P_``
- +0.116 ns, ``u_warp.u_stage.col[3]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[8]$_DFFE_PP0P_``
- +0.205 ns, ``u_warp.u_stage.col[7]$_DFFE_PP0P_`` to ``u_warp.read_best_slot_q[1]$_DFFE_PP0P_``

Worst paths, ports:

- +0.116 ns, ``depth_ready`` to ``u_out.port_q[17]$_DFFE_PP0P_``
- +0.218 ns, ``f1_valid`` to ``u_f1_in.ready_q$_DFF_PP0_``
- +0.281 ns, ``depth_ready`` to ``u_out.port_q[9]$_DFFE_PP0P_``

Worst paths, clock-gate enables:

- +0.233 ns, ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_min_tree.u_lower_gate.u_cell``
- +1.333 ns, ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_win_store.g_ram[0].u_ram.u_a_capture_gate.u_cell``
- +1.366 ns, ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_win_store.g_ram[1].u_ram.u_a_capture_gate.u_cell``


func_slow, hold
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Failing
     - TNS (ns)
     - Worst path
   * - ports
     - +0.311
     - 0
     - 0.000
     - ``hwdata[15]`` to ``u_regs.res_thresh_q[15]$_DFFE_PN0P_``
   * - residual test
     - +0.323
     - 0
     - 0.000
     - ``u_vote.gather_pixel_q[18]$_DFF_PP0_`` to ``u_unwrap.retry_pixel_q[13]$_DFF_PP0_``
   * - other, into u_win_store
     - +0.330
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[1]$_DFF_PP0_`` to ``u_win_store.g_ram[2].u_ram.b_rdata_q[6]$_DFF_P_``
   * - minimum tree
     - +0.357
     - 0
     - 0.000
     - ``u_min_tree.g_level[6].g_node[0].g_stage.runner_lane[5]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[0].g_stage.runner_sad[4]$_DFF_PP0_``
   * - other, into u_f1_store
     - +0.359
     - 0
     - 0.000
     - ``u_f1_store.g_ram[0].u_ram.a_rdata_q[13]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[12]$_DFF_P_``
   * - matcher and lanes
     - +0.367
     - 0
     - 0.000
     - ``u_match.g_row[1].g_column[4].u_lane.sum[10]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[3].u_lane.sum[6]$_DFF_PP0_``
   * - other, into u_ctrl
     - +0.386
     - 0
     - 0.000
     - ``u_min_tree.runner_store[6][1]$_DFFE_PP0P_`` to ``u_ctrl.base_q[1][2]$_DFFE_PP0P_``
   * - other, into u_f1_in
     - +0.390
     - 0
     - 0.000
     - ``u_f1_store.g_ram[0].u_ram.a_rdata_q[6]$_DFF_P_`` to ``u_f1_in.entry_q[1][10]$_DFFE_PP0P_``
   * - lanes into the tree
     - +0.400
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[2].u_lane.g_bank[0].bank_q[2]$_DFF_PP0_`` to ``u_min_tree.g_group[6].g_stage.best_sad[0]$_DFF_PP0_``
   * - vote
     - +0.405
     - 0
     - 0.000
     - ``u_vote.chosen_dist_q[1]$_DFFE_PP0P_`` to ``u_vote.count_dist_b_q[2]$_DFF_PP0_``
   * - other, into u_out
     - +0.406
     - 0
     - 0.000
     - ``u_vote.right_q[13]$_DFF_PP0_`` to ``u_out.entry_q[2][20]$_DFFE_PP0P_``
   * - reset recovery and removal
     - +0.411
     - 0
     - 0.000
     - ``hresetn`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
   * - warp
     - +0.430
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_warp.wait_tag_q$_DFFE_PP0P_``
   * - other macro address, enable and data
     - +0.447
     - 0
     - 0.000
     - ``u_vote.chosen_col_q[0]$_DFFE_PP0P_`` to ``u_vote.u_ram.u_macro/A_BM[10]``
   * - other, into u_regs
     - +0.450
     - 0
     - 0.000
     - ``u_regs.error_second_q$_DFF_PN0_`` to ``u_regs.res_thresh_q[16]$_DFFE_PN0P_``
   * - other, into u_f2_in
     - +0.503
     - 0
     - 0.000
     - ``u_f2_in.second_q[14]$_DFFE_PP0P_`` to ``u_f2_in.head_q[22]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +0.509
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
   * - tree into the warp
     - +0.524
     - 0
     - 0.000
     - ``u_min_tree.runner_store[6][2]$_DFFE_PP0P_`` to ``u_warp.u_stage.row[8]$_DFFE_PP0P_``
   * - clock-gate enables
     - +0.861
     - 0
     - 0.000
     - ``u_regs.write_q$_DFF_PN0_`` to ``clockgate$_22``
   * - macro read into the pin registers
     - +5.104
     - 0
     - 0.000
     - ``u_win_store.g_ram[0].u_ram.u_macro/A_DOUT[18]`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[18]$_DFF_P_``


func_fast, setup
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Failing
     - TNS (ns)
     - Worst path
   * - ports
     - +1.621
     - 0
     - 0.000
     - ``f1_valid`` to ``u_f1_in.ready_q$_DFF_PP0_``
   * - matcher and lanes
     - +3.947
     - 0
     - 0.000
     - ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[3].u_lane.sum[11]$_DFF_PP0_``
   * - lanes into the tree
     - +4.031
     - 0
     - 0.000
     - ``u_match.block_col[5]$_DFFE_PP0P_`` to ``u_min_tree.g_group[7].g_stage.runner_sad[0]$_DFF_PP0_``
   * - warp
     - +4.120
     - 0
     - 0.000
     - ``u_warp.u_stage.col[3]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[7]$_DFFE_PP0P_``
   * - retry decision into port B
     - +4.159
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[0]$_DFFE_PP0P_`` to ``u_win_store.g_ram[3].u_ram.u_macro/B_MEN``
   * - minimum tree
     - +4.162
     - 0
     - 0.000
     - ``u_min_tree.g_group[7].g_stage.best_sad[2]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[1].g_stage.runner_sad[1]$_DFF_PP0_``
   * - macro read into the pin registers
     - +4.201
     - 0
     - 0.000
     - ``u_win_store.g_ram[5].u_ram.u_macro/B_DOUT[15]`` to ``u_win_store.g_ram[5].u_ram.b_rdata_q[15]$_DFF_P_``
   * - clock-gate enables
     - +4.216
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_min_tree.u_lower_gate.u_cell``
   * - other macro address, enable and data
     - +4.229
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_f1_store.g_ram[2].u_ram.u_macro/B_MEN``
   * - residual test
     - +4.300
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_unwrap.residual_q[1]$_DFFE_PP0P_``
   * - other, into u_ctrl
     - +4.457
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_ctrl.pixel_slot_q$_DFFE_PP0P_``
   * - reset recovery and removal
     - +4.549
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_unwrap.test_retry_slot_q[1]$_DFF_PP0_``
   * - other, into u_win_store
     - +4.812
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[0]$_DFFE_PP0P_`` to ``u_win_store.retry_taken_q[3]$_DFF_PP0_``
   * - other, into u_f1_in
     - +4.844
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_f1_in.framing_q$_DFF_PP0_``
   * - vote
     - +4.845
     - 0
     - 0.000
     - ``u_vote.count_a_q[6]$_DFF_PP0_`` to ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_``
   * - other, into u_out
     - +4.854
     - 0
     - 0.000
     - ``u_vote.count_a_q[6]$_DFF_PP0_`` to ``u_out.entry_q[0][1]$_DFFE_PP0P_``
   * - other, into u_f1_store
     - +5.152
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_f1_store.p1_macro_q$_DFFE_PP0P_``
   * - crossing bounds
     - +6.119
     - 0
     - 0.000
     - ``u_regs.hold_amp_min_q[7]$_DFFE_PP_`` to ``u_ctrl.amp_min_q[1][7]$_DFFE_PP0P_``
   * - other, into u_regs
     - +6.130
     - 0
     - 0.000
     - ``u_f1_store.g_ram[1].u_ram.b_rdata_q[6]$_DFF_P_`` to ``u_regs.event_req_q[3]$_DFF_PP0_``
   * - other, into u_f2_in
     - +6.159
     - 0
     - 0.000
     - ``u_f2_in.head_q[21]$_DFFE_PP0P_`` to ``u_f2_in.head_q[17]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +6.329
     - 0
     - 0.000
     - ``u_win_store.g_copy[0].copy_q[27]$_DFF_PP0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
   * - tree into the warp
     - +6.343
     - 0
     - 0.000
     - ``u_min_tree.runner_store[35][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.row[1]$_DFFE_PP0P_``


func_fast, hold
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Failing
     - TNS (ns)
     - Worst path
   * - ports
     - +0.075
     - 0
     - 0.000
     - ``scan_in[0]`` to ``u_match.g_row[3].g_column[2].u_lane.sum[12]$_DFF_PP0_``
   * - minimum tree
     - +0.093
     - 0
     - 0.000
     - ``u_min_tree.g_level[6].g_node[0].g_stage.runner_lane[5]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[0].g_stage.runner_sad[4]$_DFF_PP0_``
   * - matcher and lanes
     - +0.093
     - 0
     - 0.000
     - ``u_match.g_row[3].g_column[3].u_lane.sum[9]$_DFF_PP0_`` to ``u_match.g_row[3].g_column[3].u_lane.g_bank[1].bank_q[7]$_DFF_PP0_``
   * - residual test
     - +0.099
     - 0
     - 0.000
     - ``u_win_store.g_copy[2].copy_q[6]$_DFF_PP0_`` to ``u_unwrap.delay_p2_q[13]$_DFF_PP0_``
   * - other, into u_f1_in
     - +0.105
     - 0
     - 0.000
     - ``u_f1_store.g_ram[0].u_ram.a_rdata_q[6]$_DFF_P_`` to ``u_f1_in.entry_q[1][10]$_DFFE_PP0P_``
   * - other, into u_win_store
     - +0.111
     - 0
     - 0.000
     - ``u_match.g_row[1].g_column[5].u_lane.g_bank[1].bank_q[9]$_DFF_PP0_`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[5]$_DFF_P_``
   * - other, into u_f1_store
     - +0.113
     - 0
     - 0.000
     - ``u_f1_store.g_ram[0].u_ram.a_rdata_q[13]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[12]$_DFF_P_``
   * - lanes into the tree
     - +0.122
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[2].u_lane.g_bank[0].bank_q[12]$_DFF_PP0_`` to ``u_min_tree.g_group[6].g_stage.runner_lane[0]$_DFF_PP0_``
   * - other, into u_ctrl
     - +0.125
     - 0
     - 0.000
     - ``u_min_tree.runner_store[6][1]$_DFFE_PP0P_`` to ``u_ctrl.base_q[1][2]$_DFFE_PP0P_``
   * - other, into u_out
     - +0.128
     - 0
     - 0.000
     - ``u_unwrap.retry_pixel_q[15]$_DFF_PP0_`` to ``u_out.space_q$_DFF_PP0_``
   * - reset recovery and removal
     - +0.130
     - 0
     - 0.000
     - ``hresetn`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
   * - warp
     - +0.132
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_warp.wait_tag_q$_DFFE_PP0P_``
   * - vote
     - +0.132
     - 0
     - 0.000
     - ``u_unwrap.sample_pixel_q[16]$_DFF_PP0_`` to ``u_vote.u_stage.tag$_DFFE_PP0P_``
   * - other macro address, enable and data
     - +0.138
     - 0
     - 0.000
     - ``u_vote.chosen_col_q[0]$_DFFE_PP0P_`` to ``u_vote.u_ram.u_macro/A_BM[10]``
   * - other, into u_regs
     - +0.152
     - 0
     - 0.000
     - ``u_regs.error_second_q$_DFF_PN0_`` to ``u_regs.res_thresh_q[16]$_DFFE_PN0P_``
   * - other, into u_f2_in
     - +0.170
     - 0
     - 0.000
     - ``u_win_store.g_ram[3].u_ram.b_rdata_q[20]$_DFF_P_`` to ``u_f2_in.second_q[1]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +0.178
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
   * - tree into the warp
     - +0.188
     - 0
     - 0.000
     - ``u_min_tree.runner_store[6][2]$_DFFE_PP0P_`` to ``u_warp.u_stage.row[8]$_DFFE_PP0P_``
   * - clock-gate enables
     - +0.317
     - 0
     - 0.000
     - ``u_regs.write_q$_DFF_PN0_`` to ``clockgate$_22``
   * - macro read into the pin registers
     - +1.833
     - 0
     - 0.000
     - ``u_win_store.g_ram[0].u_ram.u_macro/A_DOUT[18]`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[18]$_DFF_P_``

Worst paths, ports:

- +0.075 ns, ``scan_in[0]`` to ``u_match.g_row[3].g_column[2].u_lane.sum[12]$_DFF_PP0_``
- +0.092 ns, ``f2_phase[3]`` to ``u_f2_in.head_q[3]$_DFFE_PP0P_``
- +0.093 ns, ``f2_phase[3]`` to ``u_f2_in.second_q[3]$_DFFE_PP0P_``

Worst paths, minimum tree:

- +0.093 ns, ``u_min_tree.g_level[6].g_node[0].g_stage.runner_lane[5]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[0].g_stage.runner_sad[4]$_DFF_PP0_``
- +0.105 ns, ``u_warp.read_valid_q$_DFFE_PP0P_`` to ``u_min_tree.best_store[13][0]$_DFFE_PP0P_``
- +0.111 ns, ``u_win_store.column_late_q$_DFF_PP0_`` to ``u_min_tree.best_store[36][4]$_DFFE_PP0P_``

Worst paths, matcher and lanes:

- +0.093 ns, ``u_match.g_row[3].g_column[3].u_lane.sum[9]$_DFF_PP0_`` to ``u_match.g_row[3].g_column[3].u_lane.g_bank[1].bank_q[7]$_DFF_PP0_``
- +0.094 ns, ``u_match.g_row[3].g_column[3].u_lane.sum[12]$_DFF_PP0_`` to ``u_match.g_row[0].g_column[4].u_lane.g_bank[0].bank_q[3]$_DFF_PP0_``
- +0.098 ns, ``u_match.g_row[2].g_column[3].u_lane.sum[12]$_DFF_PP0_`` to ``u_match.g_row[3].g_column[3].u_lane.g_bank[1].bank_q[3]$_DFF_PP0_``

Worst paths, residual test:

- +0.099 ns, ``u_win_store.g_copy[2].copy_q[6]$_DFF_PP0_`` to ``u_unwrap.delay_p2_q[13]$_DFF_PP0_``
- +0.101 ns, ``u_vote.gather_pixel_q[2]$_DFF_PP0_`` to ``u_unwrap.cand_col[7]$_DFF_PP0_``
- +0.102 ns, ``u_win_store.g_copy[2].copy_q[18]$_DFF_PP0_`` to ``u_unwrap.sample_p2_q[1]$_DFF_PP0_``

Worst paths, other, into u_f1_in:

- +0.105 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[6]$_DFF_P_`` to ``u_f1_in.entry_q[1][10]$_DFFE_PP0P_``
- +0.142 ns, ``u_f1_in.entry_q[2][22]$_DFFE_PP0P_`` to ``u_f1_in.entry_q[3][4]$_DFFE_PP0P_``
- +0.144 ns, ``u_f1_in.entry_q[0][15]$_DFFE_PP0P_`` to ``u_f1_in.entry_q[1][15]$_DFFE_PP0P_``

Worst paths, other, into u_win_store:

- +0.111 ns, ``u_match.g_row[1].g_column[5].u_lane.g_bank[1].bank_q[9]$_DFF_PP0_`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[5]$_DFF_P_``
- +0.114 ns, ``u_match.g_row[1].g_column[5].u_lane.g_bank[1].bank_q[12]$_DFF_PP0_`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[22]$_DFF_P_``
- +0.115 ns, ``u_win_store.g_copy[2].copy_q[5]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[5]$_DFF_PP0_``

Worst paths, other, into u_f1_store:

- +0.113 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[13]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[12]$_DFF_P_``
- +0.118 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[2]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[3]$_DFF_P_``
- +0.159 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[30]$_DFF_P_`` to ``u_f1_store.mcol_odd_q$_DFFE_PP0P_``

Worst paths, lanes into the tree:

- +0.122 ns, ``u_match.g_row[2].g_column[2].u_lane.g_bank[0].bank_q[12]$_DFF_PP0_`` to ``u_min_tree.g_group[6].g_stage.runner_lane[0]$_DFF_PP0_``
- +0.122 ns, ``u_match.g_row[2].g_column[2].u_lane.g_bank[0].bank_q[2]$_DFF_PP0_`` to ``u_min_tree.g_group[6].g_stage.best_sad[0]$_DFF_PP0_``
- +0.122 ns, ``u_match.g_row[2].g_column[2].u_lane.g_bank[0].bank_q[11]$_DFF_PP0_`` to ``u_min_tree.g_group[6].g_stage.runner_sad[1]$_DFF_PP0_``

Worst paths, other, into u_ctrl:

- +0.125 ns, ``u_min_tree.runner_store[6][1]$_DFFE_PP0P_`` to ``u_ctrl.base_q[1][2]$_DFFE_PP0P_``
- +0.125 ns, ``u_unwrap.sample_pixel_q[13]$_DFF_PP0_`` to ``u_ctrl.thresh_q[1][3]$_DFFE_PP0P_``
- +0.126 ns, ``u_unwrap.test_pixel_q[12]$_DFF_PP0_`` to ``u_ctrl.amp_min_q[1][3]$_DFFE_PP0P_``

Worst paths, other, into u_out:

- +0.128 ns, ``u_unwrap.retry_pixel_q[15]$_DFF_PP0_`` to ``u_out.space_q$_DFF_PP0_``
- +0.129 ns, ``u_vote.right_q[13]$_DFF_PP0_`` to ``u_out.entry_q[2][20]$_DFFE_PP0P_``
- +0.129 ns, ``u_vote.right_q[15]$_DFF_PP0_`` to ``u_out.count_q[0]$_DFF_PP0_``

Worst paths, reset recovery and removal:

- +0.130 ns, ``hresetn`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
- +0.133 ns, ``hresetn`` to ``u_regs.res_thresh_q[12]$_DFFE_PN0P_``
- +0.133 ns, ``hresetn`` to ``u_regs.res_thresh_q[14]$_DFFE_PN0P_``

Worst paths, warp:

- +0.132 ns, ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_warp.wait_tag_q$_DFFE_PP0P_``
- +0.139 ns, ``u_unwrap.delay_pixel_q[3]$_DFF_PP0_`` to ``u_warp.try_intensity[3]$_DFFE_PP0P_``
- +0.139 ns, ``u_win_store.g_copy[4].copy_q[27]$_DFF_PP0_`` to ``u_warp.try_p2[3]$_DFFE_PP0P_``

Worst paths, vote:

- +0.132 ns, ``u_unwrap.sample_pixel_q[16]$_DFF_PP0_`` to ``u_vote.u_stage.tag$_DFFE_PP0P_``
- +0.137 ns, ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_`` to ``u_vote.count_dist_a_q[2]$_DFF_PP0_``
- +0.138 ns, ``u_vote.chosen_dist_q[1]$_DFFE_PP0P_`` to ``u_vote.count_dist_b_q[2]$_DFF_PP0_``

Worst paths, other macro address, enable and data:

- +0.138 ns, ``u_vote.chosen_col_q[0]$_DFFE_PP0P_`` to ``u_vote.u_ram.u_macro/A_BM[10]``
- +0.139 ns, ``u_vote.chosen_col_q[0]$_DFFE_PP0P_`` to ``u_vote.u_ram.u_macro/A_BM[9]``
- +0.139 ns, ``u_vote.chosen_col_q[0]$_DFFE_PP0P_`` to ``u_vote.u_ram.u_macro/A_BM[8]``

Worst paths, other, into u_regs:

- +0.152 ns, ``u_regs.error_second_q$_DFF_PN0_`` to ``u_regs.res_thresh_q[16]$_DFFE_PN0P_``
- +0.157 ns, ``u_f1_store.g_ram[2].u_ram.b_rdata_q[5]$_DFF_P_`` to ``u_regs.u_cfg_req_sync.stage2_q$_DFF_PP0_``
- +0.159 ns, ``u_f1_store.g_ram[2].u_ram.b_rdata_q[11]$_DFF_P_`` to ``u_regs.u_cfg_req_sync.stage1_q$_DFF_PP0_``

Worst paths, other, into u_f2_in:

- +0.170 ns, ``u_win_store.g_ram[3].u_ram.b_rdata_q[20]$_DFF_P_`` to ``u_f2_in.second_q[1]$_DFFE_PP0P_``
- +0.170 ns, ``u_win_store.g_ram[3].u_ram.b_rdata_q[16]$_DFF_P_`` to ``u_f2_in.head_q[15]$_DFFE_PP0P_``
- +0.172 ns, ``u_f2_in.second_q[14]$_DFFE_PP0P_`` to ``u_f2_in.head_q[22]$_DFFE_PP0P_``

Worst paths, other, into u_rst_sync:

- +0.178 ns, ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
- +0.180 ns, ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
- +0.223 ns, ``u_win_store.g_copy[0].copy_q[27]$_DFF_PP0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``

Worst paths, tree into the warp:

- +0.188 ns, ``u_min_tree.runner_store[6][2]$_DFFE_PP0P_`` to ``u_warp.u_stage.row[8]$_DFFE_PP0P_``
- +0.191 ns, ``u_min_tree.runner_store[8][4]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[3]$_DFFE_PP0P_``
- +0.192 ns, ``u_min_tree.runner_store[35][5]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[8]$_DFFE_PP0P_``


shift_slow, setup
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Failing
     - TNS (ns)
     - Worst path
   * - reset recovery and removal
     - +16.120
     - 0
     - 0.000
     - ``rst_n`` to ``u_win_store.retry_taken_q[5]$_DFF_PP0_``
   * - ports
     - +19.652
     - 0
     - 0.000
     - ``scan_en`` to ``u_unwrap.residual_q[155]$_DFFE_PP0P_``
   * - lanes into the tree
     - +31.845
     - 0
     - 0.000
     - ``u_match.block_col[0]$_DFFE_PP0P_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[2]$_DFF_PP0_``
   * - matcher and lanes
     - +31.891
     - 0
     - 0.000
     - ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[3].u_lane.sum[11]$_DFF_PP0_``
   * - macro read into the pin registers
     - +31.936
     - 0
     - 0.000
     - ``u_f1_store.g_ram[2].u_ram.u_macro/B_DOUT[20]`` to ``u_f1_store.g_ram[2].u_ram.b_rdata_q[20]$_DFF_P_``
   * - minimum tree
     - +32.021
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[1].g_stage.runner_sad[12]$_DFF_PP0_``
   * - warp
     - +32.175
     - 0
     - 0.000
     - ``u_warp.u_stage.col[3]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[7]$_DFFE_PP0P_``
   * - clock-gate enables
     - +32.298
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_min_tree.u_lower_gate.u_cell``
   * - residual test
     - +32.546
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_unwrap.residual_q[1]$_DFFE_PP0P_``
   * - other, into u_ctrl
     - +33.044
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_ctrl.pixel_slot_q$_DFFE_PP0P_``
   * - other, into u_f1_in
     - +33.900
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_f1_in.framing_q$_DFF_PP0_``
   * - other, into u_win_store
     - +33.925
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[0]$_DFFE_PP0P_`` to ``u_win_store.retry_taken_q[3]$_DFF_PP0_``
   * - vote
     - +33.962
     - 0
     - 0.000
     - ``u_vote.count_a_q[6]$_DFF_PP0_`` to ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_``
   * - other, into u_out
     - +33.994
     - 0
     - 0.000
     - ``u_vote.count_a_q[6]$_DFF_PP0_`` to ``u_out.entry_q[1][6]$_DFFE_PP0P_``
   * - other, into u_f1_store
     - +34.615
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_f1_store.p1_macro_q$_DFFE_PP0P_``
   * - other, into u_regs
     - +35.382
     - 0
     - 0.000
     - ``u_regs.frame_count_q[1]$_DFFE_PN0P_`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
   * - other, into u_f2_in
     - +37.136
     - 0
     - 0.000
     - ``u_f2_in.head_q[21]$_DFFE_PP0P_`` to ``u_f2_in.head_q[17]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +37.721
     - 0
     - 0.000
     - ``u_win_store.g_copy[0].copy_q[27]$_DFF_PP0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
   * - tree into the warp
     - +37.825
     - 0
     - 0.000
     - ``u_min_tree.runner_store[35][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.row[1]$_DFFE_PP0P_``


shift_slow, hold
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Failing
     - TNS (ns)
     - Worst path
   * - other, into u_regs
     - +0.260
     - 0
     - 0.000
     - ``u_regs.event_req_q[2]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[0]$_DFF_PN0_``
   * - ports
     - +0.311
     - 0
     - 0.000
     - ``hwdata[15]`` to ``u_regs.res_thresh_q[15]$_DFFE_PN0P_``
   * - residual test
     - +0.323
     - 0
     - 0.000
     - ``u_vote.gather_pixel_q[18]$_DFF_PP0_`` to ``u_unwrap.retry_pixel_q[13]$_DFF_PP0_``
   * - other, into u_win_store
     - +0.330
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[1]$_DFF_PP0_`` to ``u_win_store.g_ram[2].u_ram.b_rdata_q[6]$_DFF_P_``
   * - minimum tree
     - +0.357
     - 0
     - 0.000
     - ``u_min_tree.g_level[6].g_node[0].g_stage.runner_lane[5]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[0].g_stage.runner_sad[4]$_DFF_PP0_``
   * - other, into u_f1_store
     - +0.359
     - 0
     - 0.000
     - ``u_f1_store.g_ram[0].u_ram.a_rdata_q[13]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[12]$_DFF_P_``
   * - matcher and lanes
     - +0.367
     - 0
     - 0.000
     - ``u_match.g_row[1].g_column[4].u_lane.sum[10]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[3].u_lane.sum[6]$_DFF_PP0_``
   * - other, into u_ctrl
     - +0.386
     - 0
     - 0.000
     - ``u_min_tree.runner_store[6][1]$_DFFE_PP0P_`` to ``u_ctrl.base_q[1][2]$_DFFE_PP0P_``
   * - other, into u_f1_in
     - +0.390
     - 0
     - 0.000
     - ``u_f1_store.g_ram[0].u_ram.a_rdata_q[6]$_DFF_P_`` to ``u_f1_in.entry_q[1][10]$_DFFE_PP0P_``
   * - lanes into the tree
     - +0.400
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[2].u_lane.g_bank[0].bank_q[2]$_DFF_PP0_`` to ``u_min_tree.g_group[6].g_stage.best_sad[0]$_DFF_PP0_``
   * - vote
     - +0.405
     - 0
     - 0.000
     - ``u_vote.chosen_dist_q[1]$_DFFE_PP0P_`` to ``u_vote.count_dist_b_q[2]$_DFF_PP0_``
   * - other, into u_out
     - +0.406
     - 0
     - 0.000
     - ``u_vote.right_q[13]$_DFF_PP0_`` to ``u_out.entry_q[2][20]$_DFFE_PP0P_``
   * - reset recovery and removal
     - +0.411
     - 0
     - 0.000
     - ``hresetn`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
   * - warp
     - +0.430
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_warp.wait_tag_q$_DFFE_PP0P_``
   * - other, into u_f2_in
     - +0.503
     - 0
     - 0.000
     - ``u_f2_in.second_q[14]$_DFFE_PP0P_`` to ``u_f2_in.head_q[22]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +0.509
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
   * - tree into the warp
     - +0.524
     - 0
     - 0.000
     - ``u_min_tree.runner_store[6][2]$_DFFE_PP0P_`` to ``u_warp.u_stage.row[8]$_DFFE_PP0P_``
   * - clock-gate enables
     - +0.861
     - 0
     - 0.000
     - ``u_regs.write_q$_DFF_PN0_`` to ``clockgate$_22``
   * - macro read into the pin registers
     - +5.104
     - 0
     - 0.000
     - ``u_win_store.g_ram[0].u_ram.u_macro/A_DOUT[18]`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[18]$_DFF_P_``

Worst paths, other, into u_regs:

- +0.260 ns, ``u_regs.event_req_q[2]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[0]$_DFF_PN0_``
- +0.417 ns, ``u_ctrl.cfg_ack_q$_DFFE_PP0P_`` to ``u_regs.u_cfg_ack_sync.stage1_q$_DFF_P_``
- +0.417 ns, ``u_regs.event_req_q[4]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[2]$_DFF_PN0_``


shift_fast, setup
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Failing
     - TNS (ns)
     - Worst path
   * - reset recovery and removal
     - +20.172
     - 0
     - 0.000
     - ``rst_n`` to ``u_win_store.retry_taken_q[5]$_DFF_PP0_``
   * - ports
     - +21.496
     - 0
     - 0.000
     - ``scan_en`` to ``u_unwrap.residual_q[155]$_DFFE_PP0P_``
   * - matcher and lanes
     - +36.012
     - 0
     - 0.000
     - ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[3].u_lane.sum[11]$_DFF_PP0_``
   * - lanes into the tree
     - +36.096
     - 0
     - 0.000
     - ``u_match.block_col[5]$_DFFE_PP0P_`` to ``u_min_tree.g_group[7].g_stage.runner_sad[0]$_DFF_PP0_``
   * - warp
     - +36.185
     - 0
     - 0.000
     - ``u_warp.u_stage.col[3]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[7]$_DFFE_PP0P_``
   * - minimum tree
     - +36.227
     - 0
     - 0.000
     - ``u_min_tree.g_group[7].g_stage.best_sad[2]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[1].g_stage.runner_sad[1]$_DFF_PP0_``
   * - macro read into the pin registers
     - +36.266
     - 0
     - 0.000
     - ``u_win_store.g_ram[5].u_ram.u_macro/B_DOUT[15]`` to ``u_win_store.g_ram[5].u_ram.b_rdata_q[15]$_DFF_P_``
   * - clock-gate enables
     - +36.281
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_min_tree.u_lower_gate.u_cell``
   * - residual test
     - +36.365
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_unwrap.residual_q[1]$_DFFE_PP0P_``
   * - other, into u_ctrl
     - +36.522
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_ctrl.pixel_slot_q$_DFFE_PP0P_``
   * - other, into u_win_store
     - +36.877
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[0]$_DFFE_PP0P_`` to ``u_win_store.retry_taken_q[3]$_DFF_PP0_``
   * - other, into u_f1_in
     - +36.909
     - 0
     - 0.000
     - ``u_f1_in.read_ptr_q[0]$_DFFE_PP0P_`` to ``u_f1_in.framing_q$_DFF_PP0_``
   * - vote
     - +36.910
     - 0
     - 0.000
     - ``u_vote.count_a_q[6]$_DFF_PP0_`` to ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_``
   * - other, into u_out
     - +36.919
     - 0
     - 0.000
     - ``u_vote.count_a_q[6]$_DFF_PP0_`` to ``u_out.entry_q[0][1]$_DFFE_PP0P_``
   * - other, into u_f1_store
     - +37.217
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_f1_store.p1_macro_q$_DFFE_PP0P_``
   * - other, into u_regs
     - +37.413
     - 0
     - 0.000
     - ``u_regs.frame_count_q[1]$_DFFE_PN0P_`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
   * - other, into u_f2_in
     - +38.224
     - 0
     - 0.000
     - ``u_f2_in.head_q[21]$_DFFE_PP0P_`` to ``u_f2_in.head_q[17]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +38.394
     - 0
     - 0.000
     - ``u_win_store.g_copy[0].copy_q[27]$_DFF_PP0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
   * - tree into the warp
     - +38.407
     - 0
     - 0.000
     - ``u_min_tree.runner_store[35][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.row[1]$_DFFE_PP0P_``


shift_fast, hold
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Failing
     - TNS (ns)
     - Worst path
   * - ports
     - +0.075
     - 0
     - 0.000
     - ``scan_in[0]`` to ``u_match.g_row[3].g_column[2].u_lane.sum[12]$_DFF_PP0_``
   * - other, into u_regs
     - +0.081
     - 0
     - 0.000
     - ``u_regs.event_req_q[2]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[0]$_DFF_PN0_``
   * - minimum tree
     - +0.093
     - 0
     - 0.000
     - ``u_min_tree.g_level[6].g_node[0].g_stage.runner_lane[5]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[0].g_stage.runner_sad[4]$_DFF_PP0_``
   * - matcher and lanes
     - +0.093
     - 0
     - 0.000
     - ``u_match.g_row[3].g_column[3].u_lane.sum[9]$_DFF_PP0_`` to ``u_match.g_row[3].g_column[3].u_lane.g_bank[1].bank_q[7]$_DFF_PP0_``
   * - residual test
     - +0.099
     - 0
     - 0.000
     - ``u_win_store.g_copy[2].copy_q[6]$_DFF_PP0_`` to ``u_unwrap.delay_p2_q[13]$_DFF_PP0_``
   * - other, into u_f1_in
     - +0.105
     - 0
     - 0.000
     - ``u_f1_store.g_ram[0].u_ram.a_rdata_q[6]$_DFF_P_`` to ``u_f1_in.entry_q[1][10]$_DFFE_PP0P_``
   * - other, into u_win_store
     - +0.111
     - 0
     - 0.000
     - ``u_match.g_row[1].g_column[5].u_lane.g_bank[1].bank_q[9]$_DFF_PP0_`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[5]$_DFF_P_``
   * - other, into u_f1_store
     - +0.113
     - 0
     - 0.000
     - ``u_f1_store.g_ram[0].u_ram.a_rdata_q[13]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[12]$_DFF_P_``
   * - lanes into the tree
     - +0.122
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[2].u_lane.g_bank[0].bank_q[12]$_DFF_PP0_`` to ``u_min_tree.g_group[6].g_stage.runner_lane[0]$_DFF_PP0_``
   * - other, into u_ctrl
     - +0.125
     - 0
     - 0.000
     - ``u_min_tree.runner_store[6][1]$_DFFE_PP0P_`` to ``u_ctrl.base_q[1][2]$_DFFE_PP0P_``
   * - other, into u_out
     - +0.128
     - 0
     - 0.000
     - ``u_unwrap.retry_pixel_q[15]$_DFF_PP0_`` to ``u_out.space_q$_DFF_PP0_``
   * - reset recovery and removal
     - +0.130
     - 0
     - 0.000
     - ``hresetn`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
   * - warp
     - +0.132
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_warp.wait_tag_q$_DFFE_PP0P_``
   * - vote
     - +0.132
     - 0
     - 0.000
     - ``u_unwrap.sample_pixel_q[16]$_DFF_PP0_`` to ``u_vote.u_stage.tag$_DFFE_PP0P_``
   * - other, into u_f2_in
     - +0.170
     - 0
     - 0.000
     - ``u_win_store.g_ram[3].u_ram.b_rdata_q[20]$_DFF_P_`` to ``u_f2_in.second_q[1]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +0.178
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
   * - tree into the warp
     - +0.188
     - 0
     - 0.000
     - ``u_min_tree.runner_store[6][2]$_DFFE_PP0P_`` to ``u_warp.u_stage.row[8]$_DFFE_PP0P_``
   * - clock-gate enables
     - +0.317
     - 0
     - 0.000
     - ``u_regs.write_q$_DFF_PN0_`` to ``clockgate$_22``
   * - macro read into the pin registers
     - +1.833
     - 0
     - 0.000
     - ``u_win_store.g_ram[0].u_ram.u_macro/A_DOUT[18]`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[18]$_DFF_P_``

Worst paths, ports:

- +0.075 ns, ``scan_in[0]`` to ``u_match.g_row[3].g_column[2].u_lane.sum[12]$_DFF_PP0_``
- +0.092 ns, ``f2_phase[3]`` to ``u_f2_in.head_q[3]$_DFFE_PP0P_``
- +0.093 ns, ``f2_phase[3]`` to ``u_f2_in.second_q[3]$_DFFE_PP0P_``

Worst paths, other, into u_regs:

- +0.081 ns, ``u_regs.event_req_q[2]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[0]$_DFF_PN0_``
- +0.122 ns, ``u_ctrl.cfg_ack_q$_DFFE_PP0P_`` to ``u_regs.u_cfg_ack_sync.stage1_q$_DFF_P_``
- +0.124 ns, ``u_regs.event_req_q[4]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[2]$_DFF_PN0_``

Worst paths, minimum tree:

- +0.093 ns, ``u_min_tree.g_level[6].g_node[0].g_stage.runner_lane[5]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[0].g_stage.runner_sad[4]$_DFF_PP0_``
- +0.105 ns, ``u_warp.read_valid_q$_DFFE_PP0P_`` to ``u_min_tree.best_store[13][0]$_DFFE_PP0P_``
- +0.111 ns, ``u_win_store.column_late_q$_DFF_PP0_`` to ``u_min_tree.best_store[36][4]$_DFFE_PP0P_``

Worst paths, matcher and lanes:

- +0.093 ns, ``u_match.g_row[3].g_column[3].u_lane.sum[9]$_DFF_PP0_`` to ``u_match.g_row[3].g_column[3].u_lane.g_bank[1].bank_q[7]$_DFF_PP0_``
- +0.094 ns, ``u_match.g_row[3].g_column[3].u_lane.sum[12]$_DFF_PP0_`` to ``u_match.g_row[0].g_column[4].u_lane.g_bank[0].bank_q[3]$_DFF_PP0_``
- +0.098 ns, ``u_match.g_row[2].g_column[3].u_lane.sum[12]$_DFF_PP0_`` to ``u_match.g_row[3].g_column[3].u_lane.g_bank[1].bank_q[3]$_DFF_PP0_``

Worst paths, residual test:

- +0.099 ns, ``u_win_store.g_copy[2].copy_q[6]$_DFF_PP0_`` to ``u_unwrap.delay_p2_q[13]$_DFF_PP0_``
- +0.101 ns, ``u_vote.gather_pixel_q[2]$_DFF_PP0_`` to ``u_unwrap.cand_col[7]$_DFF_PP0_``
- +0.102 ns, ``u_win_store.g_copy[2].copy_q[18]$_DFF_PP0_`` to ``u_unwrap.sample_p2_q[1]$_DFF_PP0_``

Worst paths, other, into u_f1_in:

- +0.105 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[6]$_DFF_P_`` to ``u_f1_in.entry_q[1][10]$_DFFE_PP0P_``
- +0.142 ns, ``u_f1_in.entry_q[2][22]$_DFFE_PP0P_`` to ``u_f1_in.entry_q[3][4]$_DFFE_PP0P_``
- +0.144 ns, ``u_f1_in.entry_q[0][15]$_DFFE_PP0P_`` to ``u_f1_in.entry_q[1][15]$_DFFE_PP0P_``

Worst paths, other, into u_win_store:

- +0.111 ns, ``u_match.g_row[1].g_column[5].u_lane.g_bank[1].bank_q[9]$_DFF_PP0_`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[5]$_DFF_P_``
- +0.114 ns, ``u_match.g_row[1].g_column[5].u_lane.g_bank[1].bank_q[12]$_DFF_PP0_`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[22]$_DFF_P_``
- +0.115 ns, ``u_win_store.g_copy[2].copy_q[5]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[5]$_DFF_PP0_``

Worst paths, other, into u_f1_store:

- +0.113 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[13]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[12]$_DFF_P_``
- +0.118 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[2]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[3]$_DFF_P_``
- +0.159 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[30]$_DFF_P_`` to ``u_f1_store.mcol_odd_q$_DFFE_PP0P_``

Worst paths, lanes into the tree:

- +0.122 ns, ``u_match.g_row[2].g_column[2].u_lane.g_bank[0].bank_q[12]$_DFF_PP0_`` to ``u_min_tree.g_group[6].g_stage.runner_lane[0]$_DFF_PP0_``
- +0.122 ns, ``u_match.g_row[2].g_column[2].u_lane.g_bank[0].bank_q[2]$_DFF_PP0_`` to ``u_min_tree.g_group[6].g_stage.best_sad[0]$_DFF_PP0_``
- +0.122 ns, ``u_match.g_row[2].g_column[2].u_lane.g_bank[0].bank_q[11]$_DFF_PP0_`` to ``u_min_tree.g_group[6].g_stage.runner_sad[1]$_DFF_PP0_``

Worst paths, other, into u_ctrl:

- +0.125 ns, ``u_min_tree.runner_store[6][1]$_DFFE_PP0P_`` to ``u_ctrl.base_q[1][2]$_DFFE_PP0P_``
- +0.125 ns, ``u_unwrap.sample_pixel_q[13]$_DFF_PP0_`` to ``u_ctrl.thresh_q[1][3]$_DFFE_PP0P_``
- +0.126 ns, ``u_unwrap.test_pixel_q[12]$_DFF_PP0_`` to ``u_ctrl.amp_min_q[1][3]$_DFFE_PP0P_``

Worst paths, other, into u_out:

- +0.128 ns, ``u_unwrap.retry_pixel_q[15]$_DFF_PP0_`` to ``u_out.space_q$_DFF_PP0_``
- +0.129 ns, ``u_vote.right_q[13]$_DFF_PP0_`` to ``u_out.entry_q[2][20]$_DFFE_PP0P_``
- +0.129 ns, ``u_vote.right_q[15]$_DFF_PP0_`` to ``u_out.count_q[0]$_DFF_PP0_``

Worst paths, reset recovery and removal:

- +0.130 ns, ``hresetn`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
- +0.133 ns, ``hresetn`` to ``u_regs.res_thresh_q[12]$_DFFE_PN0P_``
- +0.133 ns, ``hresetn`` to ``u_regs.res_thresh_q[14]$_DFFE_PN0P_``

Worst paths, warp:

- +0.132 ns, ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_warp.wait_tag_q$_DFFE_PP0P_``
- +0.139 ns, ``u_unwrap.delay_pixel_q[3]$_DFF_PP0_`` to ``u_warp.try_intensity[3]$_DFFE_PP0P_``
- +0.139 ns, ``u_win_store.g_copy[4].copy_q[27]$_DFF_PP0_`` to ``u_warp.try_p2[3]$_DFFE_PP0P_``

Worst paths, vote:

- +0.132 ns, ``u_unwrap.sample_pixel_q[16]$_DFF_PP0_`` to ``u_vote.u_stage.tag$_DFFE_PP0P_``
- +0.137 ns, ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_`` to ``u_vote.count_dist_a_q[2]$_DFF_PP0_``
- +0.138 ns, ``u_vote.chosen_dist_q[1]$_DFFE_PP0P_`` to ``u_vote.count_dist_b_q[2]$_DFF_PP0_``

Worst paths, other, into u_f2_in:

- +0.170 ns, ``u_win_store.g_ram[3].u_ram.b_rdata_q[20]$_DFF_P_`` to ``u_f2_in.second_q[1]$_DFFE_PP0P_``
- +0.170 ns, ``u_win_store.g_ram[3].u_ram.b_rdata_q[16]$_DFF_P_`` to ``u_f2_in.head_q[15]$_DFFE_PP0P_``
- +0.172 ns, ``u_f2_in.second_q[14]$_DFFE_PP0P_`` to ``u_f2_in.head_q[22]$_DFFE_PP0P_``

Worst paths, other, into u_rst_sync:

- +0.178 ns, ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
- +0.180 ns, ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
- +0.223 ns, ``u_win_store.g_copy[0].copy_q[27]$_DFF_PP0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``

Worst paths, tree into the warp:

- +0.188 ns, ``u_min_tree.runner_store[6][2]$_DFFE_PP0P_`` to ``u_warp.u_stage.row[8]$_DFFE_PP0P_``
- +0.191 ns, ``u_min_tree.runner_store[8][4]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[3]$_DFFE_PP0P_``
- +0.192 ns, ``u_min_tree.runner_store[35][5]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[8]$_DFFE_PP0P_``

