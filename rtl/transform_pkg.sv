// Transform sizes and block descriptors

package transform_pkg;

  // Multiply-accumulate lanes in each pass engine
  parameter int LANES = 16;

  // Port and sample widths
  parameter int COEFF_BITS = 16;
  parameter int RESIDUAL_BITS = 11;
  parameter int LOW_BAND_BITS = 12;
  parameter int MAX_POINTS = 32;

  // Leading-beat kinds
  localparam logic [3:0] KIND_CONFIG = 4'h1;
  localparam logic [3:0] KIND_HEADER = 4'h2;

  // Shape codes, width by height
  typedef enum logic [3:0] {
    SHAPE_4X4 = 4'd0,
    SHAPE_8X8 = 4'd1,
    SHAPE_16X16 = 4'd2,
    SHAPE_32X32 = 4'd3,
    SHAPE_64X64 = 4'd4,
    SHAPE_4X16 = 4'd5,
    SHAPE_16X4 = 4'd6,
    SHAPE_8X32 = 4'd7,
    SHAPE_32X8 = 4'd8,
    SHAPE_64X16 = 4'd9,
    SHAPE_16X64 = 4'd10
  } shape_t;

  // Secondary transform direction
  typedef enum logic [1:0] {
    DIRECTION_NONE = 2'd0,
    DIRECTION_VERTICAL = 2'd1,
    DIRECTION_HORIZONTAL = 2'd2,
    DIRECTION_BOTH = 2'd3
  } direction_t;

  // Everything a unit needs to know about the block it works on
  typedef struct packed {
    shape_t shape;
    direction_t direction;
    logic bit_depth_10;
    logic clip;
    logic bypass;
  } block_desc_t;

  // Coefficient array size as a log2 code: 0 for 4, 1 for 8, 2 for 16, 3 for 32
  function automatic logic [1:0] array_width_log(input shape_t shape);
    case (shape)
      SHAPE_8X8, SHAPE_8X32, SHAPE_16X64: array_width_log = 2'd1;
      SHAPE_16X16, SHAPE_16X4: array_width_log = 2'd2;
      SHAPE_32X32, SHAPE_64X64, SHAPE_32X8, SHAPE_64X16: array_width_log = 2'd3;
      default: array_width_log = 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] array_height_log(input shape_t shape);
    case (shape)
      SHAPE_8X8, SHAPE_32X8, SHAPE_64X16: array_height_log = 2'd1;
      SHAPE_16X16, SHAPE_4X16: array_height_log = 2'd2;
      SHAPE_32X32, SHAPE_64X64, SHAPE_8X32, SHAPE_16X64: array_height_log = 2'd3;
      default: array_height_log = 2'd0;
    endcase
  endfunction

  function automatic logic is_low_band(input shape_t shape);
    is_low_band = (shape == SHAPE_64X64) || (shape == SHAPE_64X16) || (shape == SHAPE_16X64);
  endfunction

endpackage
