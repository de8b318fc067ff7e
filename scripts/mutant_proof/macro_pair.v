// One two-port macro of both designs in the miter. No word is stored: every
// read returns a free word, and the gate design gets the gold design's word
// when the two read one address in the same cycle. That is sound only while
// both designs write alike, so the assertions below hold them to it.

module puw_macro_pair (
  input             clk,
  input             tick,

  input             gold_a_men,
  input             gold_a_wen,
  input             gold_a_ren,
  input      [9:0]  gold_a_addr,
  input      [31:0] gold_a_din,
  input      [31:0] gold_a_bm,
  output reg [31:0] gold_a_dout,
  input             gold_b_men,
  input             gold_b_wen,
  input             gold_b_ren,
  input      [9:0]  gold_b_addr,
  input      [31:0] gold_b_din,
  input      [31:0] gold_b_bm,
  output reg [31:0] gold_b_dout,

  input             gate_a_men,
  input             gate_a_wen,
  input             gate_a_ren,
  input      [9:0]  gate_a_addr,
  input      [31:0] gate_a_din,
  input      [31:0] gate_a_bm,
  output reg [31:0] gate_a_dout,
  input             gate_b_men,
  input             gate_b_wen,
  input             gate_b_ren,
  input      [9:0]  gate_b_addr,
  input      [31:0] gate_b_din,
  input      [31:0] gate_b_bm,
  output reg [31:0] gate_b_dout
);

  // Free words
  (* anyseq *) wire [31:0] gold_a_word;
  (* anyseq *) wire [31:0] gold_b_word;
  (* anyseq *) wire [31:0] gate_a_free;
  (* anyseq *) wire [31:0] gate_b_free;

  // Shared words
  wire [31:0] gate_a_word;
  wire [31:0] gate_b_word;

  assign gate_a_word = (gold_a_men && gold_a_addr == gate_a_addr) ? gold_a_word
                     : (gold_b_men && gold_b_addr == gate_a_addr) ? gold_b_word
                     : gate_a_free;
  assign gate_b_word = (gold_b_men && gold_b_addr == gate_b_addr) ? gold_b_word
                     : (gold_a_men && gold_a_addr == gate_b_addr) ? gold_a_word
                     : gate_b_free;

  // Read registers as in the kit's model
  always @(posedge clk) begin
    if (tick && gold_a_men && gold_a_ren)
      gold_a_dout <= gold_a_wen ? (gold_a_word & ~gold_a_bm) | (gold_a_din & gold_a_bm) : gold_a_word;
    if (tick && gold_b_men && gold_b_ren)
      gold_b_dout <= gold_b_wen ? (gold_b_word & ~gold_b_bm) | (gold_b_din & gold_b_bm) : gold_b_word;
    if (tick && gate_a_men && gate_a_ren)
      gate_a_dout <= gate_a_wen ? (gate_a_word & ~gate_a_bm) | (gate_a_din & gate_a_bm) : gate_a_word;
    if (tick && gate_b_men && gate_b_ren)
      gate_b_dout <= gate_b_wen ? (gate_b_word & ~gate_b_bm) | (gate_b_din & gate_b_bm) : gate_b_word;
  end

  // Equal writes
  wire gold_a_write = gold_a_men && gold_a_wen;
  wire gold_b_write = gold_b_men && gold_b_wen;
  wire gate_a_write = gate_a_men && gate_a_wen;
  wire gate_b_write = gate_b_men && gate_b_wen;

  always @* begin
    if (tick) begin
      write_a_same: assert (gold_a_write == gate_a_write && (!gold_a_write ||
        (gold_a_addr == gate_a_addr && gold_a_bm == gate_a_bm &&
         (gold_a_din & gold_a_bm) == (gate_a_din & gate_a_bm))));
      write_b_same: assert (gold_b_write == gate_b_write && (!gold_b_write ||
        (gold_b_addr == gate_b_addr && gold_b_bm == gate_b_bm &&
         (gold_b_din & gold_b_bm) == (gate_b_din & gate_b_bm))));
    end
  end

endmodule
