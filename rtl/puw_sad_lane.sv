// One search vector: block sum of absolute differences, kept by block parity

module puw_sad_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        first,
  input  logic        last,
  input  logic        bank,
  input  logic        bank_sel,
  input  logic [31:0] f1_column,
  input  logic [31:0] f2_column,
  output logic [12:0] sad
);

  logic [3:0][7:0]  f1_pixels;
  logic [3:0][7:0]  f2_pixels;
  logic [3:0][8:0]  difference;
  logic [3:0][7:0]  magnitude;
  logic [3:0]       negative;
  logic [12:0]      sum;
  logic [12:0]      base;
  logic [12:0]      next_sum;
  logic [1:0][12:0] banks;

  assign f1_pixels = f1_column;
  assign f2_pixels = f2_column;

  // Absolute differences of four rows
  //
  // A negative difference is inverted rather than negated, and its missing 1 joins the sum as a sign
  // count, which keeps a second carry chain out of the lane.
  for (genvar i = 0; i < 4; i++) begin : g_pixel
    assign difference[i] = {1'b0, f1_pixels[i]} - {1'b0, f2_pixels[i]};
    assign negative[i] = difference[i][8];
    assign magnitude[i] = difference[i][7:0] ^ {8{negative[i]}};
  end

  assign base = first ? 13'd0 : sum;
  assign next_sum = base + 13'(magnitude[0]) + 13'(magnitude[1]) + 13'(magnitude[2]) + 13'(magnitude[3])
                  + 13'(negative[0]) + 13'(negative[1]) + 13'(negative[2]) + 13'(negative[3]);

  // Running sum and result banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      banks <= '0;
    end else if (step) begin
      sum <= next_sum;
      if (last) begin
        banks[bank] <= next_sum;
      end
    end
  end

  assign sad = banks[bank_sel];

endmodule
