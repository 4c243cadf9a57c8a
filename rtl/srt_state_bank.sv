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
  output logic [125:0] state_p,

  input  logic         write_valid,
  input  logic [7:0]   write_bin,
  input  logic [62:0]  write_x,
  input  logic         write_keep_p,
  input  logic [125:0] write_p,

  output logic         init_busy
);

  // --------------------------------------------------------------------------
  // Initialization sequence
  // --------------------------------------------------------------------------

  logic [19:0] p0_held;
  logic [6:0]  init_row;

  // p0 is taken only in reset, so an AXI reset that changes cfg_p0 while
  // the rows are written cannot split them between two values
  always_ff @(posedge clk) begin
    if (!rst_n)
      p0_held <= cfg_p0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row  <= 7'd0;
    end else if (init_busy) begin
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
  logic [1:0]  write_enable_p;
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

  // Rows are written with x = 0 and P = p0 I while initializing. A settling
  // bin writes its x word only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable   <= 2'b00;
      write_enable_p <= 2'b00;
    end else if (init_busy) begin
      write_enable   <= 2'b11;
      write_enable_p <= 2'b11;
    end else begin
      write_enable[0]   <= write_valid & ~write_bin[0];
      write_enable[1]   <= write_valid & write_bin[0];
      write_enable_p[0] <= write_valid & ~write_keep_p & ~write_bin[0];
      write_enable_p[1] <= write_valid & ~write_keep_p & write_bin[0];
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy) begin
      write_address <= init_row;
      write_word[0] <= '0;
      write_word[1] <= {3{1'b0, p0_held}};
      write_word[2] <= '0;
    end else begin
      write_address <= write_bin[7:1];
      write_word[0] <= write_x;
      write_word[1] <= write_p[62:0];
      write_word[2] <= write_p[125:63];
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
        .write_enable  ((w == 0) ? write_enable[b] : write_enable_p[b]),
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
      state_p <= {read_word[1][2][62:0], read_word[1][1][62:0]};
    end else begin
      state_x <= read_word[0][0][62:0];
      state_p <= {read_word[0][2][62:0], read_word[0][1][62:0]};
    end
  end

endmodule
