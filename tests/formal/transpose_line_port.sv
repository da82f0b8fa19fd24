// Transpose memory line port

module transpose_line_port
  import transform_pkg::*;
#(
  parameter bit CLAIM_READY = 1'b1
) (
  input logic clk,
  input logic reset,
  input logic scan_enable,
  input logic result_valid,
  input logic [4*COEFF_BITS-1:0] result_data,
  input block_desc_t result_desc,
  input logic result_first,
  input logic result_last,
  input logic line_ready
);

  logic line_valid;

  transpose_memory u_transpose (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .result_valid(result_valid),
    .result_ready(),
    .result_data(result_data),
    .result_desc(result_desc),
    .result_first(result_first),
    .result_last(result_last),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(),
    .line_desc(),
    .line_first(),
    .line_last(),
    .busy()
  );

  logic started = 1'b0;
  logic offered;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    offered <= line_valid && (!CLAIM_READY || !line_ready) && !reset;
  end

  always_comb begin
    if (!started)
      assume (reset);
  end

  // An offered line stays until it is taken
  always_comb begin
    if (started && offered)
      assert (line_valid);
  end

endmodule
