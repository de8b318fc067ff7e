Path classes of SO12's ECO layout (release 4.1) on the kit's Liberty, written by make eco-classes
=================================================================================================

func_slow, setup
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Failing
     - TNS (ns)
     - Worst path
   * - matcher and lanes
     - +0.053
     - 0
     - 0.000
     - ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[4].u_lane.g_bank[0].bank_q[12]$_DFF_PP0_``
   * - lanes into the tree
     - +0.108
     - 0
     - 0.000
     - ``u_match.block_row[2]$_DFFE_PP0P_`` to ``u_min_tree.g_group[3].g_stage.runner_sad[12]$_DFF_PP0_``
   * - minimum tree
     - +0.227
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[5]$_DFF_PP0_``
   * - macro read into the pin registers
     - +0.325
     - 0
     - 0.000
     - ``u_win_store.g_ram[0].u_ram.u_macro/B_DOUT[25]`` to ``u_win_store.g_ram[0].u_ram.b_rdata_q[25]$_DFF_P_``
   * - retry decision into port B
     - +0.346
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[3]$_DFFE_PP0P_`` to ``u_win_store.g_ram[2].u_ram.u_macro/B_MEN``
   * - ports
     - +0.389
     - 0
     - 0.000
     - ``f1_valid`` to ``u_f1_in.ready_q$_DFF_PP0_``
   * - warp
     - +0.408
     - 0
     - 0.000
     - ``u_warp.u_stage.col[3]$_DFFE_PP0P_`` to ``u_warp.read_runner_addr_q[8]$_DFFE_PP0P_``
   * - other macro address, enable and data
     - +0.478
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_win_store.g_ram[0].u_ram.u_macro/A_MEN``
   * - residual test
     - +0.566
     - 0
     - 0.000
     - ``u_unwrap.rank_2_q[55]$_DFF_PP0_`` to ``u_unwrap.cand_a[15]$_DFF_PP0_``
   * - reset recovery and removal
     - +0.676
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_regs.event_req_q[3]$_DFF_PP0_``
   * - other, into u_ctrl
     - +1.447
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_ctrl.thresh_q[1][11]$_DFFE_PP0P_``
   * - other, into u_out
     - +1.478
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_out.entry_q[2][3]$_DFFE_PP0P_``
   * - clock-gate enables
     - +1.561
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_match.g_row[2].g_column[2].u_lane.u_sum_gate.u_cell``
   * - vote
     - +2.231
     - 0
     - 0.000
     - ``u_vote.count_a_q[7]$_DFF_PP0_`` to ``u_vote.chosen_dist_q[0]$_DFFE_PP0P_``
   * - other, into u_f1_in
     - +2.433
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_f1_in.framing_q$_DFF_PP0_``
   * - other, into u_win_store
     - +2.457
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[3]$_DFFE_PP0P_`` to ``u_win_store.retry_taken_q[0]$_DFF_PP0_``
   * - other, into u_f1_store
     - +3.035
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_f1_store.p1_high_q$_DFFE_PP0P_``
   * - other, into u_f2_in
     - +4.129
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.b_rdata_q[14]$_DFF_P_`` to ``u_f2_in.head_q[12]$_DFFE_PP0P_``
   * - crossing bounds
     - +4.400
     - 0
     - 0.000
     - ``u_regs.hold_res_thresh_q[13]$_DFFE_PP_`` to ``u_ctrl.thresh_q[0][13]$_DFFE_PP0P_``
   * - other, into u_regs
     - +4.676
     - 0
     - 0.000
     - ``u_ctrl.framing_q$_DFF_PP0_`` to ``u_regs.event_req_q[2]$_DFF_PP0_``
   * - tree into the warp
     - +5.584
     - 0
     - 0.000
     - ``u_min_tree.runner_store[2][5]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[1]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +5.924
     - 0
     - 0.000
     - ``u_f2_in.second_q[18]$_DFFE_PP0P_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``

Worst paths, matcher and lanes:

- +0.053 ns, ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[4].u_lane.g_bank[0].bank_q[12]$_DFF_PP0_``
- +0.055 ns, ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[4].u_lane.g_bank[1].bank_q[12]$_DFF_PP0_``
- +0.057 ns, ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[4].g_column[5].u_lane.g_bank[1].bank_q[12]$_DFF_PP0_``

Worst paths, lanes into the tree:

- +0.108 ns, ``u_match.block_row[2]$_DFFE_PP0P_`` to ``u_min_tree.g_group[3].g_stage.runner_sad[12]$_DFF_PP0_``
- +0.130 ns, ``u_match.block_row[2]$_DFFE_PP0P_`` to ``u_min_tree.g_group[8].g_stage.runner_sad[12]$_DFF_PP0_``
- +0.149 ns, ``u_match.block_row[2]$_DFFE_PP0P_`` to ``u_min_tree.g_group[8].g_stage.runner_sad[5]$_DFF_PP0_``

Worst paths, minimum tree:

