// ============================================================================
// srt_tap_gen_tb.sv : tap generation against the reference model
// ============================================================================

`timescale 1ns / 1ps

module srt_tap_gen_tb #(
  parameter int ENGINES = 1
);

  localparam int MAX_VECTORS = 8192;
  localparam int SPACING     = 8 / ENGINES;
  localparam int LATENCY     = SPACING + 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [7:0]  in_tag = '0;
  logic [62:0] in_x = '0;
  logic        turn_load = 1'b0;
  logic [47:0] turn_step = '0;
  logic        out_valid;
  logic [7:0]  out_tag;
  logic [47:0] out_tap;

  // Record fields: x, bin, gap, turn flag, load offset, half angle, taps
  logic [184:0] vectors [MAX_VECTORS];
  int           issue_cycle [MAX_VECTORS];
  int           load_cycle  [MAX_VECTORS];
  int           load_item   [MAX_VECTORS];
  string        vector_path;
  int           count;
  int           loads;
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
    .turn_load (turn_load),
    .turn_step (turn_step),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_tap   (out_tap)
  );

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      logic [184:0] v;
      v = vectors[seen];
      if (out_tap === v[183:136] && out_tag === v[70:63]
          && cycle == issue_cycle[seen] + LATENCY) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL vector %0d: got %h tag %h at %0d, expected %h tag %h at %0d", seen,
                   out_tap, out_tag, cycle, v[183:136], v[70:63], issue_cycle[seen] + LATENCY);
      end
      seen++;
    end
  end

  // Issue and load cycles from the record gaps and offsets
  task automatic plan(input int start);
    int next;
    next  = start;
    loads = 0;
    for (int i = 0; i < count; i++) begin
      next           = next + int'(vectors[i][78:71]);
      issue_cycle[i] = next;
      if (vectors[i][79]) begin
        load_cycle[loads] = next + int'($signed(vectors[i][87:80]));
        load_item[loads]  = i;
        loads++;
      end
    end
  endtask

  initial begin
    int item;
    int load;
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "tap.hex";
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '1;
    $readmemh(vector_path, vectors);
    count = 0;
    while (count < MAX_VECTORS && !vectors[count][184])
      count++;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    plan(cycle + 64);

    item = 0;
    load = 0;
    while (item < count || load < loads) begin
      in_valid  = 1'b0;
      in_x      = 'x;
      turn_load = 1'b0;
      turn_step = 'x;
      if (load < loads && load_cycle[load] == cycle) begin
        turn_load = 1'b1;
        turn_step = vectors[load_item[load]][135:88];
        load++;
      end
      if (item < count && issue_cycle[item] == cycle) begin
        in_valid = 1'b1;
        in_x     = vectors[item][62:0];
        in_tag   = vectors[item][70:63];
        item++;
      end
      @(negedge clk);
    end
    in_valid  = 1'b0;
    turn_load = 1'b0;

    repeat (LATENCY + 4) @(negedge clk);
    if (seen != count) begin
      failed++;
      $display("FAIL %0d vectors sent, %0d results seen", count, seen);
    end
    $display("%0d passed, %0d failed, %0d turns", passed, failed, loads);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
