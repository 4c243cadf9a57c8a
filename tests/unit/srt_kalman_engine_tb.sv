// ============================================================================
// srt_kalman_engine_tb.sv : Kalman engine against the reference model
// ============================================================================

`timescale 1ns / 1ps

module srt_kalman_engine_tb;

  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY_X   = 19;
  localparam int LATENCY_P   = 28;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [7:0]   in_tag = '0;
  logic [62:0]  in_state_x = '0;
  logic [125:0] in_state_p = '0;
  logic [62:0]  in_error = '0;
  logic [125:0] in_noise = '0;
  logic [62:0]  in_pred = '0;
  logic [62:0]  ref_step = '0;
  logic [19:0]  cfg_q = '0;
  logic [19:0]  cfg_r = '0;
  logic         x_valid;
  logic [7:0]   x_tag;
  logic [62:0]  x_new;
  logic         p_valid;
  logic [7:0]   p_tag;
  logic [62:0]  p_x;
  logic [125:0] p_new;

  logic [743:0] vectors [MAX_VECTORS];
  int           issue_cycle [MAX_VECTORS];
  string        vector_path;
  int           count;
  int           cycle = 0;
  int           x_seen = 0;
  int           p_seen = 0;
  int           passed = 0;
  int           failed = 0;

  always #0.625 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  srt_kalman_engine u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_state_x (in_state_x),
    .in_state_p (in_state_p),
    .in_error   (in_error),
    .in_noise   (in_noise),
    .in_pred    (in_pred),
    .ref_step   (ref_step),
    .cfg_q      (cfg_q),
    .cfg_r      (cfg_r),
    .x_valid    (x_valid),
    .x_tag      (x_tag),
    .x_new      (x_new),
    .p_valid    (p_valid),
    .p_tag      (p_tag),
    .p_x        (p_x),
    .p_new      (p_new)
  );

  // --------------------------------------------------------------------------
  // Checkers
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (rst_n && x_valid) begin
      logic [743:0] v;
      v = vectors[x_seen];
      if (x_new === v[551:489] && x_tag === v[488:481]
          && cycle == issue_cycle[x_seen] + LATENCY_X) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL x vector %0d: got %h tag %h at %0d, expected %h tag %h at %0d",
                   x_seen, x_new, x_tag, cycle, v[551:489], v[488:481],
                   issue_cycle[x_seen] + LATENCY_X);
      end
      x_seen++;
    end
    if (rst_n && p_valid) begin
      logic [743:0] v;
      v = vectors[p_seen];
      if (p_new === v[677:552] && p_x === v[551:489] && p_tag === v[488:481]
          && cycle == issue_cycle[p_seen] + LATENCY_P) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL p vector %0d: got %h at %0d, expected %h at %0d",
                   p_seen, p_new, cycle, v[677:552], issue_cycle[p_seen] + LATENCY_P);
      end
      p_seen++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "kalman.hex";
    // Records leave the top bit clear, so an all-ones word marks the end
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '1;
    $readmemh(vector_path, vectors);
    count = 0;
    while (count < MAX_VECTORS && !vectors[count][743])
      count++;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Mostly back to back at the 8-cycle limit, sometimes with a gap
    for (int i = 0; i < count; i++) begin
      logic [743:0] v;
      v          = vectors[i];
      in_valid   = 1'b1;
      in_state_x = v[62:0];
      in_state_p = v[188:63];
      in_error   = v[251:189];
      in_noise   = v[377:252];
      in_pred    = v[440:378];
      ref_step   = v[740:678];
      cfg_q      = v[460:441];
      cfg_r      = v[480:461];
      in_tag     = v[488:481];
      issue_cycle[i] = cycle;
      @(negedge clk);
      in_valid   = 1'b0;
      in_state_x = 'x;
      in_state_p = 'x;
      in_error   = 'x;
      in_noise   = 'x;
      in_pred    = 'x;
      ref_step   = 'x;
      repeat (($urandom % 4 == 0) ? 7 + $urandom % 6 : 7) @(negedge clk);
    end

    repeat (LATENCY_P + 4) @(negedge clk);
    if (x_seen != count || p_seen != count) begin
      failed++;
      $display("FAIL %0d vectors sent, %0d x and %0d p results seen", count, x_seen, p_seen);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
