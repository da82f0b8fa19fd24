// Transform pass engine

module pass_engine
  import transform_pkg::*;
#(
  parameter bit FIRST = 1'b1,
  localparam int RESULT_BITS = FIRST ? COEFF_BITS : LOW_BAND_BITS
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  input  logic line_valid,
  output logic line_ready,
  input  logic [MAX_POINTS*COEFF_BITS-1:0] line_data,
  input  block_desc_t line_desc,
  input  logic line_first,
  input  logic line_last,

  output logic result_valid,
  input  logic result_ready,
  output logic [4*RESULT_BITS-1:0] result_data,
  output block_desc_t result_desc,
  output logic result_first,
  output logic result_last,

  output logic busy
);

  // Datapath widths, from the largest column sums of the matrices
  localparam int PRODUCT_BITS = 22;
  localparam int ACCUMULATOR_BITS = 25;
  localparam int ODD16_BITS = 24;
  localparam int PART_BITS = 23;
  localparam int SUM_BITS = 26;
  localparam int BASE_SHIFT = FIRST ? 5 : 9;
  localparam int TOTAL_BITS = SUM_BITS - BASE_SHIFT;

  // Lane schedule. Round 0 sums the 32-point odd half, round 1 the
  // 16-point odd half and, with fewer than 16 lanes, the rest of the
  // 32-point one. With 24 lanes both fit in round 0.
  localparam bit SPLIT = LANES < 16;
  localparam bit MERGED = LANES >= 24;
  localparam bit SHARED_BUS = !SPLIT && !MERGED;
  localparam int ROUND0_OUTPUTS = SPLIT ? LANES : 16;
  localparam int ODD16_BASE = SPLIT ? 16 - LANES : (MERGED ? 16 : 8);
  localparam bit ODD16_ROUND = !MERGED;

  // Lanes that round 1 reuses
  function automatic bit reused(input int lane);
    if (MERGED)
      reused = 1'b0;
    else if (SPLIT)
      reused = lane <= 23 - LANES;
    else
      reused = lane >= 8 && lane < 16;
  endfunction

  // Capture set of each 32-point odd output: 0 kept in its lane over
  // round 1, 1 overwritten by round 1, 2 summed in round 1
  function automatic int odd32_set(input int index);
    if (index >= ROUND0_OUTPUTS)
      odd32_set = 2;
    else if (reused(index))
      odd32_set = 1;
    else
      odd32_set = 0;
  endfunction

  function automatic bit set_used(input int set);
    set_used = 1'b0;
    for (int j = 0; j < 16; j++)
      if (odd32_set(j) == set)
        set_used = 1'b1;
  endfunction

  localparam logic [2:0] SETS32 = {1'b1, set_used(1), set_used(0)};

  function automatic int odd32_lane(input int index);
    odd32_lane = index < ROUND0_OUTPUTS ? index : index - LANES;
  endfunction

  // Set 1 lies in groups 2 and 3 with 16 lanes, so the output lets go of
  // it after beat 5
  localparam logic [2:0] SET1_LAST_BEAT = SHARED_BUS ? 3'd5 : 3'd7;

  // Descriptor decode
  logic [1:0] desc_size;
  logic desc_mac;

  function automatic logic [1:0] line_size_of(input block_desc_t desc);
    line_size_of = FIRST ? array_height_log(desc.shape) : array_width_log(desc.shape);
  endfunction

  // Extra shift of the second pass beyond 9, clip width minus 9, and the
  // first sum bit of the saturation check minus 19
  function automatic logic [1:0] extra_shift_of(input block_desc_t desc);
    logic low_band;
    low_band = is_low_band(desc.shape);
    if (FIRST || desc.bypass)
      extra_shift_of = 2'd0;
    else if (desc.bit_depth_10)
      extra_shift_of = low_band ? 2'd0 : 2'd1;
    else
      extra_shift_of = low_band ? 2'd2 : 2'd3;
  endfunction

  function automatic logic [1:0] width_of(input block_desc_t desc);
    logic low_band;
    low_band = is_low_band(desc.shape);
    if (desc.bypass)
      width_of = 2'd2;
    else if (!desc.clip || desc.bit_depth_10)
      width_of = low_band ? 2'd3 : 2'd2;
    else
      width_of = low_band ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [1:0] check_of(input block_desc_t desc);
    if (FIRST)
      check_of = 2'd1;
    else if (desc.bypass)
      check_of = 2'd0;
    else if (!desc.clip && !desc.bit_depth_10)
      check_of = 2'd3;
    else
      check_of = 2'd1;
  endfunction

  always_comb begin
    desc_size = line_size_of(line_desc);
    desc_mac = !line_desc.bypass && desc_size[1];
  end

  // Line at the port
  logic take;
  logic opening;
  logic opened;
  logic [1:0] open_size;
  logic [11:0] open_rounding;
  block_desc_t open_desc;
  logic open_first;
  logic open_last;
  logic samples_left;
  logic lanes_left;
  logic quarter_left;
  logic bypass_left;
  logic opened_next;
  logic samples_left_next;

  // Held 16-point odd inputs
  logic quarter_full;
  logic quarter_full_next;
  logic quarter_load;
  logic quarter_load_next;
  logic quarter_take32;
  logic quarter_take16;
  logic quarter_last_read;
  logic quarter_last_read_next;
  logic quarter_left_next;
  logic [1:0] open_size_next;

  assign take = line_valid && line_ready;
  assign open_rounding = FIRST ? 12'd16 : 12'd256 << extra_shift_of(open_desc);
  assign opening = line_valid && !opened;

  always_ff @(posedge clk) begin
    if (opening) begin
      open_size <= desc_size;
      open_desc <= line_desc;
      open_first <= line_first;
      open_last <= line_last;
    end
  end

  // Issue sequencer
  logic issue_valid;
  logic issue_round;
  logic [3:0] issue_step;
  logic issue_size32;
  logic issue_last;
  logic issue_line_end;
  logic [2:0] issue_sets;
  logic round_waiting;
  logic waiting_round;

  logic want_valid;
  logic want_round;
  logic want_size32;
  logic start;
  logic next_valid;
  logic next_round;
  logic [3:0] next_step;
  logic next_size32;

  // Capture state of the three sets
  logic [2:0] marker_held;
  logic [2:0] marker_product;
  logic [2:0] marker_sum;
  logic [2:0] set_final;
  logic [2:0] set_full;
  logic [2:0] set_freeing;
  logic [2:0] capture;
  logic [2:0] outstanding;

  function automatic logic [3:0] last_step(input logic round, input logic size32);
    if (round == 1'b0)
      last_step = size32 ? 4'd15 : 4'd7;
    else
      last_step = (size32 && SPLIT) ? 4'd15 : 4'd7;
  endfunction

  // With one shared bus, the 16-point odd inputs come from a register of
  // their own, so that the line can leave after round 0. A source without
  // a second line buffer then refills while round 1 runs.
  function automatic logic reads_quarter(input logic round);
    reads_quarter = SHARED_BUS && round;
  endfunction

  // Sets that a round fills, and sets whose lanes it overwrites
  function automatic logic [2:0] fills(input logic round, input logic size32);
    if (size32 && round == 1'b0)
      fills = MERGED ? 3'b101 : SETS32 & 3'b011;
    else
      fills = 3'b100;
  endfunction

  function automatic logic [2:0] overwrites(input logic round, input logic size32);
    overwrites = (size32 && round == 1'b0) ? 3'b111 : 3'b110;
  endfunction

  assign outstanding = (issue_valid ? issue_sets : 3'b000) | marker_held | marker_product | marker_sum | set_final;

  // A line opened during the last round of the previous one waits with
  // its first round until that round has issued
  logic line_pending;
  logic line_pending_next;
  logic pending_size32;
  logic want_continues;
  logic want_pending;

  always_comb begin
    // The round that would start next cycle
    want_valid = 1'b0;
    want_round = 1'b0;
    want_size32 = issue_size32;
    want_continues = 1'b0;
    want_pending = 1'b0;
    if (issue_valid && issue_last && !issue_line_end) begin
      want_valid = 1'b1;
      want_round = 1'b1;
      want_continues = 1'b1;
    end else if (round_waiting) begin
      want_valid = 1'b1;
      want_round = waiting_round;
      want_continues = 1'b1;
    end else if (line_pending && !(issue_valid && !issue_last)) begin
      want_valid = 1'b1;
      want_size32 = pending_size32;
      want_round = pending_size32 ? 1'b0 : ODD16_ROUND;
      want_pending = 1'b1;
    end else if (opening && desc_mac && !(issue_valid && !issue_last)) begin
      want_valid = 1'b1;
      want_size32 = desc_size == 2'd3;
      want_round = want_size32 ? 1'b0 : ODD16_ROUND;
      want_pending = 1'b1;
    end

    // A round may overwrite lanes whose results still wait for a capture
    // only when that capture cannot be refused
    start = want_valid && ((overwrites(want_round, want_size32) & outstanding & set_full) == 3'b000)
            && (!reads_quarter(want_round) || (quarter_full && !quarter_last_read) || quarter_load);

    line_pending_next = (line_pending || (opening && desc_mac)) && !(want_pending && start);

    if (issue_valid && !issue_last) begin
      next_valid = 1'b1;
      next_round = issue_round;
      next_step = issue_step + 4'd1;
      next_size32 = issue_size32;
    end else begin
      next_valid = start;
      next_round = want_round;
      next_step = 4'd0;
      next_size32 = want_size32;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      round_waiting <= 1'b0;
      line_pending <= 1'b0;
    end else begin
      issue_valid <= next_valid;
      round_waiting <= want_continues && !start;
      line_pending <= line_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    issue_round <= next_round;
    issue_step <= next_step;
    issue_size32 <= next_size32;
    issue_last <= next_step == last_step(next_round, next_size32);
    issue_line_end <= next_step == last_step(next_round, next_size32) && (!next_size32 || MERGED || next_round);
    issue_sets <= fills(next_round, next_size32);
    if (want_continues && !start)
      waiting_round <= want_round;
    if (opening)
      pending_size32 <= desc_size == 2'd3;
  end

  // Bypass sequencer: one position a cycle in the order 0, 3, 1, 2 of
  // each beat, straight from the held line into the output stage
  logic bypass_mode;
  logic bypass_read;
  logic [2:0] bypass_beat;
  logic bypass_half;
  logic bypass_slot;
  logic bypass_end;
  logic engine_idle;
  logic accept;

  // Positions on the coefficient buses
  function automatic logic [4:0] main_position(input logic round, input logic size32, input logic [3:0] step);
    if (!size32 || round == 1'b0 || SPLIT)
      main_position = {step, 1'b1};
    else
      main_position = {step[2:0], 2'b10};
  endfunction

  function automatic logic [4:0] quarter_position(input logic size32, input logic [3:0] step);
    quarter_position = size32 ? {step[2:0], 2'b10} : {step, 1'b1};
  endfunction

  logic [4:0] position_next;
  logic bypass_mode_next;
  logic [2:0] bypass_beat_next;
  logic bypass_half_next;
  logic bypass_slot_next;

  always_comb begin
    if (bypass_mode_next)
      position_next = {bypass_beat_next, bypass_slot_next, bypass_half_next ^ bypass_slot_next};
    else
      position_next = main_position(next_round, next_size32, next_step);
  end

  // One-hot positions, so that each read is a plain and-or of the line
  logic [MAX_POINTS-1:0] position_hot;
  logic [MAX_POINTS-1:0] quarter_hot;
  logic [7:0] held_hot;

  always_ff @(posedge clk) begin
    for (int point = 0; point < MAX_POINTS; point++) begin
      position_hot[point] <= (bypass_mode_next || !reads_quarter(next_round)) && position_next == 5'(point);
      quarter_hot[point] <= quarter_position(next_size32, next_step) == 5'(point);
    end
    for (int k = 0; k < 8; k++)
      held_hot[k] <= !bypass_mode_next && reads_quarter(next_round) && next_step[2:0] == 3'(k);
  end

  // Hold the 16-point odd inputs: positions 4k+2 of a 32-point line or
  // 2k+1 of a 16-point one. The load is decided a cycle ahead.
  logic signed [COEFF_BITS-1:0] quarter_input [8];

  assign quarter_load = quarter_take32 || quarter_take16;
  assign quarter_last_read = issue_valid && reads_quarter(issue_round) && issue_last;
  assign quarter_last_read_next = next_valid && reads_quarter(next_round) && next_step == last_step(next_round, next_size32);
  assign quarter_full_next = quarter_load || (quarter_full && !quarter_last_read);
  assign quarter_load_next = SHARED_BUS && opened_next && quarter_left_next && (!quarter_full_next || quarter_last_read_next);
  assign open_size_next = opening ? desc_size : open_size;

  always_ff @(posedge clk) begin
    if (reset) begin
      quarter_full <= 1'b0;
      quarter_take32 <= 1'b0;
      quarter_take16 <= 1'b0;
    end else begin
      quarter_full <= quarter_full_next;
      quarter_take32 <= quarter_load_next && open_size_next == 2'd3;
      quarter_take16 <= quarter_load_next && open_size_next == 2'd2;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_quarter_input
    logic quarter_clk;
    logic signed [COEFF_BITS-1:0] entry;

    clock_gate #(
      .DRIVE(8)
    ) u_gate_quarter_input (
      .clk(clk),
      .enable(quarter_load || reset),
      .test_enable(scan_enable),
      .gated_clk(quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      entry <= (line_data[COEFF_BITS*(4*k+2) +: COEFF_BITS] & {COEFF_BITS{quarter_take32}})
             | (line_data[COEFF_BITS*(2*k+1) +: COEFF_BITS] & {COEFF_BITS{quarter_take16}});
    end

    assign quarter_input[k] = entry;
  end

  // Read the held line and the held inputs on the buses
  logic signed [COEFF_BITS-1:0] main_read;
  logic signed [COEFF_BITS-1:0] quarter_read;

  always_comb begin
    main_read = '0;
    quarter_read = '0;
    for (int point = 0; point < MAX_POINTS; point++) begin
      main_read |= line_data[COEFF_BITS*point +: COEFF_BITS] & {COEFF_BITS{position_hot[point]}};
      quarter_read |= line_data[COEFF_BITS*point +: COEFF_BITS] & {COEFF_BITS{quarter_hot[point]}};
    end
    for (int k = 0; k < 8; k++)
      main_read |= quarter_input[k] & {COEFF_BITS{held_hot[k]}};
  end

  // Register the read, then form the triple and the fivefold a cycle
  // later, so that the line read and their adders do not share a cycle
  logic signed [COEFF_BITS-1:0] main_held;
  logic signed [COEFF_BITS-1:0] coefficient;
  logic signed [COEFF_BITS+1:0] coefficient_triple;
  logic signed [COEFF_BITS+2:0] coefficient_fivefold;
  logic signed [COEFF_BITS-1:0] quarter_coefficient;
  logic signed [COEFF_BITS+1:0] quarter_triple;
  logic signed [COEFF_BITS+2:0] quarter_fivefold;
  logic held_valid;
  logic held_first;
  logic coefficient_valid;
  logic coefficient_first;

  always_ff @(posedge clk) begin
    main_held <= main_read;
    held_first <= issue_step == 4'd0;
    coefficient <= main_held;
    coefficient_triple <= ((COEFF_BITS+2)'(main_held) <<< 1) + (COEFF_BITS+2)'(main_held);
    coefficient_fivefold <= ((COEFF_BITS+3)'(main_held) <<< 2) + (COEFF_BITS+3)'(main_held);
    coefficient_first <= held_first;
  end

  if (SHARED_BUS) begin : g_single_bus
    assign quarter_coefficient = '0;
    assign quarter_triple = '0;
    assign quarter_fivefold = '0;
  end else begin : g_second_bus
    logic signed [COEFF_BITS-1:0] quarter_held;

    always_ff @(posedge clk) begin
      quarter_held <= quarter_read;
      quarter_coefficient <= quarter_held;
      quarter_triple <= ((COEFF_BITS+2)'(quarter_held) <<< 1) + (COEFF_BITS+2)'(quarter_held);
      quarter_fivefold <= ((COEFF_BITS+3)'(quarter_held) <<< 2) + (COEFF_BITS+3)'(quarter_held);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      coefficient_valid <= 1'b0;
    end else begin
      held_valid <= issue_valid;
      coefficient_valid <= held_valid;
    end
  end

  // Multiply-accumulate lanes
  logic signed [ACCUMULATOR_BITS-1:0] lane_sum [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane #(
      .INDEX(lane),
      .PRODUCT_BITS(PRODUCT_BITS),
      .ACCUMULATOR_BITS(ACCUMULATOR_BITS)
    ) u_lane (
      .clk(clk),
      .reset(reset),
      .scan_enable(scan_enable),
      .issue_size32(issue_size32),
      .issue_round(issue_round),
      .issue_step(issue_step),
      .coefficient(coefficient),
      .coefficient_triple(coefficient_triple),
      .coefficient_fivefold(coefficient_fivefold),
      .quarter_coefficient(quarter_coefficient),
      .quarter_triple(quarter_triple),
      .quarter_fivefold(quarter_fivefold),
      .coefficient_valid(coefficient_valid),
      .coefficient_first(coefficient_first),
      .sum(lane_sum[lane])
    );
  end

  // Follow the last step of a round to its final sum, and capture a final
  // set once the output has let go of the previous one. The capture is
  // decided a cycle ahead, so the gates of the held sums see a registered
  // enable.
  logic [2:0] set_final_next;
  logic [2:0] set_full_next;

  assign set_final_next = marker_sum | (set_final & ~capture);
  assign set_full_next = capture | (set_full & ~set_freeing);

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_held <= '0;
      marker_product <= '0;
      marker_sum <= '0;
      set_final <= '0;
      set_full <= '0;
      capture <= '0;
    end else begin
      marker_held <= (issue_valid && issue_last) ? issue_sets : 3'b000;
      marker_product <= marker_held;
      marker_sum <= marker_product;
      set_final <= set_final_next;
      set_full <= set_full_next;
      capture <= set_final_next & ~set_full_next;
    end
  end

  // Held odd sums
  logic signed [ACCUMULATOR_BITS-1:0] odd32 [16];
  logic signed [ODD16_BITS-1:0] odd16 [8];

  for (genvar j = 0; j < 16; j++) begin : g_odd32
    localparam int SET = odd32_set(j);
    logic odd32_clk;
    logic signed [ACCUMULATOR_BITS-1:0] entry;

    clock_gate #(
      .DRIVE(8)
    ) u_gate_odd32 (
      .clk(clk),
      .enable(capture[SET] || reset),
      .test_enable(scan_enable),
      .gated_clk(odd32_clk)
    );

    always_ff @(posedge odd32_clk) begin
      entry <= lane_sum[odd32_lane(j)];
    end

    assign odd32[j] = entry;
  end

  for (genvar i = 0; i < 8; i++) begin : g_odd16
    logic odd16_clk;
    logic signed [ODD16_BITS-1:0] entry;

    clock_gate #(
      .DRIVE(8)
    ) u_gate_odd16 (
      .clk(clk),
      .enable(capture[2] || reset),
      .test_enable(scan_enable),
      .gated_clk(odd16_clk)
    );

    always_ff @(posedge odd16_clk) begin
      entry <= ODD16_BITS'(lane_sum[ODD16_BASE+i]);
    end

    assign odd16[i] = entry;
  end

  // Even part on the eight-point butterfly
  logic sample_load;
  logic [4*PART_BITS-1:0] staged_even;
  logic [4*PART_BITS-1:0] staged_odd;
  logic staged_take;
  logic staged_done;
  logic staged_wait;
  logic butterfly_active;

  logic [3:0] sample_size_hot;
  logic staged_take_next;
  logic bank_full_next;
  logic staged_full_next;

  always_ff @(posedge clk) begin
    if (opening) begin
      for (int size = 0; size < 4; size++)
        sample_size_hot[size] <= desc_size == 2'(size);
    end
  end

  butterfly_8 #(
    .PART_BITS(PART_BITS)
  ) u_butterfly (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .line_data(line_data),
    .line_size_hot(sample_size_hot),
    .line_rounding(open_rounding),
    .load_wanted_next(opened_next && samples_left_next),
    .load(sample_load),
    .staged_even(staged_even),
    .staged_odd(staged_odd),
    .staged_full_next(staged_full_next),
    .staged_take(staged_take),
    .staged_take_next(staged_take_next),
    .staged_done(staged_done),
    .staged_wait(staged_wait),
    .active(butterfly_active)
  );

  // Line details beside the samples, the staging and the even bank
  typedef struct packed {
    block_desc_t desc;
    logic first;
    logic last;
    logic [1:0] size;
  } line_info_t;

  line_info_t sample_info;
  line_info_t staged_info;
  line_info_t bank_info;

  line_info_t open_info;

  assign open_info = {open_desc, open_first, open_last, open_size};

  // Load the sample details with the butterfly's samples
  logic sample_info_clk;

  clock_gate #(
    .DRIVE(8)
  ) u_gate_sample_info (
    .clk(clk),
    .enable(sample_load || reset),
    .test_enable(scan_enable),
    .gated_clk(sample_info_clk)
  );

  always_ff @(posedge sample_info_clk) begin
    sample_info <= open_info;
  end

  always_ff @(posedge clk) begin
    staged_info <= (sample_info & {$bits(line_info_t){staged_done}}) | (staged_info & {$bits(line_info_t){staged_wait}});
  end

  // Load the bank details with the even bank
  logic bank_info_clk;

  clock_gate #(
    .DRIVE(8)
  ) u_gate_bank_info (
    .clk(clk),
    .enable(staged_take || reset),
    .test_enable(scan_enable),
    .gated_clk(bank_info_clk)
  );

  always_ff @(posedge bank_info_clk) begin
    bank_info <= staged_info;
  end

  // Even bank: the four even and four odd parts of the eight-point stage
  logic signed [PART_BITS-1:0] bank_even [4];
  logic signed [PART_BITS-1:0] bank_odd [4];
  logic bank_full;
  logic bank_freeing;

  // Hand the staging over once the bank is empty, decided a cycle ahead
  assign bank_full_next = staged_take || (bank_full && !bank_freeing);
  assign staged_take_next = staged_full_next && !bank_full_next;

  for (genvar i = 0; i < 4; i++) begin : g_bank_even
    logic even_clk;
    logic signed [PART_BITS-1:0] entry;

    clock_gate #(
      .DRIVE(8)
    ) u_gate_bank_even (
      .clk(clk),
      .enable(staged_take || reset),
      .test_enable(scan_enable),
      .gated_clk(even_clk)
    );

    always_ff @(posedge even_clk) begin
      entry <= signed'(staged_even[PART_BITS*i +: PART_BITS]);
    end

    assign bank_even[i] = entry;
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank_odd
    logic odd_clk;
    logic signed [PART_BITS-1:0] entry;

    clock_gate #(
      .DRIVE(8)
    ) u_gate_bank_odd (
      .clk(clk),
      .enable(staged_take || reset),
      .test_enable(scan_enable),
      .gated_clk(odd_clk)
    );

    always_ff @(posedge odd_clk) begin
      entry <= signed'(staged_odd[PART_BITS*i +: PART_BITS]);
    end

    assign bank_odd[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_full <= 1'b0;
      staged_take <= 1'b0;
    end else begin
      bank_full <= bank_full_next;
      staged_take <= staged_take_next;
    end
  end

  // Output sequencer. Two results are made a cycle, in two halves a beat.
  // Half 0 makes elements 0 and 3 and half 1 elements 1 and 2. A reversed
  // beat swaps the two sums on their way into the total stage.
  logic reading;
  logic out_active;
  logic read_now;
  logic [2:0] read_beat;
  logic read_half;
  logic read_line_end;
  logic read_set1_end;
  logic [2:0] last_beat;
  logic sets_ready;

  always_comb begin
    case (bank_info.size)
      2'd0: last_beat = 3'd0;
      2'd1: last_beat = 3'd1;
      2'd2: last_beat = 3'd3;
      default: last_beat = 3'd7;
    endcase
    case (bank_info.size)
      2'd3: sets_ready = (set_full & SETS32) == SETS32;
      2'd2: sets_ready = set_full[2];
      default: sets_ready = 1'b1;
    endcase
  end

  assign reading = out_active || (bank_full && sets_ready);
  assign read_now = reading && accept && !bypass_mode;
  assign read_line_end = read_beat == last_beat && read_half;
  assign read_set1_end = read_beat == SET1_LAST_BEAT && read_half;
  assign bank_freeing = read_now && read_line_end;

  always_comb begin
    set_freeing = 3'b000;
    if (read_now && bank_info.size == 2'd3) begin
      set_freeing[0] = read_line_end;
      set_freeing[1] = read_set1_end;
    end
    if (read_now && bank_info.size[1])
      set_freeing[2] = read_line_end;
  end

  // Position after this read, decoded ahead of the late read strobe
  logic [2:0] beat_after;
  logic half_after;

  always_comb begin
    half_after = !read_half;
    if (read_line_end)
      beat_after = 3'd0;
    else if (read_half)
      beat_after = read_beat + 3'd1;
    else
      beat_after = read_beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_active <= 1'b0;
      read_beat <= 3'd0;
      read_half <= 1'b0;
    end else begin
      out_active <= reading && !(read_now && read_line_end);
      if (read_now) begin
        read_beat <= beat_after;
        read_half <= half_after;
      end
    end
  end

  // Decode the next read: group, reversal, signs and the entry of each slot
  function automatic logic [1:0] group_of(input logic [1:0] size, input logic [2:0] beat);
    case (size)
      2'd3: group_of = beat[2] ? ~beat[1:0] : beat[1:0];
      2'd2: group_of = beat[1] ? {1'b0, ~beat[0]} : {1'b0, beat[0]};
      2'd1: group_of = {beat[0], 1'b0};
      default: group_of = 2'd0;
    endcase
  endfunction

  function automatic logic reversed_of(input logic [1:0] size, input logic [2:0] beat);
    case (size)
      2'd3: reversed_of = beat[2];
      2'd2: reversed_of = beat[1];
      2'd1: reversed_of = beat[0];
      default: reversed_of = 1'b0;
    endcase
  endfunction

  logic [1:0] next_group;
  logic next_reversed;

  assign next_group = group_of(bank_info.size, beat_after);
  assign next_reversed = reversed_of(bank_info.size, beat_after);

  logic [7:0] odd32_hot [2];
  logic [7:0] odd16_hot [2];
  logic [3:0] part_hot [2];
  logic read_reversed;
  logic odd_negate;
  logic odd16_negate;
  logic odd32_negate;

  // Selects start at beat 0, where every length reads group 0 unreversed
  always_ff @(posedge clk) begin
    if (reset) begin
      odd32_hot[0] <= 8'b0000_0001;
      odd32_hot[1] <= 8'b0000_0001;
      odd16_hot[0] <= 8'b0000_0001;
      odd16_hot[1] <= 8'b0000_1000;
      part_hot[0] <= 4'b0001;
      part_hot[1] <= 4'b1000;
      read_reversed <= 1'b0;
      odd_negate <= 1'b0;
      odd16_negate <= 1'b0;
      odd32_negate <= 1'b0;
    end else if (read_now) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic [1:0] element;
        logic [2:0] odd16_entry;
        logic [1:0] part_entry;
        element = slot == 0 ? {1'b0, half_after} : {1'b1, !half_after};
        if (next_group[1])
          odd16_entry = {!next_group[0], 2'd3 - element};
        else
          odd16_entry = {next_group[0], element};
        part_entry = next_group[0] ? 2'd3 - element : element;
        for (int c = 0; c < 8; c++) begin
          odd32_hot[slot][c] <= {next_group, half_after} == 3'(c);
          odd16_hot[slot][c] <= odd16_entry == 3'(c);
        end
        for (int c = 0; c < 4; c++)
          part_hot[slot][c] <= part_entry == 2'(c);
      end
      read_reversed <= next_reversed;
      odd_negate <= next_group[0] ^ next_group[1];
      if (bank_info.size == 2'd3)
        odd16_negate <= next_group[1];
      else
        odd16_negate <= next_reversed;
      odd32_negate <= next_reversed;
    end
  end

  // Combine even, odd and held parts for the two slots. The length of the
  // line in the bank gates the held parts, from registered copies, one per
  // half of each slot's held inputs, to avoid a buffer tree ahead of the
  // adders. Each copy is its own one-bit register, because synthesis
  // merges the bits of a kept vector.
  logic [1:0] bank_size_next;
  logic [1:0] odd16_on [2];
  logic [1:0] odd32_on [2];
  logic signed [SUM_BITS-1:0] slot_sum [2];
  logic [SUM_BITS-1:0] slot_row [2][3];
  logic [SUM_BITS-1:0] slot_carry [2][3];

  // Compress three rows into a sum row and a carry row
  function automatic logic [2*SUM_BITS-1:0] slot_compress(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    logic [SUM_BITS-1:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    slot_compress = {carry, a ^ b ^ c};
  endfunction

  assign bank_size_next = staged_take ? staged_info.size : bank_info.size;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_gate
    for (genvar half = 0; half < 2; half++) begin : g_half
      (* keep *) logic odd16_copy;
      (* keep *) logic odd32_copy;

      always_ff @(posedge clk) begin
        odd16_copy <= bank_size_next[1];
        odd32_copy <= bank_size_next == 2'd3;
      end

      assign odd16_on[slot][half] = odd16_copy;
      assign odd32_on[slot][half] = odd32_copy;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [PART_BITS-1:0] even_term;
      logic [PART_BITS-1:0] odd_term;
      logic [ODD16_BITS-1:0] odd16_term;
      logic [ACCUMULATOR_BITS-1:0] odd32_term;
      logic odd16_carry;
      logic odd32_carry;

      even_term = '0;
      odd_term = '0;
      for (int c = 0; c < 4; c++) begin
        even_term |= bank_even[c] & {PART_BITS{part_hot[slot][c]}};
        odd_term |= bank_odd[c] & {PART_BITS{part_hot[slot][c]}};
      end
      odd_term = odd_term ^ {PART_BITS{odd_negate}};

      odd16_term = '0;
      for (int c = 0; c < 8; c++)
        odd16_term |= odd16[c] & {ODD16_BITS{odd16_hot[slot][c] && odd16_on[slot][c / 4]}};
      odd16_carry = odd16_negate && odd16_on[slot][0];
      odd16_term = odd16_term ^ {ODD16_BITS{odd16_carry}};

      odd32_term = '0;
      for (int c = 0; c < 8; c++) begin
        logic [3:0] entry;
        entry = slot == 0 ? 4'(4 * (c / 2) + c % 2) : 4'(4 * (c / 2) + 3 - c % 2);
        odd32_term |= odd32[entry] & {ACCUMULATOR_BITS{odd32_hot[slot][c] && odd32_on[slot][c / 4]}};
      end
      odd32_carry = odd32_negate && odd32_on[slot][1];
      odd32_term = odd32_term ^ {ACCUMULATOR_BITS{odd32_carry}};

      // Reduce to two rows. The free low carry bit of each level takes
      // the +1 of one inverted term, and the last level adds the third.
      {slot_carry[slot][0], slot_row[slot][0]} = slot_compress(SUM_BITS'(signed'(even_term)), SUM_BITS'(signed'(odd_term)),
                                                               SUM_BITS'(signed'(odd16_term)));
      slot_carry[slot][0][0] = odd_negate;
      {slot_carry[slot][1], slot_row[slot][1]} = slot_compress(slot_row[slot][0], slot_carry[slot][0],
                                                               SUM_BITS'(signed'(odd32_term)));
      slot_carry[slot][1][0] = odd16_carry;
      {slot_carry[slot][2], slot_row[slot][2]} = slot_compress(slot_row[slot][1], slot_carry[slot][1],
                                                               SUM_BITS'(odd32_carry));
    end
  end

  // Add each slot on a prefix adder, which synthesis would otherwise map as a carry chain
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_adder
    mac_adder #(
      .WIDTH(SUM_BITS)
    ) u_adder (
      .augend(slot_row[slot][2]),
      .addend(slot_carry[slot][2]),
      .total(slot_sum[slot])
    );
  end

  // Total stage: the two sums above the base shift, or bypass samples
  logic signed [TOTAL_BITS-1:0] total [2];
  logic total_valid;
  logic total_half;
  logic load_front;
  logic load_back;
  block_desc_t total_desc;
  logic total_first;
  logic total_last;
  logic [1:0] total_extra_shift;
  logic [1:0] total_width;
  logic [1:0] total_check;
  logic consumed;
  logic bypass_load;

  assign accept = !total_valid || consumed;
  assign bypass_load = bypass_read;

  always_ff @(posedge clk) begin
    if (read_now) begin
      for (int slot = 0; slot < 2; slot++)
        total[slot] <= read_reversed ? slot_sum[1-slot][SUM_BITS-1:BASE_SHIFT] : slot_sum[slot][SUM_BITS-1:BASE_SHIFT];
      total_half <= read_half;
      total_desc <= bank_info.desc;
      total_first <= bank_info.first && read_beat == 3'd0;
      total_last <= bank_info.last && read_beat == last_beat;
      total_extra_shift <= extra_shift_of(bank_info.desc);
      total_width <= width_of(bank_info.desc);
      total_check <= check_of(bank_info.desc);
    end else if (bypass_load) begin
      total[bypass_slot] <= TOTAL_BITS'(main_read);
      total_half <= bypass_half;
      total_desc <= open_desc;
      total_first <= open_first && bypass_beat == 3'd0;
      total_last <= open_last && bypass_end;
      total_extra_shift <= 2'd0;
      total_width <= 2'd2;
      total_check <= check_of(open_desc);
    end
  end

  logic total_valid_next;
  logic total_half_next;

  assign total_valid_next = read_now || (bypass_load && bypass_slot) || (total_valid && !consumed);
  assign total_half_next = read_now ? read_half : (bypass_load ? bypass_half : total_half);

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
      load_back <= 1'b0;
    end else begin
      total_valid <= total_valid_next;
      load_back <= total_valid_next && total_half_next;
    end
  end

  // Bypass lines wait until every earlier line has left the lanes and
  // the butterfly, then pass position by position
  logic [2:0] bypass_last_beat;

  always_comb begin
    case (open_size)
      2'd0: bypass_last_beat = 3'd0;
      2'd1: bypass_last_beat = 3'd1;
      2'd2: bypass_last_beat = 3'd3;
      default: bypass_last_beat = 3'd7;
    endcase
  end

  assign engine_idle = !issue_valid && !round_waiting && !line_pending && !quarter_full && (outstanding == 3'b000) && (set_full == 3'b000)
                     && !butterfly_active && !bank_full && !out_active;
  assign bypass_end = bypass_beat == bypass_last_beat && bypass_half && bypass_slot;
  assign bypass_read = bypass_mode && (bypass_slot || accept);

  always_comb begin
    bypass_mode_next = bypass_mode;
    if (bypass_read && bypass_end)
      bypass_mode_next = 1'b0;
    else if (opened && bypass_left && !bypass_mode && engine_idle)
      bypass_mode_next = 1'b1;

    bypass_slot_next = bypass_slot;
    bypass_half_next = bypass_half;
    bypass_beat_next = bypass_beat;
    if (bypass_read) begin
      bypass_slot_next = !bypass_slot;
      if (bypass_slot)
        bypass_half_next = !bypass_half;
      if (bypass_end)
        bypass_beat_next = 3'd0;
      else if (bypass_slot && bypass_half)
        bypass_beat_next = bypass_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_mode <= 1'b0;
      bypass_beat <= 3'd0;
      bypass_half <= 1'b0;
      bypass_slot <= 1'b0;
    end else begin
      bypass_mode <= bypass_mode_next;
      bypass_beat <= bypass_beat_next;
      bypass_half <= bypass_half_next;
      bypass_slot <= bypass_slot_next;
    end
  end

  // Round, shift and clip each slot
  function automatic logic signed [RESULT_BITS-1:0] finish(
    input logic signed [TOTAL_BITS-1:0] value,
    input logic [1:0] extra_shift,
    input logic [1:0] width,
    input logic [1:0] check
  );
    logic signed [TOTAL_BITS-1:0] shifted;
    logic [TOTAL_BITS-1:0] differs;
    logic saturate;
    logic signed [RESULT_BITS-1:0] high;
    differs = value ^ {TOTAL_BITS{value[TOTAL_BITS-1]}};
    if (FIRST) begin
      shifted = value;
      saturate = |differs[TOTAL_BITS-2:15];
      high = RESULT_BITS'(32767);
    end else begin
      shifted = value >>> extra_shift;
      case (check)
        2'd0: saturate = |differs[TOTAL_BITS-2:10];
        2'd3: saturate = |differs[TOTAL_BITS-2:13];
        default: saturate = |differs[TOTAL_BITS-2:11];
      endcase
      high = RESULT_BITS'((32'd256 << width) - 32'd1);
    end
    if (saturate)
      finish = value[TOTAL_BITS-1] ? ~high : high;
    else
      finish = RESULT_BITS'(shifted);
  endfunction

  logic signed [RESULT_BITS-1:0] finished [2];
  logic signed [RESULT_BITS-1:0] element [4];

  always_comb begin
    for (int slot = 0; slot < 2; slot++)
      finished[slot] = finish(total[slot], total_extra_shift, total_width, total_check);
  end

  // The back half never waits, so its load is known a cycle ahead

  assign load_front = total_valid && !total_half && (!result_valid || result_ready);
  assign consumed = load_front || load_back;

  // Load elements 0 and 3 with the front half and 1 and 2 with the back.
  // The front gate's enable is not a register: it takes the receiver's
  // ready, which the receiver decodes from its own registers.
  for (genvar e = 0; e < 4; e++) begin : g_element
    localparam bit BACK = e == 1 || e == 2;
    logic element_clk;
    logic signed [RESULT_BITS-1:0] entry;

    clock_gate #(
      .DRIVE(8)
    ) u_gate_element (
      .clk(clk),
      .enable((BACK ? load_back : load_front) || reset),
      .test_enable(scan_enable),
      .gated_clk(element_clk)
    );

    always_ff @(posedge element_clk) begin
      entry <= finished[e/2];
    end

    assign element[e] = entry;
  end

  // Load the line details with the back half
  logic result_line_clk;

  clock_gate #(
    .DRIVE(8)
  ) u_gate_result_line (
    .clk(clk),
    .enable(load_back || reset),
    .test_enable(scan_enable),
    .gated_clk(result_line_clk)
  );

  always_ff @(posedge result_line_clk) begin
    result_desc <= total_desc;
    result_first <= total_first;
    result_last <= total_last;
  end

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= load_back || (result_valid && !result_ready);
  end

  always_comb begin
    for (int e = 0; e < 4; e++)
      result_data[RESULT_BITS*e +: RESULT_BITS] = element[e];
  end

  // Port line tasks and release: the samples, the held inputs, the steps
  // that read the line itself, or the bypass
  logic lanes_left_next;
  logic bypass_left_next;

  always_comb begin
    opened_next = take ? 1'b0 : (opened || line_valid);
    if (opening) begin
      samples_left_next = !line_desc.bypass;
      lanes_left_next = desc_mac && (!SHARED_BUS || desc_size == 2'd3);
      quarter_left_next = SHARED_BUS && desc_mac;
      bypass_left_next = line_desc.bypass;
    end else begin
      samples_left_next = samples_left && !sample_load;
      lanes_left_next = lanes_left && !(next_valid && !reads_quarter(next_round)
                                        && next_step == last_step(next_round, next_size32)
                                        && (SHARED_BUS || !next_size32 || MERGED || next_round));
      quarter_left_next = quarter_left && !quarter_load;
      bypass_left_next = bypass_left && !(bypass_read && bypass_end);
    end
  end

  logic busy_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      opened <= 1'b0;
      samples_left <= 1'b0;
      lanes_left <= 1'b0;
      quarter_left <= 1'b0;
      bypass_left <= 1'b0;
      line_ready <= 1'b0;
      busy_state <= 1'b0;
    end else begin
      opened <= opened_next;
      samples_left <= samples_left_next;
      lanes_left <= lanes_left_next;
      quarter_left <= quarter_left_next;
      bypass_left <= bypass_left_next;
      line_ready <= opened_next && !samples_left_next && !lanes_left_next && !quarter_left_next && !bypass_left_next
                    && !line_pending_next;
      busy_state <= opened || issue_valid || round_waiting || line_pending || quarter_full || (outstanding != 3'b000) || (set_full != 3'b000)
                  || butterfly_active || bank_full || out_active || bypass_mode || total_valid || result_valid;
    end
  end

  // A waiting line must open the clock gate before the engine can take it
  assign busy = busy_state || line_valid;

endmodule
