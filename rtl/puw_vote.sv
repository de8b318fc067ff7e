// Vote: each pixel's distance chosen between its two candidates by its 3x3 neighbours
//
// The vote macro keeps one row of candidate words and one row of chosen distances. In every slot the
// arriving candidates of the next row replace the word of the same column after that word has been read,
// and the chosen distance of the row above is read beside it. Three rows of neighbours pass through shift
// registers, and the vote and the confidence take two more slots before the word goes to the output buffer.

module puw_vote #(
  parameter  int SEARCH_X = 4,
  parameter  int FRAME_WIDTH = 320,
  parameter  int FRAME_HEIGHT = 240,
  localparam int POSITION_BITS = puw_pkg::position_bits(SEARCH_X, FRAME_WIDTH, FRAME_HEIGHT),
  localparam int PIXEL_BITS = puw_pkg::pixel_bits(FRAME_WIDTH, FRAME_HEIGHT)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic                     slot_go,
  input  logic                     slot_b,
  input  logic                     slot_b_d,
  input  logic [1:0]               ctx_active,
  input  logic [POSITION_BITS-1:0] ctx_pos0,
  input  logic [POSITION_BITS-1:0] ctx_pos1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]               ctx_base0,
  input  logic [3:0]               ctx_base1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]               bank_amp_min0,
  input  logic [7:0]               bank_amp_min1,

  input  logic                     cand_valid,
  input  logic                     cand_tag,
  input  logic [PIXEL_BITS-1:0]    cand_row,
  input  logic [PIXEL_BITS-1:0]    cand_col,
  input  logic [15:0]              cand_a,
  input  logic [15:0]              cand_b,
  input  logic                     cand_passed,
  input  logic                     cand_retried,
  input  logic [7:0]               cand_intensity,

  output logic                     out_en,
  output logic [15:0]              out_dist,
  output logic [7:0]               out_conf,
  output logic                     out_sof,
  output logic                     out_eol,
  output logic                     ev_frame_done
);

  localparam int WORDS = puw_pkg::macro_words(FRAME_WIDTH);
  localparam int ADDR_BITS = $clog2(WORDS);
  localparam int LAST_COL = FRAME_WIDTH - 1;
  localparam int LAST_ROW = FRAME_HEIGHT - 1;
  localparam logic [ADDR_BITS-1:0] CHOSEN_BASE = ADDR_BITS'(FRAME_WIDTH);

  // B differs from A by a multiple of 1024, because both are the same sum plus 1024 times a pair
  // constant. The candidate word therefore keeps only B's upper six bits and has room for the flags.
  typedef struct packed {
    logic [7:0]  intensity;
    logic        retried;
    logic        passed;
    logic [5:0]  b_high;
    logic [15:0] a;
  } pair_t;

  // The read pointer runs one slot ahead of the vote, because a pixel's own candidate word is read in
  // the slot before its vote slot.
  logic                  read_active;
  logic                  read_tag;
  logic [PIXEL_BITS-1:0] read_row;
  logic [PIXEL_BITS-1:0] read_col;

  puw_stage_counter #(
    .LAG          (puw_pkg::lag_vote(SEARCH_X, FRAME_WIDTH) - 1),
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
    .active     (read_active),
    .tag        (read_tag),
    .row        (read_row),
    .col        (read_col)
  );

  // Vote macro
  pair_t                 arrival;
  logic                  chosen_valid_q;
  logic [PIXEL_BITS-1:0] chosen_col_q;
  logic [15:0]           chosen_dist_q;
  logic                  a_en;
  logic [ADDR_BITS-1:0]  a_addr;
  logic [31:0]           a_wdata;
  logic [31:0]           a_wmask;
  logic                  b_en;
  logic [ADDR_BITS-1:0]  b_addr;
  logic [31:0]           b_rdata;

  assign arrival.intensity = cand_intensity;
  assign arrival.retried = cand_retried;
  assign arrival.passed = cand_passed;
  assign arrival.b_high = cand_b[15:10];
  assign arrival.a = cand_a;

  // Chosen distance in the first cycle, arriving candidates in the second
  assign a_en = (slot_go & chosen_valid_q) | (slot_b & cand_valid);
  assign a_addr = slot_b ? ADDR_BITS'(cand_col) : CHOSEN_BASE + ADDR_BITS'(chosen_col_q >> 1);
  assign a_wdata = slot_b ? arrival : {chosen_dist_q, chosen_dist_q};
  assign a_wmask = slot_b ? 32'hFFFF_FFFF : (chosen_col_q[0] ? 32'hFFFF_0000 : 32'h0000_FFFF);

  // Candidate word in the first cycle, chosen row above in the second
  assign b_en = (slot_go | slot_b) & read_active;
  assign b_addr = slot_b ? CHOSEN_BASE + ADDR_BITS'(read_col >> 1) : ADDR_BITS'(read_col);

  /* verilator lint_off PINCONNECTEMPTY */
  puw_sram #(
    .WORDS (WORDS)
  ) u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .a_en      (a_en),
    .a_we      (1'b1),
    .a_addr    (a_addr),
    .a_wdata   (a_wdata),
    .a_wmask   (a_wmask),
    .a_capture (1'b0),
    .a_rdata   (),
    .b_en      (b_en),
    .b_we      (1'b0),
    .b_addr    (b_addr),
    .b_wdata   (32'd0),
    .b_wmask   (32'd0),
    .b_capture (slot_b | slot_b_d),
    .b_rdata   (b_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Pipeline clock, open in the second cycle of a firing slot
  logic slot_clk;

  puw_icg u_slot_gate (
    .clk         (clk),
    .enable      (slot_b),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // Port B has one pin register, so the candidate word moves aside when the chosen word comes in
  pair_t       pair_hold_q;
  logic        above_odd_q;
  logic [15:0] arrival_a_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_hold_q <= '0;
    end else if (slot_b_d) begin
      pair_hold_q <= b_rdata;
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_odd_q <= 1'b0;
      arrival_a_q <= '0;
    end else begin
      above_odd_q <= read_col[0];
      arrival_a_q <= cand_a;
    end
  end

  // Pixel position down the pipeline
  typedef struct packed {
    logic                  valid;
    logic                  tag;
    logic [PIXEL_BITS-1:0] row;
    logic [PIXEL_BITS-1:0] col;
  } pixel_t;

  pixel_t read_pixel;
  pixel_t vote_pixel_q;
  pixel_t gather_pixel_q;
  pixel_t window_pixel_q;

  assign read_pixel.valid = read_active;
  assign read_pixel.tag = read_tag;
  assign read_pixel.row = read_row;
  assign read_pixel.col = read_col;

  // Neighbour rows
  logic [2:0][15:0] above_q;
  logic [15:0]      left_a_q;
  pair_t            own_q;
  pair_t            right_q;
  logic [15:0]      right_b;
  logic [16:0]      own_sum_q;
  logic             own_a_lower_q;
  logic             own_b_lower_q;
  logic [2:0][15:0] below_q;

  assign right_b = {right_q.b_high, right_q.a[9:0]};

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_pixel_q <= '0;
      gather_pixel_q <= '0;
      window_pixel_q <= '0;
      above_q <= '0;
      left_a_q <= '0;
      own_q <= '0;
      right_q <= '0;
      own_sum_q <= '0;
      own_a_lower_q <= 1'b0;
      own_b_lower_q <= 1'b0;
      below_q <= '0;
    end else begin
      vote_pixel_q <= read_pixel;
      gather_pixel_q <= vote_pixel_q;
      window_pixel_q <= gather_pixel_q;
      above_q <= {above_odd_q ? b_rdata[31:16] : b_rdata[15:0], above_q[2:1]};
      left_a_q <= own_q.a;
      own_q <= right_q;
      right_q <= pair_hold_q;
      own_sum_q <= 17'(right_q.a) + 17'(right_b);
      own_a_lower_q <= (right_q.a < right_b);
      own_b_lower_q <= (right_b < right_q.a);
      below_q <= {arrival_a_q, below_q[2:1]};
    end
  end

  // Neighbours inside the frame
  logic [7:0][15:0] neighbour;
  logic [7:0]       in_frame;
  logic             has_up;
  logic             has_down;
  logic             has_left;
  logic             has_right;

  assign has_up = (window_pixel_q.row != '0);
  assign has_down = (window_pixel_q.row != PIXEL_BITS'(LAST_ROW));
  assign has_left = (window_pixel_q.col != '0);
  assign has_right = (window_pixel_q.col != PIXEL_BITS'(LAST_COL));

  assign neighbour = {below_q, right_q.a, left_a_q, above_q};
  assign in_frame = {has_down & has_right, has_down, has_down & has_left, has_right, has_left,
                   has_up & has_right, has_up, has_up & has_left};

  // |v - A| < |v - B| exactly when 2v lies on A's side of A + B, so each neighbour needs one subtraction
  logic [7:0] near_a;
  logic [7:0] near_b;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [17:0] offset;
      logic below_mid;
      logic above_mid;
      offset = signed'({1'b0, neighbour[i], 1'b0}) - signed'({1'b0, own_sum_q});
      below_mid = offset[17];
      above_mid = ~offset[17] & (offset != 18'sd0);
      near_a[i] = in_frame[i] & (own_a_lower_q ? below_mid : own_b_lower_q & above_mid);
      near_b[i] = in_frame[i] & (own_a_lower_q ? above_mid : own_b_lower_q & below_mid);
    end
  end

  // Votes and flags
  logic [7:0]            amp_min;
  logic                  count_valid_q;
  logic                  count_sof_q;
  logic                  count_eol_q;
  logic                  count_last_q;
  logic [PIXEL_BITS-1:0] count_col_q;
  logic [7:0]            count_a_q;
  logic [7:0]            count_b_q;
  logic [15:0]           count_dist_a_q;
  logic [15:0]           count_dist_b_q;
  logic                  count_passed_q;
  logic                  count_retried_q;
  logic [4:0]            count_level_q;

  assign amp_min = window_pixel_q.tag ? bank_amp_min1 : bank_amp_min0;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid_q <= 1'b0;
      count_sof_q <= 1'b0;
      count_eol_q <= 1'b0;
      count_last_q <= 1'b0;
      count_col_q <= '0;
      count_a_q <= '0;
      count_b_q <= '0;
      count_dist_a_q <= '0;
      count_dist_b_q <= '0;
      count_passed_q <= 1'b0;
      count_retried_q <= 1'b0;
      count_level_q <= '0;
    end else begin
      count_valid_q <= window_pixel_q.valid;
      count_sof_q <= ~has_up & ~has_left;
      count_eol_q <= ~has_right;
      count_last_q <= ~has_down & ~has_right;
      count_col_q <= window_pixel_q.col;
      count_a_q <= near_a;
      count_b_q <= near_b;
      count_dist_a_q <= own_q.a;
      count_dist_b_q <= {own_q.b_high, own_q.a[9:0]};
      count_passed_q <= own_q.passed;
      count_retried_q <= own_q.retried;
      count_level_q <= (!own_q.passed || own_q.intensity < amp_min) ? 5'd0 : own_q.intensity[7:3];
    end
  end

  // Depth word
  logic [3:0] votes_a;
  logic [3:0] votes_b;
  logic       pick_b;

  always_comb begin
    votes_a = '0;
    votes_b = '0;
    for (int i = 0; i < 8; i++) begin
      votes_a = votes_a + 4'(count_a_q[i]);
      votes_b = votes_b + 4'(count_b_q[i]);
    end
  end

  assign pick_b = (votes_b > votes_a);
  assign out_en = count_valid_q;
  assign out_dist = pick_b ? count_dist_b_q : count_dist_a_q;
  assign out_conf = {count_passed_q, count_retried_q, pick_b, count_level_q};
  assign out_sof = count_sof_q;
  assign out_eol = count_eol_q;

  // Chosen distance for the row below, written in the next slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid_q <= 1'b0;
      chosen_col_q <= '0;
      chosen_dist_q <= '0;
      ev_frame_done <= 1'b0;
    end else begin
      if (slot_b) begin
        chosen_valid_q <= count_valid_q;
        chosen_col_q <= count_col_q;
        chosen_dist_q <= out_dist;
      end
      ev_frame_done <= slot_b & count_valid_q & count_last_q;
    end
  end

  // Low bits of the candidates agree
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(slot_b && cand_valid) || (cand_a[9:0] == cand_b[9:0]));

  // Arrivals one row below the read pointer
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(slot_b && cand_valid && read_active && cand_tag == read_tag && read_row != PIXEL_BITS'(LAST_ROW)) ||
                   (cand_row == read_row + PIXEL_BITS'(1) && cand_col == read_col));

endmodule
