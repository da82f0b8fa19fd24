// Lemmas of the second pass engine

  // Busy terms other than the outstanding sets
  logic other_terms;

  assign other_terms = u_engine.opened || u_engine.issue_valid || u_engine.round_waiting || u_engine.line_pending
                     || u_engine.quarter_full || (u_engine.set_full != 3'b000) || u_engine.butterfly_active
                     || u_engine.bank_full || u_engine.out_active || u_engine.bypass_mode || u_engine.total_valid
                     || u_engine.result_valid;

  // Stages of a line, and whether each has had its set captured
  // Slot 0 is the even bank, 1 the staging, 2 the samples and 3 the line at the port before its samples are loaded.
  logic staged_held;
  logic set1_released;
  logic [3:0] mac;
  logic [3:0] wide;
  logic [3:0] uses [3];
  logic [3:0] captured [3];
  logic [3:0] owner [3];
  logic [3:0] pending [3];
  logic [2:0] waiting [3];

  assign mac[0] = u_engine.bank_full && u_engine.bank_info.size[1];
  assign mac[1] = staged_held && u_engine.staged_info.size[1];
  assign mac[2] = u_engine.u_butterfly.sample_full && u_engine.sample_info.size[1];
  assign mac[3] = u_engine.opened && u_engine.samples_left && !u_engine.open_desc.bypass && u_engine.open_size[1];
  assign wide[0] = u_engine.bank_full && u_engine.bank_info.size == 2'd3;
  assign wide[1] = staged_held && u_engine.staged_info.size == 2'd3;
  assign wide[2] = u_engine.u_butterfly.sample_full && u_engine.sample_info.size == 2'd3;
  assign wide[3] = u_engine.opened && u_engine.samples_left && !u_engine.open_desc.bypass && u_engine.open_size == 2'd3;
  assign uses[0] = wide;
  assign uses[1] = {wide[3:1], wide[0] && !set1_released};
  assign uses[2] = mac;

  // Give each capture to the oldest line that waits for that set
  always_comb begin
    for (int set = 0; set < 3; set++) begin
      pending[set] = uses[set] & ~captured[set];
      owner[set] = 4'b0000;
      if (pending[set][0])
        owner[set][0] = u_engine.capture[set];
      else if (pending[set][1])
        owner[set][1] = u_engine.capture[set];
      else if (pending[set][2])
        owner[set][2] = u_engine.capture[set];
      else
        owner[set][3] = u_engine.capture[set];
      waiting[set] = 3'(pending[set][0]) + 3'(pending[set][1]) + 3'(pending[set][2]) + 3'(pending[set][3]);
    end
  end

  // Move the flags with the line details, on each edge of the engine
  always_ff @(posedge clk) if (engine_step) begin
    if (reset) begin
      staged_held <= 1'b0;
      set1_released <= 1'b0;
      for (int set = 0; set < 3; set++)
        captured[set] <= 4'b0000;
    end else begin
      staged_held <= u_engine.staged_done || (staged_held && !u_engine.staged_take);
      set1_released <= !u_engine.staged_take && (set1_released || u_engine.set_freeing[1]);
      for (int set = 0; set < 3; set++) begin
        captured[set][3] <= !u_engine.opening && !u_engine.sample_load && (captured[set][3] || owner[set][3]);
        captured[set][2] <= u_engine.sample_load ? (captured[set][3] || owner[set][3])
                                                 : (captured[set][2] || owner[set][2]) && !u_engine.staged_done;
        captured[set][1] <= u_engine.staged_done ? (captured[set][2] || owner[set][2])
                                                 : (captured[set][1] || owner[set][1]) && !u_engine.staged_take;
        captured[set][0] <= u_engine.staged_take ? (captured[set][1] || owner[set][1])
                                                 : (captured[set][0] || owner[set][0]) && !u_engine.set_freeing[set];
      end
    end
  end

  // Staging entries and even bank loaded since the last reset, which loads both from stray sums
  logic [3:0] staged_written;
  logic bank_written;

  always_ff @(posedge clk) if (engine_step) begin
    if (reset) begin
      staged_written <= 4'b0000;
      bank_written <= 1'b0;
    end else begin
      staged_written <= staged_written | u_engine.u_butterfly.write_stage;
      if (u_engine.staged_take)
        bank_written <= &staged_written;
    end
  end

  // Results of each set still on their way: a line that waits to start, a line in its rounds, a marker and a final set
  logic [2:0] marked;
  logic [2:0] tokens [3];

  assign marked = u_engine.marker_held | u_engine.marker_product | u_engine.marker_sum;
  assign tokens[2] = 3'(u_engine.line_pending) + 3'(u_engine.issue_valid || u_engine.round_waiting) + 3'(marked[2])
                   + 3'(u_engine.set_final[2]);

  for (genvar set = 0; set < 2; set++) begin : g_tokens
    assign tokens[set] = 3'(u_engine.line_pending && u_engine.pending_size32)
                       + 3'(u_engine.issue_valid && !u_engine.issue_round && u_engine.issue_size32) + 3'(marked[set])
                       + 3'(u_engine.set_final[set]);
  end

  // Lemmas
  logic work;
  logic port_holds;
  logic engine_quiet;
  logic line_held;
  logic [2:0] markers;
  logic [2:0] blocked;
  logic [1:0] last_phase;
  logic [2:0] owned;
  logic [2:0] ordered;
  logic [2:0] counted;
  logic [2:0] clean;
  logic [47:0] lemma;

  assign work = u_engine.issue_valid || u_engine.round_waiting || u_engine.line_pending || u_engine.quarter_full
              || (u_engine.outstanding != 3'b000);
  assign port_holds = u_engine.opened && !line_ready;
  assign engine_quiet = !work && (u_engine.set_full == 3'b000) && !u_engine.butterfly_active && !u_engine.bank_full
                      && !u_engine.out_active;
  assign line_held = u_engine.butterfly_active
                   || (u_engine.bank_full && u_engine.bank_info.size[1] && !u_engine.out_active && !u_engine.sets_ready);
  assign markers = {u_engine.marker_held != 3'b000, u_engine.marker_product != 3'b000, u_engine.marker_sum != 3'b000};
  assign blocked = u_engine.set_final & u_engine.set_full;
  assign last_phase = u_engine.u_butterfly.phase - 2'd1;

  always_comb begin
    for (int set = 0; set < 3; set++) begin
      logic [3:0] held;
      held = uses[set] & captured[set];
      owned[set] = (u_engine.set_full[set] == |held) && ((held & (held - 4'd1)) == 4'd0)
                 && (!u_engine.capture[set] || |pending[set]);
      ordered[set] = !(pending[set][0] && |held[3:1]) && !(pending[set][1] && |held[3:2]) && !(pending[set][2] && held[3]);
      counted[set] = tokens[set] == waiting[set];
      clean[set] = (captured[set] & ~uses[set]) == 4'b0000;
    end
  end

  // Port
  assign lemma[0] = !u_engine.opened || line_valid;
  assign lemma[1] = !line_ready || u_engine.opened;
  assign lemma[2] = line_ready == (u_engine.opened && !u_engine.samples_left && !u_engine.lanes_left && !u_engine.quarter_left
                                   && !u_engine.bypass_left && !u_engine.line_pending);
  assign lemma[3] = !u_engine.line_pending || port_holds;
  assign lemma[4] = u_engine.opened || !(u_engine.samples_left || u_engine.lanes_left || u_engine.quarter_left
                                         || u_engine.quarter_take16 || u_engine.quarter_take32);
  assign lemma[5] = (!u_engine.samples_left || !u_engine.open_desc.bypass) && (!u_engine.bypass_left || u_engine.open_desc.bypass)
                  && (!(u_engine.lanes_left || u_engine.quarter_left || u_engine.line_pending)
                      || (!u_engine.open_desc.bypass && u_engine.open_size[1]));
  assign lemma[6] = (!u_engine.lanes_left || u_engine.line_pending
                     || (u_engine.issue_valid && u_engine.issue_size32 && !u_engine.issue_round))
                  && (!u_engine.quarter_left || u_engine.line_pending
                      || (u_engine.open_size == 2'd3
                          && ((u_engine.issue_valid && u_engine.issue_size32 && !u_engine.issue_round) || u_engine.round_waiting)));
  assign lemma[7] = !(u_engine.quarter_full && u_engine.quarter_left) || u_engine.line_pending;
  assign lemma[8] = (!u_engine.lanes_left || u_engine.open_size == 2'd3) && (!u_engine.quarter_left || u_engine.open_size[1])
                  && (!u_engine.line_pending || (u_engine.open_size[1] && u_engine.pending_size32 == (u_engine.open_size == 2'd3)));
  assign lemma[9] = !u_engine.bypass_left || (u_engine.opened && !u_engine.samples_left && !u_engine.lanes_left
                                              && !u_engine.quarter_left);
  assign lemma[10] = !u_engine.bypass_mode || (port_holds && u_engine.bypass_left && engine_quiet);

  // Issue sequencer
  assign lemma[11] = !u_engine.round_waiting || (!u_engine.issue_valid && u_engine.issue_size32);
  assign lemma[12] = !u_engine.round_waiting || u_engine.waiting_round;
  assign lemma[13] = u_engine.issue_last == (u_engine.issue_step == ((!u_engine.issue_round && u_engine.issue_size32) ? 4'd15 : 4'd7));
  assign lemma[14] = u_engine.issue_sets == ((!u_engine.issue_round && u_engine.issue_size32) ? 3'b011 : 3'b100);
  assign lemma[15] = u_engine.issue_line_end == (u_engine.issue_last && (!u_engine.issue_size32 || u_engine.issue_round));
  assign lemma[16] = !u_engine.issue_valid || (u_engine.issue_step <= ((!u_engine.issue_round && u_engine.issue_size32) ? 4'd15 : 4'd7));
  assign lemma[17] = !u_engine.issue_valid || u_engine.issue_round || u_engine.issue_size32;
  assign lemma[18] = !(u_engine.issue_valid && u_engine.issue_round) || u_engine.quarter_full;
  assign lemma[19] = !u_engine.quarter_full || u_engine.issue_valid || u_engine.round_waiting
                   || (u_engine.line_pending && !u_engine.quarter_left);

  // Markers and sets
  assign lemma[20] = (u_engine.marker_held == 3'b000 || u_engine.marker_held == 3'b011 || u_engine.marker_held == 3'b100)
                   && (u_engine.marker_product == 3'b000 || u_engine.marker_product == 3'b011 || u_engine.marker_product == 3'b100)
                   && (u_engine.marker_sum == 3'b000 || u_engine.marker_sum == 3'b011 || u_engine.marker_sum == 3'b100);
  assign lemma[21] = (markers == 3'b000 || markers == 3'b001 || markers == 3'b010 || markers == 3'b100)
                   && (!markers[2] || !u_engine.issue_valid || u_engine.issue_step == 4'd0)
                   && (!markers[1] || !u_engine.issue_valid || u_engine.issue_step <= 4'd1)
                   && (!markers[0] || !u_engine.issue_valid || u_engine.issue_step <= 4'd2);
  assign lemma[22] = u_engine.capture == (u_engine.set_final & ~u_engine.set_full);
  assign lemma[23] = ((blocked & marked) == 3'b000) && (!(blocked[1] || blocked[2]) || !u_engine.issue_valid)
                   && (!blocked[0] || !(u_engine.issue_valid && !u_engine.issue_round));

  // Butterfly, bank and output
  assign lemma[24] = (u_engine.u_butterfly.stay == (!u_engine.u_butterfly.advance && !u_engine.u_butterfly.load))
                   && (u_engine.u_butterfly.turn == (u_engine.u_butterfly.advance && !u_engine.u_butterfly.load))
                   && (u_engine.u_butterfly.keep_last_entry == !u_engine.u_butterfly.write_entry[2]);
  assign lemma[25] = (u_engine.u_butterfly.write_entry == ({3'b000, u_engine.u_butterfly.advance}
                                                           << {u_engine.u_butterfly.phase[1], ^u_engine.u_butterfly.phase}))
                   && (!u_engine.u_butterfly.advance || u_engine.u_butterfly.sample_full) && (!staged_held || u_engine.butterfly_active);
  assign lemma[26] = u_engine.u_butterfly.write_stage == 4'b0000
                   || u_engine.u_butterfly.write_stage == (4'b0001 << {last_phase[1], ^last_phase});
  assign lemma[27] = staged_held == (u_engine.u_butterfly.write_stage[2] || u_engine.u_butterfly.staged_full);
  assign lemma[28] = !((u_engine.u_butterfly.phase != 2'd0)
                       || (u_engine.u_butterfly.write_stage != 4'b0000 && !u_engine.u_butterfly.write_stage[2]))
                   || !u_engine.u_butterfly.staged_full || u_engine.staged_take;
  assign lemma[29] = (u_engine.out_active || (u_engine.read_beat == 3'd0 && !u_engine.read_half))
                   && (u_engine.read_beat <= u_engine.last_beat);
  assign lemma[30] = !u_engine.out_active || (u_engine.bank_full && (!mac[0] || captured[2][0])
                                               && (!wide[0] || (captured[0][0] && (set1_released || captured[1][0]))));
  assign lemma[31] = !wide[0] || (set1_released == (u_engine.out_active && u_engine.read_beat >= 3'd6));

  // Owners of the sets
  assign lemma[32] = &owned;
  assign lemma[33] = &ordered;
  assign lemma[34] = &clean;
  assign lemma[35] = &counted;
  assign lemma[36] = !work || tokens[2] != 3'd0;

  // Work of a line is covered by the line itself
  assign lemma[37] = !work || port_holds || |pending[2][2:0];
  assign lemma[38] = !u_engine.opened || u_engine.open_desc.bypass || u_engine.samples_left || line_held;
  assign lemma[39] = !work || port_holds || line_held;

  // A closed gate holds an idle engine
  assign lemma[40] = u_engine.busy_state || line_valid || !(other_terms || (u_engine.outstanding != 3'b000));
  assign lemma[41] = !u_engine.u_butterfly.load || (u_engine.opened && u_engine.samples_left);
  assign lemma[42] = u_engine.staged_take == (u_engine.u_butterfly.staged_full && !u_engine.bank_full);
  assign lemma[43] = u_engine.load_back == (u_engine.total_valid && u_engine.total_half);
  assign lemma[44] = !(u_engine.quarter_take16 || u_engine.quarter_take32) || (u_engine.opened && u_engine.quarter_left);
  assign lemma[45] = u_engine.bypass_mode || (u_engine.bypass_beat == 3'd0 && !u_engine.bypass_half && !u_engine.bypass_slot);

  // The staging is written in the order 0, 1, 3, 2 before it is taken, and the bank read only after a take
  assign lemma[46] = (u_engine.u_butterfly.phase == 2'd0 || (u_engine.u_butterfly.advance && u_engine.u_butterfly.sample_full))
                   && (!u_engine.u_butterfly.write_entry[1] || u_engine.u_butterfly.write_stage[0])
                   && (!u_engine.u_butterfly.write_entry[3] || u_engine.u_butterfly.write_stage[1])
                   && (!u_engine.u_butterfly.write_entry[2] || u_engine.u_butterfly.write_stage[3])
                   && (!u_engine.u_butterfly.write_stage[1] || staged_written[0])
                   && (!u_engine.u_butterfly.write_stage[3] || &staged_written[1:0])
                   && (!u_engine.u_butterfly.write_stage[2] || (&staged_written[1:0] && staged_written[3]))
                   && (!u_engine.u_butterfly.staged_full || &staged_written)
                   && (!u_engine.staged_take || &staged_written);
  assign lemma[47] = !u_engine.bank_full || bank_written;
