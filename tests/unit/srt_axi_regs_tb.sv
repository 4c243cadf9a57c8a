// ============================================================================
// srt_axi_regs_tb.sv : register map, handshake and resets
// ============================================================================

`timescale 1ns / 1ps

module srt_axi_regs_tb;

  // ==========================================================================
  // Clocks, resets and register file
  // ==========================================================================

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          axi_clk;
  logic          axi_phase;
  logic          axi_reset_n;
  logic          core_sync_n;
  logic          core_rst_n;
  logic [3:0]    row_rst_n;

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

  logic [47:0]   carrier_event = '0;
  logic [7:0]    late_report = '0;
  logic          init_busy = 1'b0;
  logic [15:0]  fit_count = 16'h1234;
  logic [15:0]  fit_last = 16'hA55A;
  logic [161:0]  model;
  logic [7:0]    carrier_mask;
  logic [95:0]   settings;

  always #5 clk = !clk;

  initial begin
    #20ms;
    $display("FAIL srt_axi_regs_tb timeout");
    $finish;
  end

  // Model words with both signs
  for (genvar m = 0; m < 9; m++) begin : g_model
    assign model[18*m +: 18] = m % 2 == 1 ? -18'sd1000 * m : 18'sd1000 * m + 18'sd1;
  end

  srt_clock_reset u_clock_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .test_mode   (1'b0),
    .axi_clk     (axi_clk),
    .axi_phase   (axi_phase),
    .axi_reset_n (axi_reset_n),
    .core_sync_n (core_sync_n),
    .core_rst_n  (core_rst_n),
    .row_rst_n   (row_rst_n)
  );

  srt_axi_regs u_dut (
    .clk           (clk),
    .core_sync_n   (core_sync_n),
    .core_rst_n    (core_rst_n),
    .axi_clk       (axi_clk),
    .axi_reset_n   (axi_reset_n),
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
    .carrier_event (carrier_event),
    .late_report   (late_report),
    .init_busy     (init_busy),
    .fit_count     (fit_count),
    .fit_last      (fit_last),
    .model         (model),
    .carrier_mask  (carrier_mask),
    .settings      (settings)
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

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axi_wait();
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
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
  // Checks
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    axi_read(address, value);
    check(value == expected, $sformatf("read %h got %h expected %h", address, value, expected));
  endtask

  // Ready must stay low for the given number of axi_clk cycles
  task automatic expect_closed(input string name, input int cycles);
    bit opened;
    opened = 1'b0;
    axi_wait();
    s_axi_arvalid = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_araddr  = 12'h000;
    s_axi_awaddr  = 12'h010;
    s_axi_wdata   = 32'h0;
    s_axi_wstrb   = 4'hF;
    repeat (cycles) begin
      #1;
      if (s_axi_arready || s_axi_awready || s_axi_wready)
        opened = 1'b1;
      axi_wait();
    end
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    check(!opened, $sformatf("%s: slave accepted a transfer", name));
  endtask

  // ==========================================================================
  // Handshake monitors
  // ==========================================================================

  // Readies and response valids change only at axi_clk edges. An axi_clk
  // edge one core cycle after another comes only while the AXI registers
  // hold their reset at both edges, and never one core cycle after an edge
  // at which an AXI output or axi_reset_n changed, because the outputs are
  // timed to the edge two core cycles later.
  int          core_cycle = 0;
  int          axi_edges = 0;
  int          axi_edge_cycles [$];
  int          axi_edge_cycle = -10;
  bit          axi_edge_in_reset = 1'b0;
  int          fast_edges = 0;
  int          fast_edges_outside_reset = 0;
  int          fast_edges_after_change = 0;
  int          changes_between_edges = 0;
  int          handshake_edges = 0;
  logic [4:0]  handshake_outputs = '0;
  logic [38:0] outputs_before_edge = '0;

  always @(posedge clk) core_cycle <= core_cycle + 1;

  // Sampled in the active region of the edge, before the registers update
  always @(posedge axi_clk) begin
    logic [38:0] outputs;
    outputs = {axi_reset_n, s_axi_arready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_rvalid, s_axi_rdata};
    if (core_cycle == axi_edge_cycle + 1) begin
      fast_edges++;
      if (!axi_edge_in_reset || axi_reset_n)
        fast_edges_outside_reset++;
      if (outputs !== outputs_before_edge) begin
        fast_edges_after_change++;
        $display("FAIL axi_clk edge at core cycle %0d, one cycle after an output change", core_cycle);
      end
    end
    outputs_before_edge = outputs;
    axi_edge_cycles.push_back(core_cycle + 1);
    axi_edge_cycle      = core_cycle;
    axi_edge_in_reset   = !axi_reset_n;
    axi_edges++;
  end

  always @(negedge clk) begin
    logic [4:0] outputs;
    outputs = {s_axi_arready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_rvalid};
    if (outputs != handshake_outputs && axi_edges == handshake_edges)
      changes_between_edges++;
    handshake_outputs = outputs;
    handshake_edges   = axi_edges;
  end

  // A request presented offset core cycles after a reset falls at its port
  // (before it, if offset is negative), with the fall on either phase of
  // axi_clk. The slave may take it up to the fourth core edge after the fall
  // and then answers it, and a later request waits until the slave reopens
  // after the release at edge 8. Reads return value_before, or value_after
  // once reopened.
  task automatic request_across_reset(input bit axi, input bit write, input int phase, input int offset,
                                      input logic [11:0] address, input logic [31:0] wdata,
                                      input logic [31:0] value_before, input logic [31:0] value_after,
                                      output int taken_edge);
    int          fall;
    int          taken;
    logic [31:0] data;
    string       name;
    name = $sformatf("%s across %s reset, phase %0d, offset %0d", write ? "write" : "read", axi ? "AXI" : "core",
                     phase, offset);
    axi_read(12'h000, data);
    repeat (1 + phase) @(negedge clk);
    fall = core_cycle + (offset < 0 ? -offset : 0);
    fork
      begin
        while (core_cycle < fall) @(negedge clk);
        if (axi)
          axi_rst_n = 1'b0;
        else
          rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n     = 1'b1;
        axi_rst_n = 1'b1;
      end
    join_none
    repeat (offset > 0 ? offset : 0) @(negedge clk);
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      s_axi_awaddr  = address;
      s_axi_wdata   = wdata;
      s_axi_wstrb   = 4'hF;
      s_axi_bready  = 1'b1;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = address;
      s_axi_rready  = 1'b1;
    end
    #1;
    taken = 0;
    while (taken == 0) begin
      if (axi_phase && (write ? s_axi_awready && s_axi_wready : s_axi_arready))
        taken = core_cycle + 1;
      else
        axi_wait();
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_wait();
    while (!(write ? s_axi_bvalid : s_axi_rvalid)) axi_wait();
    data = s_axi_rdata;
    @(negedge clk);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    wait (rst_n && axi_rst_n);
    taken_edge = taken - fall;
    check(taken - fall <= 4 || taken - fall > 8 + 2, $sformatf("%s: taken at core edge %0d of the reset", name, taken - fall));
    if (!write)
      check(data == (taken - fall <= 4 ? value_before : value_after),
            $sformatf("%s: taken at edge %0d, read %h", name, taken - fall, data));
  endtask

  // Bit 5 is LATE_REPORT from the fit, the others come from the partition
  task automatic pulse(input int c, input int bit_index);
    @(negedge clk);
    if (bit_index == 5)
      late_report[c] = 1'b1;
    else
      carrier_event[6*c + bit_index] = 1'b1;
    @(negedge clk);
    late_report   = '0;
    carrier_event = '0;
  endtask

  localparam logic [19:0] RESET_Q  = 20'h00069;
  localparam logic [19:0] RESET_R  = 20'h028F6;
  localparam logic [19:0] RESET_RS = 20'h393E5;
  localparam logic [19:0] RESET_P0 = 20'h40000;

  localparam logic [11:0] UNMAPPED  [8] = '{12'h024, 12'h02C, 12'h044, 12'h058, 12'h084, 12'h0FC, 12'h180, 12'hFFC};
  localparam logic [11:0] READ_ONLY [8] = '{12'h000, 12'h004, 12'h00C, 12'h030, 12'h03C, 12'h050, 12'h060, 12'h104};

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    logic [31:0] value;

    // Closed while both resets are asserted, and after release while the
    // partitions initialize
    repeat (4) @(negedge clk);
    check(!s_axi_arready && !s_axi_awready, "ready in reset");
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    init_busy = 1'b1;
    expect_closed("initialization", 40);
    init_busy = 1'b0;

    // Reset values and read-only registers
    expect_read(12'h000, 32'h5352_5401);
    expect_read(12'h004, {24'd0, 4'd8, 4'(srt_pkg::ENGINES)});
    expect_read(12'h008, 32'h0000_00FF);
    expect_read(12'h00C, 32'h0);
    expect_read(12'h010, 32'(RESET_Q));
    expect_read(12'h014, 32'(RESET_R));
    expect_read(12'h018, 32'(RESET_RS));
    expect_read(12'h01C, 32'(RESET_P0));
    expect_read(12'h020, 32'h0);
    expect_read(12'h030, 32'(RESET_Q));
    expect_read(12'h034, 32'(RESET_R));
    expect_read(12'h038, 32'(RESET_RS));
    expect_read(12'h03C, 32'(RESET_P0));
    expect_read(12'h040, 32'h0);
    expect_read(12'h050, 32'h1234);
    expect_read(12'h054, 32'hA55A);
    for (int m = 0; m < 9; m++)
      expect_read(12'h060 + 12'(4 * m), 32'($signed(model[18*m +: 18])));
    for (int c = 0; c < 8; c++) begin
      for (int r = 0; r < 4; r++)
        expect_read(12'h100 + 12'(16 * c + 4 * r), 32'h0);
    end
    check(settings == {16'h0, RESET_P0, RESET_RS, RESET_R, RESET_Q}, "settings after reset");
    check(s_axi_bresp == 2'b00 && s_axi_rresp == 2'b00, "responses not OKAY");

    // Unmapped and read-only addresses
    foreach (UNMAPPED[i]) begin
      axi_write(UNMAPPED[i], 32'hFFFF_FFFF);
      expect_read(UNMAPPED[i], 32'h0);
    end
    foreach (READ_ONLY[i]) begin
      axi_read(READ_ONLY[i], value);
      axi_write(READ_ONLY[i], ~value);
      expect_read(READ_ONLY[i], value);
    end

    // Staged settings, reserved bits and byte strobes
    axi_write(12'h010, 32'hFFFF_FFFF);
    expect_read(12'h010, 32'h000F_FFFF);
    axi_write(12'h010, 32'h0000_0000, 4'b0010);
    expect_read(12'h010, 32'h000F_00FF);
    axi_write(12'h010, 32'h0000_0000, 4'b0100);
    expect_read(12'h010, 32'h0000_00FF);
    axi_write(12'h014, 32'h0001_1111);
    axi_write(12'h018, 32'h0002_2222);
    axi_write(12'h01C, 32'h0003_3333);
    axi_write(12'h020, 32'hFFFF_4444);
    expect_read(12'h020, 32'h0000_4444);
    expect_read(12'h030, 32'(RESET_Q));
    check(settings == {16'h0, RESET_P0, RESET_RS, RESET_R, RESET_Q}, "staged write reached settings");

    // Commit, also from a write that changes the mask
    axi_write(12'h008, 32'h0000_0100, 4'b0001);
    expect_read(12'h030, 32'(RESET_Q));
    axi_write(12'h008, 32'h0000_015A);
    expect_read(12'h008, 32'h0000_005A);
    check(carrier_mask == 8'h5A, "carrier mask");
    expect_read(12'h030, 32'h0000_00FF);
    expect_read(12'h034, 32'h0001_1111);
    expect_read(12'h038, 32'h0002_2222);
    expect_read(12'h03C, 32'h0003_3333);
    expect_read(12'h040, 32'h0000_4444);
    check(settings == {16'h4444, 20'h33333, 20'h22222, 20'h11111, 20'h000FF}, "committed settings");
    axi_write(12'h008, 32'h0000_00A5, 4'b1110);
    expect_read(12'h008, 32'h0000_005A);

    // Read and write in the same cycle: the read returns the old value
    axi_wait();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = 12'h014;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_awaddr  = 12'h014;
    s_axi_wdata   = 32'h0005_5555;
    s_axi_wstrb   = 4'hF;
    #1;
    check(s_axi_arready && !s_axi_awready && !s_axi_wready, "read not served first");
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    axi_wait();
    check(s_axi_rvalid && s_axi_rdata == 32'h0001_1111, $sformatf("collision read %h", s_axi_rdata));
    check(!s_axi_awready, "write accepted while the read response is pending");
    @(negedge clk);
    s_axi_rready = 1'b0;
    do axi_wait(); while (!s_axi_awready);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    axi_wait();
    while (!s_axi_bvalid) axi_wait();
    @(negedge clk);
    s_axi_bready = 1'b0;
    expect_read(12'h014, 32'h0005_5555);

    // Write ready is registered: it waits for both valids, never follows
    // them in the same cycle, and a read that arrives while it is high is
    // taken at the same edge with the value before the write
    axi_wait();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = 12'h020;
    s_axi_wdata   = 32'h0000_1357;
    s_axi_wstrb   = 4'hF;
    axi_wait();
    check(!s_axi_awready && !s_axi_wready, "write ready without wvalid");
    s_axi_wvalid = 1'b1;
    #1;
    check(!s_axi_awready && !s_axi_wready, "write ready follows the valids in the same cycle");
    axi_wait();
    check(s_axi_awready && s_axi_wready, "write ready not raised after both valids");
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = 12'h020;
    #1;
    check(s_axi_arready, "read not taken beside the write");
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_rready  = 1'b1;
    s_axi_bready  = 1'b1;
    axi_wait();
    check(s_axi_rvalid && s_axi_bvalid, "read and write beside each other not both answered");
    check(s_axi_rdata == 32'h0000_4444, $sformatf("read beside the write %h", s_axi_rdata));
    @(negedge clk);
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    expect_read(12'h020, 32'h0000_1357);

    // Sticky events and counters, in both core cycles of an axi_clk cycle
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 6; b++)
        pulse(c, b);
      @(negedge clk);
      pulse(c, 5);
      pulse(c, 2);
    end
    for (int c = 0; c < 8; c++) begin
      expect_read(12'h100 + 12'(16 * c), 32'h3F);
      expect_read(12'h104 + 12'(16 * c), 32'd0);
      expect_read(12'h108 + 12'(16 * c), 32'd2);
      expect_read(12'h10C + 12'(16 * c), 32'd2);
    end
    pulse(3, 5);
    @(negedge clk);
    carrier_event[6*3 + 5] = 1'b1;
    @(negedge clk);
    carrier_event = '0;
    expect_read(12'h134, 32'd1);
    expect_read(12'h13C, 32'd3);

    // W1C
    axi_write(12'h130, 32'h0000_0005);
    expect_read(12'h130, 32'h3A);
    axi_write(12'h130, 32'h0000_003F, 4'b1110);
    expect_read(12'h130, 32'h3A);
    axi_write(12'h130, 32'hFFFF_FFFF);
    expect_read(12'h130, 32'h00);
    expect_read(12'h100, 32'h3F);

    // W1C against a new event in the core cycle of the handshake and in the
    // core cycle before it
    axi_write(12'h140, 32'h3F);
    for (int early = 0; early < 2; early++) begin
      pulse(4, 0);
      pulse(4, 1);
      axi_wait();
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      s_axi_awaddr  = 12'h140;
      s_axi_wdata   = 32'h3;
      s_axi_wstrb   = 4'hF;
      @(negedge clk);
      #1;
      check(s_axi_awready && !axi_phase, "W1C ready not raised one axi_clk cycle after its valids");
      if (early == 1)
        carrier_event[6*4 + 0] = 1'b1;
      axi_wait();
      carrier_event[6*4 + 0] = early == 0;
      check(s_axi_awready, "W1C ready dropped before its handshake");
      @(negedge clk);
      carrier_event = '0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_bready  = 1'b1;
      axi_wait();
      @(negedge clk);
      s_axi_bready = 1'b0;
      expect_read(12'h140, 32'h01);
      axi_write(12'h140, 32'h3F);
      expect_read(12'h140, 32'h00);
    end

    // Saturation
    @(negedge clk);
    carrier_event[6*6 + 5] = 1'b1;
    repeat (65534) @(negedge clk);
    carrier_event = '0;
    expect_read(12'h164, 32'hFFFE);
    @(negedge clk);
    carrier_event[6*6 + 5] = 1'b1;
    repeat (3) @(negedge clk);
    carrier_event = '0;
    expect_read(12'h164, 32'hFFFF);

    // Closed during initialization after it is running
    init_busy = 1'b1;
    repeat (4) @(negedge clk);
    expect_closed("state initialization", 20);
    init_busy = 1'b0;
    expect_read(12'h00C, 32'h0);

    // AXI reset alone: settings back to reset values, core registers kept
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    check(!s_axi_arready && !s_axi_awready, "ready in AXI reset");
    check(settings == {16'h0, RESET_P0, RESET_RS, RESET_R, RESET_Q}, "settings after AXI reset");
    check(carrier_mask == 8'hFF, "mask after AXI reset");
    axi_rst_n = 1'b1;
    expect_read(12'h014, 32'(RESET_R));
    expect_read(12'h108, 32'd2);
    expect_read(12'h100, 32'h3F);

    // Core reset alone: core registers cleared, settings kept, closed until
    // the settle time has passed
    axi_write(12'h01C, 32'h0000_7777);
    axi_write(12'h008, 32'h0000_01FF);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    check(!s_axi_arready && !s_axi_awready, "ready in core reset");
    rst_n = 1'b1;
    expect_closed("after core reset", 4);
    expect_read(12'h100, 32'h0);
    expect_read(12'h108, 32'h0);
    expect_read(12'h03C, 32'h0000_7777);

    // Requests across the fall of either reset, at every phase of axi_clk
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = -3; offset < 6; offset++) begin
        int taken_edge;
        for (int c = 0; c < 3; c++)
          pulse(1, 5);
        request_across_reset(1'b0, 1'b0, phase, offset, 12'h11C, 32'h0, 32'd3, 32'd0, taken_edge);
        request_across_reset(1'b0, 1'b1, phase, offset, 12'h01C, 32'h0000_2468 + 32'(offset + 3), 32'h0, 32'h0,
                             taken_edge);
        expect_read(12'h01C, 32'h0000_2468 + 32'(offset + 3));
        axi_write(12'h010, 32'h0000_0ABC);
        request_across_reset(1'b1, 1'b0, phase, offset, 12'h010, 32'h0, 32'h0000_0ABC, 32'(RESET_Q), taken_edge);
        request_across_reset(1'b1, 1'b1, phase, offset, 12'h010, 32'h0000_0DEF, 32'h0, 32'h0, taken_edge);
        expect_read(12'h010, taken_edge <= 4 ? 32'(RESET_Q) : 32'h0000_0DEF);
      end
    end

    // AXI reset inside a core reset with a write or read response waiting
    // and never taken: the response is low from the sixth core edge after
    // axi_rst_n falls and at every axi_clk edge after the release, and the
    // settings are at their reset values before the core reset ends
    for (int kind = 0; kind < 2; kind++) begin
      int fall;
      axi_write(12'h01C, 32'h000F_0000);
      axi_write(12'h008, 32'h0000_01FF);
      check(settings[79:60] == 20'hF0000, "p0 not committed");
      axi_wait();
      if (kind == 0) begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        s_axi_awaddr  = 12'h010;
        s_axi_wdata   = 32'h0000_0555;
        s_axi_wstrb   = 4'hF;
        while (!s_axi_awready) axi_wait();
      end else begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = 12'h000;
        while (!s_axi_arready) axi_wait();
      end
      @(negedge clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
      axi_wait();
      check(kind == 0 ? s_axi_bvalid : s_axi_rvalid, "response not waiting");
      repeat (3) @(negedge clk);
      rst_n = 1'b0;
      repeat (6) @(negedge clk);
      axi_rst_n = 1'b0;
      fall = core_cycle;
      repeat (8) begin
        @(negedge clk);
        if (core_cycle - fall >= 6)
          check(!s_axi_bvalid && !s_axi_rvalid, $sformatf("response at core edge %0d of the AXI reset", core_cycle - fall));
      end
      check(settings == {16'h0, RESET_P0, RESET_RS, RESET_R, RESET_Q}, "settings at the end of both resets");
      rst_n        = 1'b1;
      axi_rst_n    = 1'b1;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      repeat (40) begin
        axi_wait();
        check(!s_axi_bvalid && !s_axi_rvalid, "response after both resets");
        check(settings[79:60] == RESET_P0, "p0 after both resets");
      end
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    end

    // AXI reset alone with a read or write response waiting and never
    // taken, on both phases of axi_clk: the response is low from the sixth
    // core edge after axi_rst_n falls, and the next axi_clk edge after the
    // one that clears it is two core cycles later (the monitor above)
    for (int phase = 0; phase < 2; phase++) begin
      for (int kind = 0; kind < 2; kind++) begin
        int fall;
        int rise;
        int expected_edges [$];
        axi_wait();
        if (kind == 0) begin
          s_axi_awvalid = 1'b1;
          s_axi_wvalid  = 1'b1;
          s_axi_awaddr  = 12'h010;
          s_axi_wdata   = 32'h0000_0777;
          s_axi_wstrb   = 4'hF;
          #1;
          while (!s_axi_awready) axi_wait();
        end else begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr  = 12'h000;
          #1;
          while (!s_axi_arready) axi_wait();
        end
        @(negedge clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
        axi_wait();
        check(kind == 0 ? s_axi_bvalid : s_axi_rvalid, "response not waiting before the AXI reset");
        repeat (1 + phase) @(negedge clk);
        axi_rst_n = 1'b0;
        fall = core_cycle;
        axi_edge_cycles.delete();
        repeat (8) begin
          @(negedge clk);
          if (core_cycle - fall == 4)
            check(!axi_reset_n, "axi_reset_n high at core edge 4 of an AXI reset");
          if (core_cycle - fall >= 6)
            check(!s_axi_bvalid && !s_axi_rvalid,
                  $sformatf("response at core edge %0d of an AXI reset alone, phase %0d", core_cycle - fall, phase));
        end
        axi_rst_n = 1'b1;
        rise = core_cycle;
        repeat (2) @(negedge clk);
        check(!axi_reset_n, "axi_reset_n high at core edge 2 after the AXI reset");
        repeat (6) @(negedge clk);
        check(!s_axi_bvalid && !s_axi_rvalid, "response after an AXI reset alone");
        check(axi_reset_n, "axi_reset_n low at core edge 8 after the AXI reset");

        // Divided edges up to edge 7, every edge from 8 to the third after
        // the release, then edge 5 after the release
        expected_edges.delete();
        for (int edge_cycle = fall + 1; edge_cycle <= rise + 8; edge_cycle++) begin
          if (edge_cycle - fall >= 8 && edge_cycle - rise <= 3)
            expected_edges.push_back(edge_cycle);
          else if (edge_cycle - rise == 5 || edge_cycle - rise == 7)
            expected_edges.push_back(edge_cycle);
          else if (edge_cycle - fall < 8 && (edge_cycle - fall) % 2 == (phase == 0 ? 0 : 1))
            expected_edges.push_back(edge_cycle);
        end
        check(axi_edge_cycles == expected_edges,
              $sformatf("axi_clk edges in an AXI reset alone, phase %0d: %p from the fall at %0d, release at %0d",
                        phase, axi_edge_cycles, fall, rise));
      end
    end

    // A stream of reads, presented again in the axi_clk cycle after each
    // handshake or, when polling, as soon as the read data is taken. A write
    // raised 20 core cycles after the first read is taken within eight
    // axi_clk cycles, after at most one more read. Reads before it return
    // the old value and reads after it the new one.
    for (int polling = 0; polling < 2; polling++) begin
      int          write_cycle;
      int          write_taken;
      int          reads;
      int          reads_beside;
      logic [31:0] written;
      written = 32'h0000_1000 + 32'(polling);
      axi_write(12'h010, 32'h0000_0123);
      write_taken  = 0;
      reads        = 0;
      reads_beside = 0;
      fork
        begin
          int   taken;
          logic old_value;
          s_axi_araddr = 12'h010;
          s_axi_rready = 1'b1;
          axi_wait();
          s_axi_arvalid = 1'b1;
          while (reads < 40) begin
            axi_wait();
            if (s_axi_arvalid && s_axi_arready) begin
              taken     = core_cycle + 1;
              old_value = write_taken == 0;
              reads++;
              if (s_axi_awvalid && write_taken == 0)
                reads_beside++;
              if (polling == 1) begin
                @(negedge clk);
                s_axi_arvalid = 1'b0;
              end
              do axi_wait(); while (!s_axi_rvalid);
              check(s_axi_rdata == (old_value ? 32'h0000_0123 : written),
                    $sformatf("stream read %0d of KF_Q %h", reads, s_axi_rdata));
              @(negedge clk);
              s_axi_arvalid = 1'b1;
            end
          end
          s_axi_arvalid = 1'b0;
          s_axi_rready  = 1'b0;
        end
        begin
          repeat (20) @(negedge clk);
          s_axi_awvalid = 1'b1;
          s_axi_wvalid  = 1'b1;
          s_axi_awaddr  = 12'h010;
          s_axi_wdata   = written;
          s_axi_wstrb   = 4'hF;
          s_axi_bready  = 1'b1;
          write_cycle   = core_cycle;
          do axi_wait(); while (!(s_axi_awready && s_axi_wready) && core_cycle - write_cycle < 400);
          write_taken = core_cycle + 1;
          @(negedge clk);
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
          do axi_wait(); while (!s_axi_bvalid);
          @(negedge clk);
          s_axi_bready = 1'b0;
        end
      join
      check(write_taken - write_cycle <= 16,
            $sformatf("write beside a read stream (polling %0d) taken after %0d core cycles", polling, write_taken - write_cycle));
      check(reads_beside <= 1, $sformatf("%0d reads taken while the write waited", reads_beside));
      expect_read(12'h010, written);
    end

    // Both resets together
    @(negedge clk);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    expect_read(12'h03C, 32'(RESET_P0));
    expect_read(12'h10C, 32'h0);

    check(changes_between_edges == 0,
          $sformatf("handshake outputs changed %0d times between axi_clk edges", changes_between_edges));
    check(fast_edges > 0 && fast_edges_outside_reset == 0 && fast_edges_after_change == 0,
          $sformatf("%0d axi_clk edges one core cycle after another, %0d outside an AXI reset, %0d after an output change",
                    fast_edges, fast_edges_outside_reset, fast_edges_after_change));

    $display("srt_axi_regs_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("PASS srt_axi_regs_tb");
    else
      $display("FAIL srt_axi_regs_tb");
    $finish;
  end

endmodule
