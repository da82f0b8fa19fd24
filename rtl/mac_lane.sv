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

  // Test enable of the lane's gates, which a lane without gates leaves unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_enable,
  // verilator lint_on UNUSEDSIGNAL

  // Step being issued, a cycle ahead of the table
  input  logic issue_size32,
  input  logic issue_round,
  input  logic [3:0] issue_step,

  // Coefficient of that step with its triple and fivefold, a cycle after
  // the step
  input  logic signed [COEFF_BITS-1:0] coefficient,
  input  logic signed [COEFF_BITS+1:0] coefficient_triple,
  input  logic signed [COEFF_BITS+2:0] coefficient_fivefold,
  input  logic signed [COEFF_BITS-1:0] quarter_coefficient,
  input  logic signed [COEFF_BITS+1:0] quarter_triple,
  input  logic signed [COEFF_BITS+2:0] quarter_fivefold,
  input  logic coefficient_valid,
  input  logic coefficient_first,

  output logic signed [ACCUMULATOR_BITS-1:0] sum
);

  // Lane schedule
  localparam bit SPLIT = LANES < 16;
  localparam bit MERGED = LANES >= 24;
  localparam bit SHARED_BUS = !SPLIT && !MERGED;
  localparam int ODD16_BASE = SPLIT ? 16 - LANES : (MERGED ? 16 : 8);
  localparam bit ODD16_ROUND = !MERGED;
  localparam bit ODD16_LANE = INDEX >= ODD16_BASE && INDEX < ODD16_BASE + 8;
  localparam int ODD16_COLUMN = ODD16_LANE ? INDEX - ODD16_BASE : 0;

  // Lanes of the 16-point odd half also work in round 1 and load in more
  // than half the cycles of the workload, so they keep the lane clock and
  // the hold term. The other lanes gate the product and the accumulator.
  localparam bit GATED = !ODD16_LANE;

  // Odd rows of the 32-point matrix, row 2k+1 by column
  function automatic int odd32(input int row, input int column);
    int entries [256];
    entries = '{
       45,  45,  44,  43,  41,  39,  36,  34,  30,  27,  23,  19,  15,  11,   7,   2,
       45,  41,  34,  23,  11,  -2, -15, -27, -36, -43, -45, -44, -39, -30, -19,  -7,
       44,  34,  15,  -7, -27, -41, -45, -39, -23,  -2,  19,  36,  45,  43,  30,  11,
       43,  23,  -7, -34, -45, -36, -11,  19,  41,  44,  27,  -2, -30, -45, -39, -15,
       41,  11, -27, -45, -30,   7,  39,  43,  15, -23, -45, -34,   2,  36,  44,  19,
       39,  -2, -41, -36,   7,  43,  34, -11, -44, -30,  15,  45,  27, -19, -45, -23,
       36, -15, -45, -11,  39,  34, -19, -45,  -7,  41,  30, -23, -44,  -2,  43,  27,
       34, -27, -39,  19,  43, -11, -45,   2,  45,   7, -44, -15,  41,  23, -36, -30,
       30, -36, -23,  41,  15, -44,  -7,  45,  -2, -45,  11,  43, -19, -39,  27,  34,
       27, -43,  -2,  44, -23, -30,  41,   7, -45,  19,  34, -39, -11,  45, -15, -36,
       23, -45,  19,  27, -45,  15,  30, -44,  11,  34, -43,   7,  36, -41,   2,  39,
       19, -44,  36,  -2, -34,  45, -23, -15,  43, -39,   7,  30, -45,  27,  11, -41,
       15, -39,  45, -30,   2,  27, -44,  41, -19, -11,  36, -45,  34,  -7, -23,  43,
       11, -30,  43, -45,  36, -19,  -2,  23, -39,  45, -41,  27,  -7, -15,  34, -44,
        7, -19,  30, -39,  44, -45,  43, -36,  27, -15,   2,  11, -23,  34, -41,  45,
        2,  -7,  11, -15,  19, -23,  27, -30,  34, -36,  39, -41,  43, -44,  45, -45
    };
    odd32 = entries[16*row + column];
  endfunction

  // Odd rows of the 16-point matrix, row 2k+1 by column
  function automatic int odd16(input int row, input int column);
    int entries [64];
    entries = '{
       45,  43,  40,  35,  29,  21,  13,   4,
       43,  29,   4, -21, -40, -45, -35, -13,
       40,   4, -35, -43, -13,  29,  45,  21,
       35, -21, -43,   4,  45,  13, -40, -29,
       29, -40, -13,  45,  -4, -43,  21,  35,
       21, -45,  29,  13, -43,  35,   4, -40,
       13, -35,  45, -40,  21,   4, -29,  43,
        4, -13,  21, -29,  35, -40,  43, -45
    };
    odd16 = entries[8*row + column];
  endfunction

  // Whether this lane sums the 16-point odd half in a round
  function automatic logic on_odd16(input logic size32, input logic round);
    on_odd16 = ODD16_LANE && (!size32 || round == ODD16_ROUND);
  endfunction

  // Output of the 32-point odd half that this lane sums in a round, or -1
  function automatic int odd32_output(input logic round);
    odd32_output = -1;
    if (round == 1'b0 && INDEX < 16)
      odd32_output = INDEX;
    else if (SPLIT && round == 1'b1 && INDEX < 16 - LANES)
      odd32_output = INDEX + LANES;
  endfunction

  function automatic int lane_constant(input logic size32, input logic round, input logic [3:0] step);
    int column;
    lane_constant = 0;
    column = odd32_output(round);
    if (on_odd16(size32, round)) begin
      if (step < 4'd8)
        lane_constant = odd16(int'(step[2:0]), ODD16_COLUMN);
    end else if (size32 && column >= 0) begin
      lane_constant = odd32(int'(step), column);
    end
  endfunction

  function automatic logic lane_active(input logic size32, input logic round);
    lane_active = on_odd16(size32, round) || (size32 && odd32_output(round) >= 0);
  endfunction

  // Two radix-8 digits, the low one in -4..4 and the high one in -6..6, so
  // that a constant up to 45 takes two rows. The triple and the fivefold
  // come shared from the engine.
  typedef struct packed {
    logic low_negate;
    logic [3:0] low_take;
    logic high_negate;
    logic [5:0] high_take;
  } digits_t;

  function automatic digits_t recode(input int constant);
    int high;
    int low;
    logic [3:0] low_take;
    logic [5:0] high_take;
    high = constant >= 0 ? (constant + 4) / 8 : -((4 - constant) / 8);
    low = constant - 8 * high;
    for (int m = 1; m <= 4; m++)
      low_take[m-1] = low == m || low == -m;
    for (int m = 1; m <= 6; m++)
      high_take[m-1] = high == m || high == -m;
    recode = {low < 0, low_take, high < 0, high_take};
  endfunction

  // Copy the step into this lane alone, a cycle behind the issue, so that
  // the table lookups of all lanes do not share one fanout tree. Each bit
  // is its own register, because synthesis merges the bits of a kept vector.
  logic step_size32;
  logic step_round;
  logic [3:0] step_index;
  logic [5:0] step_issued;
  logic [5:0] step_copy;

  assign step_issued = {issue_size32, issue_round, issue_step};

  for (genvar b = 0; b < 6; b++) begin : g_step
    (* keep *) logic copy;

    always_ff @(posedge clk) begin
      copy <= step_issued[b];
    end

    assign step_copy[b] = copy;
  end

  assign {step_size32, step_round, step_index} = step_copy;

  // Look up the digits of the step
  digits_t digits;
  logic active;
  logic quarter_selected;

  always_ff @(posedge clk) begin
    digits <= recode(lane_constant(step_size32, step_round, step_index));
    active <= lane_active(step_size32, step_round);
  end

  if (SHARED_BUS) begin : g_shared
    assign quarter_selected = 1'b0;
  end else begin : g_split
    always_ff @(posedge clk) begin
      quarter_selected <= on_odd16(step_size32, step_round);
    end
  end

  logic signed [COEFF_BITS+2:0] single;
  logic signed [COEFF_BITS+2:0] triple;
  logic signed [COEFF_BITS+2:0] fivefold;

  assign single = quarter_selected ? (COEFF_BITS+3)'(quarter_coefficient) : (COEFF_BITS+3)'(coefficient);
  assign triple = quarter_selected ? (COEFF_BITS+3)'(quarter_triple) : (COEFF_BITS+3)'(coefficient_triple);
  assign fivefold = quarter_selected ? quarter_fivefold : coefficient_fivefold;

  // Partial product rows. Each row's sign bit is inverted in place and the
  // sign extension is folded into one constant.
  localparam int LOW_BITS = COEFF_BITS + 2;
  localparam int HIGH_BITS = COEFF_BITS + 3;
  localparam logic [PRODUCT_BITS-1:0] SIGN_FOLD = PRODUCT_BITS'(-(1 << (LOW_BITS - 1)) - (1 << (HIGH_BITS + 2)));

  logic [LOW_BITS-1:0] low_row;
  logic [HIGH_BITS-1:0] high_row;
  logic signed [PRODUCT_BITS-1:0] product_next;
  logic signed [PRODUCT_BITS-1:0] product;

  always_comb begin
    logic [LOW_BITS-1:0] low_magnitude;
    logic [HIGH_BITS-1:0] high_magnitude;
    low_magnitude = ({LOW_BITS{digits.low_take[0]}} & LOW_BITS'(single))
                  | ({LOW_BITS{digits.low_take[1]}} & (LOW_BITS'(single) << 1))
                  | ({LOW_BITS{digits.low_take[2]}} & LOW_BITS'(triple))
                  | ({LOW_BITS{digits.low_take[3]}} & (LOW_BITS'(single) << 2));
    high_magnitude = ({HIGH_BITS{digits.high_take[0]}} & HIGH_BITS'(single))
                   | ({HIGH_BITS{digits.high_take[1]}} & (HIGH_BITS'(single) << 1))
                   | ({HIGH_BITS{digits.high_take[2]}} & HIGH_BITS'(triple))
                   | ({HIGH_BITS{digits.high_take[3]}} & (HIGH_BITS'(single) << 2))
                   | ({HIGH_BITS{digits.high_take[4]}} & HIGH_BITS'(fivefold))
                   | ({HIGH_BITS{digits.high_take[5]}} & (HIGH_BITS'(triple) << 1));
    low_row = low_magnitude ^ {LOW_BITS{digits.low_negate}};
    low_row[LOW_BITS-1] = !low_row[LOW_BITS-1];
    high_row = high_magnitude ^ {HIGH_BITS{digits.high_negate}};
    high_row[HIGH_BITS-1] = !high_row[HIGH_BITS-1];
  end

  assign product_next = PRODUCT_BITS'(low_row) + (PRODUCT_BITS'(high_row) << 3) + SIGN_FOLD
                      + PRODUCT_BITS'(digits.low_negate) + (PRODUCT_BITS'(digits.high_negate) << 3);

  // Copy the hold and load controls into this lane alone, so that the
  // accumulator loop never waits on a shared fanout tree. Load, add and
  // hold are separate flops, one-hot by construction. Load and add select
  // at the accumulator input, and hold keeps it or closes its clock gate.
  (* keep *) logic product_load;
  (* keep *) logic product_add;
  (* keep *) logic product_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_load <= 1'b0;
      product_add <= 1'b0;
      product_hold <= 1'b1;
    end else begin
      product_load <= coefficient_valid && active && coefficient_first;
      product_add <= coefficient_valid && active && !coefficient_first;
      product_hold <= !(coefficient_valid && active);
    end
  end

  // Accumulate: load on the first term, add otherwise, hold on a bubble
  logic [ACCUMULATOR_BITS-1:0] accumulator;
  logic [ACCUMULATOR_BITS-1:0] total;
  logic [ACCUMULATOR_BITS-1:0] accumulator_next;

  mac_adder #(
    .WIDTH(ACCUMULATOR_BITS)
  ) u_adder (
    .augend(accumulator),
    .addend(ACCUMULATOR_BITS'(product)),
    .total(total)
  );

  assign accumulator_next = (ACCUMULATOR_BITS'(product) & {ACCUMULATOR_BITS{product_load}})
                          | (total & {ACCUMULATOR_BITS{product_add}});

  if (GATED) begin : g_gated
    logic product_clk;
    logic accumulator_clk;

    // Gate the product by the valid term of its own cycle and the
    // accumulator by the hold copy, which is that term a cycle later
    clock_gate #(
      .DRIVE(8)
    ) u_gate_product (
      .clk(clk),
      .enable((coefficient_valid && active) || reset),
      .test_enable(scan_enable),
      .gated_clk(product_clk)
    );

    clock_gate #(
      .DRIVE(8)
    ) u_gate_accumulator (
      .clk(clk),
      .enable(!product_hold || reset),
      .test_enable(scan_enable),
      .gated_clk(accumulator_clk)
    );

    always_ff @(posedge product_clk) begin
      product <= product_next;
    end

    always_ff @(posedge accumulator_clk) begin
      accumulator <= accumulator_next;
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      product <= product_next;
      accumulator <= accumulator_next | (accumulator & {ACCUMULATOR_BITS{product_hold}});
    end
  end

  assign sum = accumulator;

endmodule
