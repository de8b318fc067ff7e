// Shared data, register map and error reporting of the testbench

package puw_tb_pkg;

  // Frame size and case files of the level: puw_vga with PUW_VGA defined,
  // else puw. The derivative's runs use only the scenes under their own
  // ratio, so the other cases are not written at its size.
`ifdef PUW_VGA
  localparam int WIDTH = 640;
  localparam int HEIGHT = 480;
  localparam string CASE_PREFIX = "vga_";
  localparam bit ALL_CASES = 0;
`else
  localparam int WIDTH = 320;
  localparam int HEIGHT = 240;
  localparam string CASE_PREFIX = "";
  localparam bit ALL_CASES = 1;
`endif

  localparam int PIXELS = WIDTH * HEIGHT;
  localparam int LATENCY_LIMIT = 7 * 2 * WIDTH + 32;
  localparam int INTERVAL_LIMIT_X1000 = 2000;
  localparam int ERROR_LIMIT = 20;

  // scenes and configurations
  localparam int S43 = 0;
  localparam int S54 = 1;
  localparam int FLAT = 2;
  localparam int BRIGHT = 3;
  localparam int JUNK = -1;
  localparam int CFGA = 0;
  localparam int CFGB = 1;
  localparam int CFGC = 2;

  // Uniform scene: the same word on every pixel of each stream
  localparam logic [11:0] FLAT_PHASE_FIRST = 12'd0;
  localparam logic [11:0] FLAT_PHASE_SECOND = 12'd4092;
  localparam logic [9:0] FLAT_AMP = 10'h2A8;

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
  logic [31:0] bright_f1 [PIXELS];
  logic [31:0] bright_f2 [PIXELS];
  logic [31:0] s43_cfga [PIXELS];
  logic [31:0] s43_cfgb [PIXELS];
  logic [31:0] s54_cfga [PIXELS];
  logic [31:0] s54_cfgb [PIXELS];
  logic [31:0] bright_cfga [PIXELS];

  localparam string SCENE_DIR = "tests/cases";
  localparam string EXPECTED_DIR = "tests/cases";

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
    if (scene == FLAT)
      return {second ? FLAT_PHASE_SECOND : FLAT_PHASE_FIRST, FLAT_AMP};
    if (scene == S43)
      return second ? s43_f2[index][21:0] : s43_f1[index][21:0];
    if (scene == BRIGHT)
      return second ? bright_f2[index][21:0] : bright_f1[index][21:0];
    return second ? s54_f2[index][21:0] : s54_f1[index][21:0];
  endfunction

  function automatic logic [23:0] expected_word(int scene, int config_set, int index);
    if (scene == FLAT)
      return flat_word(config_set);
    if (scene == S43)
      return config_set == CFGA ? s43_cfga[index][23:0] : s43_cfgb[index][23:0];
    if (scene == BRIGHT)
      return bright_cfga[index][23:0];
    return config_set == CFGA ? s54_cfga[index][23:0] : s54_cfgb[index][23:0];
  endfunction

  function automatic string scene_name(int scene, int config_set);
    string names [4] = '{"s43", "s54", "flat", "bright"};
    string settings [3] = '{"cfga", "cfgb", "cfgc"};
    return $sformatf("%s_%s", names[scene], settings[config_set]);
  endfunction

  // register values of each setting
  function automatic logic [31:0] ratio_value(int config_set);
    return config_set == CFGB ? 32'd1 : 32'd0;
  endfunction

  function automatic logic [31:0] threshold_value(int config_set);
    logic [31:0] values [3] = '{32'd256, 32'd200, 32'd4080};
    return values[config_set];
  endfunction

  function automatic logic [31:0] amp_min_value(int config_set);
    logic [31:0] values [3] = '{32'd16, 32'd24, 32'd170};
    return values[config_set];
  endfunction

  // Depth word of the uniform scene. Every try reads the same two phases, so
  // a retry never wins, and every neighbour votes for A.
  function automatic logic [23:0] flat_word(int config_set);
    int first_multiple;
    int second_multiple;
    int intensity;
    longint residual;
    longint best_residual;
    longint best_distance;
    bit passed;
    logic [4:0] level;

    first_multiple = ratio_value(config_set) ? 5 : 4;
    second_multiple = ratio_value(config_set) ? 4 : 3;
    best_residual = -1;
    best_distance = 0;
    for (int n1 = 0; n1 < first_multiple; n1++)
      for (int n2 = 0; n2 < second_multiple; n2++) begin
        longint a1;
        longint a2;
        a1 = 4096 * n1 + FLAT_PHASE_FIRST;
        a2 = 4096 * n2 + FLAT_PHASE_SECOND;
        residual = second_multiple * a1 - first_multiple * a2;
        if (residual < 0)
          residual = -residual;
        if (best_residual < 0 || residual < best_residual) begin
          best_residual = residual;
          best_distance = (second_multiple * a1 + first_multiple * a2) >> 2;
        end
      end

    passed = best_residual <= longint'(threshold_value(config_set));
    intensity = int'(FLAT_AMP >> 2);
    level = (!passed || intensity < int'(amp_min_value(config_set))) ? 5'd0 : 5'(intensity >> 3);
    return {16'(best_distance), passed, 2'b00, level};
  endfunction

  task automatic load_scenes();
    for (int i = 0; i < PIXELS; i++) begin
      s43_f1[i] = '1;
      s43_f2[i] = '1;
      s54_f1[i] = '1;
      s54_f2[i] = '1;
      bright_f1[i] = '1;
      bright_f2[i] = '1;
      s43_cfga[i] = '1;
      s43_cfgb[i] = '1;
      s54_cfga[i] = '1;
      s54_cfgb[i] = '1;
      bright_cfga[i] = '1;
    end

    $readmemh({SCENE_DIR, "/", CASE_PREFIX, "s43_f1.hex"}, s43_f1);
    $readmemh({SCENE_DIR, "/", CASE_PREFIX, "s43_f2.hex"}, s43_f2);
    $readmemh({SCENE_DIR, "/", CASE_PREFIX, "s54_f1.hex"}, s54_f1);
    $readmemh({SCENE_DIR, "/", CASE_PREFIX, "s54_f2.hex"}, s54_f2);
    $readmemh({EXPECTED_DIR, "/", CASE_PREFIX, "s43_cfga.hex"}, s43_cfga);
    $readmemh({EXPECTED_DIR, "/", CASE_PREFIX, "s54_cfgb.hex"}, s54_cfgb);
    if (ALL_CASES) begin
      $readmemh({SCENE_DIR, "/bright_f1.hex"}, bright_f1);
      $readmemh({SCENE_DIR, "/bright_f2.hex"}, bright_f2);
      $readmemh({EXPECTED_DIR, "/s43_cfgb.hex"}, s43_cfgb);
      $readmemh({EXPECTED_DIR, "/s54_cfga.hex"}, s54_cfga);
      $readmemh({EXPECTED_DIR, "/bright_cfga.hex"}, bright_cfga);
    end

    for (int i = 0; i < PIXELS; i += PIXELS - 1) begin
      if (s43_f1[i] == '1 || s43_f2[i] == '1 || s54_f1[i] == '1 || s54_f2[i] == '1 ||
          ALL_CASES && (bright_f1[i] == '1 || bright_f2[i] == '1))
        fail({"scene inputs missing or short in ", SCENE_DIR});
      if (s43_cfga[i] == '1 || s54_cfgb[i] == '1 ||
          ALL_CASES && (s43_cfgb[i] == '1 || s54_cfga[i] == '1 || bright_cfga[i] == '1))
        fail({"expected outputs missing or short in ", EXPECTED_DIR});
    end
  endtask

endpackage
