// The first-frequency store is a ring of six rows in three macros. Macro 0
// holds intensity, with ring slots 0 to 3 in the word of a column and slots 4
// and 5 of two columns packed into one upper word, half a row of them above
// the row's words. Macros 1 and 2 hold the phases of ring slots 0, 1, 4 and
// 2, 3, 5 in the same way. Reads go in the first cycle of a slot and the
// arriving pixel is written in the second.

module puw_f1_store #(
  parameter  int FRAME_WIDTH = 320,
  parameter  int FRAME_HEIGHT = 240,
  localparam int PIXEL_BITS = puw_pkg::pixel_bits(FRAME_WIDTH, FRAME_HEIGHT)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  slot_go,
  input  logic                  slot_b,
  // Reads go in the first cycle of a slot, so none is captured late
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  slot_b_d,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  f1_wr_en,
  input  logic [PIXEL_BITS-1:0] f1_wr_col,
  input  logic [2:0]            f1_wr_ring,
  input  logic [7:0]            f1_wr_intensity,
  input  logic [11:0]           f1_wr_phase,
  input  logic                  mcol_en,
  input  logic [PIXEL_BITS-1:0] mcol_addr,
  input  logic [1:0]            mcol_block_row_mod3,
  input  logic                  p1_en,
  input  logic [PIXEL_BITS-1:0] p1_addr,
  input  logic [2:0]            p1_ring,

  output logic [31:0]           mcol_intensity,
  output logic [11:0]           p1_phase
);

  localparam int MACROS = 3;
  localparam int WORDS = puw_pkg::macro_words(FRAME_WIDTH);
  localparam int ADDR_BITS = $clog2(WORDS);
  localparam logic [ADDR_BITS-1:0] UPPER_BASE = ADDR_BITS'(FRAME_WIDTH);
  localparam int ROW_WORDS = FRAME_WIDTH;
  localparam int UNREAD_BITS = $clog2(ROW_WORDS + 1);

  logic [31:0] a_rdata [MACROS];
  logic [31:0] b_rdata [MACROS];

  // Write of the arriving pixel
  logic                 write_upper;
  logic [ADDR_BITS-1:0] write_addr;
  logic [3:0]           intensity_byte;
  logic                 phase_high;
  logic                 phase_macro;

  assign write_upper = f1_wr_ring[2];
  assign write_addr = write_upper ? (UPPER_BASE + ADDR_BITS'(f1_wr_col >> 1)) : ADDR_BITS'(f1_wr_col);
  assign phase_macro = (f1_wr_ring == 3'd2) | (f1_wr_ring == 3'd3) | (f1_wr_ring == 3'd5);
  assign phase_high = write_upper ? f1_wr_col[0] : f1_wr_ring[0];

  always_comb begin
    intensity_byte = '0;
    if (write_upper) begin
      intensity_byte[{f1_wr_col[0], f1_wr_ring[0]}] = 1'b1;
    end else begin
      intensity_byte[f1_wr_ring[1:0]] = 1'b1;
    end
  end

  // Matching read of rows 4k to 4k+3
  logic                 mcol_upper;
  logic [ADDR_BITS-1:0] mcol_upper_addr;
  logic [1:0]           mcol_mod3_q;
  logic                 mcol_odd_q;

  assign mcol_upper = mcol_en & (mcol_block_row_mod3 != 2'd0);
  assign mcol_upper_addr = UPPER_BASE + ADDR_BITS'(mcol_addr >> 1);

  // Phase read for the unwrapper
  logic                 p1_upper;
  logic                 p1_macro;
  logic [ADDR_BITS-1:0] p1_word_addr;
  logic                 p1_macro_q;
  logic                 p1_high_q;

  assign p1_upper = p1_ring[2];
  assign p1_macro = (p1_ring == 3'd2) | (p1_ring == 3'd3) | (p1_ring == 3'd5);
  assign p1_word_addr = p1_upper ? (UPPER_BASE + ADDR_BITS'(p1_addr >> 1)) : ADDR_BITS'(p1_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mcol_mod3_q <= '0;
      mcol_odd_q <= 1'b0;
      p1_macro_q <= 1'b0;
      p1_high_q <= 1'b0;
    end else if (slot_b) begin
      if (mcol_en) begin
        mcol_mod3_q <= mcol_block_row_mod3;
        mcol_odd_q <= mcol_addr[0];
      end
      if (p1_en) begin
        p1_macro_q <= p1_macro;
        p1_high_q <= p1_upper ? p1_addr[0] : p1_ring[0];
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    logic                 a_en;
    logic                 a_we;
    logic [ADDR_BITS-1:0] a_addr;
    logic [31:0]          a_wdata;
    logic [31:0]          a_wmask;
    logic                 a_capture;
    logic                 b_en;
    logic [ADDR_BITS-1:0] b_addr;
    logic                 b_capture;

    if (m == 0) begin : g_intensity
      // Port A reads the upper word in the first cycle and writes in the second
      assign a_en = (slot_go & mcol_upper) | (slot_b & f1_wr_en);
      assign a_we = slot_b;
      assign a_addr = slot_b ? write_addr : mcol_upper_addr;
      assign a_wdata = {4{f1_wr_intensity}};
      for (genvar i = 0; i < 4; i++) begin : g_byte
        assign a_wmask[8*i +: 8] = {8{intensity_byte[i]}};
      end
      assign a_capture = slot_b & mcol_upper;

      assign b_en = slot_go & mcol_en;
      assign b_addr = ADDR_BITS'(mcol_addr);
      assign b_capture = slot_b & mcol_en;
    end else begin : g_phase
      logic holds_write;
      logic holds_read;

      assign holds_write = (phase_macro == (m == 2));
      assign holds_read = (p1_macro == (m == 2));

      assign a_en = slot_b & f1_wr_en & holds_write;
      assign a_we = 1'b1;
      assign a_addr = write_addr;
      assign a_wdata = {8'd0, f1_wr_phase, f1_wr_phase};
      assign a_wmask = {8'd0, {12{phase_high}}, {12{~phase_high}}};
      assign a_capture = 1'b0;

      assign b_en = slot_go & p1_en & holds_read;
      assign b_addr = p1_word_addr;
      assign b_capture = slot_b & p1_en & holds_read;
    end

    puw_sram #(
      .WORDS (WORDS)
    ) u_ram (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .a_en      (a_en),
      .a_we      (a_we),
      .a_addr    (a_addr),
      .a_wdata   (a_wdata),
      .a_wmask   (a_wmask),
      .a_capture (a_capture),
      .a_rdata   (a_rdata[m]),
      .b_en      (b_en),
      .b_we      (1'b0),
      .b_addr    (b_addr),
      .b_wdata   (32'd0),
      .b_wmask   (32'd0),
      .b_capture (b_capture),
      .b_rdata   (b_rdata[m])
    );
  end

  // Intensities of rows 4k to 4k+3, row 4k in the low byte
  logic [15:0] upper_pair;
  logic [31:0] lower_word;

  assign lower_word = b_rdata[0];
  assign upper_pair = mcol_odd_q ? a_rdata[0][31:16] : a_rdata[0][15:0];

  always_comb begin
    case (mcol_mod3_q)
      2'd1:    mcol_intensity = {lower_word[15:0], upper_pair};
      2'd2:    mcol_intensity = {upper_pair, lower_word[31:16]};
      default: mcol_intensity = lower_word;
    endcase
  end

  // Phase of the unwrapped pixel, two phases to a word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] p1_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign p1_word = p1_macro_q ? b_rdata[2] : b_rdata[1];
  assign p1_phase = p1_high_q ? p1_word[23:12] : p1_word[11:0];

  // A ring word must be read by the unwrapper before the row six rows on
  // replaces it. Writes and reads of a ring slot both run in column order,
  // so a slot never holds more than one row of words not yet read. Only the
  // assertions read these counts, so synthesis removes them.
  logic [UNREAD_BITS-1:0] unread_q [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        unread_q[s] <= '0;
      end
    end else begin
      if (slot_b && f1_wr_en) begin
        a_ring_word_read: assert (unread_q[f1_wr_ring] < UNREAD_BITS'(ROW_WORDS));
        unread_q[f1_wr_ring] <= unread_q[f1_wr_ring] + UNREAD_BITS'(1);
      end
      if (slot_go && p1_en) begin
        a_ring_word_written: assert (unread_q[p1_ring] != '0);
        unread_q[p1_ring] <= unread_q[p1_ring] - UNREAD_BITS'(1);
      end
    end
  end

endmodule
