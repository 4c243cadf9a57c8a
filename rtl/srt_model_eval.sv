// ============================================================================
// srt_model_eval.sv : predicted rotation of each bin by differences
// ============================================================================

module srt_model_eval #(
  parameter int ENGINES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [161:0] model,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   carrier_id,
  input  logic         in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   in_bin,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         out_valid,
  output logic [62:0]  out_pred
);

  // F = r1 vq 2^11 + r2 vq^2 steps by F += 4 Q, Q += 2 r2 from bin to bin,
  // as vq rises by 2. Bin 0 of carrier c has vq = 512 (c - 4) + 1, so with
  // B = r1 2^11 + r2 vq its start values are F = vq B and
  // Q = B - r1 2^10 + r2. r0 is the reference step and does not enter.
  //
  // With bins at least three cycles apart one lane serves the three
  // components in turn, one per cycle. Closer bins need a lane each.

  localparam int SPACING    = 8 / ENGINES;
  localparam int PER_LANE   = (SPACING >= 3) ? 3 : 1;
  localparam int LANES      = 3 / PER_LANE;
  localparam int F_WIDTH    = 44;
  localparam int Q_WIDTH    = 34;
  localparam int B_WIDTH    = 31;

  // --------------------------------------------------------------------------
  // Bin phase
  // --------------------------------------------------------------------------

  logic [3:0] valid_pipe;
  logic [3:1] load_pipe;
  logic [3:0] loading;

  assign valid_pipe[0] = in_valid;
  assign loading       = {load_pipe, in_valid & load};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe[3:1] <= '0;
      load_pipe       <= '0;
    end else begin
      valid_pipe[3:1] <= valid_pipe[2:0];
      load_pipe       <= loading[2:0];
    end
  end

  // Bin 0 vq offset in units of 512
  logic signed [2:0] offset;

  assign offset = {~carrier_id[2], carrier_id[1:0]};

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic signed [20:0] result [LANES];
  logic signed [20:0] held   [LANES][PER_LANE];

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // Component of the start stage and of the step stage
    logic signed [17:0] start_r1;
    logic signed [17:0] start_r2;
    logic signed [17:0] step_r1;
    logic signed [17:0] step_r2;
    logic               stepping;

    always_comb begin
      start_r1 = model[18*(3+l*PER_LANE) +: 18];
      start_r2 = model[18*(6+l*PER_LANE) +: 18];
      step_r1  = model[18*(3+l*PER_LANE) +: 18];
      step_r2  = model[18*(6+l*PER_LANE) +: 18];
      stepping = valid_pipe[1];
      for (int s = 1; s < PER_LANE; s++) begin
        if (valid_pipe[s]) begin
          start_r1 = model[18*(3+l*PER_LANE+s) +: 18];
          start_r2 = model[18*(6+l*PER_LANE+s) +: 18];
        end
        if (valid_pipe[1+s]) begin
          step_r1  = model[18*(3+l*PER_LANE+s) +: 18];
          step_r2  = model[18*(6+l*PER_LANE+s) +: 18];
          stepping = 1'b1;
        end
      end
    end

    // Start stage: B = r1 2^11 + r2 vq
    logic signed [B_WIDTH-1:0] slope;

    always_ff @(posedge clk) begin
      slope <= (B_WIDTH'(start_r1) <<< 11) + B_WIDTH'(start_r2)
             + (offset[0] ? (B_WIDTH'(start_r2) <<< 9) : '0)
             + (offset[1] ? (B_WIDTH'(start_r2) <<< 10) : '0)
             - (offset[2] ? (B_WIDTH'(start_r2) <<< 11) : '0);
    end

    // Step stage
    logic signed [F_WIDTH-1:0] value    [PER_LANE];
    logic signed [Q_WIDTH-1:0] step     [PER_LANE];
    logic signed [F_WIDTH-1:0] next_value;
    logic signed [Q_WIDTH-1:0] next_step;
    logic                      start;

    always_comb begin
      start = 1'b0;
      for (int s = 0; s < PER_LANE; s++)
        if (loading[1+s])
          start = 1'b1;
      if (start) begin
        next_value = F_WIDTH'(slope)
                   + (offset[0] ? (F_WIDTH'(slope) <<< 9) : '0)
                   + (offset[1] ? (F_WIDTH'(slope) <<< 10) : '0)
                   - (offset[2] ? (F_WIDTH'(slope) <<< 11) : '0);
        next_step  = Q_WIDTH'(slope) - (Q_WIDTH'(step_r1) <<< 10) + Q_WIDTH'(step_r2);
      end else begin
        next_value = value[0] + (F_WIDTH'(step[0]) <<< 2);
        next_step  = step[0] + (Q_WIDTH'(step_r2) <<< 1);
      end
    end

    always_ff @(posedge clk) begin
      if (stepping) begin
        for (int s = 0; s < PER_LANE - 1; s++) begin
          value[s] <= value[s+1];
          step[s]  <= step[s+1];
        end
        value[PER_LANE-1] <= next_value;
        step[PER_LANE-1]  <= next_step;
      end
    end

    // Output
    logic signed [F_WIDTH-20:0] shifted;

    always_comb begin
      shifted = next_value[F_WIDTH-1:19];
      if (shifted > (F_WIDTH - 19)'(21'sh0fffff))
        result[l] = 21'sh0fffff;
      else if (shifted < -(F_WIDTH - 19)'(22'sh100000))
        result[l] = 21'sh100000;
      else
        result[l] = shifted[20:0];
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < PER_LANE; s++)
        if (valid_pipe[1+s])
          held[l][s] <= result[l];
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  // The last component of a three-component lane arrives in the output cycle
  logic [62:0] pred;

  always_ff @(posedge clk) begin
    if (valid_pipe[3])
      for (int j = 0; j < 3; j++)
        pred[21*j +: 21] <= (PER_LANE == 3 && j == 2) ? result[0] : held[j / PER_LANE][j % PER_LANE];
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= valid_pipe[3];
  end

  assign out_pred = pred;

endmodule
