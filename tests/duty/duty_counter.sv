// Register group duty counter

module duty_counter #(
  parameter string UNIT = "",
  parameter string GROUP = "",
  parameter int INDEX = -1,
  parameter string ENABLE = "",
  parameter int WIDTH = 2048
) (
  input logic core_clk,
  input int flops,
  input logic counting,
  input logic load,
  input logic [WIDTH-1:0] value
);

  longint load_cycles = 0;
  longint change_cycles = 0;
  logic [WIDTH-1:0] previous;
  bit sampled = 1'b0;
  bit edge_counted = 1'b0;

  // Count loads at the rising edge, from the values the edge sees
  always @(posedge core_clk) begin
    edge_counted = counting;
    if (counting && load) begin
      load_cycles++;
    end
  end

  // Compare half a period later, when every flop of the group has taken its new value
  always @(negedge core_clk) begin
    if (sampled && edge_counted && value != previous) begin
      change_cycles++;
    end
    previous = value;
    sampled = 1'b1;
  end

  // Refuse a group that the value port cannot hold
  initial begin
    #0;
    if (flops > WIDTH) begin
      $display("duty: FAIL: %s %s has %0d flops, more than the %0d that the counter holds", UNIT, GROUP, flops, WIDTH);
      $finish;
    end
  end

  final begin
    $display("duty: group\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%s", UNIT, GROUP, INDEX, flops, load_cycles, change_cycles,
             ENABLE);
  end

endmodule
