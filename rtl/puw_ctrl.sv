// The controller runs the block's schedule in slots of two cycles. A slot
// fires in its first cycle when the input buffer holds the next pixel of the
// frame, or, while no input frame is open, on its own so that the tails of
// earlier frames drain. Each of the two frame contexts counts the slots since
// its own frame began and keeps the configuration that the frame started with.

module puw_ctrl #(
  parameter  int SEARCH_X = 4,
  parameter  int FRAME_WIDTH = 320,
  parameter  int FRAME_HEIGHT = 240,
  localparam int POSITION_BITS = puw_pkg::position_bits(SEARCH_X, FRAME_WIDTH, FRAME_HEIGHT),
  localparam int PIXEL_BITS = puw_pkg::pixel_bits(FRAME_WIDTH, FRAME_HEIGHT)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     head_valid,
  input  logic                     head_sof,
  input  logic                     head_eol,
  input  logic                     head_fid,
  input  logic                     f1_ok,
  input  logic                     out_space,
  input  logic                     cfg_req,
  input  logic                     hold_ratio,
  input  logic [16:0]              hold_res_thresh,
  input  logic [7:0]               hold_amp_min,

  output logic                     pop,
  output logic                     slot_go,
  output logic                     slot_b,
  output logic                     slot_b_d,
  output logic [1:0]               ctx_active,
  output logic [POSITION_BITS-1:0] ctx_pos0,
  output logic [POSITION_BITS-1:0] ctx_pos1,
  output logic [1:0]               ctx_fid,
  output logic [3:0]               ctx_base0,
  output logic [3:0]               ctx_base1,
  output logic [1:0]               bank_ratio,
  output logic [16:0]              bank_thresh0,
  output logic [16:0]              bank_thresh1,
  output logic [7:0]               bank_amp_min0,
  output logic [7:0]               bank_amp_min1,
  output logic                     cfg_valid,
  output logic                     cfg_ack,
  output logic                     wr_en,
  output logic [PIXEL_BITS-1:0]    wr_col,
  output logic [3:0]               wr_slot,
  output logic                     ev_f2_framing
);

  localparam int ROW_BITS = $clog2(FRAME_HEIGHT);

  localparam logic [POSITION_BITS-1:0] LAST_POS = POSITION_BITS'(puw_pkg::frame_end(SEARCH_X, FRAME_WIDTH, FRAME_HEIGHT));
  localparam logic [PIXEL_BITS-1:0]    LAST_COL = PIXEL_BITS'(FRAME_WIDTH - 1);
  localparam logic [ROW_BITS-1:0]      LAST_ROW = ROW_BITS'(FRAME_HEIGHT - 1);
  localparam logic [3:0]               LAST_ROW_SLOT = 4'd8;

  // Slot phase
  logic slot_b_q;
  logic slot_b_d_q;

  // Input frame
  logic                  in_frame_q;
  logic [PIXEL_BITS-1:0] in_col_q;
  logic [ROW_BITS-1:0]   in_row_q;
  logic [3:0]            row_slot_q;
  logic                  pixel_slot_q;
  logic                  drop_slot_q;
  logic                  last_col;
  logic                  last_row;

  // Frame contexts
  logic [1:0]               active_q;
  logic [POSITION_BITS-1:0] pos_q [2];
  logic [1:0]               fid_q;
  logic [3:0]               base_q [2];
  logic [1:0]               ratio_q;
  logic [16:0]              thresh_q [2];
  logic [7:0]               amp_min_q [2];

  // Configuration copy
  logic        cfg_valid_q;
  logic        cfg_ack_q;
  logic        next_ratio_q;
  logic [16:0] next_thresh_q;
  logic [7:0]  next_amp_min_q;
  logic        cfg_pending;
  logic        take_at_once;
  logic        take_at_start;
  logic        start_ratio;
  logic [16:0] start_thresh;
  logic [7:0]  start_amp_min;

  // Slot decision
  logic cycle_a;
  logic any_active;
  logic tag_free;
  logic new_tag;
  logic head_starts;
  logic pixel_ready;
  logic can_fire;
  logic fire_pixel;
  logic fire_own;
  logic frame_start;
  logic idle_drop;
  logic framing_error;
  logic framing_q;

  assign cycle_a = ~slot_b_q;
  assign any_active = |active_q;
  assign tag_free = ~&active_q;
  assign new_tag = active_q[0];

  assign last_col = (in_col_q == LAST_COL);
  assign last_row = (in_row_q == LAST_ROW);

  // A sof pixel opens a frame only between input frames
  assign head_starts = head_valid & head_sof & ~in_frame_q & tag_free;
  assign pixel_ready = (head_valid & in_frame_q) | head_starts;

  assign can_fire = cycle_a & cfg_valid_q & f1_ok & out_space;
  assign fire_pixel = can_fire & pixel_ready;
  assign fire_own = can_fire & ~in_frame_q & any_active & ~head_starts;
  assign frame_start = can_fire & head_starts;

  // Pixels offered between frames without sof are dropped
  assign idle_drop = cycle_a & ~in_frame_q & ~any_active & head_valid & ~head_sof;

  assign framing_error = (fire_pixel & (head_eol != last_col))
                       | (fire_pixel & head_sof & in_frame_q)
                       | (fire_own & head_valid & ~head_sof)
                       | idle_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_b_q <= 1'b0;
      slot_b_d_q <= 1'b0;
      pixel_slot_q <= 1'b0;
      drop_slot_q <= 1'b0;
      framing_q <= 1'b0;
    end else begin
      slot_b_q <= slot_go;
      slot_b_d_q <= slot_b_q;
      if (slot_go) begin
        pixel_slot_q <= fire_pixel;
        drop_slot_q <= fire_own & head_valid & ~head_sof;
      end
      framing_q <= framing_error;
    end
  end

  assign slot_go = fire_pixel | fire_own;
  assign slot_b = slot_b_q;
  assign slot_b_d = slot_b_d_q;

  // The head leaves at the end of its slot, so it stays put for the window write
  assign pop = (slot_b_q & (pixel_slot_q | drop_slot_q)) | idle_drop;

  assign wr_en = slot_b_q ? pixel_slot_q : pixel_ready;
  assign wr_col = in_col_q;
  assign wr_slot = row_slot_q;
  assign ev_f2_framing = framing_q;

  // Input position and window row slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      in_col_q <= '0;
      in_row_q <= '0;
      row_slot_q <= '0;
    end else if (slot_b_q && pixel_slot_q) begin
      in_frame_q <= 1'b1;
      if (last_col) begin
        in_col_q <= '0;
        if (row_slot_q == LAST_ROW_SLOT) begin
          row_slot_q <= '0;
        end else begin
          row_slot_q <= row_slot_q + 4'd1;
        end
        if (last_row) begin
          in_row_q <= '0;
          in_frame_q <= 1'b0;
        end else begin
          in_row_q <= in_row_q + ROW_BITS'(1);
        end
      end else begin
        in_col_q <= in_col_q + PIXEL_BITS'(1);
      end
    end
  end

  // Configuration copy
  assign cfg_pending = cfg_req & ~cfg_ack_q;
  assign take_at_once = cfg_pending & ~cfg_valid_q;
  assign take_at_start = cfg_pending & frame_start;

  assign start_ratio = cfg_pending ? hold_ratio : next_ratio_q;
  assign start_thresh = cfg_pending ? hold_res_thresh : next_thresh_q;
  assign start_amp_min = cfg_pending ? hold_amp_min : next_amp_min_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_ack_q <= 1'b0;
      next_ratio_q <= 1'b0;
      next_thresh_q <= '0;
      next_amp_min_q <= '0;
    end else begin
      if (take_at_once || take_at_start) begin
        next_ratio_q <= hold_ratio;
        next_thresh_q <= hold_res_thresh;
        next_amp_min_q <= hold_amp_min;
        cfg_ack_q <= 1'b1;
      end else if (!cfg_req) begin
        cfg_ack_q <= 1'b0;
      end
      if (take_at_once) begin
        cfg_valid_q <= 1'b1;
      end
    end
  end

  // Frame contexts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= '0;
      fid_q <= '0;
      ratio_q <= '0;
      for (int t = 0; t < 2; t++) begin
        pos_q[t] <= '0;
        base_q[t] <= '0;
        thresh_q[t] <= '0;
        amp_min_q[t] <= '0;
      end
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (frame_start && new_tag == 1'(t)) begin
          active_q[t] <= 1'b1;
          pos_q[t] <= '0;
          fid_q[t] <= head_fid;
          base_q[t] <= row_slot_q;
          ratio_q[t] <= start_ratio;
          thresh_q[t] <= start_thresh;
          amp_min_q[t] <= start_amp_min;
        end else if (slot_b_q && active_q[t]) begin
          if (pos_q[t] == LAST_POS) begin
            active_q[t] <= 1'b0;
          end else begin
            pos_q[t] <= pos_q[t] + POSITION_BITS'(1);
          end
        end
      end
    end
  end

  assign ctx_active = active_q;
  assign ctx_pos0 = pos_q[0];
  assign ctx_pos1 = pos_q[1];
  assign ctx_fid = fid_q;
  assign ctx_base0 = base_q[0];
  assign ctx_base1 = base_q[1];
  assign bank_ratio = ratio_q;
  assign bank_thresh0 = thresh_q[0];
  assign bank_thresh1 = thresh_q[1];
  assign bank_amp_min0 = amp_min_q[0];
  assign bank_amp_min1 = amp_min_q[1];
  assign cfg_valid = cfg_valid_q;
  assign cfg_ack = cfg_ack_q;

endmodule
