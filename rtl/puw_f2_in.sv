// Second-frequency input buffer, two pixels deep

module puw_f2_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        f2_valid,
  input  logic [11:0] f2_phase,
  // Intensity is the amplitude's upper eight bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  f2_amp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        f2_sof,
  input  logic        f2_eol,
  input  logic        f2_fid,
  input  logic        cfg_valid,
  input  logic        pop,

  output logic        f2_ready,
  output logic        head_valid,
  output logic        head_sof,
  output logic        head_eol,
  output logic        head_fid,
  output logic [7:0]  head_intensity,
  output logic [11:0] head_phase
);

  typedef struct packed {
    logic        fid;
    logic        eol;
    logic        sof;
    logic [7:0]  intensity;
    logic [11:0] phase;
  } pixel_t;

  pixel_t incoming;
  pixel_t head_q;
  pixel_t second_q;
  logic   head_valid_q;
  logic   second_valid_q;
  logic   ready_q;
  logic   push;
  logic   left_head;
  logic   left_second;
  logic   next_head_valid;
  logic   next_second_valid;

  assign incoming.fid = f2_fid;
  assign incoming.eol = f2_eol;
  assign incoming.sof = f2_sof;
  assign incoming.intensity = f2_amp[9:2];
  assign incoming.phase = f2_phase;

  assign push = f2_valid & ready_q;

  // Occupancy after the pop, before the push
  assign left_head = pop ? second_valid_q : head_valid_q;
  assign left_second = pop ? 1'b0 : second_valid_q;

  assign next_head_valid = left_head | push;
  assign next_second_valid = left_second | (left_head & push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      second_q <= '0;
      head_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (pop) begin
        a_pop_valid: assert (head_valid_q);
        head_q <= second_q;
      end
      if (push && !left_head) begin
        head_q <= incoming;
      end
      if (push && left_head) begin
        second_q <= incoming;
      end
      head_valid_q <= next_head_valid;
      second_valid_q <= next_second_valid;
      // The receiver sees ready at most every other cycle, its full rate
      ready_q <= cfg_valid & ~next_second_valid & ~ready_q;
    end
  end

  assign f2_ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_sof = head_q.sof;
  assign head_eol = head_q.eol;
  assign head_fid = head_q.fid;
  assign head_intensity = head_q.intensity;
  assign head_phase = head_q.phase;

endmodule
