// AVS2 inverse transform testbench

module avs2_inverse_transform_tb;

  // Entry kinds and flags
  localparam logic [3:0] KIND_HEADER = 4'd1;
  localparam logic [3:0] KIND_ILLEGAL = 4'd2;
  localparam logic [3:0] KIND_COMMAND = 4'd3;
  localparam int FLAG_LAST = 68;
  localparam int FLAG_MEASURED = 69;

  // Bench commands
  localparam logic [7:0] COMMAND_WAIT_IDLE = 8'h01;
  localparam logic [7:0] COMMAND_ARM_RESET = 8'h02;
  localparam logic [7:0] COMMAND_RESET_POINT = 8'h03;
  localparam logic [7:0] COMMAND_READY_MODE = 8'h04;
  localparam logic [7:0] COMMAND_GAP_RATE = 8'h05;
  localparam logic [7:0] COMMAND_LATENCY_LIMIT = 8'h06;
  localparam logic [7:0] COMMAND_REPORT_FIGURES = 8'h07;
  localparam logic [7:0] COMMAND_END = 8'hFF;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Sender states
  localparam int SEND = 0;
  localparam int WAIT_IDLE = 1;
  localparam int WAIT_RESET = 2;
  localparam int DRAIN = 3;

  // Sizes and limits
  localparam int ENTRY_LIMIT = 65536;
  localparam int EXPECTED_LIMIT = 65536;
  localparam int QUEUE_SIZE = 512;
  localparam int GROUP_SIZE = 64;
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int DRAIN_CYCLES = 300;
  localparam int ERROR_LIMIT = 20;
  localparam int INITIAL_RESET_EDGES = 8;

  // Workload targets
  localparam real RATE_32X32_MIN = 1.0;
  localparam real RATE_64X64_MIN = 4.0;
  localparam int LATENCY_4X4_MAX = 18;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic coeff_valid = 1'b0;
  logic [63:0] coeff_data = '0;
  logic coeff_ready;
  logic residual_valid;
  logic [43:0] residual_data;
  logic residual_ready = 1'b0;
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

  // Vectors
  logic [71:0] entries [0:ENTRY_LIMIT-1];
  logic [43:0] expected [0:EXPECTED_LIMIT-1];
  string test_name = "";

  // Shape table
  int residual_beats [0:15];
  string shape_names [0:15];

  // Outstanding blocks, oldest first
  int queue_number [0:QUEUE_SIZE-1];
  int queue_shape [0:QUEUE_SIZE-1];
  int queue_offset [0:QUEUE_SIZE-1];
  int queue_received [0:QUEUE_SIZE-1];
  int queue_group [0:QUEUE_SIZE-1];
  bit queue_measured [0:QUEUE_SIZE-1];
  longint queue_last_coefficient [0:QUEUE_SIZE-1];
  int queue_head = 0;
  int queue_count = 0;

  // Sender
  int sender_state = SEND;
  int entry_index = 0;
  bit offering = 1'b0;
  int expected_next = 0;
  int block_number = 0;
  bit block_open = 1'b0;
  int open_slot = 0;
  int open_beats = 0;
  int early_beats = 0;
  string early_text = "";
  int gap_chance = 0;
  int ready_mode = READY_HIGH;
  int ready_chance = 256;
  int ready_period = 1;
  bit first_after_reset = 1'b0;

  // Reset control
  int reset_requests = 0;
  int resets_applied = 0;
  int resets_handled = 0;
  int arm_timer = 0;
  int reset_length = 0;
  bit reset_on_transfer = 1'b0;
  int reset_edges_left = INITIAL_RESET_EDGES;

  // Observed state
  longint cycle = 0;
  int edge_index = -2;
  int previous_edge_index = -2;
  bit previous_residual_valid = 1'b0;
  bit previous_residual_ready = 1'b0;
  logic [43:0] previous_residual_data = '0;
  bit previous_status_error = 1'b0;
  bit previous_outstanding = 1'b0;
  bit previous_coefficient_transfer = 1'b0;
  bit error_expected = 1'b0;
  int errors = 0;
  int stall_cycles = 0;
  int drain_left = 0;
  longint last_residual_cycle = 0;
  bit idle_wait_busy = 1'b0;
  int idle_lag_worst = 0;

  // Results
  int blocks_checked = 0;
  int beats_checked = 0;
  int latency_limit = 0;
  int latency_worst = -1;
  int measured_blocks = 0;
  bit report_figures = 1'b0;
  longint group_first_beat [1:2][0:GROUP_SIZE-1];
  int group_count [1:2];

  // Clock from the period plusarg
  real period_ns = 0.0;
  real high_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("BENCH FAIL: no +period_ns");
      $finish;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    $display("clock period %0.3f ns", period_ns);
    forever begin
      #((period_ns - high_ns) * 1ns) core_clk = 1'b1;
      #(high_ns * 1ns) core_clk = 1'b0;
    end
  end

  // Load vectors
  initial begin
    int handle;
    string stimulus;
    string results;

    residual_beats = '{4, 16, 64, 256, 1024, 16, 16, 64, 64, 256, 256, 0, 0, 0, 0, 0};
    shape_names = '{"4x4", "8x8", "16x16", "32x32", "64x64", "4x16", "16x4", "8x32", "32x8",
                    "64x16", "16x64", "?", "?", "?", "?", "?"};
    group_count = '{0, 0};

    // Throttle the receiver when asked, to show that a slow run fails its targets
    if ($value$plusargs("ready_period=%d", ready_period) && ready_period > 1) begin
      $display("residual_ready held high in one cycle of every %0d", ready_period);
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test");
      $finish;
    end
    stimulus = {"tb/vectors/", test_name, "_in.hex"};
    results = {"tb/vectors/", test_name, "_out.hex"};
    handle = $fopen(stimulus, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: cannot read %s", stimulus);
      $finish;
    end
    $fclose(handle);
    handle = $fopen(results, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: cannot read %s", results);
      $finish;
    end
    $fclose(handle);
    $readmemh(stimulus, entries);
    $readmemh(results, expected);
    $display("test %s: vectors from %s and %s", test_name, stimulus, results);
  end

  // Failure report
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic string samples_text(input logic [43:0] word);
    return $sformatf("%0d %0d %0d %0d", $signed(word[10:0]), $signed(word[21:11]),
                     $signed(word[32:22]), $signed(word[43:33]));
  endfunction

  // Reset driven at the falling edge, so that a reset can meet a transfer
  always @(negedge core_clk) begin
    if (reset_edges_left > 0) begin
      reset_edges_left = reset_edges_left - 1;
      if (reset_edges_left == 0) begin
        core_rst_n = 1'b1;
      end
    end else if (reset_requests > resets_applied && arm_timer == 0
                 && (!reset_on_transfer || (coeff_valid && coeff_ready))) begin
      core_rst_n = 1'b0;
      reset_edges_left = reset_length;
      resets_applied = resets_applied + 1;
    end
  end

  // Queue helpers
  function automatic int slot(input int position);
    return (queue_head + position) % QUEUE_SIZE;
  endfunction

  function automatic string block_text(input int index);
    return $sformatf("block %0d (%s)", queue_number[index], shape_names[queue_shape[index]]);
  endfunction

  // Drop everything that was not sent before the reset point
  task automatic skip_to_reset_point();
    logic [71:0] entry;
    while (1) begin
      entry = entries[entry_index];
      if (entry[67:64] == KIND_COMMAND && entry[63:56] == COMMAND_RESET_POINT) begin
        entry_index++;
        return;
      end
      if (entry[67:64] == KIND_COMMAND && entry[63:56] == COMMAND_END) begin
        fail("reset without a reset point in the vectors");
        return;
      end
      if (entry[67:64] == KIND_HEADER) begin
        expected_next += residual_beats[entry[3:0]];
        block_number++;
      end
      entry_index++;
    end
  endtask

  // Run commands up to the next beat, and offer it
  task automatic sender_step(input bit allow_gap);
    logic [71:0] entry;
    logic [63:0] data;
    while (sender_state == SEND && !offering) begin
      entry = entries[entry_index];
      data = entry[63:0];
      if (entry[67:64] != KIND_COMMAND) begin
        if (allow_gap && gap_chance > 0 && $urandom_range(255) < gap_chance) begin
          return;
        end
        coeff_valid <= 1'b1;
        coeff_data <= data;
        offering = 1'b1;
        return;
      end
      entry_index++;
      case (data[63:56])
        COMMAND_WAIT_IDLE: begin
          sender_state = WAIT_IDLE;
          idle_wait_busy = queue_count != 0 || block_open;
        end
        COMMAND_ARM_RESET: begin
          reset_requests++;
          arm_timer = int'(data[31:16]);
          reset_length = int'(data[15:8]);
          reset_on_transfer = data[0];
        end
        COMMAND_RESET_POINT: begin
          entry_index--;
          sender_state = WAIT_RESET;
        end
        COMMAND_READY_MODE: begin
          ready_mode = int'(data[1:0]);
          ready_chance = int'(data[15:8]);
        end
        COMMAND_GAP_RATE: gap_chance = int'(data[15:8]);
        COMMAND_LATENCY_LIMIT: latency_limit = int'(data[7:0]);
        COMMAND_REPORT_FIGURES: report_figures = 1'b1;
        COMMAND_END: begin
          sender_state = DRAIN;
          drain_left = DRAIN_CYCLES;
          ready_mode = READY_HIGH;
        end
        default: fail($sformatf("unknown command %02h in entry %0d", data[63:56], entry_index - 1));
      endcase
    end
  endtask

  // Coefficient port transfer
  task automatic take_coefficient_beat();
    logic [71:0] entry;
    int index;
    entry = entries[entry_index];
    case (entry[67:64])
      KIND_HEADER: begin
        if (queue_count == QUEUE_SIZE) begin
          fail("bench queue overflow");
        end
        index = slot(queue_count);
        queue_number[index] = block_number;
        queue_shape[index] = int'(entry[3:0]);
        queue_offset[index] = expected_next;
        queue_received[index] = 0;
        queue_group[index] = int'(entry[71:70]);
        queue_measured[index] = entry[FLAG_MEASURED];
        queue_last_coefficient[index] = 0;
        queue_count++;
        expected_next += residual_beats[entry[3:0]];
        block_number++;
        block_open = 1'b1;
        open_slot = index;
        open_beats = 0;
        early_beats = 0;
      end
      KIND_ILLEGAL: begin
        error_expected = 1'b1;
        $display("cycle %0d: illegal leading beat %016h sent", cycle, entry[63:0]);
      end
      default: begin
        if (block_open) begin
          // Intra luma 4x4 blocks with a direction wait for the main path to drain
          if (queue_measured[open_slot]) begin
            for (int position = 0; slot(position) != open_slot; position++) begin
              index = slot(position);
              if (queue_shape[index] != 0) begin
                if (early_beats == 0) begin
                  early_text = $sformatf("first at cycle %0d while %s still had %0d residual beats to leave",
                                         cycle, block_text(index),
                                         residual_beats[queue_shape[index]] - queue_received[index]);
                end
                early_beats++;
                break;
              end
            end
          end
          open_beats++;
          if (entry[FLAG_LAST]) begin
            queue_last_coefficient[open_slot] = cycle;
            block_open = 1'b0;
            if (early_beats > 0) begin
              fail($sformatf("block %0d: %0d of %0d coefficient beats taken before the main path drained, %s",
                             queue_number[open_slot], early_beats, open_beats, early_text));
            end
          end
        end
      end
    endcase
    entry_index++;
    offering = 1'b0;
  endtask

  // Residual port transfer
  task automatic take_residual_beat();
    int index;
    int beat;
    int latency;
    int group;
    int width;
    logic [43:0] wanted;
    if (queue_count == 0) begin
      fail($sformatf("unexpected residual beat %s", samples_text(residual_data)));
      return;
    end
    index = queue_head;
    beat = queue_received[index];
    wanted = expected[queue_offset[index] + beat];
    if (residual_data !== wanted) begin
      width = (queue_shape[index] == 4 || queue_shape[index] == 9) ? 64 :
              (queue_shape[index] == 3 || queue_shape[index] == 8) ? 32 :
              (queue_shape[index] == 2 || queue_shape[index] == 6 || queue_shape[index] == 10) ? 16 :
              (queue_shape[index] == 1 || queue_shape[index] == 7) ? 8 : 4;
      fail($sformatf("%s beat %0d (row %0d, columns %0d to %0d): expected %s, seen %s",
                     block_text(index), beat, beat / (width / 4), 4 * (beat % (width / 4)),
                     4 * (beat % (width / 4)) + 3, samples_text(wanted), samples_text(residual_data)));
    end
    beats_checked++;
    last_residual_cycle = cycle;

    // Rate groups
    group = queue_group[index];
    if (group != 0 && beat == 0) begin
      if (group_count[group] < GROUP_SIZE) begin
        group_first_beat[group][group_count[group]] = cycle;
      end
      group_count[group]++;
    end

    queue_received[index]++;
    if (queue_received[index] < residual_beats[queue_shape[index]]) begin
      return;
    end

    // Block complete
    if (queue_measured[index]) begin
      latency = int'(cycle - queue_last_coefficient[index]);
      measured_blocks++;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (latency_limit > 0 && latency > latency_limit) begin
        fail($sformatf("%s: last residual beat %0d cycles after its last coefficient beat, limit %0d",
                       block_text(index), latency, latency_limit));
      end
    end
    blocks_checked++;
    if (blocks_checked % 16 == 0) begin
      $display("cycle %0d: %0d blocks checked, %0d residual beats", cycle, blocks_checked, beats_checked);
    end
    queue_head = slot(1);
    queue_count--;
  endtask

  // Rate of a back-to-back stream, without its first and last blocks
  task automatic report_rate(input int group, input string name, input int samples_per_block, input real minimum);
    real rate;
    int count;
    count = group_count[group] < GROUP_SIZE ? group_count[group] : GROUP_SIZE;
    if (count < 3) begin
      fail($sformatf("%s: %0d blocks measured, at least 3 needed", name, count));
      return;
    end
    rate = real'((count - 2) * samples_per_block)
         / real'(group_first_beat[group][count - 1] - group_first_beat[group][1]);
    $display("FIGURE %s %0.4f", name, rate);
    if (rate < minimum) begin
      fail($sformatf("%s: %0.4f samples a cycle, target at least %0.1f", name, rate, minimum));
    end
  endtask

  task automatic finish_run();
    if (queue_count != 0 || block_open) begin
      fail($sformatf("%0d blocks still missing at the end", queue_count));
    end
    if (measured_blocks > 0) begin
      $display("intra 4x4 blocks with a direction: %0d, worst latency %0d cycles", measured_blocks, latency_worst);
    end
    $display("status_idle rose at most %0d cycles after the last residual beat", idle_lag_worst);
    if (report_figures) begin
      report_rate(1, "rate_32x32", 1024, RATE_32X32_MIN);
      report_rate(2, "rate_64x64", 4096, RATE_64X64_MIN);
      if (measured_blocks == 0) begin
        fail("no intra 4x4 block with a direction to measure");
      end else begin
        $display("FIGURE latency_4x4 %0d", latency_worst);
        if (latency_worst > LATENCY_4X4_MAX) begin
          fail($sformatf("latency_4x4: %0d cycles, target at most %0d", latency_worst, LATENCY_4X4_MAX));
        end
      end
    end
    $display("test %s: %0d blocks, %0d residual beats checked in %0d cycles", test_name, blocks_checked,
             beats_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Main process at every rising edge
  always @(posedge core_clk) begin
    bit reset_sampled;
    bit coefficient_transfer;
    bit residual_transfer;
    bit progress;

    cycle++;
    reset_sampled = !core_rst_n;
    progress = 1'b0;

    // Outputs launched by the previous edge
    if (previous_edge_index == -1) begin
      if (coeff_ready || residual_valid || status_idle || status_error) begin
        fail($sformatf("after an edge that sampled reset: coeff_ready %0b residual_valid %0b status_idle %0b status_error %0b",
                       coeff_ready, residual_valid, status_idle, status_error));
      end
    end else if (previous_edge_index >= 0 && previous_edge_index <= 3) begin
      if (coeff_ready || residual_valid || status_idle || status_error) begin
        fail($sformatf("after edge %0d of reset release: coeff_ready %0b residual_valid %0b status_idle %0b status_error %0b",
                       previous_edge_index, coeff_ready, residual_valid, status_idle, status_error));
      end
    end else if (previous_edge_index == 4) begin
      if (!coeff_ready || !status_idle || residual_valid || status_error) begin
        fail($sformatf("after edge 4 of reset release: coeff_ready %0b status_idle %0b residual_valid %0b status_error %0b",
                       coeff_ready, status_idle, residual_valid, status_error));
      end
    end else if (previous_edge_index > 4) begin
      if (status_error && !error_expected) begin
        fail("status_error high with no illegal beat since reset");
      end
      if (previous_status_error && !status_error) begin
        fail("status_error fell without a reset");
      end
      if (status_error && !coeff_ready) begin
        fail("coeff_ready low while status_error is high");
      end
      if (residual_valid && status_idle) begin
        fail("status_idle high while a residual beat waits");
      end
      if (previous_outstanding && status_idle) begin
        fail($sformatf("status_idle high while %0d blocks are outstanding", queue_count));
      end
      if (previous_coefficient_transfer && status_idle) begin
        fail("status_idle high after an edge that transferred a coefficient beat");
      end
      if (previous_residual_valid && !previous_residual_ready
          && (!residual_valid || residual_data !== previous_residual_data)) begin
        fail($sformatf("residual beat changed before transfer: valid %0b, %s, was %s", residual_valid,
                       samples_text(residual_data), samples_text(previous_residual_data)));
      end
    end

    // Edge numbering from reset release
    if (reset_sampled) begin
      edge_index = -1;
    end else if (previous_edge_index >= -1 && previous_edge_index < 1000) begin
      edge_index = previous_edge_index + 1;
    end
    previous_edge_index = edge_index;

    // Transfers at this edge
    coefficient_transfer = coeff_valid && coeff_ready;
    residual_transfer = residual_valid && residual_ready;
    if (coefficient_transfer) begin
      if (!offering) begin
        fail("coefficient transfer with no beat offered");
      end
      if (reset_sampled) begin
        $display("cycle %0d: coefficient beat taken at the reset edge", cycle);
      end
      if (first_after_reset && edge_index != 5) begin
        fail($sformatf("first beat after reset taken at edge %0d of the release, expected edge 5", edge_index));
      end
      first_after_reset = 1'b0;
      take_coefficient_beat();
      coeff_valid <= 1'b0;
      progress = 1'b1;
    end
    if (residual_transfer) begin
      take_residual_beat();
      progress = 1'b1;
    end

    // Remember what the checks of the next edge compare against
    previous_residual_valid = residual_valid;
    previous_residual_ready = residual_ready;
    previous_residual_data = residual_data;
    previous_status_error = status_error;
    previous_coefficient_transfer = coefficient_transfer;

    if (arm_timer > 0) begin
      arm_timer--;
    end

    // Sender in reset
    if (reset_sampled) begin
      if (queue_count != 0 || block_open) begin
        $display("cycle %0d: reset drops %0d blocks", cycle, queue_count);
      end
      queue_count = 0;
      block_open = 1'b0;
      error_expected = 1'b0;
      coeff_valid <= 1'b0;
      progress = 1'b1;
      offering = 1'b0;
      if (resets_applied > resets_handled) begin
        resets_handled = resets_applied;
        skip_to_reset_point();
        sender_state = SEND;
      end
      if (reset_edges_left == 1) begin
        // Offer the first beat in the first cycle after the reset
        $display("cycle %0d: reset ends", cycle);
        first_after_reset = 1'b1;
        sender_step(1'b0);
      end
    end else begin
      case (sender_state)
        SEND: sender_step(1'b1);
        WAIT_IDLE: begin
          if (queue_count == 0 && !block_open && status_idle) begin
            if (status_error !== error_expected) begin
              fail($sformatf("status_error %0b when idle, expected %0b", status_error, error_expected));
            end
            if (idle_wait_busy && int'(cycle - last_residual_cycle) > idle_lag_worst) begin
              idle_lag_worst = int'(cycle - last_residual_cycle);
            end
            $display("cycle %0d: idle, %0d blocks checked", cycle, blocks_checked);
            sender_state = SEND;
            progress = 1'b1;
            sender_step(1'b1);
          end
        end
        DRAIN: begin
          progress = 1'b1;
          if (residual_valid) begin
            fail("residual_valid after the last expected beat");
          end
          drain_left--;
          if (drain_left == 0) begin
            finish_run();
          end
        end
        default: ;
      endcase
    end
    // Outstanding blocks as the next edge sees them
    previous_outstanding = queue_count != 0 || block_open;

    // Residual ready for the next cycle
    case (ready_mode)
      READY_HIGH: residual_ready <= ready_period <= 1 || cycle % ready_period == 0;
      READY_LOW: residual_ready <= 1'b0;
      default: residual_ready <= $urandom_range(255) < ready_chance;
    endcase

    // Watchdogs
    if (cycle == CYCLE_LIMIT) begin
      $display("BENCH FAIL: cycle limit %0d reached at entry %0d", CYCLE_LIMIT, entry_index);
      $finish;
    end
    if (progress) begin
      stall_cycles = 0;
    end else begin
      stall_cycles++;
      if (stall_cycles == STALL_LIMIT) begin
        $display("BENCH FAIL: cycle %0d: no transfer for %0d cycles (entry %0d, sender state %0d, %0d blocks outstanding, coeff_ready %0b, status_idle %0b)",
                 cycle, STALL_LIMIT, entry_index, sender_state, queue_count, coeff_ready, status_idle);
        $finish;
      end
    end
  end

endmodule
