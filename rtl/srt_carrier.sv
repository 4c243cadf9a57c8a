// ============================================================================
// srt_carrier.sv : carrier partition of the polarization tracker
// ============================================================================

module srt_carrier #(
  parameter int ENGINES = srt_pkg::ENGINES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic [2:0]   carrier_id,

  input  logic         meas_valid,
  input  logic [7:0]   meas_bin,
  input  logic [79:0]  meas_data,
  output logic         tap_valid,
  output logic [7:0]   tap_bin,
  output logic [47:0]  tap_data,

  output logic         mom_valid,
  output logic         mom_complete,
  output logic [215:0] mom_data,
  input  logic         model_valid,
  input  logic [161:0] model_data,
  input  logic [19:0]  cfg_q,
  input  logic [19:0]  cfg_r,
  input  logic [19:0]  cfg_rs,
  input  logic [19:0]  cfg_p0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  cfg_kf_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   sts_event,
  output logic         sts_init_busy
);

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------

  logic       reset_n;
  logic [2:0] carrier_index;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The tie-off is static, but a register keeps it out of the multipliers'
  // timing paths
  always_ff @(posedge clk) begin
    carrier_index <= carrier_id;
  end

  // --------------------------------------------------------------------------
  // Bin input
  // --------------------------------------------------------------------------

  logic         init_busy;
  logic         accept_valid;
  logic [7:0]   accept_bin;
  logic [1:0]   accept_engine;
  logic         accept_first;
  logic [79:0]  accept_data;
  logic         drop;
  logic [161:0] work_model;
  logic [19:0]  work_q;
  logic [19:0]  work_r;
  logic [19:0]  work_rs;
  logic [3:0]   bin_events;

  srt_meas_in #(
    .ENGINES (ENGINES)
  ) u_meas_in (
    .clk           (clk),
    .rst_n         (reset_n),
    .init_busy     (init_busy),
    .meas_valid    (meas_valid),
    .meas_bin      (meas_bin),
    .meas_data     (meas_data),
    .model_valid   (model_valid),
    .model_data    (model_data),
    .cfg_q         (cfg_q),
    .cfg_r         (cfg_r),
    .cfg_rs        (cfg_rs),
    .accept_valid  (accept_valid),
    .accept_bin    (accept_bin),
    .accept_engine (accept_engine),
    .accept_first  (accept_first),
    .accept_data   (accept_data),
    .drop          (drop),
    .work_model    (work_model),
    .work_q        (work_q),
    .work_r        (work_r),
    .work_rs       (work_rs),
    .events        (bin_events)
  );

  // --------------------------------------------------------------------------
  // Stokes mapping and model evaluation
  // --------------------------------------------------------------------------

  logic [62:0]  error;
  logic [35:0]  w;
  logic [62:0]  pred;

  // The engines take their start from the dispatch delay line
  /* verilator lint_off UNUSEDSIGNAL */
  logic         error_valid;
  logic         pred_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  srt_stokes_map #(
    .ENGINES (ENGINES)
  ) u_stokes_map (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (accept_valid),
    .in_meas   (accept_data),
    .rs        (work_rs),
    .out_valid (error_valid),
    .out_error (error),
    .out_w     (w)
  );

  srt_model_eval #(
    .ENGINES (ENGINES)
  ) u_model_eval (
    .clk        (clk),
    .rst_n      (reset_n),
    .load       (accept_first),
    .model      (work_model),
    .carrier_id (carrier_index),
    .in_valid   (accept_valid),
    .in_bin     (accept_bin),
    .out_valid  (pred_valid),
    .out_pred   (pred)
  );

  // --------------------------------------------------------------------------
  // Reference steps
  // --------------------------------------------------------------------------

  // R1 acts in the cycle after model_valid, late or not. It turns by whole
  // units of 2^-13 rad and keeps the rest in the remainder.
  logic        step_strobe;
  logic [53:0] step_model;
  logic [14:0] remainder;
  logic [62:0] turn_step;
  logic [14:0] turn_rest;

  always_ff @(posedge clk) begin
    if (!reset_n)
      step_strobe <= 1'b0;
    else
      step_strobe <= model_valid;
    if (model_valid)
      step_model <= model_data[53:0];
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic signed [21:0] total;
      logic        [20:0] limited;
      total   = 22'($signed({step_model[18*k +: 18], 3'b000})) + 22'(remainder[5*k +: 5]);
      limited = (total > 22'sd1048575) ? 21'h0fffff : (total < -22'sd1048576) ? 21'h100000
              : total[20:0];
      turn_step[21*k +: 21] = {limited[20:5], 5'b00000};
      turn_rest[5*k +: 5]   = limited[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      remainder <= '0;
    else if (step_strobe)
      remainder <= turn_rest;
  end

  // R2 at an accepted bin 0. The bin port is registered, so the turn of a
  // model_valid in the cycle before bin 0 is already pending here, and a
  // turn in this cycle comes from a model_valid in the cycle of bin 0,
  // which is late and pends for the next block. The working step reaches
  // the engines with bin 0, as q and r do.
  logic [62:0] pending_step;
  logic [62:0] block_step;
  logic [62:0] engine_step;
  logic [62:0] held_step;
  logic [2:0]  step_delay;

  function automatic logic [20:0] add_step(input logic [20:0] first, input logic [20:0] second);
    logic signed [21:0] total;
    total = 22'($signed(first)) + 22'($signed(second));
    return (total > 22'sd1048575) ? 21'h0fffff : (total < -22'sd1048576) ? 21'h100000
         : total[20:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_step <= '0;
      block_step   <= '0;
    end else begin
      if (accept_first)
        block_step <= pending_step;
      for (int k = 0; k < 3; k++) begin
        if (accept_first)
          pending_step[21*k +: 21] <= step_strobe ? turn_step[21*k +: 21] : '0;
        else if (step_strobe)
          pending_step[21*k +: 21] <= add_step(pending_step[21*k +: 21], turn_step[21*k +: 21]);
      end
    end
  end

  // The held step is the sum of the old and the new working step, both
  // read where the engines switch from one to the other
  always_ff @(posedge clk) begin
    if (!reset_n)
      step_delay <= '0;
    else
      step_delay <= {step_delay[1:0], accept_first};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_step <= '0;
      held_step   <= '0;
    end else if (step_delay[2]) begin
      engine_step <= block_step;
      for (int k = 0; k < 3; k++)
        held_step[21*k +: 21] <= add_step(engine_step[21*k +: 21], block_step[21*k +: 21]);
    end
  end

  // --------------------------------------------------------------------------
  // Settling and held step
  // --------------------------------------------------------------------------

  // Broadcasts since the last accepted bin 0, saturating at 2
  logic [1:0] broadcasts;

  always_ff @(posedge clk) begin
    if (!reset_n)
      broadcasts <= 2'd0;
    else if (accept_first)
      broadcasts <= {1'b0, step_strobe};
    else if (step_strobe && !broadcasts[1])
      broadcasts <= broadcasts + 2'd1;
  end

  // settling is the state and block_settle the kind of the current block,
  // which the results take at bin 0. A block that follows a dropped block
  // holds its step from the first bin that the dropped block left unwritten.
  logic       settling;
  logic       block_settle;
  logic       settle_start;
  logic       dropped;
  logic       held;
  logic       held_start;
  logic       held_next;
  logic [7:0] held_bin;
  logic [3:0] held_select;

  assign settle_start = settling | broadcasts[1];
  assign held_start   = dropped & ~settle_start;
  assign held_next    = accept_first ? held_start : held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settling     <= 1'b1;
      block_settle <= 1'b1;
      dropped      <= 1'b0;
      held         <= 1'b0;
    end else if (accept_first) begin
      settling     <= settle_start;
      block_settle <= settle_start;
      dropped      <= 1'b0;
      held         <= held_start;
    end else if (accept_valid && accept_bin == 8'd255 && block_settle) begin
      settling <= 1'b0;
    end else if (drop && !block_settle) begin
      settling <= held;
      dropped  <= ~held;
    end
  end

  // The first unwritten bin follows the last accepted one. It stays put
  // while a block holds a step.
  always_ff @(posedge clk) begin
    if (!reset_n)
      held_bin <= 8'd0;
    else if (accept_valid && !held_next)
      held_bin <= accept_bin + 8'd1;
  end

  // Step select, one per bin, ready as the bin reaches its engine
  always_ff @(posedge clk) begin
    if (!reset_n)
      held_select <= '0;
    else
      held_select <= {held_select[2:0],
                      accept_valid & held_next & ~accept_first & (accept_bin >= held_bin)};
  end

  // --------------------------------------------------------------------------
  // State banks
  // --------------------------------------------------------------------------

  logic [62:0]  state_x;
  logic [125:0] state_l;
  logic         write_valid;
  logic [7:0]   write_bin;
  logic [62:0]  write_x;
  logic         write_keep_l;
  logic [125:0] write_l;

  srt_state_bank u_state_bank (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .cfg_p0       (cfg_p0),
    .read_valid   (accept_valid),
    .read_bin     (accept_bin),
    .state_x      (state_x),
    .state_l      (state_l),
    .write_valid  (write_valid),
    .write_bin    (write_bin),
    .write_x      (write_x),
    .write_keep_l (write_keep_l),
    .write_l      (write_l),
    .init_busy    (init_busy)
  );

  // --------------------------------------------------------------------------
  // Dispatch and engines
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0]     engine_valid;
  logic [7:0]             engine_tag;
  logic [ENGINES-1:0]     x_valid;
  logic [8*ENGINES-1:0]   x_tag;
  logic [63*ENGINES-1:0]  x_new;
  logic [ENGINES-1:0]     p_valid;
  logic [8*ENGINES-1:0]   p_tag;
  logic [63*ENGINES-1:0]  p_x;
  logic [126*ENGINES-1:0] p_new;

  logic         tap_in_valid;
  logic [7:0]   tap_in_tag;
  logic [62:0]  tap_in_x;
  logic         moment_valid;
  logic [7:0]   moment_bin;
  logic [62:0]  moment_x;
  logic         moment_first;
  logic         moment_last;
  logic         moment_abort;

  srt_dispatch #(
    .ENGINES (ENGINES)
  ) u_dispatch (
    .clk           (clk),
    .rst_n         (reset_n),
    .accept_valid  (accept_valid),
    .accept_bin    (accept_bin),
    .accept_engine (accept_engine),
    .drop          (drop),
    .block_settle  (block_settle),
    .engine_valid  (engine_valid),
    .engine_tag    (engine_tag),
    .x_valid       (x_valid),
    .x_tag         (x_tag),
    .x_new         (x_new),
    .p_valid       (p_valid),
    .p_tag         (p_tag),
    .p_x           (p_x),
    .p_new         (p_new),
    .tap_valid     (tap_in_valid),
    .tap_tag       (tap_in_tag),
    .tap_x         (tap_in_x),
    .moment_valid  (moment_valid),
    .moment_bin    (moment_bin),
    .moment_x      (moment_x),
    .moment_first  (moment_first),
    .moment_last   (moment_last),
    .moment_abort  (moment_abort),
    .write_valid   (write_valid),
    .write_bin     (write_bin),
    .write_x       (write_x),
    .write_keep_l  (write_keep_l),
    .write_l       (write_l)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    srt_kalman_engine u_engine (
      .clk        (clk),
      .rst_n      (reset_n),
      .in_valid   (engine_valid[e]),
      .in_tag     (engine_tag),
      .in_state_x (state_x),
      .in_state_l (state_l),
      .in_error   (error),
      .in_w       (w),
      .in_pred    (pred),
      .ref_step   (held_select[3] ? held_step : engine_step),
      .cfg_q      (work_q),
      .cfg_r      (work_r),
      .x_valid    (x_valid[e]),
      .x_tag      (x_tag[8*e +: 8]),
      .x_new      (x_new[63*e +: 63]),
      .p_valid    (p_valid[e]),
      .p_tag      (p_tag[8*e +: 8]),
      .p_x        (p_x[63*e +: 63]),
      .p_new      (p_new[126*e +: 126])
    );
  end

  // --------------------------------------------------------------------------
  // Taps
  // --------------------------------------------------------------------------

  logic        tap_gen_valid;
  logic [7:0]  tap_gen_tag;
  logic [47:0] tap_gen_tap;

  srt_tap_gen #(
    .ENGINES (ENGINES)
  ) u_tap_gen (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (tap_in_valid),
    .in_tag     (tap_in_tag),
    .in_x       (tap_in_x),
    .turn_load  (step_strobe),
    .turn_step  ({turn_step[62:47], turn_step[41:26], turn_step[20:5]}),
    .out_valid  (tap_gen_valid),
    .out_tag    (tap_gen_tag),
    .out_tap    (tap_gen_tap)
  );

  srt_tap_out u_tap_out (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (tap_gen_valid),
    .in_tag    (tap_gen_tag),
    .in_tap    (tap_gen_tap),
    .tap_valid (tap_valid),
    .tap_bin   (tap_bin),
    .tap_data  (tap_data)
  );

  // --------------------------------------------------------------------------
  // Moments and status
  // --------------------------------------------------------------------------

  logic         acc_valid;
  logic         acc_complete;
  logic [215:0] acc_data;

  srt_moment_acc #(
    .ENGINES (ENGINES)
  ) u_moment_acc (
    .clk          (clk),
    .rst_n        (reset_n),
    .carrier_id   (carrier_index),
    .in_valid     (moment_valid),
    .in_bin       (moment_bin),
    .in_x         (moment_x),
    .in_first     (moment_first),
    .in_last      (moment_last),
    .abort        (moment_abort),
    .mom_valid    (acc_valid),
    .mom_complete (acc_complete),
    .mom_data     (acc_data)
  );

  logic [1:0] report_events;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mom_valid     <= 1'b0;
      mom_complete  <= 1'b0;
      report_events <= 2'b00;
    end else begin
      mom_valid     <= acc_valid;
      mom_complete  <= acc_complete;
      report_events <= {acc_valid & acc_complete, acc_valid & ~acc_complete};
    end
  end

  always_ff @(posedge clk) begin
    mom_data <= acc_data;
  end

  assign sts_event     = {report_events, bin_events};
  assign sts_init_busy = init_busy;

endmodule
