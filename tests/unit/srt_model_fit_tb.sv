// ============================================================================
// srt_model_fit_tb.sv : fit rounds against the reference model
// ============================================================================

`timescale 1ns / 1ps

module srt_model_fit_tb;

  localparam int ROUNDS      = 96;
  localparam int RECORD      = 1 + 8 + 8 + 72 + 3 + 9;
  localparam int LATE_CYCLES = 1024 / srt_pkg::ENGINES;
  localparam int LOOP_CYCLES = 12;

  // ==========================================================================
  // Spine and ports
  // ==========================================================================

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          axi_phase;

  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  logic [7:0]    carrier_rst_n;
  logic [7:0]    mom_valid = '0;
  logic [7:0]    mom_complete = '0;
  logic [1727:0] mom_data = '0;
  logic [7:0]    model_valid;
  logic [1295:0] model_data;
  logic [159:0]  cfg_q;
  logic [159:0]  cfg_r;
  logic [159:0]  cfg_rs;
  logic [159:0]  cfg_p0;
  logic [127:0]  cfg_kf_ctrl;

  always #5 clk = !clk;

  initial begin
    #5ms;
    $display("FAIL srt_model_fit_tb timeout");
    $finish;
  end

  srt_spine u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (1'b0),
    .axi_phase     (axi_phase),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .carrier_rst_n (carrier_rst_n),
    .mom_valid     (mom_valid),
    .mom_complete  (mom_complete),
    .mom_data      (mom_data),
    .model_valid   (model_valid),
    .model_data    (model_data),
    .cfg_q         (cfg_q),
    .cfg_r         (cfg_r),
    .cfg_rs        (cfg_rs),
    .cfg_p0        (cfg_p0),
    .cfg_kf_ctrl   (cfg_kf_ctrl),
    .sts_event     (48'd0),
    .sts_init_busy (8'd0)
  );

  // ==========================================================================
  // AXI master, driven on the falling core edge
  // ==========================================================================

  // Falling edge before an axi_clk edge, then a settle step so that ready
  // and valid are sampled after the slave has seen the new inputs
  task automatic axi_wait();
    do @(negedge clk); while (!axi_phase);
    #1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    axi_wait();
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    #1;
    while (!s_axi_awready) axi_wait();
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    axi_wait();
    while (!s_axi_bvalid) axi_wait();
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_wait();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    #1;
    while (!s_axi_arready) axi_wait();
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    axi_wait();
    while (!s_axi_rvalid) axi_wait();
    data = s_axi_rdata;
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int          cycle = 0;
  int          model_cycle = -1;
  int          model_pulses = 0;
  logic [7:0]  late_seen = '0;
  logic [7:0]  mismatch_valid = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (model_valid != 8'd0 && model_valid != 8'hFF)
      mismatch_valid <= model_valid;
    if (model_valid[0]) begin
      model_cycle  <= cycle;
      model_pulses <= model_pulses + 1;
    end
    late_seen <= late_seen | u_dut.late_report;
  end

  // ==========================================================================
  // Rounds
  // ==========================================================================

  logic [31:0] vectors [ROUNDS * RECORD];
  string       vector_path;
  int          errors = 0;
  int          rounds_opened = 0;
  int          loop_min = 1000;
  int          loop_max = 0;
  int          earliest = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "rounds.hex";
    $readmemh(vector_path, vectors);

    repeat (8) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (40) @(negedge clk);

    for (int n = 0; n < ROUNDS; n++) begin
      int          base;
      int          start;
      int          first;
      bit          opened;
      logic [7:0]  mask;
      logic [31:0] value;
      int          pulses_before;

      base   = n * RECORD;
      mask   = vectors[base][7:0];
      opened = vectors[base + 89][0];

      axi_write(12'h008, {24'd0, mask});
      repeat (4) @(negedge clk);

      late_seen     = '0;
      pulses_before = model_pulses;
      first         = 99;
      for (int c = 0; c < 8; c++) begin
        if (vectors[base + 1 + c] == 32'd1 && mask[c] && vectors[base + 9 + c] < first)
          first = vectors[base + 9 + c];
      end

      // The first eligible report comes in the first cycle after the late
      // window of the previous round, the tightest case for the fill-in
      while (cycle + first < earliest)
        @(negedge clk);

      // Reports at their offsets
      start = cycle;
      for (int offset = 0; offset < 6; offset++) begin
        for (int c = 0; c < 8; c++) begin
          logic [31:0] kind;
          kind = vectors[base + 1 + c];
          mom_valid[c]    = kind != 32'd0 && vectors[base + 9 + c] == offset;
          mom_complete[c] = kind == 32'd1;
          for (int m = 0; m < 9; m++)
            mom_data[216*c + 24*m +: 24] = vectors[base + 17 + 9*c + m][23:0];
        end
        @(negedge clk);
      end
      mom_valid = '0;

      repeat (40) @(negedge clk);

      if (opened) begin
        int loop;
        rounds_opened++;
        earliest = start + first + LATE_CYCLES + 6;
        check(model_pulses == pulses_before + 1, $sformatf("round %0d model pulses %0d", n, model_pulses - pulses_before));
        loop = model_cycle + 1 - (start + first);
        if (loop < loop_min)
          loop_min = loop;
        if (loop > loop_max)
          loop_max = loop;
        for (int c = 0; c < 8; c++) begin
          for (int m = 0; m < 9; m++) begin
            check(model_data[162*c + 18*m +: 18] == vectors[base + 92 + m][17:0],
                  $sformatf("round %0d carrier %0d coefficient %0d got %0d expected %0d", n, c, m,
                            $signed(model_data[162*c + 18*m +: 18]), $signed(vectors[base + 92 + m][17:0])));
          end
        end
        axi_read(12'h054, value);
        check(value == vectors[base + 90], $sformatf("round %0d FIT_LAST %h expected %h", n, value, vectors[base + 90]));
      end else begin
        check(model_pulses == pulses_before, $sformatf("round %0d opened with no eligible report", n));
      end
      check(late_seen == vectors[base + 91][7:0], $sformatf("round %0d late %h expected %h", n, late_seen, vectors[base + 91][7:0]));

      for (int m = 0; m < 9; m++) begin
        axi_read(12'h060 + 12'(4 * m), value);
        check(value == 32'($signed(vectors[base + 92 + m][17:0])), $sformatf("round %0d MODEL%0d %h", n, m, value));
      end

    end

    check(mismatch_valid == '0, "model_valid differs between carriers");
    begin
      logic [31:0] count;
      axi_read(12'h050, count);
      check(count == 32'(rounds_opened), $sformatf("FIT_COUNT %0d expected %0d", count, rounds_opened));
    end

    $display("srt_model_fit_tb: %0d rounds, %0d opened, loop %0d to %0d cycles, %0d errors",
             ROUNDS, rounds_opened, loop_min, loop_max, errors);
    check(loop_min == LOOP_CYCLES && loop_max == LOOP_CYCLES, "loop latency");
    if (errors == 0)
      $display("PASS srt_model_fit_tb");
    else
      $display("FAIL srt_model_fit_tb");
    $finish;
  end

endmodule
