// The window store keeps nine second-frequency rows, one row slot each, in
// six macros addressed by column. Port A writes the arriving pixel into its
// row slot and then reads the column's nine intensities for matching. Port B
// serves the warp, its first try in the first cycle of a slot and a retry in
// the second. A port-B read enables only the macros that hold its row slot.

module puw_win_store #(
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
  input  logic                  slot_b_d,

  input  logic                  wr_en,
  input  logic [PIXEL_BITS-1:0] wr_col,
  input  logic [3:0]            wr_slot,
  input  logic [7:0]            wr_intensity,
  input  logic [11:0]           wr_phase,
  input  logic                  col_en,
  input  logic [PIXEL_BITS-1:0] col_addr,
  input  logic                  warp_en,
  input  logic [PIXEL_BITS-1:0] warp_addr,
  input  logic [3:0]            warp_slot,
  input  logic                  retry_en,
  input  logic [PIXEL_BITS-1:0] retry_addr,
  input  logic [3:0]            retry_slot,

  output logic [71:0]           col_intensity,
  output logic [179:0]          warp_word,
  output logic [179:0]          retry_word
);

  localparam int WORDS = puw_pkg::macro_words(FRAME_WIDTH);
  localparam int ADDR_BITS = $clog2(WORDS);
  localparam int MACROS = 6;
  localparam int SLOTS = 9;
  localparam int INTENSITY_MACROS = 3;
  localparam int PHASE_BASE = 8 * SLOTS;

  // Column word
  logic [191:0] write_data;
  logic [191:0] write_mask;
  logic [MACROS-1:0] write_touches;

  // Port A order
  logic                 swap;
  logic                 write_now;
  logic                 column_now;
  logic                 port_a_cycle;
  logic [ADDR_BITS-1:0] a_addr;
  logic                 column_late_q;

  // Port B
  logic [MACROS-1:0]    warp_macros;
  logic [MACROS-1:0]    retry_macros;
  logic [ADDR_BITS-1:0] b_addr;
  logic [MACROS-1:0]    warp_taken_q;
  logic [MACROS-1:0]    retry_taken_q;

  logic [31:0]  a_rdata [MACROS];
  logic [31:0]  b_rdata [MACROS];
  // The column word leaves its top twelve bits unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] b_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [179:0] warp_copy_q;

  // Port-B macros of each row slot, written out for the assertions below
  localparam logic [0:15][MACROS-1:0] ROW_MACROS = {
    6'b000101, 6'b000101, 6'b001001, 6'b001001, 6'b011010, 6'b010010, 6'b010010, 6'b110010,
    6'b100100, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 6'b000000, 6'b000000
  };

  // Macros that hold a row slot's intensity and phase
  function automatic logic [MACROS-1:0] slot_macros(input logic [3:0] slot);
    slot_macros = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        slot_macros[(8 * s) / 32] = 1'b1;
        slot_macros[(PHASE_BASE + 12 * s) / 32] = 1'b1;
        slot_macros[(PHASE_BASE + 12 * s + 11) / 32] = 1'b1;
      end
    end
  endfunction

  // Every row slot gets a copy, the mask picks one
  always_comb begin
    write_data = '0;
    write_mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      write_data[8*s +: 8] = wr_intensity;
      write_data[PHASE_BASE + 12*s +: 12] = wr_phase;
      write_mask[8*s +: 8] = {8{wr_slot == 4'(s)}};
      write_mask[PHASE_BASE + 12*s +: 12] = {12{wr_slot == 4'(s)}};
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_touches[m] = |write_mask[32*m +: 32];
    end
  end

  // A new frame's write can meet an old tail's first-try read on one word.
  // The write then moves to the second cycle, where the retry reads another
  // word, and the column read moves to the first.
  assign swap = wr_en & warp_en & (wr_col == warp_addr);
  assign port_a_cycle = slot_go | slot_b;
  assign write_now = port_a_cycle & wr_en & (slot_b == swap);
  assign column_now = port_a_cycle & col_en & (slot_b != swap);
  assign a_addr = ADDR_BITS'((slot_b == swap) ? wr_col : col_addr);

  // The retry enable arrives late in the second cycle, so it meets one gate
  // beside masks decoded from registered slots
  assign warp_macros = slot_macros(warp_slot);
  assign retry_macros = slot_macros(retry_slot);
  assign b_addr = ADDR_BITS'(slot_b ? retry_addr : warp_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_late_q <= 1'b0;
      warp_taken_q <= '0;
      retry_taken_q <= '0;
    end else begin
      // A swapped slot must not read the column it is writing
      if (slot_go && swap && col_en) begin
        a_swap_column: assert (col_addr != wr_col);
      end
      column_late_q <= slot_b & column_now;
      warp_taken_q <= {MACROS{slot_b & warp_en}} & warp_macros;
      retry_taken_q <= {MACROS{slot_b & retry_en}} & retry_macros;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    logic a_en;
    logic a_capture;
    logic b_en;
    logic b_capture;

    if (m < INTENSITY_MACROS) begin : g_column
      assign a_en = (write_now & write_touches[m]) | column_now;
      assign a_capture = (slot_b & col_en & swap) | (slot_b_d & column_late_q);
    end else begin : g_phase
      assign a_en = write_now & write_touches[m];
      assign a_capture = 1'b0;
    end

    assign b_en = (slot_go & warp_en & warp_macros[m]) | (slot_b & retry_en & retry_macros[m]);
    assign b_capture = (slot_b & warp_en & warp_macros[m]) | (slot_b_d & retry_taken_q[m]);

    // A port-B read that nothing captures, or a capture with no read before
    // it, changes no output, so only these assertions see it.
    logic b_read_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_read_q <= 1'b0;
      end else begin
        a_b_read: assert (b_en == ((slot_go & warp_en & ROW_MACROS[warp_slot][m]) |
                                   (slot_b & retry_en & ROW_MACROS[retry_slot][m])));
        a_b_capture: assert (b_capture == b_read_q);
        b_read_q <= b_en;
      end
    end

    puw_sram #(
      .WORDS (WORDS)
    ) u_ram (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .a_en      (a_en),
      .a_we      (write_now),
      .a_addr    (a_addr),
      .a_wdata   (write_data[32*m +: 32]),
      .a_wmask   (write_mask[32*m +: 32]),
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

  assign col_intensity = {a_rdata[2][7:0], a_rdata[1], a_rdata[0]};

  // Port B has one pin register per macro. It takes the first try at the end
  // of the slot and the retry one cycle later, so the first try is copied
  // aside in that cycle and read from the pins meanwhile. Only the macros
  // that the first try read are copied.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      b_word[32*m +: 32] = b_rdata[m];
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_copy
    localparam int LOW = 32 * m;
    localparam int BITS = (m == MACROS - 1) ? 180 - LOW : 32;

    logic            copy_clk;
    logic [BITS-1:0] copy_q;

    puw_icg u_gate (
      .clk         (clk),
      .enable      (slot_b_d & warp_taken_q[m]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_q <= '0;
      end else begin
        copy_q <= b_word[LOW +: BITS];
      end
    end

    assign warp_copy_q[LOW +: BITS] = copy_q;
  end

  assign warp_word = (slot_b_d & |warp_taken_q) ? b_word[179:0] : warp_copy_q;
  assign retry_word = b_word[179:0];

endmodule
