// ============================================================================
// srt_kalman_gain_csa.sv : carry-save reduction of rows to two
// ============================================================================

module srt_kalman_gain_csa #(
  parameter int WIDTH = 64,
  parameter int ROWS  = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum_row,
  output logic [WIDTH-1:0]           carry_row
);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2)
      level++;
    return level;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] tree [LEVELS+1][ROWS] /* verilator split_var */;

  for (genvar r = 0; r < ROWS; r++) begin : g_start
    assign tree[0][r] = rows[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x                = tree[l][3*g];
      assign y                = tree[l][3*g+1];
      assign z                = tree[l][3*g+2];
      assign tree[l+1][2*g]   = x ^ y ^ z;
      assign tree[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
      if (r < COUNT) begin : g_used
        assign tree[l+1][r-GROUPS] = tree[l][r];
      end else begin : g_unused
        assign tree[l+1][r-GROUPS] = '0;
      end
    end

    for (genvar r = ROWS - GROUPS; r < ROWS; r++) begin : g_spare
      assign tree[l+1][r] = '0;
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum_row   = rows[0];
    assign carry_row = '0;
  end else begin : g_tree
    assign sum_row   = tree[LEVELS][0];
    assign carry_row = tree[LEVELS][1];
  end

endmodule
