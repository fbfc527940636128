// Sunshiner-SRS reference model: number formats, arithmetic, codebook and the scoreboard class
//
// Every function of substance carries no_inline_task, because Verilator otherwise inlines and unrolls the lane
// arithmetic into each caller, and a testbench then takes a quarter of an hour to build.
package srs_model_pkg;

  // Port and configuration types

  typedef struct packed {
    logic [3:0] kp;
    logic [3:0] ki;
    logic       align_en;
  } cfg_t;

  localparam cfg_t CONFIG_DEFAULT = '{kp: 4'd2, ki: 4'd5, align_en: 1'b1};

  typedef struct packed {
    logic       op;
    logic [7:0] tag;
    logic [1:0] num_res;
    logic [3:0] four_port;
    logic [1:0] max_rank;
    logic [1:0] coherence;
    logic [1:0] subset;
    logic [1:0] rank;
  } req_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [1:0]  status;
    logic [1:0]  sri;
    logic [4:0]  tpmi;
    logic [1:0]  rank;
    logic [19:0] capacity;
  } rsp_t;

  localparam logic OP_SEARCH = 1'b0;
  localparam logic OP_RANK_OVERRIDE = 1'b1;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NO_CANDIDATE = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // Ring register addresses
  localparam logic [7:0] REG_CAPABILITY = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_UE_COUNT = 8'h03;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h04;
  localparam logic [7:0] REG_RESPONSE_COUNT = 8'h05;
  localparam logic [7:0] REG_ALIGN_R0 = 8'h08;

  // Store shapes
  typedef logic [9:0][63:0] group_entries_t;
  typedef logic [7:0][9:0][63:0] resource_entries_t;
  typedef logic [127:0] group_beats_t [32];
  typedef logic [127:0] resource_beats_t [8][32];

  // Lane floating point

  typedef struct packed {
    logic              s;
    logic signed [9:0] e;
    logic [15:0]       m;
  } lf_t;

  typedef struct packed {
    lf_t re;
    lf_t im;
  } lf_complex_t;

  typedef lf_complex_t [3:0][3:0] lf_matrix_t;

  localparam lf_t LF_ZERO = '0;

  localparam int LOG2_TABLE [65] = '{
    0, 1466, 2909, 4331, 5732, 7112, 8473, 9814, 11136, 12440, 13727, 14996, 16248, 17484, 18704, 19909, 21098,
    22272, 23433, 24579, 25711, 26830, 27936, 29029, 30109, 31178, 32234, 33279, 34312, 35334, 36346, 37346, 38336,
    39316, 40286, 41246, 42196, 43137, 44068, 44990, 45904, 46809, 47705, 48593, 49472, 50344, 51207, 52063, 52911,
    53751, 54584, 55410, 56229, 57040, 57845, 58643, 59434, 60219, 60997, 61769, 62534, 63294, 64047, 64794, 65536
  };

  function automatic int bitlen(logic [63:0] x);
    /*verilator no_inline_task*/
    for (int i = 63; i >= 0; i--) begin
      if (x[i])
        return i + 1;
    end
    return 0;
  endfunction

  function automatic bit lf_is_zero(lf_t a);
    return a.m == 16'h0000;
  endfunction

  function automatic int lf_exponent(lf_t a);
    return int'($signed(a.e));
  endfunction

  function automatic lf_t lf_make(logic s, int e, logic [15:0] m);
    /*verilator no_inline_task*/
    lf_t r;
    r.s = s;
    r.e = 10'(e);
    r.m = m;
    return r;
  endfunction

  function automatic lf_t lf_pack(logic s, logic [63:0] x, int k);
    /*verilator no_inline_task*/
    int b;
    logic [15:0] m;
    if (x == 0)
      return LF_ZERO;
    b = bitlen(x) - 1;
    if (b >= 15)
      m = 16'(x >> (b - 15));
    else
      m = 16'(x << (15 - b));
    return lf_make(s, k + b, m);
  endfunction

  function automatic lf_t lf_from_int(longint x);
    /*verilator no_inline_task*/
    logic [63:0] magnitude;
    magnitude = (x < 0) ? 64'(-x) : 64'(x);
    return lf_pack(x < 0, magnitude, 0);
  endfunction

  function automatic lf_t lf_neg(lf_t a);
    /*verilator no_inline_task*/
    if (lf_is_zero(a))
      return a;
    a.s = ~a.s;
    return a;
  endfunction

  function automatic lf_t lf_mul(lf_t a, lf_t b);
    /*verilator no_inline_task*/
    if (lf_is_zero(a) || lf_is_zero(b))
      return LF_ZERO;
    return lf_pack(a.s ^ b.s, 64'(a.m) * 64'(b.m), lf_exponent(a) + lf_exponent(b) - 30);
  endfunction

  function automatic lf_t lf_add(lf_t a, lf_t b);
    /*verilator no_inline_task*/
    lf_t u;
    lf_t w;
    int d;
    logic [63:0] larger;
    logic [63:0] smaller;
    logic [63:0] sum;
    if (lf_is_zero(a))
      return b;
    if (lf_is_zero(b))
      return a;

    if (lf_exponent(a) > lf_exponent(b) || (lf_exponent(a) == lf_exponent(b) && a.m >= b.m)) begin
      u = a;
      w = b;
    end else begin
      u = b;
      w = a;
    end

    d = lf_exponent(u) - lf_exponent(w);
    larger = 64'(u.m) << 16;
    smaller = (d >= 32) ? 64'd0 : ((64'(w.m) << 16) >> d);
    sum = (u.s == w.s) ? larger + smaller : larger - smaller;
    return lf_pack(u.s, sum, lf_exponent(u) - 31);
  endfunction

  function automatic lf_t lf_sub(lf_t a, lf_t b);
    /*verilator no_inline_task*/
    return lf_add(a, lf_neg(b));
  endfunction

  // Defined for a > 0. A negative operand keeps its sign, a case the lanes never reach.
  function automatic lf_t lf_recip(lf_t a);
    /*verilator no_inline_task*/
    if (lf_is_zero(a))
      return lf_make(1'b0, 200, 16'hFFFF);
    if (a.m == 16'h8000)
      return lf_make(a.s, -lf_exponent(a), 16'h8000);
    return lf_make(a.s, -lf_exponent(a) - 1, 16'((64'd1 << 31) / 64'(a.m)));
  endfunction

  // -1, 0 or 1 as a is below, equal to or above b
  function automatic int lf_compare(lf_t a, lf_t b);
    /*verilator no_inline_task*/
    int sign_a;
    int sign_b;
    int magnitude;
    sign_a = lf_is_zero(a) ? 0 : (a.s ? -1 : 1);
    sign_b = lf_is_zero(b) ? 0 : (b.s ? -1 : 1);
    if (sign_a != sign_b)
      return (sign_a > sign_b) ? 1 : -1;
    if (sign_a == 0)
      return 0;

    if (lf_exponent(a) != lf_exponent(b))
      magnitude = (lf_exponent(a) > lf_exponent(b)) ? 1 : -1;
    else if (a.m != b.m)
      magnitude = (a.m > b.m) ? 1 : -1;
    else
      magnitude = 0;
    return sign_a * magnitude;
  endfunction

  function automatic bit lf_ge(lf_t a, lf_t b);
    /*verilator no_inline_task*/
    return lf_compare(a, b) >= 0;
  endfunction

  // Signed, 16 fractional bits. Defined for a > 0; zero gives the most negative int and the sign is ignored.
  function automatic int lf_log2(lf_t a);
    /*verilator no_inline_task*/
    int f;
    int i;
    int t;
    if (lf_is_zero(a))
      return 32'sh8000_0000;
    f = int'(a.m) - 32'h8000;
    i = f >> 9;
    t = f % 512;
    return lf_exponent(a) * 65536 + LOG2_TABLE[i] + (((LOG2_TABLE[i + 1] - LOG2_TABLE[i]) * t) >>> 9);
  endfunction

  function automatic real lf_to_real(lf_t a);
    /*verilator no_inline_task*/
    real magnitude;
    if (lf_is_zero(a))
      return 0.0;
    magnitude = real'(a.m) * (2.0 ** (lf_exponent(a) - 15));
    return a.s ? -magnitude : magnitude;
  endfunction

  // Complex helpers, in the specification's order of operations

  function automatic lf_complex_t lf_complex(lf_t re, lf_t im);
    lf_complex_t r;
    r.re = re;
    r.im = im;
    return r;
  endfunction

  function automatic lf_complex_t lf_cmul(lf_complex_t x, lf_complex_t y);
    /*verilator no_inline_task*/
    return lf_complex(lf_sub(lf_mul(x.re, y.re), lf_mul(x.im, y.im)), lf_add(lf_mul(x.re, y.im), lf_mul(x.im, y.re)));
  endfunction

  function automatic lf_complex_t lf_cmulc(lf_complex_t x, lf_complex_t y);
    /*verilator no_inline_task*/
    return lf_complex(lf_add(lf_mul(x.re, y.re), lf_mul(x.im, y.im)), lf_sub(lf_mul(x.im, y.re), lf_mul(x.re, y.im)));
  endfunction

  function automatic lf_t lf_remulc(lf_complex_t x, lf_complex_t y);
    /*verilator no_inline_task*/
    return lf_add(lf_mul(x.re, y.re), lf_mul(x.im, y.im));
  endfunction

  function automatic lf_t lf_abs2(lf_complex_t x);
    /*verilator no_inline_task*/
    return lf_add(lf_mul(x.re, x.re), lf_mul(x.im, x.im));
  endfunction

  function automatic lf_complex_t lf_rmul(lf_complex_t x, lf_t r);
    /*verilator no_inline_task*/
    return lf_complex(lf_mul(x.re, r), lf_mul(x.im, r));
  endfunction

  function automatic lf_complex_t lf_cadd(lf_complex_t x, lf_complex_t y);
    /*verilator no_inline_task*/
    return lf_complex(lf_add(x.re, y.re), lf_add(x.im, y.im));
  endfunction

  function automatic lf_complex_t lf_csub(lf_complex_t x, lf_complex_t y);
    /*verilator no_inline_task*/
    return lf_complex(lf_sub(x.re, y.re), lf_sub(x.im, y.im));
  endfunction

  function automatic lf_complex_t lf_cneg(lf_complex_t x);
    /*verilator no_inline_task*/
    return lf_complex(lf_neg(x.re), lf_neg(x.im));
  endfunction

  // Channel samples

  function automatic logic signed [15:0] sample_i(logic [127:0] beat, int port);
    return beat[32 * port +: 16];
  endfunction

  function automatic logic signed [15:0] sample_q(logic [127:0] beat, int port);
    return beat[32 * port + 16 +: 16];
  endfunction

  function automatic logic signed [15:0] saturate_16(longint x);
    /*verilator no_inline_task*/
    if (x > 32767)
      return 16'sd32767;
    if (x < -32768)
      return -16'sd32768;
    return 16'(x);
  endfunction

  // Correlation

  function automatic void correlation(input group_beats_t reference_beats, input group_beats_t beats,
                                      output longint re, output longint im);
    /*verilator no_inline_task*/
    longint i0;
    longint q0;
    longint ik;
    longint qk;
    re = 0;
    im = 0;

    // One flat loop over receive and transmit ports, which Verilator keeps as a loop
    for (int n = 0; n < 128; n++) begin
      i0 = longint'(sample_i(reference_beats[n / 4], n % 4));
      q0 = longint'(sample_q(reference_beats[n / 4], n % 4));
      ik = longint'(sample_i(beats[n / 4], n % 4));
      qk = longint'(sample_q(beats[n / 4], n % 4));
      re += i0 * ik + q0 * qk;
      im += i0 * qk - q0 * ik;
    end
  endfunction

  function automatic void normalize_correlation(input longint re, input longint im,
                                                output logic signed [17:0] x0, output logic signed [17:0] y0);
    /*verilator no_inline_task*/
    longint largest;
    int shift;
    largest = (re < 0) ? -re : re;
    if (im > largest || -im > largest)
      largest = (im < 0) ? -im : im;
    shift = bitlen(64'(largest)) - 17;
    if (shift < 0)
      shift = 0;
    x0 = 18'(re >>> shift);
    y0 = 18'(im >>> shift);
  endfunction

  function automatic void correlate(input group_beats_t reference_beats, input group_beats_t beats,
                                    output logic signed [17:0] x0, output logic signed [17:0] y0);
    /*verilator no_inline_task*/
    longint re;
    longint im;
    correlation(reference_beats, beats, re, im);
    normalize_correlation(re, im, x0, y0);
  endfunction

  // Angle by vectoring CORDIC

  localparam int CORDIC_ANGLE [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  function automatic int wrap_20(int x);
    return int'($signed(20'(x)));
  endfunction

  function automatic logic [15:0] cordic_angle(logic signed [17:0] x0, logic signed [17:0] y0);
    /*verilator no_inline_task*/
    int x;
    int y;
    int x_next;
    int y_next;
    logic [15:0] z;
    if (x0 < 0) begin
      x = -int'(x0);
      y = -int'(y0);
      z = 16'h8000;
    end else begin
      x = int'(x0);
      y = int'(y0);
      z = 16'h0000;
    end

    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        x_next = wrap_20(x + (y >>> i));
        y_next = wrap_20(y - (x >>> i));
        z = z + 16'(CORDIC_ANGLE[i]);
      end else begin
        x_next = wrap_20(x - (y >>> i));
        y_next = wrap_20(y + (x >>> i));
        z = z - 16'(CORDIC_ANGLE[i]);
      end
      x = x_next;
      y = y_next;
    end
    return z;
  endfunction

  // Alignment loop filter, one group

  function automatic void loop_update(input logic [15:0] angle, input logic [15:0] phase, input logic [15:0] slope,
                                      input logic [3:0] kp, input logic [3:0] ki,
                                      output logic [15:0] phase_next, output logic [15:0] slope_next);
    /*verilator no_inline_task*/
    logic signed [15:0] error;
    logic signed [15:0] slope_step;
    logic signed [15:0] phase_step;
    error = angle - phase;
    slope_step = error >>> ki;
    phase_step = error >>> kp;
    slope_next = slope + slope_step;
    phase_next = phase + slope_next + phase_step;
  endfunction

  // Sine and cosine, 1.14

  function automatic int sine_table(int i);
    /*verilator no_inline_task*/
    real value;
    value = 16384.0 * $sin(2.0 * 3.14159265358979323846 * real'(i) / 1024.0);
    return int'(value);
  endfunction

  function automatic void sincos(input logic [15:0] phase, output logic signed [15:0] sine,
                                 output logic signed [15:0] cosine);
    /*verilator no_inline_task*/
    int n;
    int low;
    int high;
    n = int'(phase[13:6]);
    low = sine_table(n);
    high = sine_table(256 - n);
    case (phase[15:14])
      2'd0: begin
        sine = 16'(low);
        cosine = 16'(high);
      end
      2'd1: begin
        sine = 16'(high);
        cosine = 16'(-low);
      end
      2'd2: begin
        sine = 16'(-low);
        cosine = 16'(-high);
      end
      default: begin
        sine = 16'(-high);
        cosine = 16'(low);
      end
    endcase
  endfunction

  // Derotation of one transmit-port sample by conj(cos + j sin)

  function automatic logic [31:0] derotate(logic [31:0] sample, logic signed [15:0] sine, logic signed [15:0] cosine);
    /*verilator no_inline_task*/
    longint i;
    longint q;
    logic signed [15:0] i_rotated;
    logic signed [15:0] q_rotated;
    i = longint'($signed(sample[15:0]));
    q = longint'($signed(sample[31:16]));
    i_rotated = saturate_16((i * cosine + q * sine + 8192) >>> 14);
    q_rotated = saturate_16((q * cosine - i * sine + 8192) >>> 14);
    return {q_rotated, i_rotated};
  endfunction

  function automatic logic [127:0] derotate_beat(logic [127:0] beat, logic [15:0] phase);
    /*verilator no_inline_task*/
    logic signed [15:0] sine;
    logic signed [15:0] cosine;
    logic [127:0] rotated;
    sincos(phase, sine, cosine);
    for (int t = 0; t < 4; t++)
      rotated[32 * t +: 32] = derotate(beat[32 * t +: 32], sine, cosine);
    return rotated;
  endfunction

  // Covariance

  localparam int PAIR_ROW [10] = '{0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
  localparam int PAIR_COLUMN [10] = '{0, 1, 2, 3, 1, 2, 3, 2, 3, 3};

  // The beats are used as given, so a derotated group is passed in already rotated.
  function automatic group_entries_t group_covariance(group_beats_t beats, logic [15:0] noise);
    /*verilator no_inline_task*/
    group_entries_t entries;
    longint acc_re [10];
    longint acc_im [10];
    longint ii;
    longint qi;
    longint ij;
    longint qj;
    int e;
    int r;
    for (int n = 0; n < 10; n++) begin
      acc_re[n] = 0;
      acc_im[n] = 0;
    end

    for (int n = 0; n < 320; n++) begin
      e = n % 10;
      r = n / 10;
      ii = longint'(sample_i(beats[r], PAIR_ROW[e]));
      qi = longint'(sample_q(beats[r], PAIR_ROW[e]));
      ij = longint'(sample_i(beats[r], PAIR_COLUMN[e]));
      qj = longint'(sample_q(beats[r], PAIR_COLUMN[e]));
      acc_re[e] += ii * ij + qi * qj;
      acc_im[e] += qi * ij - ii * qj;
    end

    for (int n = 0; n < 10; n++) begin
      entries[n][31:0] = 32'((acc_re[n] + 32) >>> 6);
      entries[n][63:32] = 32'((acc_im[n] + 32) >>> 6);
    end
    entries[0][63:32] = {16'h0000, noise};
    return entries;
  endfunction

  // One resource of a pass: loop over the groups, derotation, covariance
  function automatic void resource_covariance(input resource_beats_t reference_beats, input resource_beats_t beats,
                                              input logic [7:0][15:0] noise, input bit is_reference,
                                              input cfg_t cfg, output resource_entries_t entries,
                                              output logic [15:0] phase, output logic [15:0] slope);
    /*verilator no_inline_task*/
    group_beats_t rotated;
    logic signed [17:0] x0;
    logic signed [17:0] y0;
    logic [15:0] angle;
    logic [15:0] phase_next;
    logic [15:0] slope_next;
    phase = 16'h0000;
    slope = 16'h0000;
    for (int g = 0; g < 8; g++) begin
      if (is_reference) begin
        entries[g] = group_covariance(beats[g], noise[g]);
        continue;
      end

      for (int r = 0; r < 32; r++)
        rotated[r] = derotate_beat(beats[g][r], phase);
      entries[g] = group_covariance(rotated, noise[g]);

      // The loop stays at zero phase and slope while alignment is off
      if (cfg.align_en) begin
        correlate(reference_beats[g], beats[g], x0, y0);
        angle = cordic_angle(x0, y0);
        loop_update(angle, phase, slope, cfg.kp, cfg.ki, phase_next, slope_next);
        phase = phase_next;
        slope = slope_next;
      end
    end
  endfunction

  // Codebook

  localparam int CLASS_N = 0;
  localparam int CLASS_P = 1;
  localparam int CLASS_F = 2;

  typedef struct packed {
    logic [47:0] v;
    logic [1:0]  coherence_class;
    logic [4:0]  scale;
  } precoder_t;

  // Entry (port i, layer l) of V sits in v[3(4l+i)+2 : 3(4l+i)]: 0 zero, 1 +1, 2 -1, 3 +j, 4 -j
  function automatic logic [47:0] parse_precoder(string text);
    /*verilator no_inline_task*/
    logic [47:0] v;
    int port;
    int layer;
    int i;
    bit negative;
    logic [2:0] code;
    v = '0;
    port = 0;
    layer = 0;
    i = 0;
    while (i < text.len()) begin
      if (text[i] == ";") begin
        port++;
        layer = 0;
        i++;
      end else if (text[i] == " ") begin
        i++;
      end else begin
        negative = (text[i] == "-");
        if (negative)
          i++;
        case (text[i])
          "0": code = 3'd0;
          "1": code = negative ? 3'd2 : 3'd1;
          default: code = negative ? 3'd4 : 3'd3;
        endcase
        v[3 * (4 * layer + port) +: 3] = code;
        layer++;
        i++;
      end
    end
    return v;
  endfunction

  function automatic precoder_t precoder(string text, int coherence_class, int scale);
    /*verilator no_inline_task*/
    precoder_t p;
    p.v = parse_precoder(text);
    p.coherence_class = 2'(coherence_class);
    p.scale = 5'(scale);
    return p;
  endfunction

  function automatic int codebook_size(bit four_port, int rank);
    /*verilator no_inline_task*/
    if (four_port) begin
      case (rank)
        1: return 28;
        2: return 22;
        3: return 7;
        4: return 5;
        default: return 0;
      endcase
    end
    case (rank)
      1: return 6;
      2: return 3;
      default: return 0;
    endcase
  endfunction

  // 3GPP TS 38.211, section 6.3.1.5, transform precoding disabled
  function automatic precoder_t codebook(bit four_port, int rank, int tpmi);
    /*verilator no_inline_task*/
    if (!four_port && rank == 1) begin
      case (tpmi)
        0: return precoder("1; 0", CLASS_N, 2);
        1: return precoder("0; 1", CLASS_N, 2);
        2: return precoder("1; 1", CLASS_F, 2);
        3: return precoder("1; -1", CLASS_F, 2);
        4: return precoder("1; j", CLASS_F, 2);
        5: return precoder("1; -j", CLASS_F, 2);
        default: ;
      endcase
    end

    if (!four_port && rank == 2) begin
      case (tpmi)
        0: return precoder("1 0; 0 1", CLASS_N, 2);
        1: return precoder("1 1; 1 -1", CLASS_F, 4);
        2: return precoder("1 1; j -j", CLASS_F, 4);
        default: ;
      endcase
    end

    if (four_port && rank == 1) begin
      case (tpmi)
        0: return precoder("1; 0; 0; 0", CLASS_N, 4);
        1: return precoder("0; 1; 0; 0", CLASS_N, 4);
        2: return precoder("0; 0; 1; 0", CLASS_N, 4);
        3: return precoder("0; 0; 0; 1", CLASS_N, 4);
        4: return precoder("1; 0; 1; 0", CLASS_P, 4);
        5: return precoder("1; 0; -1; 0", CLASS_P, 4);
        6: return precoder("1; 0; j; 0", CLASS_P, 4);
        7: return precoder("1; 0; -j; 0", CLASS_P, 4);
        8: return precoder("0; 1; 0; 1", CLASS_P, 4);
        9: return precoder("0; 1; 0; -1", CLASS_P, 4);
        10: return precoder("0; 1; 0; j", CLASS_P, 4);
        11: return precoder("0; 1; 0; -j", CLASS_P, 4);
        12: return precoder("1; 1; 1; 1", CLASS_F, 4);
        13: return precoder("1; 1; j; j", CLASS_F, 4);
        14: return precoder("1; 1; -1; -1", CLASS_F, 4);
        15: return precoder("1; 1; -j; -j", CLASS_F, 4);
        16: return precoder("1; j; 1; j", CLASS_F, 4);
        17: return precoder("1; j; j; -1", CLASS_F, 4);
        18: return precoder("1; j; -1; -j", CLASS_F, 4);
        19: return precoder("1; j; -j; 1", CLASS_F, 4);
        20: return precoder("1; -1; 1; -1", CLASS_F, 4);
        21: return precoder("1; -1; j; -j", CLASS_F, 4);
        22: return precoder("1; -1; -1; 1", CLASS_F, 4);
        23: return precoder("1; -1; -j; j", CLASS_F, 4);
        24: return precoder("1; -j; 1; -j", CLASS_F, 4);
        25: return precoder("1; -j; j; 1", CLASS_F, 4);
        26: return precoder("1; -j; -1; j", CLASS_F, 4);
        27: return precoder("1; -j; -j; -1", CLASS_F, 4);
        default: ;
      endcase
    end

    if (four_port && rank == 2) begin
      case (tpmi)
        0: return precoder("1 0; 0 1; 0 0; 0 0", CLASS_N, 4);
        1: return precoder("1 0; 0 0; 0 1; 0 0", CLASS_N, 4);
        2: return precoder("1 0; 0 0; 0 0; 0 1", CLASS_N, 4);
        3: return precoder("0 0; 1 0; 0 1; 0 0", CLASS_N, 4);
        4: return precoder("0 0; 1 0; 0 0; 0 1", CLASS_N, 4);
        5: return precoder("0 0; 0 0; 1 0; 0 1", CLASS_N, 4);
        6: return precoder("1 0; 0 1; 1 0; 0 -j", CLASS_P, 4);
        7: return precoder("1 0; 0 1; 1 0; 0 j", CLASS_P, 4);
        8: return precoder("1 0; 0 1; -j 0; 0 1", CLASS_P, 4);
        9: return precoder("1 0; 0 1; -j 0; 0 -1", CLASS_P, 4);
        10: return precoder("1 0; 0 1; -1 0; 0 -j", CLASS_P, 4);
        11: return precoder("1 0; 0 1; -1 0; 0 j", CLASS_P, 4);
        12: return precoder("1 0; 0 1; j 0; 0 1", CLASS_P, 4);
        13: return precoder("1 0; 0 1; j 0; 0 -1", CLASS_P, 4);
        14: return precoder("1 1; 1 1; 1 -1; 1 -1", CLASS_F, 8);
        15: return precoder("1 1; 1 1; j -j; j -j", CLASS_F, 8);
        16: return precoder("1 1; j j; 1 -1; j -j", CLASS_F, 8);
        17: return precoder("1 1; j j; j -j; -1 1", CLASS_F, 8);
        18: return precoder("1 1; -1 -1; 1 -1; -1 1", CLASS_F, 8);
        19: return precoder("1 1; -1 -1; j -j; -j j", CLASS_F, 8);
        20: return precoder("1 1; -j -j; 1 -1; -j j", CLASS_F, 8);
        21: return precoder("1 1; -j -j; j -j; 1 -1", CLASS_F, 8);
        default: ;
      endcase
    end

    if (four_port && rank == 3) begin
      case (tpmi)
        0: return precoder("1 0 0; 0 1 0; 0 0 1; 0 0 0", CLASS_N, 4);
        1: return precoder("1 0 0; 0 1 0; 1 0 0; 0 0 1", CLASS_P, 4);
        2: return precoder("1 0 0; 0 1 0; -1 0 0; 0 0 1", CLASS_P, 4);
        3: return precoder("1 1 1; 1 -1 1; 1 1 -1; 1 -1 -1", CLASS_F, 12);
        4: return precoder("1 1 1; 1 -1 1; j j -j; j -j -j", CLASS_F, 12);
        5: return precoder("1 1 1; -1 1 -1; 1 1 -1; -1 1 1", CLASS_F, 12);
        6: return precoder("1 1 1; -1 1 -1; j j -j; -j j j", CLASS_F, 12);
        default: ;
      endcase
    end

    if (four_port && rank == 4) begin
      case (tpmi)
        0: return precoder("1 0 0 0; 0 1 0 0; 0 0 1 0; 0 0 0 1", CLASS_N, 4);
        1: return precoder("1 1 0 0; 0 0 1 1; 1 -1 0 0; 0 0 1 -1", CLASS_P, 8);
        2: return precoder("1 1 0 0; 0 0 1 1; j -j 0 0; 0 0 j -j", CLASS_P, 8);
        3: return precoder("1 1 1 1; 1 -1 1 -1; 1 1 -1 -1; 1 -1 -1 1", CLASS_F, 16);
        4: return precoder("1 1 1 1; 1 -1 1 -1; j j -j -j; j -j -j j", CLASS_F, 16);
        default: ;
      endcase
    end

    return '0;
  endfunction

  // Scale class code of the job interface: 0 for 2, 1 for 4, 2 for 8, 3 for 12, 4 for 16
  function automatic logic [2:0] scale_code(int scale);
    /*verilator no_inline_task*/
    case (scale)
      2: return 3'd0;
      4: return 3'd1;
      8: return 3'd2;
      12: return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  function automatic int scale_from_code(logic [2:0] code);
    /*verilator no_inline_task*/
    case (code)
      3'd0: return 2;
      3'd1: return 4;
      3'd2: return 8;
      3'd3: return 12;
      default: return 16;
    endcase
  endfunction

  // Allowed set and capacity words

  function automatic bit job_allowed(bit four_port, int rank, int tpmi, logic [1:0] max_rank,
                                     logic [1:0] coherence, logic [1:0] subset);
    /*verilator no_inline_task*/
    int limit;
    precoder_t p;
    if (rank > int'(max_rank) + 1)
      return 0;
    if (tpmi >= codebook_size(four_port, rank))
      return 0;
    limit = (coherence < subset) ? int'(coherence) : int'(subset);
    p = codebook(four_port, rank, tpmi);
    return int'(p.coherence_class) <= limit;
  endfunction

  localparam int CAPACITY_WORDS = 248;
  localparam int RANK_BASE [4] = '{0, 28, 50, 57};

  function automatic int capacity_word_index(int resource, int rank, int tpmi);
    /*verilator no_inline_task*/
    return resource * 62 + RANK_BASE[rank - 1] + tpmi;
  endfunction

  // Candidate lane

  function automatic void precoder_entry(logic [47:0] v, int port, int layer, output longint re, output longint im);
    /*verilator no_inline_task*/
    re = 0;
    im = 0;
    case (v[3 * (4 * layer + port) +: 3])
      3'd1: re = 1;
      3'd2: re = -1;
      3'd3: im = 1;
      3'd4: im = -1;
      default: ;
    endcase
  endfunction

  // Projection and regularization: K in LF (lower triangle and diagonal) and sigma = LF(c * sigma2)
  function automatic void lane_regularize(input group_entries_t entries, input logic [47:0] v, input int scale,
                                          input int layers, output lf_matrix_t k, output lf_t sigma);
    /*verilator no_inline_task*/
    longint c_re [4][4];
    longint c_im [4][4];
    longint v_re [4][4];
    longint v_im [4][4];
    longint cv_re;
    longint cv_im;
    longint b_re;
    longint b_im;
    longint noise;
    longint s_re;
    longint s_im;
    int i;
    int j;

    noise = longint'(entries[0][47:32]);
    if (noise == 0)
      noise = 1;
    noise = noise * scale;
    sigma = lf_from_int(noise);

    // Gram matrix of the channel
    for (int e = 0; e < 10; e++) begin
      i = PAIR_ROW[e];
      j = PAIR_COLUMN[e];
      s_re = longint'($signed(entries[e][31:0]));
      s_im = longint'($signed(entries[e][63:32]));
      if (i == j) begin
        c_re[i][i] = s_re;
        c_im[i][i] = 0;
      end else begin
        c_re[i][j] = s_re;
        c_im[i][j] = -s_im;
        c_re[j][i] = s_re;
        c_im[j][i] = s_im;
      end
    end

    for (int port = 0; port < 4; port++)
      for (int layer = 0; layer < 4; layer++)
        precoder_entry(v, port, layer, v_re[port][layer], v_im[port][layer]);

    k = '0;
    for (int l = 0; l < 4; l++) begin
      for (int m = l; m < 4; m++) begin
        if (m >= layers) begin
          if (m == l)
            k[l][l] = lf_complex(lf_from_int(1), LF_ZERO);
          continue;
        end

        // B_lm = sum over i, j of conj(V_il) C_ij V_jm, exact
        b_re = 0;
        b_im = 0;
        for (int row = 0; row < 4; row++) begin
          for (int column = 0; column < 4; column++) begin
            cv_re = c_re[row][column] * v_re[column][m] - c_im[row][column] * v_im[column][m];
            cv_im = c_re[row][column] * v_im[column][m] + c_im[row][column] * v_re[column][m];
            b_re += v_re[row][l] * cv_re + v_im[row][l] * cv_im;
            b_im += v_re[row][l] * cv_im - v_im[row][l] * cv_re;
          end
        end

        if (m == l)
          k[l][l] = lf_complex(lf_from_int(b_re + noise), LF_ZERO);
        else
          k[m][l] = lf_complex(lf_from_int(b_re), lf_from_int(-b_im));
      end
    end
  endfunction

  localparam longint LAYER_CAPACITY_MAX = (64'sd1 <<< 22) - 1;

  // LDL, inverse factor and post-MMSE SINR; one capacity per layer in units of 2^-16 bit/s/Hz
  function automatic logic [3:0][21:0] lane_layer_capacities(lf_matrix_t k, lf_t sigma, int layers);
    /*verilator no_inline_task*/
    lf_complex_t lower [4][4];
    lf_complex_t weighted [4][4];
    lf_complex_t inverse [4][4];
    lf_t pivot [4];
    lf_t reciprocal [4];
    lf_t t;
    lf_complex_t w;
    lf_complex_t u;
    lf_t q;
    longint capacity;
    logic [3:0][21:0] capacities;

    for (int j = 0; j < 4; j++) begin
      t = k[j][j].re;
      for (int kk = 0; kk < j; kk++)
        t = lf_sub(t, lf_remulc(lower[j][kk], weighted[j][kk]));
      pivot[j] = lf_ge(t, sigma) ? t : sigma;
      reciprocal[j] = lf_recip(pivot[j]);
      for (int i = j + 1; i < 4; i++) begin
        w = k[i][j];
        for (int kk = 0; kk < j; kk++)
          w = lf_csub(w, lf_cmulc(lower[i][kk], weighted[j][kk]));
        weighted[i][j] = w;
        lower[i][j] = lf_rmul(w, reciprocal[j]);
      end
    end

    for (int l = 0; l < 3; l++) begin
      for (int i = l + 1; i < 4; i++) begin
        u = lower[i][l];
        for (int kk = l + 1; kk < i; kk++)
          u = lf_cadd(u, lf_cmul(lower[i][kk], inverse[kk][l]));
        inverse[i][l] = lf_cneg(u);
      end
    end

    capacities = '0;
    for (int l = 0; l < layers; l++) begin
      q = reciprocal[l];
      for (int kk = l + 1; kk < 4; kk++)
        q = lf_add(q, lf_mul(lf_abs2(inverse[kk][l]), reciprocal[kk]));
      capacity = -longint'(lf_log2(lf_mul(sigma, q)));
      if (capacity < 0)
        capacity = 0;
      if (capacity > LAYER_CAPACITY_MAX)
        capacity = LAYER_CAPACITY_MAX;
      capacities[l] = 22'(capacity);
    end
    return capacities;
  endfunction

  // The value one group adds to the job's 27-bit accumulator
  function automatic int lane_group_capacity(group_entries_t entries, logic [47:0] v, int scale, int layers);
    /*verilator no_inline_task*/
    lf_matrix_t k;
    lf_t sigma;
    logic [3:0][21:0] capacities;
    int sum;
    lane_regularize(entries, v, scale, layers, k, sigma);
    capacities = lane_layer_capacities(k, sigma, layers);
    sum = 0;
    for (int l = 0; l < layers; l++)
      sum += int'(capacities[l]);
    return sum;
  endfunction

  function automatic logic [19:0] job_capacity(resource_entries_t entries, logic [47:0] v, int scale, int layers);
    /*verilator no_inline_task*/
    logic [26:0] accumulator;
    accumulator = '0;
    for (int g = 0; g < 8; g++)
      accumulator += 27'(lane_group_capacity(entries[g], v, scale, layers));
    return 20'(accumulator >> 7);
  endfunction

  `include "srs_model.sv"

endpackage
