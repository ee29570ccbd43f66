`default_nettype none

// Wallace reduction of ROWS addends to a sum row and a carry row, all modulo
// 2^WIDTH. Each level groups the rows in threes into 3:2 compressors and passes
// the remainder through, so the depth is that of a balanced tree.
module carry_save_tree #(
  parameter int WIDTH = 48,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = rows_after(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int rows_at(int count, int level);
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int base_of(int count, int level);
    int base;
    base = 0;
    for (int step = 0; step < level; step++) begin
      base = base + count;
      count = rows_after(count);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count(ROWS);
  localparam int NODES = base_of(ROWS, LEVELS) + 2;

  // rows of every level, level 0 first
  logic [NODES-1:0][WIDTH-1:0] node;

  assign node[ROWS-1:0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_BASE = base_of(ROWS, level);
    localparam int IN_COUNT = rows_at(ROWS, level);
    localparam int OUT_BASE = base_of(ROWS, level + 1);
    localparam int GROUPS = IN_COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = node[IN_BASE + 3 * group];
      assign b = node[IN_BASE + 3 * group + 1];
      assign c = node[IN_BASE + 3 * group + 2];
      assign node[OUT_BASE + 2 * group] = a ^ b ^ c;
      assign node[OUT_BASE + 2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < IN_COUNT % 3; rest++) begin : g_pass
      assign node[OUT_BASE + 2 * GROUPS + rest] = node[IN_BASE + 3 * GROUPS + rest];
    end
  end

  assign sum = node[NODES-2];
  assign carry = node[NODES-1];

endmodule

`default_nettype wire
