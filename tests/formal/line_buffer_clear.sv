// Line buffer assembly clear under mutant 3

module line_buffer_clear
  import transform_pkg::*;
#(
  parameter bit CLAIM_READ = 1'b1,
  parameter bit FREE_CORNER = 1'b0,
  parameter bit SPLIT_LEMMAS = 1'b0
) (
  input logic clk,
  input logic reset,
  input logic main_valid,
  input logic [63:0] main_data,
  input logic main_first,
  input block_desc_t main_desc,
  input logic line_ready,
  input logic free_corner_ready,
  input logic free_turned_valid,
  input logic [255:0] free_turned_data
);

  // Whole blocks from the intake, which task main_port proves
  logic main_ready;

  main_blocks #(
    .ASSUME(1'b1)
  ) u_blocks (
    .clk(clk),
    .reset(reset),
    .main_valid(main_valid),
    .main_ready(main_ready),
    .main_first(main_first),
    .main_desc(main_desc)
  );

  // Line buffer and secondary transform on one reset, with scan_enable held low
  logic corner_valid;
  logic corner_ready;
  logic [255:0] corner_data;
  direction_t corner_direction;
  logic turned_valid;
  logic turned_ready;
  logic [255:0] turned_data;
  logic line_valid;

  line_buffer u_line_buffer (
    .clk(clk),
    .reset(reset),
    .scan_enable(1'b0),
    .main_valid(main_valid),
    .main_ready(main_ready),
    .main_data(main_data),
    .main_first(main_first),
    .main_desc(main_desc),
    .corner_valid(corner_valid),
    .corner_ready(corner_ready),
    .corner_data(corner_data),
    .corner_direction(corner_direction),
    .turned_valid(turned_valid),
    .turned_ready(turned_ready),
    .turned_data(turned_data),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(),
    .line_desc(),
    .line_first(),
    .line_last()
  );

  // The bad input leaves the turned corner port to free inputs
  // The lemmas read the secondary transform's state code and step, which count at most to 5 and 16.
  logic [2:0] corner_state;
  logic [4:0] corner_step;

  if (FREE_CORNER) begin : g_free_corner
    assign corner_ready = free_corner_ready;
    assign turned_valid = free_turned_valid;
    assign turned_data = free_turned_data;
    assign corner_state = 3'd0;
    assign corner_step = 5'd0;
  end else begin : g_secondary
    secondary_transform u_secondary (
      .clk(clk),
      .reset(reset),
      .scan_enable(1'b0),
      .corner_valid(corner_valid),
      .corner_ready(corner_ready),
      .corner_data(corner_data),
      .corner_direction(corner_direction),
      .turned_valid(turned_valid),
      .turned_ready(turned_ready),
      .turned_data(turned_data)
    );

    assign corner_state = u_secondary.state;
    assign corner_step = u_secondary.step;
  end

  // Slice 2 of assembly segment 0, and the same slice as mutant 3 loads it
  // The mutant's gate opens on the segment's write and on reset only, and the register loads the write data or zero.
  logic segment_write;
  logic [19:0] slice;
  logic [19:0] mutant_slice;

  assign segment_write = u_line_buffer.g_assembly_segment[0].segment_write;
  assign slice = u_line_buffer.assembly[0][63:44];

  always_ff @(posedge clk) begin
    if (segment_write || reset) begin
      mutant_slice <= segment_write ? main_data[63:44] : 20'd0;
    end
  end

  // The two slices have loaded alike since the last edge on which only the original's gate opened
  logic agree;

  always_ff @(posedge clk) begin
    if (segment_write || reset) begin
      agree <= 1'b1;
    end else if (!u_line_buffer.assembly_busy) begin
      agree <= 1'b0;
    end
  end

  // Start in reset, from one power-up state for both slices
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
      assume (agree && mutant_slice == slice);
    end
  end

  // Column of the last assembly beat, beside the assembly's own descriptor
  logic [4:0] assembly_column;

  always_ff @(posedge clk) begin
    if (u_line_buffer.take_beat && !u_line_buffer.input_corner) begin
      assembly_column <= u_line_buffer.input_column;
    end
  end

  `include "line_buffer_lemmas.svh"

  // The line reads segment 0 of the assembly only while fill_base is high
  // The bad input asks instead that the slices agree in every cycle.
  logic claim;

  assign claim = CLAIM_READ ? ((!u_line_buffer.fill_base || agree) && (!agree || mutant_slice == slice))
                            : mutant_slice == slice;

  // One assertion, so that PDR strengthens the claim with the lemmas, or one per lemma to name a failing one.
  // The bad inputs check the claim alone.
  always_comb begin
    if (started) begin
      assert (claim && (SPLIT_LEMMAS || !CLAIM_READ || FREE_CORNER || (&lemma)));
    end
  end

  for (genvar index = 0; index < $bits(lemma); index++) begin : g_lemma
    always_comb begin
      if (started && SPLIT_LEMMAS && CLAIM_READ && !FREE_CORNER)
        assert (lemma[index]);
    end
  end

  // A base column is read after the slices have differed
  logic differed;

  always_ff @(posedge clk) begin
    if (!started || u_line_buffer.fill_base) begin
      differed <= 1'b0;
    end else if (mutant_slice != slice) begin
      differed <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      cover (u_line_buffer.fill_base && differed);
    end
  end

endmodule
