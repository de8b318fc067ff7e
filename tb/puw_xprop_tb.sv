// Four-state run: no control output unknown once both resets have been applied

module puw_xprop_tb;

  import puw_tb_pkg::*;

  logic        clk = 0;
  logic        hclk = 0;
  logic        rst_n = 1;
  logic        hresetn = 1;

  logic        f2_valid = 0;
  logic        f2_ready;
  logic [11:0] f2_phase = 0;
  logic [9:0]  f2_amp = 0;
  logic        f2_sof = 0;
  logic        f2_eol = 0;
  logic        f1_valid = 0;
  logic        f1_ready;
  logic [11:0] f1_phase = 0;
  logic [9:0]  f1_amp = 0;
  logic        f1_sof = 0;
  logic        f1_eol = 0;

  logic        hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic        depth_valid;
  logic [15:0] depth_dist;
  logic [7:0]  depth_conf;
  logic        depth_sof;
  logic        depth_eol;
  logic [7:0]  scan_out;

  // Clocks, unrelated in phase
  always #4.1665 clk = ~clk;
  initial begin
    #3.1;
    forever #8.3335 hclk = ~hclk;
  end

`ifdef PUW_VGA
  puw_vga dut (
`else
  puw dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .f2_valid    (f2_valid),
    .f2_ready    (f2_ready),
    .f2_phase    (f2_phase),
    .f2_amp      (f2_amp),
    .f2_sof      (f2_sof),
    .f2_eol      (f2_eol),
    .f2_fid      (1'b0),
    .f1_valid    (f1_valid),
    .f1_ready    (f1_ready),
    .f1_phase    (f1_phase),
    .f1_amp      (f1_amp),
    .f1_sof      (f1_sof),
    .f1_eol      (f1_eol),
    .f1_fid      (1'b0),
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
    .depth_ready (1'b1),
    .depth_dist  (depth_dist),
    .depth_conf  (depth_conf),
    .depth_sof   (depth_sof),
    .depth_eol   (depth_eol),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // Control outputs
  int failures = 0;
  bit checking = 0;

  function automatic int unknown_controls();
    return int'($isunknown(f2_ready)) + int'($isunknown(f1_ready)) + int'($isunknown(depth_valid))
         + int'($isunknown(depth_sof)) + int'($isunknown(depth_eol)) + int'($isunknown(hreadyout))
         + int'($isunknown(hresp)) + int'($isunknown(irq));
  endfunction

  function automatic void check_controls(string clock_name);
    if (!checking || unknown_controls() == 0) begin
      return;
    end
    failures++;
    if (failures <= 10) begin
      $error("unknown control output at %s edge, %0t: f2_ready %b f1_ready %b depth_valid %b depth_sof %b depth_eol %b hreadyout %b hresp %b irq %b",
             clock_name, $time, f2_ready, f1_ready, depth_valid, depth_sof, depth_eol, hreadyout, hresp, irq);
    end
  endfunction

  always @(posedge clk) check_controls("clk");
  always @(posedge hclk) check_controls("hclk");

  // Pixel streams, both valid whenever traffic runs
  bit traffic = 0;
  int f2_count = 0;
  int f1_count = 0;
  int depth_count = 0;

  always @(posedge clk) begin
    if (f2_valid && f2_ready === 1'b1) begin
      f2_count++;
      f2_phase <= 12'($urandom);
      f2_amp <= 10'($urandom);
      f2_sof <= 1'b0;
      f2_eol <= (f2_count % WIDTH) == WIDTH - 1;
    end
    if (f1_valid && f1_ready === 1'b1) begin
      f1_count++;
      f1_phase <= 12'($urandom);
      f1_amp <= 10'($urandom);
      f1_sof <= 1'b0;
      f1_eol <= (f1_count % WIDTH) == WIDTH - 1;
    end
    if (depth_valid === 1'b1) begin
      depth_count++;
    end
    f2_valid <= traffic;
    f1_valid <= traffic;
  end

  // Single AHB-Lite transfers
  task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    @(posedge hclk);
    #1;
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    read_data = hrdata;
    if (hresp !== 1'b0) begin
      failures++;
      $error("ERROR response at 0x%03h", address);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus(1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bus(0, address, 0, data);
  endtask

  // enough traffic for depth words to come out
  int cycles = 6000 * WIDTH / 320;
  logic [31:0] value;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // Unknown start, then both resets ahead of the first clock edge
    #0.5;
    if (unknown_controls() == 0) begin
      failures++;
      $error("every control output is known before reset, so the run did not start unknown");
    end
    rst_n = 0;
    hresetn = 0;
    #0.1;
    checking = 1;
    repeat (4) @(posedge hclk);
    #2;
    rst_n = 1;
    @(posedge hclk);
    #1;
    hresetn = 1;

    // Configuration and apply
    read_register(REG_ID, value);
    if (value !== ID_VALUE) begin
      failures++;
      $error("ID reads %h", value);
    end
    write_register(REG_RATIO, 0);
    write_register(REG_RES_THRESH, 256);
    write_register(REG_AMP_MIN, 16);
    write_register(REG_CTRL, 1);

    // Both streams from pixel (0, 0), with a register read in the traffic
    @(posedge clk);
    f2_sof <= 1'b1;
    f1_sof <= 1'b1;
    traffic = 1;
    repeat (cycles / 2) @(posedge clk);
    read_register(REG_STATUS, value);
    $display("STATUS reads %h", value);
    repeat (cycles / 2) @(posedge clk);

    if (f2_count == 0 || f1_count == 0) begin
      failures++;
      $error("no pixel was taken on one of the streams");
    end
    $display("%0d clk cycles of traffic: %0d second-frequency and %0d first-frequency pixels taken, %0d depth words",
             cycles, f2_count, f1_count, depth_count);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d faults", failures);
    end
    $finish;
  end

endmodule
