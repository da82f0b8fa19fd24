// 4x4 transform path

module transform_4x4
  import transform_pkg::*;
(
  input  logic clk,
  input  logic reset,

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

  // Magnitudes of T[k][j] * x[k] (DCT) or K[k][j] * x[k], index 4*k + j.
  // Both kernels share one sign pattern, applied when the terms are summed.
  function automatic logic [16*24-1:0] multiples(input logic [63:0] vector, input logic secondary);
    logic signed [23:0] x [4];
    logic signed [23:0] term [16];
    logic signed [23:0] x0_3;
    logic signed [23:0] x0_9;
    logic signed [23:0] x1_5;
    logic signed [23:0] x2_3;
    logic signed [23:0] x3_7;
    logic signed [23:0] x3_9;
    logic signed [23:0] k1_69;
    logic signed [23:0] k1_77;
    logic signed [23:0] k2_75;
    logic signed [23:0] k3_84;
    for (int k = 0; k < 4; k++) begin
      x[k] = 24'(signed'(vector[16*k +: 16]));
    end

    // Shared partial terms
    x0_3 = (x[0] <<< 1) + x[0];
    x0_9 = (x[0] <<< 3) + x[0];
    x1_5 = (x[1] <<< 2) + x[1];
    x2_3 = (x[2] <<< 1) + x[2];
    x3_7 = (x[3] <<< 3) - x[3];
    x3_9 = (x[3] <<< 3) + x[3];
    k1_69 = (x[1] <<< 6) + x1_5;
    k1_77 = k1_69 + (x[1] <<< 3);
    k2_75 = (x[2] <<< 6) + (x[2] <<< 3) + x2_3;
    k3_84 = (x3_7 <<< 3) + (x3_7 <<< 2);

    if (secondary) begin
      term[0] = (x[0] <<< 5) + (x[0] <<< 1);
      term[1] = (x[0] <<< 6) - (x0_3 <<< 1);
      term[2] = x0_9 <<< 3;
      term[3] = (x0_9 <<< 3) + x0_9;
      term[4] = k1_77;
      term[5] = k1_69;
      term[6] = (x[1] <<< 3) - x[1];
      term[7] = k1_77 - (x[1] <<< 1);
      term[8] = k2_75 + (x[2] <<< 2);
      term[9] = (x[2] <<< 5) + x[2];
      term[10] = k2_75;
      term[11] = (x[2] <<< 6) - (x2_3 <<< 1);
      term[12] = (x[3] <<< 6) - x3_9;
      term[13] = k3_84;
      term[14] = (x[3] <<< 6) + x3_9;
      term[15] = x3_7 <<< 2;
    end else begin
      for (int j = 0; j < 4; j++) begin
        term[j] = x[0] <<< 5;
        term[8 + j] = x[2] <<< 5;
      end
      term[4] = ((x[1] <<< 4) + x1_5) <<< 1;
      term[5] = (x[1] <<< 4) + x[1];
      term[6] = term[5];
      term[7] = term[4];
      term[12] = (x[3] <<< 4) + x[3];
      term[13] = k3_84 >>> 1;
      term[14] = term[13];
      term[15] = term[12];
    end

    for (int index = 0; index < 16; index++) begin
      multiples[24*index +: 24] = term[index];
    end
  endfunction

  // Sum four terms with the shared sign pattern
  function automatic logic signed [25:0] combine(input logic [16*24-1:0] term, input int j);
    logic [3:0] negative;
    logic signed [25:0] sum;
    case (j)
      0: negative = 4'b0000;
      1: negative = 4'b1100;
      2: negative = 4'b0110;
      default: negative = 4'b1010;
    endcase
    sum = 26'(signed'(term[24*j +: 24]));
    for (int k = 1; k < 4; k++) begin
      if (negative[k]) begin
        sum = sum - 26'(signed'(term[24*(4*k + j) +: 24]));
      end else begin
        sum = sum + 26'(signed'(term[24*(4*k + j) +: 24]));
      end
    end
    combine = sum;
  endfunction

  // Block mode carried with each beat
  typedef struct packed {
    logic bypass;
    logic secondary;
    logic bit_depth_10;
    logic clip;
  } mode_t;

  logic take;
  mode_t beat_mode;

  assign take = small_valid && small_ready;
  assign beat_mode.bypass = small_desc.bypass;
  assign beat_mode.secondary = small_desc.direction != DIRECTION_NONE;
  assign beat_mode.bit_depth_10 = small_desc.bit_depth_10;
  assign beat_mode.clip = small_desc.clip;

  // Column terms of the first pass
  logic [16*24-1:0] first_terms;
  logic [63:0] first_vector;
  logic first_product_valid;
  logic [1:0] first_product_column;
  mode_t first_product_mode;
  logic [1:0] beat_column;
  logic [1:0] column_count;

  assign beat_column = small_first ? 2'd0 : column_count;

  always_ff @(posedge clk) begin
    first_terms <= multiples(small_data, beat_mode.secondary);
    first_vector <= small_data;
    first_product_column <= beat_column;
    first_product_mode <= beat_mode;
  end

  // Round and clip the first pass
  logic signed [15:0] first_result [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [25:0] shifted;
      shifted = (combine(first_terms, j) + 26'sd16) >>> 5;
      if (first_product_mode.bypass) begin
        first_result[j] = first_vector[16*j +: 16];
      end else if (shifted > 26'sd32767) begin
        first_result[j] = 16'sd32767;
      end else if (shifted < -26'sd32768) begin
        first_result[j] = -16'sd32768;
      end else begin
        first_result[j] = 16'(shifted);
      end
    end
  end

  // Transpose columns, then copy the block out for the row pass
  logic signed [15:0] columns [4][4];
  logic signed [15:0] rows [4][4];
  mode_t rows_mode;
  logic load_rows;

  assign load_rows = first_product_valid && (first_product_column == 2'd3);

  always_ff @(posedge clk) begin
    if (first_product_valid) begin
      for (int n = 0; n < 4; n++) begin
        columns[first_product_column][n] <= first_result[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_rows) begin
      for (int n = 0; n < 4; n++) begin
        for (int c = 0; c < 3; c++) begin
          rows[n][c] <= columns[c][n];
        end
        rows[n][3] <= first_result[n];
      end
      rows_mode <= first_product_mode;
    end
  end

  // Row sequencer
  logic row_active;
  logic [1:0] row_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_active <= 1'b0;
      row_index <= 2'd0;
    end else if (load_rows) begin
      row_active <= 1'b1;
      row_index <= 2'd0;
    end else if (row_active) begin
      row_active <= row_index != 2'd3;
      row_index <= row_index + 2'd1;
    end
  end

  // Row terms of the second pass
  logic [16*24-1:0] second_terms;
  logic [63:0] row_vector;
  logic [63:0] second_vector;
  logic second_product_valid;
  logic second_product_last;
  mode_t second_product_mode;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_vector[16*k +: 16] = rows[row_index][k];
    end
  end

  always_ff @(posedge clk) begin
    second_terms <= multiples(row_vector, rows_mode.secondary);
    second_vector <= row_vector;
    second_product_last <= row_index == 2'd3;
    second_product_mode <= rows_mode;
  end

  // Round and clip the second pass
  logic [43:0] second_result;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [25:0] sum;
      logic signed [25:0] offset;
      logic signed [25:0] total;
      logic signed [25:0] shifted;
      logic signed [10:0] limit;
      logic signed [10:0] sample;

      // Bypass passes the row through, saturated below
      if (second_product_mode.bypass) begin
        sum = 26'(signed'(second_vector[16*j +: 16]));
      end else begin
        sum = combine(second_terms, j);
      end

      // Shift 20 - bit depth for the DCT, 22 - bit depth for the kernel K
      case ({second_product_mode.bypass, second_product_mode.secondary, second_product_mode.bit_depth_10})
        3'b001: offset = 26'sd512;
        3'b000: offset = 26'sd2048;
        3'b011: offset = 26'sd2048;
        3'b010: offset = 26'sd8192;
        default: offset = 26'sd0;
      endcase
      total = sum + offset;
      case ({second_product_mode.bypass, second_product_mode.secondary, second_product_mode.bit_depth_10})
        3'b001: shifted = total >>> 10;
        3'b000: shifted = total >>> 12;
        3'b011: shifted = total >>> 12;
        3'b010: shifted = total >>> 14;
        default: shifted = total;
      endcase

      // Clip to bit depth + 1, or to the port width
      if (second_product_mode.bypass || !second_product_mode.clip || second_product_mode.bit_depth_10) begin
        limit = 11'sd1023;
      end else begin
        limit = 11'sd255;
      end
      if (shifted > 26'(limit)) begin
        sample = limit;
      end else if (shifted < -26'(limit) - 26'sd1) begin
        sample = -limit - 11'sd1;
      end else begin
        sample = 11'(shifted);
      end
      second_result[11*j +: 11] = sample;
    end
  end

  // Result buffer of two blocks
  logic [43:0] result_data [8];
  logic result_last [8];
  logic [2:0] result_write;
  logic [2:0] result_read;
  logic [3:0] result_count;
  logic result_take;

  assign result_take = small_residual_valid && small_residual_ready;
  assign small_residual_valid = result_count != 4'd0;
  assign small_residual_data = result_data[result_read];
  assign small_residual_last = result_last[result_read];

  always_ff @(posedge clk) begin
    if (second_product_valid) begin
      result_data[result_write] <= second_result;
      result_last[result_write] <= second_product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_product_valid <= 1'b0;
      second_product_valid <= 1'b0;
      result_write <= 3'd0;
      result_read <= 3'd0;
      result_count <= 4'd0;
    end else begin
      first_product_valid <= take;
      second_product_valid <= row_active;
      if (second_product_valid) begin
        result_write <= result_write + 3'd1;
      end
      if (result_take) begin
        result_read <= result_read + 3'd1;
      end
      result_count <= result_count + {3'd0, second_product_valid} - {3'd0, result_take};
    end
  end

  // Reserve buffer room for a whole block at its first beat
  logic [1:0] reserved;
  logic [1:0] reserved_next;
  logic [1:0] column_count_next;

  assign reserved_next = reserved + {1'b0, take && small_first}
                         - {1'b0, result_take && small_residual_last};
  assign column_count_next = take ? beat_column + 2'd1 : column_count;

  // Ready leaves reset high because the clock gate closes once reset ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 2'd0;
      column_count <= 2'd0;
      small_ready <= 1'b1;
      busy <= 1'b0;
    end else begin
      reserved <= reserved_next;
      column_count <= column_count_next;
      small_ready <= (column_count_next != 2'd0) || (reserved_next != 2'd2);
      busy <= reserved_next != 2'd0;
    end
  end

endmodule
