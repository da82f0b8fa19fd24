// Second pass busy register under mutants 92 and 2

module second_pass_busy
  import transform_pkg::*;
#(
  parameter bit CLAIM_LINE_VALID = 1'b1,
  parameter bit KEEP_BUTTERFLY = 1'b1,
  parameter bit CLAIM_NO_EXTRA = 1'b0,
  parameter bit SPLIT_LEMMAS = 1'b0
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

  // The lemmas spell out the lane schedule of 16 lanes
  if (LANES != 16) begin : g_lanes
    $error("second_pass_busy: the lemmas assume 16 lanes");
  end

  logic line_ready;
  logic busy;

  pass_engine #(
    .FIRST(0)
  ) u_engine (
    .clk(clk),
    .reset(reset),
    .scan_enable(1'b0),
    .line_valid(line_valid),
    .line_ready(line_ready),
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
    .busy(busy)
  );

  // Lemmas, with an edge of the engine in every step
  logic engine_step;

  assign engine_step = 1'b1;

  `include "second_pass_lemmas.svh"

  // Busy terms
  logic kept_terms;

  assign kept_terms = (u_engine.set_full != 3'b000) || (KEEP_BUTTERFLY && u_engine.butterfly_active) || u_engine.bank_full
                    || u_engine.out_active || u_engine.bypass_mode || u_engine.total_valid || u_engine.result_valid;

  // Busy registers of the two mutants, beside the engine's own
  logic kept_state;
  logic inverted_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      kept_state <= 1'b0;
      inverted_state <= 1'b0;
    end else begin
      kept_state <= kept_terms;
      inverted_state <= other_terms || (u_engine.outstanding == 3'b000);
    end
  end

  // Reset first, then a line stays offered until it is taken
  logic started = 1'b0;
  logic offered;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    offered <= line_valid && !line_ready && !reset;
  end

  always_comb begin
    if (!started)
      assume (reset);
    if (started && offered)
      assume (line_valid);
  end

  // Gate enables with and without each mutation
  logic enable;
  logic kept_enable;
  logic inverted_enable;
  logic claims;

  assign enable = u_engine.busy_state || (CLAIM_LINE_VALID && line_valid);
  assign kept_enable = kept_state || (CLAIM_LINE_VALID && line_valid);
  assign inverted_enable = inverted_state || (CLAIM_LINE_VALID && line_valid);
  assign claims = (kept_enable == enable) && (!enable || inverted_enable) && (!CLAIM_NO_EXTRA || !inverted_enable || enable);

  // One assertion, so that PDR strengthens the claims with the lemmas, and one per lemma to name a failing one
  always_comb begin
    if (started)
      assert (claims && (&lemma));
  end

  // Work of a released line is left to the even bank alone
  always_comb begin
    if (started)
      cover (work && !port_holds && !u_engine.butterfly_active);
  end

  for (genvar index = 0; index < $bits(lemma); index++) begin : g_lemma
    always_comb begin
      if (started && SPLIT_LEMMAS)
        assert (lemma[index]);
    end
  end

endmodule
