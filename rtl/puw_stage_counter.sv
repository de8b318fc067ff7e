// Row and column of one pipeline stage, counted from its frame's start
module puw_stage_counter #(
  parameter  int LAG = 2,
  parameter  int ROWS = 240,
  parameter  int SEARCH_X = 4,
  parameter  int FRAME_WIDTH = 320,
  parameter  int FRAME_HEIGHT = 240,
  localparam int POSITION_BITS = puw_pkg::position_bits(SEARCH_X, FRAME_WIDTH, FRAME_HEIGHT),
  localparam int PIXEL_BITS = puw_pkg::pixel_bits(FRAME_WIDTH, FRAME_HEIGHT)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     slot_b,
  input  logic [1:0]               ctx_active,
  input  logic [POSITION_BITS-1:0] ctx_pos0,
  input  logic [POSITION_BITS-1:0] ctx_pos1,
  output logic                     active,
  output logic                     tag,
  output logic [PIXEL_BITS-1:0]    row,
  output logic [PIXEL_BITS-1:0]    col
);

  localparam logic [POSITION_BITS-1:0] START_POS = POSITION_BITS'(LAG - 1);

  logic start0;
  logic start1;
  logic last_col;
  logic last_row;

  assign start0 = ctx_active[0] && (ctx_pos0 == START_POS);
  assign start1 = ctx_active[1] && (ctx_pos1 == START_POS);
  assign last_col = (col == PIXEL_BITS'(FRAME_WIDTH - 1));
  assign last_row = (row == PIXEL_BITS'(ROWS - 1));

  // A new frame's first slot may follow the old frame's last slot directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      tag <= 1'b0;
      row <= '0;
      col <= '0;
    end else if (slot_b) begin
      if (start0 || start1) begin
        active <= 1'b1;
        tag <= start1;
        row <= '0;
        col <= '0;
      end else if (active) begin
        if (last_col) begin
          col <= '0;
          row <= row + PIXEL_BITS'(1);
          if (last_row) begin
            active <= 1'b0;
          end
        end else begin
          col <= col + PIXEL_BITS'(1);
        end
      end
    end
  end

endmodule
