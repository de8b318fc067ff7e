// The derivative at 640x480: the unwrapper with ten 1024-word macros

module puw_vga #(
  parameter int SEARCH_X = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        f2_valid,
  output logic        f2_ready,
  input  logic [11:0] f2_phase,
  input  logic [9:0]  f2_amp,
  input  logic        f2_sof,
  input  logic        f2_eol,
  input  logic        f2_fid,

  input  logic        f1_valid,
  output logic        f1_ready,
  input  logic [11:0] f1_phase,
  input  logic [9:0]  f1_amp,
  input  logic        f1_sof,
  input  logic        f1_eol,
  input  logic        f1_fid,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  output logic        depth_valid,
  input  logic        depth_ready,
  output logic [15:0] depth_dist,
  output logic [7:0]  depth_conf,
  output logic        depth_sof,
  output logic        depth_eol,

  input  logic        test_mode,
  // Test enable of every clock gate
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  puw #(
    .SEARCH_X     (SEARCH_X),
    .FRAME_WIDTH  (640),
    .FRAME_HEIGHT (480)
  ) u_puw (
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
    .hready      (hready),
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

endmodule
