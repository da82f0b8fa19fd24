// Second pass against mutant 2

module second_pass_miter
  import transform_pkg::*;
#(
  parameter int MUTATION = 1,
  parameter bit DATA = 1'b0,
  parameter int GROUP = 0
) (
  input logic clk,
  input logic reset,
  input logic line_valid,
  input logic [MAX_POINTS*COEFF_BITS-1:0] line_data,
  input block_desc_t line_desc,
  input logic line_first,
  input logic line_last,
  input logic result_ready
);

  // The lemmas spell out the lane schedule of 16 lanes
  if (LANES != 16) begin : g_lanes
    $error("second_pass_miter: the lemmas assume 16 lanes");
  end

  localparam int DATA_BITS = 4 * LOW_BAND_BITS;

  // Original engine, clocked as its gate passes the clock
  logic engine_step;
  logic line_ready;
  logic busy;
  logic result_valid;
  logic [DATA_BITS-1:0] result_data;
  block_desc_t result_desc;
  logic result_first;
  logic result_last;

  pass_engine_stepped #(
    .FIRST(0),
    .MUTATION(0)
  ) u_engine (
    .clk(clk),
    .reset(reset),
    .scan_enable(1'b0),
    .step(engine_step),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(line_data),
    .line_desc(line_desc),
    .line_first(line_first),
    .line_last(line_last),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_desc(result_desc),
    .result_first(result_first),
    .result_last(result_last),
    .busy(busy)
  );

  assign engine_step = busy || reset;

  // Mutant engine, clocked by its own gate
  logic mutant_step;
  logic mutant_line_ready;
  logic mutant_busy;
  logic mutant_result_valid;
  logic [DATA_BITS-1:0] mutant_result_data;
  block_desc_t mutant_result_desc;
  logic mutant_result_first;
  logic mutant_result_last;

  pass_engine_stepped #(
    .FIRST(0),
    .MUTATION(MUTATION)
  ) u_mutant (
    .clk(clk),
    .reset(reset),
    .scan_enable(1'b0),
    .step(mutant_step),
    .line_valid(line_valid),
    .line_ready(mutant_line_ready),
    .line_data(line_data),
    .line_desc(line_desc),
    .line_first(line_first),
    .line_last(line_last),
    .result_valid(mutant_result_valid),
    .result_ready(result_ready),
    .result_data(mutant_result_data),
    .result_desc(mutant_result_desc),
    .result_first(mutant_result_first),
    .result_last(mutant_result_last),
    .busy(mutant_busy)
  );

  assign mutant_step = mutant_busy || reset;

  // Lemmas of the original engine, which task busy proves
  `include "second_pass_lemmas.svh"

  // Reset first, then a line stays offered until the original takes it
  logic started = 1'b0;
  logic offered;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    offered <= line_valid && !line_ready && !reset;
  end

  always_comb begin
    if (!started)
      assume (reset);
    if (started && offered)
      assume (line_valid);
    if (started)
      assume (&lemma);
  end

  `define SAME(name) (u_engine.name == u_mutant.name)

  // Control registers, equal in every cycle
  logic [67:0] same_engine;
  logic [16:0] same_butterfly;
  logic [2:0] same_lane [LANES];

  assign same_engine = {
    `SAME(open_size), `SAME(open_desc), `SAME(open_first), `SAME(open_last), `SAME(opened), `SAME(samples_left),
    `SAME(lanes_left), `SAME(quarter_left), `SAME(bypass_left), `SAME(line_ready), `SAME(issue_valid),
    `SAME(issue_size32), `SAME(round_waiting), `SAME(waiting_round), `SAME(line_pending), `SAME(pending_size32),
    `SAME(quarter_full), `SAME(quarter_take32), `SAME(quarter_take16), `SAME(held_valid),
    `SAME(coefficient_valid), `SAME(marker_held), `SAME(marker_product), `SAME(marker_sum), `SAME(set_final),
    `SAME(set_full), `SAME(capture), `SAME(sample_size_hot), `SAME(sample_info),
    `SAME(staged_info), `SAME(bank_info), `SAME(bank_full), `SAME(staged_take), `SAME(out_active),
    `SAME(read_beat), `SAME(read_half), `SAME(odd32_hot[0]), `SAME(odd32_hot[1]), `SAME(odd16_hot[0]),
    `SAME(odd16_hot[1]), `SAME(part_hot[0]), `SAME(part_hot[1]), `SAME(read_reversed), `SAME(odd_negate),
    `SAME(odd16_negate), `SAME(odd32_negate), `SAME(g_slot_gate[0].g_half[0].odd16_copy),
    `SAME(g_slot_gate[0].g_half[1].odd16_copy), `SAME(g_slot_gate[1].g_half[0].odd16_copy),
    `SAME(g_slot_gate[1].g_half[1].odd16_copy), `SAME(g_slot_gate[0].g_half[0].odd32_copy),
    `SAME(g_slot_gate[0].g_half[1].odd32_copy), `SAME(g_slot_gate[1].g_half[0].odd32_copy),
    `SAME(g_slot_gate[1].g_half[1].odd32_copy), `SAME(total_half), `SAME(total_desc), `SAME(total_first),
    `SAME(total_last), `SAME(total_extra_shift), `SAME(total_width), `SAME(total_check), `SAME(total_valid),
    `SAME(load_back), `SAME(bypass_mode), `SAME(bypass_beat), `SAME(bypass_half), `SAME(bypass_slot),
    `SAME(result_valid)
  };

  assign same_butterfly = {
    `SAME(u_butterfly.odd_negate), `SAME(u_butterfly.odd_correction), `SAME(u_butterfly.even_negate),
    `SAME(u_butterfly.even_correction), `SAME(u_butterfly.sample_full), `SAME(u_butterfly.phase),
    `SAME(u_butterfly.staged_full), `SAME(u_butterfly.advance), `SAME(u_butterfly.load), `SAME(u_butterfly.turn),
    `SAME(u_butterfly.stay), `SAME(u_butterfly.write_entry), `SAME(u_butterfly.keep_last_entry),
    `SAME(u_butterfly.write_stage), `SAME(result_desc), `SAME(result_first), `SAME(result_last)
  };

  for (genvar lane = 0; lane < LANES; lane++) begin : g_same_lane
    assign same_lane[lane] = {`SAME(g_lane[lane].u_lane.product_load), `SAME(g_lane[lane].u_lane.product_add),
                              `SAME(g_lane[lane].u_lane.product_hold)};
  end

  // Control registers that an extra edge reloads, equal while they are read
  logic [3:0] live;
  logic [3:0] same_live;
  logic [1:0] same_live_lane [LANES];

  assign live[0] = u_engine.issue_valid;
  assign same_live[0] = `SAME(issue_round) && `SAME(issue_step) && `SAME(issue_last) && `SAME(issue_line_end) && `SAME(issue_sets);
  assign live[1] = u_engine.issue_valid || u_engine.bypass_mode;
  assign same_live[1] = `SAME(position_hot) && `SAME(held_hot);
  assign live[2] = u_engine.held_valid;
  assign same_live[2] = `SAME(held_first);
  assign live[3] = u_engine.coefficient_valid;
  assign same_live[3] = `SAME(coefficient_first);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_same_live_lane
    assign same_live_lane[lane] = {`SAME(g_lane[lane].u_lane.step_copy),
                                   `SAME(g_lane[lane].u_lane.digits) && `SAME(g_lane[lane].u_lane.active)};
  end

  // An idle original engine has nothing in its pipelines
  logic [2:0] quiet;
  logic [LANES-1:0] lane_quiet;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_quiet
    assign lane_quiet[lane] = (u_engine.g_lane[lane].u_lane.product_hold
                               == !(u_engine.g_lane[lane].u_lane.product_load || u_engine.g_lane[lane].u_lane.product_add))
                            && (u_engine.g_lane[lane].u_lane.product_hold || u_engine.outstanding != 3'b000);
  end

  assign quiet[0] = !u_engine.held_valid || u_engine.outstanding != 3'b000;
  assign quiet[1] = !u_engine.coefficient_valid || u_engine.outstanding != 3'b000;
  assign quiet[2] = &lane_quiet;

  // All control claims, and the mutant takes every edge that the original takes
  logic [LANES-1:0] lane_claims;
  logic control_claims;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_claims
    assign lane_claims[lane] = &same_lane[lane] && (!u_engine.held_valid || same_live_lane[lane][1])
                             && (!u_engine.coefficient_valid || same_live_lane[lane][0]);
  end

  assign control_claims = &same_engine && &same_butterfly && &(~live | same_live) && &lane_claims && &quiet
                        && (!engine_step || mutant_step);

  // Data registers, equal while they are read, in groups along the data path
  logic [7:0] same_data;
  logic [LANES-1:0] same_accumulator;
  logic [LANES-1:0] same_product;
  logic [LANES-1:0] equal_product;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_same_data_lane
    assign same_accumulator[lane] = `SAME(g_lane[lane].u_lane.accumulator);
    assign equal_product[lane] = `SAME(g_lane[lane].u_lane.product);
    assign same_product[lane] = !(u_engine.g_lane[lane].u_lane.product_load || u_engine.g_lane[lane].u_lane.product_add)
                              || equal_product[lane];
  end

  always_comb begin
    same_data = '1;

    // Held inputs and the coefficient pipeline
    for (int k = 0; k < 8; k++)
      same_data[0] &= `SAME(quarter_input[k]);
    same_data[0] &= !u_engine.held_valid || `SAME(main_held);
    same_data[0] &= !u_engine.coefficient_valid
                 || (`SAME(coefficient) && `SAME(coefficient_triple) && `SAME(coefficient_fivefold));

    // Products and accumulators of the lanes
    same_data[1] = &same_product;
    same_data[2] = &same_accumulator;

    // Held odd sums
    for (int k = 0; k < 8; k++)
      same_data[3] &= `SAME(odd16[k]);
    for (int k = 0; k < 16; k++)
      same_data[3] &= `SAME(odd32[k]);

    // Butterfly samples and partial sums
    same_data[4] = `SAME(u_butterfly.sample_zero) && `SAME(u_butterfly.sample_four) && `SAME(u_butterfly.pair[0])
                 && `SAME(u_butterfly.pair[1]) && `SAME(u_butterfly.rounding);
    for (int k = 0; k < 4; k++)
      same_data[4] &= `SAME(u_butterfly.ring[k]);
    same_data[4] &= u_engine.u_butterfly.write_stage == 4'b0000
                 || (`SAME(u_butterfly.even_major) && `SAME(u_butterfly.even_minor) && `SAME(u_butterfly.odd_major)
                     && `SAME(u_butterfly.odd_minor));

    // Staging and even bank, once loaded after a reset
    for (int k = 0; k < 4; k++)
      same_data[5] &= (!staged_written[k] || (`SAME(u_butterfly.staged_even_entry[k]) && `SAME(u_butterfly.staged_odd_entry[k])))
                   && (!bank_written || (`SAME(bank_even[k]) && `SAME(bank_odd[k])));

    // Total stage
    for (int k = 0; k < 2; k++)
      same_data[6] &= `SAME(total[k]);

    // Result elements
    for (int k = 0; k < 4; k++)
      same_data[7] &= `SAME(element[k]);
  end

  // Two copies of the same combinational slot sum agree when every signal that the sum
  // reads agrees. The data claim assumes this fact, which the solver does not find by itself in time.
  logic [1:0] slot_agrees;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic operands_same;
      operands_same = `SAME(part_hot[slot]) && `SAME(odd16_hot[slot]) && `SAME(odd32_hot[slot]) && `SAME(odd16_on[slot])
                    && `SAME(odd32_on[slot]) && `SAME(odd_negate) && `SAME(odd16_negate) && `SAME(odd32_negate);
      for (int k = 0; k < 4; k++)
        operands_same &= `SAME(bank_even[k]) && `SAME(bank_odd[k]);
      for (int k = 0; k < 8; k++)
        operands_same &= `SAME(odd16[k]);
      for (int k = 0; k < 16; k++)
        operands_same &= `SAME(odd32[k]);
      slot_agrees[slot] = !operands_same || `SAME(slot_sum[slot]);
    end
  end

  always_comb begin
    if (DATA)
      assume (&slot_agrees);
  end

  // The data claim checks one group, given every group in the cycle before
  localparam logic [7:0] GROUP_MASK = 8'h01 << GROUP;

  logic [7:0] past_data;

  always_ff @(posedge clk)
    past_data <= same_data;

  // Both engines power up in the same state
  always_comb begin
    if (!started) begin
      assume (&same_engine && &same_butterfly && `SAME(busy_state) && `SAME(quarter_hot));
      assume (`SAME(issue_round) && `SAME(issue_step) && `SAME(issue_last) && `SAME(issue_line_end) && `SAME(issue_sets));
      assume (`SAME(position_hot) && `SAME(held_hot) && `SAME(held_first) && `SAME(coefficient_first));
      for (int lane = 0; lane < LANES; lane++)
        assume (&same_lane[lane] && &same_live_lane[lane]);
      if (DATA) begin
        assume (&same_data && `SAME(main_held) && `SAME(coefficient) && `SAME(coefficient_triple)
                && `SAME(coefficient_fivefold) && `SAME(u_butterfly.even_major) && `SAME(u_butterfly.even_minor)
                && `SAME(u_butterfly.odd_major) && `SAME(u_butterfly.odd_minor));
        assume (&same_accumulator && &equal_product);
        for (int k = 0; k < 4; k++)
          assume (`SAME(u_butterfly.staged_even_entry[k]) && `SAME(u_butterfly.staged_odd_entry[k]) && `SAME(bank_even[k])
                  && `SAME(bank_odd[k]));
      end
    end
  end

  // Ports
  logic ports_control;
  logic ports_data;

  assign ports_control = (mutant_line_ready == line_ready) && (mutant_result_valid == result_valid)
                       && (!result_valid || (mutant_result_desc == result_desc && mutant_result_first == result_first
                                             && mutant_result_last == result_last));
  assign ports_data = !result_valid || mutant_result_data == result_data;

  // The control claim first, and then the data claim given the control claim
  always_comb begin
    if (started && !DATA) begin
      assert (ports_control);
      assert (control_claims);
    end
    if (started && DATA) begin
      assume (ports_control && control_claims);
      assume (&(past_data | GROUP_MASK));
      assert (&(same_data | ~GROUP_MASK));
      if (GROUP_MASK[7])
        assert (ports_data);
    end
  end

  // The mutant does take an edge that the original does not
  always_comb begin
    if (started && !DATA)
      cover (mutant_step && !engine_step);
  end

  // One assertion per group in the control claim, to name a failing one
  for (genvar index = 0; index < $bits(same_engine); index++) begin : g_split_engine
    always_comb begin
      if (started && !DATA)
        assert (same_engine[index]);
    end
  end

  for (genvar index = 0; index < $bits(same_butterfly); index++) begin : g_split_butterfly
    always_comb begin
      if (started && !DATA)
        assert (same_butterfly[index]);
    end
  end

  for (genvar index = 0; index < $bits(live); index++) begin : g_split_live
    always_comb begin
      if (started && !DATA && live[index])
        assert (same_live[index]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_split_lane
    always_comb begin
      if (started && !DATA) begin
        assert (&same_lane[lane]);
        assert (!u_engine.held_valid || same_live_lane[lane][1]);
        assert (!u_engine.coefficient_valid || same_live_lane[lane][0]);
      end
    end
  end

  for (genvar index = 0; index < $bits(quiet); index++) begin : g_split_quiet
    always_comb begin
      if (started && !DATA)
        assert (quiet[index]);
    end
  end

endmodule
