// Register group duty probe

module duty_tb;

  localparam int LANES = 16;

  // Port-level bench with its vectors, checking the data as usual
  avs2_inverse_transform_tb u_bench ();

  logic core_clk;
  assign core_clk = u_bench.core_clk;

  // Count from the first edge that samples the reset released
  // The pin changes at falling edges, so it is stable at every rising edge.
  logic started = 1'b0;
  logic counting;
  longint cycles = 0;
  longint reset_cycles = 0;

  assign counting = started || u_bench.core_rst_n;

  always @(posedge core_clk) begin
    if (u_bench.core_rst_n) begin
      started <= 1'b1;
    end
    if (counting) begin
      cycles++;
      if (!u_bench.core_rst_n) begin
        reset_cycles++;
      end
    end
  end

  // Unit gates, open when their enable is high at the edge
  logic first_pass_open;
  logic second_pass_open;
  logic wavelet_open;
  logic transform_4x4_open;

  assign first_pass_open = u_bench.dut.u_gate_first_pass.enable || u_bench.scan_enable;
  assign second_pass_open = u_bench.dut.u_gate_second_pass.enable || u_bench.scan_enable;
  assign wavelet_open = u_bench.dut.u_gate_wavelet.enable || u_bench.scan_enable;
  assign transform_4x4_open = u_bench.dut.u_gate_4x4.enable || u_bench.scan_enable;

  // Check the sampled gate state against the pulses of each gated clock
  longint open_edges [4] = '{0, 0, 0, 0};
  longint pulses [4] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    open_edges[0] += longint'(first_pass_open);
    open_edges[1] += longint'(second_pass_open);
    open_edges[2] += longint'(wavelet_open);
    open_edges[3] += longint'(transform_4x4_open);
  end

  always @(posedge u_bench.dut.first_pass_clk) pulses[0]++;
  always @(posedge u_bench.dut.second_pass_clk) pulses[1]++;
  always @(posedge u_bench.dut.wavelet_clk) pulses[2]++;
  always @(posedge u_bench.dut.transform_4x4_clk) pulses[3]++;

`define DUTY(instance_name, unit_name, group_name, index_number, enable_text, load_condition, register_value) \
  duty_counter #( \
    .UNIT(unit_name), \
    .GROUP(group_name), \
    .INDEX(index_number), \
    .ENABLE(enable_text) \
  ) instance_name ( \
    .core_clk(core_clk), \
    .flops($bits(register_value)), \
    .counting(counting), \
    .load(load_condition), \
    .value(register_value) \
  );

  // Intake
`define I u_bench.dut.u_intake

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    `DUTY(u_skid, "u_intake", "skid_data[*]", entry, "push && skid_write == N",
          `I.push && (`I.skid_write == 1'(entry)), `I.skid_data[entry])
  end

  `DUTY(u_intake_main, "u_intake", "main_data main_first main_desc", -1, "load_main",
        `I.load_main, {`I.main_data, `I.main_first, `I.main_desc})
  `DUTY(u_intake_small, "u_intake", "small_data small_first small_desc", -1, "load_small",
        `I.load_small, {`I.small_data, `I.small_first, `I.small_desc})
  `DUTY(u_intake_rest, "u_intake", "remaining", -1, "none (free-running)", 1'b1,
        {`I.skid_count, `I.skid_write, `I.skid_read, `I.skid_recovery, `I.port_armed, `I.port_beats_left,
         `I.port_error, `I.port_hold, `I.coeff_ready, `I.config_bit_depth_10, `I.config_clip, `I.config_bypass,
         `I.error, `I.beats_left, `I.block_small, `I.block_hold, `I.block_first, `I.block_desc,
         `I.main_in_flight, `I.main_valid, `I.small_valid, `I.order_entries, `I.order_head, `I.order_tail,
         `I.order_count, `I.status_idle})

`undef I

  // Line buffer
