// ============================================================================
// srt_tap_gen_tb.sv : tap generation against the reference model
// ============================================================================

`timescale 1ns / 1ps

module srt_tap_gen_tb #(
  parameter int ENGINES = 1
);

  localparam int MAX_VECTORS = 8192;
  localparam int LATENCY     = 8;
  localparam int SPACING     = 8 / ENGINES;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [7:0]  in_tag = '0;
  logic [62:0] in_x = '0;
  logic        out_valid;
  logic [7:0]  out_tag;
  logic [47:0] out_tap;

  logic [119:0] vectors [MAX_VECTORS];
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

  srt_tap_gen #(
    .ENGINES (ENGINES)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .in_x      (in_x),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_tap   (out_tap)
  );

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      logic [119:0] v;
      v = vectors[seen];
      if (out_tap === v[118:71] && out_tag === v[70:63]
          && cycle == issue_cycle[seen] + LATENCY) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL vector %0d: got %h tag %h at %0d, expected %h tag %h at %0d", seen,
                   out_tap, out_tag, cycle, v[118:71], v[70:63], issue_cycle[seen] + LATENCY);
      end
      seen++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "tap.hex";
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '1;
    $readmemh(vector_path, vectors);
    count = 0;
    while (count < MAX_VECTORS && !vectors[count][119])
      count++;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int i = 0; i < count; i++) begin
      in_valid       = 1'b1;
      in_x           = vectors[i][62:0];
      in_tag         = vectors[i][70:63];
      issue_cycle[i] = cycle;
      @(negedge clk);
      in_valid = 1'b0;
      in_x     = 'x;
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
