// Wavelet synthesis

module wavelet_synthesis
  import transform_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_enable,

  // Second-pass results
  input logic result_valid,
  output logic result_ready,
  input logic [4*LOW_BAND_BITS-1:0] result_data,
  input block_desc_t result_desc,
  input logic result_first,
  input logic result_last,

  // Main-path residuals
  output logic main_residual_valid,
  input logic main_residual_ready,
  output logic [4*RESIDUAL_BITS-1:0] main_residual_data,
  output logic main_residual_last,

  output logic busy
);

  localparam int GROUP_BITS = 4*RESIDUAL_BITS;

  // Treatment of a block
  typedef enum logic [1:0] {
    MODE_PASS = 2'd0,
    MODE_INTERPOLATE = 2'd1,
    MODE_EXTEND = 2'd2
  } mode_t;

  // Output sequence
  typedef enum logic [2:0] {
    STEP_IDLE = 3'd0,
    STEP_EVEN = 3'd1,
    STEP_ODD = 3'd2,
    STEP_FIRST = 3'd3,
    STEP_FILL = 3'd4,
    STEP_ZERO = 3'd5
  } step_t;

  // Input queue of two beats
  // The head is the group in use, and the tail gives the first sample of the next group.
  logic [1:0] queue_valid;
  // Slices on separate gated clocks would be reported by Verilator as multiply driven.
  // verilator lint_off MULTIDRIVEN
  logic [1:0][GROUP_BITS-1:0] queue_data;
  mode_t [1:0] queue_mode;
  logic [1:0] queue_narrow;
  logic [1:0] queue_short;
  logic [1:0] queue_last;
  // verilator lint_on MULTIDRIVEN

  logic result_take;
  logic queue_pop;
  mode_t result_mode;
  logic [GROUP_BITS-1:0] result_narrowed;

  always_comb begin
    if (!is_low_band(result_desc.shape)) begin
      result_mode = MODE_PASS;
    end else if (result_desc.bypass) begin
      result_mode = MODE_EXTEND;
    end else begin
      result_mode = MODE_INTERPOLATE;
    end
  end

  assign result_ready = !queue_valid[1];
  assign result_take = result_valid && result_ready;

  // Narrow to 11 bits, halving the low band for the vertical step
  always_comb begin
    for (int element = 0; element < 4; element++) begin
      if (result_mode == MODE_INTERPOLATE) begin
        result_narrowed[RESIDUAL_BITS*element +: RESIDUAL_BITS] = result_data[LOW_BAND_BITS*element+1 +: RESIDUAL_BITS];
      end else begin
        result_narrowed[RESIDUAL_BITS*element +: RESIDUAL_BITS] = result_data[LOW_BAND_BITS*element +: RESIDUAL_BITS];
      end
    end
  end

  // Load the head from the tail or the input, and the tail from the input
  logic [1:0] queue_load;
  logic head_from_tail;
  logic [1:0] head_clock;
  logic [1:0] tail_clock;

  assign queue_load[0] = queue_pop || !queue_valid[0];
  assign queue_load[1] = !queue_valid[1];
  assign head_from_tail = queue_pop && queue_valid[1];

  for (genvar k = 0; k < 2; k++) begin : g_queue_slice
    clock_gate #(
      .DRIVE(8)
    ) u_gate_head (
      .clk(clk),
      .enable(queue_load[0] || reset),
      .test_enable(scan_enable),
      .gated_clk(head_clock[k])
    );

    clock_gate #(
      .DRIVE(8)
    ) u_gate_tail (
      .clk(clk),
      .enable(queue_load[1] || reset),
      .test_enable(scan_enable),
      .gated_clk(tail_clock[k])
    );
  end

  always_ff @(posedge head_clock[0]) begin
    if (head_from_tail) begin
      queue_data[0][23:0] <= queue_data[1][23:0];
    end else begin
      queue_data[0][23:0] <= result_narrowed[23:0];
    end
  end

  always_ff @(posedge head_clock[1]) begin
    if (head_from_tail) begin
      queue_data[0][GROUP_BITS-1:24] <= queue_data[1][GROUP_BITS-1:24];
      queue_mode[0] <= queue_mode[1];
      queue_narrow[0] <= queue_narrow[1];
      queue_short[0] <= queue_short[1];
      queue_last[0] <= queue_last[1];
    end else begin
      queue_data[0][GROUP_BITS-1:24] <= result_narrowed[GROUP_BITS-1:24];
      queue_mode[0] <= result_mode;
      queue_narrow[0] <= result_desc.shape == SHAPE_16X64;
      queue_short[0] <= result_desc.shape == SHAPE_64X16;
      queue_last[0] <= result_last;
    end
  end

  always_ff @(posedge tail_clock[0]) begin
    queue_data[1][23:0] <= result_narrowed[23:0];
  end

  always_ff @(posedge tail_clock[1]) begin
    queue_data[1][GROUP_BITS-1:24] <= result_narrowed[GROUP_BITS-1:24];
    queue_mode[1] <= result_mode;
    queue_narrow[1] <= result_desc.shape == SHAPE_16X64;
    queue_short[1] <= result_desc.shape == SHAPE_64X16;
    queue_last[1] <= result_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else if (queue_pop) begin
      queue_valid[0] <= queue_valid[1] || result_take;
      queue_valid[1] <= queue_valid[1] && result_take;
    end else if (result_take) begin
      queue_valid[0] <= 1'b1;
      queue_valid[1] <= queue_valid[0];
    end
  end

  // Upper row
  // An even row rotates it a group every second beat. An odd row refills it from the queue with the next
  // low-band row as it goes. The first row of a block is emitted from the queue and loaded on the way.
  // verilator lint_off MULTIDRIVEN
  logic [7:0][GROUP_BITS-1:0] upper_group;
  // verilator lint_on MULTIDRIVEN
  logic upper_valid;
  logic upper_narrow;
  logic upper_last;

  step_t step;
  logic [3:0] beat;
  logic [4:0] zero_rows;
  logic odd_chain_held;
  logic extend_narrow;
  logic extend_short;
  logic extend_last;

  logic advance;
  logic emit;
  logic emit_ready;
  logic odd_ready;
  logic first_ready;
  logic odd_chain;
  logic head_interpolate;
  logic head_pass;
  logic step_idle;
  logic step_even;
  logic step_odd;
  logic step_first;
  logic upper_shift;
  logic row_end;
  logic extend_end;
  logic extend_data_end;

  assign head_interpolate = queue_valid[0] && (queue_mode[0] == MODE_INTERPOLATE);
  assign head_pass = queue_valid[0] && (queue_mode[0] != MODE_INTERPOLATE);
  assign step_idle = step == STEP_IDLE;
  assign step_even = step == STEP_EVEN;
  assign step_odd = step == STEP_ODD;
  assign step_first = step == STEP_FIRST;

  // Last beat of a row, decoded for each kind of row
  // A narrow row has 4 output beats and a wide one 16, of which an extended row takes 2 or 8 from the queue.
  assign row_end = (&beat[1:0]) && (upper_narrow || (&beat[3:2]));
  assign extend_end = (&beat[1:0]) && (extend_narrow || (&beat[3:2]));
  assign extend_data_end = beat[0] && (queue_narrow[0] || (&beat[2:1]));

  // An odd row takes the next low-band row with it, unless it repeats the last row of a block.
  // The next block's first row rides along only if it is already arriving and has the same width.
  // The choice is made on the first beat and held, because shifts and pops come on second beats only.
  assign odd_chain = (beat == 4'd0) ? (!upper_last || (head_interpolate && (queue_narrow[0] == upper_narrow))) : odd_chain_held;

  // Decide emission, shifts and pops
  // They are spelled out for each step to keep the queue and shift enables shallow.
  assign first_ready = queue_valid[0] && (!beat[0] || row_end || queue_valid[1]);
  assign odd_ready = upper_last ? (!beat[0] || !odd_chain_held || queue_valid[0]) : first_ready;

  always_comb begin
    case (step)
      STEP_EVEN: emit_ready = 1'b1;
      STEP_ODD: emit_ready = odd_ready;
      STEP_FIRST: emit_ready = first_ready;
      STEP_FILL: emit_ready = 1'b1;
      STEP_ZERO: emit_ready = 1'b1;
      STEP_IDLE: emit_ready = head_pass;
      default: emit_ready = 1'b0;
    endcase
  end

  assign emit = advance && emit_ready;
  assign upper_shift = advance && beat[0] && (step_even || (step_odd && odd_ready) || (step_first && first_ready));
  assign queue_pop = (advance && step_idle && head_pass) || (advance && beat[0] && ((step_odd && odd_chain_held && odd_ready) || (step_first && first_ready)));

  // Shift the upper row
  logic [GROUP_BITS-1:0] upper_entry;
  logic [GROUP_BITS-1:0] upper_next [8];

  assign upper_entry = step_even ? upper_group[0] : queue_data[0];

  always_comb begin
    for (int group = 0; group < 7; group++) begin
      upper_next[group] = upper_group[group+1];
    end
    upper_next[7] = upper_entry;
    if (upper_narrow) begin
      upper_next[1] = upper_entry;
    end
  end

  // Gate each group of the upper row in two slices
  for (genvar group = 0; group < 8; group++) begin : g_upper_group
    logic [1:0] upper_clock;

    for (genvar k = 0; k < 2; k++) begin : g_slice
      localparam int LOW = 22*k;

      clock_gate #(
        .DRIVE(8)
      ) u_gate_upper (
        .clk(clk),
        .enable(upper_shift || reset),
        .test_enable(scan_enable),
        .gated_clk(upper_clock[k])
      );

      always_ff @(posedge upper_clock[k]) begin
        upper_group[group][LOW +: 22] <= upper_next[group][LOW +: 22];
      end
    end
  end

  // Track the upper row
  always_ff @(posedge clk) begin
    if (reset) begin
      upper_valid <= 1'b0;
    end else begin
      if (emit && step_first && row_end) begin
        upper_valid <= 1'b1;
      end
      if (emit && step_odd && row_end && !odd_chain_held) begin
        upper_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_idle && head_interpolate) begin
      upper_narrow <= queue_narrow[0];
    end else if (queue_pop && step_odd && row_end) begin
      upper_narrow <= queue_narrow[0];
    end
    if (queue_pop && !step_idle && row_end) begin
      upper_last <= queue_last[0];
    end
  end

  // Step through the output rows
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_IDLE;
      beat <= '0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (emit && (queue_mode[0] == MODE_EXTEND)) begin
            beat <= beat + 4'd1;
            if (extend_data_end) begin
              step <= STEP_FILL;
            end
          end else if (head_interpolate) begin
            step <= STEP_FIRST;
          end
        end
        STEP_EVEN, STEP_ODD, STEP_FIRST: begin
          if (emit && row_end) begin
            beat <= '0;
            if (step != STEP_ODD) begin
              step <= STEP_ODD;
            end else if (odd_chain_held) begin
              step <= STEP_EVEN;
            end else begin
              step <= STEP_IDLE;
            end
          end else if (emit) begin
            beat <= beat + 4'd1;
          end
        end
        default: begin
          if (emit && extend_end) begin
            beat <= '0;
            if ((step == STEP_ZERO) && (zero_rows == 5'd0)) begin
              step <= STEP_IDLE;
            end else if ((step == STEP_FILL) && !extend_last) begin
              step <= STEP_IDLE;
            end else begin
              step <= STEP_ZERO;
            end
          end else if (emit) begin
            beat <= beat + 4'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (emit && (step == STEP_ODD)) begin
      odd_chain_held <= odd_chain;
    end
  end

  // Remember the extended block while its zeros go out
  always_ff @(posedge clk) begin
    if (emit && (step == STEP_IDLE)) begin
      extend_narrow <= queue_narrow[0];
      extend_short <= queue_short[0];
      extend_last <= queue_last[0];
    end
    if (emit && (step == STEP_FILL) && extend_end) begin
      zero_rows <= extend_short ? 5'd7 : 5'd31;
    end else if (emit && (step == STEP_ZERO) && extend_end) begin
      zero_rows <= zero_rows - 5'd1;
    end
  end

  // Window of the row pair
  // The two beats of a group use its samples 0 to 2 and 2 to 4. Sample 4 is the first of the next group,
  // or the last sample repeated at the end of the row.
  logic signed [RESIDUAL_BITS-1:0] upper_window [5];
  logic signed [RESIDUAL_BITS-1:0] lower_window [5];
  logic signed [RESIDUAL_BITS-1:0] upper_pick [3];
  logic signed [RESIDUAL_BITS-1:0] lower_pick [3];
  logic signed [RESIDUAL_BITS:0] vertical_sum [3];

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      upper_window[sample] = upper_group[0][RESIDUAL_BITS*sample +: RESIDUAL_BITS];
      lower_window[sample] = queue_data[0][RESIDUAL_BITS*sample +: RESIDUAL_BITS];
    end
    upper_window[4] = row_end ? upper_window[3] : upper_group[1][RESIDUAL_BITS-1:0];
    lower_window[4] = row_end ? lower_window[3] : queue_data[1][RESIDUAL_BITS-1:0];
    for (int sample = 0; sample < 3; sample++) begin
      upper_pick[sample] = beat[0] ? upper_window[sample+2] : upper_window[sample];
      lower_pick[sample] = beat[0] ? lower_window[sample+2] : lower_window[sample];
      vertical_sum[sample] = upper_pick[sample] + lower_pick[sample];
    end
  end

  // Stage 1: vertical step
  logic vertical_valid;
  logic vertical_interpolate;
  logic vertical_last;
  logic signed [RESIDUAL_BITS-1:0] vertical_sample [4];
  logic emit_last;

  always_comb begin
    case (step)
      STEP_ODD: emit_last = upper_last && row_end;
      STEP_ZERO: emit_last = (zero_rows == 5'd0) && extend_end;
      STEP_IDLE: emit_last = queue_last[0] && (queue_mode[0] == MODE_PASS);
      default: emit_last = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      vertical_interpolate <= (step == STEP_EVEN) || (step == STEP_ODD) || (step == STEP_FIRST);
      vertical_last <= emit_last;
      for (int sample = 0; sample < 4; sample++) begin
        if (step == STEP_IDLE) begin
          vertical_sample[sample] <= queue_data[0][RESIDUAL_BITS*sample +: RESIDUAL_BITS];
        end else if (sample == 3) begin
          vertical_sample[sample] <= '0;
        end else if ((step == STEP_ODD) && !upper_last) begin
          vertical_sample[sample] <= vertical_sum[sample][RESIDUAL_BITS:1];
        end else if ((step == STEP_EVEN) || (step == STEP_ODD)) begin
          vertical_sample[sample] <= upper_pick[sample];
        end else if (step == STEP_FIRST) begin
          vertical_sample[sample] <= lower_pick[sample];
        end else begin
          vertical_sample[sample] <= '0;
        end
      end
    end
  end

  // Stage 2: horizontal step into the output pair
  logic [1:0] pair_valid;
  // verilator lint_off MULTIDRIVEN
  logic [1:0][GROUP_BITS-1:0] pair_data;
  logic [1:0] pair_last;
  // verilator lint_on MULTIDRIVEN
  logic pair_write;
  logic pair_space;
  logic residual_take;
  logic signed [RESIDUAL_BITS:0] horizontal_sum [2];
  logic [GROUP_BITS-1:0] output_beat;

  assign horizontal_sum[0] = vertical_sample[0] + vertical_sample[1];
  assign horizontal_sum[1] = vertical_sample[1] + vertical_sample[2];

  always_comb begin
    if (vertical_interpolate) begin
      output_beat = {horizontal_sum[1][RESIDUAL_BITS:1], vertical_sample[1], horizontal_sum[0][RESIDUAL_BITS:1], vertical_sample[0]};
    end else begin
      output_beat = {vertical_sample[3], vertical_sample[2], vertical_sample[1], vertical_sample[0]};
    end
  end

  assign pair_space = !(pair_valid[0] && pair_valid[1]);
  assign advance = !vertical_valid || pair_space;
  assign pair_write = vertical_valid && pair_space;

  always_ff @(posedge clk) begin
    if (reset) begin
      vertical_valid <= 1'b0;
    end else if (advance) begin
      vertical_valid <= emit;
    end
  end

  // Output pair, written and read in turn
  logic pair_write_pointer;
  logic pair_read_pointer;

  assign main_residual_valid = pair_valid[pair_read_pointer];
  assign main_residual_data = pair_data[pair_read_pointer];
  assign main_residual_last = pair_last[pair_read_pointer];
  assign residual_take = main_residual_valid && main_residual_ready;

  // Gate each pair entry in two slices
  for (genvar entry = 0; entry < 2; entry++) begin : g_pair_entry
    logic [1:0] pair_clock;

    for (genvar k = 0; k < 2; k++) begin : g_slice
      clock_gate #(
        .DRIVE(8)
      ) u_gate_pair (
        .clk(clk),
        .enable((pair_write && (pair_write_pointer == 1'(entry))) || reset),
        .test_enable(scan_enable),
        .gated_clk(pair_clock[k])
      );
    end

    always_ff @(posedge pair_clock[0]) begin
      pair_data[entry][21:0] <= output_beat[21:0];
    end

    always_ff @(posedge pair_clock[1]) begin
      pair_data[entry][GROUP_BITS-1:22] <= output_beat[GROUP_BITS-1:22];
      pair_last[entry] <= vertical_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= '0;
      pair_write_pointer <= 1'b0;
      pair_read_pointer <= 1'b0;
    end else begin
      if (pair_write) begin
        pair_valid[pair_write_pointer] <= 1'b1;
        pair_write_pointer <= !pair_write_pointer;
      end
      if (residual_take) begin
        pair_valid[pair_read_pointer] <= 1'b0;
        pair_read_pointer <= !pair_read_pointer;
      end
    end
  end

  // Work held or offered
  // The offered beat counts, so that a gated clock runs for the edge that takes it.
  assign busy = result_valid || (|queue_valid) || upper_valid || (step != STEP_IDLE) || vertical_valid || (|pair_valid);

endmodule
