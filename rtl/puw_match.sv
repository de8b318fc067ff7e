// Block matcher: the SAD lanes of every search vector
//
// Block row k is matched while second-frequency row 4k+5 arrives, one column per slot. Each slot reads the
// window column of all nine row slots and, R slots earlier, the column of the four first-frequency rows of
// the block row. The column stage rotates the window rows into block order and shifts the first-frequency
// column into a register of 2R+1 columns, and every lane then adds four absolute differences to its block
// sum, which it keeps in one of two result banks by block parity until the minimum tree has read it.

module puw_match #(
  parameter  int SEARCH_X = 4,
  localparam int LANES = puw_pkg::lanes(SEARCH_X)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                slot_b,
  input  logic [1:0]          ctx_active,
  input  logic [16:0]         ctx_pos0,
  input  logic [16:0]         ctx_pos1,
  input  logic [3:0]          ctx_base0,
  input  logic [3:0]          ctx_base1,
  input  logic [71:0]         col_intensity,
  input  logic [31:0]         mcol_intensity,
  output logic                col_en,
  output logic [8:0]          col_addr,
  output logic                mcol_en,
  output logic [8:0]          mcol_addr,
  output logic [1:0]          mcol_block_row_mod3,
  output logic [LANES*13-1:0] bank_sad,
  input  logic                bank_sel,
  output logic                block_done,
  output logic [5:0]          block_row,
  output logic [5:0]          block_col,
  output logic                block_tag
);

  localparam int COLUMNS = 2 * SEARCH_X + 1;
  localparam int WIDTH = puw_pkg::WIDTH;
  localparam int LAST_BLOCK = WIDTH / 8 - 1;

  // Steps of a block row
  //
  // Step j reads first-frequency column j and window column j - R. The steps run on past the row end
  // until the tree reads the last block, at step 320 + 2R.
  localparam logic [8:0] WINDOW_FIRST = 9'(SEARCH_X);
  localparam logic [8:0] WINDOW_LAST = 9'(WIDTH - 1 + SEARCH_X);
  localparam logic [8:0] SPILL_LAST = 9'(2 * SEARCH_X);
  localparam logic [8:0] FIRST_READ = 9'(8 + 2 * SEARCH_X);

  // Stage position, one slot ahead of the reads
  logic       stage_active;
  logic       stage_tag;
  logic [8:0] stage_row;
  logic [8:0] stage_col;

  // The first-frequency reads lead the window reads by R slots and the request registers add one more,
  // while the steps of block row 59 run into a 238th row. So this counter starts R + 1 slots before row 5
  // and counts 238 rows.
  puw_stage_counter #(
    .LAG  (puw_pkg::LAG_MATCH - SEARCH_X - 1),
    .ROWS (puw_pkg::HEIGHT - 2)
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

  logic       next_head;
  logic       next_spill;
  logic       next_valid;
  logic [8:0] next_step;
  logic [5:0] next_block_row;
  logic [3:0] next_base;
  logic [8:0] next_first_row;
  logic [3:0] next_first_slot;

  assign next_head = stage_active && (stage_row[1:0] == 2'd0);
  assign next_spill = stage_active && (stage_row[1:0] == 2'd1) && (stage_col <= SPILL_LAST);
  assign next_valid = next_head || next_spill;
  assign next_step = next_head ? stage_col : stage_col + 9'(WIDTH);
  assign next_block_row = 6'(stage_row >> 2);

  // Window slot of row 4k-2
  assign next_base = stage_tag ? ctx_base1 : ctx_base0;
  assign next_first_row = 9'(next_base) + {1'b0, next_block_row, 2'b00} + 9'd7;
  assign next_first_slot = 4'(next_first_row % 9'd9);

  // Read requests
  logic       fetch_valid;
  logic [8:0] fetch_step;
  logic [5:0] fetch_block_row;
  logic       fetch_tag;
  logic [3:0] fetch_first_slot;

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
      col_addr <= next_step - WINDOW_FIRST;
      mcol_en <= next_head;
      mcol_addr <= stage_col;
      mcol_block_row_mod3 <= 2'(next_block_row % 6'd3);
    end
  end

  // Column stage: read data arrives
  logic       column_valid;
  logic       column_window;
  logic [8:0] column_step;
  logic [5:0] column_block_row;
  logic       column_tag;
  logic [3:0] column_first_slot;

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
  // subtraction wraps past 319, which keeps the lane idle.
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
    logic [8:0] f1_col;

    assign f1_col = column_step - 9'(m);
    assign next_run[m] = column_valid && window_inside && (f1_col <= 9'(WIDTH - 1));
    assign next_first[m] = (f1_col[2:0] == 3'd0);
    assign next_last[m] = (f1_col[2:0] == 3'd7);
    assign next_bank[m] = f1_col[3];
  end

  // Tree read of block b one step after lane +R finished it
  logic [8:0] read_offset;
  logic       next_done;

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
      block_col <= read_offset[8:3];
      block_tag <= column_tag;
    end
  end

  // Lanes, lane = (dy + 2) * (2R + 1) + dx + R
  for (genvar row_offset = 0; row_offset < 5; row_offset++) begin : g_row
    for (genvar m = 0; m < COLUMNS; m++) begin : g_column
      puw_sad_lane u_lane (
        .clk       (clk),
        .rst_n     (rst_n),
        .step      (slot_b && lane_run[m]),
        .first     (lane_first[m]),
        .last      (lane_last[m]),
        .bank      (lane_bank[m]),
        .bank_sel  (bank_sel),
        .f1_column (f1_columns[m]),
        .f2_column (window_rows[row_offset +: 4]),
        .sad       (bank_sad[13 * (row_offset * COLUMNS + m) +: 13])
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
      assign expected = (block_col != 6'(LAST_BLOCK)) || (m <= SEARCH_X);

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
