// Depth stream sink and scoreboard: the point-cloud filter's side

module puw_tb_sink (
  input  logic        clk,
  input  logic        valid,
  output logic        ready,
  input  logic [15:0] distance,
  input  logic [7:0]  confidence,
  input  logic        sof,
  input  logic        eol
);

  import puw_tb_pkg::*;

  typedef struct {
    int scene;
    int config_set;
    int tag;
    int rows;
  } frame_t;

  frame_t frames[$];
  int index = 0;
  int frames_done = 0;
  longint last_word_cycle = 0;

  // back-pressure
  int stall_percent = 0;
  int stall_max = 1;
  int stall_cycles = 0;

  // latency and the steady-state strip of the first frame
  bit check_latency = 1;
  longint latency_max = 0;
  int strip_first_row = 96;
  int strip_rows = 48;
  longint strip_start = 0;
  longint strip_end = 0;
  realtime strip_start_time = 0;
  realtime strip_end_time = 0;

  // confidence flags seen
  int pixels = 0;
  int passed = 0;
  int retried = 0;
  int retried_passed = 0;
  int failed = 0;
  int picked_b = 0;

  initial
    ready = 1;

  function automatic void expect_frame(int scene, int config_set, int tag, int rows = HEIGHT);
    frame_t frame;
    frame.scene = scene;
    frame.config_set = config_set;
    frame.tag = tag;
    frame.rows = rows;
    frames.push_back(frame);
  endfunction

  // Forget the frames in flight, as a core reset does.
  function automatic void flush();
    frames.delete();
    index = 0;
  endfunction

  function automatic void stall(int cycles);
    stall_cycles = cycles;
  endfunction

  // Nothing is expected, or the last frame is past its checked rows.
  function automatic bit idle();
    return frames.size() == 0 || (frames.size() == 1 && index >= frames[0].rows * WIDTH);
  endfunction

  function automatic bit reached(int frame_number, int pixel);
    return frames_done > frame_number || (frames_done == frame_number && index >= pixel);
  endfunction

  function automatic void count_flags();
    pixels++;
    if (confidence[7])
      passed++;
    else
      failed++;
    if (confidence[6])
      retried++;
    if (confidence[6] && confidence[7])
      retried_passed++;
    if (confidence[5])
      picked_b++;
  endfunction

  task automatic check_pixel();
    frame_t frame;
    logic [23:0] expected;
    longint latency;
    int row;
    int column;

    frame = frames[0];
    row = index / WIDTH;
    column = index % WIDTH;
    expected = expected_word(frame.scene, frame.config_set, index);

    // Rows past a frame's checked rows only end the frame.
    if (row < frame.rows) begin
      if ({distance, confidence} != expected || sof != (index == 0) || eol != (column == WIDTH - 1))
        fail($sformatf("%s frame %0d pixel (%0d,%0d): dist %0d conf %02h sof %0b eol %0b, expected dist %0d conf %02h",
                       scene_name(frame.scene, frame.config_set), frames_done, row, column,
                       distance, confidence, sof, eol, expected[23:8], expected[7:0]));

      latency = cycle - offer_cycle[frame.tag % 4][index];
      if (latency > latency_max)
        latency_max = latency;
      if (check_latency && latency > longint'(LATENCY_LIMIT))
        fail($sformatf("frame %0d pixel (%0d,%0d) left %0d cycles after its offer", frames_done, row, column, latency));

      count_flags();
    end

    if (frames_done == 0 && index == strip_first_row * WIDTH) begin
      strip_start = cycle;
      strip_start_time = $realtime;
    end
    if (frames_done == 0 && index == (strip_first_row + strip_rows) * WIDTH - 1) begin
      strip_end = cycle;
      strip_end_time = $realtime;
    end

    index++;
    if (index == PIXELS) begin
      last_word_cycle = cycle;
      void'(frames.pop_front());
      frames_done++;
      index = 0;
    end
  endtask

  always @(posedge clk) begin
    if (valid && ready) begin
      if (frames.size() == 0)
        fail($sformatf("depth pixel dist %0d conf %02h sof %0b with no frame expected", distance, confidence, sof));
      else
        check_pixel();
    end

    if (stall_cycles > 0) begin
      stall_cycles--;
      ready <= 0;
    end
    else if (stall_percent > 0 && int'($urandom_range(99)) < stall_percent) begin
      stall_cycles = int'($urandom_range(stall_max - 1, 0));
      ready <= 0;
    end
    else
      ready <= 1;
  end

  function automatic int interval_x1000();
    longint pixels_in_strip;
    pixels_in_strip = longint'(strip_rows) * WIDTH;
    return int'((1000 * (strip_end - strip_start) + pixels_in_strip - 2) / (pixels_in_strip - 1));
  endfunction

  function automatic void report();
    $display("pixels %0d: passed %0d, failed %0d, retried %0d (of which passed %0d), pickB %0d",
             pixels, passed, failed, retried, retried_passed, picked_b);
    if (check_latency)
      $display("FIGURE latency_max_cycles %0d", latency_max);
    else
      $display("latency max %0d cycles, not bounded in this run", latency_max);
  endfunction

endmodule
