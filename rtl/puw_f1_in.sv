// First-frequency row j of a frame is taken one pixel per slot while
// second-frequency row j+1 arrives, and written into ring slot j mod 6 of the
// first-frequency store. A four-pixel buffer absorbs the frame store's timing.
// Before a frame's first pixel is taken, the buffer head is paired with the
// frame by its sof flag and frame parity, and anything else is dropped.

module puw_f1_in #(
  parameter  int SEARCH_X = 4,
  parameter  int FRAME_WIDTH = 320,
  parameter  int FRAME_HEIGHT = 240,
  localparam int POSITION_BITS = puw_pkg::position_bits(SEARCH_X, FRAME_WIDTH, FRAME_HEIGHT),
  localparam int PIXEL_BITS = puw_pkg::pixel_bits(FRAME_WIDTH, FRAME_HEIGHT)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     f1_valid,
  input  logic [11:0]              f1_phase,
  // Intensity is the amplitude's upper eight bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]               f1_amp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     f1_sof,
  input  logic                     f1_eol,
  input  logic                     f1_fid,
  input  logic                     cfg_valid,
  input  logic                     slot_go,
  input  logic                     slot_b,
  input  logic [1:0]               ctx_active,
  input  logic [POSITION_BITS-1:0] ctx_pos0,
  input  logic [POSITION_BITS-1:0] ctx_pos1,
  input  logic [1:0]               ctx_fid,

  output logic                     f1_ready,
  output logic                     f1_ok,
  output logic                     ev_f1_framing,
  output logic                     f1_wr_en,
  output logic [PIXEL_BITS-1:0]    f1_wr_col,
  output logic [2:0]               f1_wr_ring,
  output logic [7:0]               f1_wr_intensity,
  output logic [11:0]              f1_wr_phase
);

  localparam int DEPTH = 4;
  localparam int LAG = puw_pkg::lag_f1(FRAME_WIDTH);
  localparam logic [POSITION_BITS-1:0] START_POS = POSITION_BITS'(LAG);
  localparam logic [PIXEL_BITS-1:0]    LAST_COL = PIXEL_BITS'(FRAME_WIDTH - 1);
  localparam logic [2:0]               LAST_RING = 3'd5;

  typedef struct packed {
    logic        fid;
    logic        eol;
    logic        sof;
    logic [7:0]  intensity;
    logic [11:0] phase;
  } pixel_t;

  pixel_t     incoming;
  pixel_t     entry_q [DEPTH];
  pixel_t     head;
  logic [1:0] read_ptr_q;
  logic [1:0] write_ptr_q;
  logic [2:0] count_q;
  logic [2:0] next_count;
  logic       ready_q;
  logic       head_valid;
  logic       push;
  logic       pop;
  logic       push_clk;
  logic [DEPTH-1:0] entry_clk;

  logic                  stage_active;
  logic                  stage_tag;
  logic [PIXEL_BITS-1:0] stage_row;
  logic [PIXEL_BITS-1:0] stage_col;
  logic [2:0]            ring_q;

  logic       first_pixel;
  logic       between_frames;
  logic       pending0;
  logic       pending1;
  logic       target_known;
  logic       target_fid;
  logic       head_matches;
  logic       take;
  logic       drop;
  logic       framing_q;

  assign incoming.fid = f1_fid;
  assign incoming.eol = f1_eol;
  assign incoming.sof = f1_sof;
  assign incoming.intensity = f1_amp[9:2];
  assign incoming.phase = f1_phase;

  // Stage position: row j in the slots of second-frequency row j+1
  puw_stage_counter #(
    .LAG          (LAG),
    .ROWS         (FRAME_HEIGHT),
    .SEARCH_X     (SEARCH_X),
    .FRAME_WIDTH  (FRAME_WIDTH),
    .FRAME_HEIGHT (FRAME_HEIGHT)
  ) u_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_b     (slot_b),
    .ctx_active (ctx_active),
    .ctx_pos0   (ctx_pos0),
    .ctx_pos1   (ctx_pos1),
    .active     (stage_active),
    .tag        (stage_tag),
    .row        (stage_row),
    .col        (stage_col)
  );

  // Pairing target, known once the frame has started
  assign first_pixel = stage_active & (stage_row == '0) & (stage_col == '0);
  assign between_frames = ~stage_active | first_pixel;
  assign pending0 = ctx_active[0] & (ctx_pos0 < START_POS);
  assign pending1 = ctx_active[1] & (ctx_pos1 < START_POS);
  assign target_known = stage_active | pending0 | pending1;
  assign target_fid = stage_active ? ctx_fid[stage_tag] : ctx_fid[pending1];

  assign head = entry_q[read_ptr_q];
  assign head_valid = (count_q != 3'd0);
  assign head_matches = head.sof & (head.fid == target_fid);

  // Only a sof can open a frame, so other pixels go at once
  assign drop = between_frames & head_valid & (~head.sof | (target_known & ~head_matches));

  assign f1_ok = ~stage_active | (head_valid & (~first_pixel | head_matches));

  assign take = slot_b & stage_active;

  assign push = f1_valid & ready_q;
  assign pop = take | drop;
  assign next_count = count_q + {2'b00, push} - {2'b00, pop};

  // Each entry is clocked only by a push into it, and the write pointer only
  // by a push, whatever the frame size
  puw_icg u_push_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    puw_icg u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr_q == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[i] <= '0;
      end else begin
        entry_q[i] <= incoming;
      end
    end
  end

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (pop) begin
        a_pop_valid: assert (head_valid);
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      count_q <= next_count;
      ready_q <= cfg_valid & (next_count != 3'(DEPTH));
    end
  end

  // Ring slot of the row being taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_q <= '0;
    end else if (take && stage_col == LAST_COL) begin
      // The frame height is a multiple of six rows, so every frame starts at slot 0
      if (stage_row == '0) begin
        a_ring_start: assert (ring_q == 3'd0);
      end
      if (ring_q == LAST_RING) begin
        ring_q <= '0;
      end else begin
        ring_q <= ring_q + 3'd1;
      end
    end
  end

  // Framing errors of taken and dropped pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_q <= 1'b0;
    end else begin
      framing_q <= drop
                 | (slot_go & stage_active & (head.eol != (stage_col == LAST_COL)))
                 | (slot_go & stage_active & ~first_pixel & head.sof);
    end
  end

  assign f1_ready = ready_q;
  assign ev_f1_framing = framing_q;
  assign f1_wr_en = stage_active;
  assign f1_wr_col = stage_col;
  assign f1_wr_ring = ring_q;
  assign f1_wr_intensity = head.intensity;
  assign f1_wr_phase = head.phase;

endmodule
