// ============================================================================
// srt_kalman_cov_tb.sv : covariance unit against the reference model
// ============================================================================

`timescale 1ns / 1ps

module srt_kalman_cov_tb;

  localparam int MAX_VECTORS = 32768;
  localparam int BITS        = 604;
  localparam int LATENCY     = srt_pkg::KALMAN_LATENCY_COV;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [7:0]   in_tag = '0;
  logic [197:0] in_gain = '0;
  logic [3:0]   in_exponent = '0;
  logic [125:0] in_state_l = '0;
  logic [35:0]  in_w = '0;
  logic [19:0]  in_q = '0;
  logic [19:0]  in_r = '0;
  logic [62:0]  in_x = '0;
  logic         p_valid;
  logic [7:0]   p_tag;
  logic [62:0]  p_x;
  logic [125:0] p_new;

  // One pivot of the factor on its own, fed every pivot and numerator width
  logic             root_valid = 1'b0;
  logic [71:0]      root_pivot = '0;
  logic [1:0][71:0] root_numerator = '0;
  logic [2:0][39:0] root_quotient;
  logic [17:1]      root_step_q;
  logic [17:0]      root_step;

  logic [BITS-1:0] vectors [MAX_VECTORS];
  int              issue_cycle [MAX_VECTORS];
  string           vector_path;
  bit              root_mode;
  int              count;
  int              cycle = 0;
  int              seen = 0;
  int              passed = 0;
  int              failed = 0;
  int              gap;
  int              residue_count [8] = '{default: 0};

  always #0.625 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  srt_kalman_cov u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_tag      (in_tag),
    .in_gain     (in_gain),
    .in_exponent (in_exponent),
    .in_state_l  (in_state_l),
    .in_w        (in_w),
    .in_q        (in_q),
    .in_r        (in_r),
    .in_x        (in_x),
    .p_valid     (p_valid),
    .p_tag       (p_tag),
    .p_x         (p_x),
    .p_new       (p_new)
  );

  assign root_step = {root_step_q, root_valid};

  always @(posedge clk)
    root_step_q <= rst_n ? root_step[16:0] : '0;

  logic [29:0] md;
  logic [5:0]  half_length;
  logic        positive;
  logic [28:0] seed;
  logic [29:0] seed_square;
  logic        newton_load;
  logic        newton_negate;
  logic [63:0] newton_offset;
  logic [32:0] newton_a;
  logic [30:0] newton_b;
  logic [63:0] newton_total;
  logic        divide_load;
  logic        divide_negate;
  logic [71:0] divide_offset;
  logic [40:0] divide_a;
  logic [34:0] divide_b;
  logic [71:0] divide_total;
  logic [71:0] divide_total_q;

  srt_kalman_cov_root #(
    .DIVIDES  (3),
    .SQUARES  (0),
    .DIAGONAL (13)
  ) u_root (
    .clk            (clk),
    .step           (root_step),
    .pivot          (root_pivot),
    .numerator      (root_numerator),
    .square_offset  ('0),
    .quotient       (root_quotient),
    .square         (),
    .md_in          (md),
    .half_length_in (half_length),
    .positive_in    (positive),
    .seed           (seed),
    .seed_square    (seed_square),
    .newton_load    (newton_load),
    .newton_negate  (newton_negate),
    .newton_offset  (newton_offset),
    .newton_a       (newton_a),
    .newton_b       (newton_b),
    .newton_total   (newton_total),
    .divide_load    (divide_load),
    .divide_negate  (divide_negate),
    .divide_offset  (divide_offset),
    .divide_a       (divide_a),
    .divide_b       (divide_b),
    .divide_total   (divide_total),
    .divide_total_q (divide_total_q)
  );

  srt_kalman_cov_norm u_norm (
    .clk         (clk),
    .pivot       (root_pivot),
    .md          (md),
    .half_length (half_length),
    .positive    (positive),
    .seed        (seed),
    .seed_square (seed_square)
  );

  srt_kalman_cov_mac #(
    .A_WIDTH (33),
    .B_WIDTH (31),
    .WIDTH   (64)
  ) u_newton (
    .clk           (clk),
    .load          (newton_load),
    .negate        (newton_negate),
    .offset        (newton_offset),
    .second_offset ('0),
    .a             (newton_a),
    .b             (newton_b),
    .sum_row       (),
    .carry_row     (),
    .total         (newton_total),
    .total_q       ()
  );

  srt_kalman_cov_mac #(
    .A_WIDTH (41),
    .B_WIDTH (35),
    .WIDTH   (72)
  ) u_divide (
    .clk           (clk),
    .load          (divide_load),
    .negate        (divide_negate),
    .offset        (divide_offset),
    .second_offset ('0),
    .a             (divide_a),
    .b             (divide_b),
    .sum_row       (),
    .carry_row     (),
    .total         (divide_total),
    .total_q       (divide_total_q)
  );

  // --------------------------------------------------------------------------
  // Checkers
  // --------------------------------------------------------------------------

  // Root records: pivot, two numerators, then the three quotients
  always @(negedge clk) begin
    if (rst_n && root_mode && root_step[16]) begin
      logic [BITS-1:0] v;
      v = vectors[seen];
      if (root_quotient === v[335:216]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL root vector %0d: got %h, expected %h", seen, root_quotient, v[335:216]);
      end
      seen++;
    end
  end

  always @(negedge clk) begin
    if (rst_n && p_valid) begin
      logic [BITS-1:0] v;
      v = vectors[seen];
      if (p_new === v[596:471] && p_x === v[462:400] && p_tag === v[470:463]
          && cycle == issue_cycle[seen] + LATENCY) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL vector %0d: got %h x %h tag %h at %0d, expected %h x %h tag %h at %0d",
                   seen, p_new, p_x, p_tag, cycle, v[596:471], v[462:400], v[470:463],
                   issue_cycle[seen] + LATENCY);
      end
      seen++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "cov.hex";
    // Records leave the top bit clear, so an all-ones word marks the end
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '1;
    $readmemh(vector_path, vectors);
    count = 0;
    while (count < MAX_VECTORS && !vectors[count][BITS-1])
      count++;

    root_mode = $test$plusargs("root");

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Root inputs are held until the next record, as the pivot and
    // numerator registers of the unit hold them. The normalizer takes the
    // pivot a cycle before step 0.
    if (root_mode) begin
      for (int i = 0; i < count; i++) begin
        logic [BITS-1:0] v;
        v                 = vectors[i];
        root_pivot        = v[71:0];
        root_numerator[0] = v[143:72];
        root_numerator[1] = v[215:144];
        @(negedge clk);
        root_valid = 1'b1;
        @(negedge clk);
        root_valid = 1'b0;
        repeat (6) @(negedge clk);
      end
      repeat (20) @(negedge clk);
      if (seen != count) begin
        failed++;
        $display("FAIL %0d vectors sent, %0d results seen", count, seen);
      end
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0)
        $fatal(1);
      $finish;
    end

    // Mostly back to back at the 8-cycle limit, sometimes 9 to 15 apart and
    // now and then after a gap that drains the unit. The unit waits for its
    // 8-cycle phase, so every arrival residue must occur.
    for (int i = 0; i < count; i++) begin
      logic [BITS-1:0] v;
      v           = vectors[i];
      in_valid    = 1'b1;
      in_gain     = v[197:0];
      in_exponent = v[600:597];
      in_state_l  = v[323:198];
      in_w        = v[359:324];
      in_q        = v[379:360];
      in_r        = v[399:380];
      in_x        = v[462:400];
      in_tag      = v[470:463];
      issue_cycle[i] = cycle;
      @(negedge clk);
      in_valid    = 1'b0;
      in_gain     = 'x;
      in_exponent = 'x;
      in_state_l  = 'x;
      in_w        = 'x;
      in_q        = 'x;
      in_r        = 'x;
      in_x        = 'x;
      in_tag      = 'x;
      residue_count[cycle % 8]++;
      gap = $urandom % 16;
      repeat ((gap < 11) ? 7 : (gap < 15) ? 8 + $urandom % 7 : 8 + $urandom % 80) @(negedge clk);
    end

    repeat (LATENCY + 4) @(negedge clk);
    if (seen != count) begin
      failed++;
      $display("FAIL %0d vectors sent, %0d results seen", count, seen);
    end
    for (int r = 0; r < 8; r++)
      if (residue_count[r] == 0) begin
        failed++;
        $display("FAIL no bin arrived at cycle residue %0d", r);
      end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
