// Depth output buffer, four words, the oldest on the output registers

module puw_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slot_b,
  input  logic        out_en,
  input  logic [15:0] out_dist,
  input  logic [7:0]  out_conf,
  input  logic        out_sof,
  input  logic        out_eol,
  input  logic        depth_ready,

  output logic        depth_valid,
  output logic [15:0] depth_dist,
  output logic [7:0]  depth_conf,
  output logic        depth_sof,
  output logic        depth_eol,
  output logic        out_space
);

  localparam int ENTRIES = 3;
  localparam logic [1:0] LAST_ENTRY = 2'(ENTRIES - 1);

  typedef struct packed {
    logic        sof;
    logic        eol;
    logic [7:0]  confidence;
    logic [15:0] distance;
  } word_t;

  word_t      incoming;
  word_t      entry_q [ENTRIES];
  word_t      port_q;
  word_t      oldest;
  logic       port_valid_q;
  logic [1:0] read_ptr_q;
  logic [1:0] write_ptr_q;
  logic [1:0] count_q;
  logic       space_q;
  logic       push;
  logic       move;
  logic [1:0] next_count;
  logic       next_port_valid;

  assign incoming.sof = out_sof;
  assign incoming.eol = out_eol;
  assign incoming.confidence = out_conf;
  assign incoming.distance = out_dist;

  assign push = slot_b & out_en;

  // The ready input only enables the port registers, to keep its path short
  assign move = (count_q != 2'd0) & (~port_valid_q | depth_ready);

  assign next_count = count_q + {1'b0, push} - {1'b0, move};

  // The pointer never reaches 3; naming the entries keeps that value defined
  always_comb begin
    case (read_ptr_q)
      2'd1: oldest = entry_q[1];
      2'd2: oldest = entry_q[2];
      default: oldest = entry_q[0];
    endcase
  end
  assign next_port_valid = move | (port_valid_q & ~depth_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_q[i] <= '0;
      end
      port_q <= '0;
      port_valid_q <= 1'b0;
      read_ptr_q <= '0;
      write_ptr_q <= '0;
      count_q <= '0;
      space_q <= 1'b0;
    end else begin
      if (push) begin
        a_room: assert (count_q != 2'(ENTRIES) || move);
        entry_q[write_ptr_q] <= incoming;
        write_ptr_q <= (write_ptr_q == LAST_ENTRY) ? 2'd0 : write_ptr_q + 2'd1;
      end
      if (move) begin
        port_q <= oldest;
        read_ptr_q <= (read_ptr_q == LAST_ENTRY) ? 2'd0 : read_ptr_q + 2'd1;
      end
      port_valid_q <= next_port_valid;
      count_q <= next_count;
      space_q <= ({1'b0, next_count} + {2'b00, next_port_valid}) != 3'(ENTRIES + 1);
    end
  end

  assign depth_valid = port_valid_q;
  assign depth_dist = port_q.distance;
  assign depth_conf = port_q.confidence;
  assign depth_sof = port_q.sof;
  assign depth_eol = port_q.eol;
  assign out_space = space_q;

endmodule
