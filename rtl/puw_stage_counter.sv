// Row and column of one pipeline stage, counted from its frame's start
module puw_stage_counter #(
  parameter int LAG = 2,
  parameter int ROWS = 240
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_b,
  input  logic [1:0]  ctx_active,
  input  logic [16:0] ctx_pos0,
  input  logic [16:0] ctx_pos1,
  output logic        active,
  output logic        tag,
  output logic [8:0]  row,
  output logic [8:0]  col
);

  localparam logic [16:0] START_POS = 17'(LAG - 1);

  logic start0;
  logic start1;
  logic last_col;
  logic last_row;

  assign start0 = ctx_active[0] && (ctx_pos0 == START_POS);
  assign start1 = ctx_active[1] && (ctx_pos1 == START_POS);
  assign last_col = (col == 9'(puw_pkg::WIDTH - 1));
  assign last_row = (row == 9'(ROWS - 1));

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
          row <= row + 9'd1;
          if (last_row) begin
            active <= 1'b0;
          end
        end else begin
          col <= col + 9'd1;
        end
      end
    end
  end

endmodule
