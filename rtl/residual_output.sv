// Residual output

module residual_output (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,
  input  logic core_rst_n,

  input  logic order_valid,
  input  logic order_path,
  output logic order_pop,

  input  logic main_residual_valid,
  output logic main_residual_ready,
  input  logic [43:0] main_residual_data,
  input  logic main_residual_last,

  input  logic small_residual_valid,
  output logic small_residual_ready,
  input  logic [43:0] small_residual_data,
  input  logic small_residual_last,

  output logic residual_valid,
  input  logic residual_ready,
  output logic [43:0] residual_data,

  output logic main_block_done,
  output logic output_empty,
  output logic small_merged,
  output logic [4:0] output_beats
);

  // Output FIFO
  // Slices on separate gated clocks would be reported by Verilator as multiply driven.
  // verilator lint_off MULTIDRIVEN
  logic [15:0][43:0] fifo_data;
  logic [15:0] fifo_main_last;
  // verilator lint_on MULTIDRIVEN
  logic [3:0] fifo_write;
  logic [3:0] fifo_read;
  logic [4:0] fifo_count;
  logic fifo_room;
  logic fifo_push;
  logic fifo_pop;
  logic [43:0] push_data;
  logic push_main_last;

  assign fifo_room = !fifo_count[4];

  // Hold the order queue's next two entries here.
  // The paths' readies come from these registers alone, so that the
  // intake's queue head never reaches a path's buffer in the same cycle.
  logic current_valid;
  logic current_path;
  logic following_valid;
  logic following_path;
  logic finishing;
  logic advance;

  assign order_pop = order_valid && !following_valid;
  assign advance = finishing || !current_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      following_valid <= 1'b0;
    end else begin
      if (advance) begin
        current_valid <= following_valid || order_pop;
        following_valid <= following_valid && order_pop;
      end else if (order_pop) begin
        following_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current_path <= following_valid ? following_path : order_path;
    end
    if (!following_valid || advance) begin
      following_path <= order_path;
    end
  end

  // Merge the two paths in header order
  logic take_main;
  logic take_small;

  assign main_residual_ready = current_valid && !current_path && fifo_room;
  assign small_residual_ready = current_valid && current_path && fifo_room;
  assign take_main = main_residual_valid && main_residual_ready;
  assign take_small = small_residual_valid && small_residual_ready;
  assign fifo_push = take_main || take_small;
  assign push_data = current_path ? small_residual_data : main_residual_data;
  assign push_main_last = !current_path && main_residual_last;
  assign finishing = (take_main && main_residual_last) || (take_small && small_residual_last);

  // Gate each FIFO entry in two slices
  for (genvar entry = 0; entry < 16; entry++) begin : g_fifo_entry
    logic [1:0] fifo_clock;

    for (genvar k = 0; k < 2; k++) begin : g_slice
      clock_gate #(
        .DRIVE(8)
      ) u_gate_fifo (
        .clk(clk),
        .enable((fifo_push && (fifo_write == 4'(entry))) || reset),
        .test_enable(scan_enable),
        .gated_clk(fifo_clock[k])
      );
    end

    always_ff @(posedge fifo_clock[0]) begin
      fifo_data[entry][21:0] <= push_data[21:0];
    end

    always_ff @(posedge fifo_clock[1]) begin
      fifo_data[entry][43:22] <= push_data[43:22];
      fifo_main_last[entry] <= push_main_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= 4'd0;
      fifo_read <= 4'd0;
      fifo_count <= 5'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 4'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 4'd1;
      end
      fifo_count <= fifo_count + {4'd0, fifo_push} - {4'd0, fifo_pop};
    end
  end

  // Output pair
  logic [43:0] pair_data [2];
  logic [1:0] pair_main_last;
  logic [1:0] pair_valid;
  logic [1:0] pair_valid_next;
  logic read_pointer;
  logic read_pointer_next;
  logic fill_pointer;
  logic transfer;
  logic [1:0] stale_last;

  // Refill only from registered state, so that residual_ready reaches no FIFO logic
  assign fifo_pop = !pair_valid[fill_pointer] && (fifo_count != 5'd0);
  assign transfer = residual_valid && residual_ready;
  assign read_pointer_next = read_pointer ^ transfer;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pair_valid_next[i] = (pair_valid[i] && !(transfer && (read_pointer == 1'(i))))
                           || (fifo_pop && (fill_pointer == 1'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      pair_data[fill_pointer] <= fifo_data[fifo_read];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 2'b00;
      read_pointer <= 1'b0;
      fill_pointer <= 1'b0;
    end else begin
      pair_valid <= pair_valid_next;
      read_pointer <= read_pointer_next;
      if (fifo_pop) begin
        fill_pointer <= !fill_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    residual_valid <= core_rst_n && !reset && pair_valid_next[read_pointer_next];
  end

  assign residual_data = pair_data[read_pointer];

  // Block done a cycle after its last beat has left the pair
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      stale_last[i] = !pair_valid[i] && pair_main_last[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_main_last <= 2'b00;
      main_block_done <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (fifo_pop && (fill_pointer == 1'(i))) begin
          pair_main_last[i] <= fifo_main_last[fifo_read];
        end else if (stale_last[i]) begin
          pair_main_last[i] <= 1'b0;
        end
      end
      main_block_done <= stale_last != 2'b00;
    end
  end

  assign small_merged = take_small;
  assign output_beats = fifo_count + {4'd0, pair_valid[0]} + {4'd0, pair_valid[1]};
  assign output_empty = (fifo_count == 5'd0) && (pair_valid == 2'b00) && !current_valid && !following_valid;

endmodule
