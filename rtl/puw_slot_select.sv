// Phase and intensity of one row slot out of a window column word

module puw_slot_select (
  input  logic [179:0] word,
  input  logic [3:0]   slot,
  output logic [11:0]  phase,
  output logic [7:0]   intensity
);

  localparam int SLOTS = 9;
  localparam int PHASE_BASE = 8 * SLOTS;

  // Slot numbers above 8 never occur and read as zero
  always_comb begin
    phase = '0;
    intensity = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        phase = word[PHASE_BASE + 12 * s +: 12];
        intensity = word[8 * s +: 8];
      end
    end
  end

endmodule
