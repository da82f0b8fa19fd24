// AVS2 inverse transform testbench

module avs2_inverse_transform_tb;

  // Entry kinds and flags
  localparam logic [3:0] KIND_HEADER = 4'd1;
  localparam logic [3:0] KIND_ILLEGAL = 4'd2;
  localparam logic [3:0] KIND_COMMAND = 4'd3;
  localparam logic [3:0] KIND_UNTESTED = 4'd4;
  localparam logic [3:0] KIND_TESTED = 4'd5;
  localparam logic [3:0] KIND_RECOVERY = 4'd6;
  localparam int FLAG_LAST = 68;
  localparam int FLAG_MEASURED = 69;
  localparam int FLAG_RISE_NEXT = 68;
  localparam int FLAG_RISE_LATE = 69;

  // Bench commands
  localparam logic [7:0] COMMAND_WAIT_IDLE = 8'h01;
  localparam logic [7:0] COMMAND_ARM_RESET = 8'h02;
  localparam logic [7:0] COMMAND_RESET_POINT = 8'h03;
  localparam logic [7:0] COMMAND_READY_MODE = 8'h04;
  localparam logic [7:0] COMMAND_GAP_RATE = 8'h05;
  localparam logic [7:0] COMMAND_LATENCY_LIMIT = 8'h06;
  localparam logic [7:0] COMMAND_REPORT_FIGURES = 8'h07;
  localparam logic [7:0] COMMAND_ALIGN = 8'h08;
  localparam logic [7:0] COMMAND_READY_HOLD = 8'h09;
  localparam logic [7:0] COMMAND_CHECK_COUNTS = 8'h0A;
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
  localparam int TEST_LIMIT = 16;

  // First edge after e at which a beat is tested as a recovery packet
  localparam int RECOVERY_TEST_OFFSET = 2;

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
  string test_list = "";
  string vector_folder = "build/eco1/source/tb/vectors";
  string test_names [0:TEST_LIMIT-1];
  int test_count = 0;
  int test_index = 0;
  longint test_start_cycle = 0;
  bit restart_requested = 1'b0;
  bit restarting = 1'b0;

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
  int align_offset = -1;
  longint aligned_cycle = 0;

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
  bit previous_outstanding = 1'b0;
  bit previous_coefficient_transfer = 1'b0;
  bit reset_edge = 1'b0;
  int errors = 0;
  int ready_hold_left = 0;

  // Error window, by the cycle numbers of edges k (illegal beat), e (status_error rises after it) and r (recovery)
  bit window_open = 1'b0;
  longint illegal_cycle = 0;
  longint rise_cycle = 0;
  longint recovery_cycle = 0;
  bit rise_next = 1'b0;
  bit rise_late = 1'b0;
  bit error_level = 1'b0;
  int windows_seen = 0;
  int late_rises = 0;
  int recoveries_seen = 0;
  int window_beats = 0;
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

  // Load the vectors of one test
  task automatic load_test(input string name);
    int handle;
    string stimulus;
    string results;
    stimulus = {vector_folder, "/", name, "_in.hex"};
    results = {vector_folder, "/", name, "_out.hex"};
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
    test_name = name;
    $display("test %s: vectors from %s and %s", test_name, stimulus, results);
  endtask

  // Split +test=NAME,NAME,... into the tests of this run
  task automatic split_tests(input string list);
    int start;
    start = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        if (position == start || test_count == TEST_LIMIT) begin
          $display("BENCH FAIL: cannot read the test list %s", list);
          $finish;
        end
        test_names[test_count] = list.substr(start, position - 1);
        test_count++;
        start = position + 1;
      end
    end
  endtask

  // Load vectors
  initial begin
    residual_beats = '{4, 16, 64, 256, 1024, 16, 16, 64, 64, 256, 256, 0, 0, 0, 0, 0};
    shape_names = '{"4x4", "8x8", "16x16", "32x32", "64x64", "4x16", "16x4", "8x32", "32x8",
                    "64x16", "16x64", "?", "?", "?", "?", "?"};
    group_count = '{0, 0};

    // Throttle the receiver when asked, to show that a slow run fails its targets
    if ($value$plusargs("ready_period=%d", ready_period) && ready_period > 1) begin
      $display("residual_ready held high in one cycle of every %0d", ready_period);
    end

    // Vectors of the ECO copy, or another folder for a bad-input run
    if ($value$plusargs("vectors=%s", vector_folder)) begin
      $display("vectors from %s", vector_folder);
    end
    if (!$value$plusargs("test=%s", test_list)) begin
      $display("BENCH FAIL: no +test");
      $finish;
    end
    split_tests(test_list);
    load_test(test_names[0]);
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
    if (restart_requested) begin
      restart_requested = 1'b0;
      core_rst_n = 1'b0;
      reset_edges_left = INITIAL_RESET_EDGES;
    end else if (reset_edges_left > 0) begin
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

  // Edges of the error window in messages
  function automatic string window_text();
    string text;
    text = $sformatf("illegal beat at cycle %0d", illegal_cycle);
    if (rise_cycle != 0) begin
      text = {text, $sformatf(", e = k+%0d", rise_cycle - illegal_cycle)};
    end
    return text;
  endfunction

  // Beat inside the error window, taken and discarded
  task automatic take_window_beat(input logic [71:0] entry);
    int offset;
    if (!window_open) begin
      fail($sformatf("entry %0d is an error-window beat, but no window is open", entry_index));
      return;
    end
    window_beats++;
    offset = int'(cycle - rise_cycle);
    if (aligned_cycle != 0 && cycle != aligned_cycle) begin
      fail($sformatf("aligned window beat taken at edge e+%0d, offered for e+%0d (%s)", offset,
                     aligned_cycle - rise_cycle, window_text()));
    end
    aligned_cycle = 0;
    if (entry[67:64] == KIND_UNTESTED && offset >= RECOVERY_TEST_OFFSET) begin
      fail($sformatf("window beat %016h expected at edge e+1 or earlier, taken at e+%0d (%s)", entry[63:0],
                     offset, window_text()));
    end
    if (entry[67:64] != KIND_UNTESTED && offset < RECOVERY_TEST_OFFSET) begin
      fail($sformatf("window beat %016h expected at edge e+2 or later, taken at e+%0d (%s)", entry[63:0],
                     offset, window_text()));
    end
    if (entry[67:64] == KIND_RECOVERY) begin
      window_open = 1'b0;
      recovery_cycle = cycle;
      if (reset_edge) begin
        $display("cycle %0d: recovery packet at edge e+%0d meets a reset, which wins", cycle, offset);
      end else begin
        recoveries_seen++;
        $display("cycle %0d: recovery packet %016h at edge e+%0d after %0d window beats", cycle, entry[63:0],
                 offset, window_beats);
      end
    end
  endtask

  // Windows and recoveries seen against the model's counts
  task automatic check_counts(input int windows, input int recoveries);
    $display("cycle %0d: %0d error windows (%0d with a late rise), %0d recoveries", cycle, windows_seen,
             late_rises, recoveries_seen);
    if (windows_seen != windows || recoveries_seen != recoveries) begin
      fail($sformatf("%0d error windows and %0d recoveries seen, the model expects %0d and %0d", windows_seen,
                     recoveries_seen, windows, recoveries));
    end
  endtask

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
        // Hold an aligned window beat until it can be taken at edge e+align_offset
        if (align_offset >= 0) begin
          if (!window_open) begin
            fail($sformatf("aligned beat in entry %0d outside an error window", entry_index));
            align_offset = -1;
          end else if (rise_cycle == 0 && align_offset > 0) begin
            return;
          end else if (rise_cycle != 0 && cycle + 1 < rise_cycle + align_offset) begin
            return;
          end
          aligned_cycle = rise_cycle != 0 ? cycle + 1 : 0;
          align_offset = -1;
        end else if (allow_gap && !window_open && gap_chance > 0 && $urandom_range(255) < gap_chance) begin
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
        COMMAND_ALIGN: begin
          if (!window_open) begin
            fail($sformatf("alignment in entry %0d outside an error window", entry_index - 1));
          end
          align_offset = int'(data[7:0]);
        end
        COMMAND_READY_HOLD: begin
          ready_mode = READY_LOW;
          ready_hold_left = int'(data[15:0]);
        end
        COMMAND_CHECK_COUNTS: check_counts(int'(data[31:16]), int'(data[15:0]));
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
        if (window_open) begin
          fail($sformatf("header %016h of entry %0d taken inside the error window as a block (%s)",
                         entry[63:0], entry_index, window_text()));
        end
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
        if (window_open) begin
          fail($sformatf("illegal beat in entry %0d inside an open error window", entry_index));
        end
        if (block_open) begin
          fail($sformatf("illegal beat in entry %0d inside a block", entry_index));
        end
        $display("cycle %0d: illegal leading beat %016h sent", cycle, entry[63:0]);
        if (!reset_edge) begin
          window_open = 1'b1;
          illegal_cycle = cycle;
          rise_cycle = 0;
          rise_next = entry[FLAG_RISE_NEXT];
          rise_late = entry[FLAG_RISE_LATE];
          window_beats = 0;
          windows_seen++;
        end
      end
      KIND_UNTESTED, KIND_TESTED, KIND_RECOVERY: take_window_beat(entry);
      default: begin
        if (window_open) begin
          fail($sformatf("beat %016h of entry %0d taken inside the error window as an ordinary beat (%s)",
                         entry[63:0], entry_index, window_text()));
        end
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

  // Bench state for the next test, which starts with a reset of its own
  task automatic start_test();
    queue_head = 0;
    queue_count = 0;
    sender_state = WAIT_RESET;
    entry_index = 0;
    offering = 1'b0;
    coeff_valid <= 1'b0;
    expected_next = 0;
    block_number = 0;
    block_open = 1'b0;
    early_beats = 0;
    gap_chance = 0;
    ready_mode = READY_HIGH;
    ready_chance = 256;
    ready_hold_left = 0;
    reset_requests = 0;
    resets_applied = 0;
    resets_handled = 0;
    arm_timer = 0;
    reset_on_transfer = 1'b0;
    align_offset = -1;
    aligned_cycle = 0;
    window_open = 1'b0;
    windows_seen = 0;
    late_rises = 0;
    recoveries_seen = 0;
    blocks_checked = 0;
    beats_checked = 0;
    latency_limit = 0;
    latency_worst = -1;
    measured_blocks = 0;
    report_figures = 1'b0;
    group_count = '{0, 0};
    idle_lag_worst = 0;
    idle_wait_busy = 1'b0;
    test_start_cycle = cycle;
    restart_requested = 1'b1;
    restarting = 1'b1;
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
    $display("test %s: %0d blocks, %0d residual beats, %0d error windows, %0d recoveries checked in %0d cycles",
             test_name, blocks_checked, beats_checked, windows_seen, recoveries_seen, cycle - test_start_cycle);
    if (blocks_checked == 0) begin
      fail($sformatf("test %s checked no block", test_name));
    end

    // Next test of the run, from a reset
    test_index++;
    if (test_index < test_count) begin
      load_test(test_names[test_index]);
      start_test();
      return;
    end
    $display("%0d tests run", test_count);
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
      if (status_error !== error_level) begin
        fail($sformatf("status_error %0b after the edge at cycle %0d, expected %0b (%s)", status_error, cycle - 1,
                       error_level, window_open ? window_text() : recovery_cycle != 0 ?
                       $sformatf("last recovery packet at cycle %0d", recovery_cycle) : "no error window"));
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
    reset_edge = reset_sampled;

    // Rise edge e of an open error window
    if (window_open && rise_cycle == 0 && !reset_sampled && cycle > illegal_cycle) begin
      if (rise_next && cycle == illegal_cycle + 1 && !coeff_ready) begin
        fail($sformatf("coeff_ready low at edge k+1 after the illegal beat at cycle %0d, with nothing ahead of it",
                       illegal_cycle));
      end
      if (coeff_ready) begin
        rise_cycle = cycle;
        if (cycle > illegal_cycle + 1) begin
          late_rises++;
        end
        if (rise_late && cycle == illegal_cycle + 1) begin
          fail($sformatf("coeff_ready high at edge k+1 after the illegal beat at cycle %0d, expected a stalled beat ahead",
                         illegal_cycle));
        end
        $display("cycle %0d: edge e = k+%0d, status_error must rise after it", cycle, cycle - illegal_cycle);
      end
    end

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
    previous_coefficient_transfer = coefficient_transfer;

    // Expected status_error after this edge: high from e to the recovery edge r, low again after r+1
    if (reset_sampled) begin
      error_level = 1'b0;
    end else if (window_open) begin
      error_level = rise_cycle != 0;
    end else begin
      error_level = recovery_cycle == cycle;
    end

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
      window_open = 1'b0;
      align_offset = -1;
      aligned_cycle = 0;
      coeff_valid <= 1'b0;
      progress = 1'b1;
      offering = 1'b0;
      if (resets_applied > resets_handled) begin
        resets_handled = resets_applied;
        skip_to_reset_point();
        sender_state = SEND;
      end
      if (restarting) begin
        restarting = 1'b0;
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
    if (ready_hold_left > 0) begin
      ready_hold_left--;
      if (ready_hold_left == 0) begin
        ready_mode = READY_HIGH;
      end
    end
    case (ready_mode)
      READY_HIGH: residual_ready <= ready_period <= 1 || cycle % ready_period == 0;
      READY_LOW: residual_ready <= 1'b0;
      default: residual_ready <= $urandom_range(255) < ready_chance;
    endcase

    // Watchdogs
    if (cycle - test_start_cycle == CYCLE_LIMIT) begin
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
