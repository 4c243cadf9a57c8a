// ============================================================================
// srt_spine_tb.sv : fit rounds, late window, commit and resets
// ============================================================================

`timescale 1ns / 1ps

module srt_spine_tb;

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
  logic [47:0]   sts_event = '0;
  logic [7:0]    sts_init_busy = '0;
  logic [7:0]    init_busy_port;

  always #5 clk = !clk;

  initial begin
    #5ms;
    $display("FAIL srt_spine_tb timeout");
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
    .sts_event     (sts_event),
    .sts_init_busy (init_busy_port)
  );

  // Partition 0's reset register and state bank, which every partition
  // stands for in the initialization checks
  logic          bank_reset_n;
  logic          bank_init_busy;
  logic [62:0]   bank_x;
  logic [125:0]  bank_p;

  always_ff @(posedge clk) begin
    bank_reset_n <= carrier_rst_n[0];
  end

  srt_state_bank u_bank (
    .clk          (clk),
    .rst_n        (bank_reset_n),
    .test_mode    (1'b0),
    .cfg_p0       (cfg_p0[19:0]),
    .read_valid   (1'b0),
    .read_bin     (8'd0),
    .state_x      (bank_x),
    .state_p      (bank_p),
    .write_valid  (1'b0),
    .write_bin    (8'd0),
    .write_x      ('0),
    .write_keep_p (1'b0),
    .write_p      ('0),
    .init_busy    (bank_init_busy)
  );

  assign init_busy_port = sts_init_busy | {8{bank_init_busy === 1'b1}};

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
  int          axi_edges = 0;
  int          phase_errors = 0;
  logic        phase_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (model_valid[0]) begin
      model_cycle  <= cycle;
      model_pulses <= model_pulses + 1;
    end
    late_seen <= late_seen | u_dut.late_report;
  end

  // axi_clk rises exactly on the core edges that end an axi_phase cycle
  always @(negedge clk) begin
    phase_before = axi_phase;
  end

  always @(posedge clk) begin
    #1;
    if (!u_dut.test_mode && u_dut.axi_clk != phase_before)
      phase_errors++;
  end

  always @(posedge u_dut.axi_clk) begin
    axi_edges++;
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  localparam int LATE_CYCLES    = 1024 / srt_pkg::ENGINES;
  localparam int INIT_CYCLES [3] = '{0, 64, 127};
  localparam int NONE        = -1;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  // Reports at per-carrier offsets from the next falling edge, moments
  // equal to the carrier index so that FIT results stay readable
  task automatic send(input int offsets [8], input logic [7:0] complete);
    int last;
    last = 0;
    for (int c = 0; c < 8; c++) begin
      if (offsets[c] > last)
        last = offsets[c];
    end
    for (int offset = 0; offset <= last; offset++) begin
      for (int c = 0; c < 8; c++) begin
        mom_valid[c]    = offsets[c] == offset;
        mom_complete[c] = complete[c];
        for (int m = 0; m < 9; m++)
          mom_data[216*c + 24*m +: 24] = 24'(256 * (c + 1));
      end
      @(negedge clk);
    end
    mom_valid = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_round(input string name, input int pulses_before, input logic [15:0] last,
                              input logic [7:0] late);
    check(model_pulses == pulses_before + 1, $sformatf("%s: %0d models", name, model_pulses - pulses_before));
    check(u_dut.u_model_fit.fit_last == last, $sformatf("%s: FIT_LAST %h expected %h", name, u_dut.u_model_fit.fit_last, last));
    check(late_seen == late, $sformatf("%s: late %h expected %h", name, late_seen, late));
  endtask

  task automatic expect_no_round(input string name, input int pulses_before, input logic [7:0] late);
    check(model_pulses == pulses_before, $sformatf("%s: %0d models", name, model_pulses - pulses_before));
    check(late_seen == late, $sformatf("%s: late %h expected %h", name, late_seen, late));
  endtask

  localparam logic [19:0] RESET_P0 = 20'h40000;
  localparam logic [19:0] OLD_P0   = 20'h12345;

  // p0 at the partition port in the first cycle in which its rst_n is high
  // again, the last cycle of the bank's own reset
  logic [19:0] p0_at_release;
  logic        port_reset_before = 1'b1;

  always @(posedge clk) begin
    if (carrier_rst_n[0] && !port_reset_before)
      p0_at_release <= cfg_p0[19:0];
    port_reset_before <= carrier_rst_n[0];
  end

  // Cycles at the partition port, cycle 1 ending at the first core edge
  // after its rst_n changes
  int port_change_cycle = 0;
  int busy_rise_cycle = 0;
  int busy_fall_cycle = 0;
  bit port_low_before = 1'b0;
  bit busy_before = 1'b0;

  always @(negedge clk) begin
    if (carrier_rst_n[0] === port_low_before)
      port_change_cycle = cycle;
    if (bank_init_busy === 1'b1 && !busy_before)
      busy_rise_cycle = cycle - port_change_cycle + 1;
    if (bank_init_busy === 1'b0 && busy_before)
      busy_fall_cycle = cycle - port_change_cycle + 1;
    port_low_before = carrier_rst_n[0] === 1'b0;
    busy_before     = bank_init_busy === 1'b1;
  end

  task automatic commit_p0(input logic [19:0] p0);
    axi_write(12'h01C, 32'(p0));
    axi_write(12'h008, 32'h1FF);
    check(cfg_p0[19:0] == p0, "p0 not committed");
  endtask

  // Every row of both banks holds x = 0 and P = p0 I
  task automatic expect_rows(input string name, input logic [19:0] p0);
    int wrong;
    int first;
    wrong = 0;
    first = -1;
    wait (!bank_init_busy);
    idle(2);
    for (int row = 0; row < 128; row++) begin
      if (u_bank.g_bank[0].g_word[1].u_sram.u_macro.mem[row] != {1'b0, {3{1'b0, p0}}}
          || u_bank.g_bank[1].g_word[1].u_sram.u_macro.mem[row] != {1'b0, {3{1'b0, p0}}}
          || u_bank.g_bank[0].g_word[0].u_sram.u_macro.mem[row] != '0
          || u_bank.g_bank[1].g_word[0].u_sram.u_macro.mem[row] != '0) begin
        wrong++;
        if (first < 0)
          first = row;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d rows not at p0 %h, first row %0d holds %h", name, wrong, p0, first,
                                first < 0 ? 20'h0 : u_bank.g_bank[0].g_word[1].u_sram.u_macro.mem[first < 0 ? 0 : first][19:0]));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    int          pulses;
    int          start;
    int          commit_cycle;
    int          edges_before;
    logic [31:0] value;

    idle(8);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    idle(40);

    // Window edges: offsets 0 and 2 join, 3 is late
    late_seen = '0;
    pulses    = model_pulses;
    send('{0, 2, 3, NONE, NONE, NONE, NONE, NONE}, 8'hFF);
    idle(40);
    expect_round("window edges", pulses, 16'hFC03, 8'h04);
    idle(LATE_CYCLES + 100);

    // An incomplete report neither opens a round nor counts as late
    late_seen = '0;
    pulses    = model_pulses;
    send('{NONE, NONE, NONE, 0, 5, NONE, NONE, NONE}, 8'hF7);
    idle(40);
    expect_round("incomplete first", pulses, 16'hEF10, 8'h00);
    late_seen = '0;
    send('{NONE, 0, NONE, NONE, NONE, NONE, NONE, NONE}, 8'h00);
    idle(40);
    expect_no_round("incomplete in late window", pulses + 1, 8'h00);
    idle(LATE_CYCLES + 100);

    // Masked carriers neither open, join nor count as late
    axi_write(12'h008, 32'h0F);
    late_seen = '0;
    pulses    = model_pulses;
    send('{1, NONE, NONE, NONE, 0, 0, 0, 0}, 8'hFF);
    idle(40);
    expect_round("masked", pulses, 16'hFE01, 8'h00);
    late_seen = '0;
    send('{NONE, NONE, NONE, NONE, 0, 0, 0, 0}, 8'hFF);
    idle(40);
    expect_no_round("masked in late window", pulses + 1, 8'h00);
    idle(LATE_CYCLES + 100);

    // Every carrier masked
    axi_write(12'h008, 32'h00);
    late_seen = '0;
    pulses    = model_pulses;
    send('{0, 0, 0, 0, 0, 0, 0, 0}, 8'hFF);
    idle(LATE_CYCLES + 100);
    expect_no_round("all masked", pulses, 8'h00);
    axi_write(12'h008, 32'hFF);

    // Late window: a report at LATE_CYCLES + 5 after the first one is late,
    // one cycle later it opens the next round
    late_seen = '0;
    pulses    = model_pulses;
    start     = cycle;
    send('{0, 0, 0, 0, 0, 0, 0, 0}, 8'hFF);
    idle(LATE_CYCLES + 5 - (cycle - start));
    send('{NONE, NONE, NONE, NONE, NONE, NONE, 0, NONE}, 8'hFF);
    send('{NONE, NONE, NONE, NONE, NONE, NONE, NONE, 0}, 8'hFF);
    idle(40);
    check(model_pulses == pulses + 2, $sformatf("late window end: %0d models", model_pulses - pulses));
    check(late_seen == 8'h40, $sformatf("late window end: late %h", late_seen));
    check(u_dut.u_model_fit.fit_last == 16'h7F80, $sformatf("late window end: FIT_LAST %h", u_dut.u_model_fit.fit_last));
    idle(LATE_CYCLES + 100);

    // Counters through the slave
    axi_read(12'h16C, value);
    check(value == 32'd1, $sformatf("CLATE[6] %0d", value));
    axi_read(12'h120, value);
    check(value == 32'h20, $sformatf("CSTS[2] %h", value));
    axi_read(12'h050, value);
    check(value == 32'd5, $sformatf("FIT_COUNT %0d", value));

    // Partition status through the row slices
    @(negedge clk);
    sts_event[6*5 + 4] = 1'b1;
    sts_event[6*1 + 2] = 1'b1;
    @(negedge clk);
    sts_event = '0;
    idle(4);
    axi_read(12'h150, value);
    check(value == 32'h10, $sformatf("CSTS[5] %h", value));
    axi_read(12'h118, value);
    check(value == 32'd1, $sformatf("CDROPS[1] %0d", value));

    // The slave stays closed while any partition initializes
    sts_init_busy[5] = 1'b1;
    idle(12);
    axi_wait();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = 12'h00C;
    repeat (10) begin
      #1;
      check(!s_axi_arready, "slave open during initialization");
      axi_wait();
    end
    s_axi_arvalid = 1'b0;
    sts_init_busy = '0;
    axi_read(12'h00C, value);
    check(value == 32'd0, $sformatf("STATUS %h", value));

    // Commit latency from the write response to the partition ports
    axi_write(12'h01C, 32'h12345);
    check(cfg_p0[19:0] == 20'h40000, "staged p0 leaked to the port");
    fork
      axi_write(12'h008, 32'h1FF);
      begin
        @(posedge s_axi_bvalid);
        commit_cycle = cycle;
        while (cfg_p0[19:0] != 20'h12345) @(posedge clk);
        commit_cycle = cycle - commit_cycle;
      end
    join
    for (int c = 1; c < 8; c++)
      check(cfg_p0[20*c +: 20] == 20'h12345, $sformatf("cfg_p0 carrier %0d", c));
    $display("commit latency %0d core cycles after bvalid", commit_cycle);
    check(commit_cycle == 1, "commit latency");

    // Core reset: partitions see it together, axi_clk runs, settings stay
    edges_before = axi_edges;
    @(negedge clk);
    rst_n = 1'b0;
    start = cycle;
    while (carrier_rst_n[0]) @(negedge clk);
    check(carrier_rst_n == 8'h00, "carrier resets not aligned");
    $display("core reset reaches the partition ports %0d cycles after rst_n", cycle - start);
    idle(8);
    edges_before = axi_edges;
    idle(8);
    check(axi_edges == edges_before + 4, "axi_clk not divided by 2 in core reset");
    check(cfg_p0[19:0] == 20'h12345, "cfg_p0 changed in core reset");
    rst_n = 1'b1;
    idle(10);
    check(carrier_rst_n == 8'hFF, "carrier resets not released");
    axi_read(12'h050, value);
    check(value == 32'd0, $sformatf("FIT_COUNT after reset %0d", value));
    axi_read(12'h060, value);
    check(value == 32'd0, $sformatf("MODEL0 after reset %h", value));
    axi_read(12'h03C, value);
    check(value == 32'h12345, $sformatf("ACT_P0 after core reset %h", value));
    axi_read(12'h16C, value);
    check(value == 32'd0, $sformatf("CLATE[6] after reset %0d", value));

    // An AXI reset during state initialization: the rows all take the p0
    // of the reset, and the settings change at the port afterwards
    foreach (INIT_CYCLES[i]) begin
      commit_p0(OLD_P0);
      @(negedge clk);
      rst_n = 1'b0;
      idle(8);
      rst_n = 1'b1;
      while (!(u_bank.init_busy && bank_reset_n && u_bank.init_row == 7'(INIT_CYCLES[i]))) @(negedge clk);
      axi_rst_n = 1'b0;
      idle(8);
      axi_rst_n = 1'b1;
      expect_rows($sformatf("AXI reset at initialization row %0d", INIT_CYCLES[i]), OLD_P0);
      check(busy_rise_cycle == 3 && busy_fall_cycle == 130,
            $sformatf("sts_init_busy high from cycle %0d of the reset, low from cycle %0d after it",
                      busy_rise_cycle, busy_fall_cycle));
      check(p0_at_release == OLD_P0, "p0 at the release");
      check(cfg_p0[19:0] == RESET_P0, "cfg_p0 after an AXI reset during initialization");
    end

    // Both resets, axi_rst_n low for 8 cycles from overlap cycles before
    // rst_n rises, on both phases of axi_clk: one p0 for every row, the
    // one at the partition port as its reset ends, and the reset p0 from an
    // overlap of 4
    for (int phase = 0; phase < 2; phase++) begin
      for (int overlap = 1; overlap <= 8; overlap++) begin
        string name;
        name = $sformatf("both resets, overlap %0d, phase %0d", overlap, phase);
        commit_p0(OLD_P0);
        axi_wait();
        repeat (1 + phase) @(negedge clk);
        rst_n = 1'b0;
        idle(8 - overlap);
        axi_rst_n = 1'b0;
        idle(overlap);
        rst_n = 1'b1;
        idle(8 - overlap);
        axi_rst_n = 1'b1;
        expect_rows(name, p0_at_release);
        if (overlap >= 4)
          check(p0_at_release == RESET_P0, $sformatf("%s: p0 %h", name, p0_at_release));
        $display("%s: initialized with p0 %h", name, p0_at_release);
      end
    end

    // Shift mode passes every edge
    edges_before = axi_edges;
    force u_dut.test_mode = 1'b1;
    idle(10);
    check(axi_edges - edges_before >= 9, $sformatf("shift mode axi edges %0d", axi_edges - edges_before));
    release u_dut.test_mode;
    idle(10);

    check(phase_errors == 0, $sformatf("axi_phase wrong at %0d edges", phase_errors));

    $display("srt_spine_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("PASS srt_spine_tb");
    else
      $display("FAIL srt_spine_tb");
    $finish;
  end

endmodule
