// Lemmas of the line buffer and the secondary transform

  function automatic logic [5:0] width_of(input shape_t shape);
    width_of = 6'd4 << array_width_log(shape);
  endfunction

  function automatic logic [3:0] segments_of(input shape_t shape);
    segments_of = 4'd1 << array_height_log(shape);
  endfunction

  // Input side
  logic input_corner;
  logic [1:0] corner_count;
  logic [4:0] column;
  logic [2:0] segment;
  logic busy;
  logic complete;
  logic last;
  shape_t input_shape;
  shape_t assembly_shape;
  logic [3:0] input_segments;
  logic column_start;

  assign input_corner = u_line_buffer.input_corner;
  assign corner_count = u_line_buffer.corner_count;
  assign column = u_line_buffer.input_column;
  assign segment = u_line_buffer.input_segment;
  assign busy = u_line_buffer.assembly_busy;
  assign complete = u_line_buffer.assembly_complete;
  assign input_shape = u_line_buffer.hold_desc.shape;
  assign assembly_shape = u_line_buffer.assembly_desc.shape;
  assign input_segments = segments_of(input_shape);
  assign last = {1'b0, assembly_column} == width_of(assembly_shape) - 6'd1;
  assign column_start = (column < 5'd4) ? (segment == 3'd1) : (segment == 3'd0);

  // Beats of the input block taken so far
  logic [8:0] taken;

  always_comb begin
    logic [8:0] rows;
    rows = 9'(input_segments);
    if (input_corner)
      taken = 9'(corner_count);
    else if (column < 5'd4)
      taken = 9'd4 + 9'(column) * (rows - 9'd1) + 9'(segment) - 9'd1;
    else
      taken = 9'd4 + 9'd4 * (rows - 9'd1) + (9'(column) - 9'd4) * rows + 9'(segment);
  end

  // Output side and the secondary transform, which is idle while it can take a corner and done while it offers one
  logic [4:0] output_column;
  shape_t output_shape;
  logic idle;
  logic done;
  logic turned_used;

  assign output_column = u_line_buffer.output_column;
  assign output_shape = busy ? assembly_shape : input_shape;
  assign turned_used = u_line_buffer.turned_used;
  assign idle = corner_ready;
  assign done = turned_valid;

  logic [24:0] lemma;

  // Block position against the source's count
  assign lemma[0] = (u_blocks.left == 9'd0) == (input_corner && corner_count == 2'd0);
  assign lemma[1] = u_blocks.left == 9'd0 || (u_blocks.desc == u_line_buffer.hold_desc && input_shape != SHAPE_4X4
                                              && input_shape <= SHAPE_16X64);
  assign lemma[2] = u_blocks.left == 9'd0 || u_blocks.left + taken == 9'(width_of(input_shape)) * 9'(input_segments);
  assign lemma[3] = !(input_corner && corner_count != 2'd0)
                  || ((input_segments == 4'd1) ? (column == 5'd4 && segment == 3'd0) : (column == 5'd0 && segment == 3'd1));
  assign lemma[4] = input_corner || (corner_count == 2'd0 && {1'b0, column} < width_of(input_shape)
                                     && {1'b0, segment} < input_segments
                                     && (column >= 5'd4 || (segment != 3'd0 && input_segments != 4'd1)));

  // Assembly
  assign lemma[5] = !complete || busy;
  assign lemma[6] = !input_corner || !busy || (complete && last);
  assign lemma[7] = input_corner || complete
                  || ((busy == !column_start) && (!busy || (assembly_column == column && assembly_shape == input_shape)));
  assign lemma[8] = !complete || last || (!input_corner && {1'b0, column} == {1'b0, assembly_column} + 6'd1 && column_start
                                          && assembly_shape == input_shape);
  assign lemma[9] = !(complete && last) || input_corner || (column_start && taken == 9'd4);
  assign lemma[10] = !busy || (assembly_shape != SHAPE_4X4 && assembly_shape <= SHAPE_16X64
                               && (assembly_column >= 5'd4 || segments_of(assembly_shape) != 4'd1)
                               && {1'b0, assembly_column} < width_of(assembly_shape));
  assign lemma[11] = !busy || assembly_column < 5'd4 || agree;

  // Output against the assembly and the input
  assign lemma[12] = !busy || output_column == assembly_column
                   || (output_column < 5'd4 && assembly_column == 5'd4 && segments_of(assembly_shape) == 4'd1);
  assign lemma[13] = busy || input_corner || output_column == column
                   || (output_column < 5'd4 && column == 5'd4 && input_segments == 4'd1);
  assign lemma[14] = busy || !input_corner || output_column == 5'd0;

  // Held and turned corner
  assign lemma[15] = idle || turned_used || output_column >= 5'd4 || u_line_buffer.turned_desc.shape == output_shape;
  assign lemma[16] = idle || turned_used || output_column < 5'd4
                   || (complete && last && !input_corner && u_line_buffer.turned_desc.shape == input_shape);
  assign lemma[17] = !turned_used || (done && (output_column == 5'd4 || output_column == 5'd0));
  assign lemma[18] = !u_line_buffer.hold_full
                   || (!input_corner && (idle || turned_used || (output_column < 5'd4 && complete && last)));
  assign lemma[19] = !input_corner || idle || turned_used || (complete && last);
  assign lemma[20] = !(complete && last && !input_corner) || u_line_buffer.hold_full || (output_column >= 5'd4 && !idle);
  assign lemma[21] = !(output_column < 5'd4 && complete && last) || !idle;
  assign lemma[22] = !(output_column < 5'd4 && !(complete && last) && (busy || !input_corner)) || u_line_buffer.hold_full
                   || !idle;
  assign lemma[23] = corner_state <= 3'd5 && corner_step <= 5'd16;

  // Line loads
  assign lemma[24] = !u_line_buffer.fill_base || u_line_buffer.line_loading;
