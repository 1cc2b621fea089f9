// Carry-save tree that reduces equal-width rows to a sum and a carry word.
module vse_warp_csa #(
  parameter int ROWS  = 3,                  // at least 2
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // LEVEL PLAN
  // Every level turns each group of three rows into two and passes the rest on.
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign tree[0][row] = rows[row];
  end

  // 3:2 LEVELS
  // Carries that leave the top bit are dropped, so the result is exact modulo 2^WIDTH.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS  = rows_at(level);
    localparam int GROUPS   = IN_ROWS / 3;
    localparam int OUT_ROWS = IN_ROWS - GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first = tree[level][3*group];
      assign second = tree[level][3*group+1];
      assign third = tree[level][3*group+2];
      assign majority = (first & second) | (third & (first ^ second));
      assign tree[level+1][2*group] = first ^ second ^ third;
      assign tree[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign tree[level+1][row-GROUPS] = tree[level][row];
    end

    for (genvar row = OUT_ROWS; row < ROWS; row++) begin : g_unused
      assign tree[level+1][row] = '0;
    end
  end

  // RESULT
  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
