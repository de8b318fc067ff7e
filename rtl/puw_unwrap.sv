// Unwrapper: every wrap-count pair of a pixel, the retry and the two best distances
//
// A first-try sample waits in a delay line until 2R+1 slots after its window read. The residuals of all
// pairs are then registered in the first cycle of a slot and tested against the threshold in the second,
// and when none passes, the retry read at the runner-up vector leaves for the window store in that same
// cycle. The best and second pair of each try and the choice between the tries follow in four more slots.

module puw_unwrap #(
  parameter  int SEARCH_X = 4,
  parameter  int FRAME_WIDTH = 320,
  parameter  int FRAME_HEIGHT = 240,
  localparam int PIXEL_BITS = puw_pkg::pixel_bits(FRAME_WIDTH, FRAME_HEIGHT)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  slot_go,
  input  logic                  slot_b,
  input  logic [1:0]            bank_ratio,
  input  logic [16:0]           bank_thresh0,
  input  logic [16:0]           bank_thresh1,

  input  logic                  try_valid,
  input  logic                  try_tag,
  input  logic [PIXEL_BITS-1:0] try_row,
  input  logic [PIXEL_BITS-1:0] try_col,
  input  logic [11:0]           try_p1,
  input  logic [11:0]           try_p2,
  input  logic [7:0]            try_intensity,
  input  logic [PIXEL_BITS-1:0] try_retry_addr,
  input  logic [3:0]            try_retry_slot,
  input  logic [179:0]          retry_word,

  output logic                  retry_en,
  output logic [PIXEL_BITS-1:0] retry_addr,
  output logic [3:0]            retry_slot,

  output logic                  cand_valid,
  output logic                  cand_tag,
  output logic [PIXEL_BITS-1:0] cand_row,
  output logic [PIXEL_BITS-1:0] cand_col,
  output logic [15:0]           cand_a,
  output logic [15:0]           cand_b,
  output logic                  cand_passed,
  output logic                  cand_retried,
  output logic [7:0]            cand_intensity
);

  localparam int PAIRS = 20;
  localparam int PAIRS_43 = 12;
  localparam int DELAY_SLOTS = puw_pkg::retry_slots(SEARCH_X);
  localparam int RAW_STAGES = DELAY_SLOTS - 3;

  // Pair constants
  function automatic int multiple_first(input int ratio);
    return (ratio != 0) ? 5 : 4;
  endfunction

  function automatic int multiple_second(input int ratio);
    return (ratio != 0) ? 4 : 3;
  endfunction

  function automatic int pair_count(input int ratio);
    return multiple_first(ratio) * multiple_second(ratio);
  endfunction

  // Pair j = n1 * N + n2 adds 4096 (N n1 - M n2) to N p1 - M p2
  function automatic int residual_offset(input int ratio, input int pair);
    int m;
    int n;
    m = multiple_first(ratio);
    n = multiple_second(ratio);
    return n * (pair / n) - m * (pair % n);
  endfunction

  // and 1024 (N n1 + M n2) to (N p1 + M p2) >> 2
  function automatic int distance_offset(input int ratio, input int pair);
    int m;
    int n;
    m = multiple_first(ratio);
    n = multiple_second(ratio);
    return n * (pair / n) + m * (pair % n);
  endfunction

  // Best and second pair where N p1 - M p2 = 4096 h + low
  function automatic logic [9:0] ranked_pairs(input int ratio, input int h, input int low);
    int best;
    int second;
    int best_residual;
    int second_residual;
    int residual;
    best = -1;
    second = -1;
    best_residual = 0;
    second_residual = 0;
    for (int j = 0; j < pair_count(ratio); j++) begin
      residual = 4096 * (h + residual_offset(ratio, j)) + low;
      if (residual < 0) begin
        residual = -residual;
      end
      if (best < 0 || residual < best_residual) begin
        second = best;
        second_residual = best_residual;
        best = j;
        best_residual = residual;
      end else if (second < 0 || residual < second_residual) begin
        second = j;
        second_residual = residual;
      end
    end
    return {5'(second), 5'(best)};
  endfunction

  function automatic int example_low(input int low_class);
    case (low_class)
      0: return 0;
      1: return 1;
      2: return 2048;
      default: return 2049;
    endcase
  endfunction

  // Table entry: offsets of the best two pairs
  function automatic logic [17:0] ranked_offsets(input int ratio, input int h, input int low);
    logic [9:0] pairs;
    pairs = ranked_pairs(ratio, h, low);
    return {6'(residual_offset(ratio, int'(pairs[4:0]))), 6'(distance_offset(ratio, int'(pairs[4:0]))),
            6'(distance_offset(ratio, int'(pairs[9:5])))};
  endfunction

  typedef logic [17:0] rank_table_t [128];

  // The residual of pair j is |4096 (h + k_j) + low|, so the order of the pairs depends only on h and on
  // whether low is 0, below 2048, 2048 or above. One value of each class fills the table.
  function automatic rank_table_t rank_table();
    rank_table_t entries;
    for (int ratio = 0; ratio < 2; ratio++) begin
      for (int h = -8; h < 8; h++) begin
        for (int low_class = 0; low_class < 4; low_class++) begin
          entries[64 * ratio + 4 * (h & 15) + low_class] = ranked_offsets(ratio, h, example_low(low_class));
        end
      end
    end
    return entries;
  endfunction

  localparam rank_table_t RANK_TABLE = rank_table();

  typedef struct packed {
    logic                  valid;
    logic                  tag;
    logic [PIXEL_BITS-1:0] row;
    logic [PIXEL_BITS-1:0] col;
    logic [7:0]            intensity;
  } pixel_t;

  typedef struct packed {
    logic [5:0]  high;
    logic [11:0] low;
    logic [11:0] low_negated;
    logic [13:0] base;
    logic [5:0]  offset_a;
    logic [5:0]  offset_b;
  } ranked_t;

  function automatic logic [1:0] low_class_of(input logic [11:0] low);
    if (low == 12'd0) begin
      low_class_of = 2'd0;
    end else if (low == 12'd2048) begin
      low_class_of = 2'd2;
    end else if (low[11]) begin
      low_class_of = 2'd3;
    end else begin
      low_class_of = 2'd1;
    end
  endfunction

  // Ranked try
  function automatic ranked_t rank_try(input logic ratio, input logic signed [15:0] difference,
                                       input logic [1:0] low_class, input logic [13:0] base);
    ranked_t ranked;
    logic [17:0] offsets;
    offsets = RANK_TABLE[{ratio, difference[15:12], low_class}];
    ranked.high = 6'(difference >>> 12) + offsets[17:12];
    ranked.low = difference[11:0];
    ranked.low_negated = -difference[11:0];
    ranked.base = base;
    ranked.offset_a = offsets[11:6];
    ranked.offset_b = offsets[5:0];
    return ranked;
  endfunction

  function automatic logic [15:0] distance(input logic [13:0] base, input logic [5:0] offset);
    return {6'(base[13:10]) + offset, base[9:0]};
  endfunction

  // |4096 high + low|. For a negative high the lower bits are 4096 - low, which is the same for every
  // pair, so only the upper bits are formed per pair.
  function automatic logic [16:0] magnitude(input logic [5:0] high, input logic [11:0] low,
                                            input logic [11:0] low_negated);
    if (high[5]) begin
      magnitude = {5'(~high + 6'(low == 12'd0)), low_negated};
    end else begin
      magnitude = {high[4:0], low};
    end
  endfunction

  // Phases times N and M
  function automatic logic [13:0] times_second(input logic ratio, input logic [11:0] phase);
    return ratio ? {phase, 2'b00} : {1'b0, phase, 1'b0} + 14'(phase);
  endfunction

  function automatic logic [14:0] times_first(input logic ratio, input logic [11:0] phase);
    return ratio ? {1'b0, phase, 2'b00} + 15'(phase) : {1'b0, phase, 2'b00};
  endfunction

  // Pipeline clock, open in the second cycle of a firing slot
  logic slot_clk;

  puw_icg u_slot_gate (
    .clk         (clk),
    .enable      (slot_b),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  logic [16:0] thresh_by_tag [2];

  assign thresh_by_tag[0] = bank_thresh0;
  assign thresh_by_tag[1] = bank_thresh1;

  // Try-1 delay line
  pixel_t [RAW_STAGES-1:0]                delay_pixel_q;
  logic [RAW_STAGES-1:0][11:0]            delay_p1_q;
  logic [RAW_STAGES-1:0][11:0]            delay_p2_q;
  logic [RAW_STAGES-1:0][PIXEL_BITS-1:0]  delay_retry_addr_q;
  logic [RAW_STAGES-1:0][3:0]             delay_retry_slot_q;
  pixel_t                                 entry;

  assign entry.valid = try_valid;
  assign entry.tag = try_tag;
  assign entry.row = try_row;
  assign entry.col = try_col;
  assign entry.intensity = try_intensity;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_pixel_q <= '0;
      delay_p1_q <= '0;
      delay_p2_q <= '0;
      delay_retry_addr_q <= '0;
      delay_retry_slot_q <= '0;
    end else begin
      delay_pixel_q <= {delay_pixel_q[RAW_STAGES-2:0], entry};
      delay_p1_q <= {delay_p1_q[RAW_STAGES-2:0], try_p1};
      delay_p2_q <= {delay_p2_q[RAW_STAGES-2:0], try_p2};
      delay_retry_addr_q <= {delay_retry_addr_q[RAW_STAGES-2:0], try_retry_addr};
      delay_retry_slot_q <= {delay_retry_slot_q[RAW_STAGES-2:0], try_retry_slot};
    end
  end

  // Products for the test slot
  pixel_t      oldest;
  logic        oldest_ratio;
  logic [13:0] oldest_p1_scaled;
  logic [14:0] oldest_p2_scaled;
  logic [15:0] oldest_sum;

  assign oldest = delay_pixel_q[RAW_STAGES-1];
  assign oldest_ratio = bank_ratio[oldest.tag];
  assign oldest_p1_scaled = times_second(oldest_ratio, delay_p1_q[RAW_STAGES-1]);
  assign oldest_p2_scaled = times_first(oldest_ratio, delay_p2_q[RAW_STAGES-1]);
  assign oldest_sum = 16'(oldest_p1_scaled) + 16'(oldest_p2_scaled);

  pixel_t             test_pixel_q;
  logic signed [15:0] test_difference_q;
  logic [13:0]        test_base_q;
  logic [13:0]        test_p1_scaled_q;
  logic [3:0]         test_retry_slot_q;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_pixel_q <= '0;
      test_difference_q <= '0;
      test_base_q <= '0;
      test_p1_scaled_q <= '0;
      retry_addr <= '0;
      test_retry_slot_q <= '0;
    end else begin
      test_pixel_q <= oldest;
      test_difference_q <= signed'(16'(oldest_p1_scaled) - 16'(oldest_p2_scaled));
      test_base_q <= 14'(oldest_sum >> 2);
      test_p1_scaled_q <= oldest_p1_scaled;
      retry_addr <= delay_retry_addr_q[RAW_STAGES-1];
      test_retry_slot_q <= delay_retry_slot_q[RAW_STAGES-1];
    end
  end

  // Residuals of all pairs
  logic                   test_ratio;
  logic [11:0]            test_low_negated;
  logic [PAIRS-1:0][16:0] pair_residual;

  assign test_ratio = bank_ratio[test_pixel_q.tag];
  assign test_low_negated = -test_difference_q[11:0];

  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    // Pairs beyond the twelfth exist only at 5:4 and are masked at 4:3
    localparam logic [5:0] OFFSET_43 = 6'(residual_offset((j < PAIRS_43) ? 0 : 1, j));
    localparam logic [5:0] OFFSET_54 = 6'(residual_offset(1, j));

    logic [5:0] high;

    assign high = 6'(test_difference_q >>> 12) + (test_ratio ? OFFSET_54 : OFFSET_43);
    assign pair_residual[j] = magnitude(high, test_difference_q[11:0], test_low_negated);
  end

  // Registered at the end of the first cycle
  logic [PAIRS-1:0][16:0] residual_q;
  logic                   residual_valid_q;
  logic                   residual_ratio_q;
  logic [16:0]            residual_thresh_q;
  logic [PAIRS-1:0]       pair_pass;
  logic                   any_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_q <= '0;
      residual_valid_q <= 1'b0;
      residual_ratio_q <= 1'b0;
      residual_thresh_q <= '0;
    end else if (slot_go) begin
      residual_q <= pair_residual;
      residual_valid_q <= test_pixel_q.valid;
      residual_ratio_q <= test_ratio;
      residual_thresh_q <= thresh_by_tag[test_pixel_q.tag];
    end
  end

  // Retry decision, one cycle from the residual registers to the macro pins
  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      pair_pass[j] = (residual_q[j] <= residual_thresh_q) & ((j < PAIRS_43) | residual_ratio_q);
    end
  end

  assign any_pass = |pair_pass;
  assign retry_en = residual_valid_q & ~any_pass;
  assign retry_slot = test_retry_slot_q;

  // Try 1 after its test
  pixel_t             retry_pixel_q;
  logic               retry_pass1_q;
  logic signed [15:0] retry_difference_q;
  logic [13:0]        retry_base_q;
  logic [13:0]        retry_p1_scaled_q;
  logic [3:0]         retry_slot_q;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_pixel_q <= '0;
      retry_pass1_q <= 1'b0;
      retry_difference_q <= '0;
      retry_base_q <= '0;
      retry_p1_scaled_q <= '0;
      retry_slot_q <= '0;
    end else begin
      retry_pixel_q <= test_pixel_q;
      retry_pass1_q <= any_pass;
      retry_difference_q <= test_difference_q;
      retry_base_q <= test_base_q;
      retry_p1_scaled_q <= test_p1_scaled_q;
      retry_slot_q <= test_retry_slot_q;
    end
  end

  // Runner-up sample out of the retry word
  logic [11:0] retry_phase;
  logic [7:0]  retry_intensity;

  puw_slot_select u_retry_select (
    .word      (retry_word),
    .slot      (retry_slot_q),
    .phase     (retry_phase),
    .intensity (retry_intensity)
  );

  pixel_t             sample_pixel_q;
  logic               sample_pass1_q;
  logic signed [15:0] sample_difference_1_q;
  logic [13:0]        sample_base_1_q;
  logic [13:0]        sample_p1_scaled_q;
  logic [11:0]        sample_p2_q;
  logic [7:0]         sample_intensity_2_q;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pixel_q <= '0;
      sample_pass1_q <= 1'b0;
      sample_difference_1_q <= '0;
      sample_base_1_q <= '0;
      sample_p1_scaled_q <= '0;
      sample_p2_q <= '0;
      sample_intensity_2_q <= '0;
    end else begin
      sample_pixel_q <= retry_pixel_q;
      sample_pass1_q <= retry_pass1_q;
      sample_difference_1_q <= retry_difference_q;
      sample_base_1_q <= retry_base_q;
      sample_p1_scaled_q <= retry_p1_scaled_q;
      sample_p2_q <= retry_phase;
      sample_intensity_2_q <= retry_intensity;
    end
  end

  // Products of the runner-up sample
  logic        sample_ratio;
  logic [14:0] sample_p2_scaled;
  logic [15:0] sample_sum;

  assign sample_ratio = bank_ratio[sample_pixel_q.tag];
  assign sample_p2_scaled = times_first(sample_ratio, sample_p2_q);
  assign sample_sum = 16'(sample_p1_scaled_q) + 16'(sample_p2_scaled);

  logic signed [15:0] sample_difference_2;

  assign sample_difference_2 = signed'(16'(sample_p1_scaled_q) - 16'(sample_p2_scaled));

  pixel_t             pair_pixel_q;
  logic               pair_pass1_q;
  logic signed [15:0] pair_difference_1_q;
  logic [1:0]         pair_class_1_q;
  logic [13:0]        pair_base_1_q;
  logic signed [15:0] pair_difference_2_q;
  logic [1:0]         pair_class_2_q;
  logic [13:0]        pair_base_2_q;
  logic [7:0]         pair_intensity_2_q;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pixel_q <= '0;
      pair_pass1_q <= 1'b0;
      pair_difference_1_q <= '0;
      pair_class_1_q <= '0;
      pair_base_1_q <= '0;
      pair_difference_2_q <= '0;
      pair_class_2_q <= '0;
      pair_base_2_q <= '0;
      pair_intensity_2_q <= '0;
    end else begin
      pair_pixel_q <= sample_pixel_q;
      pair_pass1_q <= sample_pass1_q;
      pair_difference_1_q <= sample_difference_1_q;
      pair_class_1_q <= low_class_of(sample_difference_1_q[11:0]);
      pair_base_1_q <= sample_base_1_q;
      pair_difference_2_q <= sample_difference_2;
      pair_class_2_q <= low_class_of(sample_difference_2[11:0]);
      pair_base_2_q <= 14'(sample_sum >> 2);
      pair_intensity_2_q <= sample_intensity_2_q;
    end
  end

  // Best and second pair of both tries
  logic       pair_ratio;
  pixel_t     rank_pixel_q;
  logic       rank_pass1_q;
  ranked_t    rank_1_q;
  ranked_t    rank_2_q;
  logic [7:0] rank_intensity_2_q;

  assign pair_ratio = bank_ratio[pair_pixel_q.tag];

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_pixel_q <= '0;
      rank_pass1_q <= 1'b0;
      rank_1_q <= '0;
      rank_2_q <= '0;
      rank_intensity_2_q <= '0;
    end else begin
      rank_pixel_q <= pair_pixel_q;
      rank_pass1_q <= pair_pass1_q;
      rank_1_q <= rank_try(pair_ratio, pair_difference_1_q, pair_class_1_q, pair_base_1_q);
      rank_2_q <= rank_try(pair_ratio, pair_difference_2_q, pair_class_2_q, pair_base_2_q);
      rank_intensity_2_q <= pair_intensity_2_q;
    end
  end

  // Choice between the tries
  logic [16:0] emin_1;
  logic [16:0] emin_2;
  logic        pass2;
  logic        take_second;

  assign emin_1 = magnitude(rank_1_q.high, rank_1_q.low, rank_1_q.low_negated);
  assign emin_2 = magnitude(rank_2_q.high, rank_2_q.low, rank_2_q.low_negated);
  assign pass2 = (emin_2 <= thresh_by_tag[rank_pixel_q.tag]);
  assign take_second = ~rank_pass1_q & (pass2 | (emin_2 < emin_1));

  logic [15:0] distance_a1;
  logic [15:0] distance_b1;
  logic [15:0] distance_a2;
  logic [15:0] distance_b2;

  assign distance_a1 = distance(rank_1_q.base, rank_1_q.offset_a);
  assign distance_b1 = distance(rank_1_q.base, rank_1_q.offset_b);
  assign distance_a2 = distance(rank_2_q.base, rank_2_q.offset_a);
  assign distance_b2 = distance(rank_2_q.base, rank_2_q.offset_b);

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_tag <= 1'b0;
      cand_row <= '0;
      cand_col <= '0;
      cand_a <= '0;
      cand_b <= '0;
      cand_passed <= 1'b0;
      cand_retried <= 1'b0;
      cand_intensity <= '0;
    end else begin
      cand_valid <= rank_pixel_q.valid;
      cand_tag <= rank_pixel_q.tag;
      cand_row <= rank_pixel_q.row;
      cand_col <= rank_pixel_q.col;
      cand_a <= take_second ? distance_a2 : distance_a1;
      cand_b <= take_second ? distance_b2 : distance_b1;
      cand_passed <= take_second ? pass2 : rank_pass1_q;
      cand_retried <= take_second;
      cand_intensity <= take_second ? rank_intensity_2_q : rank_pixel_q.intensity;
    end
  end

endmodule
