// SRAM clock pin check

module sram_pin_check #(
  parameter int BANK = 0,
  parameter string PIN = "wclk",
  parameter string STROBE = "wen_in",
  parameter int REPORT_LIMIT = 10
) (
  input logic core_clk,
  input logic clock_pin,
  input logic strobe,
  input logic reset,
  input logic gate_enable,
  output int access_edges,
  output int reset_edges,
  output int idle_edges,
  output int violations
);

  longint cycle = 0;
  bit armed = 1'b0;

  // Values at the rising edge of core_clk
  logic strobe_sampled = 1'b0;
  logic reset_sampled = 1'b0;
  logic gate_sampled = 1'b0;
  realtime rise_time = 0.0;

  // Edges at the pin since the last falling edge of core_clk
  int edges = 0;
  realtime edge_time = 0.0;

  initial begin
    access_edges = 0;
    reset_edges = 0;
    idle_edges = 0;
    violations = 0;
  end

  task automatic report(input string message);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("sram-clock: VIOLATION cycle %0d: bank %0d %s %s (%s %0b, reset %0b, gate enable %0b)",
               cycle, BANK, PIN, message, STROBE, strobe_sampled, reset_sampled, gate_sampled);
    end
  endtask

  // Sample what the macro and the gate saw
  always @(posedge core_clk) begin
    cycle++;
    strobe_sampled = strobe;
    reset_sampled = reset;
    gate_sampled = gate_enable;
    rise_time = $realtime;
  end

  always @(posedge clock_pin) begin
    edges++;
    edge_time = $realtime;
  end

  // Judge each cycle half a period after its rising edge
  // Cycles before the first sampled reset are skipped, because the reset pipeline is still filling.
  always @(negedge core_clk) begin
    if (reset_sampled) begin
      armed = 1'b1;
    end
    if (armed) begin
      if (edges > 1 || (edges == 1 && edge_time != rise_time)) begin
        report($sformatf("had %0d rising edges, the last at %0.3f ns, with core_clk rising at %0.3f ns",
                         edges, edge_time, rise_time));
      end else if (edges == 1 && !strobe_sampled && !reset_sampled) begin
        idle_edges++;
        report("rose with no access and no reset");
      end else if (edges == 0 && strobe_sampled) begin
        report("stayed low in an access cycle");
      end else if (edges == 0 && reset_sampled) begin
        report("stayed low in a reset cycle");
      end else if (edges == 1 && strobe_sampled) begin
        access_edges++;
      end else if (edges == 1) begin
        reset_edges++;
      end
    end
    edges = 0;
  end

endmodule
