// Clock-gate cell and SRAM macro with free outputs

module ICGx1_ASAP7_75t_L (
  input logic CLK,
  input logic ENA,
  input logic SE,
  output logic GCLK
);
endmodule

module ICGx4DC_ASAP7_75t_L (
  input logic CLK,
  input logic ENA,
  input logic SE,
  output logic GCLK
);
endmodule

module ICGx8DC_ASAP7_75t_L (
  input logic CLK,
  input logic ENA,
  input logic SE,
  output logic GCLK
);
endmodule

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input logic wen_in,
  input logic ren_in,
  input logic [6:0] raddr_in,
  input logic [6:0] waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in,
  input logic rclk,
  input logic wclk
);
endmodule
