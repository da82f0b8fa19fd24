// Transform pass engine

module pass_engine
  import transform_pkg::*;
#(
  parameter bit FIRST = 1'b1,
  localparam int RESULT_BITS = FIRST ? COEFF_BITS : LOW_BAND_BITS
) (
  input  logic clk,
  input  logic reset,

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
  localparam int EIGHT_BITS = 24;
  localparam int SIXTEEN_BITS = 25;
  localparam int SUM_BITS = 26;
  localparam int BASE_SHIFT = FIRST ? 5 : 9;
  localparam int STORE_BITS = SUM_BITS - BASE_SHIFT;

  // Lane schedule
  localparam bit SPLIT = LANES < 16;
  localparam bit MERGED = LANES >= 24;
  localparam int ODD16_BASE = SPLIT ? 16 - LANES : (MERGED ? 16 : 0);
  localparam bit ODD16_ROUND = SPLIT;
  localparam bit FINAL_ROUND = !MERGED;

  logic take;
  logic launch;
  logic output_load;

  // Working line
  logic signed [COEFF_BITS-1:0] work [MAX_POINTS];
  block_desc_t work_desc;
  logic work_first;
  logic work_last;
  logic [1:0] work_size;
  logic work_mac;
  logic [11:0] work_rounding;
  logic [1:0] work_extra_shift;
  logic [1:0] work_width;

  logic work_valid;
  logic [1:0] work_age;
  logic mac_done;

  // Issue sequencer
  logic issuing;
  logic issue_round;
  logic [3:0] issue_step;

  // Issued stage
  logic signed [COEFF_BITS-1:0] odd_coefficient;
  logic signed [COEFF_BITS-1:0] quarter_coefficient;
  logic issued_valid;
  logic issued_first;
  logic issued_odd16_end;
  logic issued_round_end;
  logic issued_line_end;

  // Product stage
  logic product_odd16_end;
  logic product_round_end;
  logic product_line_end;

  // Summed stage
  logic summed_odd16_end;
  logic summed_round_end;

  logic signed [ACCUMULATOR_BITS-1:0] lane_sum [LANES];
  logic signed [ACCUMULATOR_BITS-1:0] odd32_sum [16];
  logic signed [EIGHT_BITS-1:0] eight [8];
  logic signed [SIXTEEN_BITS-1:0] sixteen [16];

  // Output line
  logic signed [STORE_BITS-1:0] store [MAX_POINTS];
  logic signed [STORE_BITS-1:0] launch_value [MAX_POINTS];
  logic [3:0] store_count;
  block_desc_t store_desc;
  logic store_first;
  logic store_last;
  logic [1:0] store_extra_shift;
  logic [1:0] store_width;

  // Result beat
  logic signed [RESULT_BITS-1:0] beat [4];
  logic busy_state;

  // Decode the incoming descriptor
  logic [1:0] line_size;
  logic line_low_band;
  logic [11:0] line_rounding;
  logic [1:0] line_extra_shift;
  logic [1:0] line_width;

  always_comb begin
    line_low_band = is_low_band(line_desc.shape);
    if (FIRST)
      line_size = array_height_log(line_desc.shape);
    else
      line_size = array_width_log(line_desc.shape);

    // Second pass: shift 20 - bit depth, one less on the low band
    if (FIRST)
      line_extra_shift = 2'd0;
    else if (line_desc.bypass)
      line_extra_shift = 2'd0;
    else if (line_desc.bit_depth_10)
      line_extra_shift = line_low_band ? 2'd0 : 2'd1;
    else
      line_extra_shift = line_low_band ? 2'd2 : 2'd3;

    if (FIRST)
      line_rounding = 12'd16;
    else
      line_rounding = 12'd256 << line_extra_shift;

    // Second pass clip width, minus 9
    if (line_desc.bypass)
      line_width = 2'd2;
    else if (!line_desc.clip)
      line_width = line_low_band ? 2'd3 : 2'd2;
    else if (line_desc.bit_depth_10)
      line_width = line_low_band ? 2'd3 : 2'd2;
    else
      line_width = line_low_band ? 2'd1 : 2'd0;
  end

  // Take a line into the working register
  always_ff @(posedge clk) begin
    if (take) begin
      for (int i = 0; i < MAX_POINTS; i++)
        work[i] <= signed'(line_data[COEFF_BITS*i +: COEFF_BITS]);
      work_desc <= line_desc;
      work_first <= line_first;
      work_last <= line_last;
      work_size <= line_size;
      work_mac <= !line_desc.bypass && line_size[1];
      work_rounding <= line_rounding;
      work_extra_shift <= line_extra_shift;
      work_width <= line_width;
    end
  end

  // Sequence the multiply-accumulate steps
  logic size32;
  logic round_end;
  logic line_end;

  always_comb begin
    size32 = work_size == 2'd3;
    if (!size32)
      round_end = issue_step == 4'd7;
    else if (!SPLIT && !MERGED && issue_round == 1'b0)
      round_end = issue_step == 4'd7;
    else
      round_end = issue_step == 4'd15;
    line_end = round_end && (!size32 || issue_round == FINAL_ROUND);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      issue_round <= 1'b0;
      issue_step <= '0;
    end else if (take) begin
      issuing <= !line_desc.bypass && line_size[1];
      issue_round <= 1'b0;
      issue_step <= '0;
    end else if (issuing) begin
      if (line_end) begin
        issuing <= 1'b0;
      end else if (round_end) begin
        issue_round <= 1'b1;
        issue_step <= '0;
      end else begin
        issue_step <= issue_step + 4'd1;
      end
    end
  end

  // Broadcast the coefficients of the step
  always_ff @(posedge clk) begin
    odd_coefficient <= work[2*issue_step+1];
    quarter_coefficient <= work[4*issue_step[2:0]+2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid <= 1'b0;
      issued_odd16_end <= 1'b0;
      issued_round_end <= 1'b0;
      issued_line_end <= 1'b0;
      product_odd16_end <= 1'b0;
      product_round_end <= 1'b0;
      product_line_end <= 1'b0;
      summed_odd16_end <= 1'b0;
      summed_round_end <= 1'b0;
    end else begin
      issued_valid <= issuing;
      issued_odd16_end <= issuing && size32 && issue_round == ODD16_ROUND && issue_step == 4'd7;
      issued_round_end <= issuing && SPLIT && size32 && issue_round == 1'b0 && round_end;
      issued_line_end <= issuing && line_end;
      product_odd16_end <= issued_odd16_end;
      product_round_end <= issued_round_end;
      product_line_end <= issued_line_end;
      summed_odd16_end <= product_odd16_end;
      summed_round_end <= product_round_end;
    end
  end

  always_ff @(posedge clk) begin
    issued_first <= issue_step == 4'd0;
  end

  // Multiply-accumulate lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane #(
      .INDEX(lane),
      .PRODUCT_BITS(PRODUCT_BITS),
      .ACCUMULATOR_BITS(ACCUMULATOR_BITS)
    ) u_lane (
      .clk(clk),
      .reset(reset),
      .step_size32(size32),
      .step_round(issue_round),
      .step_index(issue_step),
      .odd_coefficient(odd_coefficient),
      .quarter_coefficient(quarter_coefficient),
      .issue_valid(issued_valid),
      .issue_first(issued_first),
      .sum(lane_sum[lane])
    );
  end

  // Even part of the line on the shared butterfly.
  // The even half of an N-point line is the N/2-point transform of its even
  // positions ("Design of Unified Inverse Transformer for HEVC and VP9",
  // Section II), so every length feeds the same eight-point network.
  logic [8*COEFF_BITS-1:0] butterfly_sample;
  logic [8*EIGHT_BITS-1:0] butterfly_result;

  // Pick the even positions as the line is taken, to keep the select fanout
  // out of the first butterfly stage
  always_ff @(posedge clk) begin
    if (take) begin
      for (int i = 0; i < 8; i++) begin
        case (line_size)
          2'd3: butterfly_sample[COEFF_BITS*i +: COEFF_BITS] <= line_data[COEFF_BITS*4*i +: COEFF_BITS];
          2'd2: butterfly_sample[COEFF_BITS*i +: COEFF_BITS] <= line_data[COEFF_BITS*2*i +: COEFF_BITS];
          2'd1: butterfly_sample[COEFF_BITS*i +: COEFF_BITS] <= line_data[COEFF_BITS*i +: COEFF_BITS];
          default: butterfly_sample[COEFF_BITS*i +: COEFF_BITS] <= (i % 2 == 0) ? line_data[COEFF_BITS*(i/2) +: COEFF_BITS] : '0;
        endcase
      end
    end
  end

  butterfly_8 #(
    .RESULT_BITS(EIGHT_BITS)
  ) u_butterfly (
    .clk(clk),
    .sample(butterfly_sample),
    .rounding(work_rounding),
    .result(butterfly_result)
  );

  always_comb begin
    for (int i = 0; i < 8; i++)
      eight[i] = signed'(butterfly_result[EIGHT_BITS*i +: EIGHT_BITS]);
  end

  // Hold the 16-point even part once its odd half is summed
  always_ff @(posedge clk) begin
    if (summed_odd16_end) begin
      for (int n = 0; n < 8; n++) begin
        sixteen[n] <= SIXTEEN_BITS'(eight[n]) + SIXTEEN_BITS'(lane_sum[ODD16_BASE+n]);
        sixteen[15-n] <= SIXTEEN_BITS'(eight[n]) - SIXTEEN_BITS'(lane_sum[ODD16_BASE+n]);
      end
    end
  end

  // Hold the first round of the 32-point odd half when the lanes are too few
  for (genvar v = 0; v < 16; v++) begin : g_odd32
    if (SPLIT && v < LANES) begin : g_held
      logic signed [ACCUMULATOR_BITS-1:0] held;

      always_ff @(posedge clk) begin
        if (summed_round_end)
          held <= lane_sum[v];
      end

      assign odd32_sum[v] = held;
    end else if (SPLIT) begin : g_second
      assign odd32_sum[v] = lane_sum[v-LANES];
    end else begin : g_direct
      assign odd32_sum[v] = lane_sum[v];
    end
  end

  // Combine even and odd parts into the output line
  for (genvar m = 0; m < MAX_POINTS; m++) begin : g_combine
    localparam int LOW = m < 16 ? m : 31 - m;
    localparam int MIRROR = m < 8 ? m : (m < 16 ? 15 - m : m % 8);

    logic signed [SUM_BITS-1:0] even_operand;
    logic signed [SUM_BITS-1:0] odd_operand;
    logic subtract;
    logic signed [SUM_BITS-1:0] total;

    always_comb begin
      if (work_size == 2'd3) begin
        even_operand = SUM_BITS'(sixteen[LOW]);
        odd_operand = SUM_BITS'(odd32_sum[LOW]);
        subtract = m >= 16;
      end else if (work_size == 2'd2) begin
        even_operand = SUM_BITS'(eight[MIRROR]);
        odd_operand = SUM_BITS'(lane_sum[ODD16_BASE + MIRROR]);
        subtract = m >= 8;
      end else begin
        even_operand = SUM_BITS'(eight[m % 8]);
        odd_operand = '0;
        subtract = 1'b0;
      end

      if (subtract)
        total = even_operand - odd_operand;
      else
        total = even_operand + odd_operand;

      if (work_desc.bypass)
        launch_value[m] = STORE_BITS'(work[m]);
      else
        launch_value[m] = STORE_BITS'(total >>> BASE_SHIFT);
    end
  end

  // Load the output line at launch, shift it down a beat per result
  always_ff @(posedge clk) begin
    if (launch) begin
      for (int m = 0; m < MAX_POINTS; m++)
        store[m] <= launch_value[m];
      store_desc <= work_desc;
      store_first <= work_first;
      store_last <= work_last;
      store_extra_shift <= work_extra_shift;
      store_width <= work_width;
    end else if (output_load) begin
      for (int m = 0; m < MAX_POINTS - 4; m++)
        store[m] <= store[m+4];
      store_first <= 1'b0;
    end
  end

  // Round off and clip the leading beat
  function automatic logic signed [RESULT_BITS-1:0] finish(
    input logic signed [STORE_BITS-1:0] value,
    input logic [1:0] extra_shift,
    input logic [1:0] width
  );
    logic signed [STORE_BITS-1:0] shifted;
    logic signed [STORE_BITS-1:0] high;
    logic signed [STORE_BITS-1:0] low;
    if (FIRST) begin
      shifted = value;
      high = STORE_BITS'(32767);
    end else begin
      shifted = value >>> extra_shift;
      high = STORE_BITS'((32'd256 << width) - 32'd1);
    end
    low = -high - STORE_BITS'(1);
    if (shifted > high)
      finish = RESULT_BITS'(high);
    else if (shifted < low)
      finish = RESULT_BITS'(low);
    else
      finish = RESULT_BITS'(shifted);
  endfunction

  always_ff @(posedge clk) begin
    if (output_load) begin
      for (int e = 0; e < 4; e++)
        beat[e] <= finish(store[e], store_extra_shift, store_width);
      result_desc <= store_desc;
      result_first <= store_first;
      result_last <= store_last && store_count == 4'd1;
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++)
      result_data[RESULT_BITS*e +: RESULT_BITS] = beat[e];
  end

  // Handshakes
  assign take = line_valid && line_ready;
  assign output_load = store_count != 4'd0 && (!result_valid || result_ready);

  // Next state of the control, so that launch and ready come from flops
  logic work_valid_next;
  logic [1:0] work_age_next;
  logic work_mac_next;
  logic mac_done_next;
  logic [3:0] store_count_next;
  logic result_valid_next;
  logic complete_next;
  logic launch_next;

  always_comb begin
    work_valid_next = take || (work_valid && !launch);

    if (take)
      work_age_next = 2'd0;
    else if (work_age == 2'd2)
      work_age_next = 2'd2;
    else
      work_age_next = work_age + 2'd1;

    if (take)
      work_mac_next = !line_desc.bypass && line_size[1];
    else
      work_mac_next = work_mac;

    mac_done_next = (mac_done && !launch) || product_line_end;

    if (launch)
      store_count_next = 4'd1 << work_size;
    else if (output_load)
      store_count_next = store_count - 4'd1;
    else
      store_count_next = store_count;

    result_valid_next = output_load || (result_valid && !result_ready);

    if (work_mac_next)
      complete_next = work_valid_next && mac_done_next;
    else
      complete_next = work_valid_next && work_age_next == 2'd2;

    launch_next = complete_next && store_count_next == 4'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      work_valid <= 1'b0;
      work_age <= '0;
      mac_done <= 1'b0;
      store_count <= '0;
      result_valid <= 1'b0;
      launch <= 1'b0;
      line_ready <= 1'b0;
      busy_state <= 1'b0;
    end else begin
      work_valid <= work_valid_next;
      work_age <= work_age_next;
      mac_done <= mac_done_next;
      store_count <= store_count_next;
      result_valid <= result_valid_next;
      launch <= launch_next;
      line_ready <= !work_valid_next || launch_next;
      busy_state <= work_valid_next || store_count_next != 4'd0 || result_valid_next;
    end
  end

  // A waiting line must open the clock gate before the engine can take it
  assign busy = busy_state || line_valid;

endmodule
