// One search vector: block sum of absolute differences, kept by block parity
//
// A column of four rows is added in the two cycles of its slot, rows 0 and 1 in the first and rows 2 and 3
// in the second. The matcher presents the matching half of each column to every lane. The running sum is
// clocked only while the lane steps, and each result bank only when the lane files into it.

module puw_sad_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // Running sum
  logic sum_clk;

  puw_icg u_sum_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= next_sum;
    end
  end

  // Result banks
  for (genvar p = 0; p < 2; p++) begin : g_bank
    logic        bank_clk;
    logic [12:0] bank_q;

    puw_icg u_gate (
      .clk         (clk),
      .enable      (step && second && last && (bank == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_q <= '0;
      end else begin
        bank_q <= next_sum;
      end
    end

    assign banks[p] = bank_q;
  end

  assign sad = banks[bank_sel];

endmodule
