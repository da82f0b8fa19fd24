// Fine clock gate check

module gate_check #(
  parameter string GATE = "",
  parameter int REPORT_LIMIT = 5
) (
  input  logic core_clk,
  input  logic unit_clock,
  input  logic gated_clock,
  input  logic load,
  input  logic reset,
  input  logic scan_enable,
  input  logic enable,
  output longint edges,
  output longint load_pulses,
  output longint reset_pulses,
  output int violations,
  output bit armed
);

  string run_name = "";
  longint cycle = 0;

  // Values at the rising edge of the unit clock
  logic unit_rose = 1'b0;
  logic load_sampled = 1'b0;
  logic reset_sampled = 1'b0;
  logic scan_sampled = 1'b0;
  logic enable_sampled = 1'b0;
  realtime rise_time = 0.0;

  // Pulses of the gated clock since the last falling edge of core_clk
  int pulses = 0;
  realtime pulse_time = 0.0;

  initial begin
    edges = 0;
    load_pulses = 0;
    reset_pulses = 0;
    violations = 0;
    armed = 1'b0;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "?";
    end
  end

  // Print the first few of each kind, so that reset cycles cannot hide a missed load
  int reports [string];

  task automatic report(input string kind, input string message);
    violations++;
    if (!reports.exists(kind)) begin
      reports[kind] = 0;
    end
    reports[kind]++;
    if (reports[kind] <= REPORT_LIMIT) begin
      $display("clock-gates: VIOLATION run %s cycle %0d: %s %s (load %0b, reset %0b, scan_enable %0b, enable pin %0b)",
               run_name, cycle, GATE, message, load_sampled, reset_sampled, scan_sampled, enable_sampled);
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;
  end

  // Sample the group's load condition where the group's registers would see the edge
  always @(posedge unit_clock) begin
    unit_rose = 1'b1;
    rise_time = $realtime;
    load_sampled = load;
    reset_sampled = reset;
    scan_sampled = scan_enable;
    enable_sampled = enable;
  end

  always @(posedge gated_clock) begin
    pulses++;
    pulse_time = $realtime;
  end

  // Judge each cycle half a period after its rising edge
  // Cycles before the unit's first reset are skipped, because the registers behind the gate hold no defined state yet.
  always @(negedge core_clk) begin
    if (unit_rose && reset_sampled) begin
      armed = 1'b1;
    end
    if (armed) begin
      if (!unit_rose && pulses > 0) begin
        report("stray", $sformatf("pulsed %0d times in a cycle without a unit clock edge", pulses));
      end else if (unit_rose) begin
        edges++;
        if (pulses > 1 || (pulses == 1 && pulse_time != rise_time)) begin
          report("step", $sformatf("pulsed %0d times, the last at %0.3f ns, with the unit clock rising at %0.3f ns",
                                   pulses, pulse_time, rise_time));
        end else if (pulses == 1 && !load_sampled && !reset_sampled && !scan_sampled) begin
          report("open", "pulsed with no load and no reset");
        end else if (pulses == 0 && reset_sampled) begin
          report("reset", "stayed closed in a reset cycle");
        end else if (pulses == 0 && load_sampled) begin
          report("load", "stayed closed in a load cycle");
        end else if (pulses == 0 && scan_sampled) begin
          report("scan", "stayed closed with scan_enable high");
        end else if (pulses == 1 && reset_sampled) begin
          reset_pulses++;
        end else if (pulses == 1 && load_sampled) begin
          load_pulses++;
        end
      end
    end
    unit_rose = 1'b0;
    pulses = 0;
  end

endmodule
