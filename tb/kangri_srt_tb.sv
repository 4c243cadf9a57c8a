// ============================================================================
// kangri_srt_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module kangri_srt_tb;

  // ==========================================================================
  // Sizes, addresses and reset values
  // ==========================================================================

  localparam int CARRIERS   = 8;
  localparam int BINS       = 256;
  localparam int MAX_BLOCKS = 32;
  localparam int MAX_SLOTS  = MAX_BLOCKS * CARRIERS * BINS;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CAPS      = 12'h004;
  localparam logic [11:0] ADDR_CTRL      = 12'h008;
  localparam logic [11:0] ADDR_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_KF_Q      = 12'h010;
  localparam logic [11:0] ADDR_KF_R      = 12'h014;
  localparam logic [11:0] ADDR_KF_RS     = 12'h018;
  localparam logic [11:0] ADDR_KF_P0     = 12'h01C;
  localparam logic [11:0] ADDR_KF_CTRL   = 12'h020;
  localparam logic [11:0] ADDR_ACT_Q     = 12'h030;
  localparam logic [11:0] ADDR_ACT_R     = 12'h034;
  localparam logic [11:0] ADDR_ACT_RS    = 12'h038;
  localparam logic [11:0] ADDR_ACT_P0    = 12'h03C;
  localparam logic [11:0] ADDR_ACT_CTRL  = 12'h040;
  localparam logic [11:0] ADDR_FIT_COUNT = 12'h050;
  localparam logic [11:0] ADDR_FIT_LAST  = 12'h054;
  localparam logic [11:0] ADDR_MODEL     = 12'h060;
  localparam logic [11:0] ADDR_CSTS      = 12'h100;
  localparam logic [11:0] ADDR_CBLOCKS   = 12'h104;
  localparam logic [11:0] ADDR_CDROPS    = 12'h108;
  localparam logic [11:0] ADDR_CLATE     = 12'h10C;

  localparam logic [31:0] ID_VALUE   = 32'h5352_5401;
  localparam logic [19:0] RESET_Q    = 20'h00069;
  localparam logic [19:0] RESET_R    = 20'h028F6;
  localparam logic [19:0] RESET_RS   = 20'h393E5;
  localparam logic [19:0] RESET_P0   = 20'h40000;
  localparam logic [7:0]  RESET_MASK = 8'hFF;

  localparam int EV_ORDER       = 0;
  localparam int EV_SPACING     = 1;
  localparam int EV_DROP        = 2;
  localparam int EV_LATE_MODEL  = 3;
  localparam int EV_INCOMPLETE  = 4;
  localparam int EV_LATE_REPORT = 5;

  localparam logic [47:0] TAP_NONE  = 48'hFFFF_FFFF_FFFF;

  // Rows written by the state initialization, one per cycle. Row n is
  // written in cycle n + INIT_FIRST_ROW_CYCLE after rst_n rises at the top.
  localparam int INIT_MIN_CYCLES      = 147;
  localparam int INIT_FIRST_ROW_CYCLE = 25;

  // A bin 0 outside a block waits RESTART_CYCLES - floor(8/ENGINES) j
  // cycles after the last accepted bin j
  localparam int RESTART_CYCLES = 117;

  // Cycles from a bin's meas_valid to its tap_valid, by ENGINES - 1
  localparam int TAP_LATENCY [4] = '{48, 44, 42, 42};

  // Delivery from the broadcast register to the partition model register
  localparam int MODEL_DELIVERY = 2;

  localparam int AXI_TIMEOUT    = 4000;
  localparam int TAP_TIMEOUT    = 400;
  localparam int GAP_NOMINAL    = 48;

  // Core edges, counted from the first edge after the reset port falls.
  // BVALID and RVALID are low from RESPONSE_CLEAR_EDGE of an AXI reset and
  // from POWER_UP_CLEAR_EDGE of both resets at power-up, and no transfer is
  // taken after LAST_TAKE_EDGE of either reset. An axi_clk edge comes at
  // least AXI_CHANGE_SPACING core edges after a change of an AXI output.
  localparam int RESPONSE_CLEAR_EDGE = 6;
  localparam int POWER_UP_CLEAR_EDGE = 9;
  localparam int LAST_TAKE_EDGE      = 4;
  localparam int AXI_CHANGE_SPACING  = 2;

  // Overlap of both resets from which the reset p0 is certain to reach the
  // state initialization
  localparam int BOTH_OVERLAP_MIN = 4;

  // Longest wait of a write behind a stream of reads with RREADY high, in
  // axi_clk edges from the first edge with both write valids high to the
  // edge that takes the write, for a read answered at the edge after it is
  // taken:
  //   1  a read response waits, so no address is taken
  //   2  one read is taken beside the write valids, and the write is owed
  //   3  that read's response is taken
  //   4  AWREADY and WREADY rise, no response waiting and a write owed
  //   5  the write is taken
  // Each further edge of read latency adds one edge at 1 and one at 3.
  localparam int WRITE_WAIT_BOUND = 5;

  // Reset assertion points of the ready sweeps, a quarter core cycle apart
  localparam int RESET_PHASES = 16;

  typedef struct packed {
    logic [19:0] q;
    logic [19:0] r;
    logic [19:0] rs;
    logic [19:0] p0;
    logic [15:0] kf_ctrl;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{q: RESET_Q, r: RESET_R, rs: RESET_RS, p0: RESET_P0,
                                           kf_ctrl: 16'h0000};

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

  // ==========================================================================
  // Clock, cycle count and watchdog
  // ==========================================================================

  real    period_ns = 1.25;
  longint cycle     = 0;
  longint watchdog_cycles = 200000;
  logic   axi_edge_passed = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Every bench action happens at a falling edge, where cycle numbers the
  // cycle that the next rising edge closes.
  always @(posedge clk) begin
    cycle           <= cycle + 1;
    axi_edge_passed <= axi_phase;
  end

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL watchdog expired at cycle %0d", cycle);
      $finish;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int    errors = 0;
  string test_name = "workload";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Tap messages have their own cap so that status failures stay visible
  int tap_errors = 0;

  function automatic void fail_tap(input string message);
    errors++;
    tap_errors++;
    if (tap_errors <= 16)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Fixed-point reference of the data path
  // ==========================================================================

  `include "tb/kangri_srt_reference.svh"

  longint fill_const [CARRIERS][3][3];

  function automatic longint vq_of(input int n);
    return longint'(2 * n - 2047);
  endfunction

  function automatic longint p2q_of(input int n);
    return vq_of(n) * vq_of(n) - 1398101;
  endfunction

  function automatic longint model_coef(input logic [161:0] model, input int j, input int k);
    return field({54'd0, model}, 3 * j + k, 18);
  endfunction

  // r0 is the step of the reference and does not enter the prediction
  function automatic void model_eval(input logic [161:0] model, input int n, output longint xp [3]);
    longint vq;
    vq = vq_of(n);
    for (int k = 0; k < 3; k++)
      xp[k] = sat((model_coef(model, 1, k) * vq * 2048 + model_coef(model, 2, k) * vq * vq) >>> 19, 21);
  endfunction

  // Butterfly fields (a re, a im, b re, b im) of the half rotation of x, Q14
  function automatic void half_turn(input longint x [3], output longint fields [4]);
    longint t [3];
    longint sn [3];
    longint u, u2, c, sf;
    for (int k = 0; k < 3; k++)
      t[k] = x[k] >>> 5;
    u  = (t[0] * t[0] + t[1] * t[1] + t[2] * t[2]) >>> 14;
    u2 = (u * u) >>> 14;
    c  = 16384 - (u >>> 1) + ((683 * u2) >>> 14);
    sf = 16384 - ((2731 * u) >>> 14) + ((137 * u2) >>> 14);
    for (int k = 0; k < 3; k++)
      sn[k] = (t[k] * sf) >>> 14;
    fields[0] = sat(c, 16);
    fields[1] = sat(-sn[0], 16);
    fields[2] = sat(sn[2], 16);
    fields[3] = sat(-sn[1], 16);
  endfunction

  // Butterfly product: a' = a A - conj(b) B, b' = b A + conj(a) B
  function automatic void compose(input longint f [4], input longint g [4], output longint h [4]);
    h[0] = f[0] * g[0] - f[1] * g[1] - f[2] * g[2] - f[3] * g[3];
    h[1] = f[0] * g[1] + f[1] * g[0] - f[2] * g[3] + f[3] * g[2];
    h[2] = f[2] * g[0] - f[3] * g[1] + f[0] * g[2] + f[1] * g[3];
    h[3] = f[2] * g[1] + f[3] * g[0] + f[0] * g[3] - f[1] * g[2];
  endfunction

  function automatic logic [47:0] tap_gen(input longint x [3], input longint reference [4]);
    longint      turn [4];
    longint      product [4];
    logic [47:0] word;
    half_turn(x, turn);
    compose(turn, reference, product);
    for (int k = 0; k < 4; k++)
      word[12 * k +: 12] = 12'(sat((product[k] + 131072) >>> 18, 12));
    return word;
  endfunction

  // R3 to R5
  function automatic void turn_reference(inout longint reference [4], input longint step [3]);
    longint turn [4];
    longint product [4];
    longint m [4];
    longint norm;
    longint f;
    half_turn(step, turn);
    compose(turn, reference, product);
    norm = 0;
    for (int k = 0; k < 4; k++) begin
      m[k] = (product[k] + 8192) >>> 14;
      norm += m[k] * m[k];
    end
    f = ((longint'(3) <<< 28) - norm) >>> 15;
    for (int k = 0; k < 4; k++)
      reference[k] = sat((m[k] * f + 8192) >>> 14, 16);
  endfunction

  // R1: whole 2^-13 rad units of rem + 8 r0, the rest kept
  function automatic void split_step(inout longint remainder [3], input logic [161:0] model,
                                     output longint turn [3]);
    longint total;
    for (int k = 0; k < 3; k++) begin
      total        = sat(remainder[k] + 8 * model_coef(model, 0, k), 21);
      remainder[k] = total & 31;
      turn[k]      = total - remainder[k];
    end
  endfunction

  // Fill-in constants, round(2^12 sum P_j(v) v^i) with ties up
  task automatic compute_fill_constants();
    logic signed [127:0] sum;
    logic signed [127:0] term;
    int                  scale;
    for (int c = 0; c < CARRIERS; c++)
      for (int j = 0; j < 3; j++)
        for (int i = 0; i < 3; i++) begin
          sum = 0;
          for (int k = 0; k < BINS; k++) begin
            term = (j == 0) ? 128'sd1 : ((j == 1) ? 128'(vq_of(256 * c + k)) : 128'(p2q_of(256 * c + k)));
            for (int power = 0; power < i; power++)
              term = term * 128'(vq_of(256 * c + k));
            sum += term;
          end
          scale = ((j == 0) ? 0 : ((j == 1) ? 11 : 22)) + 11 * i;
          if (scale == 0)
            fill_const[c][j][i] = longint'(sum <<< 12);
          else
            fill_const[c][j][i] = longint'(((sum <<< 12) + (128'sd1 <<< (scale - 1))) >>> scale);
        end
  endtask

  function automatic longint fill_moment(input logic [161:0] model, input int c, input int j, input int k);
    longint acc;
    acc = 0;
    for (int i = 1; i < 3; i++)
      acc += model_coef(model, i, k) * fill_const[c][j][i];
    return sat(acc >>> 15, 24);
  endfunction

  function automatic logic [161:0] model_fit(input longint sums [9]);
    logic [161:0] model;
    longint a0, a1, a2;
    model = '0;
    for (int k = 0; k < 3; k++) begin
      a0 = sums[k] >>> 8;
      a1 = (12288 * sums[3 + k]) >>> 20;
      a2 = (46080 * sums[6 + k]) >>> 20;
      model[18 * k +: 18]       = 18'(sat(a0 - ((349525 * a2) >>> 20), 18));
      model[18 * (3 + k) +: 18] = 18'(sat(a1, 18));
      model[18 * (6 + k) +: 18] = 18'(sat(a2, 18));
    end
    return model;
  endfunction

  // ==========================================================================
  // Reference state of the partitions and the spine
  // ==========================================================================

  // Stored state, and the second variant of a block whose model or settings
  // the bench cannot know in advance
  longint ref_x     [CARRIERS][BINS][3];
  longint ref_l     [CARRIERS][BINS][6];
  longint alt_x     [CARRIERS][BINS][3];
  longint alt_l     [CARRIERS][BINS][6];
  bit     alt_written [CARRIERS][BINS];
  longint ref_moments [CARRIERS][9];
  longint alt_moments [CARRIERS][9];

  settings_t    committed;
  settings_t    staged;
  logic [7:0]   carrier_mask;
  bit           dual_open [CARRIERS];

  logic [161:0] spine_model;
  logic [161:0] spine_model_before;
  longint       step_total [3];
  int           fit_count;
  logic [15:0]  fit_last;
  longint       last_broadcast;

  // Reference rotation. Shadow and remainder are the same in every
  // partition; the values before the last broadcast serve a block that
  // may have missed it.
  longint shadow [4];
  longint shadow_before [4];
  longint remainder [3];
  longint last_turn [3];
  longint pending [CARRIERS][3];
  longint pending_before [CARRIERS][3];
  int     broadcasts [CARRIERS];
  int     broadcasts_before [CARRIERS];
  bit     settling [CARRIERS];
  bit     block_dropped [CARRIERS];
  int     dropped_bin [CARRIERS];

  // Block plan taken at bin 0: variant 0, and variant 1 while a dual is open
  settings_t    plan_settings [2][CARRIERS];
  logic [161:0] plan_model [2][CARRIERS];
  longint       plan_step [2][CARRIERS][3];
  longint       plan_reference [2][CARRIERS][4];
  bit           plan_settle [2][CARRIERS];
  longint       plan_held [2][CARRIERS][3];
  int           plan_held_from [2][CARRIERS];
  longint       plan_pending [2][CARRIERS][3];
  int           plan_broadcasts [2][CARRIERS];

  // Bin rules
  int     bin_state [CARRIERS];
  longint last_accept [CARRIERS];
  longint engine_last [CARRIERS][4];
  int     last_bin [CARRIERS];
  int     open_block [CARRIERS];
  longint block_open_cycle [CARRIERS];
  longint block_close_cycle [CARRIERS];
  bit     block_complete [CARRIERS][MAX_BLOCKS * 4];

  localparam int STATE_IDLE     = 0;
  localparam int STATE_OPEN     = 1;
  localparam int STATE_IGNORING = 2;

  // Expected status
  logic [5:0] sticky_must [CARRIERS];
  logic [5:0] sticky_may  [CARRIERS];
  int         count_blocks [CARRIERS];
  int         count_drops [CARRIERS];
  int         count_late [CARRIERS];
  bit         drops_known [CARRIERS];

  int engines = 1;
  int spacing = 8;

  task automatic reference_core_reset();
    longint root;
    root = initial_root(longint'(committed.p0));
    for (int c = 0; c < CARRIERS; c++) begin
      for (int k = 0; k < BINS; k++) begin
        for (int i = 0; i < 3; i++)
          ref_x[c][k][i] = 0;
        for (int i = 0; i < 6; i++)
          ref_l[c][k][i] = (i < 3) ? root : 0;
      end
      for (int i = 0; i < 9; i++)
        ref_moments[c][i] = 0;
      for (int i = 0; i < 3; i++) begin
        pending[c][i]        = 0;
        pending_before[c][i] = 0;
      end
      broadcasts[c]        = 0;
      broadcasts_before[c] = 0;
      settling[c]          = 1'b1;
      first_settle_done[c] = 0;
      block_dropped[c]     = 1'b0;
      dropped_bin[c]       = BINS;
      for (int v = 0; v < 2; v++) begin
        plan_settings[v][c]  = committed;
        plan_model[v][c]     = '0;
        plan_settle[v][c]    = 1'b1;
        plan_held_from[v][c] = BINS;
        for (int i = 0; i < 3; i++) begin
          plan_step[v][c][i]    = 0;
          plan_held[v][c][i]    = 0;
          plan_pending[v][c][i] = 0;
        end
        for (int i = 0; i < 4; i++)
          plan_reference[v][c][i] = (i == 0) ? 16384 : 0;
        plan_broadcasts[v][c] = 0;
      end
      dual_open[c]         = 1'b0;
      bin_state[c]         = STATE_IDLE;
      last_accept[c]       = -1000;
      for (int e = 0; e < 4; e++)
        engine_last[c][e] = -1000;
      last_bin[c]          = -1;
      block_open_cycle[c]  = -1;
      block_close_cycle[c] = -1;
      sticky_must[c]       = '0;
      sticky_may[c]        = '0;
      count_blocks[c]      = 0;
      count_drops[c]       = 0;
      count_late[c]        = 0;
      drops_known[c]       = 1'b1;
    end
    spine_model        = '0;
    spine_model_before = '0;
    fit_count          = 0;
    fit_last           = '0;
    last_broadcast     = -100000;
    for (int i = 0; i < 3; i++)
      step_total[i] = 0;
    for (int i = 0; i < 4; i++) begin
      shadow[i]        = (i == 0) ? 16384 : 0;
      shadow_before[i] = shadow[i];
    end
    for (int i = 0; i < 3; i++) begin
      remainder[i] = 0;
      last_turn[i] = 0;
    end
  endtask

  task automatic reference_axi_reset();
    committed    = SETTINGS_RESET;
    staged       = SETTINGS_RESET;
    carrier_mask = RESET_MASK;
  endtask

  // Expected tap of one accepted bin under plan variant v; updates the
  // stored state of that variant
  function automatic logic [47:0] reference_bin(input int c, input int k, input logic [79:0] word,
                                                input int v);
    longint      e [3];
    longint      w [3];
    longint      xp [3];
    longint      xs [3];
    longint      l [6];
    longint      xn [3];
    longint      ln [6];
    longint      reference [4];
    longint      xm;
    longint      terms [9];
    logic [47:0] tap;
    int          n;
    n = 256 * c + k;
    for (int i = 0; i < 4; i++)
      reference[i] = plan_reference[v][c][i];
    for (int i = 0; i < 6; i++)
      l[i] = ref_l[c][k][i];

    // Settling: taps of Q, x = 0 written, L kept
    if (plan_settle[v][c]) begin
      for (int i = 0; i < 3; i++)
        xn[i] = 0;
      for (int i = 0; i < 6; i++)
        ln[i] = l[i];
      for (int i = 0; i < 9; i++)
        terms[i] = 0;
      tap = tap_gen(xn, reference);
    end else begin
      for (int i = 0; i < 3; i++)
        xs[i] = ref_x[c][k][i] - ((k >= plan_held_from[v][c]) ? plan_held[v][c][i] : plan_step[v][c][i]);
      stokes_map(word, longint'(plan_settings[v][c].rs), e, w);
      model_eval(plan_model[v][c], n, xp);
      kalman(xs, l, e, w, xp, longint'(plan_settings[v][c].q), longint'(plan_settings[v][c].r), xn, ln);
      for (int i = 0; i < 3; i++) begin
        xm = (xn[i] + 128) >>> 8;
        terms[i]     = xm * 4;
        terms[3 + i] = (vq_of(n) * xm + 256) >>> 9;
        terms[6 + i] = (p2q_of(n) * xm + 524288) >>> 20;
      end
      tap = tap_gen(xn, reference);
    end

    if (v == 1) begin
      for (int i = 0; i < 3; i++)
        alt_x[c][k][i] = xn[i];
      for (int i = 0; i < 6; i++)
        alt_l[c][k][i] = ln[i];
      alt_written[c][k] = 1'b1;
      for (int i = 0; i < 9; i++)
        alt_moments[c][i] += terms[i];
    end else begin
      for (int i = 0; i < 3; i++)
        ref_x[c][k][i] = xn[i];
      for (int i = 0; i < 6; i++)
        ref_l[c][k][i] = ln[i];
      for (int i = 0; i < 9; i++)
        ref_moments[c][i] += terms[i];
    end
    return tap;
  endfunction

  // Plan of a block from the state at its bin 0. A late variant has not
  // seen the last broadcast: its turn pends for the next block and counts
  // towards it.
  task automatic plan_block(input int c, input int v, input settings_t settings,
                            input logic [161:0] model, input bit late, input int hold_from,
                            input longint previous_step [3]);
    int count;
    plan_settings[v][c] = settings;
    plan_model[v][c]    = model;
    for (int i = 0; i < 3; i++) begin
      plan_step[v][c][i]    = late ? pending_before[c][i] : pending[c][i];
      plan_pending[v][c][i] = late ? last_turn[i] : 0;
    end
    for (int i = 0; i < 4; i++)
      plan_reference[v][c][i] = late ? shadow_before[i] : shadow[i];
    count                 = late ? broadcasts_before[c] : broadcasts[c];
    plan_broadcasts[v][c] = late ? 1 : 0;
    plan_settle[v][c]     = settling[c] || count >= 2;

    // Bins that the dropped block did not write take the held step
    plan_held_from[v][c] = BINS;
    for (int i = 0; i < 3; i++)
      plan_held[v][c][i] = 0;
    if (hold_from < BINS && !plan_settle[v][c]) begin
      plan_held_from[v][c] = hold_from;
      for (int i = 0; i < 3; i++)
        plan_held[v][c][i] = sat(previous_step[i] + plan_step[v][c][i], 21);
    end
  endtask

  // State after bin 0 as variant v has it
  // Copy of one carrier's block plan
  task automatic plan_copy(input int c, input int from, input int to);
    plan_settings[to][c]   = plan_settings[from][c];
    plan_model[to][c]      = plan_model[from][c];
    plan_settle[to][c]     = plan_settle[from][c];
    plan_held_from[to][c]  = plan_held_from[from][c];
    plan_broadcasts[to][c] = plan_broadcasts[from][c];
    for (int i = 0; i < 3; i++) begin
      plan_step[to][c][i]    = plan_step[from][c][i];
      plan_held[to][c][i]    = plan_held[from][c][i];
      plan_pending[to][c][i] = plan_pending[from][c][i];
    end
    for (int i = 0; i < 4; i++)
      plan_reference[to][c][i] = plan_reference[from][c][i];
  endtask

  task automatic plan_apply(input int c, input int v);
    for (int i = 0; i < 3; i++)
      pending[c][i] = plan_pending[v][c][i];
    broadcasts[c] = plan_broadcasts[v][c];
    settling[c]   = plan_settle[v][c];
  endtask

  // Keeps the second variant of a dual block in place of the first
  task automatic reference_take_variant(input int c);
    for (int k = 0; k < BINS; k++)
      if (alt_written[c][k]) begin
        for (int i = 0; i < 3; i++)
          ref_x[c][k][i] = alt_x[c][k][i];
        for (int i = 0; i < 6; i++)
          ref_l[c][k][i] = alt_l[c][k][i];
      end
    for (int i = 0; i < 9; i++)
      ref_moments[c][i] = alt_moments[c][i];
    plan_copy(c, 1, 0);
    plan_apply(c, 0);
  endtask

  // Fit round over the complete reports listed in joined
  task automatic reference_round(input logic [7:0] joined);
    longint sums [9];
    for (int i = 0; i < 9; i++)
      sums[i] = 0;
    for (int c = 0; c < CARRIERS; c++)
      for (int j = 0; j < 3; j++)
        for (int k = 0; k < 3; k++)
          sums[3 * j + k] += joined[c] ? ref_moments[c][3 * j + k] : fill_moment(spine_model, c, j, k);
    spine_model_before = spine_model;
    spine_model        = model_fit(sums);
    fit_count++;
    fit_last           = {~joined, joined};
    for (int k = 0; k < 3; k++)
      step_total[k] += model_coef(spine_model, 0, k);

    // R1 and the shadow turn, in every partition whether it runs or not
    shadow_before = shadow;
    split_step(remainder, spine_model, last_turn);
    turn_reference(shadow, last_turn);
    for (int c = 0; c < CARRIERS; c++) begin
      pending_before[c]    = pending[c];
      broadcasts_before[c] = broadcasts[c];
      for (int i = 0; i < 3; i++)
        pending[c][i] = sat(pending[c][i] + last_turn[i], 21);
      if (broadcasts[c] < 2)
        broadcasts[c]++;
    end
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================

  logic [31:0]  case_settings [16];
  logic [79:0]  case_meas     [MAX_SLOTS];
  logic [3:0]   case_valid    [MAX_SLOTS];
  logic [7:0]   case_bin      [MAX_SLOTS];
  logic [47:0]  case_taps     [MAX_SLOTS];
  logic [161:0] case_model    [MAX_BLOCKS];
  int           case_blocks = 0;
  string        case_name;
  settings_t    case_setup;
  logic [7:0]   case_mask;

  task automatic load_case(input string name);
    string folder;
    int    handle;
    folder    = {"tests/cases/", name, "/"};
    case_name = name;
    handle    = $fopen({folder, "settings.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s not found in %s", name, folder));
      case_blocks = 0;
      return;
    end
    $fclose(handle);
    foreach (case_settings[i])
      case_settings[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "settings.hex"}, case_settings);
    $readmemh({folder, "meas.hex"}, case_meas);
    $readmemh({folder, "valid.hex"}, case_valid);
    $readmemh({folder, "bin.hex"}, case_bin);
    $readmemh({folder, "taps.hex"}, case_taps);
    $readmemh({folder, "model.hex"}, case_model);
    case_blocks = int'(case_settings[0]);
    if (case_settings[0] == 32'hFFFF_FFFF || case_blocks < 2 || case_blocks > MAX_BLOCKS) begin
      fail($sformatf("case %s not readable", name));
      case_blocks = 0;
    end
    case_setup.q       = case_settings[1][19:0];
    case_setup.r       = case_settings[2][19:0];
    case_setup.rs      = case_settings[3][19:0];
    case_setup.p0      = case_settings[4][19:0];
    case_setup.kf_ctrl = case_settings[6][15:0];
    case_mask          = case_settings[5][7:0];
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Handshakes are judged at a falling edge with axi_phase high, which is
  // followed by an axi_clk edge; signals change at the falling edge after it.
  longint axi_accept_cycle;
  longint axi_response_cycle;
  bit     axi_abort = 1'b0;
  bit     axi_failed;

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    s_axi_awprot  = 3'b000;
    s_axi_arprot  = 3'b000;
  endtask

  task automatic axi_align();
    int guard;
    guard = 0;
    while (!axi_edge_passed && guard < AXI_TIMEOUT) begin
      @(negedge clk);
      guard++;
    end
  endtask

  // Every transfer runs in one process, so that its body is built once and
  // not inlined at each call site, which made the build take tens of minutes
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_strobe;
  bit          request_align;
  logic [31:0] request_rdata;
  int          axi_requests = 0;
  int          axi_served = 0;

  task automatic axi_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, input bit align, output logic [31:0] rdata);
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    request_strobe  = strobe;
    request_align   = align;
    axi_requests++;
    wait (axi_served == axi_requests);
    rdata = request_rdata;
  endtask

  initial begin
    forever begin
      wait (axi_requests != axi_served);
      axi_execute(request_write, request_address, request_wdata, request_strobe, request_align,
                  request_rdata);
      axi_served++;
    end
  end

  task automatic axi_execute(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             input logic [3:0] strobe, input bit align, output logic [31:0] rdata);
    bit address_done;
    bit data_done;
    bit response_done;
    bit take_address;
    bit take_data;
    int guard;
    axi_failed       = 1'b0;
    axi_accept_cycle = -1;
    rdata            = 32'hDEAD_BEEF;
    if (align)
      axi_align();
    if (write) begin
      s_axi_awaddr  = address;
      s_axi_wdata   = wdata;
      s_axi_wstrb   = strobe;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      s_axi_bready  = 1'b1;
    end else begin
      s_axi_araddr  = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = 1'b1;
    end
    address_done  = 1'b0;
    data_done     = !write;
    response_done = 1'b0;
    guard         = 0;

    while (!response_done) begin
      @(negedge clk);
      guard++;
      if (axi_abort) begin
        axi_idle();
        axi_failed = 1'b1;
        return;
      end
      if (guard > AXI_TIMEOUT) begin
        fail($sformatf("AXI %s of 0x%03h timed out", write ? "write" : "read", address));
        axi_idle();
        axi_failed = 1'b1;
        return;
      end
      if (axi_phase !== 1'b1)
        continue;

      // Response
      if (address_done && data_done) begin
        if (write ? s_axi_bvalid : s_axi_rvalid) begin
          if ((write ? s_axi_bresp : s_axi_rresp) != 2'b00)
            fail($sformatf("AXI response %0d to 0x%03h is not OKAY", write ? s_axi_bresp : s_axi_rresp, address));
          rdata              = s_axi_rdata;
          axi_response_cycle = cycle;
          response_done      = 1'b1;
        end
      end else if (write ? s_axi_bvalid : s_axi_rvalid) begin
        fail($sformatf("AXI response to 0x%03h before its request was taken", address));
      end

      // Request
      take_address = write ? (s_axi_awvalid && s_axi_awready) : (s_axi_arvalid && s_axi_arready);
      take_data    = write && s_axi_wvalid && s_axi_wready;
      @(negedge clk);
      if (take_address) begin
        address_done     = 1'b1;
        axi_accept_cycle = cycle;
        if (write)
          s_axi_awvalid = 1'b0;
        else
          s_axi_arvalid = 1'b0;
      end
      if (take_data) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (response_done) begin
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_transfer(1'b0, address, 32'h0, 4'h0, 1'b1, data);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    axi_transfer(1'b1, address, data, strobe, 1'b1, unused);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (!axi_failed && data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic write_settings(input settings_t values, input logic [7:0] mask, input bit commit);
    axi_write(ADDR_KF_Q, {12'h0, values.q});
    axi_write(ADDR_KF_R, {12'h0, values.r});
    axi_write(ADDR_KF_RS, {12'h0, values.rs});
    axi_write(ADDR_KF_P0, {12'h0, values.p0});
    axi_write(ADDR_KF_CTRL, {16'h0, values.kf_ctrl});
    staged = values;
    axi_write(ADDR_CTRL, {23'h0, commit, mask});
    carrier_mask = mask;
    if (commit)
      committed = values;
  endtask

  task automatic expect_settings(input string what);
    expect_register(ADDR_KF_Q,     {12'h0, staged.q},          what);
    expect_register(ADDR_KF_R,     {12'h0, staged.r},          what);
    expect_register(ADDR_KF_RS,    {12'h0, staged.rs},         what);
    expect_register(ADDR_KF_P0,    {12'h0, staged.p0},         what);
    expect_register(ADDR_KF_CTRL,  {16'h0, staged.kf_ctrl},    what);
    expect_register(ADDR_ACT_Q,    {12'h0, committed.q},       what);
    expect_register(ADDR_ACT_R,    {12'h0, committed.r},       what);
    expect_register(ADDR_ACT_RS,   {12'h0, committed.rs},      what);
    expect_register(ADDR_ACT_P0,   {12'h0, committed.p0},      what);
    expect_register(ADDR_ACT_CTRL, {16'h0, committed.kf_ctrl}, what);
    expect_register(ADDR_CTRL,     {24'h0, carrier_mask},      what);
  endtask

  task automatic expect_model(input logic [161:0] model, input string what);
    for (int i = 0; i < 9; i++)
      expect_register(ADDR_MODEL + 12'(4 * i), 32'(model_coef(model, i / 3, i % 3)),
                      $sformatf("%s, model r%0d%0d", what, i / 3, i % 3));
  endtask

  // Sticky events and counters of every carrier against the reference
  task automatic expect_carrier_status(input string what);
    logic [31:0] data;
    for (int c = 0; c < CARRIERS; c++) begin
      axi_read(ADDR_CSTS + 12'(16 * c), data);
      if (((data[5:0] & sticky_must[c]) != sticky_must[c])
          || ((data[5:0] & ~(sticky_must[c] | sticky_may[c])) != 0) || (data[31:6] != 0))
        fail($sformatf("%s: CSTS[%0d] reads 0x%02h, expected 0x%02h (0x%02h optional)",
                       what, c, data, sticky_must[c], sticky_may[c]));
      expect_register(ADDR_CBLOCKS + 12'(16 * c), 32'(count_blocks[c]), $sformatf("%s, CBLOCKS[%0d]", what, c));
      if (drops_known[c])
        expect_register(ADDR_CDROPS + 12'(16 * c), 32'(count_drops[c]), $sformatf("%s, CDROPS[%0d]", what, c));
      expect_register(ADDR_CLATE + 12'(16 * c), 32'(count_late[c]), $sformatf("%s, CLATE[%0d]", what, c));
    end
  endtask

  task automatic clear_sticky(input int c, input logic [5:0] bits);
    axi_write(ADDR_CSTS + 12'(16 * c), {26'h0, bits});
    sticky_must[c] &= ~bits;
    sticky_may[c]  &= ~bits;
  endtask

  // ==========================================================================
  // Tap checker
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  bin;
    logic [47:0] data;
    logic [47:0] alternative;
    logic        dual;
    logic        judged;
    logic [15:0] block;
    longint      sent;
  } tap_expect_t;

  tap_expect_t tap_queue [CARRIERS][$];
  bit          taps_armed = 1'b0;
  longint      taps_quiet_until = 0;
  longint      tap_latency = -1;
  bit          dual_match [CARRIERS][2];
  int          taps_seen = 0;
  int          block_taps [CARRIERS][64];

  always @(negedge clk) begin
    tap_expect_t expected;
    longint      latency;
    if (taps_armed && cycle > taps_quiet_until && rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (tap_valid[c]) begin
          if (tap_queue[c].size() == 0) begin
            fail_tap($sformatf("carrier %0d: unexpected tap for bin %0d", c, tap_bin[8 * c +: 8]));
          end else begin
            expected = tap_queue[c].pop_front();
            latency  = cycle - expected.sent;
            taps_seen++;
            block_taps[c][expected.block % 64]++;
            if (tap_latency < 0)
              tap_latency = latency;
            if (latency != TAP_LATENCY[engines - 1])
              fail_tap($sformatf("carrier %0d block %0d bin %0d: tap latency %0d, expected %0d",
                             c, expected.block, expected.bin, latency, TAP_LATENCY[engines - 1]));
            if (tap_bin[8 * c +: 8] != expected.bin)
              fail_tap($sformatf("carrier %0d block %0d: tap_bin %0d, expected %0d",
                             c, expected.block, tap_bin[8 * c +: 8], expected.bin));
            if (expected.dual) begin
              if (tap_data[48 * c +: 48] != expected.data)
                dual_match[c][0] = 1'b0;
              if (tap_data[48 * c +: 48] != expected.alternative)
                dual_match[c][1] = 1'b0;
            end else if (expected.judged && tap_data[48 * c +: 48] != expected.data) begin
              fail_tap($sformatf("carrier %0d block %0d bin %0d: tap 0x%012h, expected 0x%012h",
                             c, expected.block, expected.bin, tap_data[48 * c +: 48], expected.data));
            end
          end
        end
        if (tap_queue[c].size() != 0 && cycle - tap_queue[c][0].sent > TAP_TIMEOUT) begin
          expected = tap_queue[c].pop_front();
          fail_tap($sformatf("carrier %0d block %0d bin %0d: no tap", c, expected.block, expected.bin));
        end
      end
    end
  end

  task automatic flush_taps();
    for (int c = 0; c < CARRIERS; c++)
      tap_queue[c].delete();
  endtask

  function automatic int taps_pending();
    int total;
    total = 0;
    for (int c = 0; c < CARRIERS; c++)
      total += tap_queue[c].size();
    return total;
  endfunction

  // ==========================================================================
  // Carrier stimulus
  // ==========================================================================

  localparam int MAX_STREAM    = 64;
  localparam int DUAL_NONE     = 0;
  localparam int DUAL_MODEL    = 1;
  localparam int DUAL_SETTINGS = 2;

  // Schedule of the current stream
  int         gap_before [MAX_STREAM];
  int         block_skew [MAX_STREAM][CARRIERS];
  int         partial_bins [MAX_STREAM];
  bit         partial_close [MAX_STREAM];
  int         repeat_slot [MAX_STREAM][CARRIERS];
  int         dual_kind [MAX_STREAM];
  bit         burst_block [MAX_STREAM];
  bit         from_file [MAX_STREAM];
  int         carrier_delay [CARRIERS];
  logic [7:0] idle_carriers = '0;
  bit         random_fill = 1'b1;
  int         stream_end;
  int         core_resets = 0;
  settings_t  settings_first;
  settings_t  settings_second;

  longint     block_start [MAX_STREAM];
  longint     block_last [MAX_STREAM];
  int         block_done = -1;

  bit         dual_choice [CARRIERS];
  bit         dual_pending [CARRIERS];
  int         dual_block_of [CARRIERS];

  // Slot of block b in the case files; blocks past the case reuse its later blocks
  function automatic int case_slot(input int b, input int c, input int k);
    int source;
    source = (b < case_blocks) ? b : 2 + (b - 2) % (case_blocks - 2);
    return (source * CARRIERS + c) * BINS + k;
  endfunction

  function automatic int bin_offset(input int b, input int k);
    if (burst_block[b])
      return (k / 2) * 2 * spacing + (k % 2);
    return k * spacing;
  endfunction

  function automatic int slots_in_block(input int b);
    if (partial_bins[b] == 0)
      return BINS;
    return partial_bins[b] + int'(partial_close[b]);
  endfunction

  task automatic clear_schedule();
    for (int b = 0; b < MAX_STREAM; b++) begin
      gap_before[b]    = GAP_NOMINAL;
      dual_kind[b]     = DUAL_NONE;
      burst_block[b]   = 1'b0;
      from_file[b]     = 1'b0;
      partial_bins[b]  = 0;
      partial_close[b] = 1'b0;
      for (int c = 0; c < CARRIERS; c++) begin
        block_skew[b][c]  = 0;
        repeat_slot[b][c] = -1;
      end
    end
    for (int c = 0; c < CARRIERS; c++)
      carrier_delay[c] = 0;
    idle_carriers = '0;
  endtask

  task automatic file_blocks(input int first, input int last);
    for (int b = first; b <= last; b++)
      from_file[b] = (b < case_blocks);
  endtask

  // Restart distance from the last accepted bin
  function automatic longint restart_wait(input int last);
    return longint'(RESTART_CYCLES - (8 / engines) * last);
  endfunction

  // Bin rules: 0 ignored, 1 accepted, 2 block complete, 3 dropped
  function automatic int bin_rules(input int c, input int k, input longint now);
    bit spacing_bad;
    bit order_bad;
    int engine;
    engine      = k % engines;
    spacing_bad = (now - last_accept[c] < (8 / engines)) || (now - engine_last[c][engine] < 8);
    if (k == 0 && bin_state[c] != STATE_OPEN && last_bin[c] >= 0
        && now - last_accept[c] < restart_wait(last_bin[c]))
      spacing_bad = 1'b1;
    if (bin_state[c] == STATE_OPEN) begin
      order_bad = (k != last_bin[c] + 1);
      if (order_bad || spacing_bad) begin
        if (order_bad)
          sticky_must[c][EV_ORDER] = 1'b1;
        if (spacing_bad)
          sticky_must[c][EV_SPACING] = 1'b1;
        sticky_must[c][EV_DROP]       = 1'b1;
        sticky_must[c][EV_INCOMPLETE] = 1'b1;
        count_drops[c]++;
        bin_state[c]         = STATE_IGNORING;
        block_close_cycle[c] = now;
        block_dropped[c]     = 1'b1;
        dropped_bin[c]       = last_bin[c] + 1;
        return 3;
      end
    end else if (bin_state[c] == STATE_IGNORING && k != 0) begin
      return 0;
    end else if (k != 0 || spacing_bad) begin
      // The specification names the event of a stray bin but not whether
      // the drop counter moves, so the counter is left unchecked
      if (k != 0)
        sticky_must[c][EV_ORDER] = 1'b1;
      if (spacing_bad)
        sticky_must[c][EV_SPACING] = 1'b1;
      drops_known[c] = 1'b0;
      bin_state[c]   = STATE_IGNORING;
      return 0;
    end else begin
      bin_state[c]        = STATE_OPEN;
      block_open_cycle[c] = now;
    end
    last_accept[c]         = now;
    engine_last[c][engine] = now;
    last_bin[c]            = k;
    if (k == BINS - 1) begin
      bin_state[c]         = STATE_IDLE;
      block_close_cycle[c] = now;
      return 2;
    end
    return 1;
  endfunction

  // Block start: settings, model, R2, working Q, settling and held step
  task automatic block_begin(input int b, input int c);
    longint previous_step [3];
    int     hold_from;

    // Effect of a drop of the block before
    hold_from = BINS;
    if (block_dropped[c] && !plan_settle[0][c]) begin
      if (plan_held_from[0][c] < BINS)
        settling[c] = 1'b1;
      else
        hold_from = dropped_bin[c];
    end
    block_dropped[c] = 1'b0;
    for (int i = 0; i < 3; i++)
      previous_step[i] = plan_step[0][c][i];

    dual_open[c] = (dual_kind[b] != DUAL_NONE);
    if (dual_kind[b] == DUAL_MODEL)
      plan_block(c, 1, committed, spine_model_before, 1'b1, hold_from, previous_step);
    if (dual_kind[b] == DUAL_SETTINGS) begin
      plan_block(c, 1, settings_second, spine_model, 1'b0, hold_from, previous_step);
      plan_block(c, 0, settings_first, spine_model, 1'b0, hold_from, previous_step);
    end else begin
      plan_block(c, 0, committed, spine_model, 1'b0, hold_from, previous_step);
    end
    plan_apply(c, 0);

    if (dual_open[c]) begin
      for (int k = 0; k < BINS; k++)
        alt_written[c][k] = 1'b0;
      for (int i = 0; i < 9; i++)
        alt_moments[c][i] = 0;
      dual_match[c][0] = 1'b1;
      dual_match[c][1] = 1'b1;
      dual_block_of[c] = b;
      block_taps[c][b] = 0;
    end
    for (int i = 0; i < 9; i++)
      ref_moments[c][i] = 0;
  endtask

  // Drives one bin of carrier c and sets up its expected tap
  task automatic send_bin(input int b, input int c, input logic [7:0] bin, input logic [79:0] word,
                          input bit check_file, input logic [47:0] file_tap);
    int          verdict;
    logic [47:0] expected;
    logic [47:0] alternative;
    tap_expect_t entry;
    meas_valid[c]           = 1'b1;
    meas_bin[8 * c +: 8]    = bin;
    meas_data[80 * c +: 80] = word;
    verdict = bin_rules(c, int'(bin), cycle);
    if (verdict == 3)
      count_block_kind(c);
    if (verdict == 0 || verdict == 3) begin
      if (check_file && file_tap != TAP_NONE)
        fail($sformatf("bench: case %s block %0d carrier %0d bin %0d has a tap for a bin the rules drop",
                       case_name, b, c, bin));
      return;
    end
    if (bin == 0)
      block_begin(b, c);

    // The second variant goes first because the first overwrites the
    // stored state of the bin that both read
    alternative = TAP_NONE;
    if (p0_probe[c] && b == p0_probe_block) begin
      if (bin == 0)
        p0_probe_begin(c);
      alternative = p0_probe_tap(c, int'(bin), word);
    end else if (dual_open[c]) begin
      alternative = reference_bin(c, int'(bin), word, 1);
    end
    expected = reference_bin(c, int'(bin), word, 0);
    if (check_file && file_tap != expected)
      fail($sformatf("bench: reference tap 0x%012h differs from case %s (0x%012h), block %0d carrier %0d bin %0d",
                     expected, case_name, file_tap, b, c, bin));
    entry.bin         = bin;
    entry.data        = expected;
    entry.alternative = alternative;
    entry.dual        = dual_open[c] || (p0_probe[c] && b == p0_probe_block);
    entry.judged      = 1'b1;
    entry.block       = 16'(b);
    entry.sent        = cycle;
    tap_queue[c].push_back(entry);

    if (verdict == 2)
      count_block_kind(c);
    if (verdict == 2) begin
      if (dual_open[c])
        fail($sformatf("bench: block %0d carrier %0d completed before its variant was known", b, c));
      if (plan_settle[0][c]) begin
        settling[c] = 1'b0;
      end else begin
        count_blocks[c]++;
        block_complete[c][b] = 1'b1;
      end
    end
  endtask

  // Settling blocks after the first of each partition, and blocks with a held step
  int settled_again = 0;
  int held_blocks = 0;
  int first_settle_done [CARRIERS];

  task automatic count_block_kind(input int c);
    if (plan_settle[0][c] && first_settle_done[c])
      settled_again++;
    if (plan_settle[0][c])
      first_settle_done[c] = 1;
    if (plan_held_from[0][c] < BINS)
      held_blocks++;
  endtask

  task automatic send_slot(input int b, input int c, input int k);
    int slot;
    if (partial_bins[b] != 0 && k == partial_bins[b]) begin
      send_bin(b, c, 8'd0, {$urandom, $urandom, $urandom}, 1'b0, TAP_NONE);
      return;
    end
    slot = case_slot(b, c, k);
    if (k == repeat_slot[b][c]) begin
      send_bin(b, c, 8'(k - 1), case_meas[slot], 1'b0, TAP_NONE);
      return;
    end
    if (!case_valid[slot][0])
      return;
    send_bin(b, c, case_bin[slot], case_meas[slot], from_file[b], case_taps[slot]);
  endtask

  task automatic drive_idle(input int c);
    meas_valid[c] = 1'b0;
    if (random_fill) begin
      meas_bin[8 * c +: 8]    = 8'($urandom);
      meas_data[80 * c +: 80] = {$urandom, $urandom, $urandom};
    end
  endtask

  // Streams blocks first to stream_end; bin 0 of the first block goes out
  // at the next falling edge. A core reset ends the stream.
  task automatic stream(input int first);
    int     block_of [CARRIERS];
    int     slot_of [CARRIERS];
    int     b;
    int     epoch;
    bit     busy;
    longint slot_time;
    epoch = core_resets;
    block_start[first] = cycle + 1;
    block_done         = first - 1;
    for (int i = first; i < MAX_STREAM; i++)
      for (int c = 0; c < CARRIERS; c++)
        block_complete[c][i] = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      block_of[c] = first;
      slot_of[c]  = 0;
    end
    busy = 1'b1;
    while (busy) begin
      @(negedge clk);
      if (core_resets != epoch)
        break;
      busy = 1'b0;
      for (int c = 0; c < CARRIERS; c++) begin
        drive_idle(c);
        b = block_of[c];
        if (idle_carriers[c] || b > stream_end)
          continue;
        busy = 1'b1;
        if (b > block_done + 1)
          continue;
        slot_time = block_start[b] + bin_offset(b, slot_of[c]) + carrier_delay[c] + block_skew[b][c];
        if (cycle != slot_time)
          continue;
        send_slot(b, c, slot_of[c]);
        slot_of[c]++;
        if (slot_of[c] == slots_in_block(b)) begin
          if (carrier_delay[c] == 0 && block_skew[b][c] == 0 && b > block_done) begin
            block_last[b]      = cycle;
            block_start[b + 1] = cycle + gap_before[b + 1];
            block_done         = b;
          end
          block_of[c]++;
          slot_of[c] = 0;
        end
      end
    end
    for (int c = 0; c < CARRIERS; c++)
      meas_valid[c] = 1'b0;
  endtask

  // ==========================================================================
  // Fit rounds and model loop
  // ==========================================================================

  longint       loop_bound [MAX_STREAM];
  longint       loop_exact = -1;
  bit           round_after [MAX_STREAM];
  bit           probe_late [MAX_STREAM];
  bit           probe_lost [MAX_STREAM];
  logic [161:0] model_after [MAX_STREAM];

  // Reference steps read back after every round, whose sum is the constant
  // rotation that the partitions' Q has taken
  bit     sum_steps = 1'b0;
  longint steps_read [3] = '{0, 0, 0};

  // Carriers whose complete report of block b reaches the round window
  function automatic logic [7:0] joined_reports(input int b);
    logic [7:0] joined;
    for (int c = 0; c < CARRIERS; c++)
      joined[c] = block_complete[c][b] && carrier_mask[c] && carrier_delay[c] == 0
                  && block_skew[b][c] == 0;
    return joined;
  endfunction

  // A delayed carrier takes the broadcast inside its block, and its own
  // report comes after the broadcast
  task automatic delayed_carriers(input int b, input bit round);
    int longest;
    longest = 0;
    for (int c = 0; c < CARRIERS; c++)
      if (!idle_carriers[c] && carrier_delay[c] > longest)
        longest = carrier_delay[c];
    if (longest == 0)
      return;
    wait_until(block_last[b] + longest + 2);
    for (int c = 0; c < CARRIERS; c++) begin
      if (idle_carriers[c] || carrier_delay[c] == 0 || !round)
        continue;
      if (block_start[b] + carrier_delay[c] < block_last[b] + 27
          && block_start[b] + bin_offset(b, BINS - 1) + carrier_delay[c] > block_last[b] + 48)
        sticky_must[c][EV_LATE_MODEL] = 1'b1;
      if (block_complete[c][b]) begin
        count_late[c]++;
        sticky_must[c][EV_LATE_REPORT] = 1'b1;
      end
    end
  endtask

  // Taps of a dual block against the variant it was found to use
  task automatic judge_duals();
    for (int c = 0; c < CARRIERS; c++) begin
      if (!dual_pending[c])
        continue;
      if (!dual_match[c][dual_choice[c]])
        fail($sformatf("block %0d carrier %0d: taps do not all follow the %s",
                       dual_block_of[c], c, dual_choice[c] ? "second variant" : "first variant"));
      dual_pending[c] = 1'b0;
    end
  endtask

  // The variant used is known: keep its state for the rest of the block
  task automatic decide_dual(input int c, input bit variant);
    if (!dual_open[c])
      return;
    dual_choice[c]  = variant;
    dual_pending[c] = 1'b1;
    if (variant)
      reference_take_variant(c);
    dual_open[c] = 1'b0;
  endtask

  // Per-block checks over AXI: broadcast count, loop, model and FIT_LAST
  task automatic check_round(input int b);
    logic [7:0]  joined;
    bit          round;
    logic [31:0] data;
    int          count_before;

    wait_until(block_last[b] + 1);
    judge_duals();
    p0_probe_decide(b);
    joined = joined_reports(b);
    round  = (joined != 0) && (block_last[b] - last_broadcast > 1024 / engines);
    count_before = fit_count;
    if (round) begin
      reference_round(joined);
      last_broadcast = block_last[b];
    end
    round_after[b] = round;
    model_after[b] = spine_model;
    loop_bound[b]  = -1;

    // Count before the round, then until it moves
    axi_read(ADDR_FIT_COUNT, data);
    if (data != 32'(count_before & 16'hFFFF))
      fail($sformatf("block %0d: FIT_COUNT %0d before the round, expected %0d", b, data, count_before));
    if (round) begin
      while (data[15:0] == 16'(count_before) && cycle < block_last[b] + 300)
        axi_read(ADDR_FIT_COUNT, data);
      if (data != 32'(fit_count & 16'hFFFF))
        fail($sformatf("block %0d: FIT_COUNT %0d after the round, expected %0d", b, data, fit_count));
      else
        loop_bound[b] = axi_response_cycle - block_last[b] + MODEL_DELIVERY;
      if (b < stream_end && dual_kind[b + 1] == DUAL_NONE && gap_before[b + 1] < loop_bound[b])
        loop_bound[b] = gap_before[b + 1];
    end else begin
      wait_until(block_last[b] + 200);
      expect_register(ADDR_FIT_COUNT, 32'(fit_count), $sformatf("block %0d without a round", b));
    end

    expect_model(spine_model, $sformatf("model after block %0d", b));
    if (round && sum_steps)
      for (int k = 0; k < 3; k++) begin
        axi_read(ADDR_MODEL + 12'(4 * k), data);
        steps_read[k] += longint'($signed(data));
      end
    if (from_file[b] && spine_model != case_model[b])
      fail($sformatf("bench: reference model after block %0d differs from case %s", b, case_name));
    expect_register(ADDR_FIT_LAST, {16'h0, fit_last}, $sformatf("FIT_LAST after block %0d", b));
    delayed_carriers(b, round);
  endtask

  // A block that may have kept the old model: LATE_MODEL tells which
  task automatic resolve_model_dual(input int b);
    logic [31:0] data;
    logic [7:0]  late;
    wait_until(block_start[b] + 100);
    late = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      axi_read(ADDR_CSTS + 12'(16 * c), data);
      late[c] = data[EV_LATE_MODEL];
      if (late[c])
        clear_sticky(c, 6'b1 << EV_LATE_MODEL);
    end

    // The case files assume the nominal gap, so they stop applying before
    // the old model replaces the new one in the reference
    if (late != '0)
      for (int i = b; i < MAX_STREAM; i++)
        from_file[i] = 1'b0;
    for (int c = 0; c < CARRIERS; c++)
      decide_dual(c, late[c]);

    // A block whose bin 0 gave no tap did not take the new model either
    probe_lost[b] = 1'b0;
    for (int c = 0; c < CARRIERS; c++)
      if (!idle_carriers[c] && block_taps[c][b] == 0) begin
        probe_lost[b] = 1'b1;
        fail($sformatf("gap %0d: carrier %0d returned no tap for bin 0", gap_before[b], c));
        late[c] = 1'b1;
      end
    probe_late[b] = (late != '0);
    if (late != '0) begin
      for (int i = b; i < MAX_STREAM; i++)
        from_file[i] = 1'b0;
    end else if (round_after[b - 1] && gap_before[b] < loop_bound[b - 1]) begin
      loop_bound[b - 1] = gap_before[b];
    end
    if (late != '0 && late != '1)
      $display("gap %0d: old model kept in partitions 0x%02h only", gap_before[b], late);
    $display("block %0d at gap %0d: %s model", b, gap_before[b], (late != '0) ? "old" : "new");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  longint release_cycle;
  longint assert_cycle;

  task automatic drive_defaults();
    rst_n      = 1'b1;
    axi_rst_n  = 1'b1;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    meas_valid = '0;
    meas_bin   = '0;
    meas_data  = '0;
    axi_idle();
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_wdata  = '0;
    s_axi_wstrb  = '0;
  endtask

  // Inputs toggle freely before the first reset; nothing is judged then
  task automatic random_start(input int count);
    repeat (count) begin
      @(negedge clk);
      meas_valid    = 8'($urandom);
      meas_bin      = {$urandom, $urandom};
      meas_data     = {20{$urandom}};
      scan_in       = 18'($urandom);
      s_axi_awvalid = 1'($urandom);
      s_axi_wvalid  = 1'($urandom);
      s_axi_arvalid = 1'($urandom);
      s_axi_bready  = 1'($urandom);
      s_axi_rready  = 1'($urandom);
      s_axi_awaddr  = 12'($urandom);
      s_axi_araddr  = 12'($urandom);
      s_axi_wdata   = $urandom;
      s_axi_wstrb   = 4'($urandom);
    end
  endtask

  // Asserted and released at a falling edge
  task automatic apply_reset(input bit core, input bit axi, input int length);
    assert_cycle = cycle;
    if (core) begin
      rst_n = 1'b0;
      core_resets++;
      flush_taps();
      taps_quiet_until = cycle + length + 24;
      for (int c = 0; c < CARRIERS; c++)
        dual_pending[c] = 1'b0;
    end
    if (axi) begin
      axi_rst_n = 1'b0;
      axi_abort = 1'b1;
      axi_idle();
      reference_axi_reset();
    end
    if (core)
      reference_core_reset();
    repeat (length) @(negedge clk);
    rst_n         = 1'b1;
    axi_rst_n     = 1'b1;
    release_cycle = cycle;
    axi_abort     = 1'b0;
    if (core) begin
      flush_taps();
      taps_quiet_until = cycle + 24;
      meas_valid       = '0;
    end
  endtask

  // First access after a reset, presented from the cycle the reset ends
  task automatic access_after_reset(input bit core, input logic [11:0] address,
                                    input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_transfer(1'b0, address, 32'h0, 4'h0, 1'b0, data);
    if (axi_failed)
      return;
    check_acceptance(core, what);
    if (data !== expected)
      fail($sformatf("%s: first read of 0x%03h gives 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic check_acceptance(input bit core, input string what);
    if (core && axi_accept_cycle < release_cycle + INIT_MIN_CYCLES)
      fail($sformatf("%s: access taken %0d cycles after the reset, during state initialization",
                     what, axi_accept_cycle - release_cycle));
    if (!core && axi_accept_cycle < release_cycle + 3)
      fail($sformatf("%s: access taken %0d cycles after the AXI reset, before its synchronizer",
                     what, axi_accept_cycle - release_cycle));
  endtask

  // Bins during state initialization must be ignored, uncounted
  task automatic bins_during_init();
    wait_until(release_cycle + 16);
    for (int k = 0; k < 4; k++) begin
      meas_valid = '1;
      meas_bin   = {8{8'(k)}};
      meas_data  = {20{$urandom}};
      @(negedge clk);
      meas_valid = '0;
      wait_cycles(7);
    end
  endtask

  int taken_in_reset = 0;

  // A register transfer with a reset applied offset cycles after it starts
  task automatic reset_in_transfer(input bit core, input bit axi, input int length, input bit write,
                                   input int offset, input bit init_bins, input string what);
    logic [31:0] data;
    logic [31:0] value;
    longint      start;
    bit          held;
    value = {12'h0, 20'($urandom)};
    axi_align();
    start = cycle;
    fork
      axi_transfer(write, ADDR_KF_Q, value, 4'hF, 1'b0, data);
      begin
        wait_until(start + offset);
        apply_reset(core, axi, length);
        if (init_bins)
          bins_during_init();
      end
    join
    held = !axi_failed && (axi_response_cycle > assert_cycle);

    if (axi) begin
      access_after_reset(core, ADDR_KF_Q, {12'h0, RESET_Q}, what);
      return;
    end

    // Core reset alone: the transfer in flight is served after initialization
    if (axi_failed)
      return;
    // A transfer taken up to the fourth core edge is carried out
    if (axi_accept_cycle > assert_cycle && axi_accept_cycle <= assert_cycle + LAST_TAKE_EDGE)
      taken_in_reset++;
    if (axi_accept_cycle > assert_cycle + LAST_TAKE_EDGE)
      check_acceptance(1'b1, what);
    if (write)
      staged.q = value[19:0];
    else if (data !== {12'h0, staged.q})
      fail($sformatf("%s: read across the reset gives 0x%08h, expected 0x%05h", what, data, staged.q));
    if (!held)
      access_after_reset(1'b1, ADDR_KF_Q, {12'h0, staged.q}, what);
    else
      expect_register(ADDR_KF_Q, {12'h0, staged.q}, what);
  endtask

  task automatic power_on();
    drive_defaults();
    reference_axi_reset();
    reference_core_reset();
    random_start(64);
    @(negedge clk);
    axi_idle();
    meas_valid = '0;
    apply_reset(1'b1, 1'b1, 8);
    taps_armed = 1'b1;
    access_after_reset(1'b1, ADDR_ID, ID_VALUE, "power-on reset");
    read_caps();
  endtask

  task automatic read_caps();
    logic [31:0] data;
    axi_read(ADDR_CAPS, data);
    engines = int'(data[3:0]);
    if (engines < 1 || engines > 4 || data[7:4] != 4'd8 || data[31:8] != 0) begin
      fail($sformatf("CAPS reads 0x%08h", data));
      engines = 1;
    end
    spacing = (8 + engines - 1) / engines;
  endtask

  task automatic core_reset_and_wait(input int length, input string what);
    @(negedge clk);
    apply_reset(1'b1, 1'b0, length);
    access_after_reset(1'b1, ADDR_ID, ID_VALUE, what);
  endtask

  // Settings of the case, committed, then a core reset alone so that the
  // state initialization takes the case's p0
  task automatic start_case(input string name, input logic [7:0] mask);
    load_case(name);
    write_settings(case_setup, mask, 1'b1);
    expect_settings({"settings of case ", name});
    core_reset_and_wait(4, "case start");
    for (int k = 0; k < 3; k++)
      steps_read[k] = 0;
  endtask

  task automatic expect_core_cleared(input string what);
    expect_register(ADDR_FIT_COUNT, 32'h0, what);
    expect_register(ADDR_FIT_LAST, 32'h0, what);
    expect_model('0, what);
    expect_carrier_status(what);
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================

  localparam int ACTION_NONE        = 0;
  localparam int ACTION_CORE_RESET  = 1;
  localparam int ACTION_AXI_RESET   = 2;
  localparam int ACTION_BOTH_RESET  = 3;
  localparam int ACTION_LOOP_SEARCH = 4;
  localparam int ACTION_SPLIT       = 5;
  localparam int ACTION_COMMIT      = 6;

  int action_id = ACTION_NONE;
  int action_block = -1;

  // Streams blocks first..last with the checks of every block, in one
  // process for the same reason as the AXI transfers
  int run_first;
  int run_last;
  int run_requests = 0;
  int run_served = 0;

  bit blocks_run = 1'b0;

  task automatic run_blocks(input int first, input int last);
    blocks_run = 1'b1;
    run_first = first;
    run_last  = last;
    run_requests++;
    wait (run_served == run_requests);
  endtask

  initial begin
    forever begin
      wait (run_requests != run_served);
      run_blocks_body(run_first, run_last);
      run_served++;
    end
  end

  task automatic run_blocks_body(input int first, input int last);
    int epoch;
    epoch      = core_resets;
    stream_end = last;
    block_done = first - 1;
    fork
      stream(first);
      begin
        for (int b = first; b <= stream_end; b++) begin
          wait (block_done >= b || core_resets != epoch);
          if (core_resets != epoch)
            break;
          if (partial_bins[b] == 0)
            check_round(b);
          if (core_resets != epoch)
            break;
          if (b < stream_end && dual_kind[b + 1] == DUAL_MODEL)
            resolve_model_dual(b + 1);
          if (action_id == ACTION_LOOP_SEARCH || action_id == ACTION_COMMIT || b == action_block)
            block_action(b);
          if (core_resets != epoch)
            break;
        end
      end
    join
    wait_cycles(TAP_TIMEOUT / 2);
    judge_duals();
  endtask

  // A bound above the gap comes from the FIT_COUNT poll, whose read adds
  // about five cycles to the loop, or from a longer gap. It is reported, and
  // only the exact search of the loop run and bounds within the gap are
  // judged.
  task automatic report_loop();
    longint value;
    longint polled;
    value  = loop_exact;
    polled = -1;
    foreach (loop_bound[b])
      if (loop_bound[b] > GAP_NOMINAL) begin
        if (loop_bound[b] > polled)
          polled = loop_bound[b];
      end else if (loop_exact < 0 && loop_bound[b] > value) begin
        value = loop_bound[b];
      end
    if (polled >= 0)
      figure("model_loop_poll_cycles", polled);
    if (value < 0)
      return;
    figure("model_loop_cycles", value);
    if (value > GAP_NOMINAL)
      fail($sformatf("model loop of %0d cycles exceeds %0d", value, GAP_NOMINAL));
  endtask

  task automatic finish_case(input string what);
    wait_cycles(TAP_TIMEOUT);
    if (taps_pending() != 0)
      fail($sformatf("%s: %0d taps never came", what, taps_pending()));
    expect_carrier_status(what);
  endtask

  // --------------------------------------------------------------------------
  // Actions inside a stream
  // --------------------------------------------------------------------------

  int     search_low;
  int     search_high;
  longint commit_offset [MAX_STREAM][CARRIERS];
  int     commit_result [MAX_STREAM][CARRIERS];

  task automatic block_action(input int b);
    settings_t values;
    int        next_probe;
    case (action_id)

      // Core reset alone with a read in flight
      ACTION_CORE_RESET: begin
        wait_until(block_start[b + 1] + 700);
        reset_in_transfer(1'b1, 1'b0, 4, 1'b0, 1, 1'b1, "core reset in traffic");
        expect_settings("settings after a core reset");
        expect_core_cleared("core state after a core reset");
      end

      // AXI reset alone with a write in flight
      ACTION_AXI_RESET: begin
        wait_until(block_start[b + 1] + 200);
        values         = committed;
        values.kf_ctrl = 16'h1234;
        write_settings(values, carrier_mask, 1'b1);
        axi_write(ADDR_KF_Q, 32'h0000_0123);
        staged.q = 20'h00123;
        expect_settings("settings before an AXI reset");
        reset_in_transfer(1'b0, 1'b1, 8, 1'b1, 2, 1'b0, "AXI reset in traffic");
        expect_settings("settings after an AXI reset");
        expect_register(ADDR_FIT_COUNT, 32'(fit_count), "FIT_COUNT after an AXI reset");
        expect_register(ADDR_FIT_LAST, {16'h0, fit_last}, "FIT_LAST after an AXI reset");
        expect_model(spine_model, "model after an AXI reset");
        expect_carrier_status("status after an AXI reset");
      end

      // Both resets with a read in flight
      ACTION_BOTH_RESET: begin
        wait_until(block_start[b + 1] + 500);
        reset_in_transfer(1'b1, 1'b1, 8, 1'b0, 3, 1'b0, "both resets in traffic");
        expect_settings("settings after both resets");
        expect_core_cleared("core state after both resets");
      end

      // Next gap of the model loop search
      ACTION_LOOP_SEARCH: begin
        // A lost block leaves the reference behind the design, so the
        // search ends there
        if (b + 1 <= stream_end && dual_kind[b + 1] == DUAL_MODEL && probe_lost[b + 1]) begin
          stream_end  = b + 1;
          search_high = -1;
        end else if (b + 1 <= stream_end && dual_kind[b + 1] == DUAL_MODEL) begin
          if (probe_late[b + 1]) begin
            if (gap_before[b + 1] > search_low)
              search_low = gap_before[b + 1];
          end else if (search_high < 0 || gap_before[b + 1] < search_high) begin
            search_high = gap_before[b + 1];
          end
          if (search_high >= 0 && search_low >= search_high)
            fail($sformatf("model loop not constant: old model at gap %0d, new at gap %0d",
                           search_low, search_high));
          // After a late probe the next block settles and runs no round,
          // so the next probe comes after the block that follows it
          next_probe = probe_late[b + 1] ? b + 4 : b + 2;
          if (search_high >= 0 && search_high - search_low <= 1) begin
            stream_end = b + 1;
          end else if (next_probe > MAX_STREAM - 2) begin
            fail($sformatf("model loop search out of blocks between gaps %0d and %0d", search_low, search_high));
            stream_end = b + 1;
          end else begin
            gap_before[next_probe] = (search_high < 0) ? search_low + 16 : (search_low + search_high) / 2;
            dual_kind[next_probe]  = DUAL_MODEL;
          end
        end
      end

      // Q staged before bin 0, R after it, then the commit
      ACTION_SPLIT: begin
        values   = staged;
        values.q = 20'h00400;
        axi_write(ADDR_KF_Q, {12'h0, values.q});
        staged = values;
        wait_until(block_start[b + 1] + 40);
        values.r = 20'h0A000;
        axi_write(ADDR_KF_R, {12'h0, values.r});
        staged = values;
        axi_write(ADDR_CTRL, {23'h0, 1'b1, carrier_mask});
        committed = staged;
        expect_settings("settings after the split commit");
      end

      // Commit timed against bin 0 of the next block
      ACTION_COMMIT: begin
        commit_step(b);
      end

      default: ;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    random_fill = 1'b0;
    start_case("workload", 8'hFF);
    clear_schedule();
    file_blocks(0, case_blocks - 1);
    run_blocks(0, case_blocks - 1);
    finish_case("workload");
    figure("engines", engines);
    figure("block_cycles", BINS * spacing);
    report_loop();
  endtask

  // --------------------------------------------------------------------------
  // Case files as written
  // --------------------------------------------------------------------------

  task automatic test_case_file(input string name);
    load_case(name);
    sum_steps = (name == "pmd2" || name == "pmd2_mask3");
    start_case(name, case_mask);
    clear_schedule();
    file_blocks(0, case_blocks - 1);
    run_blocks(0, case_blocks - 1);
    finish_case(name);

    // The channel has no constant term, so the turns of Q must add up to zero
    if (sum_steps)
      for (int k = 0; k < 3; k++) begin
        figure($sformatf("r0%0d_step_sum", k), steps_read[k]);
        if (steps_read[k] > 1 || steps_read[k] < -1)
          fail($sformatf("%s: reference steps about axis %0d add up to %0d LSB, more than 1 LSB from 0",
                         name, k, steps_read[k]));
      end
  endtask

  // --------------------------------------------------------------------------
  // errors: the case, then a stray bin outside a block
  // --------------------------------------------------------------------------

  task automatic test_errors();
    test_case_file("errors");
    @(negedge clk);
    send_bin(0, 4, 8'd7, {$urandom, $urandom, $urandom}, 1'b0, TAP_NONE);
    @(negedge clk);
    meas_valid = '0;
    wait_cycles(100);
    expect_carrier_status("stray bin outside a block");
    report_loop();
  endtask

  // --------------------------------------------------------------------------
  // p0: a core reset alone takes the live p0
  // --------------------------------------------------------------------------

  task automatic test_p0();
    settings_t other;
    test_case_file("p0");
    other    = case_setup;
    other.p0 = 20'h18000;
    write_settings(other, case_mask, 1'b1);
    core_reset_and_wait(4, "second p0");
    expect_settings("settings after a core reset");
    clear_schedule();
    run_blocks(0, 2);
    finish_case("second p0");
    report_loop();
  endtask

  // --------------------------------------------------------------------------
  // loop: shortest gap at which every partition has the new model
  // --------------------------------------------------------------------------

  task automatic test_loop();
    start_case("drift", 8'hFF);
    clear_schedule();
    file_blocks(0, case_blocks - 1);
    search_low    = 7;
    search_high   = -1;
    gap_before[2] = GAP_NOMINAL;
    dual_kind[2]  = DUAL_MODEL;
    action_id     = ACTION_LOOP_SEARCH;
    run_blocks(0, MAX_STREAM - 2);
    action_id     = ACTION_NONE;
    finish_case("model loop search");
    if (search_high < 0 || search_high - search_low > 1)
      fail($sformatf("model loop search ended between gaps %0d and %0d", search_low, search_high));
    else
      loop_exact = search_high;
    report_loop();
  endtask

  // --------------------------------------------------------------------------
  // gap: 40 and 20 cycles between blocks
  // --------------------------------------------------------------------------

  task automatic test_gap();
    start_case("workload", 8'hFF);
    clear_schedule();
    file_blocks(0, case_blocks - 1);
    gap_before[2] = 40;
    dual_kind[2]  = DUAL_MODEL;
    gap_before[4] = 20;
    dual_kind[4]  = DUAL_MODEL;
    run_blocks(0, 6);
    finish_case("short gaps");
    $display("gap 40: %s model, gap 20: %s model", probe_late[2] ? "old" : "new", probe_late[4] ? "old" : "new");
    report_loop();
  endtask

  // --------------------------------------------------------------------------
  // late: carrier 5 delayed by 9, 20 and 300 cycles
  // --------------------------------------------------------------------------

  task automatic test_late();
    int delays [3] = '{9, 20, 300};
    start_case("workload", 8'hFF);
    foreach (delays[i]) begin
      if (i > 0)
        core_reset_and_wait(4, "next delay");
      clear_schedule();
      carrier_delay[5] = delays[i];
      from_file[0]     = 1'b1;
      run_blocks(0, 3);
      finish_case($sformatf("carrier 5 delayed %0d cycles", delays[i]));
    end
    report_loop();
  endtask

  // --------------------------------------------------------------------------
  // masking: an idle carrier, then every carrier masked
  // --------------------------------------------------------------------------

  task automatic test_masking();
    start_case("workload", 8'hFF);
    clear_schedule();
    idle_carriers = 8'h08;
    from_file[0]  = 1'b1;
    run_blocks(0, 2);
    finish_case("carrier 3 idle");

    axi_write(ADDR_CTRL, 32'h0000_0000);
    carrier_mask = 8'h00;
    run_blocks(3, 4);
    finish_case("every carrier masked");

    axi_write(ADDR_CTRL, 32'h0000_00FF);
    carrier_mask  = 8'hFF;
    idle_carriers = 8'h00;
    run_blocks(5, 6);
    finish_case("carrier 3 back");
    report_loop();
  endtask

  // --------------------------------------------------------------------------
  // burst: bins in pairs one cycle apart
  // --------------------------------------------------------------------------

  task automatic test_burst();
    start_case("workload", 8'hFF);
    clear_schedule();
    file_blocks(0, 1);
    burst_block[2] = 1'b1;
    run_blocks(0, 4);
    finish_case("burst");
    report_loop();
  endtask

  // --------------------------------------------------------------------------
  // late_drop: a block dropped late, then the next block on time
  // --------------------------------------------------------------------------

  // Carrier 2 takes the block after the drop in full: every tap, its
  // report in the round and one drop, with no SPACING event
  task automatic late_drop_pair(input int b, input int slot);
    string what;
    what = $sformatf("carrier 2 dropped at bin %0d", slot);
    clear_schedule();
    repeat_slot[b][2] = slot;
    block_taps[2][b + 1] = 0;
    run_blocks(b, b + 1);
    finish_case(what);
    if (block_taps[2][b + 1] != BINS)
      fail($sformatf("%s: %0d taps in the next block, expected %0d", what, block_taps[2][b + 1], BINS));
    if (!block_complete[2][b + 1])
      fail($sformatf("bench: %s, next block not complete in the reference", what));
    for (int c = 0; c < CARRIERS; c++)
      clear_sticky(c, 6'h3F);
  endtask

  task automatic test_late_drop();
    int  drop_slots [5] = '{248, 251, 255, 200, 247};
    int  wait_early;
    random_fill = 1'b0;
    start_case("workload", 8'hFF);
    clear_schedule();
    file_blocks(0, 1);
    run_blocks(0, 1);
    finish_case("blocks before the drops");

    foreach (drop_slots[i])
      late_drop_pair(2 + 2 * i, drop_slots[i]);

    // Early drop. Carrier 2 repeats bin 1, and its bin 0 comes one cycle
    // before and then exactly at the restart distance. The other carriers
    // are dropped by that first bin 0 after their bin 2 and take the second
    // one at their own restart distance.
    wait_early = int'(restart_wait(1));
    clear_schedule();
    partial_bins[12]   = 3;
    repeat_slot[12][2] = 2;
    partial_bins[13]   = 1;
    gap_before[13]     = wait_early - 1 - spacing;
    gap_before[14]     = 1;
    for (int c = 0; c < CARRIERS; c++)
      block_taps[c][14] = 0;
    run_blocks(12, 15);
    finish_case("carrier 2 dropped at bin 2");
    for (int c = 0; c < CARRIERS; c++)
      if (block_taps[c][14] != BINS || !block_complete[c][14])
        fail($sformatf("carrier %0d: %0d taps in the block after the early drop, expected %0d",
                       c, block_taps[c][14], BINS));
    figure("restart_wait_early", wait_early);
    report_loop();
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------

  task automatic test_resets();
    settings_t values;

    // Core reset alone in block 2, then the case again
    start_case("p0", 8'hFF);
    clear_schedule();
    file_blocks(0, case_blocks - 1);
    action_id    = ACTION_CORE_RESET;
    action_block = 1;
    run_blocks(0, case_blocks - 1);

    // AXI reset alone in block 5; blocks 6 on take the reset settings
    clear_schedule();
    file_blocks(0, case_blocks - 1);
    action_id    = ACTION_AXI_RESET;
    action_block = 4;
    run_blocks(0, 6);
    finish_case("after an AXI reset");

    // Both resets in block 1
    write_settings(case_setup, 8'h5A, 1'b1);
    clear_schedule();
    action_id    = ACTION_BOTH_RESET;
    action_block = 0;
    run_blocks(0, 2);
    action_id    = ACTION_NONE;
    action_block = -1;
    clear_schedule();
    run_blocks(0, 2);
    finish_case("after both resets");

    // Every reset at every cycle of a transfer
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < 8; offset++)
          reset_in_transfer(kind != 1, kind != 0, (kind == 0) ? 4 : 8, write[0], offset, 1'b0,
                            $sformatf("%s reset %0d cycles into a %s",
                                      (kind == 0) ? "core" : ((kind == 1) ? "AXI" : "both"),
                                      offset, write ? "write" : "read"));
    expect_settings("settings after the reset sweep");
    figure("transfers_taken_up_to_edge_4", taken_in_reset);
    report_loop();
  endtask

  // --------------------------------------------------------------------------
  // axi: register map, commit and W1C
  // --------------------------------------------------------------------------

  localparam int COMMIT_TRIALS = 4;

  settings_t commit_sets [2];
  int        commit_trial;

  task automatic commit_step(input int b);
    int          target;
    longint      handshake;
    settings_t   next;
    logic [31:0] unused;

    // Outcome of the previous trial, once its taps are out
    if (dual_kind[b] == DUAL_SETTINGS) begin
      wait_until(block_last[b] + 80);
      for (int c = 0; c < CARRIERS; c++) begin
        if (!dual_open[c])
          continue;
        commit_result[b][c] = dual_match[c][1] ? (dual_match[c][0] ? 2 : 1) : (dual_match[c][0] ? 0 : 3);
        if (commit_result[b][c] == 3)
          fail($sformatf("commit at bin 0: carrier %0d mixes old and new settings (bin 0 %0d cycles after the commit)",
                         c, commit_offset[b][c]));
        decide_dual(c, commit_result[b][c] == 1);
        dual_pending[c] = 1'b0;
      end
    end
    if (b + 1 > stream_end || dual_kind[b + 1] != DUAL_SETTINGS)
      return;

    // Stage the other set, then commit a few cycles from bin 0
    next = commit_sets[commit_trial % 2];
    commit_trial++;
    settings_first  = committed;
    settings_second = next;
    axi_write(ADDR_KF_Q, {12'h0, next.q});
    axi_write(ADDR_KF_R, {12'h0, next.r});
    axi_write(ADDR_KF_RS, {12'h0, next.rs});
    staged = next;
    target = int'(block_start[b + 1]) + 12 - 8 * (commit_trial - 1);
    wait_until(target - 1);
    axi_align();
    axi_transfer(1'b1, ADDR_CTRL, {23'h0, 1'b1, carrier_mask}, 4'hF, 1'b0, unused);
    handshake = axi_accept_cycle;
    committed = next;
    for (int c = 0; c < CARRIERS; c++)
      commit_offset[b + 1][c] = block_start[b + 1] + block_skew[b + 1][c] - handshake;
  endtask

  task automatic check_commit_sweep();
    longint newest_old;
    longint oldest_new;
    newest_old = -1000;
    oldest_new = 1000;
    for (int b = 0; b < MAX_STREAM; b++)
      if (dual_kind[b] == DUAL_SETTINGS)
        for (int c = 0; c < CARRIERS; c++) begin
          if (commit_result[b][c] == 0 && commit_offset[b][c] > newest_old)
            newest_old = commit_offset[b][c];
          if (commit_result[b][c] == 1 && commit_offset[b][c] < oldest_new)
            oldest_new = commit_offset[b][c];
        end
    if (newest_old == -1000 || oldest_new == 1000)
      fail($sformatf("commit sweep did not meet bin 0 (latest old %0d, earliest new %0d)", newest_old, oldest_new));
    else if (newest_old >= oldest_new)
      fail($sformatf("commit sweep not monotonic: old settings with bin 0 %0d cycles after the commit, new at %0d",
                     newest_old, oldest_new));
  endtask

  // AXI read and write presented at one edge
  task automatic read_write_together(input logic [11:0] address, input logic [31:0] wdata,
                                     output logic [31:0] rdata);
    bit read_taken, write_address, write_data, read_done, write_done;
    bit take_ar, take_aw, take_w;
    int guard;
    axi_align();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wdata   = wdata;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    {read_taken, write_address, write_data, read_done, write_done} = '0;
    guard = 0;
    while (!(read_done && write_done) && guard < AXI_TIMEOUT) begin
      @(negedge clk);
      guard++;
      if (axi_phase !== 1'b1)
        continue;
      if (read_taken && s_axi_rvalid && !read_done) begin
        rdata     = s_axi_rdata;
        read_done = 1'b1;
      end
      if (write_address && write_data && s_axi_bvalid && !write_done)
        write_done = 1'b1;
      take_ar = s_axi_arvalid && s_axi_arready;
      take_aw = s_axi_awvalid && s_axi_awready;
      take_w  = s_axi_wvalid && s_axi_wready;
      @(negedge clk);
      if (take_ar) begin
        read_taken    = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (take_aw) begin
        write_address = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (take_w) begin
        write_data   = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (read_done)
        s_axi_rready = 1'b0;
      if (write_done)
        s_axi_bready = 1'b0;
    end
    if (!(read_done && write_done))
      fail("read and write together did not complete");
    axi_idle();
  endtask

  task automatic expect_all_registers(input string what);
    logic [31:0] data;
    expect_register(ADDR_ID, ID_VALUE, what);
    axi_read(ADDR_CAPS, data);
    if (data != {24'h0, 4'd8, 4'(engines)})
      fail($sformatf("%s: CAPS reads 0x%08h", what, data));
    expect_register(ADDR_STATUS, 32'h0, what);
    expect_settings(what);
    expect_register(ADDR_FIT_COUNT, 32'(fit_count), what);
    expect_register(ADDR_FIT_LAST, {16'h0, fit_last}, what);
    expect_model(spine_model, what);
    expect_carrier_status(what);
  endtask

  // Writable bits of each field and its byte strobes
  task automatic check_field(input logic [11:0] address, input logic [31:0] mask, input string name);
    logic [31:0] value;
    axi_write(address, 32'hFFFF_FFFF);
    expect_register(address, mask, {name, " all ones"});
    axi_write(address, 32'h0000_0000);
    expect_register(address, 32'h0, {name, " zero"});
    axi_write(address, 32'hA5C3_5A3C);
    expect_register(address, 32'hA5C3_5A3C & mask, {name, " pattern"});
    value = 32'hA5C3_5A3C & mask;
    for (int lane = 0; lane < 4; lane++) begin
      axi_write(address, 32'hFFFF_FFFF, 4'(1 << lane));
      value |= (32'hFF << (8 * lane)) & mask;
      expect_register(address, value, $sformatf("%s strobe %0d", name, lane));
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] previous;
    logic [11:0] read_only [22];
    logic [11:0] unmapped [12] = '{12'h024, 12'h028, 12'h02C, 12'h044, 12'h04C, 12'h058,
                                   12'h05C, 12'h084, 12'h0FC, 12'h180, 12'h400, 12'hFFC};
    int          index;
    int          marker;

    // Reset values
    expect_all_registers("reset value");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'h0, "unmapped address");

    // Writable fields and strobes; CTRL without COMMIT
    check_field(ADDR_KF_Q, 32'h000F_FFFF, "KF_Q");
    check_field(ADDR_KF_R, 32'h000F_FFFF, "KF_R");
    check_field(ADDR_KF_RS, 32'h000F_FFFF, "KF_RS");
    check_field(ADDR_KF_P0, 32'h000F_FFFF, "KF_P0");
    check_field(ADDR_KF_CTRL, 32'h0000_FFFF, "KF_CTRL");
    staged = '{q: 20'hFFFFF, r: 20'hFFFFF, rs: 20'hFFFFF, p0: 20'hFFFFF, kf_ctrl: 16'hFFFF};
    for (int value = 0; value < 256; value += 85) begin
      axi_write(ADDR_CTRL, {24'h0, 8'(value)});
      expect_register(ADDR_CTRL, {24'h0, 8'(value)}, "CTRL mask");
    end
    axi_write(ADDR_CTRL, 32'h0000_01FF, 4'b0001);
    carrier_mask = 8'hFF;
    expect_settings("COMMIT without its byte strobe");

    // Read-only registers and unmapped addresses ignore writes
    index = 0;
    foreach (read_only[i])
      read_only[i] = ADDR_ID;
    read_only[0] = ADDR_ID;
    read_only[1] = ADDR_CAPS;
    read_only[2] = ADDR_STATUS;
    read_only[3] = ADDR_ACT_Q;
    read_only[4] = ADDR_ACT_R;
    read_only[5] = ADDR_ACT_RS;
    read_only[6] = ADDR_ACT_P0;
    read_only[7] = ADDR_ACT_CTRL;
    read_only[8] = ADDR_FIT_COUNT;
    read_only[9] = ADDR_FIT_LAST;
    for (int i = 0; i < 9; i++)
      read_only[10 + i] = ADDR_MODEL + 12'(4 * i);
    read_only[19] = ADDR_CBLOCKS + 12'h30;
    read_only[20] = ADDR_CDROPS + 12'h50;
    read_only[21] = ADDR_CLATE + 12'h70;
    foreach (read_only[i])
      axi_write(read_only[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      axi_write(unmapped[i], 32'hFFFF_FFFF);
    expect_all_registers("after writes to read-only and unmapped addresses");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'h0, "unmapped address after a write");

    // Commit
    axi_write(ADDR_CTRL, 32'h0000_01FF);
    committed = staged;
    expect_settings("after COMMIT");

    // Read and write in one cycle: the read sees the value before the write
    axi_read(ADDR_KF_Q, previous);
    read_write_together(ADDR_KF_Q, 32'h0001_2345, data);
    if (data != previous)
      fail($sformatf("read together with a write returns 0x%08h, expected the old 0x%08h", data, previous));
    staged.q = 20'h12345;
    expect_register(ADDR_KF_Q, 32'h0001_2345, "write together with a read");

    // Traffic: settling block, split settings, commit sweep
    load_case("workload");
    write_settings(case_setup, 8'hFF, 1'b1);
    core_reset_and_wait(4, "traffic start");
    // A dropped block makes the next one hold its step, and a dropped
    // block that holds a step makes the next one settle, so every partial
    // block is followed by a complete one
    clear_schedule();
    from_file[0]     = 1'b1;
    gap_before[1]    = 400;
    partial_bins[1]  = 16;
    partial_close[1] = 1'b1;
    for (int trial = 0; trial < COMMIT_TRIALS; trial++) begin
      partial_bins[3 + 2 * trial]  = 16;
      partial_close[3 + 2 * trial] = 1'b1;
      dual_kind[3 + 2 * trial]     = DUAL_SETTINGS;
      gap_before[3 + 2 * trial]    = 300;
      gap_before[4 + 2 * trial]    = 300;
      for (int c = 0; c < CARRIERS; c++)
        block_skew[3 + 2 * trial][c] = c;
    end
    commit_sets[0] = '{q: 20'h00400, r: 20'h05000, rs: 20'h04000, p0: case_setup.p0, kf_ctrl: 16'h0};
    commit_sets[1] = '{q: 20'h00020, r: 20'h20000, rs: 20'h18000, p0: case_setup.p0, kf_ctrl: 16'h0};
    commit_trial = 0;
    for (int b = 0; b < MAX_STREAM; b++)
      for (int c = 0; c < CARRIERS; c++)
        commit_result[b][c] = -1;
    action_id    = ACTION_SPLIT;
    action_block = 0;
    run_blocks(0, 1);
    action_id    = ACTION_COMMIT;
    action_block = -1;
    run_blocks(2, 2 + 2 * COMMIT_TRIALS);
    action_id    = ACTION_NONE;
    check_commit_sweep();
    finish_case("after the commit sweep");

    // W1C
    for (int c = 0; c < CARRIERS; c++) begin
      axi_read(ADDR_CSTS + 12'(16 * c), previous);
      axi_write(ADDR_CSTS + 12'(16 * c), 32'h0000_0000);
      axi_write(ADDR_CSTS + 12'(16 * c), 32'h0000_003F, 4'b0000);
      expect_register(ADDR_CSTS + 12'(16 * c), previous, "CSTS after writing zero and an empty strobe");
      clear_sticky(c, 6'b1 << EV_ORDER);
      expect_carrier_status($sformatf("after clearing ORDER of carrier %0d", c));
      clear_sticky(c, 6'h3F);
    end
    expect_carrier_status("after clearing every sticky bit");

    // W1C of ORDER against a new ORDER event
    w1c_sweep();

    expect_all_registers("after the W1C sweep");
    report_loop();
  endtask

  // ORDER of carrier 0 raised by a bin placed at each cycle around the W1C write
  task automatic w1c_sweep();
    longint      start;
    logic [31:0] data;
    logic [31:0] unused;
    int          result [32];
    int          first_set;
    int          last_clear;
    longint      last_zero;
    last_zero = cycle - RESTART_CYCLES;
    for (int offset = -8; offset < 12; offset++) begin
      axi_align();
      start = cycle + 20;

      // The block opened below ends after its bin 0, so the next bin 0
      // waits the whole restart distance
      while (start + offset - 8 < last_zero + restart_wait(0))
        start += 2;
      last_zero = start + offset - 8;
      fork
        begin
          wait_until(start);
          axi_transfer(1'b1, ADDR_CSTS, 32'h0000_0001, 4'hF, 1'b0, unused);
        end
        begin
          wait_until(start + offset - 8);
          for (int c = 0; c < CARRIERS; c++)
            if (c == 0)
              send_bin(MAX_STREAM - 1, c, 8'd0, case_meas[case_slot(1, c, 0)], 1'b0, TAP_NONE);
          @(negedge clk);
          meas_valid = '0;
          wait_until(start + offset);
          send_bin(MAX_STREAM - 1, 0, 8'd0, {$urandom, $urandom, $urandom}, 1'b0, TAP_NONE);
          @(negedge clk);
          meas_valid = '0;
        end
      join
      wait_cycles(60);
      axi_read(ADDR_CSTS, data);
      result[offset + 8] = data[EV_ORDER];
      if (!data[EV_DROP])
        fail($sformatf("W1C sweep offset %0d: DROP not set (CSTS 0x%02h)", offset, data));
      clear_sticky(0, 6'h3F);
      sticky_must[0] = '0;
      sticky_may[0]  = '0;
    end

    // Cleared while the event is earlier, set from some offset on
    first_set  = 100;
    last_clear = -100;
    for (int offset = -8; offset < 12; offset++) begin
      if (result[offset + 8] && offset < first_set)
        first_set = offset;
      if (!result[offset + 8] && offset > last_clear)
        last_clear = offset;
    end
    if (first_set == 100 || last_clear == -100)
      fail($sformatf("W1C sweep did not meet the event (first set %0d, last cleared %0d)", first_set, last_clear));
    else if (last_clear > first_set)
      fail($sformatf("W1C sweep: ORDER lost with the event %0d cycles after the write but kept at %0d",
                     last_clear, first_set));
  endtask

  // ==========================================================================
  // AXI responses across resets
  // ==========================================================================

  int response_faults = 0;

  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  // BVALID and RVALID low at every falling edge of the window, or only at
  // those before an axi_clk edge
  task automatic expect_no_response(input int cycles, input bit edges_only, input string what);
    int  faults;
    longint first;
    longint last;
    logic [1:0] seen;
    faults = 0;
    first  = -1;
    last   = -1;
    seen   = '0;
    repeat (cycles) begin
      @(negedge clk);
      if (edges_only && axi_phase !== 1'b1)
        continue;
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        faults++;
        seen |= {s_axi_bvalid === 1'b1, s_axi_rvalid === 1'b1};
        if (first < 0)
          first = cycle;
        last = cycle;
      end
    end
    response_faults += faults;
    if (faults != 0)
      fail($sformatf("%s: %s high at %0d %s, cycles %0d to %0d", what,
                     pick(seen == 2'b11, "BVALID and RVALID", pick(seen[1], "BVALID", "RVALID")),
                     faults, pick(edges_only, "axi_clk edges", "falling edges"), first, last));
  endtask

  // rst_n for 14 cycles with axi_rst_n in its 7th for 8, released together.
  // BREADY and RREADY are high from the release, and no request follows
  // until the watch ends.
  task automatic overlapping_resets(input string what);
    @(negedge clk);
    assert_cycle = cycle;
    rst_n = 1'b0;
    core_resets++;
    flush_taps();
    taps_quiet_until = cycle + 14 + 24;
    for (int c = 0; c < CARRIERS; c++)
      dual_pending[c] = 1'b0;
    wait_cycles(6);

    axi_rst_n = 1'b0;
    reference_axi_reset();
    reference_core_reset();
    wait_cycles(RESPONSE_CLEAR_EDGE - 1);
    expect_no_response(8 - RESPONSE_CLEAR_EDGE + 1, 1'b0,
                       $sformatf("%s, AXI reset from cycle %0d", what, cycle - RESPONSE_CLEAR_EDGE + 1));

    rst_n         = 1'b1;
    axi_rst_n     = 1'b1;
    release_cycle = cycle;
    flush_taps();
    taps_quiet_until = cycle + 24;
    meas_valid       = '0;
    s_axi_bready     = 1'b1;
    s_axi_rready     = 1'b1;
    expect_no_response(INIT_MIN_CYCLES + 64, 1'b1, $sformatf("%s, after the release at cycle %0d", what, cycle));
    axi_idle();
  endtask

  // A write (or read) whose response the master leaves waiting
  task automatic response_waiting(input bit write, input logic [31:0] value);
    bit address_done;
    bit data_done;
    bit take_address;
    bit take_data;
    int guard;
    axi_align();
    if (write) begin
      s_axi_awaddr  = ADDR_KF_Q;
      s_axi_wdata   = value;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
    end else begin
      s_axi_araddr  = ADDR_KF_Q;
      s_axi_arvalid = 1'b1;
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    address_done = 1'b0;
    data_done    = !write;
    guard        = 0;
    while (!(address_done && data_done && (write ? s_axi_bvalid : s_axi_rvalid)) && guard < AXI_TIMEOUT) begin
      @(negedge clk);
      guard++;
      if (axi_phase !== 1'b1)
        continue;
      take_address = write ? (s_axi_awvalid && s_axi_awready) : (s_axi_arvalid && s_axi_arready);
      take_data    = write && s_axi_wvalid && s_axi_wready;
      @(negedge clk);
      if (take_address) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (take_data) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    if (guard >= AXI_TIMEOUT)
      fail($sformatf("%s of KF_Q with its ready low: no response", pick(write, "write", "read")));
    if (write)
      staged.q = value[19:0];
  endtask

  // A response waiting when a core reset meets an AXI reset
  task automatic test_overlap_response();
    for (int write = 1; write >= 0; write--) begin
      response_waiting(write[0], {12'h0, 20'($urandom)});
      wait_cycles(3);
      overlapping_resets($sformatf("%s response waiting", pick(write[0], "write", "read")));
      expect_settings("settings after both resets");
      expect_core_cleared("core state after both resets");
    end
    figure("response_faults", response_faults);
  endtask

  // A p0 committed before both resets is not used
  task automatic test_overlap_p0();
    settings_t values;
    load_case("workload");
    values    = SETTINGS_RESET;
    values.p0 = 20'hF0000;
    write_settings(values, 8'hFF, 1'b1);
    expect_settings("KF_P0 committed before both resets");
    overlapping_resets("p0 committed");
    expect_register(ADDR_ID, ID_VALUE, "first read after both resets");
    expect_settings("settings after both resets");
    clear_schedule();
    file_blocks(0, 1);
    run_blocks(0, 1);
    finish_case("first update after both resets");
    figure("tap_faults", tap_errors);
    figure("response_faults", response_faults);
  endtask

  // Power-up from a random state straight into both resets at their
  // minimum, then a read from the first cycle after the release with
  // BREADY high
  task automatic power_on_watched();
    int stale;
    drive_defaults();

    // Both resets fall before the first clock edge, so that the clears of
    // the synchronizers see an edge whatever the initial value
    #(period_ns / 8.0);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    reference_axi_reset();
    reference_core_reset();
    $display("power-up BVALID %b RVALID %b AWREADY %b ARREADY %b", s_axi_bvalid, s_axi_rvalid,
             s_axi_awready, s_axi_arready);
    // No request can be taken before the initialization ends, so both
    // responses stay low from the clearing edge until then
    stale = 0;
    fork
      begin
        wait_cycles(8);
        rst_n            = 1'b1;
        axi_rst_n        = 1'b1;
        release_cycle    = cycle;
        taps_quiet_until = cycle + 24;
        taps_armed       = 1'b1;
        s_axi_bready     = 1'b1;
        access_after_reset(1'b1, ADDR_ID, ID_VALUE, "power-on reset");
      end
      begin
        wait_cycles(POWER_UP_CLEAR_EDGE - 1);
        expect_no_response(8 + INIT_MIN_CYCLES - POWER_UP_CLEAR_EDGE, 1'b0,
                           "power-up, both resets from cycle 0");
      end
      begin
        wait (s_axi_bready);
        while (s_axi_bready) begin
          @(negedge clk);
          if (axi_phase === 1'b1 && s_axi_bready && s_axi_bvalid) begin
            if (stale == 0)
              fail($sformatf("power-up: BVALID high at the axi_clk edge %0d cycles after the release, with no write",
                             cycle - release_cycle));
            stale++;
          end
        end
      end
    join
    response_faults += stale;
    read_caps();
  endtask

  // ==========================================================================
  // Writes behind a stream of reads
  // ==========================================================================

  localparam int STREAM_READS = 400;

  task automatic read_stream(input bit polling);
    logic [31:0] value;
    int          reads_taken;
    int          responses;
    int          write_wait;
    int          guard;
    longint      first_read;
    bit          write_up;
    bit          address_done;
    bit          data_done;
    bit          write_done;
    bit          take_read;
    bit          take_address;
    bit          take_data;
    bit          read_response;
    bit          write_response;
    int          edges;
    int          read_latency;
    int          reads_beside;
    int          bound;
    int          taken_edges [$];

    value = {12'h0, 20'($urandom)};
    edges        = 0;
    read_latency = 1;
    reads_beside = 0;
    {reads_taken, responses, write_wait, guard} = '0;
    {write_up, address_done, data_done, write_done} = '0;
    axi_align();
    s_axi_araddr  = ADDR_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    s_axi_bready  = 1'b1;
    first_read    = cycle;

    while (!(write_done && responses == STREAM_READS) && guard < 20 * STREAM_READS) begin
      @(negedge clk);
      guard++;
      if (!write_up && cycle >= first_read + 20) begin
        s_axi_awaddr  = ADDR_KF_Q;
        s_axi_wdata   = value;
        s_axi_wstrb   = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        write_up      = 1'b1;
      end
      if (axi_phase !== 1'b1)
        continue;

      // Handshakes at the next axi_clk edge
      take_read      = s_axi_arvalid && s_axi_arready;
      take_address   = s_axi_awvalid && s_axi_awready;
      take_data      = s_axi_wvalid && s_axi_wready;
      read_response  = s_axi_rvalid;
      write_response = s_axi_bvalid;
      edges++;
      if (write_up && !(address_done && data_done)) begin
        write_wait++;
        if (take_read)
          reads_beside++;
      end
      if (read_response && taken_edges.size() != 0 && edges - taken_edges[0] > read_latency)
        read_latency = edges - taken_edges[0];
      if (read_response && taken_edges.size() != 0)
        void'(taken_edges.pop_front());
      if (take_read)
        taken_edges.push_back(edges);
      if (read_response && s_axi_rdata != ID_VALUE)
        fail($sformatf("read %0d of a stream returns 0x%08h", responses, s_axi_rdata));
      @(negedge clk);

      if (read_response)
        responses++;
      if (responses > reads_taken)
        fail("read response without a read taken");
      if (take_read) begin
        reads_taken++;
        if (polling || reads_taken == STREAM_READS)
          s_axi_arvalid = 1'b0;
      end
      if (polling && read_response && reads_taken < STREAM_READS)
        s_axi_arvalid = 1'b1;
      if (write_response) begin
        if (!(address_done && data_done))
          fail("write response before the write was taken");
        write_done = 1'b1;
      end
      if (take_address) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (take_data) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    axi_idle();

    bound = WRITE_WAIT_BOUND + 2 * (read_latency - 1);
    figure("write_wait_axi_cycles", write_wait);
    figure("write_wait_bound", bound);
    figure("read_latency_axi_cycles", read_latency);
    figure("reads_taken_while_write_waits", reads_beside);
    if (!(write_done && responses == STREAM_READS))
      fail($sformatf("%s: %0d of %0d reads answered, write %s after %0d cycles",
                     pick(polling, "polling reads", "read stream"), responses, STREAM_READS,
                     pick(write_done, "answered", "not answered"), guard));
    else if (write_wait > bound)
      fail($sformatf("%s: write taken after %0d axi_clk cycles, bound %0d (%0d reads taken by then)",
                     pick(polling, "polling reads", "read stream"), write_wait, bound, reads_taken));
    if (write_done)
      staged.q = value[19:0];
    expect_register(ADDR_KF_Q, {12'h0, staged.q}, "write behind reads");
  endtask

  // ==========================================================================
  // Readies across resets
  // ==========================================================================

  // A master that meets the port budgets sees, at an axi_clk edge, the
  // readies as they were just before the core edge between it and the
  // previous axi_clk edge
  bit         ready_watch = 1'b0;
  logic [2:0] ready_before_core;
  logic [2:0] edge_ready;
  logic [1:0] edge_response;
  logic       edge_axi_rst_n;
  logic [2:0] ready_at_fall;
  bit         ready_at_fall_valid = 1'b0;
  realtime    last_axi_edge = -1.0;
  int         ready_core_edge_changes = 0;
  int         ready_off_edge_changes = 0;

  always @(posedge clk) begin
    if (axi_phase === 1'b1) begin
      last_axi_edge  = $realtime;
      edge_ready     = ready_before_core;
      edge_response  = {s_axi_bvalid, s_axi_rvalid};
      edge_axi_rst_n = axi_rst_n;
    end else begin
      ready_before_core = {s_axi_arready, s_axi_awready, s_axi_wready};
    end
  end

  // Readies sampled just before and after every core edge
  always @(negedge clk) begin
    if (ready_watch) begin
      if (ready_at_fall_valid && !axi_edge_passed
          && {s_axi_arready, s_axi_awready, s_axi_wready} != ready_at_fall) begin
        ready_core_edge_changes++;
        fail($sformatf("readies {AR, AW, W} went from %b to %b at a core edge that is not an axi_clk edge",
                       ready_at_fall, {s_axi_arready, s_axi_awready, s_axi_wready}));
      end
      ready_at_fall       = {s_axi_arready, s_axi_awready, s_axi_wready};
      ready_at_fall_valid = 1'b1;
    end
  end

  // Any change away from an axi_clk edge
  initial begin
    forever begin
      @(s_axi_arready or s_axi_awready or s_axi_wready);
      if (ready_watch && $realtime != last_axi_edge) begin
        ready_off_edge_changes++;
        fail($sformatf("readies {AR, AW, W} changed to %b at %0.3f ns, %0.3f ns after the last axi_clk edge",
                       {s_axi_arready, s_axi_awready, s_axi_wready}, $realtime, $realtime - last_axi_edge));
      end
    end
  end

  int ready_lost = 0;
  int ready_late_takes = 0;
  int ready_taken_in_reset = 0;

  // One request held while one reset is asserted at a given point. The
  // master takes a transfer where it saw the ready high; a master on
  // axi_rst_n takes nothing at an edge where that reset is low.
  task automatic ready_trial(input bit core, input bit write, input int phase);
    logic [31:0] value;
    logic [31:0] data;
    realtime     assert_time;
    realtime     first_edge_time;
    realtime     release_time;
    realtime     taken_time;
    bit          address_done;
    bit          data_done;
    bit          answered;
    bit          aborted;
    bit          take_address;
    bit          take_data;
    int          guard;
    string       what;

    what  = $sformatf("%s alone %0.3f ns into a %s", pick(core, "rst_n", "axi_rst_n"),
                      (phase + 0.5) * period_ns / 4.0, pick(write, "write", "read"));
    value = {12'h0, 20'($urandom)};
    axi_read(ADDR_ID, data);
    axi_align();
    if (write) begin
      s_axi_awaddr  = ADDR_KF_Q;
      s_axi_wdata   = value;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      s_axi_bready  = 1'b1;
    end else begin
      s_axi_araddr  = ADDR_ID;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = 1'b1;
    end
    {address_done, answered, aborted} = '0;
    data_done   = !write;
    taken_time  = -1.0;
    assert_time = -1.0;
    guard       = 0;

    fork
      begin
        #((phase + 0.5) * period_ns / 4.0);
        assert_time = $realtime;
        fork
          begin
            @(posedge clk);
            first_edge_time = $realtime;
          end
        join_none
        if (core) begin
          rst_n = 1'b0;
          core_resets++;
          flush_taps();
          reference_core_reset();
        end else begin
          axi_rst_n = 1'b0;
          reference_axi_reset();
        end
        wait_cycles(core ? 4 : 8);
        rst_n         = 1'b1;
        axi_rst_n     = 1'b1;
        release_cycle = cycle;
        release_time  = $realtime;
      end
      while (!answered && !aborted && guard < AXI_TIMEOUT) begin
        @(negedge clk);
        guard++;
        if (!axi_edge_passed)
          continue;

        // An AXI reset also resets the master, which abandons a transfer in flight
        if (!core && !edge_axi_rst_n) begin
          aborted = address_done || (write && data_done);
          continue;
        end
        if (address_done && data_done && (write ? edge_response[1] : edge_response[0]))
          answered = 1'b1;
        else if (write ? edge_response[1] : edge_response[0])
          fail($sformatf("%s: response before the request was taken", what));
        take_address = write ? (s_axi_awvalid && edge_ready[1]) : (s_axi_arvalid && edge_ready[2]);
        take_data    = write && s_axi_wvalid && edge_ready[0];
        if (take_address) begin
          address_done  = 1'b1;
          s_axi_awvalid = 1'b0;
          s_axi_arvalid = 1'b0;
        end
        if (take_data) begin
          data_done    = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        if (address_done && data_done && taken_time < 0)
          taken_time = last_axi_edge;
      end
    join
    axi_idle();

    if (aborted) begin
      expect_register(ADDR_KF_Q, {12'h0, staged.q}, {what, ", KF_Q"});
      return;
    end

    if (core && taken_time > assert_time && taken_time < first_edge_time + (LAST_TAKE_EDGE - 0.5) * period_ns)
      ready_taken_in_reset++;

    // Nothing is taken after the fourth core edge of rst_n until the
    // initialization has ended
    if (core && taken_time > first_edge_time + (LAST_TAKE_EDGE - 0.5) * period_ns
        && taken_time < release_time + INIT_MIN_CYCLES * period_ns) begin
      ready_late_takes++;
      fail($sformatf("%s: taken at %0.3f ns, core edge %0.0f after rst_n fell", what, taken_time,
                     (taken_time - first_edge_time) / period_ns + 1.0));
    end
    if (!answered) begin
      ready_lost++;
      fail($sformatf("%s: taken at %0.3f ns (reset at %0.3f ns) and never answered", what, taken_time,
                     assert_time));
    end
    if (!write)
      return;

    // A write taken before an AXI reset is undone by it
    if (core || taken_time > assert_time)
      staged.q = value[19:0];
    expect_register(ADDR_KF_Q, {12'h0, staged.q}, {what, ", KF_Q"});
  endtask

  task automatic test_ready_sweep(input bit core);
    ready_watch = 1'b1;
    for (int write = 0; write < 2; write++)
      for (int phase = 0; phase < RESET_PHASES; phase++)
        ready_trial(core, write[0], phase);
    ready_watch = 1'b0;
    expect_settings("settings after the ready sweep");
    figure("transfers_lost", ready_lost);
    figure("transfers_taken_up_to_edge_4", ready_taken_in_reset);
    figure("transfers_taken_after_edge_4", ready_late_takes);
    figure("ready_core_edge_changes", ready_core_edge_changes);
    figure("ready_off_edge_changes", ready_off_edge_changes);
  endtask

  // ==========================================================================
  // p0 and responses across staggered resets
  // ==========================================================================

  localparam logic [19:0] P0_PREVIOUS = 20'h12345;

  // axi_clk edges against changes of the AXI outputs. The gate passes a
  // core edge exactly when axi_phase was high in the cycle before it, so
  // axi_edge_passed marks the axi_clk edges from the ports alone.
  bit          edge_watch = 1'b0;
  longint      core_edge_count = 0;
  longint      axi_change_edge = -100;
  logic [40:0] axi_outputs_seen = '0;
  logic [40:0] axi_outputs_before = '0;
  int          gate_edges_seen = 0;
  int          axi_spacing_faults = 0;

  always @(negedge clk) begin
    logic [40:0] now;
    bit          gate_edge;
    core_edge_count++;
    now = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
           s_axi_rdata, s_axi_rresp};
    gate_edge = (axi_edge_passed === 1'b1);
    if (edge_watch && gate_edge) begin
      gate_edges_seen++;
      if (core_edge_count - axi_change_edge < AXI_CHANGE_SPACING) begin
        axi_spacing_faults++;
        fail($sformatf("axi_clk edge %0d core edge after the AXI outputs went from %h to %h",
                       core_edge_count - axi_change_edge, axi_outputs_before, axi_outputs_seen));
      end
    end
    if (now !== axi_outputs_seen) begin
      axi_change_edge    = core_edge_count;
      axi_outputs_before = axi_outputs_seen;
    end
    axi_outputs_seen = now;
  end

  // A block whose partitions may have initialized from either of two p0.
  // The second plan reads the initial factor of p0_other in every row, and
  // the taps tell which one a partition used.
  bit          p0_probe [CARRIERS];
  int          p0_probe_block = -1;
  logic [19:0] p0_other;
  int          p0_choice_count [2];
  logic [7:0]  p0_previous_used;

  task automatic p0_probe_begin(input int c);
    plan_copy(c, 0, 1);
    for (int k = 0; k < BINS; k++)
      alt_written[c][k] = 1'b0;
    for (int i = 0; i < 9; i++)
      alt_moments[c][i] = 0;
    dual_match[c][0] = 1'b1;
    dual_match[c][1] = 1'b1;
    dual_block_of[c] = p0_probe_block;
  endtask

  function automatic logic [47:0] p0_probe_tap(input int c, input int k, input logic [79:0] word);
    longint      kept [6];
    longint      root;
    logic [47:0] tap;
    root = initial_root(longint'(p0_other));
    for (int i = 0; i < 6; i++) begin
      kept[i]        = ref_l[c][k][i];
      ref_l[c][k][i] = (i < 3) ? root : 0;
    end
    tap = reference_bin(c, k, word, 1);
    for (int i = 0; i < 6; i++)
      ref_l[c][k][i] = kept[i];
    return tap;
  endfunction

  // Taps of the probe block so far name the p0; the rest of the block is
  // judged against it with the other duals
  task automatic p0_probe_decide(input int b);
    bit variant;
    for (int c = 0; c < CARRIERS; c++) begin
      if (!p0_probe[c] || b != p0_probe_block)
        continue;
      p0_probe[c] = 1'b0;
      if (!dual_match[c][0] && !dual_match[c][1]) begin
        fail($sformatf("block %0d carrier %0d: taps follow neither p0 0x%05h nor 0x%05h in every row",
                       b, c, committed.p0, p0_other));
        continue;
      end
      variant = !dual_match[c][0];
      p0_choice_count[variant]++;
      p0_previous_used[c] = variant;
      dual_choice[c]  = variant;
      dual_pending[c] = 1'b1;
      if (variant)
        reference_take_variant(c);
    end
  endtask

  // KF_P0 committed, rst_n for 8 cycles, then axi_rst_n for 8 cycles from
  // offset cycles after the release. Every row keeps the committed p0, and
  // the settings are at their reset values afterwards.
  task automatic init_axi_reset_trial(input int offset, input string what);
    settings_t values;
    values    = SETTINGS_RESET;
    values.p0 = P0_PREVIOUS;
    write_settings(values, 8'hFF, 1'b1);
    expect_settings({what, ", KF_P0 committed"});
    @(negedge clk);
    apply_reset(1'b1, 1'b0, 8);
    wait_until(release_cycle + offset);
    axi_rst_n = 1'b0;
    axi_abort = 1'b1;
    axi_idle();
    reference_axi_reset();
    wait_cycles(8);
    axi_rst_n = 1'b1;
    axi_abort = 1'b0;
    access_after_reset(1'b1, ADDR_ID, ID_VALUE, what);
    expect_settings({what, ", settings"});
    clear_schedule();
    run_blocks(0, 1);
    finish_case(what);
  endtask

  task automatic test_init_axi_reset();
    int offsets [4];
    load_case("workload");
    offsets = '{40, INIT_FIRST_ROW_CYCLE - 1, 64 + INIT_FIRST_ROW_CYCLE - 1, 127 + INIT_FIRST_ROW_CYCLE - 1};
    foreach (offsets[i])
      init_axi_reset_trial(offsets[i], $sformatf("axi_rst_n from cycle %0d after rst_n rose", offsets[i] + 1));
    figure("tap_faults", tap_errors);
  endtask

  // rst_n for 8 cycles with axi_rst_n falling lead cycles before it rises,
  // held 8 cycles, from the given phase of the divider
  task automatic both_overlap_trial(input int lead, input int phase);
    settings_t values;
    string     what;
    what      = $sformatf("axi_rst_n %0d cycles before rst_n rises, phase %0d", lead, phase);
    values    = SETTINGS_RESET;
    values.p0 = P0_PREVIOUS;
    write_settings(values, 8'hFF, 1'b1);
    axi_align();
    wait_cycles(phase);

    assert_cycle = cycle;
    rst_n = 1'b0;
    core_resets++;
    flush_taps();
    taps_quiet_until = cycle + 8 + 24;
    for (int c = 0; c < CARRIERS; c++)
      dual_pending[c] = 1'b0;

    // The reference initializes from the reset p0, and from the previous
    // one as a second plan where the overlap allows it
    p0_other = committed.p0;
    reference_axi_reset();
    reference_core_reset();
    for (int c = 0; c < CARRIERS; c++)
      p0_probe[c] = (lead < BOTH_OVERLAP_MIN);
    p0_probe_block   = 1;
    p0_previous_used = '0;

    wait_cycles(8 - lead);
    axi_rst_n = 1'b0;
    axi_abort = 1'b1;
    axi_idle();
    wait_cycles(lead);
    rst_n            = 1'b1;
    release_cycle    = cycle;
    taps_quiet_until = cycle + 24;
    meas_valid       = '0;
    wait_cycles(8 - lead);
    axi_rst_n = 1'b1;
    axi_abort = 1'b0;

    access_after_reset(1'b1, ADDR_ID, ID_VALUE, what);
    expect_settings({what, ", settings"});
    clear_schedule();
    run_blocks(0, 1);
    finish_case(what);
    $display("%s: previous p0 in partitions 0x%02h", what, p0_previous_used);
    for (int c = 0; c < CARRIERS; c++)
      p0_probe[c] = 1'b0;
    p0_probe_block = -1;
  endtask

  task automatic test_both_overlap();
    load_case("workload");
    for (int phase = 0; phase < 2; phase++)
      for (int lead = 0; lead <= 8; lead++)
        both_overlap_trial(lead, phase);
    figure("previous_p0_partitions", p0_choice_count[1]);
    figure("reset_p0_partitions", p0_choice_count[0]);
    figure("tap_faults", tap_errors);
  endtask

  // A request with its ready low, presented start cycles after axi_rst_n
  // falls at the given divider phase (before it for a negative start) and
  // held up to the closing edge, or a taken request whose response waits.
  // The response must be low from RESPONSE_CLEAR_EDGE until the next request.
  localparam int RESPONSE_WAITING = -100;

  int closing_takes = 0;
  int requests_taken = 0;

  task automatic present_request(input bit write);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (write) begin
      s_axi_awaddr  = ADDR_KF_Q;
      s_axi_wdata   = {12'h0, 20'($urandom)};
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
    end else begin
      s_axi_araddr  = ADDR_KF_Q;
      s_axi_arvalid = 1'b1;
    end
  endtask

  // Takes the held request at an axi_clk edge where its readies were high
  task automatic watch_take(input bit write, input int index, inout bit held);
    @(negedge clk);
    if (held && axi_edge_passed && (write ? (edge_ready[1] && edge_ready[0]) : edge_ready[2])) begin
      held = 1'b0;
      requests_taken++;
      if (index >= 3)
        closing_takes++;
      axi_idle();
    end
  endtask

  task automatic response_reset_trial(input bit write, input int start, input int phase);
    string  what;
    longint fall;
    bit     held;
    what = $sformatf("%s %s, AXI reset at phase %0d", pick(write, "write", "read"),
                     (start == RESPONSE_WAITING) ? "response waiting"
                                                 : $sformatf("presented at cycle %0d", start), phase);
    held = 1'b0;
    if (start == RESPONSE_WAITING)
      response_waiting(write, {12'h0, 20'($urandom)});
    axi_align();
    wait_cycles(phase + 4 + ((start != RESPONSE_WAITING && start < 0) ? start : 0));

    // A request ahead of the fall
    if (start != RESPONSE_WAITING && start < 0) begin
      present_request(write);
      held = 1'b1;
      for (int index = start + 1; index <= 0; index++)
        watch_take(write, index, held);
    end

    fall         = cycle;
    assert_cycle = cycle;
    axi_rst_n    = 1'b0;
    reference_axi_reset();
    fork
      begin
        // The master's own reset withdraws the request after the closing edge
        for (int index = 1; index <= LAST_TAKE_EDGE; index++) begin
          if (start == index - 1) begin
            present_request(write);
            held = 1'b1;
          end
          watch_take(write, index, held);
        end
        axi_abort = 1'b1;
        axi_idle();
        wait_cycles(8 - LAST_TAKE_EDGE);
        axi_rst_n     = 1'b1;
        axi_abort     = 1'b0;
        release_cycle = cycle;
      end
      begin
        wait_cycles(RESPONSE_CLEAR_EDGE - 1);
        expect_no_response(8 - RESPONSE_CLEAR_EDGE + 1 + 64, 1'b0,
                           $sformatf("%s, from cycle %0d", what, fall));
      end
    join
    axi_idle();
    expect_register(ADDR_KF_Q, {12'h0, RESET_Q}, what);
  endtask

  task automatic test_response_reset();
    edge_watch = 1'b1;
    for (int phase = 0; phase < 2; phase++)
      for (int write = 1; write >= 0; write--)
        for (int start = -3; start <= 3; start++)
          response_reset_trial(write[0], (start == -3) ? RESPONSE_WAITING : start, phase);
    edge_watch = 1'b0;
    expect_settings("settings after the AXI resets");
    figure("requests_taken", requests_taken);
    figure("taken_at_closing_edge", closing_takes);
    figure("response_faults", response_faults);
    figure("axi_clk_edges_watched", gate_edges_seen);
    figure("axi_clk_spacing_faults", axi_spacing_faults);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    compute_fill_constants();
    for (int c = 0; c < CARRIERS; c++)
      dual_pending[c] = 1'b0;
    for (int b = 0; b < MAX_STREAM; b++)
      loop_bound[b] = -1;
    if (test_name == "power_random")
      power_on_watched();
    else
      power_on();

    case (test_name)
      "workload":   test_workload();
      "loop":       test_loop();
      "resets":     test_resets();
      "axi":        test_axi();
      "late":       test_late();
      "masking":    test_masking();
      "gap":        test_gap();
      "pmd2":       begin test_case_file("pmd2"); report_loop(); end
      "pmd2_mask3": begin test_case_file("pmd2_mask3"); report_loop(); end
      "burst":      test_burst();
      "errors":     test_errors();
      "p0":         test_p0();
      "overlap_response": test_overlap_response();
      "overlap_p0":       test_overlap_p0();
      "init_axi_reset":   test_init_axi_reset();
      "both_overlap":     test_both_overlap();
      "response_reset":   test_response_reset();
      "late_drop":        test_late_drop();
      "power_random":     begin test_workload(); figure("response_faults", response_faults); end
      "read_stream":      read_stream(1'b0);
      "read_poll":        read_stream(1'b1);
      "ready_core":       test_ready_sweep(1'b1);
      "ready_axi":        test_ready_sweep(1'b0);
      "small_r":          begin test_case_file("small_r"); report_loop(); end
      "rotation_step":    begin test_case_file("rotation_step"); report_loop(); end
      "late_join":        begin test_case_file("late_join"); report_loop(); end
      "late_join_mask3":  begin test_case_file("late_join_mask3"); report_loop(); end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (blocks_run) begin
      figure("tap_latency", tap_latency);
      figure("taps_checked", taps_seen);
      figure("settled_again", settled_again);
      figure("held_step_blocks", held_blocks);
    end
    if (errors == 0 && blocks_run && taps_seen == 0)
      fail("no tap was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
