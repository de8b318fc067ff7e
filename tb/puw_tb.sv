// Top-level testbench of puw; +test=NAME selects the run

module puw_tb;

  import puw_tb_pkg::*;

  localparam real HCLK_PERIOD_NS = 16.667;
  localparam longint CYCLE_LIMIT = 1_500_000;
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

  puw dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .f2_valid    (f2_valid),
    .f2_ready    (f2_ready),
    .f2_phase    (f2_phase),
    .f2_amp      (f2_amp),
    .f2_sof      (f2_sof),
    .f2_eol      (f2_eol),
    .f2_fid      (f2_fid),
    .f1_valid    (f1_valid),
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

  always @(posedge clk) begin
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
    end
    f2_ready_before = rst_n && f2_ready;
    depth_held = rst_n && depth_valid && !depth_ready;
    depth_word_held = {depth_dist, depth_conf, depth_sof, depth_eol};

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

    configure(CFGA, 1);
    wait_configured();
    f2.sof_limit = 2 * WIDTH;
    first = send_frame(S43, CFGA, 0, 1);
    void'(send_frame(S54, CFGB, 1, 1));

    wait_input(first, 50 * WIDTH);
    configure(CFGB, 1);
    expect_status(APPLY_PENDING | CFG_VALID, APPLY_PENDING | CFG_VALID);
    wait_input(first, 235 * WIDTH);
    expect_status(APPLY_PENDING | CFG_VALID, APPLY_PENDING | CFG_VALID);

    wait_drained();
    repeat (20)
      @(posedge hclk);
    ahb.expect_read(REG_FRAME_COUNT, 2);
    expect_status(CFG_VALID | FRAME_DONE);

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

    configure(CFGA, 1);
    wait_configured();
    f2.sof_limit = 2 * WIDTH;
    first = send_frame(S43, CFGA, 0, 1);
    second = send_frame(S54, CFGB, 1, 20_000);
    void'(send_frame(S54, CFGB, 0, 1, 24));

    // The holding set takes the AMP_MIN write right ahead of the APPLY. The
    // writes and the second APPLY that follow while it is pending, and the
    // writes just after the frame start, must not reach the second frame.
    wait_input(first, PIXELS);
    while (cycle < f2.last_transfer + 20_000 - 100)
      @(posedge clk);
    configure(CFGB, 1);
    configure(CFGA, 0);
    ahb.write(REG_CTRL, 1);
    ahb.expect_read(REG_CTRL, 1);
    expect_status(APPLY_PENDING | CFG_VALID, APPLY_PENDING | CFG_VALID);
    if (f2.sof_accepted != 1)
      fail("second frame started before the pending writes");

    while (f2.sof_accepted < 2)
      @(posedge clk);
    ahb.write(REG_RES_THRESH, 32'h1_FFFF);
    ahb.write(REG_AMP_MIN, 32'hFF);
    ahb.wait_for(REG_STATUS, APPLY_PENDING, 0, 50, "APPLY at the second frame start");
    ahb.expect_read(REG_CTRL, 0);
    ahb.expect_read(REG_RATIO, 0);
    ahb.expect_read(REG_RES_THRESH, 32'h1_FFFF);
    ahb.expect_read(REG_AMP_MIN, 32'hFF);

    // A request still pending at the bus reset is dropped with the registers.
    wait_input(second, 120 * WIDTH);
    ahb.expect_read(REG_FRAME_COUNT, 1);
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

    while (depth.frames_done < 2)
      @(posedge clk);
    repeat (20)
      @(posedge hclk);
    ahb.expect_read(REG_FRAME_COUNT, 1);
    wait_drained();
  endtask

  // Frames after gaps of 4 and 1,000 cycles, both inside the previous tail
  task automatic test_gaps();
    configure(CFGA, 1);
    wait_configured();
    f2.sof_limit = 2 * WIDTH;
    void'(send_frame(S43, CFGA, 0, 1));
    void'(send_frame(S54, CFGA, 1, 4));
    void'(send_frame(S43, CFGA, 0, 1_000, 24));
    wait_drained();
    ahb.expect_read(REG_FRAME_COUNT, 2);
  endtask

  // Random and long stalls on all three streams
  task automatic test_stalls();
    int first;

    configure(CFGA, 1);
    wait_configured();
    depth.check_latency = 0;
    f2.pause_percent = 1;
    f2.pause_max = 60;
    f1.pause_percent = 15;
    f1.pause_max = 8;
    depth.stall_percent = 20;
    depth.stall_max = 12;
    first = send_frame(S43, CFGA, 0, 1);
    void'(send_frame(S54, CFGA, 1, 1, 32));

    wait_input(first, 60 * WIDTH + 200);
    f2.pause(1_000);
    wait_input(first, 100 * WIDTH);
    f1.pause(1_500);
    while (!depth.reached(0, 150 * WIDTH))
      @(posedge clk);
    depth.stall(3_000);
    wait_input(first, PIXELS);
    depth.stall(2_000);
    wait_drained();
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

  // Assert rst_n alone, between clk edges, in a cycle in which f2_ready is
  // high, and see the outputs fall at once.
  task automatic core_reset_now();
    do begin
      @(posedge clk);
      #(period_ns * 0.37);
    end while (!f2_ready);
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

  // Core reset alone, first while two frames are in flight and then in a
  // frame that follows a finished one
  task automatic test_core_reset();
    int second;
    int third;
    int fourth;

    configure(CFGA, 1);
    wait_configured();
    f2.sof_limit = 2 * WIDTH;
    ahb.write(REG_IRQ_EN, CORE_RESET);
    void'(send_frame(S43, CFGA, 0, 1));
    second = send_frame(S54, CFGA, 1, 1);

    // The first frame's tail is still in flight and never finishes.
    wait_input(second, 2 * WIDTH);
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

    // A second reset after a finished frame must not count as one.
    fourth = send_frame(S43, CFGB, 1, 1);
    wait_input(fourth, 100 * WIDTH + 123);
    core_reset_now();
    void'(send_frame(S54, CFGA, 0, 1, 40));
    repeat (10)
      @(posedge hclk);
    core_release(REG_STATUS, 0, 0);
    if ((ahb.responses[0].data & STATUS_MASK) != (FRAME_DONE | CORE_RESET))
      fail($sformatf("STATUS 0x%02h in the first cycle after the second core reset", ahb.responses[0].data));
    ahb.expect_read(REG_FRAME_COUNT, 1);
    configure(CFGA, 1);
    wait_drained();
    ahb.expect_read(REG_FRAME_COUNT, 1);
  endtask

  // Register file: reset values, every RW register, W1C, IRQ_EN, errors and
  // back-to-back transfers, then one uniform frame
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
    // release, and neither ready rises at the first five clk edges
    #(period_ns * 0.37);
    rst_n = 0;
    no_configuration = 1;
    ahb.write(REG_CTRL, 1);
    expect_status(APPLY_PENDING, APPLY_PENDING | CFG_VALID);
    no_configuration = 0;
    #(period_ns * 0.19);
    rst_n = 1;
    ahb.wait_for(REG_STATUS, APPLY_PENDING | CFG_VALID, CFG_VALID, 20, "the APPLY pending across a core reset");
  endtask

  initial begin
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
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
      default: fail($sformatf("unknown test %s", test));
    endcase

    finish_run();
  end

endmodule
