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

  // The partition starts the turn in the cycle after bin 0 is accepted and
  // bin 0 reaches the tap generator 23 cycles after acceptance. Bins 0 are
  // at least 40 cycles apart.
  localparam int TURN_LEAD   = 22;
  localparam int TURN_APART  = 40;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [7:0]  in_tag = '0;
  logic        in_settle = 1'b0;
  logic [62:0] in_x = '0;
  logic        turn_start = 1'b0;
  logic [62:0] turn_step = '0;
  logic        out_valid;
  logic [7:0]  out_tag;
  logic [47:0] out_tap;

  logic [183:0] vectors [MAX_VECTORS];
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
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_settle  (in_settle),
    .in_x       (in_x),
    .turn_start (turn_start),
    .turn_step  (turn_step),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .out_tap    (out_tap)
  );

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      logic [183:0] v;
      v = vectors[seen];
      if (out_tap === v[182:135] && out_tag === v[70:63]
          && cycle == issue_cycle[seen] + LATENCY) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL vector %0d: got %h tag %h at %0d, expected %h tag %h at %0d", seen,
                   out_tap, out_tag, cycle, v[182:135], v[70:63], issue_cycle[seen] + LATENCY);
      end
      seen++;
    end
  end

  // Issue cycles: the shortest spacing with random pauses, bins 0 apart as
  // in the partition. The next block often starts at the shortest spacing,
  // so its turn runs while the last bins of the block before are in flight.
  task automatic plan(input int start);
    int next;
    int last_first;
    next       = start + TURN_LEAD + 1;
    last_first = start - TURN_APART;
    for (int i = 0; i < count; i++) begin
      if (vectors[i][70:63] == 8'd0 && next < last_first + TURN_APART)
        next = last_first + TURN_APART;
      issue_cycle[i] = next;
      if (vectors[i][70:63] == 8'd0)
        last_first = next;
      next = next + SPACING + (($urandom % 8 == 0) ? $urandom % 4 : 0);
    end
  endtask

  initial begin
    int item;
    int turn_item;
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "tap.hex";
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '1;
    $readmemh(vector_path, vectors);
    count = 0;
    while (count < MAX_VECTORS && !vectors[count][183])
      count++;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    plan(cycle);

    item      = 0;
    turn_item = 0;
    while (item < count) begin
      in_valid   = 1'b0;
      in_x       = 'x;
      turn_start = 1'b0;
      while (turn_item < count && (vectors[turn_item][70:63] != 8'd0
                                   || issue_cycle[turn_item] < cycle + TURN_LEAD))
        turn_item++;
      if (turn_item < count && issue_cycle[turn_item] == cycle + TURN_LEAD) begin
        turn_start = 1'b1;
        turn_step  = vectors[turn_item][134:72];
      end
      if (issue_cycle[item] == cycle) begin
        in_valid  = 1'b1;
        in_x      = vectors[item][62:0];
        in_tag    = vectors[item][70:63];
        in_settle = vectors[item][71];
        item++;
      end
      @(negedge clk);
    end
    in_valid   = 1'b0;
    turn_start = 1'b0;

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
