// First pass waiting round

module first_pass_round
  import transform_pkg::*;
#(
  parameter bit CLAIM_WAITING = 1'b1
) (
  input logic clk,
  input logic reset,
  input logic line_valid,
  input logic [MAX_POINTS*COEFF_BITS-1:0] line_data,
  input block_desc_t line_desc,
  input logic line_first,
  input logic line_last,
  input logic result_ready
);

  pass_engine #(
    .FIRST(1)
  ) u_engine (
    .clk(clk),
    .reset(reset),
    .line_valid(line_valid),
    .line_ready(),
    .line_data(line_data),
    .line_desc(line_desc),
    .line_first(line_first),
    .line_last(line_last),
    .result_valid(),
    .result_ready(result_ready),
    .result_data(),
    .result_desc(),
    .result_first(),
    .result_last(),
    .busy()
  );

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (reset);
  end

  // A waiting round is always round 1
  always_comb begin
    if (started && (u_engine.round_waiting || !CLAIM_WAITING))
      assert (u_engine.waiting_round);
  end

  // A round does wait, so the claim is not empty
  always_comb begin
    if (started)
      cover (u_engine.round_waiting);
  end

endmodule
