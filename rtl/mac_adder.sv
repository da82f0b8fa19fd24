// Accumulator adder

module mac_adder #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] total
);

  // Han-Carlson prefix tree: Kogge-Stone over the odd bits, then one more
  // level for the even bits. The middle level and the carries are kept as
  // nets of their own. Logic synthesis would otherwise fold the tree into
  // a carry chain that no longer fits the one-cycle accumulator loop.
  localparam int LEVELS = $clog2(WIDTH);
  localparam int MIDDLE = (LEVELS + 1) / 2;

  logic [WIDTH-1:0] level_generate [LEVELS+2];
  logic [WIDTH-1:0] level_propagate [LEVELS+2];

  // Lowest bit that each odd node covers after a level
  function automatic int span_low(input int level, input int index);
    span_low = index;
    for (int l = 1; l <= level; l++) begin
      if (index % 2 == 1 && span_low > 0)
        span_low = l == 1 ? index - 1 : (span_low > (1 << (l - 1)) ? span_low - (1 << (l - 1)) : 0);
    end
  endfunction

  // Generate and propagate of each bit
  assign level_generate[0] = augend & addend;
  assign level_propagate[0] = augend ^ addend;

  // Odd bits, one span doubling a level, and the even bits last
  for (genvar level = 1; level <= LEVELS + 1; level++) begin : g_level
    localparam bit KEEP = level == MIDDLE || level > LEVELS;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int PARTNER = level > LEVELS ? i - 1 : (level == 1 ? i - 1 : i - (1 << (level - 1)));
      localparam bit MERGE = level > LEVELS ? (i % 2 == 0 && i > 0) : (i % 2 == 1 && span_low(level - 1, i) > 0);
      localparam bit SPANNING = level <= LEVELS && span_low(level, i) > 0;

      if (MERGE) begin : g_merge
        logic node_generate;
        logic node_propagate;

        assign node_generate = level_generate[level-1][i] | (level_propagate[level-1][i] & level_generate[level-1][PARTNER]);
        assign node_propagate = level_propagate[level-1][i] & level_propagate[level-1][PARTNER];

        if (KEEP && SPANNING) begin : g_kept_span
          (* keep *) logic kept_generate;
          (* keep *) logic kept_propagate;
          assign kept_generate = node_generate;
          assign kept_propagate = node_propagate;
          assign level_generate[level][i] = kept_generate;
          assign level_propagate[level][i] = kept_propagate;
        end else if (KEEP) begin : g_kept
          (* keep *) logic kept_generate;
          assign kept_generate = node_generate;
          assign level_generate[level][i] = kept_generate;
          assign level_propagate[level][i] = node_propagate;
        end else begin : g_free
          assign level_generate[level][i] = node_generate;
          assign level_propagate[level][i] = node_propagate;
        end
      end else begin : g_pass
        assign level_generate[level][i] = level_generate[level-1][i];
        assign level_propagate[level][i] = level_propagate[level-1][i];
      end
    end
  end

  // Sum bits from the carries
  assign total[0] = level_propagate[0][0];
  for (genvar i = 1; i < WIDTH; i++) begin : g_sum
    assign total[i] = level_propagate[0][i] ^ level_generate[LEVELS+1][i-1];
  end

endmodule
