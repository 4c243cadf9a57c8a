// ============================================================================
// srt_state_bank.sv : per-bin Kalman state in two SRAM banks
// ============================================================================

module srt_state_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [19:0]  cfg_p0,

  input  logic         read_valid,
  input  logic [7:0]   read_bin,
  output logic [62:0]  state_x,
  output logic [125:0] state_l,

  input  logic         write_valid,
  input  logic [7:0]   write_bin,
  input  logic [62:0]  write_x,
  input  logic         write_keep_l,
  input  logic [125:0] write_l,

  output logic         init_busy
);

  // --------------------------------------------------------------------------
  // Initial factor
  // --------------------------------------------------------------------------

  // The diagonal of L is isqrt(p0 << 18), found one bit a cycle from the top
  // by the restoring method before the rows are written. p0 is taken only in
  // reset, so an AXI reset that changes cfg_p0 while the rows are written
  // cannot split them between two values.
  localparam int ROOT_BITS = 19;

  logic [19:0]          radicand;
  logic [ROOT_BITS-1:0] root;
  logic [19:0]          remainder;
  logic [4:0]           root_step;
  logic                 root_busy;
  logic [21:0]          partial;
  srt_pkg::sum_row_t    trial;

  assign partial = {remainder, radicand[19:18]};
  assign trial   = srt_pkg::fast_add(srt_pkg::sum_row_t'(partial),
                                     ~srt_pkg::sum_row_t'({root, 2'b01}), 1'b1);

  // The low 18 bits of p0 << 18 are zero, so radicand shifts in zeros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      radicand  <= cfg_p0;
      root      <= '0;
      remainder <= '0;
      root_step <= '0;
      root_busy <= 1'b1;
    end else if (root_busy) begin
      radicand  <= radicand << 2;
      root      <= {root[ROOT_BITS-2:0], ~trial[39]};
      remainder <= trial[39] ? partial[19:0] : trial[19:0];
      root_step <= root_step + 5'd1;
      root_busy <= (root_step != 5'(ROOT_BITS - 1));
    end
  end

  // --------------------------------------------------------------------------
  // Initialization sequence
  // --------------------------------------------------------------------------

  logic [6:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row  <= 7'd0;
    end else if (init_busy && !root_busy) begin
      init_row  <= init_row + 7'd1;
      init_busy <= (init_row != 7'd127);
    end
  end

  // --------------------------------------------------------------------------
  // Macro input registers
  // --------------------------------------------------------------------------

  logic [1:0]  read_enable;
  logic [6:0]  read_address;
  logic [1:0]  write_enable;
  logic [1:0]  write_enable_l;
  logic [6:0]  write_address;
  logic [62:0] write_word [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
    end else begin
      read_enable[0] <= read_valid & ~read_bin[0];
      read_enable[1] <= read_valid & read_bin[0];
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_bin[7:1];
  end

  // Rows are written with x = 0 and L diagonal while initializing. A
  // settling bin writes its x word only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable   <= 2'b00;
      write_enable_l <= 2'b00;
    end else if (init_busy) begin
      write_enable   <= {2{~root_busy}};
      write_enable_l <= {2{~root_busy}};
    end else begin
      write_enable[0]   <= write_valid & ~write_bin[0];
      write_enable[1]   <= write_valid & write_bin[0];
      write_enable_l[0] <= write_valid & ~write_keep_l & ~write_bin[0];
      write_enable_l[1] <= write_valid & ~write_keep_l & write_bin[0];
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy) begin
      write_address <= init_row;
      write_word[0] <= '0;
      write_word[1] <= {3{2'b00, root}};
      write_word[2] <= '0;
    end else begin
      write_address <= write_bin[7:1];
      write_word[0] <= write_x;
      write_word[1] <= write_l[62:0];
      write_word[2] <= write_l[125:63];
    end
  end

  // --------------------------------------------------------------------------
  // Macros, bank b holds the bins with bit 0 equal to b
  // --------------------------------------------------------------------------

  logic [63:0] macro_data [2][3];
  logic [63:0] read_word  [2][3];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < 3; w++) begin : g_word
      srt_sram_128x64 u_sram (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .read_enable   (read_enable[b]),
        .read_address  (read_address),
        .read_data     (macro_data[b][w]),
        .write_enable  ((w == 0) ? write_enable[b] : write_enable_l[b]),
        .write_address (write_address),
        .write_data    ({1'b0, write_word[w]})
      );

      always_ff @(posedge clk) begin
        read_word[b][w] <= macro_data[b][w];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank select and alignment register
  // --------------------------------------------------------------------------

  logic [2:0] bank_delay;

  always_ff @(posedge clk) begin
    bank_delay <= {bank_delay[1:0], read_bin[0]};
  end

  always_ff @(posedge clk) begin
    if (bank_delay[2]) begin
      state_x <= read_word[1][0][62:0];
      state_l <= {read_word[1][2][62:0], read_word[1][1][62:0]};
    end else begin
      state_x <= read_word[0][0][62:0];
      state_l <= {read_word[0][2][62:0], read_word[0][1][62:0]};
    end
  end

endmodule
