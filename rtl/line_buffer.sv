// Column line buffer

module line_buffer
  import transform_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic main_valid,
  output logic main_ready,
  input  logic [63:0] main_data,
  input  logic main_first,
  input  block_desc_t main_desc,

  output logic corner_valid,
  input  logic corner_ready,
  output logic [255:0] corner_data,
  output direction_t corner_direction,

  input  logic turned_valid,
  output logic turned_ready,
  input  logic [255:0] turned_data,

  output logic line_valid,
  input  logic line_ready,
  output logic [511:0] line_data,
  output block_desc_t line_desc,
  output logic line_first,
  output logic line_last
);

  typedef enum logic [1:0] {
    HOLD_FREE,
    HOLD_SEND,
    HOLD_WAIT,
    HOLD_TURNED
  } hold_state_t;

  // Corner hold and column buffers
  logic [15:0] hold [16];
  block_desc_t hold_desc;
  hold_state_t hold_state;
  hold_state_t hold_state_next;

  logic [15:0] buffer [2][32];
  logic [1:0] buffer_full;
  logic [1:0] buffer_full_next;

  // Input position
  logic input_corner;
  logic input_corner_next;
  logic [1:0] corner_count;
  logic [4:0] input_column;
  logic [2:0] input_segment;
  logic write_pointer;
  logic write_pointer_next;

  logic take_beat;
  logic [2:0] input_height_log;
  logic [5:0] input_width;
  logic [3:0] input_segments;
  logic last_segment;
  logic last_column;

  assign take_beat = main_valid && main_ready;
  assign input_height_log = {1'b0, array_height_log(main_desc.shape)};
  assign input_width = 6'd4 << array_width_log(main_desc.shape);
  assign input_segments = 4'd1 << input_height_log;
  assign last_segment = {1'b0, input_segment} == input_segments - 4'd1;
  assign last_column = {1'b0, input_column} == input_width - 6'd1;

  // Output position
  logic [4:0] output_column;
  logic read_pointer;
  block_desc_t tail_desc;
  block_desc_t output_desc;
  logic corner_column;
  logic [1:0] output_height_log;
  logic [5:0] output_width;
  logic uses_buffer;
  logic take_line;

  assign corner_column = output_column < 5'd4;
  assign output_desc = corner_column ? hold_desc : tail_desc;
  assign output_height_log = array_height_log(output_desc.shape);
  assign output_width = 6'd4 << array_width_log(output_desc.shape);
  assign uses_buffer = !corner_column || (output_height_log != 2'd0);
  assign take_line = line_valid && line_ready;

  // Store corner beats
  always_ff @(posedge clk) begin
    if (take_beat && input_corner) begin
      for (int row = 0; row < 4; row++) begin
        hold[{corner_count, 2'(row)}] <= main_data[16*row +: 16];
      end
    end else if (turned_valid && turned_ready) begin
      for (int index = 0; index < 16; index++) begin
        hold[index] <= turned_data[16*index +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat && main_first) begin
      hold_desc <= main_desc;
    end
  end

  // Store column beats
  always_ff @(posedge clk) begin
    if (take_beat && !input_corner) begin
      for (int row = 0; row < 4; row++) begin
        buffer[write_pointer][{input_segment, 2'(row)}] <= main_data[16*row +: 16];
      end
    end
  end

  // Hold state
  always_comb begin
    hold_state_next = hold_state;
    case (hold_state)
      HOLD_FREE: begin
        if (take_beat && input_corner && (corner_count == 2'd3)) begin
          hold_state_next = HOLD_SEND;
        end
      end
      HOLD_SEND: begin
        if (corner_ready) begin
          hold_state_next = HOLD_WAIT;
        end
      end
      HOLD_WAIT: begin
        if (turned_valid) begin
          hold_state_next = HOLD_TURNED;
        end
      end
      default: begin
        if (take_line && (output_column == 5'd3)) begin
          hold_state_next = HOLD_FREE;
        end
      end
    endcase
  end

  // Buffer flags
  always_comb begin
    buffer_full_next = buffer_full;
    write_pointer_next = write_pointer;
    if (take_line && uses_buffer) begin
      buffer_full_next[read_pointer] = 1'b0;
    end
    if (take_beat && !input_corner && last_segment) begin
      buffer_full_next[write_pointer] = 1'b1;
      write_pointer_next = !write_pointer;
    end
  end

  assign input_corner_next = take_beat ? (input_corner ? (corner_count != 2'd3) : (last_segment && last_column))
                                       : input_corner;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_state <= HOLD_FREE;
      buffer_full <= 2'b00;
      write_pointer <= 1'b0;
      input_corner <= 1'b1;
      main_ready <= 1'b0;
    end else begin
      hold_state <= hold_state_next;
      buffer_full <= buffer_full_next;
      write_pointer <= write_pointer_next;
      input_corner <= input_corner_next;
      main_ready <= input_corner_next ? (hold_state_next == HOLD_FREE)
                                      : !buffer_full_next[write_pointer_next];
    end
  end

  // Advance input position
  always_ff @(posedge clk) begin
    if (reset) begin
      corner_count <= 2'd0;
      input_column <= 5'd0;
      input_segment <= 3'd0;
    end else if (take_beat) begin
      if (input_corner) begin
        corner_count <= corner_count + 2'd1;
        if (input_height_log == 3'd0) begin
          input_column <= 5'd4;
          input_segment <= 3'd0;
        end else begin
          input_column <= 5'd0;
          input_segment <= 3'd1;
        end
      end else if (last_segment) begin
        input_column <= input_column + 5'd1;
        input_segment <= (input_column < 5'd3) ? 3'd1 : 3'd0;
      end else begin
        input_segment <= input_segment + 3'd1;
      end
    end
  end

  // Corner to the secondary transform
  assign corner_valid = hold_state == HOLD_SEND;
  assign turned_ready = hold_state == HOLD_WAIT;
  assign corner_direction = hold_desc.bypass ? DIRECTION_NONE : hold_desc.direction;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      corner_data[16*index +: 16] = hold[index];
    end
  end

  // Present columns
  assign line_valid = corner_column ? ((hold_state == HOLD_TURNED) && (!uses_buffer || buffer_full[read_pointer]))
                                    : buffer_full[read_pointer];
  assign line_desc = output_desc;
  assign line_first = output_column == 5'd0;
  assign line_last = {1'b0, output_column} == output_width - 6'd1;

  // Zero beyond the column height
  always_comb begin
    for (int position = 0; position < 32; position++) begin
      logic [15:0] element;
      element = buffer[read_pointer][position];
      if (corner_column && (position < 4)) begin
        element = hold[{output_column[1:0], 2'(position)}];
      end
      if ((position >> 2) >= (1 << output_height_log)) begin
        element = 16'd0;
      end
      line_data[16*position +: 16] = element;
    end
  end

  // Advance output position
  always_ff @(posedge clk) begin
    if (reset) begin
      output_column <= 5'd0;
      read_pointer <= 1'b0;
    end else if (take_line) begin
      if (uses_buffer) begin
        read_pointer <= !read_pointer;
      end
      if (line_last) begin
        output_column <= 5'd0;
      end else begin
        output_column <= output_column + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_line && (output_column == 5'd3)) begin
      tail_desc <= hold_desc;
    end
  end

endmodule