`define L u_bench.dut.u_line_buffer

  for (genvar entry = 0; entry < 4; entry++) begin : g_hold
    `DUTY(u_hold, "u_line_buffer", "hold[*]", entry, "take_beat && input_corner && corner_count == N",
          `L.take_beat && `L.input_corner && (`L.corner_count == 2'(entry)), `L.hold[entry])
  end

  for (genvar segment = 0; segment < 8; segment++) begin : g_assembly
    `DUTY(u_assembly, "u_line_buffer", "assembly[*]", segment,
          "(take_beat && !input_corner && input_segment == N) || !assembly_busy",
          (`L.take_beat && !`L.input_corner && (`L.input_segment == 3'(segment))) || !`L.assembly_busy,
          `L.assembly[segment])
  end

  `DUTY(u_line_data, "u_line_buffer", "line_data", -1, "!g_quarter[*].keep (line_loading)",
        `L.line_hold != 4'hf, `L.line_data)
  `DUTY(u_line_buffer_rest, "u_line_buffer", "remaining", -1, "none (free-running)", 1'b1,
        {`L.corner_count, `L.input_column, `L.input_segment, `L.input_corner, `L.hold_desc, `L.hold_full,
         `L.turned_desc, `L.turned_used, `L.assembly_desc, `L.assembly_busy, `L.assembly_complete,
         `L.line_fill, `L.line_hold, `L.line_loading, `L.fill_turned, `L.fill_base, `L.turned_column,
         `L.line_desc, `L.line_first, `L.line_last, `L.output_column, `L.line_valid, `L.main_ready})

