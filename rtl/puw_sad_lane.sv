// One search vector: block sum of absolute differences, kept by block parity
//
// A column of four rows is added in the two cycles of its slot, rows 0 and 1 in the first and rows 2 and 3
// in the second. The matcher presents the matching half of each column to every lane.

module puw_sad_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        second,
  input  logic        first,
  input  logic        last,
  input  logic        bank,
  input  logic        bank_sel,
  input  logic [15:0] f1_pair,
  input  logic [15:0] f2_pair,
  output logic [12:0] sad
);

  logic [1:0][7:0]  f1_pixels;
  logic [1:0][7:0]  f2_pixels;
  logic [1:0][8:0]  difference;
  logic [1:0][7:0]  magnitude;
  logic [1:0]       negative;
  logic [12:0]      sum;
  logic [12:0]      base;
  logic [12:0]      next_sum;
  logic [1:0][12:0] banks;

  assign f1_pixels = f1_pair;
  assign f2_pixels = f2_pair;

  // Absolute differences of two rows
  //
  // A negative difference is inverted rather than negated, and its missing 1 joins the sum as a sign
  // count, which keeps a second carry chain out of the lane.
  for (genvar i = 0; i < 2; i++) begin : g_pixel
    assign difference[i] = {1'b0, f1_pixels[i]} - {1'b0, f2_pixels[i]};
    assign negative[i] = difference[i][8];
    assign magnitude[i] = difference[i][7:0] ^ {8{negative[i]}};
  end

  assign base = (first && !second) ? 13'd0 : sum;
  assign next_sum = base + 13'(magnitude[0]) + 13'(magnitude[1]) + 13'(negative[0]) + 13'(negative[1]);

  // Running sum and result banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      banks <= '0;
    end else if (step) begin
      sum <= next_sum;
      if (second && last) begin
        banks[bank] <= next_sum;
      end
    end
  end

  assign sad = banks[bank_sel];

endmodule
