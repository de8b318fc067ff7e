// Minimum tree: best and runner-up vector of every block
//
// In the slot after lane +R has finished block b, the tree reads all lane sums from the bank of the
// block's parity and gives every vector that reaches outside the frame the largest key. It then merges
// (best, runner-up) pairs two tree levels per slot, ties going to the lower lane, and after TREE_SLOTS
// slots writes the two lane numbers into a register store of one block row, which the warp reads.

module puw_min_tree #(
  parameter  int SEARCH_X = 4,
  localparam int LANES = puw_pkg::lanes(SEARCH_X),
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 slot_b,
  input  logic [LANES*13-1:0]  bank_sad,
  input  logic                 block_done,
  input  logic [5:0]           block_row,
  input  logic [5:0]           block_col,
  /* verilator lint_off UNUSEDSIGNAL */
  // One frame is matched at a time and the store holds one block row, so neither the frame tag nor the
  // row parity of a read selects anything
  input  logic                 block_tag,
  input  logic                 vec_rd_row_parity,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]           vec_rd_col,
  output logic                 bank_sel,
  output logic [LANE_BITS-1:0] vec_best,
  output logic [LANE_BITS-1:0] vec_runner
);

  localparam int COLUMNS = 2 * SEARCH_X + 1;
  localparam int LEVELS = LANE_BITS;
  localparam int SLOTS = puw_pkg::TREE_SLOTS;
  localparam int BLOCKS = puw_pkg::WIDTH / 8;
  localparam int BLOCK_ROWS = puw_pkg::HEIGHT / 4;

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

  assign at_top = (block_row == 6'd0);
  assign at_bottom = (block_row == 6'(BLOCK_ROWS - 1));
  assign at_left = (block_col == 6'd0);
  assign at_right = (block_col == 6'(BLOCKS - 1));

  // Sums above 32 x 255 mark vectors outside the frame
  candidates_t lanes [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int DY = lane / COLUMNS - 2;
    localparam int DX = lane % COLUMNS - SEARCH_X;

    logic outside;

    assign outside = (at_top && (DY < 0)) || (at_bottom && (DY > 0)) || (at_left && (DX < 0)) || (at_right && (DX > 0));
    assign lanes[lane].best_sad = bank_sad[13 * lane +: 13] | {13{outside}};
    assign lanes[lane].runner_sad = '1;
    assign lanes[lane].best_lane = '0;
    assign lanes[lane].runner_lane = '0;
  end

  // Two levels per slot
  //
  // Level L merges nodes of 2^(L-1) lanes. Registers keep only the bits that can change: a node of n
  // lanes keeps log2(n) lane bits, and a node of one lane keeps no runner-up.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SIZE = 1 << level;
    localparam int NODES = (LANES + SIZE - 1) / SIZE;
    localparam int CHILDREN = (LANES + SIZE / 2 - 1) / (SIZE / 2);
    localparam bit STAGE_END = (level % 2 == 0) && (level / 2 < SLOTS);

    candidates_t children [CHILDREN];
    candidates_t merged [NODES];
    candidates_t held [NODES];

    if (level == 1) begin : g_from_lanes
      assign children = lanes;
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

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            best_sad <= '0;
            runner_sad <= '0;
            best_lane <= '0;
            runner_lane <= '0;
          end else if (slot_b && in_slot[level/2-1]) begin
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

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            best_sad <= '0;
          end else if (slot_b && in_slot[level/2-1]) begin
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
  logic [5:0] write_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      write_col <= '0;
    end else if (slot_b) begin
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
  // 310 slots after the warp's last read of block (k, b), and the warp's first read of (k+1, b) comes in
  // the slot after the write.
  logic [LANE_BITS-1:0] best_store [BLOCKS];
  logic [LANE_BITS-1:0] runner_store [BLOCKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int block = 0; block < BLOCKS; block++) begin
        best_store[block] <= '0;
        runner_store[block] <= '0;
      end
    end else if (slot_b && in_slot[SLOTS-1]) begin
      a_best_inside: assert (result.best_sad != '1);
      a_runner_inside: assert (result.runner_sad != '1);
      best_store[write_col] <= result.best_lane;
      runner_store[write_col] <= result.runner_lane;
    end
  end

  logic read_inside;

  assign read_inside = (vec_rd_col < 6'(BLOCKS));
  assign vec_best = read_inside ? best_store[vec_rd_col] : '0;
  assign vec_runner = read_inside ? runner_store[vec_rd_col] : '0;

endmodule
