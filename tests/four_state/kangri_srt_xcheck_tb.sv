// ============================================================================
// kangri_srt_xcheck_tb.sv : X and Z check of the top's control outputs
// ============================================================================

`timescale 1ns / 1ps

module kangri_srt_xcheck_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real PERIOD_NS     = 1.25;
  localparam int  RESET_CYCLES  = 8;
  localparam int  CHECK_CYCLES  = 400;
  localparam int  REPORT_LIMIT  = 20;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [17:0]  scan_in;
  wire  [17:0]  scan_out;
  logic [7:0]   meas_valid;
  logic [63:0]  meas_bin;
  logic [639:0] meas_data;
  wire  [7:0]   tap_valid;
  wire  [63:0]  tap_bin;
  wire  [383:0] tap_data;
  wire          axi_phase;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  kangri_srt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .meas_valid    (meas_valid),
    .meas_bin      (meas_bin),
    .meas_data     (meas_data),
    .tap_valid     (tap_valid),
    .tap_bin       (tap_bin),
    .tap_data      (tap_data),
    .axi_phase     (axi_phase),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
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
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  cycle;
  int  check_cycles;
  int  failed_cycles;
  int  data_cycles [3];
  int  reports;
  bit  checking;
  bit  cycle_failed;

  function automatic bit unknown(input string bits);
    for (int i = 0; i < bits.len(); i++)
      if (bits[i] == "x" || bits[i] == "X" || bits[i] == "z" || bits[i] == "Z")
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check(input string name, input string bits);
    if (unknown(bits)) begin
      cycle_failed = 1'b1;
      if (reports < REPORT_LIMIT)
        $display("cycle %0d: %s = %s", cycle, name, bits);
      reports++;
    end
  endtask

  // Outputs settle after the rising edge and are sampled on the falling one
  always @(negedge clk) begin
    if (checking) begin
      cycle_failed = 1'b0;
      check("tap_valid",     $sformatf("%b", tap_valid));
      check("axi_phase",     $sformatf("%b", axi_phase));
      check("scan_out",      $sformatf("%b", scan_out));
      check("s_axi_awready", $sformatf("%b", s_axi_awready));
      check("s_axi_wready",  $sformatf("%b", s_axi_wready));
      check("s_axi_bvalid",  $sformatf("%b", s_axi_bvalid));
      check("s_axi_bresp",   $sformatf("%b", s_axi_bresp));
      check("s_axi_arready", $sformatf("%b", s_axi_arready));
      check("s_axi_rvalid",  $sformatf("%b", s_axi_rvalid));
      check("s_axi_rresp",   $sformatf("%b", s_axi_rresp));
      failed_cycles += cycle_failed;
      data_cycles[0] += unknown($sformatf("%b", tap_bin));
      data_cycles[1] += unknown($sformatf("%b", tap_data));
      data_cycles[2] += unknown($sformatf("%b", s_axi_rdata));
      cycle++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    meas_valid    = '0;
    meas_bin      = '0;
    meas_data     = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_rready  = 1'b1;
    if (!$value$plusargs("cycles=%d", check_cycles))
      check_cycles = CHECK_CYCLES;

    // Both resets together for the shortest length the specification allows
    if ($test$plusargs("no_reset")) begin
      rst_n     = 1'b1;
      axi_rst_n = 1'b1;
      $display("resets skipped (+no_reset)");
    end else begin
      #(RESET_CYCLES * PERIOD_NS);
      rst_n     = 1'b1;
      axi_rst_n = 1'b1;
      $display("rst_n and axi_rst_n low for %0d core cycles, released at %0.3f ns",
               RESET_CYCLES, $realtime);
    end

    checking = 1'b1;
    wait (cycle == check_cycles);
    checking = 1'b0;

    if (reports > REPORT_LIMIT)
      $display("%0d further reports not shown", reports - REPORT_LIMIT);
    $display("control outputs X or Z in %0d of %0d cycles", failed_cycles, check_cycles);
    $display("data outputs X or Z (not checked): tap_bin %0d, tap_data %0d, s_axi_rdata %0d cycles",
             data_cycles[0], data_cycles[1], data_cycles[2]);
    if (failed_cycles == 0 && check_cycles > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
