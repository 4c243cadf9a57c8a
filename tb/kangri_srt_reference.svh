// ============================================================================
// kangri_srt_reference.svh : Stokes mapping and Kalman update reference
// ============================================================================

// Included in the body of the testbench and of its reference check, so it
// holds types and functions only. Products that pass 64 bits are kept whole
// in wide_t.

  typedef logic signed [127:0] wide_t;

  // Row and column of each factor entry in state order
  localparam int LOWER_ROW [6] = '{0, 1, 2, 1, 2, 2};
  localparam int LOWER_COL [6] = '{0, 1, 2, 0, 0, 1};

  // --------------------------------------------------------------------------
  // Operators
  // --------------------------------------------------------------------------

  function automatic longint sat(input wide_t value, input int width);
    wide_t high;
    wide_t low;
    high = (wide_t'(1) <<< (width - 1)) - 1;
    low  = -(wide_t'(1) <<< (width - 1));
    if (value > high)
      return longint'(high);
    if (value < low)
      return longint'(low);
    return longint'(value);
  endfunction

  function automatic wide_t sh(input wide_t value, input int shift);
    if (shift >= 0)
      return value >>> shift;
    return value <<< (-shift);
  endfunction

  // rnd(v >> s), a left shift for s below 1
  function automatic wide_t round_shift(input wide_t value, input int shift);
    if (shift > 0)
      return (value + (wide_t'(1) <<< (shift - 1))) >>> shift;
    return value <<< (-shift);
  endfunction

  function automatic int bit_length(input wide_t value);
    for (int i = 126; i >= 0; i--)
      if (value[i])
        return i + 1;
    return 0;
  endfunction

  function automatic wide_t isqrt(input wide_t value);
    /* verilator no_inline_task */
    wide_t root;
    wide_t trial;
    root = 0;
    for (int i = 62; i >= 0; i--) begin
      trial = root + (wide_t'(1) <<< i);
      if (trial * trial <= value)
        root = trial;
    end
    return root;
  endfunction

  function automatic longint field(input logic [215:0] word, input int index, input int width);
    logic [215:0] shifted;
    longint       value;
    shifted = word >> (index * width);
    value   = longint'(shifted[63:0]) & ((longint'(1) <<< width) - 1);
    if (value >= (longint'(1) <<< (width - 1)))
      value -= longint'(1) <<< width;
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Stokes mapping
  // --------------------------------------------------------------------------

  // Rotation error and noise vector of one measurement word
  function automatic void stokes_map(input logic [79:0] word, input longint rs,
                                     output longint e [3], output longint w [3]);
    /* verilator no_inline_task */
    longint yxr, yxi, yyr, yyi, exr, exi, eyr, eyi;
    longint p1i, p2i, p3r, p3i, p4r, p4i;
    longint u [3];
    yxr = field(word, 0, 10);
    yxi = field(word, 1, 10);
    yyr = field(word, 2, 10);
    yyi = field(word, 3, 10);
    exr = field(word, 4, 10);
    exi = field(word, 5, 10);
    eyr = field(word, 6, 10);
    eyi = field(word, 7, 10);

    p1i = yxr * exi - yxi * exr;
    p2i = yyr * eyi - yyi * eyr;
    p3r = yxr * eyr + yxi * eyi;
    p3i = yxr * eyi - yxi * eyr;
    p4r = yyr * exr + yyi * exi;
    p4i = yyr * exi - yyi * exr;
    e[0] = sat(2 * (p1i - p2i), 21);
    e[1] = sat(2 * (p3i + p4i), 21);
    e[2] = sat(2 * (p4r - p3r), 21);

    u[0] = yxr * yxr + yxi * yxi - yyr * yyr - yyi * yyi;
    u[1] = 2 * (yxr * yyr + yxi * yyi);
    u[2] = 2 * (yxr * yyi - yxi * yyr);
    for (int i = 0; i < 3; i++)
      w[i] = sat(round_shift(rs * u[i], 28), 12);
  endfunction

  // --------------------------------------------------------------------------
  // Reciprocal and reciprocal square root
  // --------------------------------------------------------------------------

  // ROM_R[i] = round(2^40 / (2 i + 257)), in integers
  function automatic wide_t reciprocal_rom(input int index);
    /* verilator no_inline_task */
    wide_t divisor;
    divisor = wide_t'(2 * index + 257);
    return ((wide_t'(1) <<< 41) + divisor) / (2 * divisor);
  endfunction

  // ROM_S[i] = round(sqrt(2^65 / (2 i + 129))), in integers. No entry is a
  // tie, so rounding the root of the floor of 4 x the square is exact.
  function automatic wide_t rsqrt_rom(input int index);
    /* verilator no_inline_task */
    return (isqrt((wide_t'(1) <<< 67) / wide_t'(2 * index + 129)) + 1) >>> 1;
  endfunction

  // 1/det = rd 2^-(31 + n)
  function automatic void reciprocal(input wide_t det, output wide_t rd, output int n);
    /* verilator no_inline_task */
    wide_t md;
    n  = bit_length(det);
    md = sh(det, n - 32);
    rd = reciprocal_rom(int'(md >>> 24) - 128);
    repeat (2)
      rd = (rd * ((wide_t'(1) <<< 33) - ((md * rd) >>> 31))) >>> 32;
  endfunction

  // 1/sqrt(d) = y 2^-shift, (0, 0) for d <= 0
  function automatic void rsqrt(input wide_t d, output wide_t y, output int shift);
    /* verilator no_inline_task */
    wide_t md;
    int    k;
    y     = 0;
    shift = 0;
    if (d <= 0)
      return;
    k = bit_length(d) - 30;
    if (k % 2 != 0)
      k++;
    md = sh(d, k);
    y  = rsqrt_rom(int'(md >>> 22) - 64);
    repeat (2)
      y = (y * ((wide_t'(3) <<< 30) - ((md * ((y * y) >>> 28)) >>> 28))) >>> 31;
    shift = 43 + k / 2;
  endfunction

  // div(v, y, s)
  function automatic wide_t divide(input wide_t value, input wide_t y, input int shift);
    /* verilator no_inline_task */
    int pre;
    pre = (shift > 33) ? shift - 33 : 0;
    return round_shift(round_shift(value, pre) * y, shift - pre);
  endfunction

  // --------------------------------------------------------------------------
  // Kalman update
  // --------------------------------------------------------------------------

  // Diagonal of the initial factor, Q19
  function automatic longint initial_root(input longint p0);
    return longint'(isqrt(wide_t'(p0) <<< 18));
  endfunction

  // E9 lower factor M of P+, Q56 in Q28
  function automatic void factor(input wide_t p [3][3], output wide_t m [3][3]);
    /* verilator no_inline_task */
    wide_t d;
    wide_t v;
    wide_t y;
    int    shift;
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        m[i][j] = 0;
    for (int j = 0; j < 3; j++) begin
      d = p[j][j];
      for (int k = 0; k < j; k++)
        d -= m[j][k] * m[j][k];
      rsqrt(d + (wide_t'(1) <<< 24), y, shift);
      m[j][j] = divide((d > 0) ? d : 0, y, shift);
      for (int i = j + 1; i < 3; i++) begin
        v = p[i][j];
        for (int k = 0; k < j; k++)
          v -= m[i][k] * m[j][k];
        m[i][j] = divide(v, y, shift);
      end
    end
  endfunction

  // E8 Joseph form and E9
  function automatic void covariance(input wide_t lm [3][3], input wide_t gain [3][3],
                                     input longint w [3], input longint q, input longint r,
                                     output longint ln [6]);
    /* verilator no_inline_task */
    wide_t g [3][3];
    wide_t f [3][3];
    wide_t b [3];
    wide_t p [3][3];
    wide_t m [3][3];
    wide_t acc;
    wide_t part;
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        g[i][j] = ((i == j) ? (wide_t'(1) <<< 20) : wide_t'(0)) - gain[i][j];

    // G L and K w
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        acc = 0;
        for (int k = 0; k < 3; k++)
          acc += g[i][k] * lm[k][j];
        f[i][j] = sat(round_shift(acc, 11), 31);
      end
      b[i] = 0;
      for (int k = 0; k < 3; k++)
        b[i] += gain[i][k] * w[k];
    end

    // P+ in Q56
    for (int i = 0; i < 3; i++)
      for (int j = 0; j <= i; j++) begin
        acc  = 0;
        part = b[i] * b[j];
        for (int k = 0; k < 3; k++) begin
          acc  += f[i][k] * f[j][k];
          part += q * g[i][k] * g[j][k] + r * gain[i][k] * gain[j][k];
        end
        p[i][j] = acc + round_shift(part, 4);
        p[j][i] = p[i][j];
      end

    factor(p, m);
    for (int index = 0; index < 6; index++) begin
      ln[index] = sat(round_shift(m[LOWER_ROW[index]][LOWER_COL[index]], 9), 21);
      if (index < 3 && ln[index] < 0)
        ln[index] = 0;
    end
  endfunction

  // Update of one bin, xs already less the working step
  function automatic void kalman(input longint xs [3], input longint l [6], input longint e [3],
                                 input longint w [3], input longint xp [3], input longint q,
                                 input longint r, output longint xn [3], output longint ln [6]);
    /* verilator no_inline_task */
    wide_t lm [3][3];
    wide_t pm [3][3];
    wide_t s [3][3];
    wide_t sn [3][3];
    wide_t pn [3][3];
    wide_t adj [3][3];
    wide_t c [3][3];
    wide_t gain [3][3];
    wide_t nu [3];
    wide_t h [3];
    wide_t u [3];
    wide_t acc;
    wide_t top;
    wide_t largest;
    wide_t det;
    wide_t rd;
    int    a;
    int    n;
    int    width;
    int    total;
    int    pre;
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        lm[i][j] = 0;
    for (int index = 0; index < 6; index++)
      lm[LOWER_ROW[index]][LOWER_COL[index]] = l[index];

    // E1, E2 in Q56
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++) begin
        acc = 0;
        for (int k = 0; k < 3; k++)
          acc += lm[i][k] * lm[j][k];
        pm[i][j] = (acc <<< 18) + ((i == j) ? (wide_t'(q) <<< 36) : wide_t'(0));
        s[i][j]  = pm[i][j] + ((wide_t'(w[i]) * w[j] + ((i == j) ? r : 0)) <<< 36);
      end

    // E3 common scale
    top = s[0][0];
    for (int i = 1; i < 3; i++)
      if (s[i][i] > top)
        top = s[i][i];
    a = bit_length(top) - 28;
    if (a < 0)
      a = 0;
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++) begin
        sn[i][j] = round_shift(s[i][j], a);
        pn[i][j] = round_shift(pm[i][j], a);
      end

    // E4 adjugate and determinant
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        adj[i][j] = sn[(j + 1) % 3][(i + 1) % 3] * sn[(j + 2) % 3][(i + 2) % 3]
                    - sn[(j + 1) % 3][(i + 2) % 3] * sn[(j + 2) % 3][(i + 1) % 3];
    det = sn[0][0] * adj[0][0] + sn[0][1] * adj[1][0] + sn[0][2] * adj[2][0];
    if (det < 1)
      det = 1;

    // E5 reciprocal and C
    reciprocal(det, rd, n);
    largest = 0;
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++) begin
        if (adj[i][j] > largest)
          largest = adj[i][j];
        if (-adj[i][j] > largest)
          largest = -adj[i][j];
      end
    width = bit_length(largest);
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        c[i][j] = round_shift(round_shift(adj[i][j], width - 33) * rd, 33);

    // E6 gain, Q20
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++) begin
        acc = 0;
        for (int k = 0; k < 3; k++)
          acc += pn[i][k] * c[k][j];
        gain[i][j] = sat(round_shift(acc, 11 + n - width), 22);
      end

    // E7 rotation, Q18
    for (int k = 0; k < 3; k++)
      nu[k] = wide_t'(xs[k]) + e[k] - xp[k];
    for (int i = 0; i < 3; i++) begin
      acc = 0;
      for (int k = 0; k < 3; k++)
        acc += adj[i][k] * nu[k];
      h[i] = round_shift(acc, width - 12);
    end
    total = 43 + n - width;
    pre   = (total > 33) ? total - 33 : 0;
    for (int i = 0; i < 3; i++) begin
      u[i] = 0;
      for (int k = 0; k < 3; k++)
        u[i] += pn[i][k] * h[k];
      xn[i] = sat(xp[i] + round_shift(round_shift(u[i], pre) * rd, total - pre), 21);
    end

    covariance(lm, gain, w, q, r, ln);
  endfunction
