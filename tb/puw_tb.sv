// Top-level testbench of puw and, with PUW_VGA defined, puw_vga; +test=NAME selects the run

module puw_tb;

  import puw_tb_pkg::*;

  localparam real HCLK_PERIOD_NS = 16.667;
  localparam longint CYCLE_LIMIT = longint'(PIXELS) * 1_500_000 / 76_800;
  localparam longint PROGRESS_LIMIT = 30_000;

  // clocks
  real period_ns = 8.333;
  logic clk = 0;
  logic hclk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
  end

  // ports
  logic        rst_n = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
  logic        f2_valid;
  logic        f2_ready;
  logic [11:0] f2_phase;
  logic [9:0]  f2_amp;
  logic        f2_sof;
  logic        f2_eol;
  logic        f2_fid;
  logic        f1_valid;
  logic        f1_ready;
  logic [11:0] f1_phase;
  logic [9:0]  f1_amp;
  logic        f1_sof;
  logic        f1_eol;
  logic        f1_fid;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        depth_valid;
  logic        depth_ready;
  logic [15:0] depth_dist;
  logic [7:0]  depth_conf;
  logic        depth_sof;
  logic        depth_eol;

  // Valid pulses between two clk edges while a stream offers nothing. The
  // block samples valid only at the edge, and its readies are registered, so
  // neither the handshake nor the readies may follow a pulse. One cycle in
  // seven keeps the run time down and still meets both cycles of a slot.
  logic f2_valid_pulse = 0;
  logic f1_valid_pulse = 0;

  always @(negedge clk) begin
    if (cycle >= 2 && cycle % 7 == 3) begin
      f2_valid_pulse = !f2_valid;
      f1_valid_pulse = !f1_valid;
      #(period_ns * 0.2);
      f2_valid_pulse = 0;
      f1_valid_pulse = 0;
    end
  end

