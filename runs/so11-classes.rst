Path classes of SO11, release 4.0's build, written by make path-classes
=======================================================================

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
     - +0.241
     - 0
     - 0.000
     - ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[0].u_lane.sum[11]$_DFF_PP0_``
   * - macro read into the pin registers
     - +0.371
     - 0
     - 0.000
     - ``u_win_store.g_ram[0].u_ram.u_macro/B_DOUT[25]`` to ``u_win_store.g_ram[0].u_ram.b_rdata_q[25]$_DFF_P_``
   * - lanes into the tree
     - +0.394
     - 0
     - 0.000
     - ``u_match.block_row[2]$_DFFE_PP0P_`` to ``u_min_tree.g_group[3].g_stage.runner_sad[12]$_DFF_PP0_``
   * - minimum tree
     - +0.477
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[5]$_DFF_PP0_``
   * - ports
     - +0.512
     - 0
     - 0.000
     - ``f1_valid`` to ``u_f1_in.ready_q$_DFF_PP0_``
   * - retry decision into port B
     - +0.528
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[3]$_DFFE_PP0P_`` to ``u_win_store.g_ram[2].u_ram.u_macro/B_MEN``
   * - warp
     - +0.638
     - 0
     - 0.000
     - ``u_warp.u_stage.col[3]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[7]$_DFFE_PP0P_``
   * - other macro address, enable and data
     - +0.647
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_win_store.g_ram[0].u_ram.u_macro/A_MEN``
   * - reset recovery and removal
     - +0.747
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_regs.event_req_q[3]$_DFF_PP0_``
   * - residual test
     - +0.782
     - 0
     - 0.000
     - ``u_unwrap.rank_2_q[55]$_DFF_PP0_`` to ``u_unwrap.cand_a[15]$_DFF_PP0_``
   * - other, into u_ctrl
     - +1.615
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_ctrl.thresh_q[0][14]$_DFFE_PP0P_``
   * - other, into u_out
     - +1.675
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_out.entry_q[2][3]$_DFFE_PP0P_``
   * - clock-gate enables
     - +1.707
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_win_store.g_ram[3].u_ram.u_b_capture_gate.u_cell``
   * - vote
     - +2.438
     - 0
     - 0.000
     - ``u_vote.count_a_q[7]$_DFF_PP0_`` to ``u_vote.chosen_dist_q[0]$_DFFE_PP0P_``
   * - other, into u_f1_in
     - +2.550
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_f1_in.framing_q$_DFF_PP0_``
   * - other, into u_win_store
     - +2.611
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[3]$_DFFE_PP0P_`` to ``u_win_store.retry_taken_q[0]$_DFF_PP0_``
   * - other, into u_f1_store
     - +3.161
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_f1_store.p1_high_q$_DFFE_PP0P_``
   * - other, into u_f2_in
     - +4.164
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.b_rdata_q[14]$_DFF_P_`` to ``u_f2_in.head_q[12]$_DFFE_PP0P_``
   * - crossing bounds
     - +4.422
     - 0
     - 0.000
     - ``u_regs.hold_res_thresh_q[13]$_DFFE_PP_`` to ``u_ctrl.thresh_q[0][13]$_DFFE_PP0P_``
   * - other, into u_regs
     - +4.717
     - 0
     - 0.000
     - ``u_ctrl.framing_q$_DFF_PP0_`` to ``u_regs.event_req_q[2]$_DFF_PP0_``
   * - tree into the warp
     - +5.622
     - 0
     - 0.000
     - ``u_min_tree.runner_store[2][5]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[1]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +5.939
     - 0
     - 0.000
     - ``u_f2_in.second_q[18]$_DFFE_PP0P_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``

Worst paths, matcher and lanes:

