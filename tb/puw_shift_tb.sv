// Scan shift through every chain of the layout netlist at 25 MHz

module puw_shift_tb;

  localparam int CHAINS = 8;
  localparam int MACROS = 10;
  localparam time PERIOD = 40ns;

  // One source for both clocks in shift
  logic       scan_clock = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  logic        f2_ready;
  logic        f1_ready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        depth_valid;
  logic [15:0] depth_dist;
  logic [7:0]  depth_conf;
  logic        depth_sof;
  logic        depth_eol;

  always #(PERIOD / 2) scan_clock = ~scan_clock;

`ifdef PUW_VGA
  puw_vga dut (
`else
  puw dut (
`endif
    .clk         (scan_clock),
    .rst_n       (1'b1),
    .f2_valid    (1'b0),
    .f2_ready    (f2_ready),
    .f2_phase    (12'd0),
    .f2_amp      (10'd0),
    .f2_sof      (1'b0),
    .f2_eol      (1'b0),
    .f2_fid      (1'b0),
    .f1_valid    (1'b0),
    .f1_ready    (f1_ready),
    .f1_phase    (12'd0),
    .f1_amp      (10'd0),
    .f1_sof      (1'b0),
    .f1_eol      (1'b0),
    .f1_fid      (1'b0),
    .hclk        (scan_clock),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .haddr       (12'd0),
    .htrans      (2'd0),
    .hwrite      (1'b0),
    .hsize       (3'd2),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .depth_valid (depth_valid),
    .depth_ready (1'b0),
    .depth_dist  (depth_dist),
    .depth_conf  (depth_conf),
    .depth_sof   (depth_sof),
    .depth_eol   (depth_eol),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

`ifdef PUW_VGA
  bind RM_IHPSG13_2P_1024x32_c2_bm_bist puw_shift_macro_watch u_shift_watch (
`else
  bind RM_IHPSG13_2P_512x32_c2_bm_bist puw_shift_macro_watch u_shift_watch (
`endif
    .A_CLK  (A_CLK),
    .A_MEN  (A_MEN),
    .A_ADDR (A_ADDR),
    .B_CLK  (B_CLK),
    .B_MEN  (B_MEN),
    .B_ADDR (B_ADDR)
  );

  // Faults
  int failures = 0;
  int macros_watched = 0;

  function automatic void fault(string text);
    failures++;
    if (failures <= 20) begin
      $error("%s", text);
    end
  endfunction

  // Chains as the layout stitched them
  int length[CHAINS];
  bit inverted[CHAINS];
  int longest = 0;

  // A pseudo-random bit stream for each chain
  bit pattern[CHAINS][$];
  logic [15:0] lfsr[CHAINS];

  // The first cycle after which each chain's output is known, and its mismatches
  int arrival[CHAINS];
  int mismatches[CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 16'hACE1 ^ (16'(chain) << 4);
      arrival[chain] = -1;
    end

    // Shift: a new bit before every rising edge, the output read half a period later
    for (int cycle = 0; cycle < longest + 64; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
      @(posedge scan_clock);
      #(PERIOD / 2);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (arrival[chain] < 0 && !$isunknown(scan_out[chain])) begin
          arrival[chain] = cycle + 1;
        end
        if (cycle + 1 >= length[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle + 1 - length[chain]] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] == 1) begin
              fault($sformatf("chain %0d: scan_out %b after edge %0d, shifted in before edge %0d as %b",
                              chain, scan_out[chain], cycle + 1, cycle + 2 - length[chain],
                              pattern[chain][cycle + 1 - length[chain]]));
            end
          end
        end
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string arrived = (arrival[chain] < 0) ? "never" : $sformatf("after %0d edges", arrival[chain]);
      $display("chain %0d: %0d flops, first bit out %s, %0d mismatches", chain, length[chain], arrived, mismatches[chain]);
      if (arrival[chain] != length[chain]) begin
        fault($sformatf("chain %0d: first bit out %s, expected after %0d edges", chain, arrived, length[chain]));
      end
    end
    if (macros_watched != MACROS) begin
      fault($sformatf("%0d macros watched, not %0d", macros_watched, MACROS));
    end
    $display("%0d macros watched, %0d shift cycles", macros_watched, longest + 64);
    if (failures == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL: %0d faults", failures);
    end
    $finish;
  end

endmodule
