// Block order on the main stream

module main_blocks
  import transform_pkg::*;
#(
  parameter bit ASSUME = 1'b0,
  parameter bit SHORT = 1'b0
) (
  input logic clk,
  input logic reset,
  input logic main_valid,
  input logic main_ready,
  input logic main_first,
  input block_desc_t main_desc
);

  // Count the beats of each block from its first, one short in the bad input
  logic take;
  logic [8:0] beats;
  logic [8:0] left;
  block_desc_t desc;

  assign take = main_valid && main_ready;
  assign beats = (9'd4 << ({1'b0, array_width_log(main_desc.shape)} + {1'b0, array_height_log(main_desc.shape)}))
               - {8'd0, SHORT};

  always_ff @(posedge clk) begin
    if (reset) begin
      left <= 9'd0;
    end else if (take) begin
      left <= (left == 9'd0) ? beats - 9'd1 : left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && left == 9'd0) begin
      desc <= main_desc;
    end
  end

  // A block opens with main_first and a legal shape other than 4x4, and keeps its descriptor to its last beat
  logic rule;

  assign rule = !take || ((left == 9'd0) ? (main_first && main_desc.shape != SHAPE_4X4 && main_desc.shape <= SHAPE_16X64)
                                         : (!main_first && main_desc == desc));

  always_comb begin
    if (!reset) begin
      if (ASSUME)
        assume (rule);
      else
        assert (rule);
    end
  end

endmodule
