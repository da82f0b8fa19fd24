// Transpose bank with free read data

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

  // Read data is left undriven, so that the proof takes any value
endmodule
