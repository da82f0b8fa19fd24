// Secondary transform

module secondary_transform
  import transform_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  input  logic corner_valid,
  output logic corner_ready,
  input  logic [255:0] corner_data,
  input  direction_t corner_direction,

  output logic turned_valid,
  input  logic turned_ready,
  output logic [255:0] turned_data
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_TO_ROWS,
    STATE_HORIZONTAL,
    STATE_TO_COLUMNS,
    STATE_VERTICAL,
    STATE_DONE
  } state_t;

  // Terms of output j of S applied to one vector: S[k][j] * v[k] split into signed shifts of v[k].
  // A negative term is inverted here, and its +1 is added with the rounding constant 64.
  function automatic logic [12*24-1:0] terms(input logic [63:0] vector, input logic [1:0] j);
    logic [23:0] v [4];
    logic [23:0] term [12];
    for (int k = 0; k < 4; k++) begin
      v[k] = 24'(signed'(vector[16*k +: 16]));
    end
    for (int index = 0; index < 12; index++) begin
      term[index] = 24'd0;
    end
    case (j)
      // 123 -32 14 8
      2'd0: begin
        term[0] = v[0] << 7;
        term[1] = ~(v[0] << 2);
        term[2] = ~v[0];
        term[3] = ~(v[1] << 5);
        term[5] = v[2] << 4;
        term[6] = ~(v[2] << 1);
        term[8] = v[3] << 3;
        term[11] = 24'd68;
      end
      // -35 -120 25 13
      2'd1: begin
        term[0] = ~(v[0] << 5);
        term[1] = ~(v[0] << 1);
        term[2] = ~v[0];
        term[3] = ~(v[1] << 7);
        term[4] = v[1] << 3;
        term[5] = v[2] << 5;
        term[6] = ~(v[2] << 3);
        term[7] = v[2];
        term[8] = v[3] << 4;
        term[9] = ~(v[3] << 2);
        term[10] = v[3];
        term[11] = 24'd70;
      end
      // -8 30 123 19
      2'd2: begin
        term[0] = ~(v[0] << 3);
        term[3] = v[1] << 5;
        term[4] = ~(v[1] << 1);
        term[5] = v[2] << 7;
        term[6] = ~(v[2] << 2);
        term[7] = ~v[2];
        term[8] = v[3] << 4;
        term[9] = v[3] << 1;
        term[10] = v[3];
        term[11] = 24'd68;
      end
      // -3 10 -22 126
      default: begin
        term[0] = ~(v[0] << 1);
        term[2] = ~v[0];
        term[3] = v[1] << 3;
        term[4] = v[1] << 1;
        term[5] = ~(v[2] << 4);
        term[6] = ~(v[2] << 2);
        term[7] = ~(v[2] << 1);
        term[8] = v[3] << 7;
        term[9] = ~(v[3] << 1);
        term[11] = 24'd70;
      end
    endcase
    for (int index = 0; index < 12; index++) begin
      terms[24*index +: 24] = term[index];
    end
  endfunction

  // Compress three rows into a sum row and a carry row
  function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {carry, a ^ b ^ c};
  endfunction

  // Reduce twelve terms to a sum row and a carry row in five levels
  function automatic logic [47:0] reduce(input logic [12*24-1:0] packed_terms);
    logic [23:0] t [12];
    logic [23:0] s [10];
    logic [23:0] c [10];
    for (int index = 0; index < 12; index++) begin
      t[index] = packed_terms[24*index +: 24];
    end
    {c[0], s[0]} = compress(t[0], t[1], t[2]);
    {c[1], s[1]} = compress(t[3], t[4], t[5]);
    {c[2], s[2]} = compress(t[6], t[7], t[8]);
    {c[3], s[3]} = compress(t[9], t[10], t[11]);
    {c[4], s[4]} = compress(s[0], c[0], s[1]);
    {c[5], s[5]} = compress(c[1], s[2], c[2]);
    {c[6], s[6]} = compress(s[4], c[4], s[5]);
    {c[7], s[7]} = compress(c[5], s[3], c[3]);
    {c[8], s[8]} = compress(s[6], c[6], s[7]);
    {c[9], s[9]} = compress(s[8], c[8], c[7]);
    reduce = {c[9], s[9]};
  endfunction

  state_t state;
  logic vertical_wanted;
  logic [4:0] step;
  // Slices on separate gated clocks would be reported by Verilator as multiply driven.
  // verilator lint_off MULTIDRIVEN
  logic [15:0][15:0] word;
  // verilator lint_on MULTIDRIVEN
  logic [63:0] operand;
  logic [63:0] vector;
  logic [1:0] output_index;

  // Reduce one output a cycle to a sum row and a carry row
  logic [23:0] partial_sum;
  logic [23:0] partial_carry;

  assign output_index = step[1:0];
  assign vector = (output_index == 2'd0) ? {word[3], word[2], word[1], word[0]} : operand;

  always_ff @(posedge clk) begin
    if (output_index == 2'd0) begin
      operand <= vector;
    end
    {partial_carry, partial_sum} <= reduce(terms(vector, output_index));
  end

  // Round, shift by 7 and clip to 16 bits
  logic [16:0] shifted;
  logic [15:0] result;

  assign shifted = 17'((partial_sum + partial_carry) >> 7);

  always_comb begin
    if (shifted[16:15] == 2'b01) begin
      result = 16'h7fff;
    end else if (shifted[16:15] == 2'b10) begin
      result = 16'h8000;
    end else begin
      result = shifted[15:0];
    end
  end

  // Hold the corner column-major, and row-major during the horizontal pass.
  // A pass shifts the words down by one every cycle and appends each result a cycle after its operands,
  // so after 17 shifts the results sit in the order of their operands.
  logic word_take;
  logic word_turn;
  logic word_shift;
  logic word_load;

  assign word_take = corner_valid && corner_ready;
  assign word_turn = (state == STATE_TO_ROWS) || (state == STATE_TO_COLUMNS);
  assign word_shift = (state == STATE_HORIZONTAL) || (state == STATE_VERTICAL);
  assign word_load = word_take || word_turn || word_shift;

  // Gate each word on its own
  for (genvar index = 0; index < 16; index++) begin : g_word
    localparam int ROW = index / 4;
    localparam int COLUMN = index % 4;
    logic word_clock;

    clock_gate #(
      .DRIVE(8)
    ) u_gate_word (
      .clk(clk),
      .enable(word_load || reset),
      .test_enable(scan_enable),
      .gated_clk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (word_take) begin
        word[index] <= corner_data[16*index +: 16];
      end else if (word_turn) begin
        word[index] <= word[4*COLUMN + ROW];
      end else if (index == 15) begin
        word[index] <= result;
      end else begin
        word[index] <= word[(index + 1) % 16];
      end
    end
  end

  // Sequence the passes
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      step <= 5'd0;
      vertical_wanted <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          step <= 5'd0;
          if (corner_valid) begin
            vertical_wanted <= corner_direction[0];
            if (corner_direction[1]) begin
              state <= STATE_TO_ROWS;
            end else if (corner_direction[0]) begin
              state <= STATE_VERTICAL;
            end else begin
              state <= STATE_DONE;
            end
          end
        end
        STATE_TO_ROWS: begin
          state <= STATE_HORIZONTAL;
        end
        STATE_HORIZONTAL: begin
          step <= step + 5'd1;
          if (step == 5'd16) begin
            step <= 5'd0;
            state <= STATE_TO_COLUMNS;
          end
        end
        STATE_TO_COLUMNS: begin
          state <= state_t'(vertical_wanted ? STATE_VERTICAL : STATE_DONE);
        end
        STATE_VERTICAL: begin
          step <= step + 5'd1;
          if (step == 5'd16) begin
            step <= 5'd0;
            state <= STATE_DONE;
          end
        end
        default: begin
          if (turned_ready) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign corner_ready = state == STATE_IDLE;
  assign turned_valid = state == STATE_DONE;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      turned_data[16*index +: 16] = word[index];
    end
  end

endmodule
