// Block matcher: the SAD lanes of every search vector
//
// Block row k is matched while second-frequency row 4k+5 arrives, one column per slot. Each slot reads the
// window column of all nine row slots and, R slots earlier, the column of the four first-frequency rows of
// the block row. The column stage rotates the window rows into block order and shifts the first-frequency
// column into a register of 2R+1 columns. In the next slot every lane adds two absolute differences to its
// block sum in each cycle, rows 0 and 1 of its block in the first and rows 2 and 3 in the second, and keeps
// the finished sum in one of two result banks by block parity until the minimum tree has read it.

module puw_match #(
  parameter  int SEARCH_X = 4,
  parameter  int FRAME_WIDTH = 320,
  parameter  int FRAME_HEIGHT = 240,
  localparam int LANES = puw_pkg::lanes(SEARCH_X),
  localparam int POSITION_BITS = puw_pkg::position_bits(SEARCH_X, FRAME_WIDTH, FRAME_HEIGHT),
  localparam int PIXEL_BITS = puw_pkg::pixel_bits(FRAME_WIDTH, FRAME_HEIGHT),
  localparam int BLOCK_ROW_BITS = $clog2(FRAME_HEIGHT / 4),
  localparam int BLOCK_COL_BITS = $clog2(FRAME_WIDTH / 8)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      slot_go,
  input  logic                      slot_b,
  input  logic [1:0]                ctx_active,
  input  logic [POSITION_BITS-1:0]  ctx_pos0,
  input  logic [POSITION_BITS-1:0]  ctx_pos1,
  input  logic [3:0]                ctx_base0,
  input  logic [3:0]                ctx_base1,
  input  logic [71:0]               col_intensity,
  input  logic [31:0]               mcol_intensity,
  output logic                      col_en,
  output logic [PIXEL_BITS-1:0]     col_addr,
  output logic                      mcol_en,
  output logic [PIXEL_BITS-1:0]     mcol_addr,
  output logic [1:0]                mcol_block_row_mod3,
  output logic [LANES*13-1:0]       bank_sad,
  input  logic                      bank_sel,
  output logic                      block_done,
  output logic [BLOCK_ROW_BITS-1:0] block_row,
  output logic [BLOCK_COL_BITS-1:0] block_col,
  output logic                      block_tag
);

  localparam int COLUMNS = 2 * SEARCH_X + 1;
  localparam int LAST_BLOCK = FRAME_WIDTH / 8 - 1;

  // Steps of a block row
  //
  // Step j reads first-frequency column j and window column j - R. The steps run on past the row end
  // until the tree reads the last block, at step FRAME_WIDTH + 2R.
  localparam int STEP_BITS = $clog2(FRAME_WIDTH + 2 * SEARCH_X + 1);
  localparam logic [STEP_BITS-1:0] WINDOW_FIRST = STEP_BITS'(SEARCH_X);
  localparam logic [STEP_BITS-1:0] WINDOW_LAST = STEP_BITS'(FRAME_WIDTH - 1 + SEARCH_X);
  localparam logic [STEP_BITS-1:0] SPILL_LAST = STEP_BITS'(2 * SEARCH_X);
  localparam logic [STEP_BITS-1:0] FIRST_READ = STEP_BITS'(8 + 2 * SEARCH_X);

  // Stage position, one slot ahead of the reads
  logic                  stage_active;
  logic                  stage_tag;
  logic [PIXEL_BITS-1:0] stage_row;
  logic [PIXEL_BITS-1:0] stage_col;

  // The first-frequency reads lead the window reads by R slots and the request registers add one more,
  // while the steps of the last block row run into the counter's row FRAME_HEIGHT - 3. So this counter
  // starts R + 1 slots before row 5 and counts FRAME_HEIGHT - 2 rows.
  puw_stage_counter #(
    .LAG          (puw_pkg::lag_match(FRAME_WIDTH) - SEARCH_X - 1),
    .ROWS         (FRAME_HEIGHT - 2),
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

  logic                      next_head;
  logic                      next_spill;
  logic                      next_valid;
  logic [STEP_BITS-1:0]      next_step;
  logic [BLOCK_ROW_BITS-1:0] next_block_row;
  logic [3:0]                next_base;
  logic [PIXEL_BITS-1:0]     next_first_row;
  logic [3:0]                next_first_slot;

  assign next_head = stage_active && (stage_row[1:0] == 2'd0);
  assign next_spill = stage_active && (stage_row[1:0] == 2'd1) && (STEP_BITS'(stage_col) <= SPILL_LAST);
  assign next_valid = next_head || next_spill;
  assign next_step = next_head ? STEP_BITS'(stage_col) : STEP_BITS'(stage_col) + STEP_BITS'(FRAME_WIDTH);
  assign next_block_row = BLOCK_ROW_BITS'(stage_row >> 2);

  // Window slot of row 4k-2
  assign next_base = stage_tag ? ctx_base1 : ctx_base0;
  assign next_first_row = PIXEL_BITS'(next_base) + PIXEL_BITS'({next_block_row, 2'b00}) + PIXEL_BITS'(7);
  assign next_first_slot = 4'(next_first_row % PIXEL_BITS'(9));

  // Read requests
  logic                      fetch_valid;
  logic [STEP_BITS-1:0]      fetch_step;
  logic [BLOCK_ROW_BITS-1:0] fetch_block_row;
  logic                      fetch_tag;
  logic [3:0]                fetch_first_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_step <= '0;
      fetch_block_row <= '0;
      fetch_tag <= 1'b0;
      fetch_first_slot <= '0;
      col_en <= 1'b0;
      col_addr <= '0;
      mcol_en <= 1'b0;
      mcol_addr <= '0;
      mcol_block_row_mod3 <= '0;
    end else if (slot_b) begin
      fetch_valid <= next_valid;
      fetch_step <= next_step;
      fetch_block_row <= next_block_row;
      fetch_tag <= stage_tag;
      fetch_first_slot <= next_first_slot;
      col_en <= next_valid && (next_step >= WINDOW_FIRST) && (next_step <= WINDOW_LAST);
      col_addr <= PIXEL_BITS'(next_step - WINDOW_FIRST);
      mcol_en <= next_head;
      mcol_addr <= stage_col;
      mcol_block_row_mod3 <= 2'(next_block_row % BLOCK_ROW_BITS'(3));
    end
  end

  // Column stage: read data arrives
  logic                      column_valid;
  logic                      column_window;
  logic [STEP_BITS-1:0]      column_step;
  logic [BLOCK_ROW_BITS-1:0] column_block_row;
  logic                      column_tag;
  logic [3:0]                column_first_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_window <= 1'b0;
      column_step <= '0;
      column_block_row <= '0;
      column_tag <= 1'b0;
      column_first_slot <= '0;
    end else if (slot_b) begin
      column_valid <= fetch_valid;
      column_window <= col_en;
      column_step <= fetch_step;
      column_block_row <= fetch_block_row;
      column_tag <= fetch_tag;
      column_first_slot <= fetch_first_slot;
    end
  end

  // Window rows 4k-2 to 4k+5 in order
  logic [8:0][7:0] window_slots;
  logic [7:0][7:0] rotated;
  logic [7:0][7:0] window_rows;

  assign window_slots = col_intensity;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      rotated[m] = window_slots[(5'(column_first_slot) + 5'(m)) % 5'd9];
    end
  end

  // First-frequency columns j down to j - 2R
  logic [COLUMNS-1:0][31:0] f1_columns;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_rows <= '0;
      f1_columns <= '0;
    end else if (slot_b) begin
      if (column_window) begin
        window_rows <= rotated;
      end
      if (column_valid) begin
        f1_columns <= {f1_columns[COLUMNS-2:0], mcol_intensity};
      end
    end
  end

  // Lane controls by first-frequency column offset
  //
  // Lane column m (dx = m - R) compares first-frequency column u = j - m with window column j - R. It
  // restarts at u mod 8 = 0 and files its sum at u mod 8 = 7 into bank u / 8 mod 2. Below m the
  // subtraction wraps past the last column, which keeps the lane idle.
  logic [COLUMNS-1:0] lane_run;
  logic [COLUMNS-1:0] lane_first;
  logic [COLUMNS-1:0] lane_last;
  logic [COLUMNS-1:0] lane_bank;
  logic [COLUMNS-1:0] next_run;
  logic [COLUMNS-1:0] next_first;
  logic [COLUMNS-1:0] next_last;
  logic [COLUMNS-1:0] next_bank;
  logic               window_inside;

  assign window_inside = (column_step >= WINDOW_FIRST) && (column_step <= WINDOW_LAST);

  for (genvar m = 0; m < COLUMNS; m++) begin : g_control
    logic [STEP_BITS-1:0] f1_col;

    assign f1_col = column_step - STEP_BITS'(m);
    assign next_run[m] = column_valid && window_inside && (f1_col <= STEP_BITS'(FRAME_WIDTH - 1));
    assign next_first[m] = (f1_col[2:0] == 3'd0);
    assign next_last[m] = (f1_col[2:0] == 3'd7);
    assign next_bank[m] = f1_col[3];
  end

  // Tree read of block b one step after lane +R finished it
  logic [STEP_BITS-1:0] read_offset;
  logic                 next_done;

  assign read_offset = column_step - FIRST_READ;
  assign next_done = column_valid && (column_step >= FIRST_READ) && (read_offset[2:0] == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_run <= '0;
      lane_first <= '0;
      lane_last <= '0;
      lane_bank <= '0;
      block_done <= 1'b0;
      block_row <= '0;
      block_col <= '0;
      block_tag <= 1'b0;
    end else if (slot_b) begin
      lane_run <= next_run;
      lane_first <= next_first;
      lane_last <= next_last;
      lane_bank <= next_bank;
      block_done <= next_done;
      block_row <= column_block_row;
      block_col <= BLOCK_COL_BITS'(read_offset >> 3);
      block_tag <= column_tag;
    end
  end

  // Column halves for both cycles of a slot
  //
  // The halves are chosen here once for all lanes, so each lane sees two rows of 8 bits from each side.
  // The first cycle of a slot takes rows 0 and 1 of every block, the second cycle rows 2 and 3. While no
  // lane runs the lower halves stay, so the lanes' arithmetic holds still.
  logic                     upper_half;
  logic [5:0][7:0]          window_pairs;
  logic [COLUMNS-1:0][15:0] f1_pairs;

  assign upper_half = slot_b && (lane_run != '0);
  assign window_pairs = upper_half ? window_rows[7:2] : window_rows[5:0];

  for (genvar m = 0; m < COLUMNS; m++) begin : g_half
    assign f1_pairs[m] = upper_half ? f1_columns[m][31:16] : f1_columns[m][15:0];
  end

  // Lanes, lane = (dy + 2) * (2R + 1) + dx + R
  for (genvar row_offset = 0; row_offset < 5; row_offset++) begin : g_row
    for (genvar m = 0; m < COLUMNS; m++) begin : g_column
      puw_sad_lane u_lane (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .step     ((slot_go || slot_b) && lane_run[m]),
        .second   (slot_b),
        .first    (lane_first[m]),
        .last     (lane_last[m]),
        .bank     (lane_bank[m]),
        .bank_sel (bank_sel),
        .f1_pair  (f1_pairs[m]),
        .f2_pair  (window_pairs[row_offset +: 2]),
        .sad      (bank_sad[13 * (row_offset * COLUMNS + m) +: 13])
      );
    end
  end

  // Bank order check
  //
  // One flag per lane column and bank marks a block sum that the tree has not read yet. Only the
  // assertions read these flags, so synthesis removes them.
  logic [1:0] tree_read;

  assign tree_read[0] = block_done && !bank_sel;
  assign tree_read[1] = block_done && bank_sel;

  for (genvar m = 0; m < COLUMNS; m++) begin : g_order
    for (genvar p = 0; p < 2; p++) begin : g_bank
      logic unread;
      logic lane_write;
      logic expected;

      assign lane_write = lane_run[m] && lane_last[m] && (lane_bank[m] == 1'(p));

      // Lanes with dx > 0 never finish the last block of a row
      assign expected = (block_col != BLOCK_COL_BITS'(LAST_BLOCK)) || (m <= SEARCH_X);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          unread <= 1'b0;
        end else if (slot_b) begin
          if (lane_write) begin
            a_bank_rewritten: assert (!unread || tree_read[p]);
            unread <= 1'b1;
          end else if (tree_read[p]) begin
            unread <= 1'b0;
          end
          if (tree_read[p] && expected) begin
            a_bank_not_ready: assert (unread);
          end
        end
      end
    end
  end

endmodule
