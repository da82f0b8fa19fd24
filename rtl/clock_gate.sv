// Clock gate

module clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Pick the cell by drive
  // A gate that stands in for a leaf buffer needs the strong cells, since ICGx1 gives a 20-flop leaf a
  // transition above the clock slew limit and a delay that no tap balances at both corners.
  if (DRIVE == 8) begin : g_x8
    ICGx8DC_ASAP7_75t_L u_cell (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end else if (DRIVE == 4) begin : g_x4
    ICGx4DC_ASAP7_75t_L u_cell (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_L u_cell (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end

endmodule
