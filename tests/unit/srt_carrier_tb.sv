// ============================================================================
// srt_carrier_tb.sv : carrier partition against the reference model
// ============================================================================

`timescale 1ns / 1ps

module srt_carrier_tb #(
  parameter int ENGINES = srt_pkg::ENGINES
);

  localparam int MAX_CYCLES  = 65536;
  localparam int MAX_TAPS    = 16384;
  localparam int MAX_REPORTS = 64;
  localparam int MAX_EVENTS  = 256;
  localparam int EVENT_DELAY = 2;

  // --------------------------------------------------------------------------
  // Partition
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   carrier_id = 3'd0;
  logic         meas_valid = 1'b0;
  logic [7:0]   meas_bin = '0;
  logic [79:0]  meas_data = '0;
  logic         model_valid = 1'b0;
  logic [161:0] model_data = '0;
  logic [19:0]  cfg_q = '0;
  logic [19:0]  cfg_r = '0;
  logic [19:0]  cfg_rs = '0;
  logic [19:0]  cfg_p0 = '0;
  logic [1:0]   scan_out;
  logic         tap_valid;
  logic [7:0]   tap_bin;
  logic [47:0]  tap_data;
  logic         mom_valid;
  logic         mom_complete;
  logic [215:0] mom_data;
  logic [5:0]   sts_event;
  logic         sts_init_busy;

  always #0.625 clk = !clk;

  srt_carrier #(
    .ENGINES (ENGINES)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .carrier_id    (carrier_id),
    .meas_valid    (meas_valid),
    .meas_bin      (meas_bin),
    .meas_data     (meas_data),
    .tap_valid     (tap_valid),
    .tap_bin       (tap_bin),
    .tap_data      (tap_data),
    .mom_valid     (mom_valid),
    .mom_complete  (mom_complete),
    .mom_data      (mom_data),
    .model_valid   (model_valid),
    .model_data    (model_data),
    .cfg_q         (cfg_q),
    .cfg_r         (cfg_r),
    .cfg_rs        (cfg_rs),
    .cfg_p0        (cfg_p0),
    .cfg_kf_ctrl   (16'h0000),
    .sts_event     (sts_event),
    .sts_init_busy (sts_init_busy)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [335:0] stimulus [MAX_CYCLES];
  logic [87:0]  taps     [MAX_TAPS];
  logic [251:0] reports  [MAX_REPORTS];
  logic [35:0]  events   [MAX_EVENTS];

  string directory;
  int    cycles;
  int    tap_count;
  int    report_count;
  int    event_count;
  int    carrier;

  int errors = 0;
  int tap_index = 0;
  int report_index = 0;
  int event_index = 0;
  int tap_latency = -1;
  int loop_latency = -1;
  int drop_latency = -1;
  int init_cycles = 0;
  int busy_cycles = 0;

  task automatic apply(input int index);
    logic [335:0] word;
    word        = stimulus[index];
    meas_valid  = word[0];
    meas_bin    = word[8:1];
    meas_data   = word[88:9];
    model_valid = word[89];
    model_data  = word[251:90];
    cfg_q       = word[271:252];
    cfg_r       = word[291:272];
    cfg_rs      = word[311:292];
    cfg_p0      = word[331:312];
    rst_n       = !word[332];
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL %s", message);
  endtask

  // --------------------------------------------------------------------------
  // Output checks in cycle c
  // --------------------------------------------------------------------------

  task automatic check_outputs(input int c);
    int sent;

    // Taps
    if (tap_valid) begin
      if (tap_index >= tap_count) begin
        fail($sformatf("cycle %0d: unexpected tap for bin %0d", c, tap_bin));
      end else begin
        sent = int'(taps[tap_index][87:56]);
        if (tap_bin !== taps[tap_index][55:48] || tap_data !== taps[tap_index][47:0])
          fail($sformatf("cycle %0d: tap %0d bin %0d data %h, expected bin %0d data %h",
                         c, tap_index, tap_bin, tap_data, taps[tap_index][55:48],
                         taps[tap_index][47:0]));
        if (tap_latency < 0)
          tap_latency = c - sent;
        else if (c - sent != tap_latency)
          fail($sformatf("cycle %0d: tap latency %0d, earlier %0d", c, c - sent, tap_latency));
        tap_index++;
      end
    end

    // Moment reports
    if (mom_valid) begin
      if (report_index >= report_count) begin
        fail($sformatf("cycle %0d: unexpected report", c));
      end else begin
        sent = int'(reports[report_index][251:220]);
        if (mom_complete !== reports[report_index][216])
          fail($sformatf("cycle %0d: report %0d complete %b", c, report_index, mom_complete));
        else if (mom_complete && mom_data !== reports[report_index][215:0])
          fail($sformatf("cycle %0d: report %0d moments %h, expected %h", c, report_index,
                         mom_data, reports[report_index][215:0]));
        if (mom_complete) begin
          if (loop_latency < 0)
            loop_latency = c - sent;
          else if (c - sent != loop_latency)
            fail($sformatf("cycle %0d: report latency %0d, earlier %0d", c, c - sent,
                           loop_latency));
        end else if (c - sent > drop_latency) begin
          drop_latency = c - sent;
        end
        if (sts_event[5:4] !== {mom_complete, !mom_complete})
          fail($sformatf("cycle %0d: report events %b", c, sts_event[5:4]));
        report_index++;
      end
    end else if (sts_event[5:4] != 2'b00) begin
      fail($sformatf("cycle %0d: report events %b without a report", c, sts_event[5:4]));
    end

    // Bin and model events
    if (event_index < event_count && c == int'(events[event_index][35:4]) + EVENT_DELAY) begin
      if (sts_event[3:0] !== events[event_index][3:0])
        fail($sformatf("cycle %0d: events %b, expected %b", c, sts_event[3:0],
                       events[event_index][3:0]));
      event_index++;
    end else if (sts_event[3:0] != 4'b0000) begin
      fail($sformatf("cycle %0d: unexpected events %b", c, sts_event[3:0]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("dir=%s", directory))
      directory = "";
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 0;
    if (!$value$plusargs("taps=%d", tap_count))
      tap_count = 0;
    if (!$value$plusargs("reports=%d", report_count))
      report_count = 0;
    if (!$value$plusargs("events=%d", event_count))
      event_count = 0;
    if (!$value$plusargs("carrier=%d", carrier))
      carrier = 0;
    if (cycles > 0)
      $readmemh({directory, "stimulus.hex"}, stimulus, 0, cycles - 1);
    if (tap_count > 0)
      $readmemh({directory, "taps.hex"}, taps, 0, tap_count - 1);
    if (report_count > 0)
      $readmemh({directory, "reports.hex"}, reports, 0, report_count - 1);
    if (event_count > 0)
      $readmemh({directory, "events.hex"}, events, 0, event_count - 1);
    carrier_id = 3'(carrier);

    // Reset with the settings of the first cycle
    @(negedge clk);
    apply(0);
    meas_valid  = 1'b0;
    model_valid = 1'b0;
    rst_n       = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    // Bins during initialization are ignored and not counted
    for (int c = 0; c < 400 && (c < 4 || sts_init_busy); c++) begin
      @(negedge clk);
      meas_valid = (c % 8 == 4);
      meas_bin   = 8'(c / 8);
      if (sts_init_busy)
        init_cycles++;
      if (tap_valid || mom_valid || sts_event != '0)
        fail($sformatf("output during initialization, cycle %0d", c));
    end
    meas_valid = 1'b0;
    if (sts_init_busy)
      fail("initialization does not end");
    repeat (20) @(negedge clk);
    if (tap_valid || mom_valid || sts_event != '0)
      fail("output after initialization");

    // Vectors
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      check_outputs(c);
      apply(c);
      if (sts_init_busy)
        busy_cycles++;
    end

    if (tap_index != tap_count)
      fail($sformatf("%0d of %0d taps", tap_index, tap_count));
    if (report_index != report_count)
      fail($sformatf("%0d of %0d reports", report_index, report_count));
    if (event_index != event_count)
      fail($sformatf("%0d of %0d events", event_index, event_count));

    $display("ENGINES %0d: initialization %0d cycles, %0d after the vector reset", ENGINES,
             init_cycles, busy_cycles);
    $display("ENGINES %0d: meas_valid to tap_valid %0d cycles", ENGINES, tap_latency);
    $display("ENGINES %0d: bin 255 meas_valid to mom_valid %0d cycles", ENGINES, loop_latency);
    $display("ENGINES %0d: dropping bin to incomplete mom_valid at most %0d cycles", ENGINES,
             drop_latency);
    $display("ENGINES %0d: %0d taps, %0d reports, %0d events checked", ENGINES, tap_index,
             report_index, event_index);
    if (errors == 0)
      $display("PASS srt_carrier_tb");
    else
      $display("FAIL srt_carrier_tb, %0d errors", errors);
    $finish;
  end

endmodule
