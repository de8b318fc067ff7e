// Integrated clock gate of the kit, for simulators that skip its timing
// block: the kit's own model routes every input through the delayed nets of
// its timing checks, which such a simulator leaves undriven.

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
