// Register file macro model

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

  logic [63:0] memory [128];

  // Last access of each port, for the collision check
  // Real time is compared, because $time rounds to the time unit and can merge two edges of a sub-nanosecond clock.
  realtime write_time = -1.0;
  realtime read_time = -1.0;
  logic [6:0] write_word;
  logic [6:0] read_word;

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_word = waddr_in;
      assert (!(read_time == $realtime && read_word == waddr_in))
        else $error("fakeregfile_128x64: word %0d read and written at one edge", waddr_in);
    end
  end

  // Read the addressed word, hold it otherwise
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      read_time = $realtime;
      read_word = raddr_in;
      assert (!(write_time == $realtime && write_word == raddr_in))
        else $error("fakeregfile_128x64: word %0d read and written at one edge", raddr_in);
    end
  end

endmodule
