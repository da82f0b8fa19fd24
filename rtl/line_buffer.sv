// Column line buffer

module line_buffer
  import transform_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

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
  // Slices on separate gated clocks would be reported by Verilator as multiply driven.
  // verilator lint_off MULTIDRIVEN
  output logic [511:0] line_data,
  // verilator lint_on MULTIDRIVEN
  output block_desc_t line_desc,
  output logic line_first,
  output logic line_last
);

  // Track the input position
  logic take_beat;
  logic input_corner;
  logic input_corner_next;
  logic [1:0] corner_count;
  logic [4:0] input_column;
  logic [2:0] input_segment;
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

  assign input_corner_next = take_beat ? (input_corner ? (corner_count != 2'd3) : (last_segment && last_column))
                                       : input_corner;

  // Hold the corner for the secondary transform
  // verilator lint_off MULTIDRIVEN
  logic [3:0][63:0] hold;
  // verilator lint_on MULTIDRIVEN
  block_desc_t hold_desc;
  logic hold_full;
  logic hold_full_next;
  logic take_corner;

  assign take_corner = corner_valid && corner_ready;
  assign hold_full_next = (hold_full && !take_corner) || (take_beat && input_corner && (corner_count == 2'd3));

  always_ff @(posedge clk) begin
    if (take_beat && main_first) begin
      hold_desc <= main_desc;
    end
  end

  // Gate each corner beat in three slices
  for (genvar entry = 0; entry < 4; entry++) begin : g_hold_entry
    logic [2:0] hold_clock;

    for (genvar k = 0; k < 3; k++) begin : g_slice
      localparam int LOW = 22*k;
      localparam int WIDTH = (k == 2) ? 20 : 22;

      clock_gate #(
        .DRIVE(8)
      ) u_gate_hold (
        .clk(clk),
        .enable((take_beat && input_corner && (corner_count == 2'(entry))) || reset),
        .test_enable(scan_enable),
        .gated_clk(hold_clock[k])
      );

      always_ff @(posedge hold_clock[k]) begin
        hold[entry][LOW +: WIDTH] <= main_data[LOW +: WIDTH];
      end
    end
  end

  assign corner_valid = hold_full;
  assign corner_direction = direction_t'(hold_desc.bypass ? DIRECTION_NONE : hold_desc.direction);
  assign corner_data = {hold[3], hold[2], hold[1], hold[0]};

  // The turned corner stays in the secondary transform until column 3 is loaded.
  // It is released a cycle later from a register, so that line_ready never reaches turned_ready.
  block_desc_t turned_desc;
  logic turned_used;

  always_ff @(posedge clk) begin
    if (take_corner) begin
      turned_desc <= hold_desc;
    end
  end

  // Assemble the rest of one column.
  // Segments that no beat writes stay zero, because the assembly clears while it holds nothing.
  // verilator lint_off MULTIDRIVEN
  logic [7:0][63:0] assembly;
  // verilator lint_on MULTIDRIVEN
  block_desc_t assembly_desc;
  logic assembly_busy;
  logic assembly_complete;
  logic assembly_complete_next;
  logic take_assembly;

  always_ff @(posedge clk) begin
    if (take_beat && !input_corner) begin
      assembly_desc <= main_desc;
    end
  end

  // Gate each assembly segment in three slices
  // The gate opens for the clear as well as for the write, so an idle assembly still clocks its segments.
  for (genvar segment = 0; segment < 8; segment++) begin : g_assembly_segment
    logic segment_write;
    logic [2:0] assembly_clock;

    assign segment_write = take_beat && !input_corner && (input_segment == 3'(segment));

    for (genvar k = 0; k < 3; k++) begin : g_slice
      localparam int LOW = 22*k;
      localparam int WIDTH = (k == 2) ? 20 : 22;

      clock_gate #(
        .DRIVE(8)
      ) u_gate_assembly (
        .clk(clk),
        .enable(segment_write || !assembly_busy || reset),
        .test_enable(scan_enable),
        .gated_clk(assembly_clock[k])
      );

      always_ff @(posedge assembly_clock[k]) begin
        if (segment_write) begin
          assembly[segment][LOW +: WIDTH] <= main_data[LOW +: WIDTH];
        end else begin
          assembly[segment][LOW +: WIDTH] <= '0;
        end
      end
    end
  end

  assign assembly_complete_next = (assembly_complete && !take_assembly)
                                  || (take_beat && !input_corner && last_segment);

  // Choose the output column
  logic [4:0] output_column;
  block_desc_t column_desc;
  logic corner_column;
  logic [1:0] column_height_log;
  logic [5:0] column_width;
  logic top_only;
  logic column_ready;
  logic line_loading;
  logic load_column;
  logic take_line;

  assign corner_column = output_column < 5'd4;
  assign column_desc = corner_column ? turned_desc : assembly_desc;
  assign column_height_log = array_height_log(column_desc.shape);
  assign column_width = 6'd4 << array_width_log(column_desc.shape);
  assign top_only = corner_column && (column_height_log == 2'd0);
  assign column_ready = corner_column ? (turned_valid && !turned_used && (top_only || assembly_complete)) : assembly_complete;
  assign take_line = line_valid && line_ready;
  assign load_column = column_ready && !line_loading && (!line_valid || take_line);
  assign take_assembly = load_column && !top_only;
  assign turned_ready = turned_used;

  // Register the line selects, one copy per quarter of the line.
  // The line loads a cycle after the column is chosen, so that no select
  // drives the 512 line flops through logic. The assembly and the turned
  // corner cannot change before that edge.
  logic [3:0] line_fill;
  logic [3:0] line_hold;
  logic fill_turned;
  logic fill_base;
  logic [1:0] turned_column;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    (* keep *) logic fill;
    (* keep *) logic keep;

    always_ff @(posedge clk) begin
      if (reset) begin
        fill <= 1'b0;
        keep <= 1'b1;
      end else begin
        fill <= load_column && !top_only;
        keep <= !load_column;
      end
    end

    assign line_fill[quarter] = fill;
    assign line_hold[quarter] = keep;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_loading <= 1'b0;
      fill_turned <= 1'b0;
      fill_base <= 1'b0;
    end else begin
      line_loading <= load_column;
      fill_turned <= load_column && corner_column;
      fill_base <= load_column && !corner_column;
    end
  end

  always_ff @(posedge clk) begin
    turned_column <= output_column[1:0];
  end

  // Load the line
  // Each quarter's gate opens on its own registered hold copy, a cycle after the column is chosen.
  logic [511:0] line_next;

  assign line_next[0 +: 64] = (turned_data[64*turned_column +: 64] & {64{fill_turned}})
                            | (assembly[0] & {64{fill_base}});

  for (genvar segment = 1; segment < 8; segment++) begin : g_line_next
    assign line_next[64*segment +: 64] = assembly[segment] & {64{line_fill[segment / 2]}};
  end

  for (genvar segment = 0; segment < 8; segment++) begin : g_line_segment
    logic [2:0] line_clock;

    for (genvar k = 0; k < 3; k++) begin : g_slice
      localparam int LOW = 64*segment + 22*k;
      localparam int WIDTH = (k == 2) ? 20 : 22;

      clock_gate #(
        .DRIVE(8)
      ) u_gate_line (
        .clk(clk),
        .enable(!line_hold[segment / 2] || reset),
        .test_enable(scan_enable),
        .gated_clk(line_clock[k])
      );

      always_ff @(posedge line_clock[k]) begin
        line_data[LOW +: WIDTH] <= line_next[LOW +: WIDTH];
      end
    end
  end

  // The engine reads the descriptor only while the line is valid, so it loads with the choice.
  always_ff @(posedge clk) begin
    if (load_column) begin
      line_desc <= column_desc;
      line_first <= output_column == 5'd0;
      line_last <= {1'b0, output_column} == column_width - 6'd1;
    end
  end

  // Advance the output column
  always_ff @(posedge clk) begin
    if (reset) begin
      output_column <= 5'd0;
      line_valid <= 1'b0;
    end else begin
      if (load_column) begin
        output_column <= ({1'b0, output_column} == column_width - 6'd1) ? 5'd0 : output_column + 5'd1;
      end
      line_valid <= line_loading || (line_valid && !take_line);
    end
  end

  // Update flags and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      input_corner <= 1'b1;
      hold_full <= 1'b0;
      turned_used <= 1'b0;
      assembly_complete <= 1'b0;
      assembly_busy <= 1'b0;
      main_ready <= 1'b0;
    end else begin
      input_corner <= input_corner_next;
      hold_full <= hold_full_next;
      turned_used <= (load_column && (output_column == 5'd3)) || (turned_used && !turned_valid);
      assembly_complete <= assembly_complete_next;
      assembly_busy <= assembly_complete_next || (take_beat && !input_corner) || (assembly_busy && !take_assembly);
      main_ready <= input_corner_next ? !hold_full_next : !assembly_complete_next;
    end
  end

endmodule
