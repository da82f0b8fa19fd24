// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime HALF_PERIOD = 0.4715;
  localparam int RESET_EDGES = 4;
  localparam int QUIET_CYCLES = 30;
  localparam int SETTLE_CYCLES = 20;
  localparam int CYCLE_LIMIT = 4000;
  localparam int REPORT_LIMIT = 10;

  // Leading beats
  localparam logic [63:0] CONFIG_8BIT = 64'h1000_0000_0000_0018;
  localparam logic [63:0] HEADER_16X16 = 64'h2000_0000_0000_0002;
  localparam logic [63:0] HEADER_8X8_VERTICAL = 64'h2000_0000_0000_1031;
  localparam logic [63:0] HEADER_4X4 = 64'h2000_0000_0000_0000;
  localparam logic [63:0] HEADER_4X4_BOTH = 64'h2000_0000_0000_3170;
  localparam int EXPECTED_BEATS = 64 + 16 + 4 + 4;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic coeff_valid = 1'b0;
  logic [63:0] coeff_data = '0;
  logic coeff_ready;
  logic residual_valid;
  logic [43:0] residual_data;
  logic residual_ready = 1'b1;
  logic status_idle;
  logic status_error;
  logic scan_enable = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  avs2_inverse_transform dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .coeff_valid(coeff_valid),
    .coeff_data(coeff_data),
    .coeff_ready(coeff_ready),
    .residual_valid(residual_valid),
    .residual_data(residual_data),
    .residual_ready(residual_ready),
    .status_idle(status_idle),
    .status_error(status_error),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) core_clk = !core_clk;

  // Stream of beats
  logic [63:0] stream [$];
  int stream_index = 0;

  task automatic add_block(input logic [63:0] header, input int beats, input int seed);
    stream.push_back(header);
    for (int beat = 0; beat < beats; beat++) begin
      stream.push_back({16'(seed * 7 + beat * 13 - 40), 16'(beat * 5 - seed), 16'(seed - 3 * beat), 16'(100 - beat)});
    end
  endtask

  // Test state
  string phase = "reset";
  int cycle = 0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int data_unknown_beats = 0;
  int residual_beats = 0;
  bit stream_started = 1'b0;

  // Icarus 13 reports a concatenation inside $isunknown as unknown even when every bit is known, so the
  // control outputs are gathered into a net first.
  logic [3:0] controls;

  assign controls = {coeff_ready, residual_valid, status_idle, status_error};

  // Transfers at the rising edge
  always @(posedge core_clk) begin
    cycle++;
    if (stream_started && coeff_valid === 1'b1 && coeff_ready === 1'b1) begin
      stream_index++;
    end
    if (residual_valid === 1'b1 && residual_ready === 1'b1) begin
      residual_beats++;
    end
  end

  // Check the outputs once they have settled
  always @(negedge core_clk) begin
    if (cycle >= 1) begin
      checked_cycles++;
      if ($isunknown(controls)) begin
        unknown_cycles++;
        if (unknown_cycles <= REPORT_LIMIT) begin
          $display("four-state: cycle %0d (%s): coeff_ready %b residual_valid %b status_idle %b status_error %b",
                   cycle, phase, coeff_ready, residual_valid, status_idle, status_error);
        end
      end
      if (residual_valid === 1'b1 && $isunknown(residual_data)) begin
        data_unknown_beats++;
        if (data_unknown_beats <= REPORT_LIMIT) begin
          $display("four-state: cycle %0d (%s): residual_data %h is unknown while residual_valid is high",
                   cycle, phase, residual_data);
        end
      end
    end
    if (stream_started) begin
      coeff_valid <= stream_index < stream.size();
      coeff_data <= stream_index < stream.size() ? stream[stream_index] : 64'd0;
    end
  end

  initial begin
    int failures;

    // Build the stream
    stream.push_back(CONFIG_8BIT);
    add_block(HEADER_16X16, 64, 1);
    add_block(HEADER_8X8_VERTICAL, 16, 2);
    add_block(HEADER_4X4, 4, 3);
    add_block(HEADER_4X4_BOTH, 4, 4);

    // Hold reset
    $display("four-state: reset low for %0d edges, every register unknown", RESET_EDGES);
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Stay quiet after reset
    phase = "quiet";
    $display("four-state: cycle %0d: reset released, coeff_valid low for %0d cycles", cycle, QUIET_CYCLES);
    repeat (QUIET_CYCLES) @(negedge core_clk);

    // Send the stream
    phase = "stream";
    $display("four-state: cycle %0d: sending %0d beats in four blocks", cycle, stream.size());
    stream_started = 1'b1;
    while (stream_index < stream.size() && cycle < CYCLE_LIMIT) begin
      @(negedge core_clk);
    end
    $display("four-state: cycle %0d: %0d of %0d beats taken", cycle, stream_index, stream.size());

    // Drain the output
    phase = "drain";
    while ((residual_beats < EXPECTED_BEATS || status_idle !== 1'b1) && cycle < CYCLE_LIMIT) begin
      @(negedge core_clk);
    end
    $display("four-state: cycle %0d: %0d of %0d residual beats, status_idle %b", cycle, residual_beats,
             EXPECTED_BEATS, status_idle);
    phase = "settle";
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    // Verdict
    failures = 0;
    if (unknown_cycles > 0) begin
      $display("four-state: a control output was unknown in %0d of %0d cycles", unknown_cycles, checked_cycles);
      failures++;
    end
    if (data_unknown_beats > 0) begin
      $display("four-state: residual_data was unknown in %0d valid cycles", data_unknown_beats);
      failures++;
    end
    if (stream_index < stream.size()) begin
      $display("four-state: only %0d of %0d beats taken by cycle %0d", stream_index, stream.size(), CYCLE_LIMIT);
      failures++;
    end
    if (residual_beats != EXPECTED_BEATS) begin
      $display("four-state: %0d residual beats, expected %0d", residual_beats, EXPECTED_BEATS);
      failures++;
    end
    if (status_idle !== 1'b1) begin
      $display("four-state: status_idle is %b at the end", status_idle);
      failures++;
    end
    $display("four-state: %0d cycles checked", checked_cycles);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish(0);
  end

endmodule
