// Counter tree: adds ROWS rows to OUT_ROWS rows of the same sum, modulo 2^WIDTH
module pimc_rls_compress #(
  parameter int ROWS = 3,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] result
);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int level;
    count = ROWS;
    level = 0;
    for (int step = 0; step < 32; step++) begin
      if (count > OUT_ROWS) begin
        count = count - count / 3;
        level++;
      end
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;

  assign tree[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT_IN = rows_at(level);
    localparam int GROUPS = COUNT_IN / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = tree[level][3 * group];
      assign y = tree[level][3 * group + 1];
      assign z = tree[level][3 * group + 2];
      assign tree[level + 1][2 * group] = x ^ y ^ z;
      assign tree[level + 1][2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar index = 3 * GROUPS; index < COUNT_IN; index++) begin : g_pass
      assign tree[level + 1][index - GROUPS] = tree[level][index];
    end

    for (genvar index = COUNT_IN - GROUPS; index < ROWS; index++) begin : g_unused
      assign tree[level + 1][index] = '0;
    end
  end

  for (genvar index = 0; index < OUT_ROWS; index++) begin : g_result
    assign result[index] = index < rows_at(LEVELS) ? tree[LEVELS][index] : '0;
  end

endmodule
