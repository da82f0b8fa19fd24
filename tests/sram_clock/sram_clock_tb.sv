// SRAM clock gate testbench

module sram_clock_tb;

  localparam int BANKS = 4;
  localparam int MINIMUM_EDGES = 128;
  localparam int PROGRESS_CYCLES = 10000;

  // Port-level bench with its vectors, checking the data as usual
  avs2_inverse_transform_tb u_bench ();

  // Macro pins, strobes, gate enables and the unit reset of each bank
  logic [BANKS-1:0] write_clock;
  logic [BANKS-1:0] write_strobe;
  logic [BANKS-1:0] write_gate;
  logic [BANKS-1:0] read_clock;
  logic [BANKS-1:0] read_strobe;
  logic [BANKS-1:0] read_gate;
  logic [BANKS-1:0] bank_reset;

`define PROBE_BANK(n) \
  assign write_clock[n] = u_bench.dut.u_transpose.u_bank``n``.u_macro.wclk; \
  assign write_strobe[n] = u_bench.dut.u_transpose.u_bank``n``.u_macro.wen_in; \
  assign write_gate[n] = u_bench.dut.u_transpose.u_bank``n``.write_gate_enable; \
  assign read_clock[n] = u_bench.dut.u_transpose.u_bank``n``.u_macro.rclk; \
  assign read_strobe[n] = u_bench.dut.u_transpose.u_bank``n``.u_macro.ren_in; \
  assign read_gate[n] = u_bench.dut.u_transpose.u_bank``n``.read_gate_enable; \
  assign bank_reset[n] = u_bench.dut.u_transpose.u_bank``n``.reset;

  `PROBE_BANK(0)
  `PROBE_BANK(1)
  `PROBE_BANK(2)
  `PROBE_BANK(3)

`undef PROBE_BANK

  // Counts from the pin checks
  int write_edges [BANKS];
  int write_reset_edges [BANKS];
  int write_idle_edges [BANKS];
  int write_violations [BANKS];
  int read_edges [BANKS];
  int read_reset_edges [BANKS];
  int read_idle_edges [BANKS];
  int read_violations [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_pin_check #(
      .BANK(bank),
      .PIN("wclk"),
      .STROBE("wen_in")
    ) u_write (
      .core_clk(u_bench.core_clk),
      .clock_pin(write_clock[bank]),
      .strobe(write_strobe[bank]),
      .reset(bank_reset[bank]),
      .gate_enable(write_gate[bank]),
      .access_edges(write_edges[bank]),
      .reset_edges(write_reset_edges[bank]),
      .idle_edges(write_idle_edges[bank]),
      .violations(write_violations[bank])
    );

    sram_pin_check #(
      .BANK(bank),
      .PIN("rclk"),
      .STROBE("ren_in")
    ) u_read (
      .core_clk(u_bench.core_clk),
      .clock_pin(read_clock[bank]),
      .strobe(read_strobe[bank]),
      .reset(bank_reset[bank]),
      .gate_enable(read_gate[bank]),
      .access_edges(read_edges[bank]),
      .reset_edges(read_reset_edges[bank]),
      .idle_edges(read_idle_edges[bank]),
      .violations(read_violations[bank])
    );
  end

  // Print the counts of every bank
  task automatic report_counts(input string label);
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("sram-clock: %s: bank %0d wclk %0d write, %0d reset, %0d idle; rclk %0d read, %0d reset, %0d idle",
               label, bank, write_edges[bank], write_reset_edges[bank], write_idle_edges[bank],
               read_edges[bank], read_reset_edges[bank], read_idle_edges[bank]);
    end
  endtask

  // Report progress
  longint cycle = 0;

  always @(posedge u_bench.core_clk) begin
    cycle++;
    if (cycle % PROGRESS_CYCLES == 0) begin
      report_counts($sformatf("cycle %0d", cycle));
    end
  end

  // Verdict after the bench finishes
  final begin
    int failures;
    int violations;

    report_counts($sformatf("end at cycle %0d", cycle));
    failures = 0;
    violations = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      violations += write_violations[bank] + read_violations[bank];
      if (write_edges[bank] < MINIMUM_EDGES) begin
        $display("sram-clock: bank %0d has %0d write edges, at least %0d needed", bank, write_edges[bank],
                 MINIMUM_EDGES);
        failures++;
      end
      if (read_edges[bank] < MINIMUM_EDGES) begin
        $display("sram-clock: bank %0d has %0d read edges, at least %0d needed", bank, read_edges[bank],
                 MINIMUM_EDGES);
        failures++;
      end
    end
    if (violations > 0) begin
      $display("sram-clock: %0d cycles with a clock pin out of step with its strobe or reset", violations);
      failures++;
    end
    if (failures == 0) begin
      $display("SRAM-CLOCK PASS");
    end else begin
      $display("SRAM-CLOCK FAIL");
    end
  end

endmodule
