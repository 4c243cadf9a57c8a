// ============================================================================
// srt_model_fit.sv : fit round, late window and model fit
// ============================================================================

module srt_model_fit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [242:0] half_outer,
  input  logic [242:0] half_inner,
  input  logic [7:0]   report_eligible,
  input  logic         report_any,
  input  logic         report_any_next,
  input  logic [242:0] fill_total,
  output logic         model_update,
  output logic [161:0] model,
  output logic [15:0]  fit_count,
  output logic [15:0]  fit_last,
  output logic [7:0]   late_report
);

  localparam int LATE_CYCLES = 1024 / srt_pkg::ENGINES;

  // ==========================================================================
  // Round window
  // ==========================================================================

  logic        round_open;
  logic [8:0]  round_select;
  logic        round_join;
  logic [1:0]  window_left;
  logic        late_window;
  logic [10:0] late_count;
  logic [7:0]  joined;
  logic        sum_ready;
  logic        late_next;
  logic        open_next;

  // round_open equals window_left == 0 && !late_window && report_any, but
  // is registered from the next state of those three terms, because it
  // selects every bit of the round sum. Taken as the AND of the terms it
  // missed setup by 245 ps at SS (run 113).
  assign late_next  = window_left == 2'd1
                   || (late_window && !(!model_update && late_count == 11'd1));
  assign open_next  = !round_open && window_left <= 2'd1 && !late_next && report_any_next;
  assign round_join = round_open || window_left != 2'd0;

  // The late window covers the fit itself as well as the cycles after the
  // broadcast, so a report that misses the window never opens a second round.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_open   <= 1'b0;
      round_select <= '0;
      window_left  <= '0;
      late_window  <= 1'b0;
      late_count   <= '0;
      sum_ready    <= 1'b0;
      late_report  <= '0;
    end else begin
      round_open   <= open_next;
      round_select <= {9{open_next}};
      sum_ready    <= window_left == 2'd1;
      late_report  <= late_window ? report_eligible : 8'd0;

      if (round_open)
        window_left  <= 2'd2;
      else if (window_left != 2'd0)
        window_left <= window_left - 2'd1;

      if (model_update)
        late_count <= 11'(LATE_CYCLES - 1);
      else if (late_count != '0)
        late_count <= late_count - 11'd1;

      if (window_left == 2'd1)
        late_window <= 1'b1;
      else if (!model_update && late_count == 11'd1)
        late_window <= 1'b0;
    end
  end

  // Round sum, starting from the fill-in of every carrier
  logic signed [26:0] round_sum [9];

  always_ff @(posedge clk) begin
    if (round_open)
      joined <= report_eligible;
    else if (round_join)
      joined <= joined | report_eligible;
  end

  // Each round sum has its own copy of round_open as select. The fill-in and
  // the running sum each have their own adder and the select stands only in
  // front of the register, because a select at the operand leaves the
  // adder too little of the cycle at SS.
  //
  // Each sum reduces its three operands to two in carry-save form and
  // selects its upper 13 bits by the carry out of the lower 14.
  for (genvar m = 0; m < 9; m++) begin : g_round
    logic [1:0][26:0] base;
    logic [1:0][26:0] total;

    assign base[0] = fill_total[m*27 +: 27];
    assign base[1] = round_sum[m];

    for (genvar s = 0; s < 2; s++) begin : g_source
      logic [26:0] outer;
      logic [26:0] inner;
      logic [26:0] save_sum;
      logic [26:0] save_carry;
      logic [14:0] low;
      (* keep *) logic [12:0] high_plain;
      (* keep *) logic [12:0] high_carry;

      assign outer      = half_outer[m*27 +: 27];
      assign inner      = half_inner[m*27 +: 27];
      assign save_sum   = base[s] ^ outer ^ inner;
      assign save_carry = ((base[s] & outer) | (base[s] & inner) | (outer & inner)) << 1;

      assign low        = {1'b0, save_sum[13:0]} + {1'b0, save_carry[13:0]};
      assign high_plain = save_sum[26:14] + save_carry[26:14];
      assign high_carry = save_sum[26:14] + save_carry[26:14] + 13'd1;
      assign total[s]   = {low[14] ? high_carry : high_plain, low[13:0]};
    end

    always_ff @(posedge clk) begin
      if (round_join)
        round_sum[m] <= round_select[m] ? total[0] : total[1];
    end
  end

  // ==========================================================================
  // Fit
  // ==========================================================================

  function automatic logic signed [17:0] sat18(logic signed [43:0] value);
    if (value > 44'sd131071)
      return 18'sd131071;
    if (value < -44'sd131072)
      return -18'sd131072;
    return 18'(value);
  endfunction

  // Stage 1, a1 and a2. 12288 = 3 x 2^12 and 46080 = 45 x 2^10, so the
  // products shrink to 3 sum1 >>> 8 and 45 sum2 >>> 10.
  logic               fit1_valid;
  logic [7:0]         fit1_joined;
  logic signed [18:0] a0 [3];
  logic signed [21:0] a1 [3];
  logic signed [23:0] a2 [3];

  always_ff @(posedge clk) begin
    if (!rst_n)
      fit1_valid <= 1'b0;
    else
      fit1_valid <= sum_ready;
  end

  always_ff @(posedge clk) begin
    fit1_joined <= joined;
  end

  for (genvar k = 0; k < 3; k++) begin : g_fit1
    logic signed [29:0] sum1;
    logic signed [33:0] sum2;
    logic signed [29:0] scaled1;
    logic signed [33:0] scaled2;

    assign sum1    = 30'(round_sum[3 + k]);
    assign sum2    = 34'(round_sum[6 + k]);
    assign scaled1 = (sum1 <<< 1) + sum1;
    assign scaled2 = (sum2 <<< 5) + (sum2 <<< 3) + (sum2 <<< 2) + sum2;

    always_ff @(posedge clk) begin
      a0[k] <= 19'(round_sum[k] >>> 8);
      a1[k] <= 22'(scaled1 >>> 8);
      a2[k] <= 24'(scaled2 >>> 10);
    end
  end

  // Stage 2, y = 341 a2 and the saturated r1 and r2
  logic               fit2_valid;
  logic [7:0]         fit2_joined;
  logic signed [18:0] a0_held [3];
  logic signed [33:0] a2_341 [3];
  logic signed [17:0] r1 [3];
  logic signed [17:0] r2 [3];

  always_ff @(posedge clk) begin
    if (!rst_n)
      fit2_valid <= 1'b0;
    else
      fit2_valid <= fit1_valid;
  end

  always_ff @(posedge clk) begin
    fit2_joined <= fit1_joined;
  end

  for (genvar k = 0; k < 3; k++) begin : g_fit2
    logic signed [33:0] a2_wide;

    assign a2_wide = 34'(a2[k]);

    always_ff @(posedge clk) begin
      a0_held[k] <= a0[k];
      a2_341[k]  <= (a2_wide <<< 8) + (a2_wide <<< 6) + (a2_wide <<< 4) + (a2_wide <<< 2) + a2_wide;
      r1[k]      <= sat18(44'(a1[k]));
      r2[k]      <= sat18(44'(a2[k]));
    end
  end

  // Stage 3, r0 with 349525 a2 = y + 1024 y. Adding 2^20 - 1 before the
  // shift floors the product as the subtraction requires.
  logic signed [43:0] r0_sum [3];

  for (genvar k = 0; k < 3; k++) begin : g_fit3
    assign r0_sum[k] = (44'(a0_held[k]) <<< 20) + 44'sd1048575 - 44'(a2_341[k]) - (44'(a2_341[k]) <<< 10);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_update <= 1'b0;
      model        <= '0;
      fit_count    <= '0;
      fit_last     <= '0;
    end else begin
      model_update <= fit2_valid;
      if (fit2_valid) begin
        for (int k = 0; k < 3; k++) begin
          model[18*k +: 18]       <= sat18(r0_sum[k] >>> 20);
          model[18*(3 + k) +: 18] <= r1[k];
          model[18*(6 + k) +: 18] <= r2[k];
        end
        fit_count <= fit_count + 16'd1;
        fit_last  <= {~fit2_joined, fit2_joined};
      end
    end
  end

endmodule