`ifdef PUW_VGA
  puw_vga dut (
`else
  puw dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .f2_valid    (f2_valid | f2_valid_pulse),
    .f2_ready    (f2_ready),
    .f2_phase    (f2_phase),
    .f2_amp      (f2_amp),
    .f2_sof      (f2_sof),
    .f2_eol      (f2_eol),
    .f2_fid      (f2_fid),
    .f1_valid    (f1_valid | f1_valid_pulse),
    .f1_ready    (f1_ready),
    .f1_phase    (f1_phase),
    .f1_amp      (f1_amp),
    .f1_sof      (f1_sof),
    .f1_eol      (f1_eol),
    .f1_fid      (f1_fid),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .depth_valid (depth_valid),
    .depth_ready (depth_ready),
    .depth_dist  (depth_dist),
    .depth_conf  (depth_conf),
    .depth_sof   (depth_sof),
    .depth_eol   (depth_eol),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // sensor receiver, frame store, point-cloud filter and bus master
  puw_tb_source #(.SECOND(1)) f2 (
    .clk   (clk),
    .ready (f2_ready),
    .valid (f2_valid),
    .phase (f2_phase),
    .amp   (f2_amp),
    .sof   (f2_sof),
    .eol   (f2_eol),
    .fid   (f2_fid)
  );

  puw_tb_source #(.SECOND(0)) f1 (
    .clk   (clk),
    .ready (f1_ready),
    .valid (f1_valid),
    .phase (f1_phase),
    .amp   (f1_amp),
    .sof   (f1_sof),
    .eol   (f1_eol),
    .fid   (f1_fid)
  );

  puw_tb_sink depth (
    .clk        (clk),
    .valid      (depth_valid),
    .ready      (depth_ready),
    .distance   (depth_dist),
    .confidence (depth_conf),
    .sof        (depth_sof),
    .eol        (depth_eol)
  );

  puw_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // Port rules checked in every cycle. No ready may rise while the core is in
  // reset or holds no configuration (no_configuration is cleared as the
  // APPLY write is issued).
  bit no_configuration = 1;
  bit f2_ready_before = 0;
  bit depth_held = 0;
  logic [25:0] depth_word_held = 0;
  logic [25:0] depth_word_taken = 0;
  int resets_begun = 0;
  int resets_seen = 0;
  longint last_progress = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The first edges come before the reset has acted.
  // Edges since rst_n rose: the core's reset synchronizer and the copy of a
  // pending configuration keep both readies low at the first five of them.
  int edges_since_release = 0;

  always @(posedge clk) begin
    if (rst_n && edges_since_release < 5 && (f2_ready || f1_ready))
      fail($sformatf("ready at edge %0d after rst_n rose", edges_since_release + 1));
    edges_since_release = !rst_n ? 0 : (edges_since_release < 100 ? edges_since_release + 1 : 100);
  end

  // The bus reset clears irq with the other registers, at once.
  always @(posedge hclk) begin
    if (!hresetn && irq)
      fail("irq high while hresetn is low");
  end

  // Registered outputs change only at an edge of their clock, or as their
  // reset begins.
  realtime clk_edge_time = -1;
  realtime hclk_edge_time = -1;
  realtime core_reset_time = -1;
  realtime bus_reset_time = -1;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge hclk)
    hclk_edge_time = $realtime;

  always @(negedge rst_n)
    core_reset_time = $realtime;

  always @(negedge hresetn)
    bus_reset_time = $realtime;

  always @(f2_ready, f1_ready, depth_valid, depth_dist, depth_conf, depth_sof, depth_eol) begin
    if (cycle >= 2 && $realtime != clk_edge_time && $realtime != core_reset_time)
      fail($sformatf("stream output changed between clk edges: f2_ready %0b f1_ready %0b depth_valid %0b",
                     f2_ready, f1_ready, depth_valid));
  end

  always @(irq) begin
    if (cycle >= 2 && $realtime != hclk_edge_time && $realtime != bus_reset_time)
      fail($sformatf("irq changed to %0b between hclk edges", irq));
  end

  // A core reset clears the depth word at once, even a pulse between two edges.
  always @(negedge rst_n)
    resets_begun++;

  always @(posedge clk) begin
    if (resets_seen != resets_begun) begin
      depth_word_taken = 0;
      resets_seen = resets_begun;
    end
    if (cycle >= 2) begin
      if ((!rst_n || no_configuration) && (f2_ready || f1_ready))
        fail($sformatf("f2_ready %0b f1_ready %0b while the core is in reset or holds no configuration",
                       f2_ready, f1_ready));
      if (!rst_n && depth_valid)
        fail("depth_valid while the core is in reset");
      if (rst_n && f2_ready && f2_ready_before)
        fail("f2_ready high in two cycles in a row");
      if (rst_n && depth_held && (!depth_valid || {depth_dist, depth_conf, depth_sof, depth_eol} != depth_word_held))
        fail("depth word changed or withdrawn before it was taken");
      if (!depth_valid && {depth_dist, depth_conf, depth_sof, depth_eol} != depth_word_taken)
        fail($sformatf("depth outputs 0x%07h with depth_valid low, expected the last word taken 0x%07h",
                       {depth_dist, depth_conf, depth_sof, depth_eol}, depth_word_taken));
    end
    f2_ready_before = rst_n && f2_ready;
    depth_held = rst_n && depth_valid && !depth_ready;
    depth_word_held = {depth_dist, depth_conf, depth_sof, depth_eol};
    if (!rst_n)
      depth_word_taken = 0;
    else if (depth_valid && depth_ready)
      depth_word_taken = {depth_dist, depth_conf, depth_sof, depth_eol};

    // watchdogs
    if ((f2_valid && f2_ready) || (f1_valid && f1_ready) || (depth_valid && depth_ready) || (f2.idle() && depth.idle()))
      last_progress = cycle;
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles with work pending", PROGRESS_LIMIT));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("run longer than %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // helpers
  int frames_sent = 0;

  // With +rows=N a run checks strips of N rows in place of whole frames, and
  // leaves out the steps that need a frame's end, which keeps the runs at
  // 640x480 short. Only gaps and framing then run one whole frame each.
  int strip_rows = 0;

  function automatic int send_frame(int scene, int config_set, bit fid, int gap, int rows = HEIGHT);
    int tag;
    tag = frames_sent;
    frames_sent++;
    f2.push(frame_job(scene, fid, gap, tag));
    f1.push(frame_job(scene, fid, 1, -1));
    depth.expect_frame(scene, config_set, tag, rows);
    return tag;
  endfunction

  task automatic start_up();
    #1;
    rst_n = 0;
    repeat (4)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    ahb.queue(0, REG_ID);
    ahb.release_reset();
    if (ahb.responses[0].data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after the bus reset: 0x%08h", ahb.responses[0].data));
  endtask

  // RATIO, RES_THRESH and AMP_MIN back to back, and APPLY right behind them
  task automatic configure(int config_set, bit apply);
    ahb.queue(1, REG_RATIO, ratio_value(config_set));
    ahb.queue(1, REG_RES_THRESH, threshold_value(config_set));
    ahb.queue(1, REG_AMP_MIN, amp_min_value(config_set));
    if (apply) begin
      ahb.queue(1, REG_CTRL, 1);
      no_configuration = 0;
    end
    ahb.run();
  endtask

  task automatic wait_configured();
    ahb.wait_for(REG_STATUS, APPLY_PENDING | CFG_VALID, CFG_VALID, 50, "APPLY with no configuration");
  endtask

  task automatic wait_input(int tag, int pixel);
    while (!(f2.done_tag >= tag || (f2.current_tag == tag && f2.index > pixel)))
      @(posedge clk);
  endtask

  task automatic wait_drained();
    while (!depth.idle())
      @(posedge clk);
  endtask

  task automatic expect_status(logic [31:0] value, logic [31:0] mask = STATUS_MASK);
    ahb.expect_read(REG_STATUS, value, mask);
  endtask

  task automatic expect_irq(bit level);
    repeat (3)
      @(posedge hclk);
    if (irq != level)
      fail($sformatf("irq %0b, expected %0b", irq, level));
  endtask

  task automatic finish_run();
    depth.report();
    $display("sof wait max %0d cycles", f2.sof_wait_max);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // Two full frames back to back at full rate, the second after a new
  // configuration applied during the first.
  task automatic test_workload();
    int first;
    int interval;
    int rows;

    rows = strip_rows > 0 ? strip_rows : HEIGHT;
    configure(CFGA, 1);
    wait_configured();
    f2.sof_limit = 2 * WIDTH;
    first = send_frame(S43, CFGA, 0, 1, rows);
    if (strip_rows == 0)
      void'(send_frame(S54, CFGB, 1, 1));

    wait_input(first, 50 * WIDTH);
    configure(CFGB, 1);
    expect_status(APPLY_PENDING | CFG_VALID, APPLY_PENDING | CFG_VALID);
    wait_input(first, (rows - 5) * WIDTH);
    expect_status(APPLY_PENDING | CFG_VALID, APPLY_PENDING | CFG_VALID);

    wait_drained();
    repeat (20)
      @(posedge hclk);
    if (strip_rows == 0) begin
      ahb.expect_read(REG_FRAME_COUNT, 2);
      expect_status(CFG_VALID | FRAME_DONE);
    end
    else begin
      ahb.expect_read(REG_FRAME_COUNT, 0);
      expect_status(APPLY_PENDING | CFG_VALID);
    end

    interval = depth.interval_x1000();
    $display("FIGURE pixel_interval_x1000 %0d", interval);
    $display("FIGURE strip_start_ns %0d", longint'(depth.strip_start_time));
    $display("FIGURE strip_end_ns %0d", longint'(depth.strip_end_time));
    if (interval > INTERVAL_LIMIT_X1000)
      fail($sformatf("pixel interval %0d/1000 cycles over rows %0d to %0d", interval,
                     depth.strip_first_row, depth.strip_first_row + depth.strip_rows - 1));
  endtask

  // APPLY across a frame start, then a bus reset alone in mid-frame
  task automatic test_apply_across();
    int first;
    int second;
    int earlier;

    // A strip run applies across the start of its first frame.
    earlier = strip_rows > 0 ? 0 : 1;
    configure(CFGA, 1);
    wait_configured();
    f2.sof_limit = 2 * WIDTH;
    if (strip_rows == 0) begin
      first = send_frame(S43, CFGA, 0, 1);
      second = send_frame(S54, CFGB, 1, 20_000);
      void'(send_frame(S54, CFGB, 0, 1, 24));
    end

    // The holding set takes the AMP_MIN write right ahead of the APPLY. The
    // writes and the second APPLY that follow while it is pending, and the
    // writes just after the frame start, must not reach the second frame.
    if (strip_rows == 0) begin
      wait_input(first, PIXELS);
      while (cycle < f2.last_transfer + 20_000 - 100)
        @(posedge clk);
    end
    configure(CFGB, 1);
    configure(CFGA, 0);
    ahb.write(REG_CTRL, 1);
    ahb.expect_read(REG_CTRL, 1);
    expect_status(APPLY_PENDING | CFG_VALID, APPLY_PENDING | CFG_VALID);
    if (f2.sof_accepted != earlier)
      fail("second frame started before the pending writes");
    if (strip_rows > 0)
      second = send_frame(S54, CFGB, 1, 100, strip_rows);

    while (f2.sof_accepted < earlier + 1)
      @(posedge clk);
    ahb.write(REG_RES_THRESH, 32'h1_FFFF);
    ahb.write(REG_AMP_MIN, 32'hFF);
    ahb.wait_for(REG_STATUS, APPLY_PENDING, 0, 50, "APPLY at the second frame start");
    ahb.expect_read(REG_CTRL, 0);
    ahb.expect_read(REG_RATIO, 0);
    ahb.expect_read(REG_RES_THRESH, 32'h1_FFFF);
    ahb.expect_read(REG_AMP_MIN, 32'hFF);

    // A request still pending at the bus reset is dropped with the registers.
    wait_input(second, (strip_rows > 0 ? strip_rows : HEIGHT) / 2 * WIDTH);
    ahb.expect_read(REG_FRAME_COUNT, earlier);
    ahb.write(REG_IRQ_EN, 32'h3C);
    configure(CFGA, 1);
    ahb.assert_reset();
    repeat (3)
      @(posedge hclk);
    ahb.queue(1, REG_AMP_MIN, 32'h55);
    ahb.release_reset();
    ahb.expect_read(REG_AMP_MIN, 32'h55);
    ahb.expect_read(REG_CTRL, 0);
    ahb.expect_read(REG_IRQ_EN, 0);
    ahb.expect_read(REG_RATIO, 0);
    ahb.expect_read(REG_RES_THRESH, 32'h100);
    ahb.expect_read(REG_FRAME_COUNT, 0);
    ahb.wait_for(REG_STATUS, STATUS_MASK, CFG_VALID, 8, "STATUS after the bus reset");
    expect_irq(0);

    if (strip_rows == 0) begin
      while (depth.frames_done < 2)
        @(posedge clk);
      repeat (20)
        @(posedge hclk);
      ahb.expect_read(REG_FRAME_COUNT, 1);
    end
    wait_drained();
  endtask

  // Frames after gaps of 4 and 1,000 cycles, both inside the previous tail.
  // Before the third, stray pixels follow the second frame's last pixel at
  // once and outlast its tail, so they are dropped both in the tail's own
  // slots and after it.
  task automatic test_gaps();
    configure(CFGA, 1);
    wait_configured();
    f2.sof_limit = 2 * WIDTH;
    void'(send_frame(S43, CFGA, 0, 1));
    if (strip_rows == 0)
      void'(send_frame(S54, CFGA, 1, 4));
    f2.push(junk_job(3_000 * WIDTH / 320, 1));
    void'(send_frame(S43, CFGA, 0, 1_000, 24));
    wait_drained();
    ahb.expect_read(REG_FRAME_COUNT, strip_rows > 0 ? 1 : 2);
    expect_status(CFG_VALID | F2_FRAMING | FRAME_DONE);
  endtask

  // Random and long stalls on all three streams
  task automatic test_stalls();
    int first;
    int rows;

    rows = strip_rows > 0 ? strip_rows : HEIGHT;
    configure(CFGA, 1);
    wait_configured();
    depth.check_latency = 0;
    f2.pause_percent = 1;
    f2.pause_max = 60;
    f1.pause_percent = 15;
    f1.pause_max = 8;
    depth.stall_percent = 20;
    depth.stall_max = 12;
    first = send_frame(S43, CFGA, 0, 1, rows);
    if (strip_rows == 0)
      void'(send_frame(S54, CFGA, 1, 1, 32));

    // long stalls at 1/4, 5/12 and 5/8 of the checked rows
    wait_input(first, rows / 4 * WIDTH + 200);
    f2.pause(1_000);
    wait_input(first, rows * 5 / 12 * WIDTH);
    f1.pause(1_500);
    while (!depth.reached(0, rows * 5 / 8 * WIDTH))
      @(posedge clk);
    depth.stall(3_000);
    if (strip_rows == 0) begin
      wait_input(first, PIXELS);
      depth.stall(2_000);
    end
    wait_drained();

    // Pauses are no framing errors.
    repeat (20)
      @(posedge hclk);
    expect_status(strip_rows > 0 ? CFG_VALID : CFG_VALID | FRAME_DONE);
  endtask

  // Stray pixels, wrong end-of-line and start flags, a frame store frame of
  // the wrong parity, and the interrupt
  task automatic test_framing();
    stream_job_t job;
    int tag;

    configure(CFGA, 1);
    wait_configured();
    depth.check_latency = 0;
    ahb.write(REG_IRQ_EN, 32'h3C);

    f2.push(junk_job(7, 1));
    while (!f2.idle())
      @(posedge clk);
    expect_status(CFG_VALID | F2_FRAMING);
    expect_irq(1);
    ahb.write(REG_STATUS, F2_FRAMING);
    expect_status(CFG_VALID);
    expect_irq(0);

    f1.push(junk_job(5, 1));
    f1.push(frame_job(S54, 0, 1, -1));
    job = frame_job(S43, 1, 1, -1);
    job.bad_eol = 50 * WIDTH + 100;
    job.extra_sof = 100 * WIDTH;
    f1.push(job);
    tag = frames_sent;
    frames_sent++;
    job = frame_job(S43, 1, 1, tag);
    job.bad_eol = 60 * WIDTH + 17;
    job.extra_sof = 150 * WIDTH;
    f2.push(job);
    depth.expect_frame(S43, CFGA, tag);

    // A strip run follows the frame with a strip of the next one, which
    // crosses the frame wrap of the row stores.
    if (strip_rows > 0)
      void'(send_frame(S43, CFGA, 0, 4, strip_rows));

    wait_input(tag, 10 * WIDTH);
    expect_status(CFG_VALID | F1_FRAMING);
    expect_irq(1);
    ahb.write(REG_STATUS, F1_FRAMING);
    expect_irq(0);

    wait_input(tag, 56 * WIDTH);
    expect_status(CFG_VALID | F1_FRAMING);
    ahb.write(REG_STATUS, F1_FRAMING);

    wait_input(tag, 66 * WIDTH);
    expect_status(CFG_VALID | F2_FRAMING);
    ahb.write(REG_STATUS, F2_FRAMING);

    wait_input(tag, 106 * WIDTH);
    expect_status(CFG_VALID | F1_FRAMING);
    ahb.write(REG_STATUS, F1_FRAMING);

    wait_input(tag, 156 * WIDTH);
    expect_status(CFG_VALID | F2_FRAMING);
    ahb.write(REG_STATUS, F2_FRAMING);
    expect_irq(0);

    wait_drained();
    repeat (20)
      @(posedge hclk);
    expect_status(CFG_VALID | FRAME_DONE);
    ahb.expect_read(REG_FRAME_COUNT, 1);
    expect_irq(1);
    ahb.write(REG_STATUS, FRAME_DONE);
    expect_irq(0);
  endtask

  // Assert rst_n alone, between clk edges, in a cycle in which f2_ready has
  // the given level, so in either cycle of a slot, and see the outputs fall at
  // once.
  task automatic core_reset_now(bit ready_level = 1);
    do begin
      @(posedge clk);
      #(period_ns * 0.37);
    end while (f2_ready != ready_level);
    rst_n = 0;
    no_configuration = 1;
    #(period_ns * 0.1);
    if (f2_ready || f1_ready || depth_valid)
      fail("ready or depth_valid still high after rst_n fell");
    depth.flush();
    f2.cut(200);
    f1.cut(20);
  endtask

  // Release rst_n just after an hclk edge, with a register access in the
  // first hclk cycle after it.
  task automatic core_release(logic [11:0] address, logic [31:0] data, bit writing);
    @(posedge hclk);
    #1.3;
    rst_n = 1;
    ahb.queue(writing, address, data);
    ahb.run(1);
  endtask

  // Core reset alone, first while two frames are in flight and then, in the
  // other cycle of a slot, in a frame that follows a finished one
  task automatic test_core_reset();
    int first;
    int second;
    int third;
    int fourth;

    configure(CFGA, 1);
    wait_configured();
    f2.sof_limit = 2 * WIDTH;
    ahb.write(REG_IRQ_EN, CORE_RESET);
    first = send_frame(S43, CFGA, 0, 1);
    if (strip_rows == 0)
      second = send_frame(S54, CFGA, 1, 1);

    // The first frame's tail is still in flight and never finishes. A strip
    // run resets inside the first frame.
    if (strip_rows == 0)
      wait_input(second, 2 * WIDTH);
    else
      wait_input(first, strip_rows * WIDTH);
    core_reset_now();
    third = send_frame(S54, CFGB, 0, 2_000);
    repeat (8)
      @(posedge hclk);
    expect_status(CORE_RESET);
    expect_irq(1);
    ahb.expect_read(REG_FRAME_COUNT, 0);
    ahb.expect_read(REG_RATIO, ratio_value(CFGA));
    ahb.expect_read(REG_RES_THRESH, threshold_value(CFGA));
    ahb.expect_read(REG_AMP_MIN, amp_min_value(CFGA));
    ahb.expect_read(REG_IRQ_EN, CORE_RESET);

    // The first APPLY is taken at once. The second goes out in the transfer
    // right after the read that first shows the request done, and waits for
    // the next frame start.
    no_configuration = 0;
    core_release(REG_CTRL, 1, 1);
    configure(CFGB, 0);
    ahb.wait_for(REG_STATUS, APPLY_PENDING | CFG_VALID, CFG_VALID, 50, "APPLY after the core reset");
    ahb.write(REG_CTRL, 1, 1);
    expect_status(APPLY_PENDING | CFG_VALID, APPLY_PENDING | CFG_VALID);

    wait_input(third, 2 * WIDTH);
    expect_status(CFG_VALID | F2_FRAMING | F1_FRAMING | CORE_RESET);
    ahb.write(REG_STATUS, F2_FRAMING | F1_FRAMING | CORE_RESET);
    expect_irq(0);

    // A second reset after a finished frame must not count as one. A strip
    // run resets inside the third frame, which never finishes.
    if (strip_rows == 0) begin
      fourth = send_frame(S43, CFGB, 1, 1);
      wait_input(fourth, 100 * WIDTH + 123);
    end
    else
      wait_input(third, strip_rows * WIDTH + 123);
    core_reset_now(0);
    if (strip_rows == 0)
      void'(send_frame(S54, CFGA, 0, 1, 40));
    else
      void'(send_frame(S43, CFGA, 1, 1, strip_rows));
    repeat (10)
      @(posedge hclk);
    core_release(REG_STATUS, 0, 0);
    if ((ahb.responses[0].data & STATUS_MASK) != (strip_rows > 0 ? CORE_RESET : FRAME_DONE | CORE_RESET))
      fail($sformatf("STATUS 0x%02h in the first cycle after the second core reset", ahb.responses[0].data));
    ahb.expect_read(REG_FRAME_COUNT, strip_rows > 0 ? 0 : 1);
    configure(CFGA, 1);
    wait_drained();
    ahb.expect_read(REG_FRAME_COUNT, strip_rows > 0 ? 0 : 1);

    // A bus reset alone while CORE_RESET holds irq high. The port rule above
    // sees irq fall at once, and the core keeps its configuration.
    expect_irq(1);
    ahb.assert_reset();
    repeat (2)
      @(posedge hclk);
    ahb.queue(0, REG_STATUS);
    ahb.release_reset();
    if ((ahb.responses[0].data & STATUS_MASK) != CFG_VALID)
      fail($sformatf("STATUS 0x%02h in the first cycle after the bus reset", ahb.responses[0].data));
    expect_irq(0);
  endtask

  // Core reset by a pulse between two clk edges, with test_mode high so that
  // rst_n acts directly. A second frame repeats the first, so its last word
  // would be offered as many cycles after its last input as the first one's.
  // The pulse comes in the cycle before that: the word and FRAME_DONE must
  // both be dropped.
  task automatic test_short_reset();
    int second;
    longint tail;
    longint offer;

    configure(CFGA, 1);
    wait_configured();
    void'(send_frame(S43, CFGA, 0, 1));
    wait_drained();
    tail = depth.last_word_cycle - f2.last_transfer;
    repeat (20)
      @(posedge hclk);
    ahb.expect_read(REG_FRAME_COUNT, 1);
    expect_status(CFG_VALID | FRAME_DONE);
    ahb.write(REG_STATUS, FRAME_DONE);

    second = send_frame(S43, CFGA, 1, 1);
    while (f2.done_tag < second)
      @(posedge clk);
    offer = f2.last_transfer + tail;
    do begin
      @(posedge clk);
      #(period_ns * 0.2);
    end while (cycle < offer - 1);
    test_mode = 1;
    #(period_ns * 0.1);
    rst_n = 0;
    no_configuration = 1;
    depth.flush();
    #(period_ns * 0.3);
    rst_n = 1;
    repeat (3)
      @(posedge clk);
    #(period_ns * 0.2);
    test_mode = 0;

    repeat (20)
      @(posedge hclk);
    expect_status(CORE_RESET);
    ahb.expect_read(REG_FRAME_COUNT, 1);

    // The core runs again after an APPLY.
    ahb.write(REG_STATUS, CORE_RESET);
    no_configuration = 0;
    ahb.write(REG_CTRL, 1);
    wait_configured();
    void'(send_frame(S43, CFGA, 0, 1, 24));
    wait_drained();
  endtask

  // Events raised just after a W1C of their bit. A pixel without sof taken
  // between frames is dropped and raises F2_FRAMING (F1_FRAMING on the first
  // frequency). A W1C of that bit, with no read before it, ends its data phase
  // at the second to seventh hclk edge after the clk cycle in which the pixel
  // was taken, so before, at and after the moment the event reaches STATUS,
  // and a second such pixel is taken in the first clk cycles after the clear
  // (each of the first three clk edges after it must occur). The second event then
  // comes after the clear, so the bit must read 1 again within
  // EVENT_LIMIT_NS of that pixel's transfer. Each case ends with a clear and
  // a read of 0.
  localparam real EVENT_LIMIT_NS = 200.0;

  realtime taken_time [2];

  always @(posedge clk) begin
    if (f1_valid && f1_ready)
      taken_time[0] = $realtime;
    if (f2_valid && f2_ready)
      taken_time[1] = $realtime;
  end

  task automatic stray_pixel(bit second);
    if (second)
      f2.push(junk_job(1, 1));
    else
      f1.push(junk_job(1, 1));
  endtask

  task automatic wait_stream_idle(bit second);
    do
      @(negedge clk);
    while (second ? !f2.idle() : !f1.idle());
  endtask

  task automatic test_events();
    int checked;
    int cleared_first;
    int after_clear [4];
    real worst_ns;

    checked = 0;
    cleared_first = 0;
    after_clear = '{0, 0, 0, 0};
    worst_ns = 0;
    configure(CFGA, 1);
    wait_configured();
    ahb.write(REG_STATUS, STATUS_MASK);
    expect_status(CFG_VALID);

    for (int round = 0; round < 2; round++)
      for (int second = 1; second >= 0; second--)
        for (int clear_edge = 2; clear_edge < 8; clear_edge++)
          for (int delay = 0; delay < 4; delay++) begin
            logic [31:0] flag;
            logic [31:0] data;
            realtime first_taken;
            realtime clear_end;
            realtime second_taken;
            realtime seen;

            flag = second ? F2_FRAMING : F1_FRAMING;
            // a different phase between the clocks in each case
            repeat (1 + (clear_edge + delay + round) % 5)
              @(posedge clk);
            stray_pixel(1'(second));
            wait_stream_idle(1'(second));
            first_taken = taken_time[second];

            if (clear_edge > 2) begin
              repeat (clear_edge - 2)
                @(posedge hclk);
              #1;
            end
            else
              #0.5;
            fork
              begin
                ahb.write(REG_STATUS, flag, 1);
                clear_end = hclk_edge_time;
              end
              begin
                @(posedge hclk);
                repeat (delay)
                  @(posedge clk);
                #0.1;
                stray_pixel(1'(second));
              end
            join
            wait_stream_idle(1'(second));
            second_taken = taken_time[second];

            if (second_taken > clear_end) begin
              int edges;
              edges = int'($ceil((second_taken - clear_end) / period_ns - 0.001));
              if (edges >= 1 && edges <= 4)
                after_clear[edges - 1]++;
              checked++;
              seen = 0;
              while (seen == 0 && $realtime < second_taken + EVENT_LIMIT_NS) begin
                ahb.read(REG_STATUS, data);
                if (data & flag)
                  seen = hclk_edge_time;
              end
              if (seen == 0)
                fail($sformatf("%s: pixel taken %0.1f ns after a W1C of the bit (data phase ended %0.1f ns after the first pixel), bit still 0 after %0.0f ns",
                               second ? "F2_FRAMING" : "F1_FRAMING", second_taken - clear_end,
                               clear_end - first_taken, EVENT_LIMIT_NS));
              else if (seen - second_taken > worst_ns)
                worst_ns = seen - second_taken;
            end
            else
              cleared_first++;

            repeat (12)
              @(posedge hclk);
            ahb.write(REG_STATUS, flag);
            repeat (12)
              @(posedge hclk);
            expect_status(CFG_VALID);
          end

    ahb.expect_read(REG_FRAME_COUNT, 0);
    $display("events: %0d second events after the clear, at clk edge 1 to 4 after it: %0d %0d %0d %0d; %0d taken before the clear; worst time to STATUS %0.1f ns",
             checked, after_clear[0], after_clear[1], after_clear[2], after_clear[3], cleared_first, worst_ns);
    for (int i = 0; i < 3; i++)
      if (after_clear[i] == 0)
        fail($sformatf("no second event taken at clk edge %0d after a clear", i + 1));
  endtask

  // Register file: reset values, every RW register, W1C, IRQ_EN, errors and
  // back-to-back transfers, then one uniform frame and part of a bright one
  task automatic test_ahb();
    logic [11:0] address [4];
    logic [31:0] mask [4];
    logic [31:0] pattern [4];

    expect_status(0);
    ahb.expect_read(REG_CTRL, 0);
    ahb.expect_read(REG_IRQ_EN, 0);
    ahb.expect_read(REG_RATIO, 0);
    ahb.expect_read(REG_RES_THRESH, 32'h100);
    ahb.expect_read(REG_AMP_MIN, 32'h10);
    ahb.expect_read(REG_FRAME_COUNT, 0);
    expect_irq(0);

    // no configuration yet, so offered pixels wait
    f2.push(junk_job(50, 1));
    repeat (200)
      @(posedge clk);

    // read and write
    address = '{REG_IRQ_EN, REG_RATIO, REG_RES_THRESH, REG_AMP_MIN};
    mask = '{32'h3C, 32'h1, 32'h1_FFFF, 32'hFF};
    pattern = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0};
    foreach (address[i])
      foreach (pattern[j]) begin
        ahb.write(address[i], pattern[j]);
        ahb.expect_read(address[i], pattern[j] & mask[i]);
      end
    ahb.write(REG_CTRL, 0);
    ahb.expect_read(REG_CTRL, 0);

    ahb.write(REG_ID, 0);
    ahb.write(REG_FRAME_COUNT, 32'hFFFF);
    ahb.write(REG_STATUS, 32'hFFFF_FFFF);
    ahb.expect_read(REG_ID, ID_VALUE);
    ahb.expect_read(REG_FRAME_COUNT, 0);
    expect_status(0);

    // back to back, with an idle slot and a write to another slave
    ahb.queue(1, REG_RATIO, 1);
    ahb.queue(0, REG_RATIO);
    ahb.queue(1, REG_RATIO, 0);
    ahb.queue(0, REG_RATIO);
    ahb.queue(1, REG_AMP_MIN, 32'h33);
    ahb.queue(1, REG_RES_THRESH, 32'h1_ABCD);
    ahb.queue(0, REG_AMP_MIN);
    ahb.queue(0, REG_RES_THRESH);
    ahb.queue_gap(0);
    ahb.queue_gap(1);
    ahb.queue(0, REG_RATIO);
    ahb.queue(0, REG_ID);
    ahb.run();
    if (ahb.responses[1].data != 1 || ahb.responses[3].data != 0 || ahb.responses[6].data != 32'h33 ||
        ahb.responses[7].data != 32'h1_ABCD || ahb.responses[10].data != 0 || ahb.responses[11].data != ID_VALUE)
      fail($sformatf("back-to-back reads %0h %0h %0h %0h %0h %0h", ahb.responses[1].data, ahb.responses[3].data,
                     ahb.responses[6].data, ahb.responses[7].data, ahb.responses[10].data,
                     ahb.responses[11].data));

    // errors, none of which may write
    ahb.expect_error(0, 12'h020);
    ahb.expect_error(1, 12'h020);
    ahb.expect_error(0, 12'hFFC);
    ahb.expect_error(1, 12'h7FC);
    ahb.expect_error(1, REG_RATIO, 3'b000);
    ahb.expect_error(0, REG_RATIO, 3'b001);
    ahb.expect_error(1, REG_RATIO, 3'b001);
    ahb.expect_error(1, REG_RATIO, 3'b011);
    ahb.expect_error(1, REG_RATIO + 12'h1);
    ahb.expect_error(1, REG_RATIO + 12'h2);
    ahb.expect_error(0, REG_RATIO + 12'h3);
    ahb.queue(1, REG_IRQ_EN + 12'h2, 32'hFFFF_FFFF, 3'b010, 1);
    ahb.queue(0, REG_ID);
    ahb.run();
    if (ahb.responses[1].data != ID_VALUE)
      fail("read right after an ERROR response");
    ahb.expect_read(REG_RATIO, 0);
    ahb.expect_read(REG_IRQ_EN, 0);

    // APPLY with no configuration is taken at once
    configure(CFGB, 1);
    ahb.expect_read(REG_CTRL, 1);
    ahb.wait_for(REG_STATUS, APPLY_PENDING | CFG_VALID, CFG_VALID, 50, "APPLY with no configuration");
    ahb.expect_read(REG_CTRL, 0);

    // stray pixels, now dropped, and the interrupt enables
    while (!f2.idle())
      @(posedge clk);
    expect_status(CFG_VALID | F2_FRAMING);
    expect_irq(0);
    ahb.write(REG_IRQ_EN, F2_FRAMING);
    expect_irq(1);
    ahb.write(REG_IRQ_EN, F1_FRAMING | FRAME_DONE | CORE_RESET);
    expect_irq(0);

    // test_mode alone bypasses only the reset synchronizer, so with rst_n
    // high the core stays out of reset and keeps its configuration.
    #(period_ns * 0.4);
    test_mode = 1;
    repeat (4)
      @(posedge hclk);
    expect_status(CFG_VALID | F2_FRAMING);
    expect_irq(0);
    test_mode = 0;

    // core reset alone
    #(period_ns * 0.61);
    rst_n = 0;
    no_configuration = 1;
    repeat (10)
      @(posedge clk);
    #(period_ns * 0.23);
    rst_n = 1;
    ahb.wait_for(REG_STATUS, STATUS_MASK, F2_FRAMING | CORE_RESET, 10, "STATUS after a core reset");
    expect_irq(1);
    ahb.expect_read(REG_RATIO, ratio_value(CFGB));
    ahb.expect_read(REG_RES_THRESH, threshold_value(CFGB));
    ahb.expect_read(REG_AMP_MIN, amp_min_value(CFGB));

    // W1C
    ahb.write(REG_STATUS, 0);
    expect_status(F2_FRAMING | CORE_RESET);
    ahb.write(REG_STATUS, CORE_RESET);
    expect_status(F2_FRAMING);
    expect_irq(0);
    ahb.write(REG_STATUS, F2_FRAMING);
    expect_status(0);

    // bus reset alone, with a read in its first cycle
    ahb.assert_reset();
    repeat (2)
      @(posedge hclk);
    ahb.queue(0, REG_RATIO);
    ahb.release_reset();
    if (ahb.responses[0].data != 0)
      fail("RATIO not at its reset value after the bus reset");

    // APPLY with no configuration again, and a second APPLY in the transfer
    // right after the first read of CTRL that shows it done. The uniform frame
    // then takes the second, on the RES_THRESH and AMP_MIN boundaries.
    configure(CFGC, 1);
    ahb.apply_when_clear(100, 1);
    expect_status(APPLY_PENDING | CFG_VALID);
    void'(send_frame(FLAT, CFGC, 0, 1, 4));
    wait_drained();

    // APPLY pending across a core reset: the core takes it at once after
    // release, and neither ready rises at the first five clk edges. The
    // reset cuts the uniform frame short.
    configure(CFGA, 0);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 0;
    no_configuration = 1;
    depth.flush();
    f2.cut(200);
    f1.cut(20);
    ahb.write(REG_CTRL, 1);
    expect_status(APPLY_PENDING, APPLY_PENDING | CFG_VALID);
    no_configuration = 0;
    #(period_ns * 0.19);
    rst_n = 1;
    ahb.wait_for(REG_STATUS, APPLY_PENDING | CFG_VALID, CFG_VALID, 20, "the APPLY pending across a core reset");

    // Bright scene with the setting taken across the reset. Many of its
    // failed pixels are bright, and their confidence must show no intensity.
    // Strip runs use only s43_cfga and s54_cfgb, which both frame sizes have.
    if (strip_rows == 0)
      void'(send_frame(BRIGHT, CFGA, 1, 1, 60));
    else
      void'(send_frame(S43, CFGA, 1, 1, strip_rows));
    wait_drained();
  endtask

  initial begin
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("rows=%d", strip_rows));
    $display("test %s, clk period %0.3f ns", test, period_ns);

    load_scenes();
    start_up();

    case (test)
      "workload": test_workload();
      "apply_across": test_apply_across();
      "gaps": test_gaps();
      "stalls": test_stalls();
      "framing": test_framing();
      "core_reset": test_core_reset();
      "ahb": test_ahb();
      "short_reset": test_short_reset();
      "events": test_events();
      default: fail($sformatf("unknown test %s", test));
    endcase

    finish_run();
  end

endmodule
