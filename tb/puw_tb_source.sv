// Pixel stream source: the sensor receiver (SECOND = 1) or the frame store (SECOND = 0)

module puw_tb_source #(
  parameter bit SECOND = 1
) (
  input  logic        clk,
  input  logic        ready,
  output logic        valid,
  output logic [11:0] phase,
  output logic [9:0]  amp,
  output logic        sof,
  output logic        eol,
  output logic        fid
);

  import puw_tb_pkg::*;

  stream_job_t jobs[$];
  stream_job_t job;
  bit active = 0;
  int index = 0;

  // pauses between pixels
  int pause_percent = 0;
  int pause_max = 1;
  int hold_cycles = 0;
  int idle_cycles = 0;

  // sof acceptance watchdog
  longint sof_limit = 0;
  longint sof_wait_max = 0;
  longint offered_at = 0;

  // progress, read by the test sequence
  int done_tag = -1;
  int current_tag = -1;
  int sof_accepted = 0;
  longint last_transfer = 0;

  initial begin
    valid = 0;
    phase = 0;
    amp = 0;
    sof = 0;
    eol = 0;
    fid = 0;
  end

  // job control
  function automatic void push(stream_job_t new_job);
    jobs.push_back(new_job);
  endfunction

  // End the current job after a few more pixels, as a source does that gives
  // up on a frame.
  function automatic void cut(int remaining);
    if (active)
      job.length = index - job.first + remaining;
  endfunction

  function automatic void pause(int cycles);
    hold_cycles = cycles;
  endfunction

  function automatic bit idle();
    return !active && jobs.size() == 0;
  endfunction

  function automatic int random_pause();
    if (pause_percent == 0)
      return 0;
    if (int'($urandom_range(99)) >= pause_percent)
      return 0;
    return int'($urandom_range(pause_max, 1));
  endfunction

  // pixel word
  task automatic present();
    logic [21:0] word;
    if (job.scene == JUNK)
      word = 22'($urandom);
    else
      word = input_word(job.scene, SECOND, index);
    phase <= word[21:10];
    amp <= word[9:0];
    sof <= (job.scene != JUNK && index == 0) || index == job.extra_sof;
    eol <= ((index % WIDTH) == WIDTH - 1) != (index == job.bad_eol);
    fid <= job.fid;
    valid <= 1;
    offered_at = cycle + 1;
    if (SECOND && job.tag >= 0)
      offer_cycle[job.tag % 4][index] = cycle + 1;
  endtask

  always @(posedge clk) begin
    if (valid && ready) begin
      if (sof) begin
        sof_accepted++;
        if (cycle - offered_at > sof_wait_max)
          sof_wait_max = cycle - offered_at;
      end
      index++;
      last_transfer = cycle;
      valid <= 0;
      idle_cycles = random_pause();
      if (index == job.first + job.length) begin
        active = 0;
        if (job.tag >= 0)
          done_tag = job.tag;
      end
    end
    else if (valid && sof && sof_limit > 0 && cycle - offered_at > sof_limit) begin
      fail($sformatf("%s sof pixel offered at cycle %0d not accepted", SECOND ? "f2" : "f1", offered_at));
      offered_at = cycle;
    end

    if (!valid || ready) begin
      if (!active && jobs.size() > 0) begin
        job = jobs.pop_front();
        active = 1;
        index = job.first;
        current_tag = job.tag;
        idle_cycles = job.gap - 1;
      end

      if (hold_cycles > 0)
        hold_cycles--;
      else if (idle_cycles > 0)
        idle_cycles--;
      else if (active)
        present();
    end
  end

endmodule
