// ============================================================================
// srt_model_eval_tb.sv : model evaluation against the reference model
// ============================================================================

`timescale 1ns / 1ps

module srt_model_eval_tb #(
  parameter int ENGINES = 1
);

  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY     = 4;
  localparam int SPACING     = 8 / ENGINES;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         load = 1'b0;
  logic [161:0] model = '0;
  logic [2:0]   carrier_id = '0;
  logic         in_valid = 1'b0;
  logic [7:0]   in_bin = '0;
  logic         out_valid;
  logic [62:0]  out_pred;

  logic [239:0] vectors [MAX_VECTORS];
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

  srt_model_eval #(
    .ENGINES (ENGINES)
  ) u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (load),
    .model      (model),
    .carrier_id (carrier_id),
    .in_valid   (in_valid),
    .in_bin     (in_bin),
    .out_valid  (out_valid),
    .out_pred   (out_pred)
  );

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      logic [239:0] v;
      v = vectors[seen];
      if (out_pred === v[236:174] && cycle == issue_cycle[seen] + LATENCY) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL vector %0d bin %0d: got %h at %0d, expected %h at %0d", seen,
                   v[11:4], out_pred, cycle, v[236:174], issue_cycle[seen] + LATENCY);
      end
      seen++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "model.hex";
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '1;
    $readmemh(vector_path, vectors);
    count = 0;
    while (count < MAX_VECTORS && !vectors[count][239])
      count++;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // The model and carrier change only with a load, as the partition does
    for (int i = 0; i < count; i++) begin
      in_valid = 1'b1;
      load     = vectors[i][0];
      in_bin   = vectors[i][11:4];
      if (load) begin
        carrier_id = vectors[i][3:1];
        model      = vectors[i][173:12];
      end
      issue_cycle[i] = cycle;
      @(negedge clk);
      in_valid = 1'b0;
      load     = 1'b0;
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
