// Secondary transform

module secondary_transform
  import transform_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic corner_valid,
  output logic corner_ready,
  input  logic [255:0] corner_data,
  input  direction_t corner_direction,

  output logic turned_valid,
  input  logic turned_ready,
  output logic [255:0] turned_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_HORIZONTAL,
    STATE_VERTICAL,
    STATE_DONE
  } state_t;

  // Magnitudes of S[k][j] * x[k], index 4*k + j
  function automatic logic [16*24-1:0] multiples(input logic signed [15:0] x0,
                                                 input logic signed [15:0] x1,
                                                 input logic signed [15:0] x2,
                                                 input logic signed [15:0] x3);
    logic signed [23:0] x [4];
    logic signed [23:0] term [16];
    logic signed [23:0] x0_3;
    logic signed [23:0] x0_5;
    logic signed [23:0] x2_5;
    logic signed [23:0] x2_7;
    logic signed [23:0] x3_3;
    x[0] = 24'(x0);
    x[1] = 24'(x1);
    x[2] = 24'(x2);
    x[3] = 24'(x3);

    // Shared partial terms
    x0_3 = (x[0] <<< 1) + x[0];
    x0_5 = (x[0] <<< 2) + x[0];
    x2_5 = (x[2] <<< 2) + x[2];
    x2_7 = (x[2] <<< 3) - x[2];
    x3_3 = (x[3] <<< 1) + x[3];

    // Row 0: 123 35 8 3
    term[0] = (x[0] <<< 7) - x0_5;
    term[1] = (x[0] <<< 5) + x0_3;
    term[2] = x[0] <<< 3;
    term[3] = x0_3;

    // Row 1: 32 120 30 10
    term[4] = x[1] <<< 5;
    term[5] = (x[1] <<< 7) - (x[1] <<< 3);
    term[6] = (x[1] <<< 5) - (x[1] <<< 1);
    term[7] = (x[1] <<< 3) + (x[1] <<< 1);

    // Row 2: 14 25 123 22
    term[8] = x2_7 <<< 1;
    term[9] = (x2_5 <<< 2) + x2_5;
    term[10] = (x[2] <<< 7) - x2_5;
    term[11] = (x2_7 <<< 1) + (x[2] <<< 3);

    // Row 3: 8 13 19 126
    term[12] = x[3] <<< 3;
    term[13] = (x[3] <<< 4) - x3_3;
    term[14] = (x[3] <<< 4) + x3_3;
    term[15] = (x[3] <<< 7) - (x[3] <<< 1);

    for (int index = 0; index < 16; index++) begin
      multiples[24*index +: 24] = term[index];
    end
  endfunction

  // Negative entries of S, bit k of column j
  function automatic logic [3:0] negative(input int j);
    case (j)
      0: negative = 4'b0010;
      1: negative = 4'b0011;
      2: negative = 4'b0001;
      default: negative = 4'b0101;
    endcase
  endfunction

  state_t state;
  logic vertical_wanted;
  logic [2:0] step;
  logic signed [15:0] work [16];

  // Product stage
  logic [16*24-1:0] product;
  logic product_valid;
  logic product_vertical;
  logic [1:0] product_index;

  // Pick the row or column to multiply
  logic signed [15:0] vector [4];
  logic issue;

  assign issue = ((state == STATE_HORIZONTAL) || (state == STATE_VERTICAL)) && !step[2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (state == STATE_VERTICAL) begin
        vector[k] = work[{step[1:0], 2'(k)}];
      end else begin
        vector[k] = work[{2'(k), step[1:0]}];
      end
    end
  end

  always_ff @(posedge clk) begin
    product <= multiples(vector[0], vector[1], vector[2], vector[3]);
    product_vertical <= state == STATE_VERTICAL;
    product_index <= step[1:0];
  end

  // Sum, round and clip
  logic signed [15:0] result [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [25:0] sum;
      logic signed [18:0] shifted;
      sum = 26'sd64;
      for (int k = 0; k < 4; k++) begin
        if (negative(j)[k]) begin
          sum = sum - 26'(signed'(product[24*(4*k + j) +: 24]));
        end else begin
          sum = sum + 26'(signed'(product[24*(4*k + j) +: 24]));
        end
      end
      shifted = 19'(sum >>> 7);
      if (shifted > 19'sd32767) begin
        result[j] = 16'sd32767;
      end else if (shifted < -19'sd32768) begin
        result[j] = -16'sd32768;
      end else begin
        result[j] = 16'(shifted);
      end
    end
  end

  // Work register
  always_ff @(posedge clk) begin
    if (corner_valid && corner_ready) begin
      for (int index = 0; index < 16; index++) begin
        work[index] <= corner_data[16*index +: 16];
      end
    end else if (product_valid) begin
      for (int j = 0; j < 4; j++) begin
        if (product_vertical) begin
          work[{product_index, 2'(j)}] <= result[j];
        end else begin
          work[{2'(j), product_index}] <= result[j];
        end
      end
    end
  end

  // Sequence rows then columns
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      step <= 3'd0;
      product_valid <= 1'b0;
      vertical_wanted <= 1'b0;
    end else begin
      product_valid <= issue;
      case (state)
        STATE_IDLE: begin
          step <= 3'd0;
          if (corner_valid) begin
            vertical_wanted <= corner_direction[0];
            if (corner_direction[1]) begin
              state <= STATE_HORIZONTAL;
            end else if (corner_direction[0]) begin
              state <= STATE_VERTICAL;
            end else begin
              state <= STATE_DONE;
            end
          end
        end
        STATE_HORIZONTAL: begin
          if (step[2]) begin
            step <= 3'd0;
            state <= vertical_wanted ? STATE_VERTICAL : STATE_DONE;
          end else begin
            step <= step + 3'd1;
          end
        end
        STATE_VERTICAL: begin
          if (step[2]) begin
            step <= 3'd0;
            state <= STATE_DONE;
          end else begin
            step <= step + 3'd1;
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
      turned_data[16*index +: 16] = work[index];
    end
  end

endmodule
