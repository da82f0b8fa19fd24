// Multiply-accumulate lane

module mac_lane
  import transform_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int PRODUCT_BITS = 22,
  parameter int ACCUMULATOR_BITS = 25
) (
  input  logic clk,
  input  logic reset,

  // Step being issued
  input  logic step_size32,
  input  logic step_round,
  input  logic [3:0] step_index,

  // Issued coefficients and controls
  input  logic signed [COEFF_BITS-1:0] odd_coefficient,
  input  logic signed [COEFF_BITS-1:0] quarter_coefficient,
  input  logic issue_valid,
  input  logic issue_first,

  output logic signed [ACCUMULATOR_BITS-1:0] sum
);

  // Lane schedule
  localparam bit SPLIT = LANES < 16;
  localparam bit MERGED = LANES >= 24;
  localparam int ODD16_BASE = SPLIT ? 16 - LANES : (MERGED ? 16 : 0);
  localparam bit ODD16_ROUND = SPLIT;
  localparam bit ODD32_ROUND = !MERGED && !SPLIT;
  localparam bit ODD16_LANE = INDEX >= ODD16_BASE && INDEX < ODD16_BASE + 8;
  localparam int ODD16_COLUMN = ODD16_LANE ? INDEX - ODD16_BASE : 0;

  // Odd rows of the 32-point matrix, row 2j+1 by column
  localparam int ODD32 [16][16] = '{
    '{45,  45,  44,  43,  41,  39,  36,  34,  30,  27,  23,  19,  15,  11,   7,   2},
    '{45,  41,  34,  23,  11,  -2, -15, -27, -36, -43, -45, -44, -39, -30, -19,  -7},
    '{44,  34,  15,  -7, -27, -41, -45, -39, -23,  -2,  19,  36,  45,  43,  30,  11},
    '{43,  23,  -7, -34, -45, -36, -11,  19,  41,  44,  27,  -2, -30, -45, -39, -15},
    '{41,  11, -27, -45, -30,   7,  39,  43,  15, -23, -45, -34,   2,  36,  44,  19},
    '{39,  -2, -41, -36,   7,  43,  34, -11, -44, -30,  15,  45,  27, -19, -45, -23},
    '{36, -15, -45, -11,  39,  34, -19, -45,  -7,  41,  30, -23, -44,  -2,  43,  27},
    '{34, -27, -39,  19,  43, -11, -45,   2,  45,   7, -44, -15,  41,  23, -36, -30},
    '{30, -36, -23,  41,  15, -44,  -7,  45,  -2, -45,  11,  43, -19, -39,  27,  34},
    '{27, -43,  -2,  44, -23, -30,  41,   7, -45,  19,  34, -39, -11,  45, -15, -36},
    '{23, -45,  19,  27, -45,  15,  30, -44,  11,  34, -43,   7,  36, -41,   2,  39},
    '{19, -44,  36,  -2, -34,  45, -23, -15,  43, -39,   7,  30, -45,  27,  11, -41},
    '{15, -39,  45, -30,   2,  27, -44,  41, -19, -11,  36, -45,  34,  -7, -23,  43},
    '{11, -30,  43, -45,  36, -19,  -2,  23, -39,  45, -41,  27,  -7, -15,  34, -44},
    '{ 7, -19,  30, -39,  44, -45,  43, -36,  27, -15,   2,  11, -23,  34, -41,  45},
    '{ 2,  -7,  11, -15,  19, -23,  27, -30,  34, -36,  39, -41,  43, -44,  45, -45}
  };

  // Odd rows of the 16-point matrix, row 2j+1 by column
  localparam int ODD16 [8][8] = '{
    '{45,  43,  40,  35,  29,  21,  13,   4},
    '{43,  29,   4, -21, -40, -45, -35, -13},
    '{40,   4, -35, -43, -13,  29,  45,  21},
    '{35, -21, -43,   4,  45,  13, -40, -29},
    '{29, -40, -13,  45,  -4, -43,  21,  35},
    '{21, -45,  29,  13, -43,  35,   4, -40},
    '{13, -35,  45, -40,  21,   4, -29,  43},
    '{ 4, -13,  21, -29,  35, -40,  43, -45}
  };

  // Whether this lane works on the 16-point odd half in a round
  function automatic logic on_odd16(input logic size32, input logic round);
    on_odd16 = ODD16_LANE && (!size32 || round == ODD16_ROUND);
  endfunction

  // Output of the 32-point odd half that this lane accumulates in a round, or -1
  function automatic int odd32_output(input logic round);
    odd32_output = -1;
    if (SPLIT) begin
      if (round == 1'b0)
        odd32_output = INDEX;
      else if (INDEX < 16 - LANES)
        odd32_output = INDEX + LANES;
    end else if (round == ODD32_ROUND && INDEX < 16) begin
      odd32_output = INDEX;
    end
  endfunction

  function automatic int lane_constant(input logic size32, input logic round, input logic [3:0] step);
    int column;
    lane_constant = 0;
    column = odd32_output(round);
    if (on_odd16(size32, round)) begin
      if (step < 4'd8)
        lane_constant = ODD16[step[2:0]][ODD16_COLUMN];
    end else if (size32 && column >= 0) begin
      lane_constant = ODD32[step][column];
    end
  endfunction

  // Radix-4 Booth digits of a constant, each as negate, double and single
  function automatic logic [11:0] booth_digits(input logic [6:0] value);
    logic [7:0] bits;
    int digit;
    booth_digits = '0;
    bits = {value, 1'b0};
    for (int i = 0; i < 4; i++) begin
      if (i == 3)
        digit = -2 * int'(bits[7]) + int'(bits[7]) + int'(bits[6]);
      else
        digit = -2 * int'(bits[2*i+2]) + int'(bits[2*i+1]) + int'(bits[2*i]);
      booth_digits[3*i+2] = digit < 0;
      booth_digits[3*i+1] = digit == 2 || digit == -2;
      booth_digits[3*i] = digit == 1 || digit == -1;
    end
  endfunction

  logic [11:0] digits_issued;
  logic quarter_issued;
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [ACCUMULATOR_BITS-1:0] accumulator;

  // Look up the constant of the next step
  always_ff @(posedge clk) begin
    digits_issued <= booth_digits(7'(lane_constant(step_size32, step_round, step_index)));
    quarter_issued <= step_size32 && on_odd16(step_size32, step_round);
  end

  // Multiply as four Booth rows
  logic signed [COEFF_BITS-1:0] coefficient;
  logic signed [PRODUCT_BITS-1:0] row [4];
  logic [PRODUCT_BITS-1:0] negate_carry;

  assign coefficient = quarter_issued ? quarter_coefficient : odd_coefficient;

  always_comb begin
    negate_carry = '0;
    for (int i = 0; i < 4; i++) begin
      logic signed [PRODUCT_BITS-1:0] magnitude;
      if (digits_issued[3*i+1])
        magnitude = PRODUCT_BITS'(coefficient) <<< 1;
      else if (digits_issued[3*i])
        magnitude = PRODUCT_BITS'(coefficient);
      else
        magnitude = '0;
      if (digits_issued[3*i+2])
        row[i] = ~magnitude <<< (2 * i);
      else
        row[i] = magnitude <<< (2 * i);
      negate_carry[2*i] = digits_issued[3*i+2];
    end
  end

  always_ff @(posedge clk) begin
    product <= row[0] + row[1] + row[2] + row[3] + negate_carry;
  end

  // Copy the hold and load controls into this lane alone, so that the
  // accumulator loop never drives or waits on a shared fanout tree.
  logic product_valid;
  logic product_first;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= issue_valid;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    product_first <= issue_first;
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_first)
        accumulator <= ACCUMULATOR_BITS'(product);
      else
        accumulator <= accumulator + ACCUMULATOR_BITS'(product);
    end
  end

  assign sum = accumulator;

endmodule
