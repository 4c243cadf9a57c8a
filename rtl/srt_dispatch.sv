// ============================================================================
// srt_dispatch.sv : engine dealing, result collection and write-back
// ============================================================================

module srt_dispatch #(
  parameter int ENGINES = srt_pkg::ENGINES
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   accept_valid,
  input  logic [7:0]             accept_bin,
  input  logic [1:0]             accept_engine,
  input  logic                   drop,
  input  logic                   block_settle,

  output logic [ENGINES-1:0]     engine_valid,
  output logic [7:0]             engine_tag,

  input  logic [ENGINES-1:0]     x_valid,
  input  logic [8*ENGINES-1:0]   x_tag,
  input  logic [63*ENGINES-1:0]  x_new,
  input  logic [ENGINES-1:0]     p_valid,
  input  logic [8*ENGINES-1:0]   p_tag,
  input  logic [63*ENGINES-1:0]  p_x,
  input  logic [126*ENGINES-1:0] p_new,

  output logic                   tap_valid,
  output logic [7:0]             tap_tag,
  output logic [62:0]            tap_x,

  output logic                   moment_valid,
  output logic [7:0]             moment_bin,
  output logic [62:0]            moment_x,
  output logic                   moment_first,
  output logic                   moment_last,
  output logic                   moment_abort,

  output logic                   write_valid,
  output logic [7:0]             write_bin,
  output logic [62:0]            write_x,
  output logic                   write_keep_l,
  output logic [125:0]           write_l
);

  // --------------------------------------------------------------------------
  // Engine input alignment
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0] select_delay [4];
  logic [7:0]         tag_delay    [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++)
        select_delay[s] <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++)
        select_delay[0][e] <= accept_valid & (accept_engine == 2'(e));
      for (int s = 1; s < 4; s++)
        select_delay[s] <= select_delay[s-1];
    end
  end

  always_ff @(posedge clk) begin
    tag_delay[0] <= accept_bin;
    for (int s = 1; s < 4; s++)
      tag_delay[s] <= tag_delay[s-1];
  end

  assign engine_valid = select_delay[3];
  assign engine_tag   = tag_delay[3];

  // --------------------------------------------------------------------------
  // Result collection
  // --------------------------------------------------------------------------

  // Fixed engine latencies keep the results in bin order and one per
  // cycle at most, so an AND-OR selection is enough
  logic         result_valid;
  logic [7:0]   result_tag;
  logic [62:0]  result_x;
  logic         update_valid;
  logic [7:0]   update_tag;
  logic [62:0]  update_x;
  logic [125:0] update_p;

  if (ENGINES == 1) begin : g_single
    assign result_valid = x_valid[0];
    assign result_tag   = x_tag;
    assign result_x     = x_new;
    assign update_valid = p_valid[0];
    assign update_tag   = p_tag;
    assign update_x     = p_x;
    assign update_p     = p_new;
  end else begin : g_select
    always_comb begin
      result_valid = 1'b0;
      result_tag   = '0;
      result_x     = '0;
      update_valid = 1'b0;
      update_tag   = '0;
      update_x     = '0;
      update_p     = '0;
      for (int e = 0; e < ENGINES; e++) begin
        result_valid = result_valid | x_valid[e];
        result_tag   = result_tag   | (x_tag[8*e +: 8]    & {8{x_valid[e]}});
        result_x     = result_x     | (x_new[63*e +: 63]  & {63{x_valid[e]}});
        update_valid = update_valid | p_valid[e];
        update_tag   = update_tag   | (p_tag[8*e +: 8]    & {8{p_valid[e]}});
        update_x     = update_x     | (p_x[63*e +: 63]    & {63{p_valid[e]}});
        update_p     = update_p     | (p_new[126*e +: 126] & {126{p_valid[e]}});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Settling block
  // --------------------------------------------------------------------------

  // Each side takes the kind of a block as its bin 0 leaves. Bins 0 are at
  // least RESTART_CYCLES apart, longer than the write-back takes, so the
  // kind is still that of the block whose bin 0 it is.
  logic settle_result;
  logic settle_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_result <= 1'b1;
      settle_update <= 1'b1;
    end else begin
      if (result_valid && result_tag == 8'd0)
        settle_result <= block_settle;
      if (update_valid && update_tag == 8'd0)
        settle_update <= block_settle;
    end
  end

  // A settling bin returns the taps of the reference, writes x = 0 and
  // keeps its L
  logic result_settle;
  logic update_settle;

  assign result_settle = (result_tag == 8'd0) ? block_settle : settle_result;
  assign update_settle = (update_tag == 8'd0) ? block_settle : settle_update;

  assign tap_valid = result_valid;
  assign tap_tag   = result_tag;
  assign tap_x     = result_settle ? '0 : result_x;

  assign moment_valid = result_valid & ~result_settle;
  assign moment_bin   = result_tag;
  assign moment_x     = result_x;
  assign moment_first = (result_tag == 8'd0);
  assign moment_last  = (result_tag == 8'd255);

  assign write_valid  = update_valid;
  assign write_bin    = update_tag;
  assign write_x      = update_settle ? '0 : update_x;
  assign write_keep_l = update_settle;
  assign write_l      = update_p;

  // --------------------------------------------------------------------------
  // Abort of a dropped block
  // --------------------------------------------------------------------------

  // Every accepted bin takes a sequence number. A drop marks the last bin
  // in flight, and the abort follows one cycle after that bin's result. With
  // nothing in flight the abort follows the drop directly. A bin is in flight
  // for 4 + KALMAN_LATENCY_X cycles, 14 bins at a spacing of 2, so four bits
  // are enough.
  logic [3:0]  sequence_in;
  logic [3:0]  sequence_out;
  logic [3:0]  sequence_next;
  logic [15:0] abort_mark;
  logic        abort_pending;

  assign sequence_next = result_valid ? sequence_out + 4'd1 : sequence_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_in   <= 4'd0;
      sequence_out  <= 4'd0;
      abort_mark    <= '0;
      abort_pending <= 1'b0;
    end else begin
      abort_pending <= 1'b0;
      sequence_out  <= sequence_next;

      if (result_valid) begin
        abort_mark[sequence_out] <= 1'b0;
        if (abort_mark[sequence_out])
          abort_pending <= 1'b1;
      end

      if (accept_valid) begin
        sequence_in             <= sequence_in + 4'd1;
        abort_mark[sequence_in] <= 1'b0;
      end

      if (drop) begin
        if (sequence_in == sequence_next)
          abort_pending <= 1'b1;
        else
          abort_mark[sequence_in - 4'd1] <= 1'b1;
      end
    end
  end

  assign moment_abort = abort_pending;

endmodule
