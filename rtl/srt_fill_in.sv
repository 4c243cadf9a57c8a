// ============================================================================
// srt_fill_in.sv : fill-in moments of every carrier
// ============================================================================

module srt_fill_in (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          model_update,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [161:0]  model,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1727:0] fill,
  output logic [242:0]  fill_total
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // round(2^12 sum over carrier c of P_j(v) v^i), ties up. The sum is kept
  // in integers: vq in Q11 and p2q in Q22, so the scale is 2^(11 (i + j)).
  function automatic longint fill_constant(longint c, longint j, longint i);
    longint sum;
    longint vq;
    longint basis;
    longint term;
    longint shift;
    sum = 0;
    for (longint k = 0; k < longint'(srt_pkg::BINS); k++) begin
      vq = 2 * (longint'(srt_pkg::BINS) * c + k) - 2047;
      if (j == 0)
        basis = 1;
      else if (j == 1)
        basis = vq;
      else
        basis = vq * vq - 1398101;
      term = basis;
      for (longint power = 0; power < i; power++) begin
        term = term * vq;
      end
      sum = sum + term;
    end
    shift = 11 * (i + j) - 12;
    if (shift <= 0)
      return sum <<< -shift;
    return (sum + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  logic signed [21:0] constant_table [72];

  for (genvar c = 0; c < 8; c++) begin : g_carrier
    for (genvar j = 0; j < 3; j++) begin : g_basis
      for (genvar i = 0; i < 3; i++) begin : g_power
        localparam longint VALUE = fill_constant(c, j, i);
        assign constant_table[(c*3 + j)*3 + i] = 22'(VALUE);
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // One product per cycle in the order c, j, k, i, with i = 1 and 2 only,
  // because r0 is the reference step and has no fill-in term. The 144 steps
  // and the pipeline take 149 cycles, shorter than the shortest late window
  // (256 cycles), so no round can see a set that is half updated.
  logic       running;
  logic [2:0] step_carrier;
  logic [1:0] step_basis;
  logic [1:0] step_component;
  logic [1:0] step_power;
  logic       step_last;
  logic [6:0] step_result;
  logic [6:0] step_constant;
  logic [3:0] step_coefficient;

  assign step_last = step_carrier == 3'd7 && step_basis == 2'd2 && step_component == 2'd2 && step_power == 2'd2;

  assign step_result      = 7'(step_carrier) * 7'd9 + 7'(step_basis) * 7'd3 + 7'(step_component);
  assign step_constant    = 7'(step_carrier) * 7'd9 + 7'(step_basis) * 7'd3 + 7'(step_power);
  assign step_coefficient = 4'(step_power) * 4'd3 + 4'(step_component);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running        <= 1'b0;
      step_carrier   <= '0;
      step_basis     <= '0;
      step_component <= '0;
      step_power     <= 2'd1;
    end else if (model_update) begin
      running        <= 1'b1;
      step_carrier   <= '0;
      step_basis     <= '0;
      step_component <= '0;
      step_power     <= 2'd1;
    end else if (running) begin
      if (step_last)
        running <= 1'b0;

      if (step_power != 2'd2) begin
        step_power <= step_power + 2'd1;
      end else begin
        step_power <= 2'd1;
        if (step_component != 2'd2) begin
          step_component <= step_component + 2'd1;
        end else begin
          step_component <= '0;
          if (step_basis != 2'd2) begin
            step_basis <= step_basis + 2'd1;
          end else begin
            step_basis   <= '0;
            step_carrier <= step_carrier + 3'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Shared multiplier
  // ==========================================================================

  // Operand select
  logic signed [17:0] model_table [9];

  for (genvar m = 0; m < 9; m++) begin : g_model
    assign model_table[m] = model[18*m +: 18];
  end

  logic               operand_valid;
  logic               operand_first;
  logic               operand_final;
  logic [6:0]         operand_index;
  logic [3:0]         operand_moment;
  logic signed [17:0] coefficient;
  logic signed [21:0] constant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= running && !model_update;
  end

  always_ff @(posedge clk) begin
    operand_first  <= step_power == 2'd1;
    operand_final  <= step_power == 2'd2;
    operand_index  <= step_result;
    operand_moment <= 4'(step_basis) * 4'd3 + 4'(step_component);
    coefficient    <= model_table[step_coefficient];
    constant       <= constant_table[step_constant];
  end

  // Radix-4 Booth rows of the product, one per pair of coefficient bits.
  // A negative digit takes the complement of its multiple, and its +1 goes
  // into the last row.
  logic [41:0] booth_row [10];

  always_comb begin
    logic [18:0] digits;
    digits       = {coefficient, 1'b0};
    booth_row[9] = '0;
    for (int i = 0; i < 9; i++) begin
      logic [2:0]  window;
      logic [41:0] multiple;
      window = digits[2*i +: 3];
      if (window == 3'b011 || window == 3'b100)
        multiple = 42'(constant) << 1;
      else if (window[1] ^ window[0])
        multiple = 42'(constant);
      else
        multiple = '0;
      booth_row[i]      = (window[2] ? ~multiple : multiple) << (2 * i);
      booth_row[9][2*i] = window[2];
    end
  end

  // Carry-save reduction, ten rows to two in five levels
  localparam int ROW_COUNT [5] = '{10, 7, 5, 4, 3};

  logic [41:0] reduced_sum;
  logic [41:0] reduced_carry;

  always_comb begin
    logic [41:0] rows [10];
    logic [41:0] next [10];
    rows = booth_row;
    for (int level = 0; level < 5; level++) begin
      next = '{default: '0};
      for (int g = 0; g < 3; g++) begin
        if (g < ROW_COUNT[level] / 3) begin
          next[2*g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
          next[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2])
                         | (rows[3*g+1] & rows[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 10; r++) begin
        if (r >= 3 * (ROW_COUNT[level] / 3) && r < ROW_COUNT[level])
          next[r - ROW_COUNT[level] / 3] = rows[r];
      end
      rows = next;
    end
    reduced_sum   = rows[0];
    reduced_carry = rows[1];
  end

  // Product in carry-save form, so no carry chain lies in this stage
  logic               product_valid;
  logic               product_first;
  logic               product_final;
  logic [6:0]         product_index;
  logic [3:0]         product_moment;
  logic [41:0]        product_sum;
  logic [41:0]        product_carry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    product_first  <= operand_first;
    product_final  <= operand_final;
    product_index  <= operand_index;
    product_moment <= operand_moment;
    product_sum    <= reduced_sum;
    product_carry  <= reduced_carry;
  end

  // Accumulate two products
  logic               sum_valid;
  logic [6:0]         sum_index;
  logic [3:0]         sum_moment;
  logic signed [41:0] sum;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid && product_final;
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_index  <= product_index;
      sum_moment <= product_moment;
      sum        <= (product_first ? 42'sd0 : sum) + $signed(product_sum) + $signed(product_carry);
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic signed [26:0] shifted;
  logic signed [23:0] fill_value;

  assign shifted = 27'(sum >>> 15);

  always_comb begin
    if (shifted > 27'sd8388607)
      fill_value = 24'sh7fffff;
    else if (shifted < -27'sd8388608)
      fill_value = 24'sh800000;
    else
      fill_value = 24'(shifted);
  end

  for (genvar n = 0; n < 72; n++) begin : g_fill
    always_ff @(posedge clk) begin
      if (!rst_n)
        fill[24*n +: 24] <= '0;
      else if (sum_valid && sum_index == 7'(n))
        fill[24*n +: 24] <= fill_value;
    end
  end

  // Running total over the carriers, one shared adder
  logic               total_valid;
  logic               total_first;
  logic [3:0]         total_moment;
  logic signed [23:0] total_value;
  logic signed [26:0] total_table [9];
  logic signed [26:0] total_base;

  always_ff @(posedge clk) begin
    if (!rst_n)
      total_valid <= 1'b0;
    else
      total_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    total_first  <= sum_index < 7'd9;
    total_moment <= sum_moment;
    total_value  <= fill_value;
  end

  assign total_base = total_first ? 27'sd0 : total_table[total_moment];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 9; m++)
        total_table[m] <= '0;
    end else if (total_valid) begin
      total_table[total_moment] <= total_base + 27'(total_value);
    end
  end

  for (genvar m = 0; m < 9; m++) begin : g_total
    assign fill_total[27*m +: 27] = total_table[m];
  end

endmodule
