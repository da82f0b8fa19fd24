// Coefficient intake

module coefficient_intake
  import transform_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,
  input  logic core_rst_n,

  input  logic coeff_valid,
  input  logic [63:0] coeff_data,
  output logic coeff_ready,

  output logic main_valid,
  input  logic main_ready,
  // Slices on separate gated clocks would be reported by Verilator as multiply driven.
  // verilator lint_off MULTIDRIVEN
  output logic [63:0] main_data,
  // verilator lint_on MULTIDRIVEN
  output logic main_first,
  output block_desc_t main_desc,

  output logic small_valid,
  input  logic small_ready,
  // verilator lint_off MULTIDRIVEN
  output logic [63:0] small_data,
  // verilator lint_on MULTIDRIVEN
  output logic small_first,
  output block_desc_t small_desc,

  output logic order_valid,
  output logic order_path,
  input  logic order_pop,

  input  logic main_block_done,
  input  logic output_empty,
  input  logic small_merged,
  input  logic [4:0] output_beats,

  output logic status_idle,
  output logic status_error
);

  logic [4:0] main_in_flight;
  logic small_backlog;
  logic error;

  // Input skid
  logic [63:0] skid_data [2];
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic skid_write;
  logic skid_read;
  logic push;
  logic pop;
  logic [63:0] head;
  logic head_valid;
  logic [1:0] skid_recovery;
  logic head_recovery;
  logic port_recovery;

  assign push = coeff_valid && coeff_ready;
  assign head = skid_data[skid_read];
  assign head_recovery = skid_recovery[skid_read];
  assign head_valid = skid_count != 2'd0;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_write] <= coeff_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        skid_write <= !skid_write;
      end
      if (pop) begin
        skid_read <= !skid_read;
      end
    end
  end

  // Mark the recovery packet for the parser
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_recovery <= 2'b00;
    end else if (push) begin
      skid_recovery[skid_write] <= port_recovery;
    end
  end

  // Decode the incoming beat
  logic [3:0] incoming_kind;
  shape_t incoming_shape;
  direction_t incoming_direction;
  logic incoming_config_legal;
  logic incoming_recovery;
  logic incoming_header_legal;
  logic [8:0] incoming_beats;

  assign incoming_kind = coeff_data[63:60];
  assign incoming_shape = shape_t'(coeff_data[3:0]);
  assign incoming_direction = direction_t'(coeff_data[13:12]);
  assign incoming_beats = 9'd4 << ({1'b0, array_width_log(incoming_shape)} + {1'b0, array_height_log(incoming_shape)});

  assign incoming_config_legal = (incoming_kind == KIND_CONFIG)
                                 && (coeff_data[58:6] == '0)
                                 && ((coeff_data[3:0] == 4'd8) || (coeff_data[3:0] == 4'd10));

  assign incoming_recovery = incoming_config_legal && coeff_data[59];

  assign incoming_header_legal = (incoming_kind == KIND_HEADER)
                                 && (coeff_data[59:14] == '0)
                                 && (coeff_data[3:0] <= 4'd10)
                                 && (coeff_data[11:6] <= 6'd32)
                                 && ((incoming_direction == DIRECTION_NONE) || (coeff_data[5] && coeff_data[4]));

  // Track blocks on the port side
  // The parser sees a header one edge after the skid takes it, too late to stop the beat behind it,
  // so the port side follows the block structure itself to drop ready right after a held header.
  logic [8:0] port_beats_left;
  logic port_error;
  logic port_hold;
  logic port_leading;
  logic port_hold_next;
  logic port_armed;

  assign port_leading = port_beats_left == 9'd0;

  // Test for the recovery packet only from the second edge after status_error rises
  // A registered sender commits the beats before that without having seen the error, so they are discarded untested.
  assign port_recovery = push && port_error && port_armed && incoming_recovery;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_armed <= 1'b0;
    end else begin
      port_armed <= error && port_error && !port_recovery;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_beats_left <= 9'd0;
      port_error <= 1'b0;
      port_hold <= 1'b0;
    end else if (port_recovery) begin
      port_error <= 1'b0;
    end else if (push && !port_error) begin
      if (!port_leading) begin
        port_beats_left <= port_beats_left - 9'd1;
      end else if (incoming_header_legal) begin
        port_beats_left <= incoming_beats;
      end else if (!incoming_config_legal) begin
        port_error <= 1'b1;
      end
      port_hold <= port_hold_next;
    end
  end

  // Next beat at the port is the first coefficient beat of a held block
  logic port_first_next;

  assign port_first_next = port_hold_next && (push ? port_leading : (port_beats_left == 9'd4));

  always_comb begin
    port_hold_next = port_hold;
    if (push && !port_error) begin
      if (!port_leading) begin
        port_hold_next = port_hold && (port_beats_left != 9'd1);
      end else begin
        port_hold_next = incoming_header_legal
                         && (incoming_shape == SHAPE_4X4)
                         && (incoming_direction != DIRECTION_NONE);
      end
    end
  end

  // Ready only with room for one more beat whatever the parser does next cycle.
  // The pin clears it directly because the reset copy arrives one edge late.
  always_ff @(posedge clk) begin
    coeff_ready <= core_rst_n && !reset && (skid_count_next <= 2'd1)
                   && !(port_hold_next && ((main_in_flight != 5'd0) || (port_first_next && small_backlog)));
  end

  // Leading beat checks
  logic [3:0] kind;
  logic config_legal;
  logic header_legal;
  shape_t head_shape;
  direction_t head_direction;
  logic [8:0] head_beats;

  assign kind = head[63:60];
  assign head_shape = shape_t'(head[3:0]);
  assign head_direction = direction_t'(head[13:12]);
  assign head_beats = 9'd4 << ({1'b0, array_width_log(head_shape)} + {1'b0, array_height_log(head_shape)});

  assign config_legal = (kind == KIND_CONFIG)
                        && (head[58:6] == '0)
                        && ((head[3:0] == 4'd8) || (head[3:0] == 4'd10));

  assign header_legal = (kind == KIND_HEADER)
                        && (head[59:14] == '0)
                        && (head[3:0] <= 4'd10)
                        && (head[11:6] <= 6'd32)
                        && ((head_direction == DIRECTION_NONE) || (head[5] && head[4]));

  // Parser state
  logic config_bit_depth_10;
  logic config_clip;
  logic config_bypass;
  logic [8:0] beats_left;
  block_desc_t block_desc;
  logic block_small;
  logic block_hold;
  logic block_first;
  logic order_full;

  // Parse the head beat
  logic accept_config;
  logic accept_recovery;
  logic accept_header;
  logic detect_error;
  logic load_main;
  logic load_small;
  logic small_held;

  assign small_held = block_hold && ((main_in_flight != 5'd0) || (block_first && small_backlog));

  always_comb begin
    pop = 1'b0;
    accept_config = 1'b0;
    accept_recovery = 1'b0;
    accept_header = 1'b0;
    detect_error = 1'b0;
    load_main = 1'b0;
    load_small = 1'b0;
    if (head_valid) begin
      if (error) begin
        pop = 1'b1;
        accept_recovery = head_recovery;
      end else if (beats_left == 9'd0) begin
        if (config_legal) begin
          accept_config = 1'b1;
          pop = 1'b1;
        end else if (header_legal) begin
          if (!order_full) begin
            accept_header = 1'b1;
            pop = 1'b1;
          end
        end else begin
          detect_error = 1'b1;
          pop = 1'b1;
        end
      end else if (block_small) begin
        if ((!small_valid || small_ready) && !small_held) begin
          load_small = 1'b1;
          pop = 1'b1;
        end
      end else begin
        if (!main_valid || main_ready) begin
          load_main = 1'b1;
          pop = 1'b1;
        end
      end
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      config_bit_depth_10 <= 1'b0;
      config_clip <= 1'b1;
      config_bypass <= 1'b0;
    end else if (accept_config || accept_recovery) begin
      config_bit_depth_10 <= head[3:0] == 4'd10;
      config_clip <= head[4];
      config_bypass <= head[5];
    end
  end

  // Error until reset or the recovery packet
  always_ff @(posedge clk) begin
    error <= core_rst_n && !reset && ((error && !accept_recovery) || detect_error);
  end

  assign status_error = error;

  // Block in progress
  always_ff @(posedge clk) begin
    if (reset) begin
      beats_left <= 9'd0;
      block_small <= 1'b0;
      block_hold <= 1'b0;
      block_first <= 1'b0;
    end else if (accept_header) begin
      beats_left <= head_beats;
      block_small <= head_shape == SHAPE_4X4;
      block_hold <= (head_shape == SHAPE_4X4) && (head_direction != DIRECTION_NONE);
      block_first <= 1'b1;
    end else if (load_main || load_small) begin
      beats_left <= beats_left - 9'd1;
      block_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_header) begin
      block_desc.shape <= head_shape;
      block_desc.direction <= head_direction;
      block_desc.bit_depth_10 <= config_bit_depth_10;
      block_desc.clip <= config_clip;
      block_desc.bypass <= config_bypass;
    end
  end

  // Main-path blocks in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      main_in_flight <= 5'd0;
    end else begin
      main_in_flight <= main_in_flight
                        + {4'd0, accept_header && (head_shape != SHAPE_4X4)}
                        - {4'd0, main_block_done};
    end
  end

  // Count the 4x4 path's beats ahead of the port
  // The output's own count holds 4x4 beats alone whenever no main-path block is in flight, which is when the
  // flag is read. The count leaves out beats still in the skid and the flag is registered, so the port side can
  // take up to two beats of the held block, which the parser's hold then keeps in the skid.
  localparam int BACKLOG_LIMIT = 12;

  logic [5:0] small_beats;

  always_ff @(posedge clk) begin
    if (reset) begin
      small_beats <= 6'd0;
      small_backlog <= 1'b0;
    end else begin
      small_beats <= small_beats + {5'd0, load_small} - {5'd0, small_merged};
      small_backlog <= ({1'b0, small_beats} + {2'b00, output_beats}) > 7'(BACKLOG_LIMIT);
    end
  end

  // Main stream register
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
    end else if (load_main) begin
      main_valid <= 1'b1;
    end else if (main_ready) begin
      main_valid <= 1'b0;
    end
  end

  // Gate the main stream register in three slices
  logic [2:0] main_clock;

  for (genvar k = 0; k < 3; k++) begin : g_main_slice
    clock_gate #(
      .DRIVE(8)
    ) u_gate_main (
      .clk(clk),
      .enable(load_main || reset),
      .test_enable(scan_enable),
      .gated_clk(main_clock[k])
    );
  end

  always_ff @(posedge main_clock[0]) begin
    main_data[23:0] <= head[23:0];
  end

  always_ff @(posedge main_clock[1]) begin
    main_data[47:24] <= head[47:24];
  end

  always_ff @(posedge main_clock[2]) begin
    main_data[63:48] <= head[63:48];
    main_first <= block_first;
    main_desc <= block_desc;
  end

  // Small stream register
  always_ff @(posedge clk) begin
    if (reset) begin
      small_valid <= 1'b0;
    end else if (load_small) begin
      small_valid <= 1'b1;
    end else if (small_ready) begin
      small_valid <= 1'b0;
    end
  end

  // Gate the small stream register in three slices
  logic [2:0] small_clock;

  for (genvar k = 0; k < 3; k++) begin : g_small_slice
    clock_gate #(
      .DRIVE(8)
    ) u_gate_small (
      .clk(clk),
      .enable(load_small || reset),
      .test_enable(scan_enable),
      .gated_clk(small_clock[k])
    );
  end

  always_ff @(posedge small_clock[0]) begin
    small_data[23:0] <= head[23:0];
  end

  always_ff @(posedge small_clock[1]) begin
    small_data[47:24] <= head[47:24];
  end

  always_ff @(posedge small_clock[2]) begin
    small_data[63:48] <= head[63:48];
    small_first <= block_first;
    small_desc <= block_desc;
  end

  // Order queue
  logic [15:0] order_entries;
  logic [3:0] order_head;
  logic [3:0] order_tail;
  logic [4:0] order_count;

  assign order_full = order_count[4];
  assign order_valid = order_count != 5'd0;
  assign order_path = order_entries[order_head];

  always_ff @(posedge clk) begin
    if (accept_header) begin
      order_entries[order_tail] <= head_shape == SHAPE_4X4;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_head <= 4'd0;
      order_tail <= 4'd0;
      order_count <= 5'd0;
    end else begin
      if (accept_header) begin
        order_tail <= order_tail + 4'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 4'd1;
      end
      order_count <= order_count + {4'd0, accept_header} - {4'd0, order_pop};
    end
  end

  // Idle status
  always_ff @(posedge clk) begin
    status_idle <= core_rst_n && !reset
                   && !push
                   && (skid_count == 2'd0)
                   && (order_count == 5'd0)
                   && output_empty;
  end

endmodule
