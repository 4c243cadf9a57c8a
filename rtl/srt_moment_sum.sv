// ============================================================================
// srt_moment_sum.sv : row slices and central moment sum
// ============================================================================

module srt_moment_sum (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic [3:0]    row_rst_n,
  input  logic [7:0]    carrier_mask,

  input  logic [7:0]    mom_valid,
  input  logic [7:0]    mom_complete,
  input  logic [1727:0] mom_data,
  input  logic [1727:0] fill,
  input  logic [242:0]  fill_total,
  input  logic [47:0]   sts_event,
  input  logic [7:0]    sts_init_busy,

  output logic [242:0]  half_outer,
  output logic [242:0]  half_inner,
  output logic [7:0]    report_eligible,
  output logic          report_any,
  output logic          report_any_next,
  output logic [47:0]   event_center,
  output logic          init_busy
);

  localparam int MOMENTS = 9;

  logic               report_valid    [8];
  logic               report_complete [8];
  logic signed [23:0] report          [8][MOMENTS];
  logic [5:0]         event_row       [8];
  logic               init_busy_row   [8];

  logic               eligible        [8];
  logic signed [24:0] pair_sum        [4][MOMENTS];
  logic [1:0]         pair_eligible   [4];
  logic signed [24:0] repeat_sum      [2][MOMENTS];
  logic signed [25:0] inner_sum       [MOMENTS];
  logic [1:0]         repeat_eligible [4];

  // ==========================================================================
  // Row slices
  // ==========================================================================

  // Row r holds carrier r (west) and carrier r + 4 (east)
  for (genvar c = 0; c < 8; c++) begin : g_input

    // Input registers
    always_ff @(posedge clk) begin
      if (!row_rst_n[c % 4]) begin
        report_valid[c]  <= 1'b0;
        event_row[c]     <= '0;
        init_busy_row[c] <= 1'b0;
      end else begin
        report_valid[c]  <= mom_valid[c];
        event_row[c]     <= sts_event[c*6 +: 6];
        init_busy_row[c] <= sts_init_busy[c];
      end
    end

    always_ff @(posedge clk) begin
      report_complete[c] <= mom_complete[c];
    end

    for (genvar m = 0; m < MOMENTS; m++) begin : g_moment
      always_ff @(posedge clk) begin
        report[c][m] <= mom_data[c*216 + m*24 +: 24];
      end
    end

    assign eligible[c] = report_valid[c] && report_complete[c] && carrier_mask[c];

  end

  for (genvar r = 0; r < 4; r++) begin : g_row

    // Pair sum, each carrier by its report or its fill-in
    for (genvar m = 0; m < MOMENTS; m++) begin : g_pair
      logic signed [23:0] contribution_west;
      logic signed [23:0] contribution_east;

      assign contribution_west = eligible[r] ? report[r][m] : fill[r*216 + m*24 +: 24];
      assign contribution_east = eligible[r+4] ? report[r+4][m] : fill[(r+4)*216 + m*24 +: 24];

      always_ff @(posedge clk) begin
        pair_sum[r][m] <= 25'(contribution_west) + 25'(contribution_east);
      end
    end

    always_ff @(posedge clk) begin
      if (!row_rst_n[r])
        pair_eligible[r] <= '0;
      else
        pair_eligible[r] <= {eligible[r+4], eligible[r]};
    end

    always_ff @(posedge clk) begin
      if (!row_rst_n[r])
        repeat_eligible[r] <= '0;
      else
        repeat_eligible[r] <= pair_eligible[r];
    end

  end

  // ==========================================================================
  // Central sum
  // ==========================================================================

  // Repeaters from rows 0 and 3. Rows 1 and 2 sit next to the center and
  // are added in the same cycle.
  for (genvar m = 0; m < MOMENTS; m++) begin : g_repeat
    always_ff @(posedge clk) begin
      repeat_sum[0][m] <= pair_sum[0][m];
      repeat_sum[1][m] <= pair_sum[3][m];
      inner_sum[m]     <= 26'(pair_sum[1][m]) + 26'(pair_sum[2][m]);
    end
  end

  // Every cycle carries a complete sum, fill-in standing in for carriers
  // without an eligible report. The fill-in total is taken off here, so the
  // round sum opens with the total and adds only the reports in the later
  // cycles of the window. Sums wrap at 27 bits, which the final sum fits.
  for (genvar m = 0; m < MOMENTS; m++) begin : g_half
    always_ff @(posedge clk) begin
      half_outer[m*27 +: 27] <= 27'(repeat_sum[0][m]) + 27'(repeat_sum[1][m]);
      half_inner[m*27 +: 27] <= 27'(inner_sum[m]) - $signed(fill_total[m*27 +: 27]);
    end
  end

  // report_any saves the round logic an 8-input OR ahead of a select that
  // fans out to every bit of the round sum
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      report_eligible <= '0;
      report_any      <= 1'b0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        report_eligible[r]   <= repeat_eligible[r][0];
        report_eligible[r+4] <= repeat_eligible[r][1];
      end
      report_any <= report_any_next;
    end
  end

  // The value report_any takes at the next edge, for the fit's round window
  assign report_any_next = core_rst_n
                        && (repeat_eligible[0] != 2'd0 || repeat_eligible[1] != 2'd0
                         || repeat_eligible[2] != 2'd0 || repeat_eligible[3] != 2'd0);

  // ==========================================================================
  // Status return
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_center <= '0;
      init_busy    <= 1'b0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        event_center[c*6 +: 6] <= event_row[c];
      end
      init_busy <= init_busy_row[0] || init_busy_row[1] || init_busy_row[2] || init_busy_row[3]
                || init_busy_row[4] || init_busy_row[5] || init_busy_row[6] || init_busy_row[7];
    end
  end

endmodule
