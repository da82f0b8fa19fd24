// Intake main stream

module intake_main_port
  import transform_pkg::*;
#(
  parameter bit SHORT = 1'b0
) (
  input logic clk,
  input logic reset,
  input logic core_rst_n,
  input logic coeff_valid,
  input logic [63:0] coeff_data,
  input logic main_ready,
  input logic small_ready,
  input logic order_pop,
  input logic main_block_done,
  input logic output_empty
);

  logic main_valid;
  logic main_first;
  block_desc_t main_desc;

  coefficient_intake u_intake (
    .clk(clk),
    .reset(reset),
    .scan_enable(1'b0),
    .core_rst_n(core_rst_n),
    .coeff_valid(coeff_valid),
    .coeff_data(coeff_data),
    .coeff_ready(),
    .main_valid(main_valid),
    .main_ready(main_ready),
    .main_data(),
    .main_first(main_first),
    .main_desc(main_desc),
    .small_valid(),
    .small_ready(small_ready),
    .small_data(),
    .small_first(),
    .small_desc(),
    .order_valid(),
    .order_path(),
    .order_pop(order_pop),
    .main_block_done(main_block_done),
    .output_empty(output_empty),
    .status_idle(),
    .status_error()
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // Whole blocks in order
  main_blocks #(
    .ASSUME(1'b0),
    .SHORT(SHORT)
  ) u_blocks (
    .clk(clk),
    .reset(reset),
    .main_valid(main_valid),
    .main_ready(main_ready),
    .main_first(main_first),
    .main_desc(main_desc)
  );

endmodule
