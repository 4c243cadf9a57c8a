// ============================================================================
// srt_reference_check_tb.sv : testbench reference against the fixed-point model
// ============================================================================

module srt_reference_check_tb;

  `include "tb/kangri_srt_reference.svh"

  localparam int MAX_VECTORS = 65536;
  localparam int SLOTS       = 32;
  localparam int RESULT      = 21;
  localparam int KINDS       = 9;

  localparam int STOKES     = 1;
  localparam int KALMAN     = 2;
  localparam int RSQRT      = 3;
  localparam int RECIPROCAL = 4;
  localparam int DIVIDE     = 5;
  localparam int FACTOR     = 6;
  localparam int INITIAL    = 7;
  localparam int ROM        = 8;

  localparam string KIND_NAME [KINDS] = '{"", "stokes_map", "kalman", "rsqrt", "reciprocal",
                                          "divide", "factor", "initial_root", "rom"};

  logic [SLOTS * 128 - 1:0] vectors [MAX_VECTORS];
  string                    vector_path;
  int                       count;
  int                       passed [KINDS];
  int                       failed [KINDS];

  function automatic wide_t slot(input int vector, input int index);
    return wide_t'(vectors[vector][128 * index +: 128]);
  endfunction

  function automatic longint input_of(input int vector, input int index);
    return longint'(slot(vector, index));
  endfunction

  // Results of the reference for one vector, in the slots of the file
  function automatic void evaluate(input int vector, output wide_t result [SLOTS - RESULT]);
    longint xs [3];
    longint l [6];
    longint e [3];
    longint w [3];
    longint xp [3];
    longint xn [3];
    longint ln [6];
    wide_t  p [3][3];
    wide_t  m [3][3];
    wide_t  y;
    wide_t  rd;
    int     shift;
    int     n;
    for (int i = 0; i < SLOTS - RESULT; i++)
      result[i] = 0;
    case (int'(slot(vector, 0)))
      STOKES: begin
        stokes_map(vectors[vector][128 +: 80], input_of(vector, 2), e, w);
        for (int i = 0; i < 3; i++) begin
          result[i]     = e[i];
          result[3 + i] = w[i];
        end
      end
      KALMAN: begin
        for (int i = 0; i < 3; i++) begin
          xs[i] = input_of(vector, 1 + i);
          e[i]  = input_of(vector, 10 + i);
          w[i]  = input_of(vector, 13 + i);
          xp[i] = input_of(vector, 16 + i);
        end
        for (int i = 0; i < 6; i++)
          l[i] = input_of(vector, 4 + i);
        kalman(xs, l, e, w, xp, input_of(vector, 19), input_of(vector, 20), xn, ln);
        for (int i = 0; i < 3; i++)
          result[i] = xn[i];
        for (int i = 0; i < 6; i++)
          result[3 + i] = ln[i];
      end
      RSQRT: begin
        rsqrt(slot(vector, 1), y, shift);
        result[0] = y;
        result[1] = shift;
      end
      RECIPROCAL: begin
        reciprocal(slot(vector, 1), rd, n);
        result[0] = rd;
        result[1] = n;
      end
      DIVIDE: begin
        rsqrt(slot(vector, 2), y, shift);
        result[0] = divide(slot(vector, 1), y, shift);
      end
      FACTOR: begin
        for (int index = 0; index < 6; index++) begin
          p[LOWER_ROW[index]][LOWER_COL[index]] = slot(vector, 1 + index);
          p[LOWER_COL[index]][LOWER_ROW[index]] = slot(vector, 1 + index);
        end
        factor(p, m);
        for (int index = 0; index < 6; index++)
          result[index] = m[LOWER_ROW[index]][LOWER_COL[index]];
      end
      INITIAL:
        result[0] = initial_root(input_of(vector, 1));
      ROM: begin
        if (slot(vector, 1) < 128)
          result[0] = reciprocal_rom(int'(slot(vector, 1)));
        result[1] = rsqrt_rom(int'(slot(vector, 1)));
      end
      default: ;
    endcase
  endfunction

  initial begin
    wide_t result [SLOTS - RESULT];
    int    kind;
    bit    match;
    string text;

    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "reference.hex";
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '0;
    $readmemh(vector_path, vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count][127:0] != 0)
      count++;
    if (count == 0)
      $fatal(1, "FAIL no vectors read from %s", vector_path);

    for (int v = 0; v < count; v++) begin
      kind = int'(slot(v, 0));
      if (kind < 1 || kind >= KINDS) begin
        $fatal(1, "FAIL vector %0d has an unknown kind %0d", v, kind);
      end
      evaluate(v, result);
      match = 1'b1;
      for (int i = 0; i < SLOTS - RESULT; i++)
        if (result[i] !== slot(v, RESULT + i))
          match = 1'b0;
      if (match) begin
        passed[kind]++;
      end else begin
        failed[kind]++;
        if (failed[kind] <= 5) begin
          text = "";
          for (int i = 0; i < SLOTS - RESULT; i++)
            if (result[i] !== slot(v, RESULT + i))
              text = {text, $sformatf(" slot %0d %0d (model %0d)", RESULT + i, result[i],
                                      slot(v, RESULT + i))};
          $display("FAIL vector %0d %s:%s", v, KIND_NAME[kind], text);
        end
      end
    end

    for (int k = 1; k < KINDS; k++)
      $display("%-12s %6d passed, %6d failed", KIND_NAME[k], passed[k], failed[k]);
    if (failed.sum() != 0)
      $fatal(1, "REFERENCE FAIL %0d of %0d vectors", failed.sum(), count);
    $display("REFERENCE PASS %0d vectors", count);
    $finish;
  end

endmodule
