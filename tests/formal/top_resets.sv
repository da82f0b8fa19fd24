// Reset copies of the units under proof

module top_resets #(
  parameter bit CLAIM_COPY = 1'b1
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic coeff_valid,
  input logic [63:0] coeff_data,
  input logic residual_ready,
  input logic scan_enable,
  input logic [15:0] scan_in
);

  avs2_inverse_transform u_top (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .coeff_valid(coeff_valid),
    .coeff_data(coeff_data),
    .coeff_ready(),
    .residual_valid(),
    .residual_data(),
    .residual_ready(residual_ready),
    .status_idle(),
    .status_error(),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out()
  );

  logic started = 1'b0;

  always_ff @(posedge core_clk)
    started <= 1'b1;

  // The transpose memory and the second pass leave reset on the same edge, and so do the intake, the line
  // buffer and the secondary transform
  always_comb begin
    if (started) begin
      assert (u_top.u_transpose.reset == (CLAIM_COPY ? u_top.u_second_pass.reset : !core_rst_n));
      assert (u_top.u_intake.reset == u_top.u_line_buffer.reset && u_top.u_line_buffer.reset == u_top.u_secondary.reset);
    end
  end

endmodule
