// ============================================================================
// srt_spine.sv : moment sum, model fit and register file
// ============================================================================

module srt_spine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,
  input  logic          test_mode,
  output logic          axi_phase,

  // AXI4-Lite slave
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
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
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // Partitions, carrier c on [c*W +: W]
  output logic [7:0]    carrier_rst_n,
  input  logic [7:0]    mom_valid,
  input  logic [7:0]    mom_complete,
  input  logic [1727:0] mom_data,
  output logic [7:0]    model_valid,
  output logic [1295:0] model_data,
  output logic [159:0]  cfg_q,
  output logic [159:0]  cfg_r,
  output logic [159:0]  cfg_rs,
  output logic [159:0]  cfg_p0,
  output logic [127:0]  cfg_kf_ctrl,
  input  logic [47:0]   sts_event,
  input  logic [7:0]    sts_init_busy
);

  logic           axi_clk;
  logic           axi_reset_n;
  logic           core_sync_n;
  logic           core_rst_n;
  logic [3:0]     row_rst_n;

  logic [7:0]     carrier_mask;
  logic [95:0]    settings;

  logic [1727:0]  fill;
  logic [242:0]   fill_total;
  logic [242:0]   half_outer;
  logic [242:0]   half_inner;
  logic [7:0]     report_eligible;
  logic           report_any;
  logic           report_any_next;
  logic [47:0]    event_center;
  logic           init_busy;

  logic           model_update;
  logic [161:0]   model;
  logic [15:0]    fit_count;
  logic [15:0]    fit_last;
  logic [7:0]     late_report;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  srt_clock_reset u_clock_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .test_mode   (test_mode),
    .axi_clk     (axi_clk),
    .axi_phase   (axi_phase),
    .axi_reset_n (axi_reset_n),
    .core_sync_n (core_sync_n),
    .core_rst_n  (core_rst_n),
    .row_rst_n   (row_rst_n)
  );

  assign carrier_rst_n = {row_rst_n, row_rst_n};

  // ==========================================================================
  // Moments in, fit, model out
  // ==========================================================================

  srt_moment_sum u_moment_sum (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .row_rst_n       (row_rst_n),
    .carrier_mask    (carrier_mask),
    .mom_valid       (mom_valid),
    .mom_complete    (mom_complete),
    .mom_data        (mom_data),
    .fill            (fill),
    .fill_total      (fill_total),
    .sts_event       (sts_event),
    .sts_init_busy   (sts_init_busy),
    .half_outer      (half_outer),
    .half_inner      (half_inner),
    .report_eligible (report_eligible),
    .report_any      (report_any),
    .report_any_next (report_any_next),
    .event_center    (event_center),
    .init_busy       (init_busy)
  );

  srt_fill_in u_fill_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .model_update (model_update),
    .model        (model),
    .fill         (fill),
    .fill_total   (fill_total)
  );

  srt_model_fit u_model_fit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .half_outer      (half_outer),
    .half_inner      (half_inner),
    .report_eligible (report_eligible),
    .report_any      (report_any),
    .report_any_next (report_any_next),
    .fill_total      (fill_total),
    .model_update    (model_update),
    .model           (model),
    .fit_count       (fit_count),
    .fit_last        (fit_last),
    .late_report     (late_report)
  );

  srt_model_bcast u_model_bcast (
    .clk          (clk),
    .row_rst_n    (row_rst_n),
    .model_update (model_update),
    .model        (model),
    .settings     (settings),
    .model_valid  (model_valid),
    .model_data   (model_data),
    .cfg_q        (cfg_q),
    .cfg_r        (cfg_r),
    .cfg_rs       (cfg_rs),
    .cfg_p0       (cfg_p0),
    .cfg_kf_ctrl  (cfg_kf_ctrl)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  srt_axi_regs u_axi_regs (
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
    .carrier_event (event_center),
    .late_report   (late_report),
    .init_busy     (init_busy),
    .fit_count     (fit_count),
    .fit_last      (fit_last),
    .model         (model),
    .carrier_mask  (carrier_mask),
    .settings      (settings)
  );

endmodule
