// ============================================================================
// srt_moment_acc_tb.sv : moment accumulation against the reference model
// ============================================================================

`timescale 1ns / 1ps

module srt_moment_acc_tb #(
  parameter int ENGINES = 1
);

  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY     = 3;
  localparam int SPACING     = 8 / ENGINES;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   carrier_id = '0;
  logic         in_valid = 1'b0;
  logic [7:0]   in_bin = '0;
  logic [62:0]  in_x = '0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic         abort = 1'b0;
  logic         mom_valid;
  logic         mom_complete;
  logic [215:0] mom_data;

  logic [295:0] vectors [MAX_VECTORS];
  string        vector_path;
  int           count;
  int           cycle = 0;
  int           expect_cycle = -1;
  int           expect_index = 0;
  logic         expect_complete = 1'b0;
  int           reports = 0;
  int           passed = 0;
  int           failed = 0;

  always #0.625 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  srt_moment_acc #(
    .ENGINES (ENGINES)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .carrier_id   (carrier_id),
    .in_valid     (in_valid),
    .in_bin       (in_bin),
    .in_x         (in_x),
    .in_first     (in_first),
    .in_last      (in_last),
    .abort        (abort),
    .mom_valid    (mom_valid),
    .mom_complete (mom_complete),
    .mom_data     (mom_data)
  );

  // Complete reports carry the sums, incomplete ones only the flag
  always @(negedge clk) begin
    if (rst_n && (mom_valid || cycle == expect_cycle)) begin
      if (mom_valid && cycle == expect_cycle && mom_complete == expect_complete
          && (!expect_complete || mom_data === vectors[expect_index][292:77])) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL report at %0d: valid %b complete %b data %h, expected at %0d complete %b data %h",
                   cycle, mom_valid, mom_complete, mom_data, expect_cycle, expect_complete,
                   vectors[expect_index][292:77]);
      end
      reports++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "moment.hex";
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '1;
    $readmemh(vector_path, vectors);
    count = 0;
    while (count < MAX_VECTORS && !vectors[count][295])
      count++;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int i = 0; i < count; i++) begin
      logic [295:0] v;
      v          = vectors[i];
      in_valid   = 1'b1;
      in_first   = v[0];
      in_last    = v[1];
      carrier_id = v[5:3];
      in_bin     = v[13:6];
      in_x       = v[76:14];
      if (v[1]) begin
        expect_cycle    = cycle + LATENCY;
        expect_index    = i;
        expect_complete = 1'b1;
      end
      @(negedge clk);
      in_valid = 1'b0;
      in_first = 1'b0;
      in_last  = 1'b0;
      in_x     = 'x;

      // A dropped block is closed by an abort pulse some cycles later
      if (v[2]) begin
        repeat ($urandom % 6) @(negedge clk);
        abort           = 1'b1;
        expect_cycle    = cycle + LATENCY;
        expect_index    = i;
        expect_complete = 1'b0;
        @(negedge clk);
        abort = 1'b0;
      end
      repeat (SPACING - 1 + (($urandom % 8 == 0) ? $urandom % 4 : 0)) @(negedge clk);
    end

    repeat (LATENCY + 4) @(negedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