- +0.241 ns, ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[0].u_lane.sum[11]$_DFF_PP0_``
- +0.256 ns, ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[0].u_lane.g_bank[1].bank_q[11]$_DFF_PP0_``
- +0.258 ns, ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[0].u_lane.sum[12]$_DFF_PP0_``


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
     - +0.299
     - 0
     - 0.000
     - ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
   * - warp
     - +0.330
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[12]$_DFF_PP0_`` to ``u_warp.ring_q[2]$_DFFE_PP0P_``
   * - minimum tree
     - +0.334
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[26]$_DFF_PP0_`` to ``u_min_tree.best_store[22][0]$_DFFE_PP0P_``
   * - reset recovery and removal
     - +0.338
     - 0
     - 0.000
     - ``hresetn`` to ``u_regs.frame_count_q[11]$_DFFE_PN0P_``
   * - matcher and lanes
     - +0.358
     - 0
     - 0.000
     - ``u_match.g_row[3].g_column[6].u_lane.g_bank[1].bank_q[10]$_DFF_PP0_`` to ``u_match.lane_run[3]$_DFFE_PP0P_``
   * - vote
     - +0.360
     - 0
     - 0.000
     - ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_`` to ``u_vote.arrival_a_q[15]$_DFF_PP0_``
   * - residual test
     - +0.372
     - 0
     - 0.000
     - ``u_vote.arrival_a_q[12]$_DFF_PP0_`` to ``u_unwrap.cand_a[13]$_DFF_PP0_``
   * - other, into u_f1_in
     - +0.383
     - 0
     - 0.000
     - ``u_unwrap.delay_p1_q[16]$_DFF_PP0_`` to ``u_f1_in.count_q[1]$_DFF_PP0_``
   * - other, into u_win_store
     - +0.392
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[29]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[20]$_DFF_PP0_``
   * - lanes into the tree
     - +0.402
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[0]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[0]$_DFF_PP0_``
   * - tree into the warp
     - +0.403
     - 0
     - 0.000
     - ``u_min_tree.best_store[37][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[7]$_DFFE_PP0P_``
   * - other, into u_f1_store
     - +0.403
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[28]$_DFF_P_``
   * - other, into u_out
     - +0.406
     - 0
     - 0.000
     - ``u_vote.count_dist_a_q[12]$_DFF_PP0_`` to ``u_out.entry_q[0][2]$_DFFE_PP0P_``
   * - other, into u_ctrl
     - +0.410
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[35]$_DFF_PP0_`` to ``u_ctrl.in_row_q[7]$_DFFE_PP0P_``
   * - other, into u_regs
     - +0.450
     - 0
     - 0.000
     - ``u_regs.u_event_ack_sync.stage2_q[2]$_DFF_PP0_`` to ``u_regs.event_req_q[4]$_DFF_PP0_``
   * - other, into u_f2_in
     - +0.485
     - 0
     - 0.000
     - ``u_f2_in.second_valid_q$_DFF_PP0_`` to ``u_f2_in.head_q[6]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +0.497
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
   * - other macro address, enable and data
     - +0.745
     - 0
     - 0.000
     - ``u_vote.chosen_col_q[0]$_DFFE_PP0P_`` to ``u_vote.u_ram.u_macro/A_BM[18]``
   * - clock-gate enables
     - +0.857
     - 0
     - 0.000
     - ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_26``
   * - macro read into the pin registers
     - +4.769
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.u_macro/B_DOUT[0]`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``

Worst paths, ports:

- +0.299 ns, ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
- +0.311 ns, ``haddr[4]`` to ``u_regs.word_q[2]$_DFFE_PN0P_``
- +0.315 ns, ``f2_phase[4]`` to ``u_f2_in.second_q[4]$_DFFE_PP0P_``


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
     - +1.700
     - 0
     - 0.000
     - ``f1_valid`` to ``u_f1_in.ready_q$_DFF_PP0_``
   * - matcher and lanes
     - +4.143
     - 0
     - 0.000
     - ``u_match.lane_run[0]$_DFFE_PP0P_`` to ``u_match.g_row[2].g_column[4].u_lane.g_bank[1].bank_q[11]$_DFF_PP0_``
   * - lanes into the tree
     - +4.216
     - 0
     - 0.000
     - ``u_match.block_row[2]$_DFFE_PP0P_`` to ``u_min_tree.g_group[3].g_stage.runner_sad[12]$_DFF_PP0_``
   * - minimum tree
     - +4.280
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[5]$_DFF_PP0_``
   * - retry decision into port B
     - +4.287
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[3]$_DFFE_PP0P_`` to ``u_win_store.g_ram[2].u_ram.u_macro/B_MEN``
   * - reset recovery and removal
     - +4.359
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_vote.count_dist_b_q[10]$_DFF_PP0_``
   * - warp
     - +4.365
     - 0
     - 0.000
     - ``u_warp.u_stage.col[6]$_DFFE_PP0P_`` to ``u_warp.read_runner_slot_q[0]$_DFFE_PP0P_``
   * - other macro address, enable and data
     - +4.368
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_win_store.g_ram[0].u_ram.u_macro/A_MEN``
   * - residual test
     - +4.379
     - 0
     - 0.000
     - ``u_unwrap.rank_pixel_q[26]$_DFF_PP0_`` to ``u_unwrap.cand_b[15]$_DFF_PP0_``
   * - macro read into the pin registers
     - +4.402
     - 0
     - 0.000
     - ``u_win_store.g_ram[0].u_ram.u_macro/A_DOUT[14]`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[14]$_DFF_P_``
   * - other, into u_ctrl
     - +4.736
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_ctrl.thresh_q[1][10]$_DFFE_PP0P_``
   * - clock-gate enables
     - +4.805
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_match.g_row[2].g_column[2].u_lane.u_sum_gate.u_cell``
   * - other, into u_out
     - +4.849
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_out.entry_q[2][7]$_DFFE_PP0P_``
   * - vote
     - +5.036
     - 0
     - 0.000
     - ``u_vote.count_a_q[7]$_DFF_PP0_`` to ``u_vote.chosen_dist_q[0]$_DFFE_PP0P_``
   * - other, into u_f1_in
     - +5.095
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_f1_in.framing_q$_DFF_PP0_``
   * - other, into u_win_store
     - +5.118
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[3]$_DFFE_PP0P_`` to ``u_win_store.retry_taken_q[0]$_DFF_PP0_``
   * - other, into u_f1_store
     - +5.391
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_f1_store.p1_high_q$_DFFE_PP0P_``
   * - other, into u_f2_in
     - +5.819
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.b_rdata_q[14]$_DFF_P_`` to ``u_f2_in.head_q[12]$_DFFE_PP0P_``
   * - other, into u_regs
     - +6.013
     - 0
     - 0.000
     - ``u_ctrl.framing_q$_DFF_PP0_`` to ``u_regs.event_req_q[2]$_DFF_PP0_``
   * - crossing bounds
     - +6.060
     - 0
     - 0.000
     - ``u_regs.hold_res_thresh_q[13]$_DFFE_PP_`` to ``u_ctrl.thresh_q[0][13]$_DFFE_PP0P_``
   * - tree into the warp
     - +6.326
     - 0
     - 0.000
     - ``u_min_tree.runner_store[2][5]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[1]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +6.421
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
     - +0.060
     - 0
     - 0.000
     - ``scan_in[5]`` to ``u_f1_store.g_ram[2].u_ram.b_rdata_q[0]$_DFF_P_``
   * - reset recovery and removal
     - +0.096
     - 0
     - 0.000
     - ``hresetn`` to ``u_regs.frame_count_q[11]$_DFFE_PN0P_``
   * - matcher and lanes
     - +0.104
     - 0
     - 0.000
     - ``u_match.g_row[4].g_column[6].u_lane.g_bank[0].bank_q[2]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[1]$_DFF_PP0_``
   * - vote
     - +0.115
     - 0
     - 0.000
     - ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_`` to ``u_vote.arrival_a_q[15]$_DFF_PP0_``
   * - other, into u_ctrl
     - +0.118
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[35]$_DFF_PP0_`` to ``u_ctrl.in_row_q[7]$_DFFE_PP0P_``
   * - residual test
     - +0.119
     - 0
     - 0.000
     - ``u_unwrap.rank_pixel_q[3]$_DFF_PP0_`` to ``u_unwrap.residual_q[190]$_DFFE_PP0P_``
   * - warp
     - +0.119
     - 0
     - 0.000
     - ``u_unwrap.retry_slot_q[0]$_DFF_PP0_`` to ``u_warp.wait_best_slot_q[1]$_DFFE_PP0P_``
   * - tree into the warp
     - +0.120
     - 0
     - 0.000
     - ``u_min_tree.best_store[16][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[4]$_DFFE_PP0P_``
   * - other, into u_out
     - +0.127
     - 0
     - 0.000
     - ``u_vote.count_dist_a_q[12]$_DFF_PP0_`` to ``u_out.entry_q[0][2]$_DFFE_PP0P_``
   * - other, into u_win_store
     - +0.129
     - 0
     - 0.000
     - ``u_win_store.g_ram[2].u_ram.b_rdata_q[0]$_DFF_P_`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[27]$_DFF_P_``
   * - minimum tree
     - +0.130
     - 0
     - 0.000
     - ``u_min_tree.g_group[8].g_stage.runner_sad[3]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[2].g_stage.runner_sad[3]$_DFF_PP0_``
   * - lanes into the tree
     - +0.133
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[0]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[0]$_DFF_PP0_``
   * - other, into u_f1_in
     - +0.140
     - 0
     - 0.000
     - ``u_unwrap.delay_p1_q[16]$_DFF_PP0_`` to ``u_f1_in.count_q[1]$_DFF_PP0_``
   * - other, into u_f1_store
     - +0.143
     - 0
     - 0.000
     - ``u_f1_store.g_ram[0].u_ram.a_rdata_q[12]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[13]$_DFF_P_``
   * - other, into u_regs
     - +0.152
     - 0
     - 0.000
     - ``u_regs.irq_q$_DFF_PN0_`` to ``u_regs.frame_count_q[13]$_DFFE_PN0P_``
   * - other, into u_f2_in
     - +0.168
     - 0
     - 0.000
     - ``u_f2_in.second_valid_q$_DFF_PP0_`` to ``u_f2_in.head_q[6]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +0.174
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
   * - other macro address, enable and data
     - +0.253
     - 0
     - 0.000
     - ``u_f2_in.head_q[13]$_DFFE_PP0P_`` to ``u_win_store.g_ram[0].u_ram.u_macro/A_DIN[1]``
   * - clock-gate enables
     - +0.302
     - 0
     - 0.000
     - ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_26``
   * - macro read into the pin registers
     - +1.673
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.u_macro/B_DOUT[0]`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``

Worst paths, ports:

- +0.060 ns, ``scan_in[5]`` to ``u_f1_store.g_ram[2].u_ram.b_rdata_q[0]$_DFF_P_``
- +0.073 ns, ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
- +0.085 ns, ``f2_phase[4]`` to ``u_f2_in.second_q[4]$_DFFE_PP0P_``

Worst paths, reset recovery and removal:

- +0.096 ns, ``hresetn`` to ``u_regs.frame_count_q[11]$_DFFE_PN0P_``
- +0.096 ns, ``hresetn`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
- +0.096 ns, ``hresetn`` to ``u_regs.frame_count_q[12]$_DFFE_PN0P_``

Worst paths, matcher and lanes:

- +0.104 ns, ``u_match.g_row[4].g_column[6].u_lane.g_bank[0].bank_q[2]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[1]$_DFF_PP0_``
- +0.111 ns, ``u_match.g_row[1].g_column[3].u_lane.g_bank[1].bank_q[4]$_DFF_PP0_`` to ``u_match.g_row[0].g_column[3].u_lane.sum[2]$_DFF_PP0_``
- +0.114 ns, ``u_match.g_row[4].g_column[6].u_lane.g_bank[1].bank_q[1]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[9]$_DFF_PP0_``

Worst paths, vote:

- +0.115 ns, ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_`` to ``u_vote.arrival_a_q[15]$_DFF_PP0_``
- +0.118 ns, ``u_unwrap.cand_col[7]$_DFF_PP0_`` to ``u_vote.vote_pixel_q[4]$_DFF_PP0_``
- +0.119 ns, ``u_vote.u_stage.tag$_DFFE_PP0P_`` to ``u_vote.vote_pixel_q[18]$_DFF_PP0_``

Worst paths, other, into u_ctrl:

- +0.118 ns, ``u_unwrap.delay_retry_addr_q[35]$_DFF_PP0_`` to ``u_ctrl.in_row_q[7]$_DFFE_PP0P_``
- +0.136 ns, ``u_unwrap.delay_retry_addr_q[24]$_DFF_PP0_`` to ``u_ctrl.pixel_slot_q$_DFFE_PP0P_``
- +0.137 ns, ``u_min_tree.runner_store[16][4]$_DFFE_PP0P_`` to ``u_ctrl.pos_q[1][16]$_DFFE_PP0P_``

Worst paths, residual test:

- +0.119 ns, ``u_unwrap.rank_pixel_q[3]$_DFF_PP0_`` to ``u_unwrap.residual_q[190]$_DFFE_PP0P_``
- +0.120 ns, ``u_vote.arrival_a_q[12]$_DFF_PP0_`` to ``u_unwrap.cand_a[13]$_DFF_PP0_``
- +0.120 ns, ``u_unwrap.pair_pixel_q[7]$_DFF_PP0_`` to ``u_unwrap.residual_q[69]$_DFFE_PP0P_``

Worst paths, warp:

- +0.119 ns, ``u_unwrap.retry_slot_q[0]$_DFF_PP0_`` to ``u_warp.wait_best_slot_q[1]$_DFFE_PP0P_``
- +0.121 ns, ``u_unwrap.delay_pixel_q[12]$_DFF_PP0_`` to ``u_warp.ring_q[2]$_DFFE_PP0P_``
- +0.129 ns, ``u_unwrap.delay_pixel_q[10]$_DFF_PP0_`` to ``u_warp.ring_q[0]$_DFFE_PP0P_``

Worst paths, tree into the warp:

- +0.120 ns, ``u_min_tree.best_store[16][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[4]$_DFFE_PP0P_``
- +0.120 ns, ``u_min_tree.best_store[37][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[7]$_DFFE_PP0P_``
- +0.127 ns, ``u_min_tree.runner_store[0][1]$_DFFE_PP0P_`` to ``u_warp.read_col_q[8]$_DFFE_PP0P_``

Worst paths, other, into u_out:

- +0.127 ns, ``u_vote.count_dist_a_q[12]$_DFF_PP0_`` to ``u_out.entry_q[0][2]$_DFFE_PP0P_``
- +0.128 ns, ``u_vote.count_dist_b_q[15]$_DFF_PP0_`` to ``u_out.entry_q[1][11]$_DFFE_PP0P_``
- +0.128 ns, ``u_vote.count_dist_a_q[6]$_DFF_PP0_`` to ``u_out.entry_q[0][12]$_DFFE_PP0P_``

Worst paths, other, into u_win_store:

- +0.129 ns, ``u_win_store.g_ram[2].u_ram.b_rdata_q[0]$_DFF_P_`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[27]$_DFF_P_``
- +0.129 ns, ``u_unwrap.delay_pixel_q[29]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[20]$_DFF_PP0_``
- +0.133 ns, ``u_unwrap.delay_pixel_q[63]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[5]$_DFF_PP0_``

Worst paths, minimum tree:

- +0.130 ns, ``u_min_tree.g_group[8].g_stage.runner_sad[3]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[2].g_stage.runner_sad[3]$_DFF_PP0_``
- +0.131 ns, ``u_unwrap.delay_retry_addr_q[26]$_DFF_PP0_`` to ``u_min_tree.best_store[22][0]$_DFFE_PP0P_``
- +0.131 ns, ``u_min_tree.g_group[8].g_stage.best_sad[2]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[2].g_stage.runner_sad[6]$_DFF_PP0_``

Worst paths, lanes into the tree:

- +0.133 ns, ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[0]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[0]$_DFF_PP0_``
- +0.143 ns, ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[8]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.best_sad[7]$_DFF_PP0_``
- +0.144 ns, ``u_match.g_row[4].g_column[6].u_lane.g_bank[1].bank_q[12]$_DFF_PP0_`` to ``u_min_tree.g_group[6].g_stage.runner_sad[0]$_DFF_PP0_``

Worst paths, other, into u_f1_in:

- +0.140 ns, ``u_unwrap.delay_p1_q[16]$_DFF_PP0_`` to ``u_f1_in.count_q[1]$_DFF_PP0_``
- +0.141 ns, ``u_min_tree.runner_store[23][4]$_DFFE_PP0P_`` to ``u_f1_in.ring_q[1]$_DFFE_PP0P_``
- +0.143 ns, ``u_min_tree.best_store[10][5]$_DFFE_PP0P_`` to ``u_f1_in.u_stage.row[0]$_DFFE_PP0P_``

Worst paths, other, into u_f1_store:

- +0.143 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[12]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[13]$_DFF_P_``
- +0.143 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[13]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[14]$_DFF_P_``
- +0.143 ns, ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[28]$_DFF_P_``

Worst paths, other, into u_regs:

- +0.152 ns, ``u_regs.irq_q$_DFF_PN0_`` to ``u_regs.frame_count_q[13]$_DFFE_PN0P_``
- +0.153 ns, ``u_regs.u_event_ack_sync.stage2_q[2]$_DFF_PP0_`` to ``u_regs.event_req_q[4]$_DFF_PP0_``
- +0.160 ns, ``u_regs.cfg_valid_seen_q$_DFF_PN0_`` to ``u_regs.event_seen_q[3]$_DFF_PN0_``

Worst paths, other, into u_f2_in:

- +0.168 ns, ``u_f2_in.second_valid_q$_DFF_PP0_`` to ``u_f2_in.head_q[6]$_DFFE_PP0P_``
- +0.179 ns, ``u_f2_in.second_q[6]$_DFFE_PP0P_`` to ``u_f2_in.head_q[2]$_DFFE_PP0P_``
- +0.179 ns, ``u_f2_in.second_q[8]$_DFFE_PP0P_`` to ``u_f2_in.second_q[11]$_DFFE_PP0P_``

Worst paths, other, into u_rst_sync:

- +0.174 ns, ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
- +0.180 ns, ``u_f2_in.second_q[18]$_DFFE_PP0P_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
- +0.184 ns, ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``

Worst paths, other macro address, enable and data:

- +0.253 ns, ``u_f2_in.head_q[13]$_DFFE_PP0P_`` to ``u_win_store.g_ram[0].u_ram.u_macro/A_DIN[1]``
- +0.253 ns, ``u_vote.chosen_col_q[0]$_DFFE_PP0P_`` to ``u_vote.u_ram.u_macro/A_BM[18]``
- +0.253 ns, ``u_f2_in.head_q[12]$_DFFE_PP0P_`` to ``u_win_store.g_ram[0].u_ram.u_macro/A_DIN[8]``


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
     - +16.683
     - 0
     - 0.000
     - ``rst_n`` to ``u_regs.event_req_q[3]$_DFF_PP0_``
   * - ports
     - +19.547
     - 0
     - 0.000
     - ``scan_en`` to ``u_vote.u_ram.b_rdata_q[12]$_DFF_P_``
   * - matcher and lanes
     - +32.306
     - 0
     - 0.000
     - ``u_match.lane_run[3]$_DFFE_PP0P_`` to ``u_match.g_row[3].g_column[0].u_lane.sum[11]$_DFF_PP0_``
   * - macro read into the pin registers
     - +32.436
     - 0
     - 0.000
     - ``u_win_store.g_ram[0].u_ram.u_macro/B_DOUT[25]`` to ``u_win_store.g_ram[0].u_ram.b_rdata_q[25]$_DFF_P_``
   * - lanes into the tree
     - +32.459
     - 0
     - 0.000
     - ``u_match.block_row[2]$_DFFE_PP0P_`` to ``u_min_tree.g_group[3].g_stage.runner_sad[12]$_DFF_PP0_``
   * - minimum tree
     - +32.542
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[5]$_DFF_PP0_``
   * - warp
     - +32.703
     - 0
     - 0.000
     - ``u_warp.u_stage.col[3]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[7]$_DFFE_PP0P_``
   * - residual test
     - +32.847
     - 0
     - 0.000
     - ``u_unwrap.rank_2_q[55]$_DFF_PP0_`` to ``u_unwrap.cand_a[15]$_DFF_PP0_``
   * - other, into u_ctrl
     - +33.680
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_ctrl.thresh_q[0][14]$_DFFE_PP0P_``
   * - other, into u_out
     - +33.739
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_out.entry_q[2][3]$_DFFE_PP0P_``
   * - clock-gate enables
     - +33.772
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_win_store.g_ram[3].u_ram.u_b_capture_gate.u_cell``
   * - vote
     - +34.503
     - 0
     - 0.000
     - ``u_vote.count_a_q[7]$_DFF_PP0_`` to ``u_vote.chosen_dist_q[0]$_DFFE_PP0P_``
   * - other, into u_f1_in
     - +34.615
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_f1_in.framing_q$_DFF_PP0_``
   * - other, into u_win_store
     - +34.675
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[3]$_DFFE_PP0P_`` to ``u_win_store.retry_taken_q[0]$_DFF_PP0_``
   * - other, into u_f1_store
     - +35.226
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_f1_store.p1_high_q$_DFFE_PP0P_``
   * - other, into u_regs
     - +35.636
     - 0
     - 0.000
     - ``u_regs.frame_count_q[1]$_DFFE_PN0P_`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
   * - other, into u_f2_in
     - +36.229
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.b_rdata_q[14]$_DFF_P_`` to ``u_f2_in.head_q[12]$_DFFE_PP0P_``
   * - tree into the warp
     - +37.687
     - 0
     - 0.000
     - ``u_min_tree.runner_store[2][5]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[1]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +38.004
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
     - +0.135
     - 0
     - 0.000
     - ``u_regs.event_req_q[4]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[2]$_DFF_PN0_``
   * - reset recovery and removal
     - +0.179
     - 0
     - 0.000
     - ``rst_n`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
   * - ports
     - +0.299
     - 0
     - 0.000
     - ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
   * - warp
     - +0.330
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[12]$_DFF_PP0_`` to ``u_warp.ring_q[2]$_DFFE_PP0P_``
   * - minimum tree
     - +0.334
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[26]$_DFF_PP0_`` to ``u_min_tree.best_store[22][0]$_DFFE_PP0P_``
   * - matcher and lanes
     - +0.358
     - 0
     - 0.000
     - ``u_match.g_row[3].g_column[6].u_lane.g_bank[1].bank_q[10]$_DFF_PP0_`` to ``u_match.lane_run[3]$_DFFE_PP0P_``
   * - vote
     - +0.360
     - 0
     - 0.000
     - ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_`` to ``u_vote.arrival_a_q[15]$_DFF_PP0_``
   * - residual test
     - +0.372
     - 0
     - 0.000
     - ``u_vote.arrival_a_q[12]$_DFF_PP0_`` to ``u_unwrap.cand_a[13]$_DFF_PP0_``
   * - other, into u_f1_in
     - +0.383
     - 0
     - 0.000
     - ``u_unwrap.delay_p1_q[16]$_DFF_PP0_`` to ``u_f1_in.count_q[1]$_DFF_PP0_``
   * - other, into u_win_store
     - +0.392
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[29]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[20]$_DFF_PP0_``
   * - lanes into the tree
     - +0.402
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[0]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[0]$_DFF_PP0_``
   * - tree into the warp
     - +0.403
     - 0
     - 0.000
     - ``u_min_tree.best_store[37][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[7]$_DFFE_PP0P_``
   * - other, into u_f1_store
     - +0.403
     - 0
     - 0.000
     - ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[28]$_DFF_P_``
   * - other, into u_out
     - +0.406
     - 0
     - 0.000
     - ``u_vote.count_dist_a_q[12]$_DFF_PP0_`` to ``u_out.entry_q[0][2]$_DFFE_PP0P_``
   * - other, into u_ctrl
     - +0.410
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[35]$_DFF_PP0_`` to ``u_ctrl.in_row_q[7]$_DFFE_PP0P_``
   * - other, into u_f2_in
     - +0.485
     - 0
     - 0.000
     - ``u_f2_in.second_valid_q$_DFF_PP0_`` to ``u_f2_in.head_q[6]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +0.497
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
   * - clock-gate enables
     - +0.857
     - 0
     - 0.000
     - ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_26``
   * - macro read into the pin registers
     - +4.769
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.u_macro/B_DOUT[0]`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``

Worst paths, other, into u_regs:

- +0.135 ns, ``u_regs.event_req_q[4]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[2]$_DFF_PN0_``
- +0.173 ns, ``u_regs.event_req_q[2]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[0]$_DFF_PN0_``
- +0.178 ns, ``u_regs.event_req_q[3]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[1]$_DFF_PN0_``

Worst paths, reset recovery and removal:

- +0.179 ns, ``rst_n`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
- +0.180 ns, ``rst_n`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
- +0.338 ns, ``hresetn`` to ``u_regs.frame_count_q[11]$_DFFE_PN0P_``

Worst paths, ports:

- +0.299 ns, ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
- +0.311 ns, ``haddr[4]`` to ``u_regs.word_q[2]$_DFFE_PN0P_``
- +0.315 ns, ``f2_phase[4]`` to ``u_f2_in.second_q[4]$_DFFE_PP0P_``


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
     - +20.376
     - 0
     - 0.000
     - ``rst_n`` to ``u_vote.count_dist_b_q[10]$_DFF_PP0_``
   * - ports
     - +21.499
     - 0
     - 0.000
     - ``scan_en`` to ``u_match.g_row[4].g_column[6].u_lane.g_bank[1].u_gate.u_cell``
   * - matcher and lanes
     - +36.208
     - 0
     - 0.000
     - ``u_match.lane_run[0]$_DFFE_PP0P_`` to ``u_match.g_row[2].g_column[4].u_lane.g_bank[1].bank_q[11]$_DFF_PP0_``
   * - lanes into the tree
     - +36.282
     - 0
     - 0.000
     - ``u_match.block_row[2]$_DFFE_PP0P_`` to ``u_min_tree.g_group[3].g_stage.runner_sad[12]$_DFF_PP0_``
   * - minimum tree
     - +36.345
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[5]$_DFF_PP0_``
   * - warp
     - +36.430
     - 0
     - 0.000
     - ``u_warp.u_stage.col[6]$_DFFE_PP0P_`` to ``u_warp.read_runner_slot_q[0]$_DFFE_PP0P_``
   * - residual test
     - +36.444
     - 0
     - 0.000
     - ``u_unwrap.rank_pixel_q[26]$_DFF_PP0_`` to ``u_unwrap.cand_b[15]$_DFF_PP0_``
   * - macro read into the pin registers
     - +36.467
     - 0
     - 0.000
     - ``u_win_store.g_ram[0].u_ram.u_macro/A_DOUT[14]`` to ``u_win_store.g_ram[0].u_ram.a_rdata_q[14]$_DFF_P_``
   * - other, into u_ctrl
     - +36.801
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_ctrl.thresh_q[1][10]$_DFFE_PP0P_``
   * - clock-gate enables
     - +36.870
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_match.g_row[2].g_column[2].u_lane.u_sum_gate.u_cell``
   * - other, into u_out
     - +36.914
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_out.entry_q[2][7]$_DFFE_PP0P_``
   * - vote
     - +37.101
     - 0
     - 0.000
     - ``u_vote.count_a_q[7]$_DFF_PP0_`` to ``u_vote.chosen_dist_q[0]$_DFFE_PP0P_``
   * - other, into u_f1_in
     - +37.160
     - 0
     - 0.000
     - ``u_ctrl.pos_q[1][14]$_DFFE_PP0P_`` to ``u_f1_in.framing_q$_DFF_PP0_``
   * - other, into u_win_store
     - +37.183
     - 0
     - 0.000
     - ``u_unwrap.residual_thresh_q[3]$_DFFE_PP0P_`` to ``u_win_store.retry_taken_q[0]$_DFF_PP0_``
   * - other, into u_f1_store
     - +37.456
     - 0
     - 0.000
     - ``u_ctrl.slot_b_q$_DFF_PP0_`` to ``u_f1_store.p1_high_q$_DFFE_PP0P_``
   * - other, into u_regs
     - +37.504
     - 0
     - 0.000
     - ``u_regs.frame_count_q[1]$_DFFE_PN0P_`` to ``u_regs.frame_count_q[15]$_DFFE_PN0P_``
   * - other, into u_f2_in
     - +37.885
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.b_rdata_q[14]$_DFF_P_`` to ``u_f2_in.head_q[12]$_DFFE_PP0P_``
   * - tree into the warp
     - +38.391
     - 0
     - 0.000
     - ``u_min_tree.runner_store[2][5]$_DFFE_PP0P_`` to ``u_warp.read_best_addr_q[1]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +38.486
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
   * - reset recovery and removal
     - +0.030
     - 0
     - 0.000
     - ``rst_n`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
   * - other, into u_regs
     - +0.053
     - 0
     - 0.000
     - ``u_regs.event_req_q[4]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[2]$_DFF_PN0_``
   * - ports
     - +0.060
     - 0
     - 0.000
     - ``scan_in[5]`` to ``u_f1_store.g_ram[2].u_ram.b_rdata_q[0]$_DFF_P_``
   * - matcher and lanes
     - +0.104
     - 0
     - 0.000
     - ``u_match.g_row[4].g_column[6].u_lane.g_bank[0].bank_q[2]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[1]$_DFF_PP0_``
   * - vote
     - +0.115
     - 0
     - 0.000
     - ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_`` to ``u_vote.arrival_a_q[15]$_DFF_PP0_``
   * - other, into u_ctrl
     - +0.118
     - 0
     - 0.000
     - ``u_unwrap.delay_retry_addr_q[35]$_DFF_PP0_`` to ``u_ctrl.in_row_q[7]$_DFFE_PP0P_``
   * - residual test
     - +0.119
     - 0
     - 0.000
     - ``u_unwrap.rank_pixel_q[3]$_DFF_PP0_`` to ``u_unwrap.residual_q[190]$_DFFE_PP0P_``
   * - warp
     - +0.119
     - 0
     - 0.000
     - ``u_unwrap.retry_slot_q[0]$_DFF_PP0_`` to ``u_warp.wait_best_slot_q[1]$_DFFE_PP0P_``
   * - tree into the warp
     - +0.120
     - 0
     - 0.000
     - ``u_min_tree.best_store[16][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[4]$_DFFE_PP0P_``
   * - other, into u_out
     - +0.127
     - 0
     - 0.000
     - ``u_vote.count_dist_a_q[12]$_DFF_PP0_`` to ``u_out.entry_q[0][2]$_DFFE_PP0P_``
   * - other, into u_win_store
     - +0.129
     - 0
     - 0.000
     - ``u_win_store.g_ram[2].u_ram.b_rdata_q[0]$_DFF_P_`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[27]$_DFF_P_``
   * - minimum tree
     - +0.130
     - 0
     - 0.000
     - ``u_min_tree.g_group[8].g_stage.runner_sad[3]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[2].g_stage.runner_sad[3]$_DFF_PP0_``
   * - lanes into the tree
     - +0.133
     - 0
     - 0.000
     - ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[0]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[0]$_DFF_PP0_``
   * - other, into u_f1_in
     - +0.140
     - 0
     - 0.000
     - ``u_unwrap.delay_p1_q[16]$_DFF_PP0_`` to ``u_f1_in.count_q[1]$_DFF_PP0_``
   * - other, into u_f1_store
     - +0.143
     - 0
     - 0.000
     - ``u_f1_store.g_ram[0].u_ram.a_rdata_q[12]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[13]$_DFF_P_``
   * - other, into u_f2_in
     - +0.168
     - 0
     - 0.000
     - ``u_f2_in.second_valid_q$_DFF_PP0_`` to ``u_f2_in.head_q[6]$_DFFE_PP0P_``
   * - other, into u_rst_sync
     - +0.174
     - 0
     - 0.000
     - ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
   * - clock-gate enables
     - +0.302
     - 0
     - 0.000
     - ``u_regs.event_seen_q[4]$_DFF_PN0_`` to ``clockgate$_26``
   * - macro read into the pin registers
     - +1.673
     - 0
     - 0.000
     - ``u_win_store.g_ram[1].u_ram.u_macro/B_DOUT[0]`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``

Worst paths, reset recovery and removal:

- +0.030 ns, ``rst_n`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
- +0.030 ns, ``rst_n`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
- +0.096 ns, ``hresetn`` to ``u_regs.frame_count_q[11]$_DFFE_PN0P_``

Worst paths, other, into u_regs:

- +0.053 ns, ``u_regs.event_req_q[4]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[2]$_DFF_PN0_``
- +0.062 ns, ``u_regs.event_req_q[3]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[1]$_DFF_PN0_``
- +0.065 ns, ``u_regs.event_req_q[2]$_DFF_PP0_`` to ``u_regs.u_event_req_sync.stage1_q[0]$_DFF_PN0_``

Worst paths, ports:

- +0.060 ns, ``scan_in[5]`` to ``u_f1_store.g_ram[2].u_ram.b_rdata_q[0]$_DFF_P_``
- +0.073 ns, ``scan_in[2]`` to ``u_f1_store.g_ram[1].u_ram.b_rdata_q[0]$_DFF_P_``
- +0.085 ns, ``f2_phase[4]`` to ``u_f2_in.second_q[4]$_DFFE_PP0P_``

Worst paths, matcher and lanes:

- +0.104 ns, ``u_match.g_row[4].g_column[6].u_lane.g_bank[0].bank_q[2]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[1]$_DFF_PP0_``
- +0.111 ns, ``u_match.g_row[1].g_column[3].u_lane.g_bank[1].bank_q[4]$_DFF_PP0_`` to ``u_match.g_row[0].g_column[3].u_lane.sum[2]$_DFF_PP0_``
- +0.114 ns, ``u_match.g_row[4].g_column[6].u_lane.g_bank[1].bank_q[1]$_DFF_PP0_`` to ``u_match.g_row[4].g_column[6].u_lane.sum[9]$_DFF_PP0_``

Worst paths, vote:

- +0.115 ns, ``u_vote.chosen_dist_q[6]$_DFFE_PP0P_`` to ``u_vote.arrival_a_q[15]$_DFF_PP0_``
- +0.118 ns, ``u_unwrap.cand_col[7]$_DFF_PP0_`` to ``u_vote.vote_pixel_q[4]$_DFF_PP0_``
- +0.119 ns, ``u_vote.u_stage.tag$_DFFE_PP0P_`` to ``u_vote.vote_pixel_q[18]$_DFF_PP0_``

Worst paths, other, into u_ctrl:

- +0.118 ns, ``u_unwrap.delay_retry_addr_q[35]$_DFF_PP0_`` to ``u_ctrl.in_row_q[7]$_DFFE_PP0P_``
- +0.136 ns, ``u_unwrap.delay_retry_addr_q[24]$_DFF_PP0_`` to ``u_ctrl.pixel_slot_q$_DFFE_PP0P_``
- +0.137 ns, ``u_min_tree.runner_store[16][4]$_DFFE_PP0P_`` to ``u_ctrl.pos_q[1][16]$_DFFE_PP0P_``

Worst paths, residual test:

- +0.119 ns, ``u_unwrap.rank_pixel_q[3]$_DFF_PP0_`` to ``u_unwrap.residual_q[190]$_DFFE_PP0P_``
- +0.120 ns, ``u_vote.arrival_a_q[12]$_DFF_PP0_`` to ``u_unwrap.cand_a[13]$_DFF_PP0_``
- +0.120 ns, ``u_unwrap.pair_pixel_q[7]$_DFF_PP0_`` to ``u_unwrap.residual_q[69]$_DFFE_PP0P_``

Worst paths, warp:

- +0.119 ns, ``u_unwrap.retry_slot_q[0]$_DFF_PP0_`` to ``u_warp.wait_best_slot_q[1]$_DFFE_PP0P_``
- +0.121 ns, ``u_unwrap.delay_pixel_q[12]$_DFF_PP0_`` to ``u_warp.ring_q[2]$_DFFE_PP0P_``
- +0.129 ns, ``u_unwrap.delay_pixel_q[10]$_DFF_PP0_`` to ``u_warp.ring_q[0]$_DFFE_PP0P_``

Worst paths, tree into the warp:

- +0.120 ns, ``u_min_tree.best_store[16][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[4]$_DFFE_PP0P_``
- +0.120 ns, ``u_min_tree.best_store[37][0]$_DFFE_PP0P_`` to ``u_warp.u_stage.col[7]$_DFFE_PP0P_``
- +0.127 ns, ``u_min_tree.runner_store[0][1]$_DFFE_PP0P_`` to ``u_warp.read_col_q[8]$_DFFE_PP0P_``

Worst paths, other, into u_out:

- +0.127 ns, ``u_vote.count_dist_a_q[12]$_DFF_PP0_`` to ``u_out.entry_q[0][2]$_DFFE_PP0P_``
- +0.128 ns, ``u_vote.count_dist_b_q[15]$_DFF_PP0_`` to ``u_out.entry_q[1][11]$_DFFE_PP0P_``
- +0.128 ns, ``u_vote.count_dist_a_q[6]$_DFF_PP0_`` to ``u_out.entry_q[0][12]$_DFFE_PP0P_``

Worst paths, other, into u_win_store:

- +0.129 ns, ``u_win_store.g_ram[2].u_ram.b_rdata_q[0]$_DFF_P_`` to ``u_win_store.g_ram[1].u_ram.b_rdata_q[27]$_DFF_P_``
- +0.129 ns, ``u_unwrap.delay_pixel_q[29]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[20]$_DFF_PP0_``
- +0.133 ns, ``u_unwrap.delay_pixel_q[63]$_DFF_PP0_`` to ``u_win_store.g_copy[0].copy_q[5]$_DFF_PP0_``

Worst paths, minimum tree:

- +0.130 ns, ``u_min_tree.g_group[8].g_stage.runner_sad[3]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[2].g_stage.runner_sad[3]$_DFF_PP0_``
- +0.131 ns, ``u_unwrap.delay_retry_addr_q[26]$_DFF_PP0_`` to ``u_min_tree.best_store[22][0]$_DFFE_PP0P_``
- +0.131 ns, ``u_min_tree.g_group[8].g_stage.best_sad[2]$_DFF_PP0_`` to ``u_min_tree.g_level[4].g_node[2].g_stage.runner_sad[6]$_DFF_PP0_``

Worst paths, lanes into the tree:

- +0.133 ns, ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[0]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.runner_sad[0]$_DFF_PP0_``
- +0.143 ns, ``u_match.g_row[2].g_column[3].u_lane.g_bank[0].bank_q[8]$_DFF_PP0_`` to ``u_min_tree.g_group[4].g_stage.best_sad[7]$_DFF_PP0_``
- +0.144 ns, ``u_match.g_row[4].g_column[6].u_lane.g_bank[1].bank_q[12]$_DFF_PP0_`` to ``u_min_tree.g_group[6].g_stage.runner_sad[0]$_DFF_PP0_``

Worst paths, other, into u_f1_in:

- +0.140 ns, ``u_unwrap.delay_p1_q[16]$_DFF_PP0_`` to ``u_f1_in.count_q[1]$_DFF_PP0_``
- +0.141 ns, ``u_min_tree.runner_store[23][4]$_DFFE_PP0P_`` to ``u_f1_in.ring_q[1]$_DFFE_PP0P_``
- +0.143 ns, ``u_min_tree.best_store[10][5]$_DFFE_PP0P_`` to ``u_f1_in.u_stage.row[0]$_DFFE_PP0P_``

Worst paths, other, into u_f1_store:

- +0.143 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[12]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[13]$_DFF_P_``
- +0.143 ns, ``u_f1_store.g_ram[0].u_ram.a_rdata_q[13]$_DFF_P_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[14]$_DFF_P_``
- +0.143 ns, ``u_unwrap.delay_pixel_q[97]$_DFF_PP0_`` to ``u_f1_store.g_ram[0].u_ram.b_rdata_q[28]$_DFF_P_``

Worst paths, other, into u_f2_in:

- +0.168 ns, ``u_f2_in.second_valid_q$_DFF_PP0_`` to ``u_f2_in.head_q[6]$_DFFE_PP0P_``
- +0.179 ns, ``u_f2_in.second_q[6]$_DFFE_PP0P_`` to ``u_f2_in.head_q[2]$_DFFE_PP0P_``
- +0.179 ns, ``u_f2_in.second_q[8]$_DFFE_PP0P_`` to ``u_f2_in.second_q[11]$_DFFE_PP0P_``

Worst paths, other, into u_rst_sync:

- +0.174 ns, ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_``
- +0.180 ns, ``u_f2_in.second_q[18]$_DFFE_PP0P_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``
- +0.184 ns, ``u_rst_sync.u_sync.stage1_q$_DFF_PN0_`` to ``u_rst_sync.u_sync.stage2_q$_DFF_PN0_``

