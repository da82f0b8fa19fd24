// Eight-point butterfly

module butterfly_8
  import transform_pkg::*;
#(
  parameter int RESULT_BITS = 24
) (
  input  logic clk,

  input  logic [8*COEFF_BITS-1:0] sample,
  input  logic [11:0] rounding,

  output logic [8*RESULT_BITS-1:0] result
);

  localparam int PART_BITS = 23;

  logic signed [COEFF_BITS-1:0] y [8];
  logic signed [PART_BITS-1:0] even_even [2];
  logic signed [PART_BITS-1:0] even_odd [2];
  logic signed [PART_BITS-1:0] odd [4];
  logic signed [RESULT_BITS-1:0] transform [8];

  always_comb begin
    for (int i = 0; i < 8; i++)
      y[i] = signed'(sample[COEFF_BITS*i +: COEFF_BITS]);
  end

  // Form the four-point even and odd parts and the eight-point odd part.
  // The rounding offset of the pass rides on the DC terms, so that every
  // output carries it exactly once.
  always_ff @(posedge clk) begin
    even_even[0] <= (PART_BITS'(y[0]) + PART_BITS'(y[4])) * 32 + PART_BITS'(rounding);
    even_even[1] <= (PART_BITS'(y[0]) - PART_BITS'(y[4])) * 32 + PART_BITS'(rounding);
    even_odd[0] <= PART_BITS'(y[2]) * 42 + PART_BITS'(y[6]) * 17;
    even_odd[1] <= PART_BITS'(y[2]) * 17 - PART_BITS'(y[6]) * 42;
    odd[0] <= PART_BITS'(y[1]) * 44 + PART_BITS'(y[3]) * 38 + PART_BITS'(y[5]) * 25 + PART_BITS'(y[7]) * 9;
    odd[1] <= PART_BITS'(y[1]) * 38 - PART_BITS'(y[3]) * 9 - PART_BITS'(y[5]) * 44 - PART_BITS'(y[7]) * 25;
    odd[2] <= PART_BITS'(y[1]) * 25 - PART_BITS'(y[3]) * 44 + PART_BITS'(y[5]) * 9 + PART_BITS'(y[7]) * 38;
    odd[3] <= PART_BITS'(y[1]) * 9 - PART_BITS'(y[3]) * 25 + PART_BITS'(y[5]) * 38 - PART_BITS'(y[7]) * 44;
  end

  // Combine into the eight outputs
  always_ff @(posedge clk) begin
    transform[0] <= RESULT_BITS'(even_even[0]) + RESULT_BITS'(even_odd[0]) + RESULT_BITS'(odd[0]);
    transform[7] <= RESULT_BITS'(even_even[0]) + RESULT_BITS'(even_odd[0]) - RESULT_BITS'(odd[0]);
    transform[1] <= RESULT_BITS'(even_even[1]) + RESULT_BITS'(even_odd[1]) + RESULT_BITS'(odd[1]);
    transform[6] <= RESULT_BITS'(even_even[1]) + RESULT_BITS'(even_odd[1]) - RESULT_BITS'(odd[1]);
    transform[2] <= RESULT_BITS'(even_even[1]) - RESULT_BITS'(even_odd[1]) + RESULT_BITS'(odd[2]);
    transform[5] <= RESULT_BITS'(even_even[1]) - RESULT_BITS'(even_odd[1]) - RESULT_BITS'(odd[2]);
    transform[3] <= RESULT_BITS'(even_even[0]) - RESULT_BITS'(even_odd[0]) + RESULT_BITS'(odd[3]);
    transform[4] <= RESULT_BITS'(even_even[0]) - RESULT_BITS'(even_odd[0]) - RESULT_BITS'(odd[3]);
  end

  always_comb begin
    for (int i = 0; i < 8; i++)
      result[RESULT_BITS*i +: RESULT_BITS] = transform[i];
  end

endmodule