- +0.227 ns, ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[5]$_DFF_PP0_``
- +0.252 ns, ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[3]$_DFF_PP0_``
- +0.266 ns, ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[2]$_DFF_PP0_``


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
     - +0.236
     - 0
     - 0.000
     - ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
   * - reset recovery and removal
     - +0.280
     - 0
     - 0.000
     - ``hresetn`` to ``u_regs.frame_count_q[11]$_DFFE_PN0P_``
   * - warp
     - +0.293
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[12]$_DFF_PP0_`` to ``u_warp.ring_q[2]$_DFFE_PP0P_``
   * - minimum tree
     - +0.295
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[26]$_DFF_PP0_`` to ``u_min_tree.best_store[22][0]$_DFFE_PP0P_``
   * - matcher and lanes
     - +0.322
     - 0
     - 0.000
     - ``u_match.g_row[3].g_column[6].u_lane.g_bank[1].bank_q[10]$_DFF_PP0_`` to ``u_match.lane_run[3]$_DFFE_PP0P_``
   * - vote
     - +0.327
     - 0
     - 0.000
     - ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_`` to ``u_vote.arrival_a_q[15]$_DFF_PP0_``
   * - residual test
     - +0.335
     - 0
     - 0.000
     - ``u_vote.arrival_a_q[12]$_DFF_PP0_`` to ``u_unwrap.cand_a[13]$_DFF_PP0_``
   * - other, into u_f1_in
     - +0.346
     - 0
     - 0.000
     - ``u_unwrap.delay_p1_q[16]$_DFF_PP0_`` to ``u_f1_in.count_q[1]$_DFF_PP0_``
   * - other, into u_win_store
     - +0.361
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[29]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[20]$_DFF_PP0_``
   * - lanes into the tree
     - +0.364
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[0]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[0]$_DFF_PP0_``
   * - other, into u_f1_store
     - +0.370
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[28]$_DFF_P_``
   * - other, into u_out
     - +0.371
     - 0
     - 0.000
     - ``u_vote.count_dist_a_q[12]$_DFF_PP0_`` to ``u_out.entry_q[0][2]$_DFFE_PP0P_``
   * - tree into the warp
     - +0.373
     - 0
     - 0.000
     - ``u_min_tree.best_store[37][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[7]$_DFFE_PP0P_``
   * - other, into u_ctrl
     - +0.381
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[35]$_DFF_PP0_`` to ``u_ctrl.in_row_q[7]$_DFFE_PP0P_``
   * - other, into u_regs
     - +0.440
     - 0
     - 0.000
     - ``u_regs.irq_q$_DFF_PN0_`` to ``u_regs.frame_count_q[13]$_DFFE_PN0P_``
   * - other, into u_f2_in
     - +0.469
     - 0
     - 0.000
     - ``u_f2_in.second_valid_q$_DFF_PP0_`` to ``u_f2_in.head_q[6]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +0.493
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
   * - other macro address, enable and data
     - +0.696
     - 0
     - 0.000
     - ``u_vote.chosen_col_q[0]$_DFFE_PP0P_`` to ``u_vote.u_ram.u_macro/A_BM[18]``
   * - clock-gate enables
     - +0.837
     - 0
     - 0.000
     - ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_26``
   * - macro read into the pin registers
     - +4.724
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.u_macro/B_DOUT[0]`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``

Worst paths, ports:

- +0.236 ns, ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
- +0.253 ns, ``hsize[0]`` to ``u_regs.write_q$_DFF_PN0_``
- +0.253 ns, ``f2_phase[4]`` to ``u_f2_in.second_q[4]$_DFFE_PP0P_``

Worst paths, reset recovery and removal:

- +0.280 ns, ``hresetn`` to ``u_regs.frame_count_q[11]$_DFFE_PN0P_``
- +0.280 ns, ``hresetn`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
- +0.280 ns, ``hresetn`` to ``u_regs.frame_count_q[12]$_DFFE_PN0P_``

Worst paths, warp:

- +0.293 ns, ``u_unwrap.delay_pixel_q[12]$_DFF_PP0_`` to ``u_warp.ring_q[2]$_DFFE_PP0P_``
- +0.310 ns, ``u_warp.try_col[3]$_DFFE_PP0P_`` to ``u_warp.wait_col_q[3]$_DFFE_PP0P_``
- +0.312 ns, ``u_warp.wait_tag_q$_DFFE_PP0P_`` to ``u_warp.ring_q[1]$_DFFE_PP0P_``

Worst paths, minimum tree:

- +0.295 ns, ``u_unwrap.delay_retry_addr_q[26]$_DFF_PP0_`` to ``u_min_tree.best_store[22][0]$_DFFE_PP0P_``
- +0.308 ns, ``u_unwrap.delay_retry_addr_q[17]$_DFF_PP0_`` to ``u_min_tree.runner_store[5][3]$_DFFE_PP0P_``
- +0.316 ns, ``u_ctrl.in_row_q[4]$_DFFE_PP0P_`` to ``u_min_tree.best_store[5][1]$_DFFE_PP0P_``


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
     - +1.624
     - 0
     - 0.000
     - ``f1_valid`` to ``u_f1_in.ready_q$_DFF_PP0_``
   * - matcher and lanes
     - +3.978
     - 0
     - 0.000
     - ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[4].g_column[5].u_lane.g_bank[1].bank_q[12]$_DFF_PP0_``
   * - lanes into the tree
     - +4.040
     - 0
     - 0.000
     - ``u_match.block_row[2]$_DFFE_PP0P_`` to ``u_min_tree.g_group[3].g_stage.runner_sad[12]$_DFF_PP0_``
   * - minimum tree
     - +4.134
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[5]$_DFF_PP0_``
   * - retry decision into port B
     - +4.175
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[3]$_DFFE_PP0P_`` to ``u_win_store.g_ram[2].u_ram.u_macro/B_MEN``
   * - warp
     - +4.215
     - 0
     - 0.000
     - ``u_warp.u_stage.col[6]$_DFFE_PP0P_`` to ``u_warp.read_runner_slot_q[1]$_DFFE_PP0P_``
   * - residual test
     - +4.262
     - 0
     - 0.000
     - ``u_unwrap.rank_pixel_q[26]$_DFF_PP0_`` to ``u_unwrap.cand_b[15]$_DFF_PP0_``
   * - other macro address, enable and data
     - +4.267
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_win_store.g_ram[0].u_ram.u_macro/A_MEN``
   * - reset recovery and removal
     - +4.312
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_vote.count_dist_b_q[10]$_DFF_PP0_``
   * - macro read into the pin registers
     - +4.368
     - 0
     - 0.000
     - ``u_win_store.g_ram[0].u_ram.u_macro/A_DOUT[14]`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[14]$_DFF_P_``
   * - other, into u_ctrl
     - +4.630
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_ctrl.thresh_q[1][10]$_DFFE_PP0P_``
   * - clock-gate enables
     - +4.715
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_match.g_row[2].g_column[2].u_lane.u_sum_gate.u_cell``
   * - other, into u_out
     - +4.744
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_out.entry_q[2][7]$_DFFE_PP0P_``
   * - vote
     - +4.928
     - 0
     - 0.000
     - ``u_vote.count_a_q[7]$_DFF_PP0_`` to ``u_vote.chosen_dist_q[0]$_DFFE_PP0P_``
   * - other, into u_win_store
     - +5.025
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[3]$_DFFE_PP0P_`` to ``u_win_store.retry_taken_q[0]$_DFF_PP0_``
   * - other, into u_f1_in
     - +5.026
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_f1_in.framing_q$_DFF_PP0_``
   * - other, into u_f1_store
     - +5.321
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_f1_store.p1_high_q$_DFFE_PP0P_``
   * - other, into u_f2_in
     - +5.796
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.b_rdata_q[14]$_DFF_P_`` to ``u_f2_in.head_q[12]$_DFFE_PP0P_``
   * - other, into u_regs
     - +5.986
     - 0
     - 0.000
     - ``u_ctrl.framing_q$_DFF_PP0_`` to ``u_regs.event_req_q[2]$_DFF_PP0_``
   * - crossing bounds
     - +6.051
     - 0
     - 0.000
     - ``u_regs.hold_res_thresh_q[13]$_DFFE_PP_`` to ``u_ctrl.thresh_q[0][13]$_DFFE_PP0P_``
   * - tree into the warp
     - +6.303
     - 0
     - 0.000
     - ``u_min_tree.runner_store[2][5]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[1]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +6.411
     - 0
     - 0.000
     - ``u_f2_in.second_q[18]$_DFFE_PP0P_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``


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
     - +0.033
     - 0
     - 0.000
     - ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
   * - reset recovery and removal
     - +0.064
     - 0
     - 0.000
     - ``hresetn`` to ``u_regs.frame_count_q[11]$_DFFE_PN0P_``
   * - matcher and lanes
     - +0.081
     - 0
     - 0.000
     - ``u_match.g_row[4].g_column[6].u_lane.g_bank[0].bank_q[2]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[1]$_DFF_PP0_``
   * - vote
     - +0.093
     - 0
     - 0.000
     - ``u_unwrap.cand_col[7]$_DFF_PP0_`` to ``u_vote.vote_pixel_q[4]$_DFF_PP0_``
   * - residual test
     - +0.097
     - 0
     - 0.000
     - ``u_vote.arrival_a_q[12]$_DFF_PP0_`` to ``u_unwrap.cand_a[13]$_DFF_PP0_``
   * - warp
     - +0.098
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[12]$_DFF_PP0_`` to ``u_warp.ring_q[2]$_DFFE_PP0P_``
   * - other, into u_ctrl
     - +0.101
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[35]$_DFF_PP0_`` to ``u_ctrl.in_row_q[7]$_DFFE_PP0P_``
   * - tree into the warp
     - +0.103
     - 0
     - 0.000
     - ``u_min_tree.best_store[16][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[4]$_DFFE_PP0P_``
   * - other, into u_out
     - +0.104
     - 0
     - 0.000
     - ``u_vote.count_dist_a_q[12]$_DFF_PP0_`` to ``u_out.entry_q[0][2]$_DFFE_PP0P_``
   * - other, into u_win_store
     - +0.105
     - 0
     - 0.000
     - ``u_win_store.g_ram[2].u_ram.b_rdata_q[0]$_DFF_P_`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[27]$_DFF_P_``
   * - minimum tree
     - +0.108
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[26]$_DFF_PP0_`` to ``u_min_tree.best_store[22][0]$_DFFE_PP0P_``
   * - lanes into the tree
     - +0.111
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[0]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[0]$_DFF_PP0_``
   * - other, into u_f1_in
     - +0.116
     - 0
     - 0.000
     - ``u_unwrap.delay_p1_q[16]$_DFF_PP0_`` to ``u_f1_in.count_q[1]$_DFF_PP0_``
   * - other, into u_f1_store
     - +0.120
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[6].u_lane.g_bank[1].bank_q[12]$_DFF_PP0_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[0]$_DFF_P_``
   * - other, into u_regs
     - +0.141
     - 0
     - 0.000
     - ``u_regs.irq_q$_DFF_PN0_`` to ``u_regs.frame_count_q[13]$_DFFE_PN0P_``
   * - other, into u_f2_in
     - +0.159
     - 0
     - 0.000
     - ``u_f2_in.second_valid_q$_DFF_PP0_`` to ``u_f2_in.head_q[6]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +0.171
     - 0
     - 0.000
     - ``u_f2_in.second_q[18]$_DFFE_PP0P_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
   * - other macro address, enable and data
     - +0.217
     - 0
     - 0.000
     - ``u_f2_in.head_q[13]$_DFFE_PP0P_`` to ``u_win_store.g_ram[0].u_ram.u_macro/A_DIN[1]``
   * - clock-gate enables
     - +0.290
     - 0
     - 0.000
     - ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_26``
   * - macro read into the pin registers
     - +1.643
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.u_macro/B_DOUT[0]`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``

Worst paths, ports:

- +0.033 ns, ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
- +0.047 ns, ``f2_phase[4]`` to ``u_f2_in.second_q[4]$_DFFE_PP0P_``
- +0.049 ns, ``f2_phase[3]`` to ``u_f2_in.head_q[3]$_DFFE_PP0P_``

Worst paths, reset recovery and removal:

- +0.064 ns, ``hresetn`` to ``u_regs.frame_count_q[11]$_DFFE_PN0P_``
- +0.064 ns, ``hresetn`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
- +0.064 ns, ``hresetn`` to ``u_regs.frame_count_q[12]$_DFFE_PN0P_``

Worst paths, matcher and lanes:

- +0.081 ns, ``u_match.g_row[4].g_column[6].u_lane.g_bank[0].bank_q[2]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[1]$_DFF_PP0_``
- +0.090 ns, ``u_match.g_row[4].g_column[6].u_lane.g_bank[1].bank_q[1]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[9]$_DFF_PP0_``
- +0.093 ns, ``u_min_tree.g_group[1].g_stage.runner_sad[9]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[12]$_DFF_PP0_``

Worst paths, vote:

- +0.093 ns, ``u_unwrap.cand_col[7]$_DFF_PP0_`` to ``u_vote.vote_pixel_q[4]$_DFF_PP0_``
- +0.093 ns, ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_`` to ``u_vote.arrival_a_q[15]$_DFF_PP0_``
- +0.096 ns, ``u_unwrap.rank_pixel_q[15]$_DFF_PP0_`` to ``u_vote.vote_pixel_q[1]$_DFF_PP0_``

Worst paths, residual test:

- +0.097 ns, ``u_vote.arrival_a_q[12]$_DFF_PP0_`` to ``u_unwrap.cand_a[13]$_DFF_PP0_``
- +0.098 ns, ``u_vote.arrival_a_q[13]$_DFF_PP0_`` to ``u_unwrap.cand_b[11]$_DFF_PP0_``
- +0.100 ns, ``u_vote.vote_pixel_q[19]$_DFF_PP0_`` to ``u_unwrap.rank_pixel_q[11]$_DFF_PP0_``

Worst paths, warp:

- +0.098 ns, ``u_unwrap.delay_pixel_q[12]$_DFF_PP0_`` to ``u_warp.ring_q[2]$_DFFE_PP0P_``
- +0.103 ns, ``u_unwrap.retry_slot_q[0]$_DFF_PP0_`` to ``u_warp.wait_best_slot_q[1]$_DFFE_PP0P_``
- +0.105 ns, ``u_unwrap.delay_pixel_q[10]$_DFF_PP0_`` to ``u_warp.ring_q[0]$_DFFE_PP0P_``

Worst paths, other, into u_ctrl:

- +0.101 ns, ``u_unwrap.delay_retry_addr_q[35]$_DFF_PP0_`` to ``u_ctrl.in_row_q[7]$_DFFE_PP0P_``
- +0.119 ns, ``u_min_tree.runner_store[16][4]$_DFFE_PP0P_`` to ``u_ctrl.pos_q[1][16]$_DFFE_PP0P_``
- +0.120 ns, ``u_unwrap.delay_retry_addr_q[24]$_DFF_PP0_`` to ``u_ctrl.pixel_slot_q$_DFFE_PP0P_``

Worst paths, tree into the warp:

- +0.103 ns, ``u_min_tree.best_store[16][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[4]$_DFFE_PP0P_``
- +0.104 ns, ``u_min_tree.best_store[37][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[7]$_DFFE_PP0P_``
- +0.110 ns, ``u_min_tree.runner_store[0][1]$_DFFE_PP0P_`` to ``u_warp.read_col_q[8]$_DFFE_PP0P_``

Worst paths, other, into u_out:

- +0.104 ns, ``u_vote.count_dist_a_q[12]$_DFF_PP0_`` to ``u_out.entry_q[0][2]$_DFFE_PP0P_``
- +0.105 ns, ``u_vote.count_dist_b_q[15]$_DFF_PP0_`` to ``u_out.entry_q[1][11]$_DFFE_PP0P_``
- +0.105 ns, ``u_vote.count_dist_a_q[6]$_DFF_PP0_`` to ``u_out.entry_q[0][12]$_DFFE_PP0P_``

Worst paths, other, into u_win_store:

- +0.105 ns, ``u_win_store.g_ram[2].u_ram.b_rdata_q[0]$_DFF_P_`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[27]$_DFF_P_``
- +0.111 ns, ``u_unwrap.delay_pixel_q[29]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[20]$_DFF_PP0_``
- +0.115 ns, ``u_unwrap.delay_pixel_q[63]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[5]$_DFF_PP0_``

Worst paths, minimum tree:

- +0.108 ns, ``u_unwrap.delay_retry_addr_q[26]$_DFF_PP0_`` to ``u_min_tree.best_store[22][0]$_DFFE_PP0P_``
- +0.112 ns, ``u_unwrap.delay_retry_addr_q[17]$_DFF_PP0_`` to ``u_min_tree.runner_store[5][3]$_DFFE_PP0P_``
- +0.115 ns, ``u_unwrap.delay_retry_addr_q[34]$_DFF_PP0_`` to ``u_min_tree.best_store[5][3]$_DFFE_PP0P_``

Worst paths, lanes into the tree:

- +0.111 ns, ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[0]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[0]$_DFF_PP0_``
- +0.120 ns, ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[8]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.best_sad[7]$_DFF_PP0_``
- +0.125 ns, ``u_match.g_row[2].g_column[3].u_lane.g_bank[1].bank_q[10]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.best_sad[3]$_DFF_PP0_``

Worst paths, other, into u_f1_in:

- +0.116 ns, ``u_unwrap.delay_p1_q[16]$_DFF_PP0_`` to ``u_f1_in.count_q[1]$_DFF_PP0_``
- +0.123 ns, ``u_unwrap.delay_p1_q[3]$_DFF_PP0_`` to ``u_f1_in.ready_q$_DFF_PP0_``
- +0.123 ns, ``u_min_tree.runner_store[23][4]$_DFFE_PP0P_`` to ``u_f1_in.ring_q[1]$_DFFE_PP0P_``

Worst paths, other, into u_f1_store:

- +0.120 ns, ``u_match.g_row[2].g_column[6].u_lane.g_bank[1].bank_q[12]$_DFF_PP0_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[0]$_DFF_P_``
- +0.124 ns, ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[28]$_DFF_P_``
- +0.128 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[12]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[13]$_DFF_P_``

Worst paths, other, into u_regs:

- +0.141 ns, ``u_regs.irq_q$_DFF_PN0_`` to ``u_regs.frame_count_q[13]$_DFFE_PN0P_``
- +0.148 ns, ``u_regs.u_event_ack_sync.stage2_q[2]$_DFF_PP0_`` to ``u_regs.event_req_q[4]$_DFF_PP0_``
- +0.150 ns, ``u_regs.write_q$_DFF_PN0_`` to ``u_regs.frame_count_q[10]$_DFFE_PN0P_``

Worst paths, other, into u_f2_in:

- +0.159 ns, ``u_f2_in.second_valid_q$_DFF_PP0_`` to ``u_f2_in.head_q[6]$_DFFE_PP0P_``
- +0.173 ns, ``u_f2_in.second_q[6]$_DFFE_PP0P_`` to ``u_f2_in.head_q[2]$_DFFE_PP0P_``
- +0.173 ns, ``u_f2_in.second_q[8]$_DFFE_PP0P_`` to ``u_f2_in.second_q[11]$_DFFE_PP0P_``

Worst paths, other, into u_rst_sync:

- +0.171 ns, ``u_f2_in.second_q[18]$_DFFE_PP0P_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
- +0.172 ns, ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
- +0.181 ns, ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``

Worst paths, other macro address, enable and data:

- +0.217 ns, ``u_f2_in.head_q[13]$_DFFE_PP0P_`` to ``u_win_store.g_ram[0].u_ram.u_macro/A_DIN[1]``
- +0.217 ns, ``u_f2_in.head_q[12]$_DFFE_PP0P_`` to ``u_win_store.g_ram[0].u_ram.u_macro/A_DIN[8]``
- +0.219 ns, ``u_f2_in.head_q[12]$_DFFE_PP0P_`` to ``u_win_store.g_ram[0].u_ram.u_macro/A_DIN[0]``

Worst paths, clock-gate enables:

- +0.290 ns, ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_26``
- +0.291 ns, ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_25``
- +0.292 ns, ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_24``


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
     - +16.612
     - 0
     - 0.000
     - ``rst_n`` to ``u_regs.event_req_q[3]$_DFF_PP0_``
   * - ports
     - +19.410
     - 0
     - 0.000
     - ``scan_en`` to ``u_vote.u_ram.b_rdata_q[12]$_DFF_P_``
   * - matcher and lanes
     - +32.118
     - 0
     - 0.000
     - ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[4].u_lane.g_bank[0].bank_q[12]$_DFF_PP0_``
   * - lanes into the tree
     - +32.173
     - 0
     - 0.000
     - ``u_match.block_row[2]$_DFFE_PP0P_`` to ``u_min_tree.g_group[3].g_stage.runner_sad[12]$_DFF_PP0_``
   * - minimum tree
     - +32.292
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[5]$_DFF_PP0_``
   * - macro read into the pin registers
     - +32.390
     - 0
     - 0.000
     - ``u_win_store.g_ram[0].u_ram.u_macro/B_DOUT[25]`` to ``u_win_store.g_ram[0].u_ram.b_rdata_q[25]$_DFF_P_``
   * - warp
     - +32.473
     - 0
     - 0.000
     - ``u_warp.u_stage.col[3]$_DFFE_PP0P_`` to ``u_warp.read_runner_addr_q[8]$_DFFE_PP0P_``
   * - residual test
     - +32.631
     - 0
     - 0.000
     - ``u_unwrap.rank_2_q[55]$_DFF_PP0_`` to ``u_unwrap.cand_a[15]$_DFF_PP0_``
   * - other, into u_ctrl
     - +33.512
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_ctrl.thresh_q[1][11]$_DFFE_PP0P_``
   * - other, into u_out
     - +33.542
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_out.entry_q[2][3]$_DFFE_PP0P_``
   * - clock-gate enables
     - +33.626
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_match.g_row[2].g_column[2].u_lane.u_sum_gate.u_cell``
   * - vote
     - +34.295
     - 0
     - 0.000
     - ``u_vote.count_a_q[7]$_DFF_PP0_`` to ``u_vote.chosen_dist_q[0]$_DFFE_PP0P_``
   * - other, into u_f1_in
     - +34.498
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_f1_in.framing_q$_DFF_PP0_``
   * - other, into u_win_store
     - +34.522
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[3]$_DFFE_PP0P_`` to ``u_win_store.retry_taken_q[0]$_DFF_PP0_``
   * - other, into u_f1_store
     - +35.100
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_f1_store.p1_high_q$_DFFE_PP0P_``
   * - other, into u_regs
     - +35.488
     - 0
     - 0.000
     - ``u_regs.frame_count_q[1]$_DFFE_PN0P_`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
   * - other, into u_f2_in
     - +36.194
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.b_rdata_q[14]$_DFF_P_`` to ``u_f2_in.head_q[12]$_DFFE_PP0P_``
   * - tree into the warp
     - +37.649
     - 0
     - 0.000
     - ``u_min_tree.runner_store[2][5]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[1]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +37.989
     - 0
     - 0.000
     - ``u_f2_in.second_q[18]$_DFFE_PP0P_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``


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
     - +0.172
     - 0
     - 0.000
     - ``u_regs.event_req_q[4]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[2]$_DFF_PN0_``
   * - ports
     - +0.236
     - 0
     - 0.000
     - ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
   * - reset recovery and removal
     - +0.258
     - 0
     - 0.000
     - ``rst_n`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
   * - warp
     - +0.293
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[12]$_DFF_PP0_`` to ``u_warp.ring_q[2]$_DFFE_PP0P_``
   * - minimum tree
     - +0.295
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[26]$_DFF_PP0_`` to ``u_min_tree.best_store[22][0]$_DFFE_PP0P_``
   * - matcher and lanes
     - +0.322
     - 0
     - 0.000
     - ``u_match.g_row[3].g_column[6].u_lane.g_bank[1].bank_q[10]$_DFF_PP0_`` to ``u_match.lane_run[3]$_DFFE_PP0P_``
   * - vote
     - +0.327
     - 0
     - 0.000
     - ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_`` to ``u_vote.arrival_a_q[15]$_DFF_PP0_``
   * - residual test
     - +0.335
     - 0
     - 0.000
     - ``u_vote.arrival_a_q[12]$_DFF_PP0_`` to ``u_unwrap.cand_a[13]$_DFF_PP0_``
   * - other, into u_f1_in
     - +0.346
     - 0
     - 0.000
     - ``u_unwrap.delay_p1_q[16]$_DFF_PP0_`` to ``u_f1_in.count_q[1]$_DFF_PP0_``
   * - other, into u_win_store
     - +0.361
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[29]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[20]$_DFF_PP0_``
   * - lanes into the tree
     - +0.364
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[0]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[0]$_DFF_PP0_``
   * - other, into u_f1_store
     - +0.370
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[28]$_DFF_P_``
   * - other, into u_out
     - +0.371
     - 0
     - 0.000
     - ``u_vote.count_dist_a_q[12]$_DFF_PP0_`` to ``u_out.entry_q[0][2]$_DFFE_PP0P_``
   * - tree into the warp
     - +0.373
     - 0
     - 0.000
     - ``u_min_tree.best_store[37][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[7]$_DFFE_PP0P_``
   * - other, into u_ctrl
     - +0.381
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[35]$_DFF_PP0_`` to ``u_ctrl.in_row_q[7]$_DFFE_PP0P_``
   * - other, into u_f2_in
     - +0.469
     - 0
     - 0.000
     - ``u_f2_in.second_valid_q$_DFF_PP0_`` to ``u_f2_in.head_q[6]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +0.493
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
   * - clock-gate enables
     - +0.837
     - 0
     - 0.000
     - ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_26``
   * - macro read into the pin registers
     - +4.724
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.u_macro/B_DOUT[0]`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``

Worst paths, other, into u_regs:

- +0.172 ns, ``u_regs.event_req_q[4]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[2]$_DFF_PN0_``
- +0.202 ns, ``u_regs.event_req_q[2]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[0]$_DFF_PN0_``
- +0.214 ns, ``u_regs.event_req_q[3]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[1]$_DFF_PN0_``

Worst paths, ports:

- +0.236 ns, ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
- +0.253 ns, ``hsize[0]`` to ``u_regs.write_q$_DFF_PN0_``
- +0.253 ns, ``f2_phase[4]`` to ``u_f2_in.second_q[4]$_DFFE_PP0P_``

Worst paths, reset recovery and removal:

- +0.258 ns, ``rst_n`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
- +0.258 ns, ``rst_n`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
- +0.280 ns, ``hresetn`` to ``u_regs.frame_count_q[11]$_DFFE_PN0P_``

Worst paths, warp:

- +0.293 ns, ``u_unwrap.delay_pixel_q[12]$_DFF_PP0_`` to ``u_warp.ring_q[2]$_DFFE_PP0P_``
- +0.310 ns, ``u_warp.try_col[3]$_DFFE_PP0P_`` to ``u_warp.wait_col_q[3]$_DFFE_PP0P_``
- +0.312 ns, ``u_warp.wait_tag_q$_DFFE_PP0P_`` to ``u_warp.ring_q[1]$_DFFE_PP0P_``

Worst paths, minimum tree:

- +0.295 ns, ``u_unwrap.delay_retry_addr_q[26]$_DFF_PP0_`` to ``u_min_tree.best_store[22][0]$_DFFE_PP0P_``
- +0.308 ns, ``u_unwrap.delay_retry_addr_q[17]$_DFF_PP0_`` to ``u_min_tree.runner_store[5][3]$_DFFE_PP0P_``
- +0.316 ns, ``u_ctrl.in_row_q[4]$_DFFE_PP0P_`` to ``u_min_tree.best_store[5][1]$_DFFE_PP0P_``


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
     - +20.325
     - 0
     - 0.000
     - ``rst_n`` to ``u_vote.count_dist_b_q[10]$_DFF_PP0_``
   * - ports
     - +21.396
     - 0
     - 0.000
     - ``scan_en`` to ``u_match.g_row[4].g_column[6].u_lane.g_bank[1].u_gate.u_cell``
   * - matcher and lanes
     - +36.042
     - 0
     - 0.000
     - ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[4].g_column[5].u_lane.g_bank[1].bank_q[12]$_DFF_PP0_``
   * - lanes into the tree
     - +36.105
     - 0
     - 0.000
     - ``u_match.block_row[2]$_DFFE_PP0P_`` to ``u_min_tree.g_group[3].g_stage.runner_sad[12]$_DFF_PP0_``
   * - minimum tree
     - +36.199
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[5]$_DFF_PP0_``
   * - warp
     - +36.280
     - 0
     - 0.000
     - ``u_warp.u_stage.col[6]$_DFFE_PP0P_`` to ``u_warp.read_runner_slot_q[1]$_DFFE_PP0P_``
   * - residual test
     - +36.327
     - 0
     - 0.000
     - ``u_unwrap.rank_pixel_q[26]$_DFF_PP0_`` to ``u_unwrap.cand_b[15]$_DFF_PP0_``
   * - macro read into the pin registers
     - +36.433
     - 0
     - 0.000
     - ``u_win_store.g_ram[0].u_ram.u_macro/A_DOUT[14]`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[14]$_DFF_P_``
   * - other, into u_ctrl
     - +36.694
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_ctrl.thresh_q[1][10]$_DFFE_PP0P_``
   * - clock-gate enables
     - +36.780
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_match.g_row[2].g_column[2].u_lane.u_sum_gate.u_cell``
   * - other, into u_out
     - +36.809
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_out.entry_q[2][7]$_DFFE_PP0P_``
   * - vote
     - +36.993
     - 0
     - 0.000
     - ``u_vote.count_a_q[7]$_DFF_PP0_`` to ``u_vote.chosen_dist_q[0]$_DFFE_PP0P_``
   * - other, into u_win_store
     - +37.090
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[3]$_DFFE_PP0P_`` to ``u_win_store.retry_taken_q[0]$_DFF_PP0_``
   * - other, into u_f1_in
     - +37.091
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_f1_in.framing_q$_DFF_PP0_``
   * - other, into u_f1_store
     - +37.386
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_f1_store.p1_high_q$_DFFE_PP0P_``
   * - other, into u_regs
     - +37.423
     - 0
     - 0.000
     - ``u_regs.frame_count_q[1]$_DFFE_PN0P_`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
   * - other, into u_f2_in
     - +37.861
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.b_rdata_q[14]$_DFF_P_`` to ``u_f2_in.head_q[12]$_DFFE_PP0P_``
   * - tree into the warp
     - +38.368
     - 0
     - 0.000
     - ``u_min_tree.runner_store[2][5]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[1]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +38.476
     - 0
     - 0.000
     - ``u_f2_in.second_q[18]$_DFFE_PP0P_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``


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
     - +0.033
     - 0
     - 0.000
     - ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
   * - reset recovery and removal
     - +0.045
     - 0
     - 0.000
     - ``rst_n`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
   * - other, into u_regs
     - +0.058
     - 0
     - 0.000
     - ``u_regs.event_req_q[4]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[2]$_DFF_PN0_``
   * - matcher and lanes
     - +0.081
     - 0
     - 0.000
     - ``u_match.g_row[4].g_column[6].u_lane.g_bank[0].bank_q[2]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[1]$_DFF_PP0_``
   * - vote
     - +0.093
     - 0
     - 0.000
     - ``u_unwrap.cand_col[7]$_DFF_PP0_`` to ``u_vote.vote_pixel_q[4]$_DFF_PP0_``
   * - residual test
     - +0.097
     - 0
     - 0.000
     - ``u_vote.arrival_a_q[12]$_DFF_PP0_`` to ``u_unwrap.cand_a[13]$_DFF_PP0_``
   * - warp
     - +0.098
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[12]$_DFF_PP0_`` to ``u_warp.ring_q[2]$_DFFE_PP0P_``
   * - other, into u_ctrl
     - +0.101
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[35]$_DFF_PP0_`` to ``u_ctrl.in_row_q[7]$_DFFE_PP0P_``
   * - tree into the warp
     - +0.103
     - 0
     - 0.000
     - ``u_min_tree.best_store[16][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[4]$_DFFE_PP0P_``
   * - other, into u_out
     - +0.104
     - 0
     - 0.000
     - ``u_vote.count_dist_a_q[12]$_DFF_PP0_`` to ``u_out.entry_q[0][2]$_DFFE_PP0P_``
   * - other, into u_win_store
     - +0.105
     - 0
     - 0.000
     - ``u_win_store.g_ram[2].u_ram.b_rdata_q[0]$_DFF_P_`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[27]$_DFF_P_``
   * - minimum tree
     - +0.108
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[26]$_DFF_PP0_`` to ``u_min_tree.best_store[22][0]$_DFFE_PP0P_``
   * - lanes into the tree
     - +0.111
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[0]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[0]$_DFF_PP0_``
   * - other, into u_f1_in
     - +0.116
     - 0
     - 0.000
     - ``u_unwrap.delay_p1_q[16]$_DFF_PP0_`` to ``u_f1_in.count_q[1]$_DFF_PP0_``
   * - other, into u_f1_store
     - +0.119
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[6].u_lane.g_bank[1].bank_q[12]$_DFF_PP0_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[0]$_DFF_P_``
   * - other, into u_f2_in
     - +0.159
     - 0
     - 0.000
     - ``u_f2_in.second_valid_q$_DFF_PP0_`` to ``u_f2_in.head_q[6]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +0.171
     - 0
     - 0.000
     - ``u_f2_in.second_q[18]$_DFFE_PP0P_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
   * - clock-gate enables
     - +0.290
     - 0
     - 0.000
     - ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_26``
   * - macro read into the pin registers
     - +1.643
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.u_macro/B_DOUT[0]`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``

Worst paths, ports:

- +0.033 ns, ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
- +0.047 ns, ``f2_phase[4]`` to ``u_f2_in.second_q[4]$_DFFE_PP0P_``
- +0.049 ns, ``f2_phase[3]`` to ``u_f2_in.head_q[3]$_DFFE_PP0P_``

Worst paths, reset recovery and removal:

- +0.045 ns, ``rst_n`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
- +0.046 ns, ``rst_n`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
- +0.064 ns, ``hresetn`` to ``u_regs.frame_count_q[11]$_DFFE_PN0P_``

Worst paths, other, into u_regs:

- +0.058 ns, ``u_regs.event_req_q[4]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[2]$_DFF_PN0_``
- +0.066 ns, ``u_regs.event_req_q[3]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[1]$_DFF_PN0_``
- +0.066 ns, ``u_regs.event_req_q[2]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[0]$_DFF_PN0_``

Worst paths, matcher and lanes:

- +0.081 ns, ``u_match.g_row[4].g_column[6].u_lane.g_bank[0].bank_q[2]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[1]$_DFF_PP0_``
- +0.090 ns, ``u_match.g_row[4].g_column[6].u_lane.g_bank[1].bank_q[1]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[9]$_DFF_PP0_``
- +0.093 ns, ``u_min_tree.g_group[1].g_stage.runner_sad[9]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[12]$_DFF_PP0_``

Worst paths, vote:

- +0.093 ns, ``u_unwrap.cand_col[7]$_DFF_PP0_`` to ``u_vote.vote_pixel_q[4]$_DFF_PP0_``
- +0.093 ns, ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_`` to ``u_vote.arrival_a_q[15]$_DFF_PP0_``
- +0.096 ns, ``u_unwrap.rank_pixel_q[15]$_DFF_PP0_`` to ``u_vote.vote_pixel_q[1]$_DFF_PP0_``

Worst paths, residual test:

- +0.097 ns, ``u_vote.arrival_a_q[12]$_DFF_PP0_`` to ``u_unwrap.cand_a[13]$_DFF_PP0_``
- +0.098 ns, ``u_vote.arrival_a_q[13]$_DFF_PP0_`` to ``u_unwrap.cand_b[11]$_DFF_PP0_``
- +0.100 ns, ``u_vote.vote_pixel_q[19]$_DFF_PP0_`` to ``u_unwrap.rank_pixel_q[11]$_DFF_PP0_``

Worst paths, warp:

- +0.098 ns, ``u_unwrap.delay_pixel_q[12]$_DFF_PP0_`` to ``u_warp.ring_q[2]$_DFFE_PP0P_``
- +0.103 ns, ``u_unwrap.retry_slot_q[0]$_DFF_PP0_`` to ``u_warp.wait_best_slot_q[1]$_DFFE_PP0P_``
- +0.105 ns, ``u_unwrap.delay_pixel_q[10]$_DFF_PP0_`` to ``u_warp.ring_q[0]$_DFFE_PP0P_``

Worst paths, other, into u_ctrl:

- +0.101 ns, ``u_unwrap.delay_retry_addr_q[35]$_DFF_PP0_`` to ``u_ctrl.in_row_q[7]$_DFFE_PP0P_``
- +0.119 ns, ``u_min_tree.runner_store[16][4]$_DFFE_PP0P_`` to ``u_ctrl.pos_q[1][16]$_DFFE_PP0P_``
- +0.120 ns, ``u_unwrap.delay_retry_addr_q[24]$_DFF_PP0_`` to ``u_ctrl.pixel_slot_q$_DFFE_PP0P_``

Worst paths, tree into the warp:

- +0.103 ns, ``u_min_tree.best_store[16][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[4]$_DFFE_PP0P_``
- +0.104 ns, ``u_min_tree.best_store[37][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[7]$_DFFE_PP0P_``
- +0.110 ns, ``u_min_tree.runner_store[0][1]$_DFFE_PP0P_`` to ``u_warp.read_col_q[8]$_DFFE_PP0P_``

Worst paths, other, into u_out:

- +0.104 ns, ``u_vote.count_dist_a_q[12]$_DFF_PP0_`` to ``u_out.entry_q[0][2]$_DFFE_PP0P_``
- +0.105 ns, ``u_vote.count_dist_b_q[15]$_DFF_PP0_`` to ``u_out.entry_q[1][11]$_DFFE_PP0P_``
- +0.105 ns, ``u_vote.count_dist_a_q[6]$_DFF_PP0_`` to ``u_out.entry_q[0][12]$_DFFE_PP0P_``

Worst paths, other, into u_win_store:

- +0.105 ns, ``u_win_store.g_ram[2].u_ram.b_rdata_q[0]$_DFF_P_`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[27]$_DFF_P_``
- +0.111 ns, ``u_unwrap.delay_pixel_q[29]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[20]$_DFF_PP0_``
- +0.115 ns, ``u_unwrap.delay_pixel_q[63]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[5]$_DFF_PP0_``

Worst paths, minimum tree:

- +0.108 ns, ``u_unwrap.delay_retry_addr_q[26]$_DFF_PP0_`` to ``u_min_tree.best_store[22][0]$_DFFE_PP0P_``
- +0.112 ns, ``u_unwrap.delay_retry_addr_q[17]$_DFF_PP0_`` to ``u_min_tree.runner_store[5][3]$_DFFE_PP0P_``
- +0.115 ns, ``u_unwrap.delay_retry_addr_q[34]$_DFF_PP0_`` to ``u_min_tree.best_store[5][3]$_DFFE_PP0P_``

Worst paths, lanes into the tree:

- +0.111 ns, ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[0]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[0]$_DFF_PP0_``
- +0.120 ns, ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[8]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.best_sad[7]$_DFF_PP0_``
- +0.125 ns, ``u_match.g_row[2].g_column[3].u_lane.g_bank[1].bank_q[10]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.best_sad[3]$_DFF_PP0_``

Worst paths, other, into u_f1_in:

- +0.116 ns, ``u_unwrap.delay_p1_q[16]$_DFF_PP0_`` to ``u_f1_in.count_q[1]$_DFF_PP0_``
- +0.123 ns, ``u_unwrap.delay_p1_q[3]$_DFF_PP0_`` to ``u_f1_in.ready_q$_DFF_PP0_``
- +0.123 ns, ``u_min_tree.runner_store[23][4]$_DFFE_PP0P_`` to ``u_f1_in.ring_q[1]$_DFFE_PP0P_``

Worst paths, other, into u_f1_store:

- +0.119 ns, ``u_match.g_row[2].g_column[6].u_lane.g_bank[1].bank_q[12]$_DFF_PP0_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[0]$_DFF_P_``
- +0.124 ns, ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[28]$_DFF_P_``
- +0.128 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[12]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[13]$_DFF_P_``

Worst paths, other, into u_f2_in:

- +0.159 ns, ``u_f2_in.second_valid_q$_DFF_PP0_`` to ``u_f2_in.head_q[6]$_DFFE_PP0P_``
- +0.173 ns, ``u_f2_in.second_q[6]$_DFFE_PP0P_`` to ``u_f2_in.head_q[2]$_DFFE_PP0P_``
- +0.173 ns, ``u_f2_in.second_q[8]$_DFFE_PP0P_`` to ``u_f2_in.second_q[11]$_DFFE_PP0P_``

Worst paths, other, into u_rst_sync:

- +0.171 ns, ``u_f2_in.second_q[18]$_DFFE_PP0P_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
- +0.172 ns, ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
- +0.181 ns, ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``

Worst paths, clock-gate enables:

- +0.290 ns, ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_26``
- +0.291 ns, ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_25``
- +0.292 ns, ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_24``

