// ============================================================================
// kangri_srt_xcheck_tb.sv : control outputs through power-up reset
// ============================================================================

`timescale 1ns / 1ps

module kangri_srt_xcheck_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real PERIOD_NS             = 1.25;
  localparam int  RESET_CYCLES          = 8;
  localparam int  CHECK_CYCLES          = 400;
  localparam int  REPORT_LIMIT          = 20;

  // Core edge of the power-up resets by which the AXI registers have taken
  // their reset, so every AXI control output is low from it. The slave
  // takes no request during the state initialization, so its readies stay
  // low for at least INIT_CYCLES after the release.
  localparam int  POWER_UP_CLEAR_EDGE   = 9;
  localparam int  INIT_CYCLES           = 147;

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

  int    cycle;
  int    release_cycle;
  int    check_cycles;
  int    unknown_cycles;
  int    high_cycles;
  int    first_high = -1;
  int    last_high = -1;
  int    data_cycles [3];
  int    reports;
  bit    cycle_unknown;
  bit    cycle_high;
  string start_name;

  function automatic bit unknown(input string bits);
    for (int i = 0; i < bits.len(); i++)
      if (bits[i] == "x" || bits[i] == "X" || bits[i] == "z" || bits[i] == "Z")
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string when();
    if (cycle <= release_cycle)
      return $sformatf("cycle %0d (reset cycle %0d)", cycle, cycle);
    return $sformatf("cycle %0d (%0d after the release)", cycle, cycle - release_cycle);
  endfunction

  task automatic report(input string message);
    if (reports < REPORT_LIMIT)
      $display("%s: %s", when(), message);
    reports++;
  endtask

  task automatic check_known(input string name, input string bits);
    if (unknown(bits)) begin
      cycle_unknown = 1'b1;
      report($sformatf("%s = %s", name, bits));
    end
  endtask

  // No request is made, so a response is never due
  task automatic check_low(input string name, input logic value);
    if (value !== 1'b0) begin
      cycle_high = 1'b1;
      if (first_high < 0)
        first_high = cycle;
      last_high = cycle;
      report($sformatf("%s = %b, expected 0", name, value));
    end
  endtask

  // Outputs settle after the rising edge and are sampled on the falling one,
  // where cycle counts the rising edges since power-up
  task automatic check_cycle();
    cycle_unknown = 1'b0;
    cycle_high    = 1'b0;
    if (cycle >= POWER_UP_CLEAR_EDGE) begin
      check_low("s_axi_bvalid", s_axi_bvalid);
      check_low("s_axi_rvalid", s_axi_rvalid);
      if (cycle <= release_cycle + INIT_CYCLES) begin
        check_low("s_axi_awready", s_axi_awready);
        check_low("s_axi_wready", s_axi_wready);
        check_low("s_axi_arready", s_axi_arready);
      end
    end
    if (cycle > release_cycle) begin
      check_known("tap_valid",     $sformatf("%b", tap_valid));
      check_known("axi_phase",     $sformatf("%b", axi_phase));
      check_known("scan_out",      $sformatf("%b", scan_out));
      check_known("s_axi_awready", $sformatf("%b", s_axi_awready));
      check_known("s_axi_wready",  $sformatf("%b", s_axi_wready));
      check_known("s_axi_bresp",   $sformatf("%b", s_axi_bresp));
      check_known("s_axi_arready", $sformatf("%b", s_axi_arready));
      check_known("s_axi_rresp",   $sformatf("%b", s_axi_rresp));
      data_cycles[0] += unknown($sformatf("%b", tap_bin));
      data_cycles[1] += unknown($sformatf("%b", tap_data));
      data_cycles[2] += unknown($sformatf("%b", s_axi_rdata));
    end
    unknown_cycles += cycle_unknown;
    high_cycles    += cycle_high;
  endtask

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
    if (!$value$plusargs("start=%s", start_name))
      start_name = "unknown";
    release_cycle = RESET_CYCLES;
    if ($test$plusargs("no_reset"))
      release_cycle = 0;

    // Both resets from power-up for the shortest length the specification
    // allows, released at a falling edge
    cycle = 0;
    if (release_cycle == 0) begin
      rst_n     = 1'b1;
      axi_rst_n = 1'b1;
      $display("start %s, resets skipped (+no_reset)", start_name);
    end
    while (cycle < release_cycle + check_cycles) begin
      @(negedge clk);
      cycle++;
      check_cycle();
      if (cycle == release_cycle) begin
        rst_n     = 1'b1;
        axi_rst_n = 1'b1;
        $display("start %s, rst_n and axi_rst_n low for %0d core cycles, released at %0.3f ns",
                 start_name, RESET_CYCLES, $realtime);
      end
    end

    if (reports > REPORT_LIMIT)
      $display("%0d further reports not shown", reports - REPORT_LIMIT);
    $display("AXI control outputs not low where they must be in %0d of %0d cycles, cycles %0d to %0d",
             high_cycles, cycle - POWER_UP_CLEAR_EDGE + 1, first_high, last_high);
    $display("control outputs X or Z in %0d of %0d cycles after the release", unknown_cycles,
             check_cycles);
    $display("data outputs X or Z (not checked): tap_bin %0d, tap_data %0d, s_axi_rdata %0d cycles",
             data_cycles[0], data_cycles[1], data_cycles[2]);
    if (unknown_cycles == 0 && high_cycles == 0 && check_cycles > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