`undef L

  // Secondary transform
`define S u_bench.dut.u_secondary

  `DUTY(u_operand, "u_secondary", "operand", -1, "output_index == 0", `S.output_index == 2'd0, `S.operand)
  `DUTY(u_word, "u_secondary", "word", -1,
        "(corner_valid && corner_ready) || state is TO_ROWS or HORIZONTAL or TO_COLUMNS or VERTICAL",
        (`S.corner_valid && `S.corner_ready) || (`S.state == 3'd1) || (`S.state == 3'd2) || (`S.state == 3'd3)
        || (`S.state == 3'd4),
        `S.turned_data)
  `DUTY(u_secondary_rest, "u_secondary", "remaining", -1, "none (free-running)", 1'b1,
        {`S.partial_sum, `S.partial_carry, `S.state, `S.step, `S.vertical_wanted})

`undef S

  // Pass engine, its butterfly and its lanes
  // The 16-point odd half has no second bus with 16 lanes, so quarter_hot drives nothing and is left out.
`define ENGINE(tag, E, OPEN, UNIT, BUTTERFLY, LANE) \
  if (1) begin : tag \
    `DUTY(u_open, UNIT, "open_size open_desc open_first open_last pending_size32 sample_size_hot", -1, "opening", \
          OPEN && E.opening, \
          {E.open_size, E.open_desc, E.open_first, E.open_last, E.pending_size32, E.sample_size_hot}) \
    `DUTY(u_quarter, UNIT, "quarter_input", -1, "!quarter_keep", OPEN && !E.quarter_keep, \
          {E.quarter_input[0], E.quarter_input[1], E.quarter_input[2], E.quarter_input[3], \
           E.quarter_input[4], E.quarter_input[5], E.quarter_input[6], E.quarter_input[7]}) \
    `DUTY(u_odd32_set0, UNIT, "odd32[0:7]", -1, "!capture_keep[0]", OPEN && !E.capture_keep[0], \
          {E.odd32[0], E.odd32[1], E.odd32[2], E.odd32[3], E.odd32[4], E.odd32[5], E.odd32[6], E.odd32[7]}) \
    `DUTY(u_odd32_set1, UNIT, "odd32[8:15]", -1, "!capture_keep[1]", OPEN && !E.capture_keep[1], \
          {E.odd32[8], E.odd32[9], E.odd32[10], E.odd32[11], E.odd32[12], E.odd32[13], E.odd32[14], E.odd32[15]}) \
    `DUTY(u_odd16, UNIT, "odd16", -1, "!capture_keep[2]", OPEN && !E.capture_keep[2], \
          {E.odd16[0], E.odd16[1], E.odd16[2], E.odd16[3], E.odd16[4], E.odd16[5], E.odd16[6], E.odd16[7]}) \
    `DUTY(u_bank, UNIT, "bank_even bank_odd bank_info", -1, "!take_keep", OPEN && !E.take_keep, \
          {E.bank_even[0], E.bank_even[1], E.bank_even[2], E.bank_even[3], \
           E.bank_odd[0], E.bank_odd[1], E.bank_odd[2], E.bank_odd[3], E.bank_info}) \
    `DUTY(u_selects, UNIT, "odd32_hot odd16_hot part_hot read_reversed odd_negate odd16_negate odd32_negate", -1, \
          "reset || read_now", OPEN && (E.reset || E.read_now), \
          {E.odd32_hot[0], E.odd32_hot[1], E.odd16_hot[0], E.odd16_hot[1], E.part_hot[0], E.part_hot[1], \
           E.read_reversed, E.odd_negate, E.odd16_negate, E.odd32_negate}) \
    `DUTY(u_total0, UNIT, "total[*]", 0, "read_now || (bypass_load && bypass_slot == N)", \
          OPEN && (E.read_now || (E.bypass_load && !E.bypass_slot)), E.total[0]) \
    `DUTY(u_total1, UNIT, "total[*]", 1, "read_now || (bypass_load && bypass_slot == N)", \
          OPEN && (E.read_now || (E.bypass_load && E.bypass_slot)), E.total[1]) \
    `DUTY(u_total_tags, UNIT, "total_half total_desc total_first total_last total_extra_shift total_width total_check", \
          -1, "read_now || bypass_load", OPEN && (E.read_now || E.bypass_load), \
          {E.total_half, E.total_desc, E.total_first, E.total_last, E.total_extra_shift, E.total_width, \
           E.total_check}) \
    `DUTY(u_front, UNIT, "element[0] element[3]", -1, "load_front", OPEN && E.load_front, \
          {E.element[0], E.element[3]}) \
    `DUTY(u_back, UNIT, "element[1] element[2] result_desc result_first result_last", -1, "!back_keep", \
          OPEN && !E.back_keep, {E.element[1], E.element[2], E.result_desc, E.result_first, E.result_last}) \
    `DUTY(u_engine_rest, UNIT, "remaining", -1, "none (unit gate only)", OPEN, \
          {E.issue_valid, E.round_waiting, E.line_pending, E.issue_round, E.issue_step, E.issue_size32, \
           E.issue_last, E.issue_line_end, E.issue_sets, E.waiting_round, E.position_hot, E.held_hot, \
           E.quarter_full, E.quarter_take32, E.quarter_take16, E.quarter_keep, E.main_held, E.held_first, \
           E.coefficient, E.coefficient_triple, E.coefficient_fivefold, E.coefficient_first, E.held_valid, \
           E.coefficient_valid, E.marker_held, E.marker_product, E.marker_sum, E.set_final, E.set_full, \
           E.capture, E.capture_keep, E.staged_info, E.bank_full, E.staged_take, E.take_keep, E.out_active, \
           E.read_beat, E.read_half, E.odd16_on[0], E.odd16_on[1], E.odd32_on[0], E.odd32_on[1], \
           E.total_valid, E.load_back, E.back_keep, E.bypass_mode, E.bypass_beat, E.bypass_half, \
           E.bypass_slot, E.result_valid, E.opened, E.samples_left, E.lanes_left, E.quarter_left, \
           E.bypass_left, E.line_ready, E.busy_state}) \
    `DUTY(u_sample, UNIT, "u_butterfly.sample_zero u_butterfly.sample_four u_butterfly.rounding sample_info", -1, \
          "load (equal to !load_wait)", OPEN && E.u_butterfly.load, \
          {E.u_butterfly.sample_zero, E.u_butterfly.sample_four, E.u_butterfly.rounding, E.sample_info}) \
    `DUTY(u_ring, BUTTERFLY, "pair ring", -1, "!stay (load or turn)", OPEN && !E.u_butterfly.stay, \
          {E.u_butterfly.pair[0], E.u_butterfly.pair[1], E.u_butterfly.ring[0], E.u_butterfly.ring[1], \
           E.u_butterfly.ring[2], E.u_butterfly.ring[3]}) \
    for (genvar entry = 0; entry < 4; entry++) begin : g_staged \
      `DUTY(u_staged, BUTTERFLY, "staged_even_entry[*] staged_odd_entry[*]", entry, "!keep_stage[N]", \
            OPEN && !E.u_butterfly.keep_stage[entry], \
            {E.u_butterfly.staged_even_entry[entry], E.u_butterfly.staged_odd_entry[entry]}) \
    end \
    `DUTY(u_butterfly_rest, BUTTERFLY, "remaining", -1, "none (unit gate only)", OPEN, \
          {E.u_butterfly.sample_full, E.u_butterfly.staged_full, E.u_butterfly.phase, E.u_butterfly.advance, \
           E.u_butterfly.load, E.u_butterfly.turn, E.u_butterfly.stay, E.u_butterfly.write_entry, \
           E.u_butterfly.keep_entry, E.u_butterfly.write_stage, E.u_butterfly.keep_stage, \
           E.u_butterfly.odd_negate, E.u_butterfly.odd_correction, E.u_butterfly.even_negate, \
           E.u_butterfly.even_correction, E.u_butterfly.odd_major, E.u_butterfly.odd_minor, \
           E.u_butterfly.even_major, E.u_butterfly.even_minor}) \
    logic [LANES-1:0][20:0] lane_rest; \
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane \
      `DUTY(u_product, LANE, "product", lane, "coefficient_valid && active (free-running in release 1.2)", \
            OPEN && E.coefficient_valid && E.g_lane[lane].u_lane.active, E.g_lane[lane].u_lane.product) \
      `DUTY(u_accumulator, LANE, "accumulator", lane, "!product_hold (product_load or product_add)", \
            OPEN && !E.g_lane[lane].u_lane.product_hold, E.g_lane[lane].u_lane.accumulator) \
      assign lane_rest[lane] = {E.g_lane[lane].u_lane.step_copy, E.g_lane[lane].u_lane.digits, \
                                E.g_lane[lane].u_lane.active, E.g_lane[lane].u_lane.product_load, \
                                E.g_lane[lane].u_lane.product_add, E.g_lane[lane].u_lane.product_hold}; \
    end \
    `DUTY(u_lane_rest, LANE, "remaining", -1, "none (unit gate only)", OPEN, lane_rest) \
  end

  `ENGINE(g_first_pass, u_bench.dut.u_first_pass, first_pass_open, "u_first_pass", "u_first_pass.u_butterfly",
          "u_first_pass.g_lane[*].u_lane")
  `ENGINE(g_second_pass, u_bench.dut.u_second_pass, second_pass_open, "u_second_pass", "u_second_pass.u_butterfly",
          "u_second_pass.g_lane[*].u_lane")

`undef ENGINE

  // Transpose memory
`define T u_bench.dut.u_transpose

  for (genvar group = 0; group < 8; group++) begin : g_present
    `DUTY(u_present, "u_transpose", "present_group[*]", group, "group_write[N] || group_clear[N]",
          `T.group_write[group] || `T.group_clear[group], `T.present_group[group])
  end

  `DUTY(u_bank_word, "u_transpose", "bank_word", -1, "macro_valid (free-running in release 1.2)", `T.macro_valid,
        {`T.bank_word[0], `T.bank_word[1], `T.bank_word[2], `T.bank_word[3]})
  `DUTY(u_transpose_rest, "u_transpose", "remaining", -1, "none (free-running)", 1'b1,
        {`T.write_half, `T.write_line, `T.write_beat, `T.half_full, `T.half_desc[0], `T.half_desc[1],
         `T.read_half, `T.read_row, `T.read_count, `T.macro_valid, `T.word_valid, `T.macro_lead, `T.macro_group,
         `T.macro_element, `T.macro_row_end, `T.word_lead, `T.word_group, `T.word_element, `T.word_row_end,
         `T.lead_desc, `T.lead_first, `T.lead_last, `T.lead_outstanding, `T.lead_ready, `T.line_desc,
         `T.line_first, `T.line_last, `T.present_filling, `T.present_valid})

`undef T

  // Wavelet synthesis
`define W u_bench.dut.u_wavelet

  `DUTY(u_queue_head, "u_wavelet", "queue_data[0] queue_mode[0] queue_narrow[0] queue_short[0] queue_last[0]", -1,
        "queue_pop || !queue_valid[0]", wavelet_open && (`W.queue_pop || !`W.queue_valid[0]),
        {`W.queue_data[0], `W.queue_mode[0], `W.queue_narrow[0], `W.queue_short[0], `W.queue_last[0]})
  `DUTY(u_queue_tail, "u_wavelet", "queue_data[1] queue_mode[1] queue_narrow[1] queue_short[1] queue_last[1]", -1,
        "!queue_valid[1]", wavelet_open && !`W.queue_valid[1],
        {`W.queue_data[1], `W.queue_mode[1], `W.queue_narrow[1], `W.queue_short[1], `W.queue_last[1]})
  `DUTY(u_upper, "u_wavelet", "upper_group", -1, "upper_shift", wavelet_open && `W.upper_shift,
        {`W.upper_group[0], `W.upper_group[1], `W.upper_group[2], `W.upper_group[3], `W.upper_group[4],
         `W.upper_group[5], `W.upper_group[6], `W.upper_group[7]})
  `DUTY(u_vertical, "u_wavelet", "vertical_sample vertical_interpolate vertical_last", -1, "advance",
        wavelet_open && `W.advance,
        {`W.vertical_sample[0], `W.vertical_sample[1], `W.vertical_sample[2], `W.vertical_sample[3],
         `W.vertical_interpolate, `W.vertical_last})

  for (genvar entry = 0; entry < 2; entry++) begin : g_wavelet_pair
    `DUTY(u_pair, "u_wavelet", "pair_data[*] pair_last[*]", entry, "pair_write && pair_write_pointer == N",
          wavelet_open && `W.pair_write && (`W.pair_write_pointer == 1'(entry)),
          {`W.pair_data[entry], `W.pair_last[entry]})
  end

  `DUTY(u_wavelet_rest, "u_wavelet", "remaining", -1, "none (unit gate only)", wavelet_open,
        {`W.queue_valid, `W.upper_valid, `W.upper_narrow, `W.upper_last, `W.step, `W.beat, `W.odd_chain_held,
         `W.extend_narrow, `W.extend_short, `W.extend_last, `W.zero_rows, `W.vertical_valid, `W.pair_valid,
         `W.pair_write_pointer, `W.pair_read_pointer})

`undef W

  // 4x4 path
`define F u_bench.dut.u_transform_4x4

  for (genvar entry = 0; entry < 4; entry++) begin : g_columns
    `DUTY(u_column, "u_transform_4x4", "columns[*]", entry, "first_sum_valid && first_sum_column == N",
          transform_4x4_open && `F.first_sum_valid && (`F.first_sum_column == 2'(entry)), `F.columns[entry])
  end

  `DUTY(u_rows_shift, "u_transform_4x4", "rows[0:2]", -1, "load_direct || load_waiting || issue",
        transform_4x4_open && (`F.load_direct || `F.load_waiting || `F.issue), {`F.rows[0], `F.rows[1], `F.rows[2]})
  `DUTY(u_rows_load, "u_transform_4x4", "rows[3] rows_mode g_rows_select[*].secondary", -1,
        "load_direct || load_waiting", transform_4x4_open && (`F.load_direct || `F.load_waiting),
        {`F.rows[3], `F.rows_mode, `F.rows_secondary})

  for (genvar entry = 0; entry < 4; entry++) begin : g_results
    `DUTY(u_result, "u_transform_4x4", "result_data[*] result_last[*]", entry,
          "second_sum_valid && result_write == N",
          transform_4x4_open && `F.second_sum_valid && (`F.result_write == 2'(entry)),
          {`F.result_data[entry], `F.result_last[entry]})
  end

  `DUTY(u_transform_4x4_rest, "u_transform_4x4", "remaining", -1, "none (unit gate only)", transform_4x4_open,
        {`F.input_data, `F.input_column, `F.input_mode, `F.input_secondary, `F.first_product,
         `F.first_product_column, `F.first_product_mode, `F.first_sum[0], `F.first_sum[1], `F.first_sum[2],
         `F.first_sum[3], `F.first_sum_column, `F.first_sum_mode, `F.waiting_mode, `F.second_product,
         `F.second_product_last, `F.second_product_mode, `F.second_sum[0], `F.second_sum[1], `F.second_sum[2],
         `F.second_sum[3], `F.second_sum_last, `F.second_sum_shift, `F.second_sum_narrow, `F.input_valid,
         `F.first_product_valid, `F.first_sum_valid, `F.waiting, `F.rows_left, `F.second_product_valid,
         `F.second_sum_valid, `F.rows_held, `F.result_write, `F.result_read, `F.result_count, `F.column_count,
         `F.small_ready, `F.busy})

`undef F

  // Residual output
`define O u_bench.dut.u_output

  for (genvar entry = 0; entry < 16; entry++) begin : g_fifo
    `DUTY(u_fifo, "u_output", "fifo_data[*] fifo_main_last[*]", entry, "fifo_push && fifo_write == N",
          `O.fifo_push && (`O.fifo_write == 4'(entry)), {`O.fifo_data[entry], `O.fifo_main_last[entry]})
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_output_pair
    `DUTY(u_pair, "u_output", "pair_data[*]", entry, "fifo_pop && fill_pointer == N",
          `O.fifo_pop && (`O.fill_pointer == 1'(entry)), `O.pair_data[entry])
  end

  `DUTY(u_output_rest, "u_output", "remaining", -1, "none (free-running)", 1'b1,
        {`O.current_valid, `O.current_path, `O.following_valid, `O.following_path, `O.fifo_write, `O.fifo_read,
         `O.fifo_count, `O.pair_main_last, `O.pair_valid, `O.read_pointer, `O.fill_pointer, `O.residual_valid,
         `O.main_block_done})

`undef O

  // Reset pipeline
  logic [8:0] reset_copies;
  assign reset_copies = u_bench.dut.unit_reset;

  `DUTY(u_reset_rest, "u_reset", "remaining", -1, "none (free-running)", 1'b1,
        {u_bench.dut.u_reset.stage, reset_copies})

`undef DUTY

  // Totals after the bench has finished
  final begin
    $display("duty: cycles %0d reset %0d", cycles, reset_cycles);
    $display("duty: gate u_gate_first_pass open %0d pulses %0d", open_edges[0], pulses[0]);
    $display("duty: gate u_gate_second_pass open %0d pulses %0d", open_edges[1], pulses[1]);
    $display("duty: gate u_gate_wavelet open %0d pulses %0d", open_edges[2], pulses[2]);
    $display("duty: gate u_gate_4x4 open %0d pulses %0d", open_edges[3], pulses[3]);
    $display("duty: end");
  end

endmodule
