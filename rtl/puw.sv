// The dual-frequency phase unwrapper takes the second-frequency subframe as
// it streams in and pulls the first-frequency subframe from the frame store
// at its own pace. It matches every 4x8 block of the first frequency against
// the second, unwraps each pixel at the block's vector over all wrap-count
// pairs, and settles each pixel between its two best distances by a 3x3 vote.

module puw #(
  parameter int SEARCH_X = 3,
  parameter int FRAME_WIDTH = 320,
  parameter int FRAME_HEIGHT = 240
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        f2_valid,
  output logic        f2_ready,
  input  logic [11:0] f2_phase,
  input  logic [9:0]  f2_amp,
  input  logic        f2_sof,
  input  logic        f2_eol,
  input  logic        f2_fid,

  input  logic        f1_valid,
  output logic        f1_ready,
  input  logic [11:0] f1_phase,
  input  logic [9:0]  f1_amp,
  input  logic        f1_sof,
  input  logic        f1_eol,
  input  logic        f1_fid,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  output logic        depth_valid,
  input  logic        depth_ready,
  output logic [15:0] depth_dist,
  output logic [7:0]  depth_conf,
  output logic        depth_sof,
  output logic        depth_eol,

  input  logic        test_mode,
  // Test enable of every clock gate
  input  logic        scan_en,
  // The scan step connects the chains, the RTL has none
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int LANES = puw_pkg::lanes(SEARCH_X);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int POSITION_BITS = puw_pkg::position_bits(SEARCH_X, FRAME_WIDTH, FRAME_HEIGHT);
  localparam int PIXEL_BITS = puw_pkg::pixel_bits(FRAME_WIDTH, FRAME_HEIGHT);
  localparam int BLOCK_ROW_BITS = $clog2(FRAME_HEIGHT / 4);
  localparam int BLOCK_COL_BITS = $clog2(FRAME_WIDTH / 8);

  // Core reset
  logic rst_core_n;

  // Slots and frame contexts
  logic                     slot_go;
  logic                     slot_b;
  logic                     slot_b_d;
  logic [1:0]               ctx_active;
  logic [POSITION_BITS-1:0] ctx_pos0;
  logic [POSITION_BITS-1:0] ctx_pos1;
  logic [1:0]               ctx_fid;
  logic [3:0]               ctx_base0;
  logic [3:0]               ctx_base1;
  logic [1:0]               bank_ratio;
  logic [16:0]              bank_thresh0;
  logic [16:0]              bank_thresh1;
  logic [7:0]               bank_amp_min0;
  logic [7:0]               bank_amp_min1;

  // Configuration and events
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_valid;
  logic        hold_ratio;
  logic [16:0] hold_res_thresh;
  logic [7:0]  hold_amp_min;
  logic        ev_frame_done;
  logic        ev_f2_framing;
  logic        ev_f1_framing;

  // Second-frequency input
  logic                  pop;
  logic                  head_valid;
  logic                  head_sof;
  logic                  head_eol;
  logic                  head_fid;
  logic [7:0]            head_intensity;
  logic [11:0]           head_phase;
  logic                  wr_en;
  logic [PIXEL_BITS-1:0] wr_col;
  logic [3:0]            wr_slot;

  // First-frequency input
  logic                  f1_ok;
  logic                  f1_wr_en;
  logic [PIXEL_BITS-1:0] f1_wr_col;
  logic [2:0]            f1_wr_ring;
  logic [7:0]            f1_wr_intensity;
  logic [11:0]           f1_wr_phase;

  // Window store
  logic                  col_en;
  logic [PIXEL_BITS-1:0] col_addr;
  logic [71:0]           col_intensity;
  logic                  warp_en;
  logic [PIXEL_BITS-1:0] warp_addr;
  logic [3:0]            warp_slot;
  logic [179:0]          warp_word;
  logic                  retry_en;
  logic [PIXEL_BITS-1:0] retry_addr;
  logic [3:0]            retry_slot;
  logic [179:0]          retry_word;

  // First-frequency store
  logic                  mcol_en;
  logic [PIXEL_BITS-1:0] mcol_addr;
  logic [1:0]            mcol_block_row_mod3;
  logic [31:0]           mcol_intensity;
  logic                  p1_en;
  logic [PIXEL_BITS-1:0] p1_addr;
  logic [2:0]            p1_ring;
  logic [11:0]           p1_phase;

  // Matching and vectors
  logic [LANES*13-1:0]       bank_sad;
  logic                      bank_sel;
  logic                      block_done;
  logic [BLOCK_ROW_BITS-1:0] block_row;
  logic [BLOCK_COL_BITS-1:0] block_col;
  logic                      block_tag;
  logic                      vec_rd_row_parity;
  logic [BLOCK_COL_BITS-1:0] vec_rd_col;
  logic [LANE_BITS-1:0]      vec_best;
  logic [LANE_BITS-1:0]      vec_runner;

  // Tries
  logic                  try_valid;
  logic                  try_tag;
  logic [PIXEL_BITS-1:0] try_row;
  logic [PIXEL_BITS-1:0] try_col;
  logic [11:0]           try_p1;
  logic [11:0]           try_p2;
  logic [7:0]            try_intensity;
  logic [PIXEL_BITS-1:0] try_retry_addr;
  logic [3:0]            try_retry_slot;

  // Candidates
  logic                  cand_valid;
  logic                  cand_tag;
  logic [PIXEL_BITS-1:0] cand_row;
  logic [PIXEL_BITS-1:0] cand_col;
  logic [15:0]           cand_a;
  logic [15:0]           cand_b;
  logic                  cand_passed;
  logic                  cand_retried;
  logic [7:0]            cand_intensity;

  // Output words
  logic        out_space;
  logic        out_en;
  logic [15:0] out_dist;
  logic [7:0]  out_conf;
  logic        out_sof;
  logic        out_eol;

  puw_rst_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_core_n (rst_core_n)
  );

  puw_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .hold_ratio      (hold_ratio),
    .hold_res_thresh (hold_res_thresh),
    .hold_amp_min    (hold_amp_min),
    .core_cfg_valid  (cfg_valid),
    .ev_frame_done   (ev_frame_done),
    .ev_f2_framing   (ev_f2_framing),
    .ev_f1_framing   (ev_f1_framing)
  );

  puw_ctrl #(
    .SEARCH_X     (SEARCH_X),
    .FRAME_WIDTH  (FRAME_WIDTH),
    .FRAME_HEIGHT (FRAME_HEIGHT)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .head_valid      (head_valid),
    .head_sof        (head_sof),
    .head_eol        (head_eol),
    .head_fid        (head_fid),
    .f1_ok           (f1_ok),
    .out_space       (out_space),
    .cfg_req         (cfg_req),
    .hold_ratio      (hold_ratio),
    .hold_res_thresh (hold_res_thresh),
    .hold_amp_min    (hold_amp_min),
    .pop             (pop),
    .slot_go         (slot_go),
    .slot_b          (slot_b),
    .slot_b_d        (slot_b_d),
    .ctx_active      (ctx_active),
    .ctx_pos0        (ctx_pos0),
    .ctx_pos1        (ctx_pos1),
    .ctx_fid         (ctx_fid),
    .ctx_base0       (ctx_base0),
    .ctx_base1       (ctx_base1),
    .bank_ratio      (bank_ratio),
    .bank_thresh0    (bank_thresh0),
    .bank_thresh1    (bank_thresh1),
    .bank_amp_min0   (bank_amp_min0),
    .bank_amp_min1   (bank_amp_min1),
    .cfg_valid       (cfg_valid),
    .cfg_ack         (cfg_ack),
    .wr_en           (wr_en),
    .wr_col          (wr_col),
    .wr_slot         (wr_slot),
    .ev_f2_framing   (ev_f2_framing)
  );

  puw_f2_in u_f2_in (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .f2_valid       (f2_valid),
    .f2_phase       (f2_phase),
    .f2_amp         (f2_amp),
    .f2_sof         (f2_sof),
    .f2_eol         (f2_eol),
    .f2_fid         (f2_fid),
    .cfg_valid      (cfg_valid),
    .pop            (pop),
    .f2_ready       (f2_ready),
    .head_valid     (head_valid),
    .head_sof       (head_sof),
    .head_eol       (head_eol),
    .head_fid       (head_fid),
    .head_intensity (head_intensity),
    .head_phase     (head_phase)
  );

  puw_win_store #(
    .FRAME_WIDTH  (FRAME_WIDTH),
    .FRAME_HEIGHT (FRAME_HEIGHT)
  ) u_win_store (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .slot_go       (slot_go),
    .slot_b        (slot_b),
    .slot_b_d      (slot_b_d),
    .wr_en         (wr_en),
    .wr_col        (wr_col),
    .wr_slot       (wr_slot),
    .wr_intensity  (head_intensity),
    .wr_phase      (head_phase),
    .col_en        (col_en),
    .col_addr      (col_addr),
    .warp_en       (warp_en),
    .warp_addr     (warp_addr),
    .warp_slot     (warp_slot),
    .retry_en      (retry_en),
    .retry_addr    (retry_addr),
    .retry_slot    (retry_slot),
    .col_intensity (col_intensity),
    .warp_word     (warp_word),
    .retry_word    (retry_word)
  );

  puw_f1_in #(
    .SEARCH_X     (SEARCH_X),
    .FRAME_WIDTH  (FRAME_WIDTH),
    .FRAME_HEIGHT (FRAME_HEIGHT)
  ) u_f1_in (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .f1_valid        (f1_valid),
    .f1_phase        (f1_phase),
    .f1_amp          (f1_amp),
    .f1_sof          (f1_sof),
    .f1_eol          (f1_eol),
    .f1_fid          (f1_fid),
    .cfg_valid       (cfg_valid),
    .slot_go         (slot_go),
    .slot_b          (slot_b),
    .ctx_active      (ctx_active),
    .ctx_pos0        (ctx_pos0),
    .ctx_pos1        (ctx_pos1),
    .ctx_fid         (ctx_fid),
    .f1_ready        (f1_ready),
    .f1_ok           (f1_ok),
    .ev_f1_framing   (ev_f1_framing),
    .f1_wr_en        (f1_wr_en),
    .f1_wr_col       (f1_wr_col),
    .f1_wr_ring      (f1_wr_ring),
    .f1_wr_intensity (f1_wr_intensity),
    .f1_wr_phase     (f1_wr_phase)
  );

  puw_f1_store #(
    .FRAME_WIDTH  (FRAME_WIDTH),
    .FRAME_HEIGHT (FRAME_HEIGHT)
  ) u_f1_store (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .slot_go             (slot_go),
    .slot_b              (slot_b),
    .slot_b_d            (slot_b_d),
    .f1_wr_en            (f1_wr_en),
    .f1_wr_col           (f1_wr_col),
    .f1_wr_ring          (f1_wr_ring),
    .f1_wr_intensity     (f1_wr_intensity),
    .f1_wr_phase         (f1_wr_phase),
    .mcol_en             (mcol_en),
    .mcol_addr           (mcol_addr),
    .mcol_block_row_mod3 (mcol_block_row_mod3),
    .p1_en               (p1_en),
    .p1_addr             (p1_addr),
    .p1_ring             (p1_ring),
    .mcol_intensity      (mcol_intensity),
    .p1_phase            (p1_phase)
  );

  puw_match #(
    .SEARCH_X     (SEARCH_X),
    .FRAME_WIDTH  (FRAME_WIDTH),
    .FRAME_HEIGHT (FRAME_HEIGHT)
  ) u_match (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .slot_go             (slot_go),
    .slot_b              (slot_b),
    .ctx_active          (ctx_active),
    .ctx_pos0            (ctx_pos0),
    .ctx_pos1            (ctx_pos1),
    .ctx_base0           (ctx_base0),
    .ctx_base1           (ctx_base1),
    .col_intensity       (col_intensity),
    .mcol_intensity      (mcol_intensity),
    .col_en              (col_en),
    .col_addr            (col_addr),
    .mcol_en             (mcol_en),
    .mcol_addr           (mcol_addr),
    .mcol_block_row_mod3 (mcol_block_row_mod3),
    .bank_sad            (bank_sad),
    .bank_sel            (bank_sel),
    .block_done          (block_done),
    .block_row           (block_row),
    .block_col           (block_col),
    .block_tag           (block_tag)
  );

  puw_min_tree #(
    .SEARCH_X     (SEARCH_X),
    .FRAME_WIDTH  (FRAME_WIDTH),
    .FRAME_HEIGHT (FRAME_HEIGHT)
  ) u_min_tree (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .slot_go           (slot_go),
    .slot_b            (slot_b),
    .bank_sad          (bank_sad),
    .block_done        (block_done),
    .block_row         (block_row),
    .block_col         (block_col),
    .block_tag         (block_tag),
    .vec_rd_row_parity (vec_rd_row_parity),
    .vec_rd_col        (vec_rd_col),
    .bank_sel          (bank_sel),
    .vec_best          (vec_best),
    .vec_runner        (vec_runner)
  );

  puw_warp #(
    .SEARCH_X     (SEARCH_X),
    .FRAME_WIDTH  (FRAME_WIDTH),
    .FRAME_HEIGHT (FRAME_HEIGHT)
  ) u_warp (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .slot_b            (slot_b),
    .ctx_active        (ctx_active),
    .ctx_pos0          (ctx_pos0),
    .ctx_pos1          (ctx_pos1),
    .ctx_base0         (ctx_base0),
    .ctx_base1         (ctx_base1),
    .vec_best          (vec_best),
    .vec_runner        (vec_runner),
    .warp_word         (warp_word),
    .p1_phase          (p1_phase),
    .vec_rd_row_parity (vec_rd_row_parity),
    .vec_rd_col        (vec_rd_col),
    .warp_en           (warp_en),
    .warp_addr         (warp_addr),
    .warp_slot         (warp_slot),
    .p1_en             (p1_en),
    .p1_addr           (p1_addr),
    .p1_ring           (p1_ring),
    .try_valid         (try_valid),
    .try_tag           (try_tag),
    .try_row           (try_row),
    .try_col           (try_col),
    .try_p1            (try_p1),
    .try_p2            (try_p2),
    .try_intensity     (try_intensity),
    .try_retry_addr    (try_retry_addr),
    .try_retry_slot    (try_retry_slot)
  );

  puw_unwrap #(
    .SEARCH_X     (SEARCH_X),
    .FRAME_WIDTH  (FRAME_WIDTH),
    .FRAME_HEIGHT (FRAME_HEIGHT)
  ) u_unwrap (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .slot_go        (slot_go),
    .slot_b         (slot_b),
    .bank_ratio     (bank_ratio),
    .bank_thresh0   (bank_thresh0),
    .bank_thresh1   (bank_thresh1),
    .try_valid      (try_valid),
    .try_tag        (try_tag),
    .try_row        (try_row),
    .try_col        (try_col),
    .try_p1         (try_p1),
    .try_p2         (try_p2),
    .try_intensity  (try_intensity),
    .try_retry_addr (try_retry_addr),
    .try_retry_slot (try_retry_slot),
    .retry_word     (retry_word),
    .retry_en       (retry_en),
    .retry_addr     (retry_addr),
    .retry_slot     (retry_slot),
    .cand_valid     (cand_valid),
    .cand_tag       (cand_tag),
    .cand_row       (cand_row),
    .cand_col       (cand_col),
    .cand_a         (cand_a),
    .cand_b         (cand_b),
    .cand_passed    (cand_passed),
    .cand_retried   (cand_retried),
    .cand_intensity (cand_intensity)
  );

  puw_vote #(
    .SEARCH_X     (SEARCH_X),
    .FRAME_WIDTH  (FRAME_WIDTH),
    .FRAME_HEIGHT (FRAME_HEIGHT)
  ) u_vote (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .slot_go        (slot_go),
    .slot_b         (slot_b),
    .slot_b_d       (slot_b_d),
    .ctx_active     (ctx_active),
    .ctx_pos0       (ctx_pos0),
    .ctx_pos1       (ctx_pos1),
    .ctx_base0      (ctx_base0),
    .ctx_base1      (ctx_base1),
    .bank_amp_min0  (bank_amp_min0),
    .bank_amp_min1  (bank_amp_min1),
    .cand_valid     (cand_valid),
    .cand_tag       (cand_tag),
    .cand_row       (cand_row),
    .cand_col       (cand_col),
    .cand_a         (cand_a),
    .cand_b         (cand_b),
    .cand_passed    (cand_passed),
    .cand_retried   (cand_retried),
    .cand_intensity (cand_intensity),
    .out_en         (out_en),
    .out_dist       (out_dist),
    .out_conf       (out_conf),
    .out_sof        (out_sof),
    .out_eol        (out_eol),
    .ev_frame_done  (ev_frame_done)
  );

  puw_out u_out (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .slot_b      (slot_b),
    .out_en      (out_en),
    .out_dist    (out_dist),
    .out_conf    (out_conf),
    .out_sof     (out_sof),
    .out_eol     (out_eol),
    .depth_ready (depth_ready),
    .depth_valid (depth_valid),
    .depth_dist  (depth_dist),
    .depth_conf  (depth_conf),
    .depth_sof   (depth_sof),
    .depth_eol   (depth_eol),
    .out_space   (out_space)
  );

  assign scan_out = '0;

endmodule
