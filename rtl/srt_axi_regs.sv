// ============================================================================
// srt_axi_regs.sv : AXI4-Lite slave and register file
// ============================================================================

module srt_axi_regs (
  input  logic         clk,
  input  logic         core_sync_n,
  input  logic         core_rst_n,
  input  logic         axi_clk,
  input  logic         axi_reset_n,
  input  logic         axi_phase,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Core status
  input  logic [47:0]  carrier_event,
  input  logic [7:0]   late_report,
  input  logic         init_busy,
  input  logic [15:0]  fit_count,
  input  logic [15:0]  fit_last,
  input  logic [161:0] model,

  // Settings
  output logic [7:0]   carrier_mask,
  output logic [95:0]  settings
);

  localparam logic [31:0] ID_VALUE = 32'h5352_5401;

  localparam logic [19:0] RESET_Q  = 20'h00069;
  localparam logic [19:0] RESET_R  = 20'h028F6;
  localparam logic [19:0] RESET_RS = 20'h393E5;
  localparam logic [19:0] RESET_P0 = 20'h40000;

  localparam int EVENT_DROP        = 2;
  localparam int EVENT_COMPLETE    = 5;
  localparam int EVENT_LATE_REPORT = 5;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // The readies come from axi_clk registers only, because the AXI port
  // budgets leave no time for a path from an input or a core register.
  // core_open samples core_sync_n, one core cycle ahead of core_rst_n, so
  // the slave takes its last transfer no later than the edge at which the
  // core registers take their reset.
  logic core_ready;
  logic core_open;
  logic accept;
  logic write_owed;
  logic write_ready;
  logic read_fire;
  logic write_fire;

  always_ff @(posedge axi_clk) begin
    core_open <= core_ready && core_sync_n;
  end

  assign accept = axi_reset_n && core_open && !s_axi_rvalid && !s_axi_bvalid;

  // awready and wready rise one axi_clk cycle after both write valids are
  // seen with no read address valid, and a read that arrives in that cycle
  // is taken at the same edge and returns the value before the write. A
  // read taken while both write valids are high owes the next turn to that
  // write, so ARREADY stays low and the write readies rise without waiting
  // for ARVALID to fall.
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      write_owed  <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      write_owed  <= (write_owed || (read_fire && s_axi_awvalid && s_axi_wvalid)) && !write_fire;
      write_ready <= accept && !write_ready && (write_owed || !s_axi_arvalid)
                     && s_axi_awvalid && s_axi_wvalid;
    end
  end

  assign s_axi_arready = accept && !write_owed;
  assign s_axi_awready = accept && write_ready;
  assign s_axi_wready  = accept && write_ready;
  assign read_fire     = s_axi_arready && s_axi_arvalid;
  assign write_fire    = s_axi_awready && s_axi_awvalid && s_axi_wvalid;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  logic [31:0] write_mask;

  assign write_mask = {{8{s_axi_wstrb[3]}}, {8{s_axi_wstrb[2]}}, {8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};

  function automatic logic [31:0] merge(logic [31:0] current, logic [31:0] data, logic [31:0] mask);
    return (current & ~mask) | (data & mask);
  endfunction

  // ==========================================================================
  // Settings, AXI clock
  // ==========================================================================

  logic [19:0] staged_q;
  logic [19:0] staged_r;
  logic [19:0] staged_rs;
  logic [19:0] staged_p0;
  logic [15:0] staged_kf_ctrl;
  logic [19:0] active_q;
  logic [19:0] active_r;
  logic [19:0] active_rs;
  logic [19:0] active_p0;
  logic [15:0] active_kf_ctrl;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      carrier_mask   <= 8'hFF;
      staged_q       <= RESET_Q;
      staged_r       <= RESET_R;
      staged_rs      <= RESET_RS;
      staged_p0      <= RESET_P0;
      staged_kf_ctrl <= '0;
      active_q       <= RESET_Q;
      active_r       <= RESET_R;
      active_rs      <= RESET_RS;
      active_p0      <= RESET_P0;
      active_kf_ctrl <= '0;
    end else if (write_fire) begin
      case (s_axi_awaddr[11:2])
        10'h002: begin
          carrier_mask <= 8'(merge(32'(carrier_mask), s_axi_wdata, write_mask));
          if (s_axi_wdata[8] && s_axi_wstrb[1]) begin
            active_q       <= staged_q;
            active_r       <= staged_r;
            active_rs      <= staged_rs;
            active_p0      <= staged_p0;
            active_kf_ctrl <= staged_kf_ctrl;
          end
        end
        10'h004: staged_q       <= 20'(merge(32'(staged_q), s_axi_wdata, write_mask));
        10'h005: staged_r       <= 20'(merge(32'(staged_r), s_axi_wdata, write_mask));
        10'h006: staged_rs      <= 20'(merge(32'(staged_rs), s_axi_wdata, write_mask));
        10'h007: staged_p0      <= 20'(merge(32'(staged_p0), s_axi_wdata, write_mask));
        10'h008: staged_kf_ctrl <= 16'(merge(32'(staged_kf_ctrl), s_axi_wdata, write_mask));
        default: ;
      endcase
    end
  end

  assign settings = {active_kf_ctrl, active_p0, active_rs, active_r, active_q};

  // ==========================================================================
  // Carrier status, core clock
  // ==========================================================================

  // A core reset releases some cycles before the partitions raise
  // sts_init_busy, so the slave stays closed for 16 cycles after it.
  logic [3:0] settle_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_count <= '0;
      core_ready   <= 1'b0;
    end else begin
      if (settle_count != 4'hF)
        settle_count <= settle_count + 4'd1;
      core_ready <= settle_count == 4'hF && !init_busy;
    end
  end

  // A W1C is registered on axi_clk at its handshake edge and applied at the
  // next core edge, so no AXI input reaches a core register. Events of the
  // two core cycles of the handshake are held in recent_event and masked
  // from the clear, so an event that meets a W1C is kept.
  logic        clear_request;
  logic [2:0]  clear_carrier;
  logic [5:0]  clear_data;
  logic        clear_strobe;
  logic [5:0]  carrier_status [8];
  logic [15:0] carrier_blocks [8];
  logic [15:0] carrier_drops  [8];
  logic [15:0] carrier_late   [8];

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n)
      clear_request <= 1'b0;
    else
      clear_request <= write_fire && s_axi_awaddr[11:7] == 5'b00010 && s_axi_awaddr[3:2] == 2'd0
                       && s_axi_wstrb[0];
  end

  always_ff @(posedge axi_clk) begin
    clear_carrier <= s_axi_awaddr[6:4];
    clear_data    <= s_axi_wdata[5:0];
  end

  // The request holds for both core cycles of an axi_clk cycle, and the
  // first of them has axi_phase low
  assign clear_strobe = clear_request && !axi_phase;

  for (genvar c = 0; c < 8; c++) begin : g_carrier
    logic [5:0] event_now;
    logic [5:0] recent_event [2];
    logic [5:0] clear_bits;

    assign event_now  = {late_report[c], carrier_event[c*6 +: 5]};
    assign clear_bits = clear_strobe && clear_carrier == 3'(c)
                        ? clear_data & ~(recent_event[0] | recent_event[1]) : 6'd0;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        recent_event[0]   <= '0;
        recent_event[1]   <= '0;
        carrier_status[c] <= '0;
        carrier_blocks[c] <= '0;
        carrier_drops[c]  <= '0;
        carrier_late[c]   <= '0;
      end else begin
        recent_event[0]   <= event_now;
        recent_event[1]   <= recent_event[0];
        carrier_status[c] <= (carrier_status[c] & ~clear_bits) | event_now;
        if (carrier_event[c*6 + EVENT_COMPLETE] && carrier_blocks[c] != 16'hFFFF)
          carrier_blocks[c] <= carrier_blocks[c] + 16'd1;
        if (carrier_event[c*6 + EVENT_DROP] && carrier_drops[c] != 16'hFFFF)
          carrier_drops[c] <= carrier_drops[c] + 16'd1;
        if (event_now[EVENT_LATE_REPORT] && carrier_late[c] != 16'hFFFF)
          carrier_late[c] <= carrier_late[c] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;
  logic [3:0]  model_index;

  // MODEL0 sits at word 0x18, so the low four word bits run 8 to 15, then 0
  assign model_index = s_axi_araddr[5:2] + 4'd8;

  always_comb begin
    read_value = '0;
    if (s_axi_araddr[11:7] == 5'b00010) begin
      case (s_axi_araddr[3:2])
        2'd0: read_value = 32'(carrier_status[s_axi_araddr[6:4]]);
        2'd1: read_value = 32'(carrier_blocks[s_axi_araddr[6:4]]);
        2'd2: read_value = 32'(carrier_drops[s_axi_araddr[6:4]]);
        2'd3: read_value = 32'(carrier_late[s_axi_araddr[6:4]]);
      endcase
    end else begin
      case (s_axi_araddr[11:2])
        10'h000: read_value = ID_VALUE;
        10'h001: read_value = {24'd0, 4'(srt_pkg::CARRIERS), 4'(srt_pkg::ENGINES)};
        10'h002: read_value = {24'd0, carrier_mask};
        10'h003: read_value = {31'd0, init_busy};
        10'h004: read_value = 32'(staged_q);
        10'h005: read_value = 32'(staged_r);
        10'h006: read_value = 32'(staged_rs);
        10'h007: read_value = 32'(staged_p0);
        10'h008: read_value = 32'(staged_kf_ctrl);
        10'h00C: read_value = 32'(active_q);
        10'h00D: read_value = 32'(active_r);
        10'h00E: read_value = 32'(active_rs);
        10'h00F: read_value = 32'(active_p0);
        10'h010: read_value = 32'(active_kf_ctrl);
        10'h014: read_value = 32'(fit_count);
        10'h015: read_value = 32'(fit_last);
        10'h018, 10'h019, 10'h01A, 10'h01B, 10'h01C,
        10'h01D, 10'h01E, 10'h01F, 10'h020: begin
          read_value = 32'($signed(model[18 * model_index +: 18]));
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      if (read_fire)
        s_axi_rvalid <= 1'b1;
      else if (s_axi_rready)
        s_axi_rvalid <= 1'b0;

      if (write_fire)
        s_axi_bvalid <= 1'b1;
      else if (s_axi_bready)
        s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_fire)
      s_axi_rdata <= read_value;
  end

endmodule
