// Software writes the ratio and the thresholds over AHB-Lite and then sets
// APPLY, which copies them into a holding set and raises a request towards
// the core clock. The core takes the holding set at its next frame start and
// acknowledges in a four-phase handshake. Core events come back the other
// way, each by a handshake of its own, into sticky status bits, a frame
// counter and the interrupt.

module puw_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // Only htrans[1] and hwdata[16:0] are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        clk,
  input  logic        rst_core_n,
  output logic        cfg_req,
  input  logic        cfg_ack,
  output logic        hold_ratio,
  output logic [16:0] hold_res_thresh,
  output logic [7:0]  hold_amp_min,
  input  logic        core_cfg_valid,
  input  logic        ev_frame_done,
  input  logic        ev_f2_framing,
  input  logic        ev_f1_framing
);

  localparam logic [2:0] WORD_ID          = 3'd0;
  localparam logic [2:0] WORD_CTRL        = 3'd1;
  localparam logic [2:0] WORD_STATUS      = 3'd2;
  localparam logic [2:0] WORD_IRQ_EN      = 3'd3;
  localparam logic [2:0] WORD_RATIO       = 3'd4;
  localparam logic [2:0] WORD_RES_THRESH  = 3'd5;
  localparam logic [2:0] WORD_AMP_MIN     = 3'd6;
  localparam logic [2:0] WORD_FRAME_COUNT = 3'd7;

  localparam logic [31:0] BLOCK_ID = 32'h5055_5701;

  // Events sit at their STATUS bits (FRAME_DONE 4, F1_FRAMING 3, F2_FRAMING 2).
  localparam int FRAME_DONE = 4;

  logic        take;
  logic        legal;
  logic        read_q;
  logic        write_q;
  logic [2:0]  word_q;
  logic        error_first_q;
  logic        error_second_q;

  logic        write_ctrl;
  logic        write_status;
  logic        write_irq_enable;
  logic        write_ratio;
  logic        write_res_thresh;
  logic        write_amp_min;

  logic        ratio_q;
  logic [16:0] res_thresh_q;
  logic [7:0]  amp_min_q;
  logic [5:2]  irq_enable_q;
  logic [5:2]  flags_q;
  logic [5:2]  flags_set;
  logic [5:2]  flags_clear;
  logic [15:0] frame_count_q;
  logic        frame_count_clk;
  logic        irq_q;

  logic        apply_req_q;
  logic        apply_pending;
  logic        apply_start;
  logic        cfg_ack_hclk;
  logic        hold_ratio_q;
  logic [16:0] hold_res_thresh_q;
  logic [7:0]  hold_amp_min_q;

  logic        cfg_valid_hclk;
  logic        cfg_valid_seen_q;
  logic        core_reset_seen;

  logic [4:2]  event_pulse;
  logic [4:2]  event_req_q;
  logic [4:2]  event_more_q;
  logic [4:2]  event_idle;
  logic [4:2]  event_launch;
  logic [4:2]  event_ack_clk;
  logic [4:2]  event_req_hclk;
  logic [4:2]  event_seen_q;
  logic [4:2]  event_rise;

  logic [31:0] read_word;

  // Address phase
  assign take  = hsel & hready & htrans[1];
  assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (haddr[11:5] == 7'd0);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_q         <= 1'b0;
      write_q        <= 1'b0;
      word_q         <= 3'd0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      read_q         <= take & legal & ~hwrite;
      write_q        <= take & legal & hwrite;
      error_first_q  <= take & ~legal;
      error_second_q <= error_first_q;
      if (take) begin
        word_q <= haddr[4:2];
      end
    end
  end

  // Two-cycle error response
  assign hreadyout = ~error_first_q;
  assign hresp     = error_first_q | error_second_q;

  // Write strobes
  assign write_ctrl       = write_q & (word_q == WORD_CTRL);
  assign write_status     = write_q & (word_q == WORD_STATUS);
  assign write_irq_enable = write_q & (word_q == WORD_IRQ_EN);
  assign write_ratio      = write_q & (word_q == WORD_RATIO);
  assign write_res_thresh = write_q & (word_q == WORD_RES_THRESH);
  assign write_amp_min    = write_q & (word_q == WORD_AMP_MIN);

  // Configuration registers
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ratio_q      <= 1'b0;
      res_thresh_q <= 17'h00100;
      amp_min_q    <= 8'h10;
      irq_enable_q <= 4'd0;
    end else begin
      if (write_ratio) begin
        ratio_q <= hwdata[0];
      end
      if (write_res_thresh) begin
        res_thresh_q <= hwdata[16:0];
      end
      if (write_amp_min) begin
        amp_min_q <= hwdata[7:0];
      end
      if (write_irq_enable) begin
        irq_enable_q <= hwdata[5:2];
      end
    end
  end

  // Apply request
  assign apply_pending = apply_req_q | cfg_ack_hclk;
  assign apply_start   = write_ctrl & hwdata[0] & ~apply_pending;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      apply_req_q <= 1'b0;
    end else if (apply_start) begin
      apply_req_q <= 1'b1;
    end else if (cfg_ack_hclk) begin
      apply_req_q <= 1'b0;
    end
  end

  // The holding set has no reset because the core may still be copying it
  // when the AHB side alone is reset. It changes only when a request starts.
  always_ff @(posedge hclk) begin
    if (apply_start) begin
      hold_ratio_q      <= ratio_q;
      hold_res_thresh_q <= res_thresh_q;
      hold_amp_min_q    <= amp_min_q;
    end
  end

  assign hold_ratio      = hold_ratio_q;
  assign hold_res_thresh = hold_res_thresh_q;
  assign hold_amp_min    = hold_amp_min_q;

  // Configuration handshake
  puw_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (apply_req_q),
    .q     (cfg_req)
  );

  // The acknowledge and CFG_VALID are synchronized without a reset, so that
  // after an AHB reset alone they show the core's state at once. An
  // acknowledge left over from before the reset then still holds off the
  // next apply until the core has dropped it.
  puw_sync u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (cfg_ack),
    .q     (cfg_ack_hclk)
  );

  puw_sync u_cfg_valid_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_cfg_valid),
    .q     (cfg_valid_hclk)
  );

  // CFG_VALID falling edge
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_valid_seen_q <= 1'b0;
    end else begin
      cfg_valid_seen_q <= cfg_valid_hclk;
    end
  end

  assign core_reset_seen = cfg_valid_seen_q & ~cfg_valid_hclk;

  // Event requests, core side
  // Each event kind has a four-phase handshake. An event that comes while its
  // request is up and not yet acknowledged merges into that request. One that
  // comes while the acknowledge is up, so after the AHB side has taken the
  // request into STATUS, is held in event_more_q and raises a request of its
  // own once the handshake is idle again, so that it sets the bit again after
  // any clear. The acknowledge reaches the core at most three clk cycles after
  // the request reaches the AHB side, and a W1C can clear the bit that the
  // request sets two hclk cycles after that at the earliest, later than three
  // clk cycles at the block's clock rates, so a merged event always comes
  // before any clear of its bit.
  assign event_pulse  = {ev_frame_done, ev_f1_framing, ev_f2_framing};
  assign event_idle   = ~event_req_q & ~event_ack_clk;
  assign event_launch = event_idle & (event_pulse | event_more_q);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_req_q  <= 3'd0;
      event_more_q <= 3'd0;
    end else begin
      event_req_q  <= event_launch | (event_req_q & ~event_ack_clk);
      event_more_q <= (event_more_q | (event_pulse & event_ack_clk)) & ~event_launch;
    end
  end

  puw_sync #(
    .WIDTH (3)
  ) u_event_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (event_req_q),
    .q     (event_req_hclk)
  );

  puw_sync #(
    .WIDTH (3)
  ) u_event_ack_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (event_req_hclk),
    .q     (event_ack_clk)
  );

  // Event edges, AHB side
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      event_seen_q <= 3'd0;
    end else begin
      event_seen_q <= event_req_hclk;
    end
  end

  assign event_rise = event_req_hclk & ~event_seen_q;

  // Sticky status bits
  // A new event wins over a clear in the same cycle.
  assign flags_set   = {core_reset_seen, event_rise};
  assign flags_clear = write_status ? hwdata[5:2] : 4'd0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      flags_q <= 4'd0;
      irq_q   <= 1'b0;
    end else begin
      flags_q <= (flags_q & ~flags_clear) | flags_set;
      irq_q   <= |(flags_q & irq_enable_q);
    end
  end

  // Frame count, clocked only by a frame's end, whatever the frame size
  puw_icg u_frame_count_gate (
    .clk         (hclk),
    .enable      (event_rise[FRAME_DONE]),
    .test_enable (scan_en),
    .gated_clk   (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk or negedge hresetn) begin
    if (!hresetn) begin
      frame_count_q <= 16'd0;
    end else begin
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  assign irq = irq_q;

  // Read data
  always_comb begin
    read_word = 32'd0;
    case (word_q)
      WORD_ID: begin
        read_word = BLOCK_ID;
      end
      WORD_CTRL: begin
        read_word[0] = apply_pending;
      end
      WORD_STATUS: begin
        read_word[0]   = apply_pending;
        read_word[1]   = cfg_valid_hclk;
        read_word[5:2] = flags_q;
      end
      WORD_IRQ_EN: begin
        read_word[5:2] = irq_enable_q;
      end
      WORD_RATIO: begin
        read_word[0] = ratio_q;
      end
      WORD_RES_THRESH: begin
        read_word[16:0] = res_thresh_q;
      end
      WORD_AMP_MIN: begin
        read_word[7:0] = amp_min_q;
      end
      WORD_FRAME_COUNT: begin
        read_word[15:0] = frame_count_q;
      end
    endcase
  end

  assign hrdata = read_q ? read_word : 32'd0;

endmodule
