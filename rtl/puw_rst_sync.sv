// Core reset, asserted at once and released in step with clk

module puw_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_core_n
);

  logic release_n;

  puw_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (release_n)
  );

  // The tester drives reset straight through while test_mode is high, so
  // that every register stays out of reset during shift. In functional mode
  // only the synchronizer's output reaches the core, which the crossing check
  // requires; rst_n still asserts at once through the synchronizer's own reset.
  assign rst_core_n = test_mode ? rst_n : release_n;

endmodule
