// Transpose memory

module transpose_memory
  import transform_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_enable,

  // First-pass results
  input logic result_valid,
  output logic result_ready,
  input logic [4*COEFF_BITS-1:0] result_data,
  input block_desc_t result_desc,
  input logic result_first,
  input logic result_last,

  // Second-pass lines
  output logic line_valid,
  input logic line_ready,
  output logic [MAX_POINTS*COEFF_BITS-1:0] line_data,
  output block_desc_t line_desc,
  output logic line_first,
  output logic line_last,

  output logic busy
);

  // Number of 4-coefficient groups in a line, less one
  function automatic logic [2:0] groups_last(input logic [1:0] size_log);
    case (size_log)
      2'd0: groups_last = 3'd0;
      2'd1: groups_last = 3'd1;
      2'd2: groups_last = 3'd3;
      default: groups_last = 3'd7;
    endcase
  endfunction

  // Write side
  logic result_take;
  logic [2:0] write_beat_last;
  logic write_half;
  logic [4:0] write_line;
  logic [2:0] write_beat;
  logic [1:0] half_full;
  block_desc_t half_desc [2];

  logic [3:0] bank_write;
  logic [6:0] write_address;

  assign result_ready = !half_full[write_half];
  assign result_take = result_valid && result_ready;
  assign write_beat_last = groups_last(array_height_log(result_desc.shape));

  // Step through lines and beats of the block
  always_ff @(posedge clk) begin
    if (reset) begin
      write_half <= 1'b0;
      write_line <= '0;
      write_beat <= '0;
    end else if (result_take) begin
      if (result_last) begin
        write_half <= !write_half;
        write_line <= '0;
        write_beat <= '0;
      end else if (write_beat == write_beat_last) begin
        write_line <= write_line + 5'd1;
        write_beat <= '0;
      end else begin
        write_beat <= write_beat + 3'd1;
      end
    end
  end

  // Write each beat into its bank at the edge that takes it
  // The data goes straight from the first pass's result register to the macro pins.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = result_take && (write_line[1:0] == 2'(bank));
    end
  end

  assign write_address = {write_half, write_line[4:2], write_beat};

  // Keep the descriptor of each half
  always_ff @(posedge clk) begin
    if (result_take && result_first) begin
      half_desc[write_half] <= result_desc;
    end
  end

  // Read side
  // Tiles of a row are read from the last to the first. The last tile of the next row is read ahead and
  // waits in the read-data register until the presented row is taken.
  logic read_half;
  logic [4:0] read_row;
  logic [2:0] read_count;
  block_desc_t read_desc;
  logic [2:0] read_tile_last;
  logic [4:0] read_row_last;
  logic [6:0] read_address;
  logic read_issue;
  logic read_row_end;
  logic read_block_end;

  logic lead_outstanding;
  logic lead_ready;
  logic lead_write;
  logic present_filling;
  logic present_valid;
  logic present_free;
  logic line_take;

  assign read_desc = half_desc[read_half];
  assign read_tile_last = groups_last(array_width_log(read_desc.shape));
  assign read_row_last = {groups_last(array_height_log(read_desc.shape)), 2'b11};
  assign read_row_end = read_count == read_tile_last;
  assign read_block_end = read_row_end && (read_row == read_row_last);
  assign read_address = {read_half, read_count ^ read_tile_last, read_row[4:2]};

  // Issue a row's other tiles from the edge that presents its lead tile
  assign line_take = line_valid && line_ready;
  assign present_free = !present_filling && (!present_valid || line_ready);
  assign lead_write = lead_ready && present_free;
  assign read_issue = half_full[read_half] && (!lead_outstanding || lead_write);

  // Walk rows and tiles of the half
  always_ff @(posedge clk) begin
    if (reset) begin
      read_half <= 1'b0;
      read_row <= '0;
      read_count <= '0;
    end else if (read_issue) begin
      if (read_row_end) begin
        read_count <= '0;
        if (read_block_end) begin
          read_row <= '0;
          read_half <= !read_half;
        end else begin
          read_row <= read_row + 5'd1;
        end
      end else begin
        read_count <= read_count + 3'd1;
      end
    end
  end

  // Fill and release halves
  // A half is offered for reading from the edge that writes its last word, so that no read meets that write.
  always_ff @(posedge clk) begin
    if (reset) begin
      half_full <= '0;
    end else begin
      if (result_take && result_last) begin
        half_full[write_half] <= 1'b1;
      end
      if (read_issue && read_block_end) begin
        half_full[read_half] <= 1'b0;
      end
    end
  end

  // Follow each read to the read-data register
  logic macro_valid;
  logic macro_lead;
  logic [2:0] macro_group;
  logic [1:0] macro_element;
  logic macro_row_end;

  logic word_valid;
  logic word_lead;
  logic [2:0] word_group;
  logic [1:0] word_element;
  logic word_row_end;
  logic [63:0] bank_read [4];
  // Slices on separate gated clocks would be reported by Verilator as multiply driven.
  // verilator lint_off MULTIDRIVEN
  logic [3:0][63:0] bank_word;
  // verilator lint_on MULTIDRIVEN

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      macro_valid <= read_issue;
      word_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_lead <= read_count == 3'd0;
    macro_group <= read_count ^ read_tile_last;
    macro_element <= read_row[1:0];
    macro_row_end <= read_row_end;
  end

  // Hold the tags of a lead tile while it waits
  always_ff @(posedge clk) begin
    if (macro_valid) begin
      word_lead <= macro_lead;
      word_group <= macro_group;
      word_element <= macro_element;
      word_row_end <= macro_row_end;
    end
  end

  // Register read data before any logic
  // The register loads only in the cycle after a read. A bank's read port holds its data between reads,
  // so an edge without a read would load the same word again.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_word
    logic [2:0] word_clock;

    for (genvar k = 0; k < 3; k++) begin : g_slice
      localparam int LOW = 22*k;
      localparam int WIDTH = (k == 2) ? 20 : 22;

      clock_gate #(
        .DRIVE(8)
      ) u_gate_bank_word (
        .clk(clk),
        .enable(macro_valid || reset),
        .test_enable(scan_enable),
        .gated_clk(word_clock[k])
      );

      always_ff @(posedge word_clock[k]) begin
        bank_word[bank][LOW +: WIDTH] <= bank_read[bank][LOW +: WIDTH];
      end
    end
  end

  // Banks
  sram_1r1w u_bank0 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .write_enable(bank_write[0]),
    .write_address(write_address),
    .write_data(result_data),
    .read_enable(read_issue),
    .read_address(read_address),
    .read_data(bank_read[0])
  );

  sram_1r1w u_bank1 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .write_enable(bank_write[1]),
    .write_address(write_address),
    .write_data(result_data),
    .read_enable(read_issue),
    .read_address(read_address),
    .read_data(bank_read[1])
  );

  sram_1r1w u_bank2 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .write_enable(bank_write[2]),
    .write_address(write_address),
    .write_data(result_data),
    .read_enable(read_issue),
    .read_address(read_address),
    .read_data(bank_read[2])
  );

  sram_1r1w u_bank3 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .write_enable(bank_write[3]),
    .write_address(write_address),
    .write_data(result_data),
    .read_enable(read_issue),
    .read_address(read_address),
    .read_data(bank_read[3])
  );

  // Track the lead tile
  block_desc_t lead_desc;
  logic lead_first;
  logic lead_last;

  always_ff @(posedge clk) begin
    if (read_issue && (read_count == 3'd0)) begin
      lead_desc <= read_desc;
      lead_first <= read_row == 5'd0;
      lead_last <= read_row == read_row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lead_outstanding <= 1'b0;
      lead_ready <= 1'b0;
    end else begin
      if (lead_write) begin
        lead_outstanding <= 1'b0;
        lead_ready <= 1'b0;
      end
      if (read_issue && (read_count == 3'd0)) begin
        lead_outstanding <= 1'b1;
      end
      if (macro_valid && macro_lead) begin
        lead_ready <= 1'b1;
      end
    end
  end

  // Presented row
  // A lead tile clears the groups past the row length, which must read as 0.
  // verilator lint_off MULTIDRIVEN
  logic [7:0][4*COEFF_BITS-1:0] present_group;
  // verilator lint_on MULTIDRIVEN
  logic [4*COEFF_BITS-1:0] word_column;
  logic [7:0] group_write;
  logic [7:0] group_clear;
  logic tail_write;

  for (genvar bank = 0; bank < 4; bank++) begin : g_word_column
    assign word_column[COEFF_BITS*bank +: COEFF_BITS] = bank_word[bank][COEFF_BITS*word_element +: COEFF_BITS];
  end

  assign tail_write = word_valid && !word_lead;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_write[group] = (lead_write || tail_write) && (word_group == 3'(group));
      group_clear[group] = lead_write && (3'(group) > word_group);
    end
  end

  // Gate each group of the presented row in three slices
  for (genvar group = 0; group < 8; group++) begin : g_present_group
    logic [2:0] present_clock;

    for (genvar k = 0; k < 3; k++) begin : g_slice
      localparam int LOW = 22*k;
      localparam int WIDTH = (k == 2) ? 20 : 22;

      clock_gate #(
        .DRIVE(8)
      ) u_gate_present (
        .clk(clk),
        .enable(group_write[group] || group_clear[group] || reset),
        .test_enable(scan_enable),
        .gated_clk(present_clock[k])
      );

      always_ff @(posedge present_clock[k]) begin
        if (group_write[group]) begin
          present_group[group][LOW +: WIDTH] <= word_column[LOW +: WIDTH];
        end else begin
          present_group[group][LOW +: WIDTH] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lead_write) begin
      line_desc <= lead_desc;
      line_first <= lead_first;
      line_last <= lead_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      present_filling <= 1'b0;
      present_valid <= 1'b0;
    end else begin
      if (line_take) begin
        present_valid <= 1'b0;
      end
      if (lead_write) begin
        present_filling <= !word_row_end;
        present_valid <= word_row_end;
      end
      if (tail_write && word_row_end) begin
        present_filling <= 1'b0;
        present_valid <= 1'b1;
      end
    end
  end

  assign line_valid = present_valid;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      line_data[4*COEFF_BITS*group +: 4*COEFF_BITS] = present_group[group];
    end
  end

  // Work held or offered
  // The offered beat counts, so that a gated clock runs for the edge that takes it.
  assign busy = result_valid || (write_line != 5'd0) || (write_beat != 3'd0) || (|half_full) || lead_outstanding || present_filling || present_valid;

endmodule
