// Macro pins during scan shift, bound into every macro of the block

module puw_shift_macro_watch #(
`ifdef PUW_VGA
  parameter int ADDRESS_BITS = 10
`else
  parameter int ADDRESS_BITS = 9
`endif
) (
  input logic                    A_CLK,
  input logic                    A_MEN,
  input logic [ADDRESS_BITS-1:0] A_ADDR,
  input logic                    B_CLK,
  input logic                    B_MEN,
  input logic [ADDRESS_BITS-1:0] B_ADDR
);

  string name;
  bit reported = 0;

  function automatic void report(string text);
    if (!reported) begin
      puw_shift_tb.fault($sformatf("%s: %s", name, text));
    end
    reported = 1;
  endfunction

  initial begin
    name = $sformatf("%m");
    puw_shift_tb.macros_watched++;
  end

  // The wrapper holds both enables low while test_mode is high
  always @(posedge A_MEN or posedge B_MEN) begin
    report($sformatf("an enable rose (A_MEN %b, B_MEN %b)", A_MEN, B_MEN));
  end

  always @(posedge A_CLK or posedge B_CLK) begin
    if (A_MEN !== 1'b0 || B_MEN !== 1'b0) begin
      report($sformatf("A_MEN %b and B_MEN %b at a clock edge", A_MEN, B_MEN));
    end
    if ((A_MEN & B_MEN & (A_ADDR == B_ADDR)) !== 1'b0) begin
      report($sformatf("both ports may access word %0d in one cycle", A_ADDR));
    end
  end

endmodule
