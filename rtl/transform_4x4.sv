// 4x4 transform path

module transform_4x4
  import transform_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  input  logic small_valid,
  output logic small_ready,
  input  logic [63:0] small_data,
  input  logic small_first,
  // The shape field is always 4x4 on this path.
  // verilator lint_off UNUSEDSIGNAL
  input  block_desc_t small_desc,
  // verilator lint_on UNUSEDSIGNAL

  output logic small_residual_valid,
  input  logic small_residual_ready,
  output logic [43:0] small_residual_data,
  output logic small_residual_last,

  output logic busy
);

  // Block mode carried with the data
  typedef struct packed {
    logic bypass;
    logic secondary;
    logic bit_depth_10;
    logic clip;
  } mode_t;

  // Products M[k][j] * x[k] of one vector, index 4*k + j, with M the DCT or the kernel K.
  // Each product uses at most two adders in series to fit the cycle. A bypassed vector passes x[j] in slot j.
  function automatic logic [16*23-1:0] products(input logic [63:0] vector, input logic [3:0] secondary, input logic bypass);
    logic signed [22:0] x [4];
    logic signed [22:0] times_3 [4];
    logic signed [22:0] times_5 [4];
    logic signed [22:0] times_7 [4];
    logic signed [22:0] times_17 [4];
    logic signed [22:0] times_33 [4];
    logic signed [22:0] x0_times_72;
    logic signed [22:0] x3_times_21;
    logic signed [22:0] kernel [16];
    logic signed [22:0] dct [16];
    logic signed [22:0] term;

    // Form shared multiples
    for (int k = 0; k < 4; k++) begin
      x[k] = 23'(signed'(vector[16*k +: 16]));
      times_3[k] = (x[k] <<< 1) + x[k];
      times_5[k] = (x[k] <<< 2) + x[k];
      times_7[k] = (x[k] <<< 3) - x[k];
      times_17[k] = (x[k] <<< 4) + x[k];
      times_33[k] = (x[k] <<< 5) + x[k];
    end
    x0_times_72 = (x[0] <<< 6) + (x[0] <<< 3);
    x3_times_21 = (x[3] <<< 4) + times_5[3];

    // Build kernel K: 34 58 72 81, 77 69 7 75, 79 33 75 58, 55 84 73 28
    kernel[0] = times_17[0] <<< 1;
    kernel[1] = (times_33[0] <<< 1) - (x[0] <<< 3);
    kernel[2] = x0_times_72;
    kernel[3] = (x[0] <<< 6) + times_17[0];
    kernel[4] = (times_5[1] <<< 4) - times_3[1];
    kernel[5] = (x[1] <<< 6) + times_5[1];
    kernel[6] = times_7[1];
    kernel[7] = (times_5[1] <<< 4) - times_5[1];
    kernel[8] = (times_5[2] <<< 4) - x[2];
    kernel[9] = times_33[2];
    kernel[10] = (times_5[2] <<< 4) - times_5[2];
    kernel[11] = (times_33[2] <<< 1) - (x[2] <<< 3);
    kernel[12] = (times_7[3] <<< 3) - x[3];
    kernel[13] = x3_times_21 <<< 2;
    kernel[14] = (times_7[3] <<< 3) + times_17[3];
    kernel[15] = times_7[3] <<< 2;

    // Build the DCT: 32 32 32 32, 42 17 17 42, 32 32 32 32, 17 42 42 17
    for (int j = 0; j < 4; j++) begin
      dct[j] = x[0] <<< 5;
      dct[8 + j] = x[2] <<< 5;
    end
    dct[4] = (x[1] <<< 5) + (times_5[1] <<< 1);
    dct[5] = times_17[1];
    dct[6] = times_17[1];
    dct[7] = dct[4];
    dct[12] = times_17[3];
    dct[13] = x3_times_21 <<< 1;
    dct[14] = x3_times_21 <<< 1;
    dct[15] = times_17[3];

    for (int index = 0; index < 16; index++) begin
      term = secondary[index / 4] ? kernel[index] : dct[index];
      if (bypass && (index < 4)) begin
        term = x[index];
      end
      products[23*index +: 23] = term;
    end
  endfunction

  // Reduce output j to a sum row and a carry row, with the sign pattern that both kernels share.
  // Two carry-save rows take the four terms, and their free carry inputs add the +1 of each inverted term.
  function automatic logic [47:0] combine(input logic [16*23-1:0] product, input int j);
    logic [3:0] negative;
    logic [23:0] term [4];
    logic [23:0] sum_first;
    logic [23:0] carry_first;
    logic [23:0] sum_second;
    logic [23:0] carry_second;
    logic [1:0] ones;
    case (j)
      0: negative = 4'b0000;
      1: negative = 4'b1100;
      2: negative = 4'b0110;
      default: negative = 4'b1010;
    endcase
    ones = (j == 0) ? 2'b00 : 2'b11;

    for (int k = 0; k < 4; k++) begin
      term[k] = 24'(signed'(product[23*(4*k + j) +: 23]));
      if (negative[k]) begin
        term[k] = ~term[k];
      end
    end

    sum_first = term[0] ^ term[1] ^ term[2];
    carry_first = {(term[0][22:0] & term[1][22:0]) | (term[0][22:0] & term[2][22:0]) | (term[1][22:0] & term[2][22:0]), ones[0]};
    sum_second = sum_first ^ carry_first ^ term[3];
    carry_second = {(sum_first[22:0] & carry_first[22:0]) | (sum_first[22:0] & term[3][22:0]) | (carry_first[22:0] & term[3][22:0]), ones[1]};
    combine = {carry_second, sum_second};
  endfunction

  logic take;
  mode_t beat_mode;
  logic [1:0] beat_column;
  logic [1:0] column_count;

  assign take = small_valid && small_ready;
  assign beat_mode.bypass = small_desc.bypass;
  assign beat_mode.secondary = small_desc.direction != DIRECTION_NONE;
  assign beat_mode.bit_depth_10 = small_desc.bit_depth_10;
  assign beat_mode.clip = small_desc.clip;
  assign beat_column = small_first ? 2'd0 : column_count;

  // Register the beat at the path's input.
  // The intake lies far from this path, so its wires end here, and the kernel select is copied
  // once for each coefficient to keep its fanout off the product adders.
  logic [63:0] input_data;
  logic input_valid;
  logic [1:0] input_column;
  mode_t input_mode;
  logic [3:0] input_secondary;

  always_ff @(posedge clk) begin
    input_data <= small_data;
    input_column <= beat_column;
    input_mode <= beat_mode;
  end

  for (genvar k = 0; k < 4; k++) begin : g_input_select
    (* keep *) logic secondary;

    always_ff @(posedge clk) begin
      secondary <= beat_mode.secondary;
    end

    assign input_secondary[k] = secondary;
  end

  // Form first-pass products
  logic [16*23-1:0] first_product;
  logic first_product_valid;
  logic [1:0] first_product_column;
  mode_t first_product_mode;

  always_ff @(posedge clk) begin
    first_product <= products(input_data, input_secondary, input_mode.bypass);
    first_product_column <= input_column;
    first_product_mode <= input_mode;
  end

  // Sum the first pass from bit 4 up
  logic signed [19:0] first_sum [4];
  logic first_sum_valid;
  logic [1:0] first_sum_column;
  mode_t first_sum_mode;

  // Add each output on a prefix adder, which synthesis would otherwise map as a carry chain
  logic [23:0] first_total [4];

  for (genvar j = 0; j < 4; j++) begin : g_first_adder
    logic [47:0] reduced;

    assign reduced = combine(first_product, j);

    mac_adder #(
      .WIDTH(24)
    ) u_adder (
      .augend(reduced[23:0]),
      .addend(reduced[47:24]),
      .total(first_total[j])
    );
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (first_product_mode.bypass) begin
        first_sum[j] <= {first_product[23*j +: 19], 1'b0};
      end else begin
        first_sum[j] <= 20'(first_total[j] >> 4);
      end
    end
    first_sum_column <= first_product_column;
    first_sum_mode <= first_product_mode;
  end

  // Round and clip the first pass to 16 bits
  logic [63:0] column;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [19:0] rounded;
      rounded = (first_sum[j] >>> 1) + signed'(20'(first_sum[j][0]));
      if (rounded > 20'sd32767) begin
        column[16*j +: 16] = 16'h7fff;
      end else if (rounded < -20'sd32768) begin
        column[16*j +: 16] = 16'h8000;
      end else begin
        column[16*j +: 16] = rounded[15:0];
      end
    end
  end

  // Store columns and hold a waiting block
  // Slices on separate gated clocks would be reported by Verilator as multiply driven.
  // verilator lint_off MULTIDRIVEN
  logic [3:0][63:0] columns;
  // verilator lint_on MULTIDRIVEN
  mode_t waiting_mode;
  logic waiting;
  // verilator lint_off MULTIDRIVEN
  logic [3:0][63:0] rows;
  // verilator lint_on MULTIDRIVEN
  mode_t rows_mode;
  logic [2:0] rows_left;
  logic issue;
  logic rows_free;
  logic last_column;
  logic load_direct;
  logic load_waiting;
  logic [63:0] fourth_column;

  assign last_column = first_sum_valid && (first_sum_column == 2'd3);
  assign rows_free = (rows_left == 3'd0) || ((rows_left == 3'd1) && issue);
  assign load_direct = last_column && rows_free;
  assign load_waiting = waiting && rows_free;
  assign fourth_column = waiting ? columns[3] : column;

  always_ff @(posedge clk) begin
    if (last_column) begin
      waiting_mode <= first_sum_mode;
    end
  end

  // Gate each stored column in three slices
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [2:0] column_clock;

    for (genvar k = 0; k < 3; k++) begin : g_slice
      localparam int LOW = 22*k;
      localparam int WIDTH = (k == 2) ? 20 : 22;

      clock_gate #(
        .DRIVE(8)
      ) u_gate_column (
        .clk(clk),
        .enable((first_sum_valid && (first_sum_column == 2'(c))) || reset),
        .test_enable(scan_enable),
        .gated_clk(column_clock[k])
      );

      always_ff @(posedge column_clock[k]) begin
        columns[c][LOW +: WIDTH] <= column[LOW +: WIDTH];
      end
    end
  end

  // Load rows transposed and shift up at each issue
  logic load_rows;
  logic [3:0][63:0] rows_loaded;
  logic [3:0][63:0] rows_next;

  assign load_rows = load_direct || load_waiting;

  for (genvar r = 0; r < 4; r++) begin : g_rows_loaded
    for (genvar c = 0; c < 3; c++) begin : g_element
      assign rows_loaded[r][16*c +: 16] = columns[c][16*r +: 16];
    end
    assign rows_loaded[r][48 +: 16] = fourth_column[16*r +: 16];
  end

  for (genvar r = 0; r < 3; r++) begin : g_rows_next
    assign rows_next[r] = load_rows ? rows_loaded[r] : rows[r + 1];
  end

  assign rows_next[3] = rows_loaded[3];

  // Gate rows 0 to 2, which also shift, in three slices each
  for (genvar r = 0; r < 3; r++) begin : g_row
    logic [2:0] row_clock;

    for (genvar k = 0; k < 3; k++) begin : g_slice
      localparam int LOW = 22*k;
      localparam int WIDTH = (k == 2) ? 20 : 22;

      clock_gate #(
        .DRIVE(8)
      ) u_gate_row (
        .clk(clk),
        .enable(load_rows || issue || reset),
        .test_enable(scan_enable),
        .gated_clk(row_clock[k])
      );

      always_ff @(posedge row_clock[k]) begin
        rows[r][LOW +: WIDTH] <= rows_next[r][LOW +: WIDTH];
      end
    end
  end

  // Gate row 3 and the row mode, which load only with the block
  logic [2:0] last_row_clock;

  for (genvar k = 0; k < 3; k++) begin : g_last_row_slice
    clock_gate #(
      .DRIVE(8)
    ) u_gate_last_row (
      .clk(clk),
      .enable(load_rows || reset),
      .test_enable(scan_enable),
      .gated_clk(last_row_clock[k])
    );
  end

  always_ff @(posedge last_row_clock[0]) begin
    rows[3][23:0] <= rows_next[3][23:0];
  end

  always_ff @(posedge last_row_clock[1]) begin
    rows[3][47:24] <= rows_next[3][47:24];
  end

  always_ff @(posedge last_row_clock[2]) begin
    rows[3][63:48] <= rows_next[3][63:48];
    rows_mode <= waiting ? waiting_mode : first_sum_mode;
  end

  // Copy the kernel select of the rows once for each coefficient
  logic [3:0] rows_secondary;

  for (genvar k = 0; k < 4; k++) begin : g_rows_select
    (* keep *) logic secondary;

    always_ff @(posedge last_row_clock[2]) begin
      secondary <= waiting ? waiting_mode.secondary : first_sum_mode.secondary;
    end

    assign rows_secondary[k] = secondary;
  end

  // Form second-pass products
  logic [16*23-1:0] second_product;
  logic second_product_valid;
  logic second_product_last;
  mode_t second_product_mode;

  always_ff @(posedge clk) begin
    second_product <= products(rows[0], rows_secondary, rows_mode.bypass);
    second_product_last <= rows_left == 3'd1;
    second_product_mode <= rows_mode;
  end

  // Sum the second pass from bit 9 up
  logic signed [15:0] second_sum [4];
  logic second_sum_valid;
  logic second_sum_last;
  logic [2:0] second_sum_shift;
  logic second_sum_narrow;

  logic [23:0] second_total [4];

  for (genvar j = 0; j < 4; j++) begin : g_second_adder
    logic [47:0] reduced;

    assign reduced = combine(second_product, j);

    mac_adder #(
      .WIDTH(24)
    ) u_adder (
      .augend(reduced[23:0]),
      .addend(reduced[47:24]),
      .total(second_total[j])
    );
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (second_product_mode.bypass) begin
        second_sum[j] <= second_product[23*j +: 16];
      end else begin
        second_sum[j] <= 16'(signed'(second_total[j]) >>> 9);
      end
    end
    second_sum_last <= second_product_last;

    // Shift 20 - bit depth for the DCT, 22 - bit depth for K, counted from bit 9
    case ({second_product_mode.bypass, second_product_mode.secondary, second_product_mode.bit_depth_10})
      3'b001: second_sum_shift <= 3'd1;
      3'b000: second_sum_shift <= 3'd3;
      3'b011: second_sum_shift <= 3'd3;
      3'b010: second_sum_shift <= 3'd5;
      default: second_sum_shift <= 3'd0;
    endcase
    second_sum_narrow <= second_product_mode.clip && !second_product_mode.bit_depth_10 && !second_product_mode.bypass;
  end

  // Round, shift and clip the second pass to bit depth + 1 or to the port width
  logic [43:0] residual;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [15:0] shifted;
      logic round;
      logic signed [15:0] value;
      logic signed [10:0] limit;
      shifted = second_sum[j] >>> second_sum_shift;
      round = (second_sum_shift == 3'd0) ? 1'b0 : second_sum[j][4'(second_sum_shift) - 4'd1];
      value = shifted + signed'(16'(round));
      limit = second_sum_narrow ? 11'sd255 : 11'sd1023;
      if (value > 16'(limit)) begin
        residual[11*j +: 11] = limit;
      end else if (value < -16'(limit) - 16'sd1) begin
        residual[11*j +: 11] = -limit - 11'sd1;
      end else begin
        residual[11*j +: 11] = value[10:0];
      end
    end
  end

  // Buffer results.
  // A row holds its entry from issue until the cycle after its transfer, four cycles at full rate,
  // so four entries let rows issue every cycle without looking at the output's ready.
  // verilator lint_off MULTIDRIVEN
  logic [3:0][43:0] result_data;
  logic [3:0] result_last;
  // verilator lint_on MULTIDRIVEN
  logic [1:0] result_write;
  logic [1:0] result_read;
  logic [2:0] result_count;
  logic [2:0] rows_held;
  logic result_take;

  assign result_take = small_residual_valid && small_residual_ready;
  assign small_residual_valid = result_count != 3'd0;
  assign small_residual_data = result_data[result_read];
  assign small_residual_last = result_last[result_read];
  assign issue = (rows_left != 3'd0) && (rows_held != 3'd4);

  // Gate each result entry in two slices
  for (genvar entry = 0; entry < 4; entry++) begin : g_result_entry
    logic [1:0] result_clock;

    for (genvar k = 0; k < 2; k++) begin : g_slice
      clock_gate #(
        .DRIVE(8)
      ) u_gate_result (
        .clk(clk),
        .enable((second_sum_valid && (result_write == 2'(entry))) || reset),
        .test_enable(scan_enable),
        .gated_clk(result_clock[k])
      );
    end

    always_ff @(posedge result_clock[0]) begin
      result_data[entry][21:0] <= residual[21:0];
    end

    always_ff @(posedge result_clock[1]) begin
      result_data[entry][43:22] <= residual[43:22];
      result_last[entry] <= second_sum_last;
    end
  end

  // Advance pointers and counts
  logic waiting_next;
  logic [2:0] rows_left_next;
  logic [1:0] column_count_next;
  logic column_in_flight;
  logic accept_block;

  assign waiting_next = (waiting && !rows_free) || (last_column && !rows_free);
  assign column_count_next = take ? beat_column + 2'd1 : column_count;

  always_comb begin
    rows_left_next = rows_left;
    if (load_direct || load_waiting) begin
      rows_left_next = 3'd4;
    end else if (issue) begin
      rows_left_next = rows_left - 3'd1;
    end
  end

  // Take a new block only when its columns cannot meet a waiting block in the column store.
  // A fourth column still in the pipeline may have to wait unless the rows are empty by then.
  assign column_in_flight = (take && (beat_column == 2'd3))
                            || (input_valid && (input_column == 2'd3))
                            || (first_product_valid && (first_product_column == 2'd3));
  assign accept_block = !waiting_next && (!column_in_flight || (rows_left_next == 3'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      first_product_valid <= 1'b0;
      first_sum_valid <= 1'b0;
      waiting <= 1'b0;
      rows_left <= 3'd0;
      second_product_valid <= 1'b0;
      second_sum_valid <= 1'b0;
      rows_held <= 3'd0;
      result_write <= 2'd0;
      result_read <= 2'd0;
      result_count <= 3'd0;
    end else begin
      input_valid <= take;
      first_product_valid <= input_valid;
      first_sum_valid <= first_product_valid;
      waiting <= waiting_next;
      rows_left <= rows_left_next;
      second_product_valid <= issue;
      second_sum_valid <= second_product_valid;
      rows_held <= rows_held + {2'd0, issue} - {2'd0, result_take};
      if (second_sum_valid) begin
        result_write <= result_write + 2'd1;
      end
      if (result_take) begin
        result_read <= result_read + 2'd1;
      end
      result_count <= result_count + {2'd0, second_sum_valid} - {2'd0, result_take};
    end
  end

  // Ready leaves reset high because the clock gate closes once reset ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      column_count <= 2'd0;
      small_ready <= 1'b1;
      busy <= 1'b0;
    end else begin
      column_count <= column_count_next;
      small_ready <= (column_count_next != 2'd0) || accept_block;
      busy <= (column_count_next != 2'd0)
              || take
              || input_valid
              || first_product_valid
              || first_sum_valid
              || waiting_next
              || (rows_left_next != 3'd0)
              || (rows_held + {2'd0, issue} - {2'd0, result_take} != 3'd0);
    end
  end

endmodule
