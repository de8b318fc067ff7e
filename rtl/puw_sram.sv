// Two-port 32-bit macro of 512 or 1024 words with registered read data

module puw_sram #(
  parameter  int WORDS = 512,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 scan_en,

  input  logic                 a_en,
  input  logic                 a_we,
  input  logic [ADDR_BITS-1:0] a_addr,
  input  logic [31:0]          a_wdata,
  input  logic [31:0]          a_wmask,
  input  logic                 a_capture,
  output logic [31:0]          a_rdata,

  input  logic                 b_en,
  input  logic                 b_we,
  input  logic [ADDR_BITS-1:0] b_addr,
  input  logic [31:0]          b_wdata,
  input  logic [31:0]          b_wmask,
  input  logic                 b_capture,
  output logic [31:0]          b_rdata
);

  logic        a_men;
  logic        b_men;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic [31:0] a_rdata_q;
  logic [31:0] b_rdata_q;
  logic        a_capture_clk;
  logic        b_capture_clk;

  // Arrays idle in test mode
  assign a_men = a_en & ~test_mode;
  assign b_men = b_en & ~test_mode;

  // Both branches name their block g_macro, so the macro's instance is
  // g_macro.u_macro at either depth
  if (WORDS == 512) begin : g_macro
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_men),
      .A_WEN       (a_we),
      .A_REN       (~a_we),
      .A_ADDR      (a_addr),
      .A_DIN       (a_wdata),
      .A_BM        (a_wmask),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0),
      .B_CLK       (clk),
      .B_MEN       (b_men),
      .B_WEN       (b_we),
      .B_REN       (~b_we),
      .B_ADDR      (b_addr),
      .B_DIN       (b_wdata),
      .B_BM        (b_wmask),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  (32'd0),
      .B_BIST_BM   (32'd0)
    );
  end else if (WORDS == 1024) begin : g_macro
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_men),
      .A_WEN       (a_we),
      .A_REN       (~a_we),
      .A_ADDR      (a_addr),
      .A_DIN       (a_wdata),
      .A_BM        (a_wmask),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0),
      .B_CLK       (clk),
      .B_MEN       (b_men),
      .B_WEN       (b_we),
      .B_REN       (~b_we),
      .B_ADDR      (b_addr),
      .B_DIN       (b_wdata),
      .B_BM        (b_wmask),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  (32'd0),
      .B_BIST_BM   (32'd0)
    );
  end

  // The macro drives a read word about 6.6 ns (512 words) or 7.4 ns (1024
  // words) after the edge that samples its address (slow corner), so capture
  // comes one cycle later and the path from the pins carries no logic. Each
  // pin register is clocked only in the cycles that capture.
  puw_icg u_a_capture_gate (
    .clk         (clk),
    .enable      (a_capture),
    .test_enable (scan_en),
    .gated_clk   (a_capture_clk)
  );

  puw_icg u_b_capture_gate (
    .clk         (clk),
    .enable      (b_capture),
    .test_enable (scan_en),
    .gated_clk   (b_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    a_rdata_q <= a_dout;
  end

  always_ff @(posedge b_capture_clk) begin
    b_rdata_q <= b_dout;
  end

  assign a_rdata = a_rdata_q;
  assign b_rdata = b_rdata_q;

  // The macro does not arbitrate between its ports, so the two must never
  // address one word in the same cycle, reads included.
  assert property (@(posedge clk) (a_men & b_men & (a_addr == b_addr)) !== 1'b1)
    else $error("puw_sram: both ports access word %0d in one cycle", a_addr);

endmodule
