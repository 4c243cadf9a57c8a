// ============================================================================
// srt_meas_in.sv : bin checks, block framing and working settings
// ============================================================================

module srt_meas_in #(
  parameter int ENGINES = srt_pkg::ENGINES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_busy,

  input  logic         meas_valid,
  input  logic [7:0]   meas_bin,
  input  logic [79:0]  meas_data,

  input  logic         model_valid,
  input  logic [161:0] model_data,
  input  logic [19:0]  cfg_q,
  input  logic [19:0]  cfg_r,
  input  logic [19:0]  cfg_rs,

  output logic         accept_valid,
  output logic [7:0]   accept_bin,
  output logic [1:0]   accept_engine,
  output logic         accept_first,
  output logic [79:0]  accept_data,
  output logic         drop,

  output logic [161:0] work_model,
  output logic [19:0]  work_q,
  output logic [19:0]  work_r,
  output logic [19:0]  work_rs,

  output logic [3:0]   events
);

  localparam int SPACING = 8 / ENGINES;
  localparam int RESTART = srt_pkg::RESTART_CYCLES;
  localparam int SINCE   = $clog2(RESTART + 1);

  // Engine of a bin, bin mod ENGINES
  function automatic logic [1:0] engine_of(input logic [7:0] bin);
    logic [3:0] digits;
    if (ENGINES == 3) begin
      // 4^i mod 3 = 1, so the base-4 digit sum keeps the residue
      digits = 4'(bin[1:0]) + 4'(bin[3:2]) + 4'(bin[5:4]) + 4'(bin[7:6]);
      case (digits)
        4'd0, 4'd3, 4'd6, 4'd9, 4'd12: engine_of = 2'd0;
        4'd1, 4'd4, 4'd7, 4'd10:       engine_of = 2'd1;
        default:                       engine_of = 2'd2;
      endcase
    end else begin
      engine_of = bin[1:0] & 2'(ENGINES - 1);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic         bin_valid;
  logic [7:0]   bin_index;
  logic [79:0]  bin_data;
  logic         model_strobe;
  logic [161:0] model_held;
  logic [19:0]  entry_q;
  logic [19:0]  entry_r;

  always_ff @(posedge clk) begin
    bin_valid <= meas_valid;
    bin_index <= meas_bin;
    bin_data  <= meas_data;
    entry_q   <= cfg_q;
    entry_r   <= cfg_r;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_strobe <= 1'b0;
      model_held   <= '0;
    end else begin
      model_strobe <= model_valid;
      if (model_valid)
        model_held <= model_data;
    end
  end

  // --------------------------------------------------------------------------
  // Bin checks
  // --------------------------------------------------------------------------

  logic             block_open;
  logic             skipping;
  logic [7:0]       expected_bin;
  logic [3:0]       since_accept;
  logic [SINCE-1:0] since_last;
  logic [SINCE-1:0] restart_wait;
  logic [3:0]       since_engine [ENGINES];

  logic             candidate;
  logic             bin_zero;
  logic [1:0]       engine;
  logic             order_ok;
  logic             spacing_ok;
  logic             accept;
  logic             order_error;
  logic             spacing_error;
  logic             drop_block;

  assign candidate = bin_valid & rst_n & ~init_busy;
  assign bin_zero  = (bin_index == 8'd0);
  assign engine    = engine_of(bin_index);
  assign order_ok  = block_open ? (bin_index == expected_bin) : bin_zero;

  // A new block reads row k when its bin k enters, at least SPACING k cycles
  // after its bin 0. Row k of the last block was entered at least
  // SPACING (j - k) cycles before its last accepted bin j, so a bin 0 that
  // keeps RESTART - SPACING j cycles from bin j reads every row after its
  // write-back. Only a block that ends in its first bins can need a wait.
  always_comb begin
    spacing_ok = (since_accept >= 4'(SPACING));
    if (bin_zero && !block_open && since_last < restart_wait)
      spacing_ok = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine == 2'(e) && since_engine[e] < 4'd8)
        spacing_ok = 1'b0;
    end
  end

  // Outside a block, bins other than 0 are counted once and then skipped
  always_comb begin
    accept        = 1'b0;
    order_error   = 1'b0;
    spacing_error = 1'b0;
    drop_block    = 1'b0;
    if (candidate) begin
      if (order_ok && spacing_ok) begin
        accept = 1'b1;
      end else if (block_open || !skipping || bin_zero) begin
        order_error   = ~order_ok;
        spacing_error = ~spacing_ok;
        drop_block    = block_open;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open   <= 1'b0;
      skipping     <= 1'b0;
      expected_bin <= 8'd0;
    end else if (accept) begin
      block_open   <= (bin_index != 8'd255);
      skipping     <= 1'b0;
      expected_bin <= bin_index + 8'd1;
    end else if (order_error || spacing_error) begin
      block_open   <= 1'b0;
      skipping     <= 1'b1;
    end
  end

  // Cycles since the last accepted bin, saturating at 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_accept <= 4'd8;
    end else if (accept) begin
      since_accept <= 4'd1;
    end else if (since_accept != 4'd8) begin
      since_accept <= since_accept + 4'd1;
    end
  end

  // Restart distance from the last accepted bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_wait <= '0;
    end else if (accept) begin
      if (11'(bin_index) * 11'(SPACING) < 11'(RESTART))
        restart_wait <= SINCE'(11'(RESTART) - 11'(bin_index) * 11'(SPACING));
      else
        restart_wait <= '0;
    end
  end

  // Cycles since the last accepted bin, saturating at RESTART
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_last <= SINCE'(RESTART);
    end else if (accept) begin
      since_last <= SINCE'(1);
    end else if (since_last != SINCE'(RESTART)) begin
      since_last <= since_last + SINCE'(1);
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_gap
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        since_engine[e] <= 4'd8;
      end else if (accept && engine == 2'(e)) begin
        since_engine[e] <= 4'd1;
      end else if (since_engine[e] != 4'd8) begin
        since_engine[e] <= since_engine[e] + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Working model and settings
  // --------------------------------------------------------------------------

  logic hold_settings;

  // The model and rs follow their ports until bin 0 is accepted, so that
  // bin 0 sees the values of its own port cycle. They are released in the
  // cycle a block is dropped because a new bin 0 can follow in the next
  // cycle. Model reads after the last bin of a block only step towards a
  // bin that never comes, so the model is released with rs. Holding it
  // longer would skip a late model when bin 0 follows bin 255 at a spacing
  // of 2.
  assign hold_settings = (block_open & ~drop_block) | accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_model <= '0;
    end else if (!hold_settings) begin
      work_model <= model_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_settings)
      work_rs <= cfg_rs;
  end

  // Engine settings, taken at bin 0 and handed over when bin 0 reaches its
  // engine. At a spacing of 2 the previous block's last bin is still 2
  // cycles from its engine, which reads q and r on entry.
  logic [19:0] first_q;
  logic [19:0] first_r;
  logic [2:0]  first_delay;

  always_ff @(posedge clk) begin
    if (accept && bin_zero) begin
      first_q <= entry_q;
      first_r <= entry_r;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_delay <= '0;
    else
      first_delay <= {first_delay[1:0], accept & bin_zero};
  end

  always_ff @(posedge clk) begin
    if (first_delay[2]) begin
      work_q <= first_q;
      work_r <= first_r;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign accept_valid  = accept;
  assign accept_bin    = bin_index;
  assign accept_engine = engine;
  assign accept_first  = accept & bin_zero;
  assign accept_data   = bin_data;
  assign drop          = drop_block;

  logic late_model;

  assign late_model = model_strobe & (block_open | (accept & bin_zero));

  always_ff @(posedge clk) begin
    if (!rst_n)
      events <= '0;
    else
      events <= {late_model, drop_block, spacing_error, order_error};
  end

endmodule
