// Eight-point butterfly

module butterfly_8
  import transform_pkg::*;
#(
  parameter int PART_BITS = 23
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // Sample load from the held line
  input  logic [MAX_POINTS*COEFF_BITS-1:0] line_data,
  input  logic [3:0] line_size_hot,
  input  logic [11:0] line_rounding,
  input  logic load_wanted_next,
  output logic load,

  // Staged even and odd parts, entry n of the eight-point transform
  output logic [4*PART_BITS-1:0] staged_even,
  output logic [4*PART_BITS-1:0] staged_odd,
  output logic staged_full_next,
  input  logic staged_take,
  input  logic staged_take_next,
  output logic staged_done,
  output logic staged_wait,

  output logic active
);

  // The even half of a line is the next smaller transform of its even
  // positions ("Design of Unified Inverse Transformer for HEVC and VP9",
  // Section II). Every length therefore feeds this eight-point unit with
  // the positions 0, N/8, 2N/8 and so on. A four-point line sits on the
  // even inputs, and its odd inputs read positions that the source clears.

  // Samples: y0, y4, the pair (y2, y6) and the odd ring (y1, y3, y5, y7)
  logic signed [COEFF_BITS-1:0] sample_zero;
  logic signed [COEFF_BITS-1:0] sample_four;
  logic signed [COEFF_BITS-1:0] pair [2];
  logic signed [COEFF_BITS-1:0] ring [4];
  logic [11:0] rounding;
  logic sample_full;
  logic staged_full;

  // Phase of the unit, in the order of entries 0, 1, 3, 2
  logic [1:0] phase;
  logic phase_last;
  logic advance;

  assign phase_last = phase == 2'd3;

  // Select the sample positions for the line length
  function automatic logic signed [COEFF_BITS-1:0] position(
    input logic [MAX_POINTS*COEFF_BITS-1:0] data,
    input int index
  );
    position = signed'(data[COEFF_BITS*index +: COEFF_BITS]);
  endfunction

  logic signed [COEFF_BITS-1:0] even_input [4];
  logic signed [COEFF_BITS-1:0] odd_input [4];

  always_comb begin
    for (int i = 1; i < 4; i++) begin
      even_input[i] = (position(line_data, i) & {COEFF_BITS{line_size_hot[0]}})
                    | (position(line_data, 2 * i) & {COEFF_BITS{line_size_hot[1]}})
                    | (position(line_data, 4 * i) & {COEFF_BITS{line_size_hot[2]}})
                    | (position(line_data, 8 * i) & {COEFF_BITS{line_size_hot[3]}});
    end
    even_input[0] = position(line_data, 0);

    for (int i = 0; i < 4; i++) begin
      odd_input[i] = (position(line_data, 2 * i + 1) & {COEFF_BITS{line_size_hot[1]}})
                   | (position(line_data, 4 * i + 2) & {COEFF_BITS{line_size_hot[2]}})
                   | (position(line_data, 8 * i + 4) & {COEFF_BITS{line_size_hot[0] || line_size_hot[3]}});
    end
  end

  // Load the samples, then turn the pair and the ring once per phase.
  // The selects are registered one-hot, one per source, and a stay
  // closes the clock gates of the pair and the ring.
  logic turn;
  logic stay;
  logic sample_zero_clk;
  logic sample_four_clk;

  clock_gate #(
    .DRIVE(8)
  ) u_gate_sample_zero (
    .clk(clk),
    .enable(load || reset),
    .test_enable(scan_enable),
    .gated_clk(sample_zero_clk)
  );

  clock_gate #(
    .DRIVE(8)
  ) u_gate_sample_four (
    .clk(clk),
    .enable(load || reset),
    .test_enable(scan_enable),
    .gated_clk(sample_four_clk)
  );

  always_ff @(posedge sample_zero_clk) begin
    sample_zero <= even_input[0];
  end

  // Load the rounding offset beside y4. Only a few of its bits vary, and
  // in the first pass none, so it takes no gate of its own.
  always_ff @(posedge sample_four_clk) begin
    sample_four <= even_input[2];
    rounding <= line_rounding;
  end

  for (genvar i = 0; i < 2; i++) begin : g_pair
    logic pair_clk;
    logic signed [COEFF_BITS-1:0] entry;

    clock_gate #(
      .DRIVE(8)
    ) u_gate_pair (
      .clk(clk),
      .enable(!stay || reset),
      .test_enable(scan_enable),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      entry <= (even_input[2*i+1] & {COEFF_BITS{load}}) | (pair[1-i] & {COEFF_BITS{turn}});
    end

    assign pair[i] = entry;
  end

  // Turn the ring as 0 from 2, 1 from 0, 2 from 3 and 3 from 1
  for (genvar i = 0; i < 4; i++) begin : g_ring
    localparam int SOURCE = i == 0 ? 2 : (i == 1 ? 0 : (i == 2 ? 3 : 1));
    logic ring_clk;
    logic signed [COEFF_BITS-1:0] entry;

    clock_gate #(
      .DRIVE(8)
    ) u_gate_ring (
      .clk(clk),
      .enable(!stay || reset),
      .test_enable(scan_enable),
      .gated_clk(ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      entry <= (odd_input[i] & {COEFF_BITS{load}}) | (ring[SOURCE] & {COEFF_BITS{turn}});
    end

    assign ring[i] = entry;
  end

  // Signs of each phase, with the constant that completes the negations.
  // A negated input is inverted bitwise, and the constant adds back the
  // weight of the missing one.
  logic [3:0] odd_negate;
  logic [6:0] odd_correction;
  logic [2:0] even_negate;
  logic [6:0] even_correction;
  logic [1:0] sign_phase;

  // Decode the signs of the coming phase a cycle early
  always_ff @(posedge clk) begin
    case (sign_phase)
      2'd0: begin
        odd_negate <= 4'b0000;
        odd_correction <= 7'd0;
        even_negate <= 3'b000;
        even_correction <= 7'd0;
      end
      2'd1: begin
        odd_negate <= 4'b1101;
        odd_correction <= 7'd78;
        even_negate <= 3'b011;
        even_correction <= 7'd74;
      end
      2'd2: begin
        odd_negate <= 4'b0101;
        odd_correction <= 7'd69;
        even_negate <= 3'b110;
        even_correction <= 7'd59;
      end
      default: begin
        odd_negate <= 4'b0001;
        odd_correction <= 7'd44;
        even_negate <= 3'b101;
        even_correction <= 7'd49;
      end
    endcase
  end

  // Compress three rows into a sum row and a carry row
  function automatic logic [2*PART_BITS-1:0] compress(
    input logic [PART_BITS-1:0] a,
    input logic [PART_BITS-1:0] b,
    input logic [PART_BITS-1:0] c
  );
    logic [PART_BITS-1:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {carry, a ^ b ^ c};
  endfunction

  // Odd part: 44 a + 38 b + 25 c + 9 d on the ring, in two halves that
  // are added in the next cycle. The constants are written out as shifts,
  // because a multiplier operator would be mapped as a Booth array. Each
  // half is reduced to two rows and summed on a prefix adder, because
  // synthesis otherwise maps these sums as carry chains too slow for the cycle.
  logic signed [PART_BITS-1:0] odd_term [4];
  logic signed [PART_BITS-1:0] odd_major;
  logic signed [PART_BITS-1:0] odd_minor;
  logic signed [PART_BITS-1:0] odd_part;
  logic [PART_BITS-1:0] odd_row [2][8];
  logic [PART_BITS-1:0] odd_major_next;
  logic [PART_BITS-1:0] odd_minor_next;

  always_comb begin
    for (int i = 0; i < 4; i++)
      odd_term[i] = PART_BITS'(signed'(ring[i] ^ {COEFF_BITS{odd_negate[i]}}));
  end

  always_comb begin
    {odd_row[0][1], odd_row[0][0]} = compress(odd_term[0] <<< 5, odd_term[0] <<< 3, odd_term[0] <<< 2);
    {odd_row[0][3], odd_row[0][2]} = compress(odd_term[1] <<< 5, odd_term[1] <<< 2, odd_term[1] <<< 1);
    {odd_row[0][5], odd_row[0][4]} = compress(odd_row[0][0], odd_row[0][1], odd_row[0][2]);
    {odd_row[0][7], odd_row[0][6]} = compress(odd_row[0][4], odd_row[0][5], odd_row[0][3]);

    {odd_row[1][1], odd_row[1][0]} = compress(odd_term[2] <<< 4, odd_term[2] <<< 3, odd_term[2]);
    {odd_row[1][3], odd_row[1][2]} = compress(odd_term[3] <<< 3, odd_term[3], PART_BITS'(odd_correction));
    {odd_row[1][5], odd_row[1][4]} = compress(odd_row[1][0], odd_row[1][1], odd_row[1][2]);
    {odd_row[1][7], odd_row[1][6]} = compress(odd_row[1][4], odd_row[1][5], odd_row[1][3]);
  end

  mac_adder #(
    .WIDTH(PART_BITS)
  ) u_odd_major_adder (
    .augend(odd_row[0][6]),
    .addend(odd_row[0][7]),
    .total(odd_major_next)
  );

  mac_adder #(
    .WIDTH(PART_BITS)
  ) u_odd_minor_adder (
    .augend(odd_row[1][6]),
    .addend(odd_row[1][7]),
    .total(odd_minor_next)
  );

  always_ff @(posedge clk) begin
    odd_major <= odd_major_next;
    odd_minor <= odd_minor_next;
  end

  mac_adder #(
    .WIDTH(PART_BITS)
  ) u_odd_adder (
    .augend(odd_major),
    .addend(odd_minor),
    .total(odd_part)
  );

  // Even part: 32 y0 + 32 y4 + 42 u + 17 v plus the rounding offset, in
  // two halves as well
  logic signed [PART_BITS-1:0] four_term;
  logic signed [PART_BITS-1:0] major_term;
  logic signed [PART_BITS-1:0] minor_term;
  logic signed [PART_BITS-1:0] even_major;
  logic signed [PART_BITS-1:0] even_minor;
  logic signed [PART_BITS-1:0] even_part;
  logic [PART_BITS-1:0] even_row [2][6];
  logic [PART_BITS-1:0] even_major_next;
  logic [PART_BITS-1:0] even_minor_next;

  always_comb begin
    four_term = PART_BITS'(signed'(sample_four ^ {COEFF_BITS{even_negate[0]}}));
    major_term = PART_BITS'(signed'(pair[0] ^ {COEFF_BITS{even_negate[1]}}));
    minor_term = PART_BITS'(signed'(pair[1] ^ {COEFF_BITS{even_negate[2]}}));
  end

  // The offset and the correction add to less than 2^12, so separate rows give the same sum as the 12-bit add.
  always_comb begin
    {even_row[0][1], even_row[0][0]} = compress(PART_BITS'(sample_zero) <<< 5, four_term <<< 5, PART_BITS'(rounding));
    {even_row[0][3], even_row[0][2]} = compress(even_row[0][0], even_row[0][1], PART_BITS'(even_correction));

    {even_row[1][1], even_row[1][0]} = compress(major_term <<< 5, major_term <<< 3, major_term <<< 1);
    {even_row[1][3], even_row[1][2]} = compress(even_row[1][0], even_row[1][1], minor_term <<< 4);
    {even_row[1][5], even_row[1][4]} = compress(even_row[1][2], even_row[1][3], minor_term);
  end

  mac_adder #(
    .WIDTH(PART_BITS)
  ) u_even_major_adder (
    .augend(even_row[0][2]),
    .addend(even_row[0][3]),
    .total(even_major_next)
  );

  mac_adder #(
    .WIDTH(PART_BITS)
  ) u_even_minor_adder (
    .augend(even_row[1][4]),
    .addend(even_row[1][5]),
    .total(even_minor_next)
  );

  always_ff @(posedge clk) begin
    even_major <= even_major_next;
    even_minor <= even_minor_next;
  end

  mac_adder #(
    .WIDTH(PART_BITS)
  ) u_even_adder (
    .augend(even_major),
    .addend(even_minor),
    .total(even_part)
  );

  // Stage one entry per phase
  logic signed [PART_BITS-1:0] staged_even_entry [4];
  logic signed [PART_BITS-1:0] staged_odd_entry [4];

  logic [3:0] write_entry;
  logic keep_last_entry;
  logic [3:0] write_stage;

  for (genvar i = 0; i < 4; i++) begin : g_staged_even
    logic even_clk;
    logic signed [PART_BITS-1:0] entry;

    clock_gate #(
      .DRIVE(8)
    ) u_gate_staged_even (
      .clk(clk),
      .enable(write_stage[i] || reset),
      .test_enable(scan_enable),
      .gated_clk(even_clk)
    );

    always_ff @(posedge even_clk) begin
      entry <= even_part;
    end

    assign staged_even_entry[i] = entry;
  end

  for (genvar i = 0; i < 4; i++) begin : g_staged_odd
    logic odd_clk;
    logic signed [PART_BITS-1:0] entry;

    clock_gate #(
      .DRIVE(8)
    ) u_gate_staged_odd (
      .clk(clk),
      .enable(write_stage[i] || reset),
      .test_enable(scan_enable),
      .gated_clk(odd_clk)
    );

    always_ff @(posedge odd_clk) begin
      entry <= odd_part;
    end

    assign staged_odd_entry[i] = entry;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      staged_even[PART_BITS*i +: PART_BITS] = staged_even_entry[i];
      staged_odd[PART_BITS*i +: PART_BITS] = staged_odd_entry[i];
    end
  end

  // Advance a phase, holding at the first until the staging will be free
  // when its entry is written a cycle later. Only the first phase waits,
  // so the release of the samples is known a cycle ahead. Every control
  // of the sample and staging registers is decided a cycle ahead, so that
  // each register sees a registered select.
  logic sample_full_next;
  logic [1:0] phase_next;
  logic advance_next;
  logic load_next;
  logic staging_free;

  assign active = sample_full || staged_full || (write_stage != 4'b0000);
  assign staged_done = write_entry[2];
  assign staged_wait = keep_last_entry;
  assign sample_full_next = load || (sample_full && !(advance && phase_last));
  assign phase_next = advance ? phase + 2'd1 : phase;
  assign sign_phase = phase_next;
  assign staged_full_next = write_stage[2] || (staged_full && !staged_take);
  assign staging_free = !write_entry[2] && !(staged_full_next && !staged_take_next);
  assign advance_next = sample_full_next && (phase_next != 2'd0 || staging_free);
  assign load_next = load_wanted_next && (!sample_full_next || (advance_next && phase_next == 2'd3));

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_full <= 1'b0;
      phase <= 2'd0;
      staged_full <= 1'b0;
      advance <= 1'b0;
      load <= 1'b0;
      turn <= 1'b0;
      stay <= 1'b1;
      write_entry <= 4'b0000;
      keep_last_entry <= 1'b1;
      write_stage <= 4'b0000;
    end else begin
      sample_full <= sample_full_next;
      phase <= phase_next;
      staged_full <= staged_full_next;
      advance <= advance_next;
      load <= load_next;
      turn <= advance_next && !load_next;
      stay <= !advance_next && !load_next;
      for (int i = 0; i < 4; i++)
        write_entry[i] <= advance_next && {phase_next[1], phase_next[1] ^ phase_next[0]} == 2'(i);
      keep_last_entry <= !(advance_next && phase_next == 2'd3);
      write_stage <= write_entry;
    end
  end

endmodule
