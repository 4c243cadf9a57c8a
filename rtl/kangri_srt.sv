// ============================================================================
// kangri_srt.sv : polarization tracker top with spine and carriers
// ============================================================================

module kangri_srt (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  // Spine chains 16 and 17 are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]   scan_out,

  // Carrier ports
  input  logic [7:0]    meas_valid,
  input  logic [63:0]   meas_bin,
  input  logic [639:0]  meas_data,
  output logic [7:0]    tap_valid,
  output logic [63:0]   tap_bin,
  output logic [383:0]  tap_data,

  output logic          axi_phase,

  // AXI4-Lite slave
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp
);

  // ==========================================================================
  // Spine to partition buses
  // ==========================================================================

  logic [7:0]    carrier_rst_n;
  logic [7:0]    mom_valid;
  logic [7:0]    mom_complete;
  logic [1727:0] mom_data;
  logic [7:0]    model_valid;
  logic [1295:0] model_data;
  logic [159:0]  cfg_q;
  logic [159:0]  cfg_r;
  logic [159:0]  cfg_rs;
  logic [159:0]  cfg_p0;
  logic [127:0]  cfg_kf_ctrl;
  logic [47:0]   sts_event;
  logic [7:0]    sts_init_busy;
  logic [15:0]   carrier_scan_in;
  logic [15:0]   carrier_scan_out;

  // The partitions' chain inputs and outputs pass only while scan_en is
  // high, so in functional mode the scan pins are constant and carry no
  // timed path across the die.
  assign carrier_scan_in = scan_in[15:0] & {16{scan_en}};
  assign scan_out[15:0]  = carrier_scan_out & {16{scan_en}};
  assign scan_out[17:16] = 2'b00;

  // ==========================================================================
  // Spine
  // ==========================================================================

  srt_spine u_spine (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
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
    .sts_init_busy (sts_init_busy)
  );

  // ==========================================================================
  // Carrier partitions
  // ==========================================================================

  srt_carrier u_carrier0 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (carrier_scan_in[1:0]),
    .scan_out      (carrier_scan_out[1:0]),
    .carrier_id    (3'd0),
    .meas_valid    (meas_valid[0]),
    .meas_bin      (meas_bin[0*8 +: 8]),
    .meas_data     (meas_data[0*80 +: 80]),
    .tap_valid     (tap_valid[0]),
    .tap_bin       (tap_bin[0*8 +: 8]),
    .tap_data      (tap_data[0*48 +: 48]),
    .mom_valid     (mom_valid[0]),
    .mom_complete  (mom_complete[0]),
    .mom_data      (mom_data[0*216 +: 216]),
    .model_valid   (model_valid[0]),
    .model_data    (model_data[0*162 +: 162]),
    .cfg_q         (cfg_q[0*20 +: 20]),
    .cfg_r         (cfg_r[0*20 +: 20]),
    .cfg_rs        (cfg_rs[0*20 +: 20]),
    .cfg_p0        (cfg_p0[0*20 +: 20]),
    .cfg_kf_ctrl   (cfg_kf_ctrl[0*16 +: 16]),
    .sts_event     (sts_event[0*6 +: 6]),
    .sts_init_busy (sts_init_busy[0])
  );

  srt_carrier u_carrier1 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (carrier_scan_in[3:2]),
    .scan_out      (carrier_scan_out[3:2]),
    .carrier_id    (3'd1),
    .meas_valid    (meas_valid[1]),
    .meas_bin      (meas_bin[1*8 +: 8]),
    .meas_data     (meas_data[1*80 +: 80]),
    .tap_valid     (tap_valid[1]),
    .tap_bin       (tap_bin[1*8 +: 8]),
    .tap_data      (tap_data[1*48 +: 48]),
    .mom_valid     (mom_valid[1]),
    .mom_complete  (mom_complete[1]),
    .mom_data      (mom_data[1*216 +: 216]),
    .model_valid   (model_valid[1]),
    .model_data    (model_data[1*162 +: 162]),
    .cfg_q         (cfg_q[1*20 +: 20]),
    .cfg_r         (cfg_r[1*20 +: 20]),
    .cfg_rs        (cfg_rs[1*20 +: 20]),
    .cfg_p0        (cfg_p0[1*20 +: 20]),
    .cfg_kf_ctrl   (cfg_kf_ctrl[1*16 +: 16]),
    .sts_event     (sts_event[1*6 +: 6]),
    .sts_init_busy (sts_init_busy[1])
  );

  srt_carrier u_carrier2 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (carrier_scan_in[5:4]),
    .scan_out      (carrier_scan_out[5:4]),
    .carrier_id    (3'd2),
    .meas_valid    (meas_valid[2]),
    .meas_bin      (meas_bin[2*8 +: 8]),
    .meas_data     (meas_data[2*80 +: 80]),
    .tap_valid     (tap_valid[2]),
    .tap_bin       (tap_bin[2*8 +: 8]),
    .tap_data      (tap_data[2*48 +: 48]),
    .mom_valid     (mom_valid[2]),
    .mom_complete  (mom_complete[2]),
    .mom_data      (mom_data[2*216 +: 216]),
    .model_valid   (model_valid[2]),
    .model_data    (model_data[2*162 +: 162]),
    .cfg_q         (cfg_q[2*20 +: 20]),
    .cfg_r         (cfg_r[2*20 +: 20]),
    .cfg_rs        (cfg_rs[2*20 +: 20]),
    .cfg_p0        (cfg_p0[2*20 +: 20]),
    .cfg_kf_ctrl   (cfg_kf_ctrl[2*16 +: 16]),
    .sts_event     (sts_event[2*6 +: 6]),
    .sts_init_busy (sts_init_busy[2])
  );

  srt_carrier u_carrier3 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (carrier_scan_in[7:6]),
    .scan_out      (carrier_scan_out[7:6]),
    .carrier_id    (3'd3),
    .meas_valid    (meas_valid[3]),
    .meas_bin      (meas_bin[3*8 +: 8]),
    .meas_data     (meas_data[3*80 +: 80]),
    .tap_valid     (tap_valid[3]),
    .tap_bin       (tap_bin[3*8 +: 8]),
    .tap_data      (tap_data[3*48 +: 48]),
    .mom_valid     (mom_valid[3]),
    .mom_complete  (mom_complete[3]),
    .mom_data      (mom_data[3*216 +: 216]),
    .model_valid   (model_valid[3]),
    .model_data    (model_data[3*162 +: 162]),
    .cfg_q         (cfg_q[3*20 +: 20]),
    .cfg_r         (cfg_r[3*20 +: 20]),
    .cfg_rs        (cfg_rs[3*20 +: 20]),
    .cfg_p0        (cfg_p0[3*20 +: 20]),
    .cfg_kf_ctrl   (cfg_kf_ctrl[3*16 +: 16]),
    .sts_event     (sts_event[3*6 +: 6]),
    .sts_init_busy (sts_init_busy[3])
  );

  srt_carrier u_carrier4 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (carrier_scan_in[9:8]),
    .scan_out      (carrier_scan_out[9:8]),
    .carrier_id    (3'd4),
    .meas_valid    (meas_valid[4]),
    .meas_bin      (meas_bin[4*8 +: 8]),
    .meas_data     (meas_data[4*80 +: 80]),
    .tap_valid     (tap_valid[4]),
    .tap_bin       (tap_bin[4*8 +: 8]),
    .tap_data      (tap_data[4*48 +: 48]),
    .mom_valid     (mom_valid[4]),
    .mom_complete  (mom_complete[4]),
    .mom_data      (mom_data[4*216 +: 216]),
    .model_valid   (model_valid[4]),
    .model_data    (model_data[4*162 +: 162]),
    .cfg_q         (cfg_q[4*20 +: 20]),
    .cfg_r         (cfg_r[4*20 +: 20]),
    .cfg_rs        (cfg_rs[4*20 +: 20]),
    .cfg_p0        (cfg_p0[4*20 +: 20]),
    .cfg_kf_ctrl   (cfg_kf_ctrl[4*16 +: 16]),
    .sts_event     (sts_event[4*6 +: 6]),
    .sts_init_busy (sts_init_busy[4])
  );

  srt_carrier u_carrier5 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (carrier_scan_in[11:10]),
    .scan_out      (carrier_scan_out[11:10]),
    .carrier_id    (3'd5),
    .meas_valid    (meas_valid[5]),
    .meas_bin      (meas_bin[5*8 +: 8]),
    .meas_data     (meas_data[5*80 +: 80]),
    .tap_valid     (tap_valid[5]),
    .tap_bin       (tap_bin[5*8 +: 8]),
    .tap_data      (tap_data[5*48 +: 48]),
    .mom_valid     (mom_valid[5]),
    .mom_complete  (mom_complete[5]),
    .mom_data      (mom_data[5*216 +: 216]),
    .model_valid   (model_valid[5]),
    .model_data    (model_data[5*162 +: 162]),
    .cfg_q         (cfg_q[5*20 +: 20]),
    .cfg_r         (cfg_r[5*20 +: 20]),
    .cfg_rs        (cfg_rs[5*20 +: 20]),
    .cfg_p0        (cfg_p0[5*20 +: 20]),
    .cfg_kf_ctrl   (cfg_kf_ctrl[5*16 +: 16]),
    .sts_event     (sts_event[5*6 +: 6]),
    .sts_init_busy (sts_init_busy[5])
  );

  srt_carrier u_carrier6 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (carrier_scan_in[13:12]),
    .scan_out      (carrier_scan_out[13:12]),
    .carrier_id    (3'd6),
    .meas_valid    (meas_valid[6]),
    .meas_bin      (meas_bin[6*8 +: 8]),
    .meas_data     (meas_data[6*80 +: 80]),
    .tap_valid     (tap_valid[6]),
    .tap_bin       (tap_bin[6*8 +: 8]),
    .tap_data      (tap_data[6*48 +: 48]),
    .mom_valid     (mom_valid[6]),
    .mom_complete  (mom_complete[6]),
    .mom_data      (mom_data[6*216 +: 216]),
    .model_valid   (model_valid[6]),
    .model_data    (model_data[6*162 +: 162]),
    .cfg_q         (cfg_q[6*20 +: 20]),
    .cfg_r         (cfg_r[6*20 +: 20]),
    .cfg_rs        (cfg_rs[6*20 +: 20]),
    .cfg_p0        (cfg_p0[6*20 +: 20]),
    .cfg_kf_ctrl   (cfg_kf_ctrl[6*16 +: 16]),
    .sts_event     (sts_event[6*6 +: 6]),
    .sts_init_busy (sts_init_busy[6])
  );

  srt_carrier u_carrier7 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (carrier_scan_in[15:14]),
    .scan_out      (carrier_scan_out[15:14]),
    .carrier_id    (3'd7),
    .meas_valid    (meas_valid[7]),
    .meas_bin      (meas_bin[7*8 +: 8]),
    .meas_data     (meas_data[7*80 +: 80]),
    .tap_valid     (tap_valid[7]),
    .tap_bin       (tap_bin[7*8 +: 8]),
    .tap_data      (tap_data[7*48 +: 48]),
    .mom_valid     (mom_valid[7]),
    .mom_complete  (mom_complete[7]),
    .mom_data      (mom_data[7*216 +: 216]),
    .model_valid   (model_valid[7]),
    .model_data    (model_data[7*162 +: 162]),
    .cfg_q         (cfg_q[7*20 +: 20]),
    .cfg_r         (cfg_r[7*20 +: 20]),
    .cfg_rs        (cfg_rs[7*20 +: 20]),
    .cfg_p0        (cfg_p0[7*20 +: 20]),
    .cfg_kf_ctrl   (cfg_kf_ctrl[7*16 +: 16]),
    .sts_event     (sts_event[7*6 +: 6]),
    .sts_init_busy (sts_init_busy[7])
  );

endmodule
