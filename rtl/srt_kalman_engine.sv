// ============================================================================
// srt_kalman_engine.sv : Kalman predict-update of one bin
// ============================================================================

module srt_kalman_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [7:0]   in_tag,
  input  logic [62:0]  in_state_x,
  input  logic [125:0] in_state_p,
  input  logic [62:0]  in_error,
  input  logic [125:0] in_noise,
  input  logic [62:0]  in_pred,
  input  logic [19:0]  cfg_q,
  input  logic [19:0]  cfg_r,
  output logic         x_valid,
  output logic [7:0]   x_tag,
  output logic [62:0]  x_new,
  output logic         p_valid,
  output logic [7:0]   p_tag,
  output logic [62:0]  p_x,
  output logic [125:0] p_new
);

  localparam int LATENCY_X = 19;
  localparam int LATENCY_P = 28;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Entry of the symmetric pair (i, j) in the order 00 11 22 01 02 12
  function automatic int pair(input int i, input int j);
    if (i == j)
      return i;
    if (i + j == 1)
      return 3;
    if (i + j == 2)
      return 4;
    return 5;
  endfunction

  function automatic logic signed [63:0] saturate(input logic signed [63:0] value,
                                                  input int width);
    logic signed [63:0] high;
    logic signed [63:0] low;
    high = (64'sd1 <<< (width - 1)) - 64'sd1;
    low  = -(64'sd1 <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic logic [1023:0] seed_table();
    logic [1023:0] table_bits;
    for (int i = 0; i < 64; i++)
      table_bits[16*i +: 16] = 16'((64'd1 << 31) / (64'd512 * 64'(i + 64) + 64'd256));
    return table_bits;
  endfunction

  localparam logic [1023:0] SEED = seed_table();

  // --------------------------------------------------------------------------
  // Bin phase
  // --------------------------------------------------------------------------

  // step[c] marks the cycle c after in_valid. Bins are at least 8 cycles
  // apart, so every unit below sees at most one bin in its 8-cycle window.
  logic [LATENCY_P:1] step_q;
  logic [LATENCY_P:0] step;

  assign step = {step_q, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_q <= '0;
    else
      step_q <= step[LATENCY_P-1:0];
  end

  // --------------------------------------------------------------------------
  // Inputs, E1, E2 off-diagonal, E7
  // --------------------------------------------------------------------------

  logic signed [20:0] p_in      [6];
  logic signed [20:0] ra_in     [6];
  logic signed [20:0] pm_in     [6];
  logic signed [21:0] soff_in   [3];
  logic signed [22:0] soff_neg  [3];
  logic signed [21:0] rra_in    [3];
  logic signed [21:0] nu_in     [3];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      p_in[k]  = in_state_p[21*k +: 21];
      ra_in[k] = in_noise[21*k +: 21];
    end
    for (int k = 0; k < 3; k++) begin
      logic signed [21:0] raised;
      logic signed [22:0] innovation;
      raised     = 22'(p_in[k]) + $signed({2'b00, cfg_q});
      pm_in[k]   = (raised > 22'sd1048575) ? 21'sd1048575 : raised[20:0];
      pm_in[k+3] = p_in[k+3];
      soff_in[k]  = 22'(p_in[k+3]) + 22'(ra_in[k+3]);
      soff_neg[k] = -23'(p_in[k+3]) - 23'(ra_in[k+3]);
      rra_in[k]   = 22'(ra_in[k]) + $signed({2'b00, cfg_r});
      innovation  = 23'($signed(in_state_x[21*k +: 21])) + 23'($signed(in_error[21*k +: 21]))
                  - 23'($signed(in_pred[21*k +: 21]));
      nu_in[k]    = 22'(saturate(64'(innovation), 22));
    end
  end

  logic [5:0][20:0]   pm_r;
  logic [2:0][21:0]   soff_r;
  logic [2:0][21:0]   rra_r;
  logic [2:0][21:0]   nu_r;
  logic        [62:0] xp_r;
  logic        [62:0] xp_b;
  logic        [62:0] xp_c;
  logic        [7:0]  tag_r;
  logic        [7:0]  tag_b;
  logic        [7:0]  tag_c;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      for (int k = 0; k < 6; k++)
        pm_r[k] <= pm_in[k];
      for (int k = 0; k < 3; k++) begin
        soff_r[k] <= soff_in[k];
        rra_r[k]  <= rra_in[k];
        nu_r[k]   <= nu_in[k];
      end
      xp_r  <= in_pred;
      tag_r <= in_tag;
    end
    if (step[8]) begin
      xp_b  <= xp_r;
      tag_b <= tag_r;
    end
    if (step[16]) begin
      xp_c  <= xp_b;
      tag_c <= tag_b;
    end
  end

  // --------------------------------------------------------------------------
  // E2 diagonal and scale
  // --------------------------------------------------------------------------

  logic signed [22:0] sdiag_in  [3];
  logic signed [22:0] sdiag_neg [3];
  logic [2:0][22:0]   sdiag_r;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      sdiag_in[k]  = 23'($signed(pm_r[k])) + 23'($signed(rra_r[k]));
      sdiag_neg[k] = -23'($signed(pm_r[k])) - 23'($signed(rra_r[k]));
    end
  end

  always_ff @(posedge clk) begin
    if (step[1])
      for (int k = 0; k < 3; k++)
        sdiag_r[k] <= sdiag_in[k];
  end

  // E3 and E4 take S unscaled, so the scale of step EN waits no cycle. It
  // enters the shift that extracts C and the leading-one position of det.
  logic [22:0] diag_bits;
  logic [4:0]  scale_in;
  logic [4:0]  scale_r;
  logic [4:0]  scale_b;
  logic [4:0]  scale_c;
  logic [4:0]  scale_d;

  always_comb begin
    diag_bits = 23'd1;
    for (int k = 0; k < 3; k++)
      if ($signed(sdiag_r[k]) > 0)
        diag_bits = diag_bits | sdiag_r[k];
    scale_in = 5'd0;
    if (diag_bits[22:19] == 4'd0)
      for (int b = 0; b < 19; b++)
        if (diag_bits[b])
          scale_in = 5'(19 - b);
  end

  logic [5:0][20:0]   pn_r;
  logic [5:0][20:0]   pn_b;
  logic [5:0][20:0]   pn_c;

  always_ff @(posedge clk) begin
    if (step[2])
      scale_r <= scale_in;
    if (step[10])
      scale_b <= scale_r;
    if (step[18])
      scale_c <= scale_b;
    if (step[26])
      scale_d <= scale_c;
    if (step[3])
      for (int k = 0; k < 6; k++)
        pn_r[k] <= pm_r[k] <<< scale_r;
    for (int k = 0; k < 6; k++) begin
      if (step[11])
        pn_b[k] <= pn_r[k];
      if (step[19])
        pn_c[k] <= pn_b[k];
    end
  end

  // --------------------------------------------------------------------------
  // Group A: E3 adjugate, E4 determinant, E8 gain, E12 row 0
  // --------------------------------------------------------------------------

  logic signed [22:0] e3_first_a  [6];
  logic signed [22:0] e3_first_b  [6];
  logic signed [22:0] e3_second_a [6];
  logic signed [22:0] e3_second_b [6];

  always_comb begin
    e3_first_a[0] = 23'(soff_in[2]);
    e3_first_b[0] = soff_neg[2];
    e3_first_a[1] = 23'(soff_in[1]);
    e3_first_b[1] = 23'(soff_in[2]);
    e3_first_a[2] = 23'(soff_in[0]);
    e3_first_b[2] = 23'(soff_in[2]);
    e3_first_a[3] = 23'(soff_in[1]);
    e3_first_b[3] = soff_neg[1];
    e3_first_a[4] = 23'(soff_in[0]);
    e3_first_b[4] = 23'(soff_in[1]);
    e3_first_a[5] = 23'(soff_in[0]);
    e3_first_b[5] = soff_neg[0];

    e3_second_a[0] = sdiag_in[1];
    e3_second_b[0] = sdiag_in[2];
    e3_second_a[1] = 23'($signed(soff_r[0]));
    e3_second_b[1] = sdiag_neg[2];
    e3_second_a[2] = 23'($signed(soff_r[1]));
    e3_second_b[2] = sdiag_neg[1];
    e3_second_a[3] = sdiag_in[0];
    e3_second_b[3] = sdiag_in[2];
    e3_second_a[4] = 23'($signed(soff_r[2]));
    e3_second_b[4] = sdiag_neg[0];
    e3_second_a[5] = sdiag_in[0];
    e3_second_b[5] = sdiag_in[1];
  end

  logic               a_valid      [6];
  logic               a_accumulate [6];
  logic signed [25:0] a_op_a       [6];
  logic signed [22:0] a_op_b       [6];
  logic signed [50:0] a_acc        [6];
  logic signed [25:0] c_shift      [3];
  logic [5:0][25:0]   c_r;
  logic signed [25:0] c_view       [6];
  logic signed [22:0] s_row0       [3];

  // C = sh(X, 20 - 2 scale), done as one right shift of X * 2^18. Three
  // shifters serve row 0 in cycle 4 and C11, C12, C22 in cycle 5, while the
  // E3 sums still sit in the accumulators.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic signed [68:0] widened;
      widened    = 69'(step[4] ? a_acc[k] : a_acc[3+k]) <<< 18;
      c_shift[k] = 26'(widened >>> (6'd38 - {scale_r, 1'b0}));
    end
    for (int k = 0; k < 6; k++)
      c_view[k] = c_r[k];
    if (step[4]) begin
      c_view[0] = c_shift[0];
      c_view[3] = c_shift[1];
      c_view[4] = c_shift[2];
    end
    if (step[5]) begin
      c_view[1] = c_shift[0];
      c_view[5] = c_shift[1];
      c_view[2] = c_shift[2];
    end
    s_row0[0] = sdiag_r[0];
    s_row0[1] = 23'($signed(soff_r[0]));
    s_row0[2] = 23'($signed(soff_r[1]));
  end

  always_ff @(posedge clk) begin
    if (step[4] || step[5])
      for (int k = 0; k < 6; k++)
        c_r[k] <= c_view[k];
  end

  for (genvar u = 0; u < 6; u++) begin : g_unit_a
    logic               first_valid;
    logic               first_accumulate;
    logic signed [25:0] first_a;
    logic signed [22:0] first_b;
    logic               late_valid;
    logic               late_accumulate;
    logic signed [25:0] late_a;
    logic signed [22:0] late_b;

    always_comb begin
      first_valid      = 1'b0;
      first_accumulate = 1'b0;
      first_a          = '0;
      first_b          = '0;
      if (step[0]) begin
        first_valid = 1'b1;
        first_a     = 26'(e3_first_a[u]);
        first_b     = e3_first_b[u];
      end
      if (step[1]) begin
        first_valid      = 1'b1;
        first_accumulate = 1'b1;
        first_a          = 26'(e3_second_a[u]);
        first_b          = e3_second_b[u];
      end
    end

    if (u < 3) begin : g_row
      // E4 term, then W row 0 column u
      always_comb begin
        late_valid      = 1'b0;
        late_accumulate = 1'b0;
        late_a          = '0;
        late_b          = '0;
        if (step[4]) begin
          late_valid = 1'b1;
          late_a     = c_view[pair(0, u)];
          late_b     = s_row0[u];
        end
        for (int k = 0; k < 3; k++)
          if (step[5+k]) begin
            late_valid      = 1'b1;
            late_accumulate = (k != 0);
            late_a          = c_view[pair(0, k)];
            late_b          = 23'($signed(pn_r[pair(k, u)]));
          end
      end
    end else begin : g_gain
      // g row u - 3
      always_comb begin
        late_valid      = 1'b0;
        late_accumulate = 1'b0;
        late_a          = '0;
        late_b          = '0;
        if (step[4]) begin
          late_valid = 1'b1;
          late_a     = c_view[pair(u - 3, 0)];
          late_b     = 23'($signed(nu_r[0]));
        end
        for (int k = 1; k < 3; k++)
          if (step[4+k]) begin
            late_valid      = 1'b1;
            late_accumulate = 1'b1;
            late_a          = c_view[pair(u - 3, k)];
            late_b          = 23'($signed(nu_r[k]));
          end
      end
    end

    assign a_valid[u]      = first_valid | late_valid;
    assign a_accumulate[u] = first_valid ? first_accumulate : late_accumulate;
    assign a_op_a[u]       = first_valid ? first_a : late_a;
    assign a_op_b[u]       = first_valid ? first_b : late_b;

    srt_mac #(
      .A_WIDTH (26),
      .B_WIDTH (23)
    ) u_mac (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (a_valid[u]),
      .in_accumulate (a_accumulate[u]),
      .in_aux        (1'b0),
      .in_a          (a_op_a[u]),
      .in_b          (a_op_b[u]),
      .acc           (a_acc[u]),
      .aux           ()
    );
  end

  // --------------------------------------------------------------------------
  // E4 determinant and E5 normalization
  // --------------------------------------------------------------------------

  logic signed [51:0] det_r;

  always_ff @(posedge clk) begin
    if (step[7])
      det_r <= 52'(a_acc[0]) + 52'(a_acc[1]) + 52'(a_acc[2]);
  end

  // Coarse step on 4-bit groups, fine step within the top group
  logic [3:0]  group_in;
  logic [51:0] coarse_in;
  logic [3:0]  group_r;
  logic [51:0] coarse_r;
  logic        positive_r;

  always_comb begin
    group_in = 4'd0;
    for (int g = 0; g < 13; g++)
      if (det_r[4*g +: 4] != 4'd0)
        group_in = 4'(g);
    coarse_in = det_r << {4'd12 - group_in, 2'b00};
  end

  always_ff @(posedge clk) begin
    if (step[8]) begin
      group_r    <= group_in;
      coarse_r   <= coarse_in;
      positive_r <= (det_r > 0);
    end
  end

  logic [1:0]  fine_in;
  logic [51:0] fine_norm;
  logic [6:0]  lead_in;
  logic        forced_in;
  logic [6:0]  n_in;
  logic [15:0] md_in;
  logic [15:0] y0_in;
  logic [6:0]  n_r;
  logic [15:0] md_r;
  logic [15:0] y0_r;

  always_comb begin
    fine_in = 2'd0;
    for (int b = 0; b < 4; b++)
      if (coarse_r[48+b])
        fine_in = 2'(b);
    fine_norm = coarse_r << (2'd3 - fine_in);
    lead_in   = {group_r, 2'b00} + 7'(fine_in) + 7'(scale_r);
    forced_in = !positive_r || (lead_in < 7'd16);
    n_in      = forced_in ? 7'd16 : lead_in;
    md_in     = forced_in ? 16'h8000 : fine_norm[51:36];
    y0_in     = SEED[16*md_in[14:9] +: 16];
  end

  always_ff @(posedge clk) begin
    if (step[9]) begin
      n_r  <= n_in;
      md_r <= md_in;
      y0_r <= y0_in;
    end
  end

  // --------------------------------------------------------------------------
  // E6 reciprocal
  // --------------------------------------------------------------------------

  logic [23:0] ee_low_q;
  logic [23:0] ee_high_q;
  logic [17:0] ee_r;
  logic [24:0] rd_low_q;
  logic [24:0] rd_high_q;
  logic [17:0] rd_r;
  logic [17:0] rd_b;
  logic [32:0] ee_full;
  logic [33:0] rd_full;

  always_ff @(posedge clk) begin
    ee_low_q  <= md_r * y0_r[7:0];
    ee_high_q <= md_r * y0_r[15:8];
    rd_low_q  <= y0_r * ee_r[8:0];
    rd_high_q <= y0_r * ee_r[17:9];
  end

  assign ee_full = 33'h1_0000_0000 - ({9'd0, ee_high_q} << 8) - {9'd0, ee_low_q};
  assign rd_full = ({9'd0, rd_high_q} << 9) + {9'd0, rd_low_q};

  always_ff @(posedge clk) begin
    if (step[11])
      ee_r <= ee_full[32:15];
    if (step[13])
      rd_r <= rd_full[33:16];
    if (step[21])
      rd_b <= rd_r;
  end

  // --------------------------------------------------------------------------
  // E8 gain and E12 rows 1, 2 results
  // --------------------------------------------------------------------------

  logic signed [23:0] g_wire [3];
  logic [2:0][23:0]   g_r;
  logic signed [48:0] q_acc  [3];
  logic [8:0][23:0]   w_r;

  always_comb begin
    for (int i = 0; i < 3; i++)
      g_wire[i] = 24'(saturate(64'(a_acc[3+i] >>> 18), 24));
  end

  always_ff @(posedge clk) begin
    if (step[9])
      for (int i = 0; i < 3; i++)
        g_r[i] <= g_wire[i];
    for (int j = 0; j < 3; j++) begin
      if (step[9])
        w_r[3+j] <= 24'(saturate(64'(q_acc[j] >>> 20), 24));
      if (step[10])
        w_r[j] <= 24'(saturate(64'(a_acc[j] >>> 20), 24));
      if (step[12])
        w_r[6+j] <= 24'(saturate(64'(q_acc[j] >>> 20), 24));
    end
  end

  // --------------------------------------------------------------------------
  // Group Q: E12 rows 1 and 2
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < 3; j++) begin : g_unit_q
    logic               valid;
    logic               accumulate;
    logic signed [25:0] op_a;
    logic signed [20:0] op_b;

    always_comb begin
      valid      = 1'b0;
      accumulate = 1'b0;
      op_a       = '0;
      op_b       = '0;
      if (step[4]) begin
        valid = 1'b1;
        op_a  = c_view[pair(1, 0)];
        op_b  = pn_r[pair(0, j)];
      end
      for (int k = 1; k < 3; k++)
        if (step[4+k]) begin
          valid      = 1'b1;
          accumulate = 1'b1;
          op_a       = c_view[pair(1, k)];
          op_b       = pn_r[pair(k, j)];
        end
      for (int k = 0; k < 3; k++)
        if (step[7+k]) begin
          valid      = 1'b1;
          accumulate = (k != 0);
          op_a       = c_view[pair(2, k)];
          op_b       = pn_r[pair(k, j)];
        end
    end

    srt_mac #(
      .A_WIDTH (26),
      .B_WIDTH (21)
    ) u_mac (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (valid),
      .in_accumulate (accumulate),
      .in_aux        (1'b0),
      .in_a          (op_a),
      .in_b          (op_b),
      .acc           (q_acc[j]),
      .aux           ()
    );
  end

  // --------------------------------------------------------------------------
  // Group P: E9, E10 and the diagonal of E13
  // --------------------------------------------------------------------------

  logic signed [46:0] p_acc [3];
  logic signed [46:0] p_aux [3];
  logic signed [23:0] h_wire [3];

  always_comb begin
    for (int i = 0; i < 3; i++)
      h_wire[i] = 24'(saturate(64'(p_acc[i] >>> 20), 24));
  end

  for (genvar i = 0; i < 3; i++) begin : g_unit_p
    logic               valid;
    logic               accumulate;
    logic               aux;
    logic signed [23:0] op_a;
    logic signed [20:0] op_b;

    always_comb begin
      valid      = 1'b0;
      accumulate = 1'b0;
      aux        = 1'b0;
      op_a       = '0;
      op_b       = '0;
      if (step[9]) begin
        valid = 1'b1;
        op_a  = g_wire[0];
        op_b  = pn_r[pair(i, 0)];
      end
      for (int k = 1; k < 3; k++)
        if (step[9+k]) begin
          valid      = 1'b1;
          accumulate = 1'b1;
          op_a       = g_r[k];
          op_b       = pn_r[pair(i, k)];
        end
      if (step[12]) begin
        valid = 1'b1;
        op_a  = w_r[i];
        op_b  = pn_b[pair(i, 0)];
      end
      if (step[13]) begin
        valid      = 1'b1;
        accumulate = 1'b1;
        op_a       = w_r[3+i];
        op_b       = pn_b[pair(i, 1)];
      end
      // E10 goes to the aux register, so the Y sum in acc is kept
      if (step[14]) begin
        valid = 1'b1;
        aux   = 1'b1;
        op_a  = h_wire[i];
        op_b  = 21'(rd_r);
      end
      if (step[15]) begin
        valid      = 1'b1;
        accumulate = 1'b1;
        op_a       = w_r[6+i];
        op_b       = pn_b[pair(i, 2)];
      end
    end

    srt_mac #(
      .A_WIDTH (24),
      .B_WIDTH (21)
    ) u_mac (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (valid),
      .in_accumulate (accumulate),
      .in_aux        (aux),
      .in_a          (op_a),
      .in_b          (op_b),
      .acc           (p_acc[i]),
      .aux           (p_aux[i])
    );
  end

  // --------------------------------------------------------------------------
  // E10, E11 rotation result
  // --------------------------------------------------------------------------

  logic [2:0][21:0]   d_r;
  logic [2:0][20:0]   x_r;

  always_ff @(posedge clk) begin
    if (step[17])
      for (int i = 0; i < 3; i++) begin
        logic signed [52:0] widened;
        logic [6:0]         amount;
        widened = 53'(p_aux[i]) <<< 6;
        amount  = n_r - 7'd16;
        d_r[i] <= 22'(saturate(64'(widened >>> amount), 22));
      end
    if (step[18])
      for (int i = 0; i < 3; i++)
        x_r[i] <= 21'(saturate(64'($signed(xp_c[21*i +: 21])) + 64'($signed(d_r[i])), 21));
    if (step[18])
      x_tag <= tag_c;
  end

  assign x_new   = x_r;
  assign x_valid = step[LATENCY_X];

  // --------------------------------------------------------------------------
  // Group R: E13 Y01, Y02 and one E14 product
  // --------------------------------------------------------------------------

  logic [5:0][23:0]   y_r;
  logic signed [46:0] r_acc;
  logic               r_valid;
  logic               r_accumulate;
  logic signed [23:0] r_op_a;
  logic signed [20:0] r_op_b;

  always_comb begin
    r_valid      = 1'b0;
    r_accumulate = 1'b0;
    r_op_a       = '0;
    r_op_b       = '0;
    for (int k = 0; k < 3; k++) begin
      if (step[12+k]) begin
        r_valid      = 1'b1;
        r_accumulate = (k != 0);
        r_op_a       = w_r[3*k+1];
        r_op_b       = pn_b[pair(0, k)];
      end
      if (step[15+k]) begin
        r_valid      = 1'b1;
        r_accumulate = (k != 0);
        r_op_a       = w_r[3*k+2];
        r_op_b       = pn_b[pair(0, k)];
      end
    end
    if (step[19]) begin
      r_valid = 1'b1;
      r_op_a  = y_r[2];
      r_op_b  = 21'(rd_r);
    end
  end

  srt_mac #(
    .A_WIDTH (24),
    .B_WIDTH (21)
  ) u_mac_r (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (r_valid),
    .in_accumulate (r_accumulate),
    .in_aux        (1'b0),
    .in_a          (r_op_a),
    .in_b          (r_op_b),
    .acc           (r_acc),
    .aux           ()
  );

  // --------------------------------------------------------------------------
  // Group E: E13 Y12 and five E14 products
  // --------------------------------------------------------------------------

  // Order of the E14 products of this unit, from cycle 18 on
  function automatic int e14_entry(input int k);
    case (k)
      0:       return 3;
      1:       return 0;
      2:       return 1;
      3:       return 4;
      default: return 5;
    endcase
  endfunction

  logic               e_valid;
  logic               e_accumulate;
  logic signed [23:0] e_op_a;
  logic signed [20:0] e_op_b;
  logic signed [46:0] e_acc;

  always_comb begin
    e_valid      = 1'b0;
    e_accumulate = 1'b0;
    e_op_a       = '0;
    e_op_b       = '0;
    for (int k = 0; k < 3; k++)
      if (step[15+k]) begin
        e_valid      = 1'b1;
        e_accumulate = (k != 0);
        e_op_a       = w_r[3*k+2];
        e_op_b       = pn_b[pair(1, k)];
      end
    for (int k = 0; k < 5; k++)
      if (step[18+k]) begin
        e_valid = 1'b1;
        e_op_a  = y_r[e14_entry(k)];
        e_op_b  = 21'((k < 4) ? rd_r : rd_b);
      end
  end

  srt_mac #(
    .A_WIDTH (24),
    .B_WIDTH (21)
  ) u_mac_e (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (e_valid),
    .in_accumulate (e_accumulate),
    .in_aux        (1'b0),
    .in_a          (e_op_a),
    .in_b          (e_op_b),
    .acc           (e_acc),
    .aux           ()
  );

  always_ff @(posedge clk) begin
    if (step[17])
      y_r[3] <= 24'(saturate(64'(r_acc >>> 20), 24));
    if (step[18])
      for (int i = 0; i < 3; i++)
        y_r[i] <= 24'(saturate(64'(p_acc[i] >>> 20), 24));
    if (step[20]) begin
      y_r[4] <= 24'(saturate(64'(r_acc >>> 20), 24));
      y_r[5] <= 24'(saturate(64'(e_acc >>> 20), 24));
    end
  end

  // --------------------------------------------------------------------------
  // E14 covariance result
  // --------------------------------------------------------------------------

  // The Y22 product of group R waits here for its turn in the shared shifter
  logic signed [46:0] held_r;

  always_ff @(posedge clk) begin
    if (step[22])
      held_r <= r_acc;
  end

  logic [6:0]         shift14_r;
  logic [6:0]         shift14_b;
  logic signed [51:0] scaled_r;

  always_ff @(posedge clk) begin
    if (step[17])
      shift14_r <= n_r - 7'd16 + 7'(scale_b);
    if (step[25])
      shift14_b <= shift14_r;
  end

  // sh(Y rd, n - 24 + scale) as a right shift of (Y rd) * 2^8
  always_ff @(posedge clk) begin
    logic signed [51:0] widened;
    logic [6:0]         amount;
    widened  = 52'(step[26] ? held_r : e_acc) <<< 8;
    amount   = step[26] ? shift14_b : shift14_r;
    scaled_r <= widened >>> amount;
  end

  logic [5:0][20:0]   p_r;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++)
      if (step[22+k]) begin
        logic signed [51:0] difference;
        logic [4:0]         scale;
        int                 entry;
        entry      = (k < 5) ? e14_entry(k) : 2;
        scale      = step[27] ? scale_d : scale_c;
        difference = 52'($signed(pn_c[entry]) >>> scale) - scaled_r;
        if (entry < 3)
          p_r[entry] <= (difference < 0) ? 21'sd0
                      : 21'(saturate(difference, 21));
        else
          p_r[entry] <= 21'(saturate(difference, 21));
      end
  end

  always_ff @(posedge clk) begin
    if (step[26]) begin
      p_x   <= x_new;
      p_tag <= x_tag;
    end
  end

  assign p_new   = p_r;
  assign p_valid = step[LATENCY_P];

endmodule
