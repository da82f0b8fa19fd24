// Transpose memory bank

module sram_1r1w (
  input logic clk,
  input logic reset,
  input logic scan_enable,
  input logic write_enable,
  input logic [6:0] write_address,
  input logic [63:0] write_data,
  input logic read_enable,
  input logic [6:0] read_address,
  output logic [63:0] read_data
);

  logic write_gate_enable;
  logic read_gate_enable;
  logic write_clock;
  logic read_clock;

  // Clock each port only when it is used
  assign write_gate_enable = write_enable | reset;
  assign read_gate_enable = read_enable | reset;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_gate_enable),
    .test_enable(scan_enable),
    .gated_clk(write_clock)
  );

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_gate_enable),
    .test_enable(scan_enable),
    .gated_clk(read_clock)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_clock),
    .wclk(write_clock)
  );

endmodule
