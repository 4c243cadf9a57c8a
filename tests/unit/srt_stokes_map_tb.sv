// ============================================================================
// srt_stokes_map_tb.sv : Stokes mapping against the reference model
// ============================================================================

`timescale 1ns / 1ps

module srt_stokes_map_tb #(
  parameter int ENGINES = 1
);

  localparam int MAX_VECTORS = 8192;
  localparam int LATENCY     = 4;
  localparam int SPACING     = 8 / ENGINES;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [79:0]  in_meas = '0;
  logic [19:0]  rs = '0;
  logic         out_valid;
  logic [62:0]  out_error;
  logic [35:0]  out_w;

  logic [199:0] vectors [MAX_VECTORS];
  int           issue_cycle [MAX_VECTORS];
  string        vector_path;
  int           count;
  int           cycle = 0;
  int           seen = 0;
  int           passed = 0;
  int           failed = 0;

  always #0.625 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  srt_stokes_map #(
    .ENGINES (ENGINES)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_meas   (in_meas),
    .rs        (rs),
    .out_valid (out_valid),
    .out_error (out_error),
    .out_w     (out_w)
  );

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      logic [199:0] v;
      v = vectors[seen];
      if (out_error === v[162:100] && out_w === v[198:163]
          && cycle == issue_cycle[seen] + LATENCY) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL vector %0d: got %h %h at %0d, expected %h %h at %0d", seen,
                   out_error, out_w, cycle, v[162:100], v[198:163],
                   issue_cycle[seen] + LATENCY);
      end
      seen++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "stokes.hex";
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '1;
    $readmemh(vector_path, vectors);
    count = 0;
    while (count < MAX_VECTORS && !vectors[count][199])
      count++;
    if (count == 0)
      $fatal(1, "FAIL no vectors read from %s", vector_path);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // At the closest spacing, with an occasional gap
    for (int i = 0; i < count; i++) begin
      in_valid       = 1'b1;
      in_meas        = vectors[i][79:0];
      rs             = vectors[i][99:80];
      issue_cycle[i] = cycle;
      @(negedge clk);
      in_valid = 1'b0;
      in_meas  = 'x;
      repeat (SPACING - 1 + (($urandom % 8 == 0) ? $urandom % 4 : 0)) @(negedge clk);
    end

    repeat (LATENCY + 4) @(negedge clk);
    if (seen != count) begin
      failed++;
      $display("FAIL %0d vectors sent, %0d results seen", count, seen);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
