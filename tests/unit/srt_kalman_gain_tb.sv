// ============================================================================
// srt_kalman_gain_tb.sv : Kalman gain unit against the reference model
// ============================================================================

`timescale 1ns / 1ps

module srt_kalman_gain_tb;

  localparam int MAX_VECTORS = 32768;
  localparam int LATENCY_X   = srt_pkg::KALMAN_LATENCY_X;
  localparam int LATENCY_K   = srt_pkg::KALMAN_LATENCY_K;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [7:0]   in_tag = '0;
  logic [62:0]  in_state_x = '0;
  logic [125:0] in_state_l = '0;
  logic [62:0]  in_error = '0;
  logic [35:0]  in_w = '0;
  logic [62:0]  in_pred = '0;
  logic [62:0]  ref_step = '0;
  logic [19:0]  cfg_q = '0;
  logic [19:0]  cfg_r = '0;
  logic         x_valid;
  logic [7:0]   x_tag;
  logic [62:0]  x_new;
  logic         k_valid;
  logic [7:0]   k_tag;
  logic [197:0] k_gain;
  logic [3:0]   k_exponent;
  logic [125:0] k_state_l;
  logic [35:0]  k_w;
  logic [19:0]  k_q;
  logic [19:0]  k_r;
  logic [62:0]  k_x;

  // Record fields, see gen_gain_vectors.py
  logic [727:0] vectors [MAX_VECTORS];
  int           issue_cycle [MAX_VECTORS];
  string        vector_path;
  int           count;
  int           cycle = 0;
  int           x_seen = 0;
  int           k_seen = 0;
  int           passed = 0;
  int           failed = 0;

  always #0.625 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  srt_kalman_gain u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_state_x (in_state_x),
    .in_state_l (in_state_l),
    .in_error   (in_error),
    .in_w       (in_w),
    .in_pred    (in_pred),
    .ref_step   (ref_step),
    .cfg_q      (cfg_q),
    .cfg_r      (cfg_r),
    .x_valid    (x_valid),
    .x_tag      (x_tag),
    .x_new      (x_new),
    .k_valid    (k_valid),
    .k_tag      (k_tag),
    .k_gain     (k_gain),
    .k_exponent (k_exponent),
    .k_state_l  (k_state_l),
    .k_w        (k_w),
    .k_q        (k_q),
    .k_r        (k_r),
    .k_x        (k_x)
  );

  // --------------------------------------------------------------------------
  // Checkers
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (rst_n && x_valid) begin
      logic [727:0] v;
      v = vectors[x_seen];
      if (x_seen < count && x_new === v[524:462] && x_tag === v[7:0]
          && cycle == issue_cycle[x_seen] + LATENCY_X) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL x vector %0d: got %h tag %h at %0d, expected %h tag %h at %0d",
                   x_seen, x_new, x_tag, cycle, v[524:462], v[7:0],
                   issue_cycle[x_seen] + LATENCY_X);
      end
      x_seen++;
    end
    if (rst_n && k_valid) begin
      logic [727:0] v;
      v = vectors[k_seen];
      if (k_seen < count && k_gain === v[722:525] && k_exponent === v[726:723]
          && k_x === v[524:462] && k_tag === v[7:0]
          && k_state_l === v[196:71] && k_w === v[295:260] && k_q === v[441:422]
          && k_r === v[461:442] && cycle == issue_cycle[k_seen] + LATENCY_K) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL k vector %0d: got %h ke %0d x %h at %0d, expected %h ke %0d x %h at %0d",
                   k_seen, k_gain, k_exponent, k_x, cycle, v[722:525], v[726:723], v[524:462],
                   issue_cycle[k_seen] + LATENCY_K);
      end
      k_seen++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic drive_noise();
    in_tag     = 8'($urandom);
    in_state_x = {$urandom, $urandom};
    in_state_l = {$urandom, $urandom, $urandom, $urandom};
    in_error   = {$urandom, $urandom};
    in_w       = {$urandom, $urandom};
    in_pred    = {$urandom, $urandom};
    ref_step   = {$urandom, $urandom};
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "gain.hex";
    // Records leave the top bit clear, so an all-ones word marks the end
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '1;
    $readmemh(vector_path, vectors);
    count = 0;
    while (count < MAX_VECTORS && !vectors[count][727])
      count++;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Mostly back to back at the 8-cycle limit, sometimes with a gap, and
    // other words on the inputs between bins. The settings change only
    // with a bin, as the registers that feed them do.
    for (int i = 0; i < count; i++) begin
      logic [727:0] v;
      v          = vectors[i];
      in_valid   = 1'b1;
      in_tag     = v[7:0];
      in_state_x = v[70:8];
      in_state_l = v[196:71];
      in_error   = v[259:197];
      in_w       = v[295:260];
      in_pred    = v[358:296];
      ref_step   = v[421:359];
      cfg_q      = v[441:422];
      cfg_r      = v[461:442];
      issue_cycle[i] = cycle;
      @(negedge clk);
      in_valid = 1'b0;
      drive_noise();
      repeat (($urandom % 4 == 0) ? 7 + $urandom % 12 : 7) @(negedge clk);
    end

    repeat (LATENCY_K + 4) @(negedge clk);
    if (x_seen != count || k_seen != count) begin
      failed++;
      $display("FAIL %0d vectors sent, %0d x and %0d k results seen", count, x_seen, k_seen);
    end
    $display("%0d vectors, %0d passed, %0d failed", count, passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
