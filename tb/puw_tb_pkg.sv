// Shared data, register map and error reporting of the testbench

package puw_tb_pkg;

  localparam int WIDTH = 320;
  localparam int HEIGHT = 240;
  localparam int PIXELS = WIDTH * HEIGHT;
  localparam int LATENCY_LIMIT = 7 * 2 * WIDTH + 32;
  localparam int INTERVAL_LIMIT_X1000 = 2000;
  localparam int ERROR_LIMIT = 20;

  // scenes and configurations
  localparam int S43 = 0;
  localparam int S54 = 1;
  localparam int JUNK = -1;
  localparam int CFGA = 0;
  localparam int CFGB = 1;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_EN = 12'h00C;
  localparam logic [11:0] REG_RATIO = 12'h010;
  localparam logic [11:0] REG_RES_THRESH = 12'h014;
  localparam logic [11:0] REG_AMP_MIN = 12'h018;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h5055_5701;

  // STATUS bits
  localparam logic [31:0] APPLY_PENDING = 32'h01;
  localparam logic [31:0] CFG_VALID = 32'h02;
  localparam logic [31:0] F2_FRAMING = 32'h04;
  localparam logic [31:0] F1_FRAMING = 32'h08;
  localparam logic [31:0] FRAME_DONE = 32'h10;
  localparam logic [31:0] CORE_RESET = 32'h20;
  localparam logic [31:0] STATUS_MASK = 32'h3F;

  // One frame, or a run of stray pixels, offered on a pixel stream. The gap
  // counts clk cycles from the previous job's last transfer to this job's
  // first offer (1 offers in the very next cycle), and the tag ties a frame's
  // offers to its depth pixels (-1 for pixels that give no output).
  typedef struct {
    int scene;
    bit fid;
    int gap;
    int first;
    int length;
    int bad_eol;
    int extra_sof;
    int tag;
  } stream_job_t;

  function automatic stream_job_t frame_job(int scene, bit fid, int gap, int tag);
    stream_job_t job;
    job.scene = scene;
    job.fid = fid;
    job.gap = gap;
    job.first = 0;
    job.length = PIXELS;
    job.bad_eol = -1;
    job.extra_sof = -1;
    job.tag = tag;
    return job;
  endfunction

  // Pixels with no sof and random data, numbered from 1
  function automatic stream_job_t junk_job(int count, int gap);
    stream_job_t job;
    job = frame_job(JUNK, 0, gap, -1);
    job.first = 1;
    job.length = count;
    return job;
  endfunction

  // Scene inputs and expected outputs. Words are kept in 32 bits so that a
  // location that no file line reached keeps the all-ones fill and is caught.
  logic [31:0] s43_f1 [PIXELS];
  logic [31:0] s43_f2 [PIXELS];
  logic [31:0] s54_f1 [PIXELS];
  logic [31:0] s54_f2 [PIXELS];
  logic [31:0] s43_cfga [PIXELS];
  logic [31:0] s43_cfgb [PIXELS];
  logic [31:0] s54_cfga [PIXELS];
  logic [31:0] s54_cfgb [PIXELS];

  // clk edges since time zero, and the edge at which each pixel was first offered
  longint cycle = 0;
  longint offer_cycle [4][PIXELS];

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [21:0] input_word(int scene, bit second, int index);
    if (scene == S43)
      return second ? s43_f2[index][21:0] : s43_f1[index][21:0];
    return second ? s54_f2[index][21:0] : s54_f1[index][21:0];
  endfunction

  function automatic logic [23:0] expected_word(int scene, int config_set, int index);
    if (scene == S43)
      return config_set == CFGA ? s43_cfga[index][23:0] : s43_cfgb[index][23:0];
    return config_set == CFGA ? s54_cfga[index][23:0] : s54_cfgb[index][23:0];
  endfunction

  function automatic string scene_name(int scene, int config_set);
    return $sformatf("%s_%s", scene == S43 ? "s43" : "s54", config_set == CFGA ? "cfga" : "cfgb");
  endfunction

  // register values of each setting
  function automatic logic [31:0] ratio_value(int config_set);
    return config_set == CFGA ? 32'd0 : 32'd1;
  endfunction

  function automatic logic [31:0] threshold_value(int config_set);
    return config_set == CFGA ? 32'd256 : 32'd200;
  endfunction

  function automatic logic [31:0] amp_min_value(int config_set);
    return config_set == CFGA ? 32'd16 : 32'd24;
  endfunction

  task automatic load_scenes();
    for (int i = 0; i < PIXELS; i++) begin
      s43_f1[i] = '1;
      s43_f2[i] = '1;
      s54_f1[i] = '1;
      s54_f2[i] = '1;
      s43_cfga[i] = '1;
      s43_cfgb[i] = '1;
      s54_cfga[i] = '1;
      s54_cfgb[i] = '1;
    end

    $readmemh("tests/cases/s43_f1.hex", s43_f1);
    $readmemh("tests/cases/s43_f2.hex", s43_f2);
    $readmemh("tests/cases/s54_f1.hex", s54_f1);
    $readmemh("tests/cases/s54_f2.hex", s54_f2);
    $readmemh("tests/cases/s43_cfga.hex", s43_cfga);
    $readmemh("tests/cases/s43_cfgb.hex", s43_cfgb);
    $readmemh("tests/cases/s54_cfga.hex", s54_cfga);
    $readmemh("tests/cases/s54_cfgb.hex", s54_cfgb);

    for (int i = 0; i < PIXELS; i += PIXELS - 1) begin
      if (s43_f1[i] == '1 || s43_f2[i] == '1 || s54_f1[i] == '1 || s54_f2[i] == '1)
        fail("scene inputs missing or short in tests/cases");
      if (s43_cfga[i] == '1 || s43_cfgb[i] == '1 || s54_cfga[i] == '1 || s54_cfgb[i] == '1)
        fail("expected outputs missing or short in tests/cases");
    end
  endtask

endpackage
