// ============================================================================
// srt_fill_in_tb.sv : fill-in moments against the reference model
// ============================================================================

`timescale 1ns / 1ps

module srt_fill_in_tb;

  localparam int MODELS = 64;
  localparam int RECORD = 9 + 72 + 9;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          model_update = 1'b0;
  logic [161:0]  model = '0;
  logic [1727:0] fill;
  logic [242:0]  fill_total;

  logic [31:0]   vectors [MODELS * RECORD];
  string         vector_path;
  int            errors = 0;
  int            checks = 0;

  always #1 clk = !clk;

  srt_fill_in u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .model_update (model_update),
    .model        (model),
    .fill         (fill),
    .fill_total   (fill_total)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "fill_in.hex";
    $readmemh(vector_path, vectors);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Reset state is the fill-in of a zero model
    @(negedge clk);
    if (fill != '0 || fill_total != '0) begin
      $display("FAIL reset value not zero");
      errors++;
    end

    for (int n = 0; n < MODELS; n++) begin
      int base;
      base = n * RECORD;

      // Load the model as the fit register does
      @(negedge clk);
      for (int m = 0; m < 9; m++)
        model[18*m +: 18] = vectors[base + m][17:0];
      model_update = 1'b1;
      @(negedge clk);
      model_update = 1'b0;

      repeat (150) @(negedge clk);

      for (int m = 0; m < 72; m++) begin
        checks++;
        if ($signed(fill[24*m +: 24]) != $signed(vectors[base + 9 + m][23:0])) begin
          $display("FAIL model %0d carrier %0d moment %0d got %0d expected %0d", n, m / 9, m % 9,
                   $signed(fill[24*m +: 24]), $signed(vectors[base + 9 + m][23:0]));
          errors++;
        end
      end

      for (int m = 0; m < 9; m++) begin
        checks++;
        if ($signed(fill_total[27*m +: 27]) != $signed(vectors[base + 81 + m][26:0])) begin
          $display("FAIL model %0d total %0d got %0d expected %0d", n, m,
                   $signed(fill_total[27*m +: 27]), $signed(vectors[base + 81 + m][26:0]));
          errors++;
        end
      end
    end

    $display("srt_fill_in_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("PASS srt_fill_in_tb");
    else
      $display("FAIL srt_fill_in_tb");
    $finish;
  end

endmodule
