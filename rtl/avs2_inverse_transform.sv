// AVS2 inverse transform partition

module avs2_inverse_transform
  import transform_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic coeff_valid,
  input  logic [63:0] coeff_data,
  output logic coeff_ready,

  output logic residual_valid,
  output logic [43:0] residual_data,
  input  logic residual_ready,

  output logic status_idle,
  output logic status_error,

  input  logic scan_enable,
  // The scan chains are stitched into the netlist after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  assign scan_out = 16'd0;

  // Reset copies
  localparam int RESET_INTAKE = 0;
  localparam int RESET_LINE_BUFFER = 1;
  localparam int RESET_SECONDARY = 2;
  localparam int RESET_FIRST_PASS = 3;
  localparam int RESET_TRANSPOSE = 4;
  localparam int RESET_SECOND_PASS = 5;
  localparam int RESET_WAVELET = 6;
  localparam int RESET_4X4 = 7;
  localparam int RESET_OUTPUT = 8;

  logic [8:0] unit_reset;

  reset_pipeline #(
    .COPIES(9)
  ) u_reset (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .unit_reset(unit_reset)
  );

  // Intake to line buffer and 4x4 path
  logic main_valid;
  logic main_ready;
  logic [63:0] main_data;
  logic main_first;
  block_desc_t main_desc;

  logic small_valid;
  logic small_ready;
  logic [63:0] small_data;
  logic small_first;
  block_desc_t small_desc;

  logic order_valid;
  logic order_path;
  logic order_pop;
  logic main_block_done;
  logic output_empty;
  logic small_merged;
  logic [4:0] output_beats;

  coefficient_intake u_intake (
    .clk(core_clk),
    .reset(unit_reset[RESET_INTAKE]),
    .scan_enable(scan_enable),
    .core_rst_n(core_rst_n),
    .coeff_valid(coeff_valid),
    .coeff_data(coeff_data),
    .coeff_ready(coeff_ready),
    .main_valid(main_valid),
    .main_ready(main_ready),
    .main_data(main_data),
    .main_first(main_first),
    .main_desc(main_desc),
    .small_valid(small_valid),
    .small_ready(small_ready),
    .small_data(small_data),
    .small_first(small_first),
    .small_desc(small_desc),
    .order_valid(order_valid),
    .order_path(order_path),
    .order_pop(order_pop),
    .main_block_done(main_block_done),
    .output_empty(output_empty),
    .small_merged(small_merged),
    .output_beats(output_beats),
    .status_idle(status_idle),
    .status_error(status_error)
  );

  // Line buffer and secondary transform
  logic corner_valid;
  logic corner_ready;
  logic [255:0] corner_data;
  direction_t corner_direction;
  logic turned_valid;
  logic turned_ready;
  logic [255:0] turned_data;

  logic first_line_valid;
  logic first_line_ready;
  logic [511:0] first_line_data;
  block_desc_t first_line_desc;
  logic first_line_first;
  logic first_line_last;

  line_buffer u_line_buffer (
    .clk(core_clk),
    .reset(unit_reset[RESET_LINE_BUFFER]),
    .scan_enable(scan_enable),
    .main_valid(main_valid),
    .main_ready(main_ready),
    .main_data(main_data),
    .main_first(main_first),
    .main_desc(main_desc),
    .corner_valid(corner_valid),
    .corner_ready(corner_ready),
    .corner_data(corner_data),
    .corner_direction(corner_direction),
    .turned_valid(turned_valid),
    .turned_ready(turned_ready),
    .turned_data(turned_data),
    .line_valid(first_line_valid),
    .line_ready(first_line_ready),
    .line_data(first_line_data),
    .line_desc(first_line_desc),
    .line_first(first_line_first),
    .line_last(first_line_last)
  );

  secondary_transform u_secondary (
    .clk(core_clk),
    .reset(unit_reset[RESET_SECONDARY]),
    .scan_enable(scan_enable),
    .corner_valid(corner_valid),
    .corner_ready(corner_ready),
    .corner_data(corner_data),
    .corner_direction(corner_direction),
    .turned_valid(turned_valid),
    .turned_ready(turned_ready),
    .turned_data(turned_data)
  );

  // First pass
  logic first_pass_clk;
  logic first_pass_busy;
  logic first_result_valid;
  logic first_result_ready;
  logic [63:0] first_result_data;
  block_desc_t first_result_desc;
  logic first_result_first;
  logic first_result_last;

  clock_gate u_gate_first_pass (
    .clk(core_clk),
    .enable(first_pass_busy || first_line_valid || unit_reset[RESET_FIRST_PASS]),
    .test_enable(scan_enable),
    .gated_clk(first_pass_clk)
  );

  pass_engine #(
    .FIRST(1)
  ) u_first_pass (
    .clk(first_pass_clk),
    .reset(unit_reset[RESET_FIRST_PASS]),
    .scan_enable(scan_enable),
    .line_valid(first_line_valid),
    .line_ready(first_line_ready),
    .line_data(first_line_data),
    .line_desc(first_line_desc),
    .line_first(first_line_first),
    .line_last(first_line_last),
    .result_valid(first_result_valid),
    .result_ready(first_result_ready),
    .result_data(first_result_data),
    .result_desc(first_result_desc),
    .result_first(first_result_first),
    .result_last(first_result_last),
    .busy(first_pass_busy)
  );

  // Transpose memory
  // Its SRAM clocks are gated inside, so its busy flag has no gate to drive here.
  // verilator lint_off UNUSEDSIGNAL
  logic transpose_busy;
  // verilator lint_on UNUSEDSIGNAL
  logic second_line_valid;
  logic second_line_ready;
  logic [511:0] second_line_data;
  block_desc_t second_line_desc;
  logic second_line_first;
  logic second_line_last;

  transpose_memory u_transpose (
    .clk(core_clk),
    .reset(unit_reset[RESET_TRANSPOSE]),
    .scan_enable(scan_enable),
    .result_valid(first_result_valid),
    .result_ready(first_result_ready),
    .result_data(first_result_data),
    .result_desc(first_result_desc),
    .result_first(first_result_first),
    .result_last(first_result_last),
    .line_valid(second_line_valid),
    .line_ready(second_line_ready),
    .line_data(second_line_data),
    .line_desc(second_line_desc),
    .line_first(second_line_first),
    .line_last(second_line_last),
    .busy(transpose_busy)
  );

  // Second pass
  logic second_pass_clk;
  logic second_pass_busy;
  logic second_result_valid;
  logic second_result_ready;
  logic [47:0] second_result_data;
  block_desc_t second_result_desc;
  logic second_result_first;
  logic second_result_last;

  clock_gate u_gate_second_pass (
    .clk(core_clk),
    .enable(second_pass_busy || second_line_valid || unit_reset[RESET_SECOND_PASS]),
    .test_enable(scan_enable),
    .gated_clk(second_pass_clk)
  );

  pass_engine #(
    .FIRST(0)
  ) u_second_pass (
    .clk(second_pass_clk),
    .reset(unit_reset[RESET_SECOND_PASS]),
    .scan_enable(scan_enable),
    .line_valid(second_line_valid),
    .line_ready(second_line_ready),
    .line_data(second_line_data),
    .line_desc(second_line_desc),
    .line_first(second_line_first),
    .line_last(second_line_last),
    .result_valid(second_result_valid),
    .result_ready(second_result_ready),
    .result_data(second_result_data),
    .result_desc(second_result_desc),
    .result_first(second_result_first),
    .result_last(second_result_last),
    .busy(second_pass_busy)
  );

  // Wavelet synthesis
  logic wavelet_clk;
  logic wavelet_busy;
  logic main_residual_valid;
  logic main_residual_ready;
  logic [43:0] main_residual_data;
  logic main_residual_last;

  clock_gate u_gate_wavelet (
    .clk(core_clk),
    .enable(wavelet_busy || second_result_valid || unit_reset[RESET_WAVELET]),
    .test_enable(scan_enable),
    .gated_clk(wavelet_clk)
  );

  wavelet_synthesis u_wavelet (
    .clk(wavelet_clk),
    .reset(unit_reset[RESET_WAVELET]),
    .scan_enable(scan_enable),
    .result_valid(second_result_valid),
    .result_ready(second_result_ready),
    .result_data(second_result_data),
    .result_desc(second_result_desc),
    .result_first(second_result_first),
    .result_last(second_result_last),
    .main_residual_valid(main_residual_valid),
    .main_residual_ready(main_residual_ready),
    .main_residual_data(main_residual_data),
    .main_residual_last(main_residual_last),
    .busy(wavelet_busy)
  );

  // 4x4 path
  logic transform_4x4_clk;
  logic transform_4x4_busy;
  logic small_residual_valid;
  logic small_residual_ready;
  logic [43:0] small_residual_data;
  logic small_residual_last;

  clock_gate u_gate_4x4 (
    .clk(core_clk),
    .enable(transform_4x4_busy || small_valid || unit_reset[RESET_4X4]),
    .test_enable(scan_enable),
    .gated_clk(transform_4x4_clk)
  );

  transform_4x4 u_transform_4x4 (
    .clk(transform_4x4_clk),
    .reset(unit_reset[RESET_4X4]),
    .scan_enable(scan_enable),
    .small_valid(small_valid),
    .small_ready(small_ready),
    .small_data(small_data),
    .small_first(small_first),
    .small_desc(small_desc),
    .small_residual_valid(small_residual_valid),
    .small_residual_ready(small_residual_ready),
    .small_residual_data(small_residual_data),
    .small_residual_last(small_residual_last),
    .busy(transform_4x4_busy)
  );

  // Output merge
  residual_output u_output (
    .clk(core_clk),
    .reset(unit_reset[RESET_OUTPUT]),
    .scan_enable(scan_enable),
    .core_rst_n(core_rst_n),
    .order_valid(order_valid),
    .order_path(order_path),
    .order_pop(order_pop),
    .main_residual_valid(main_residual_valid),
    .main_residual_ready(main_residual_ready),
    .main_residual_data(main_residual_data),
    .main_residual_last(main_residual_last),
    .small_residual_valid(small_residual_valid),
    .small_residual_ready(small_residual_ready),
    .small_residual_data(small_residual_data),
    .small_residual_last(small_residual_last),
    .residual_valid(residual_valid),
    .residual_ready(residual_ready),
    .residual_data(residual_data),
    .main_block_done(main_block_done),
    .output_empty(output_empty),
    .small_merged(small_merged),
    .output_beats(output_beats)
  );

endmodule
