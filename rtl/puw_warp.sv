// Warp: second-frequency phase of each pixel at its block's vectors
//
// One slot before a pixel's first try, the block's best and runner-up lanes are read from the vector store
// and turned into a window column and row slot each. The first try reads the window column and the
// first-frequency phase in the next slot, and the slot after that picks the pixel's row slot out of the
// column word. The runner-up column and row slot travel along for the unwrapper's retry.

module puw_warp #(
  parameter  int SEARCH_X = 4,
  parameter  int FRAME_WIDTH = 320,
  parameter  int FRAME_HEIGHT = 240,
  localparam int LANES = puw_pkg::lanes(SEARCH_X),
  localparam int LANE_BITS = (LANES > 64) ? 7 : 6,
  localparam int POSITION_BITS = puw_pkg::position_bits(SEARCH_X, FRAME_WIDTH, FRAME_HEIGHT),
  localparam int PIXEL_BITS = puw_pkg::pixel_bits(FRAME_WIDTH, FRAME_HEIGHT),
  localparam int BLOCK_COL_BITS = $clog2(FRAME_WIDTH / 8)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      slot_b,
  input  logic [1:0]                ctx_active,
  input  logic [POSITION_BITS-1:0]  ctx_pos0,
  input  logic [POSITION_BITS-1:0]  ctx_pos1,
  input  logic [3:0]                ctx_base0,
  input  logic [3:0]                ctx_base1,
  input  logic [LANE_BITS-1:0]      vec_best,
  input  logic [LANE_BITS-1:0]      vec_runner,
  input  logic [179:0]              warp_word,
  input  logic [11:0]               p1_phase,

  output logic                      vec_rd_row_parity,
  output logic [BLOCK_COL_BITS-1:0] vec_rd_col,
  output logic                      warp_en,
  output logic [PIXEL_BITS-1:0]     warp_addr,
  output logic [3:0]                warp_slot,
  output logic                      p1_en,
  output logic [PIXEL_BITS-1:0]     p1_addr,
  output logic [2:0]                p1_ring,

  output logic                      try_valid,
  output logic                      try_tag,
  output logic [PIXEL_BITS-1:0]     try_row,
  output logic [PIXEL_BITS-1:0]     try_col,
  output logic [11:0]               try_p1,
  output logic [11:0]               try_p2,
  output logic [7:0]                try_intensity,
  output logic [PIXEL_BITS-1:0]     try_retry_addr,
  output logic [3:0]                try_retry_slot
);

  localparam int SPAN = 2 * SEARCH_X + 1;
  localparam int SLOTS = 9;
  localparam int RING = 6;

  // Lane to vector
  function automatic logic signed [3:0] lane_dx(input logic [LANE_BITS-1:0] lane);
    lane_dx = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane == LANE_BITS'(l)) begin
        lane_dx = 4'(l % SPAN - SEARCH_X);
      end
    end
  endfunction

  function automatic logic signed [2:0] lane_dy(input logic [LANE_BITS-1:0] lane);
    lane_dy = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane == LANE_BITS'(l)) begin
        lane_dy = 3'(l / SPAN - 2);
      end
    end
  endfunction

  function automatic logic [3:0] slot_at(input logic [3:0] slot, input logic signed [2:0] dy);
    logic signed [4:0] sum;
    sum = signed'({1'b0, slot}) + 5'(dy);
    if (sum < 0) begin
      return 4'(sum + 5'sd9);
    end else if (sum >= 5'sd9) begin
      return 4'(sum - 5'sd9);
    end else begin
      return 4'(sum);
    end
  endfunction

  // Pixel of the look-up slot
  logic                  active;
  logic                  tag;
  logic [PIXEL_BITS-1:0] row;
  logic [PIXEL_BITS-1:0] col;

  puw_stage_counter #(
    .LAG          (puw_pkg::lag_warp(SEARCH_X, FRAME_WIDTH)),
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
    .active     (active),
    .tag        (tag),
    .row        (row),
    .col        (col)
  );

  // Window row slot and first-frequency ring slot of the current row
  logic [3:0] row_slot;
  logic [3:0] row_slot_q;
  logic [2:0] ring;
  logic [2:0] ring_q;
  logic       first_row;
  logic       last_col;

  assign first_row = (row == '0);
  assign last_col = (col == PIXEL_BITS'(FRAME_WIDTH - 1));
  assign row_slot = first_row ? (tag ? ctx_base1 : ctx_base0) : row_slot_q;
  assign ring = first_row ? 3'd0 : ring_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_slot_q <= '0;
      ring_q <= '0;
    end else if (slot_b && active && last_col) begin
      row_slot_q <= (row_slot == 4'(SLOTS - 1)) ? 4'd0 : row_slot + 4'd1;
      ring_q <= (ring == 3'(RING - 1)) ? 3'd0 : ring + 3'd1;
    end
  end

  assign vec_rd_row_parity = row[2];
  assign vec_rd_col = BLOCK_COL_BITS'(col >> 3);

  // Read addresses of both vectors
  logic                  read_valid_q;
  logic                  read_tag_q;
  logic [PIXEL_BITS-1:0] read_row_q;
  logic [PIXEL_BITS-1:0] read_col_q;
  logic [2:0]            read_ring_q;
  logic [PIXEL_BITS-1:0] read_best_addr_q;
  logic [3:0]            read_best_slot_q;
  logic [PIXEL_BITS-1:0] read_runner_addr_q;
  logic [3:0]            read_runner_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_tag_q <= 1'b0;
      read_row_q <= '0;
      read_col_q <= '0;
      read_ring_q <= '0;
      read_best_addr_q <= '0;
      read_best_slot_q <= '0;
      read_runner_addr_q <= '0;
      read_runner_slot_q <= '0;
    end else if (slot_b) begin
      read_valid_q <= active;
      read_tag_q <= tag;
      read_row_q <= row;
      read_col_q <= col;
      read_ring_q <= ring;
      read_best_addr_q <= col + PIXEL_BITS'(lane_dx(vec_best));
      read_best_slot_q <= slot_at(row_slot, lane_dy(vec_best));
      read_runner_addr_q <= col + PIXEL_BITS'(lane_dx(vec_runner));
      read_runner_slot_q <= slot_at(row_slot, lane_dy(vec_runner));
    end
  end

  assign warp_en = read_valid_q;
  assign warp_addr = read_best_addr_q;
  assign warp_slot = read_best_slot_q;
  assign p1_en = read_valid_q;
  assign p1_addr = read_col_q;
  assign p1_ring = read_ring_q;

  // Reads in flight
  logic                  wait_valid_q;
  logic                  wait_tag_q;
  logic [PIXEL_BITS-1:0] wait_row_q;
  logic [PIXEL_BITS-1:0] wait_col_q;
  logic [3:0]            wait_best_slot_q;
  logic [PIXEL_BITS-1:0] wait_runner_addr_q;
  logic [3:0]            wait_runner_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid_q <= 1'b0;
      wait_tag_q <= 1'b0;
      wait_row_q <= '0;
      wait_col_q <= '0;
      wait_best_slot_q <= '0;
      wait_runner_addr_q <= '0;
      wait_runner_slot_q <= '0;
    end else if (slot_b) begin
      wait_valid_q <= read_valid_q;
      wait_tag_q <= read_tag_q;
      wait_row_q <= read_row_q;
      wait_col_q <= read_col_q;
      wait_best_slot_q <= read_best_slot_q;
      wait_runner_addr_q <= read_runner_addr_q;
      wait_runner_slot_q <= read_runner_slot_q;
    end
  end

  // Row slot out of the column word
  logic [11:0] best_phase;
  logic [7:0]  best_intensity;

  puw_slot_select u_best_select (
    .word      (warp_word),
    .slot      (wait_best_slot_q),
    .phase     (best_phase),
    .intensity (best_intensity)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      try_valid <= 1'b0;
      try_tag <= 1'b0;
      try_row <= '0;
      try_col <= '0;
      try_p1 <= '0;
      try_p2 <= '0;
      try_intensity <= '0;
      try_retry_addr <= '0;
      try_retry_slot <= '0;
    end else if (slot_b) begin
      try_valid <= wait_valid_q;
      try_tag <= wait_tag_q;
      try_row <= wait_row_q;
      try_col <= wait_col_q;
      try_p1 <= p1_phase;
      try_p2 <= best_phase;
      try_intensity <= best_intensity;
      try_retry_addr <= wait_runner_addr_q;
      try_retry_slot <= wait_runner_slot_q;
    end
  end

  // The tree leaves out vectors that reach outside the frame
  localparam int REACH_BITS = PIXEL_BITS + 2;
  localparam logic signed [REACH_BITS-1:0] REACH_END = REACH_BITS'(FRAME_WIDTH);

  logic signed [REACH_BITS-1:0] best_reach;
  logic signed [REACH_BITS-1:0] runner_reach;

  assign best_reach = signed'(REACH_BITS'(col)) + REACH_BITS'(lane_dx(vec_best));
  assign runner_reach = signed'(REACH_BITS'(col)) + REACH_BITS'(lane_dx(vec_runner));

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(slot_b && active) ||
                   (best_reach >= 0 && best_reach < REACH_END &&
                    runner_reach >= 0 && runner_reach < REACH_END));

endmodule
