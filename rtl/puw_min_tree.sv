// Minimum tree: best and runner-up vector of every block
//
// In the slot after lane +R has finished block b, the tree reads the lane sums from the bank of the block's
// parity in two halves, the lower groups of four lanes in the first cycle and the rest in the second, and
// gives every vector that reaches outside the frame the largest key. One two-level stage serves both halves.
// Above the groups it merges (best, runner-up) pairs two tree levels per slot, ties going to the lower lane,
// and after TREE_SLOTS slots writes the two lane numbers into a register store of one block row, which the
// warp reads. Every register group is clocked only in the slot that loads it.

module puw_min_tree #(
  parameter  int SEARCH_X = 4,
  parameter  int FRAME_WIDTH = 320,
  parameter  int FRAME_HEIGHT = 240,
  localparam int LANES = puw_pkg::lanes(SEARCH_X),
  localparam int LANE_BITS = $clog2(LANES),
  localparam int BLOCK_ROW_BITS = $clog2(FRAME_HEIGHT / 4),
  localparam int BLOCK_COL_BITS = $clog2(FRAME_WIDTH / 8)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      slot_go,
  input  logic                      slot_b,
  input  logic [LANES*13-1:0]       bank_sad,
  input  logic                      block_done,
  input  logic [BLOCK_ROW_BITS-1:0] block_row,
  input  logic [BLOCK_COL_BITS-1:0] block_col,
  /* verilator lint_off UNUSEDSIGNAL */
  // One frame is matched at a time and the store holds one block row, so neither the frame tag nor the
  // row parity of a read selects anything
  input  logic                      block_tag,
  input  logic                      vec_rd_row_parity,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BLOCK_COL_BITS-1:0] vec_rd_col,
  output logic                      bank_sel,
  output logic [LANE_BITS-1:0]      vec_best,
  output logic [LANE_BITS-1:0]      vec_runner
);

  localparam int COLUMNS = 2 * SEARCH_X + 1;
  localparam int LEVELS = LANE_BITS;
  localparam int SLOTS = puw_pkg::TREE_SLOTS;
  localparam int BLOCKS = FRAME_WIDTH / 8;
  localparam int BLOCK_ROWS = FRAME_HEIGHT / 4;

  // Best and runner-up of a node, lanes counted from the node's first lane
  typedef struct packed {
    logic [12:0]          best_sad;
    logic [12:0]          runner_sad;
    logic [LANE_BITS-1:0] best_lane;
    logic [LANE_BITS-1:0] runner_lane;
  } candidates_t;

  // Every lane of the left node is lower than those of the right, so ties go left
  function automatic candidates_t merge(candidates_t left, candidates_t right, logic [LANE_BITS-1:0] right_offset);
    candidates_t both;
    if (right.best_sad < left.best_sad) begin
      both.best_sad = right.best_sad;
      both.best_lane = right.best_lane | right_offset;
      if (right.runner_sad < left.best_sad) begin
        both.runner_sad = right.runner_sad;
        both.runner_lane = right.runner_lane | right_offset;
      end else begin
        both.runner_sad = left.best_sad;
        both.runner_lane = left.best_lane;
      end
    end else begin
      both.best_sad = left.best_sad;
      both.best_lane = left.best_lane;
      if (right.best_sad < left.runner_sad) begin
        both.runner_sad = right.best_sad;
        both.runner_lane = right.best_lane | right_offset;
      end else begin
        both.runner_sad = left.runner_sad;
        both.runner_lane = left.runner_lane;
      end
    end
    return both;
  endfunction

  // Pipeline slots
  logic [SLOTS-1:1] busy;
  logic [SLOTS-1:0] in_slot;

  assign in_slot = {busy, block_done};
  assign bank_sel = block_col[0];

  // Frame edges
  logic at_top;
  logic at_bottom;
  logic at_left;
  logic at_right;

  assign at_top = (block_row == '0);
  assign at_bottom = (block_row == BLOCK_ROW_BITS'(BLOCK_ROWS - 1));
  assign at_left = (block_col == '0);
  assign at_right = (block_col == BLOCK_COL_BITS'(BLOCKS - 1));

  // Sums above 32 x 255 mark vectors outside the frame
  logic [12:0] keys [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int DY = lane / COLUMNS - 2;
    localparam int DX = lane % COLUMNS - SEARCH_X;

    logic outside;

    assign outside = (at_top && (DY < 0)) || (at_bottom && (DY > 0)) || (at_left && (DX < 0)) || (at_right && (DX > 0));
    assign keys[lane] = bank_sad[13 * lane +: 13] | {13{outside}};
  end

  // Groups of four lanes, read in two halves
  //
  // The first cycle of the slot takes groups 0 to HALF_GROUPS - 1 and the second cycle the rest. Lanes past
  // the last one get the largest key, which a merge never prefers, so a group of fewer than four lanes
  // comes out as it would alone.
  localparam int GROUPS = (LANES + 3) / 4;
  localparam int HALF_GROUPS = (GROUPS + 1) / 2;
  localparam int HALF_LANES = 4 * HALF_GROUPS;

  candidates_t leaves [HALF_LANES];
  candidates_t pairs [HALF_LANES / 2];
  candidates_t quads [HALF_GROUPS];

  // The leaves take the upper half only in the second cycle of a read slot, so outside read slots the
  // merges hold still
  logic upper_read;

  assign upper_read = slot_b && block_done;

  for (genvar leaf = 0; leaf < HALF_LANES; leaf++) begin : g_leaf
    logic [12:0] upper_key;

    if (HALF_LANES + leaf < LANES) begin : g_upper
      assign upper_key = keys[HALF_LANES + leaf];
    end else begin : g_beyond
      assign upper_key = '1;
    end

    assign leaves[leaf].best_sad = upper_read ? upper_key : keys[leaf];
    assign leaves[leaf].runner_sad = '1;
    assign leaves[leaf].best_lane = '0;
    assign leaves[leaf].runner_lane = '0;
  end

  for (genvar node = 0; node < HALF_LANES / 2; node++) begin : g_pair
    assign pairs[node] = merge(leaves[2*node], leaves[2*node+1], LANE_BITS'(1));
  end

  for (genvar node = 0; node < HALF_GROUPS; node++) begin : g_quad
    assign quads[node] = merge(pairs[2*node], pairs[2*node+1], LANE_BITS'(2));
  end

  // Group registers
  //
  // A group keeps only the bits that can change: log2(n) lane bits for n lanes, and no runner-up for a
  // single lane.
  candidates_t groups [GROUPS];
  logic        lower_clk;
  logic        upper_clk;

  puw_icg u_lower_gate (
    .clk         (clk),
    .enable      (block_done && slot_go),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  puw_icg u_upper_gate (
    .clk         (clk),
    .enable      (block_done && slot_b),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam bit UPPER = (group >= HALF_GROUPS);
    localparam int SOURCE = UPPER ? group - HALF_GROUPS : group;
    localparam int SPAN = (LANES - group * 4 < 4) ? LANES - group * 4 : 4;
    localparam int BITS = $clog2(SPAN);

    logic group_clk;

    assign group_clk = UPPER ? upper_clk : lower_clk;

    if (SPAN > 1) begin : g_stage
      logic [12:0]     best_sad;
      logic [12:0]     runner_sad;
      logic [BITS-1:0] best_lane;
      logic [BITS-1:0] runner_lane;

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          best_sad <= '0;
          runner_sad <= '0;
          best_lane <= '0;
          runner_lane <= '0;
        end else begin
          best_sad <= quads[SOURCE].best_sad;
          runner_sad <= quads[SOURCE].runner_sad;
          best_lane <= quads[SOURCE].best_lane[BITS-1:0];
          runner_lane <= quads[SOURCE].runner_lane[BITS-1:0];
        end
      end

      assign groups[group].best_sad = best_sad;
      assign groups[group].runner_sad = runner_sad;
      assign groups[group].best_lane = LANE_BITS'(best_lane);
      assign groups[group].runner_lane = LANE_BITS'(runner_lane);
    end else begin : g_stage_alone
      logic [12:0] best_sad;

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          best_sad <= '0;
        end else begin
          best_sad <= quads[SOURCE].best_sad;
        end
      end

      assign groups[group].best_sad = best_sad;
      assign groups[group].runner_sad = '1;
      assign groups[group].best_lane = '0;
      assign groups[group].runner_lane = '0;
    end
  end

  // Two levels per slot above the groups
  //
  // Level L merges nodes of 2^(L-1) lanes, so level 3 merges the groups.
  for (genvar level = 3; level <= LEVELS; level++) begin : g_level
    localparam int SIZE = 1 << level;
    localparam int NODES = (LANES + SIZE - 1) / SIZE;
    localparam int CHILDREN = (LANES + SIZE / 2 - 1) / (SIZE / 2);
    localparam bit STAGE_END = (level % 2 == 0) && (level / 2 < SLOTS);

    candidates_t children [CHILDREN];
    candidates_t merged [NODES];
    candidates_t held [NODES];
    // Levels that end inside a stage hold no register
    /* verilator lint_off UNUSEDSIGNAL */
    logic        stage_clk;
    /* verilator lint_on UNUSEDSIGNAL */

    if (STAGE_END) begin : g_gate
      puw_icg u_gate (
        .clk         (clk),
        .enable      (slot_b && in_slot[level/2-1]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );
    end else begin : g_no_gate
      assign stage_clk = 1'b0;
    end

    if (level == 3) begin : g_from_groups
      assign children = groups;
    end else begin : g_from_nodes
      assign children = g_level[level-1].held;
    end

    for (genvar node = 0; node < NODES; node++) begin : g_node
      localparam int SPAN = (LANES - node * SIZE < SIZE) ? LANES - node * SIZE : SIZE;
      localparam int BITS = $clog2(SPAN);

      if (2 * node + 1 < CHILDREN) begin : g_pair
        assign merged[node] = merge(children[2*node], children[2*node+1], LANE_BITS'(SIZE / 2));
      end else begin : g_single
        assign merged[node] = children[2*node];
      end

      if (STAGE_END && (SPAN > 1)) begin : g_stage
        logic [12:0]     best_sad;
        logic [12:0]     runner_sad;
        logic [BITS-1:0] best_lane;
        logic [BITS-1:0] runner_lane;

        always_ff @(posedge stage_clk or negedge rst_n) begin
          if (!rst_n) begin
            best_sad <= '0;
            runner_sad <= '0;
            best_lane <= '0;
            runner_lane <= '0;
          end else begin
            best_sad <= merged[node].best_sad;
            runner_sad <= merged[node].runner_sad;
            best_lane <= merged[node].best_lane[BITS-1:0];
            runner_lane <= merged[node].runner_lane[BITS-1:0];
          end
        end

        assign held[node].best_sad = best_sad;
        assign held[node].runner_sad = runner_sad;
        assign held[node].best_lane = LANE_BITS'(best_lane);
        assign held[node].runner_lane = LANE_BITS'(runner_lane);
      end else if (STAGE_END) begin : g_stage_alone
        logic [12:0] best_sad;

        always_ff @(posedge stage_clk or negedge rst_n) begin
          if (!rst_n) begin
            best_sad <= '0;
          end else begin
            best_sad <= merged[node].best_sad;
          end
        end

        assign held[node].best_sad = best_sad;
        assign held[node].runner_sad = '1;
        assign held[node].best_lane = '0;
        assign held[node].runner_lane = '0;
      end else begin : g_through
        assign held[node] = merged[node];
      end
    end
  end

  candidates_t result;

  assign result = g_level[LEVELS].held[0];

  // Slot count and block column
  logic [BLOCK_COL_BITS-1:0] write_col;
  logic                      count_clk;

  puw_icg u_count_gate (
    .clk         (clk),
    .enable      (slot_b),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      write_col <= '0;
    end else begin
      busy <= in_slot[SLOTS-2:0];
      if (block_done) begin
        a_block_spacing: assert (busy == '0);
        write_col <= block_col;
      end
    end
  end

  // Vector store
  //
  // One block row is enough, so the row parity of a read is not needed. Block (k+1, b) is written about
  // FRAME_WIDTH - 10 slots after the warp's last read of block (k, b), and the warp's first read of
  // (k+1, b) comes in the slot after the write.
  logic [LANE_BITS-1:0] best_store [BLOCKS];
  logic [LANE_BITS-1:0] runner_store [BLOCKS];
  logic                 store_clk;

  puw_icg u_store_gate (
    .clk         (clk),
    .enable      (slot_b && in_slot[SLOTS-1]),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int block = 0; block < BLOCKS; block++) begin
        best_store[block] <= '0;
        runner_store[block] <= '0;
      end
    end else begin
      a_best_inside: assert (result.best_sad != '1);
      a_runner_inside: assert (result.runner_sad != '1);
      best_store[write_col] <= result.best_lane;
      runner_store[write_col] <= result.runner_lane;
    end
  end

  logic read_inside;

  assign read_inside = (vec_rd_col < BLOCK_COL_BITS'(BLOCKS));
  assign vec_best = read_inside ? best_store[vec_rd_col] : '0;
  assign vec_runner = read_inside ? runner_store[vec_rd_col] : '0;

endmodule
