// Self-test of the reference model against hand-worked values and real arithmetic
module model_selftest;
  import srs_model_pkg::*;

  int checks = 0;
  int failures = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic string lf_text(lf_t a);
    return $sformatf("(s=%0d e=%0d m=%04h)", a.s, lf_exponent(a), a.m);
  endfunction

  function automatic void check_lf(lf_t got, lf_t expected, string what);
    check(got == expected, $sformatf("%s: got %s, expected %s", what, lf_text(got), lf_text(expected)));
  endfunction

  function automatic void check_int(int got, int expected, string what);
    check(got == expected, $sformatf("%s: got %0d, expected %0d", what, got, expected));
  endfunction

  function automatic real absolute(real x);
    return (x < 0.0) ? -x : x;
  endfunction

  function automatic real log2_real(real x);
    return $ln(x) / $ln(2.0);
  endfunction

  function automatic real random_uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  function automatic real random_gauss();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 12; i++)
      sum += random_uniform();
    return sum - 6.0;
  endfunction

  function automatic logic [31:0] sample(int i, int q);
    return {saturate_16(longint'(q)), saturate_16(longint'(i))};
  endfunction

  // Entries of a Gram matrix given on its upper triangle, S_e = conj(C_ij) for i < j
  function automatic group_entries_t entries_from_gram(longint c_re [4][4], longint c_im [4][4], int noise);
    group_entries_t entries;
    for (int e = 0; e < 10; e++) begin
      entries[e][31:0] = 32'(c_re[PAIR_ROW[e]][PAIR_COLUMN[e]]);
      entries[e][63:32] = 32'(-c_im[PAIR_ROW[e]][PAIR_COLUMN[e]]);
    end
    entries[0][63:32] = 32'(noise);
    return entries;
  endfunction

  function automatic group_entries_t diagonal_entries(longint d0, longint d1, longint d2, longint d3, int noise);
    longint c_re [4][4];
    longint c_im [4][4];
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++) begin
        c_re[i][j] = 0;
        c_im[i][j] = 0;
      end
    c_re[0][0] = d0;
    c_re[1][1] = d1;
    c_re[2][2] = d2;
    c_re[3][3] = d3;
    return entries_from_gram(c_re, c_im, noise);
  endfunction

  // LF operations

  function automatic void test_lf();
    lf_t one;
    one = lf_make(0, 0, 16'h8000);

    check_lf(lf_from_int(1), one, "from_int(1)");
    check_lf(lf_from_int(-3), lf_make(1, 1, 16'hC000), "from_int(-3)");
    check_lf(lf_from_int(0), LF_ZERO, "from_int(0)");
    check_lf(lf_from_int(64'sd1 <<< 37), lf_make(0, 37, 16'h8000), "from_int(2^37)");
    check_lf(lf_from_int(131071), lf_make(0, 16, 16'hFFFF), "from_int(131071) truncates");
    check_lf(lf_neg(LF_ZERO), LF_ZERO, "neg(0)");
    check_lf(lf_neg(one), lf_make(1, 0, 16'h8000), "neg(1)");

    check_lf(lf_add(lf_from_int(1000), lf_from_int(-999)), one, "1000 + -999 cancels to 1");
    check_lf(lf_add(lf_from_int(-999), lf_from_int(1000)), one, "-999 + 1000 cancels to 1");
    check_lf(lf_add(lf_from_int(1000), lf_from_int(-1000)), LF_ZERO, "1000 + -1000");
    check_lf(lf_sub(one, lf_make(0, -16, 16'h8000)), lf_make(0, -1, 16'hFFFF), "1 - 2^-16 is exact");
    check_lf(lf_add(lf_make(0, 0, 16'hFFFF), lf_make(0, 0, 16'hFFFF)), lf_make(0, 1, 16'hFFFF), "add with carry");
    check_lf(lf_add(one, lf_make(0, -20, 16'h8000)), one, "small operand truncated");
    check_lf(lf_add(lf_make(0, -20, 16'h8000), one), one, "small operand first");
    check_lf(lf_add(one, lf_make(1, -40, 16'h8000)), one, "shift of 40 drops the operand");
    check_lf(lf_add(LF_ZERO, lf_from_int(-5)), lf_from_int(-5), "0 + -5");
    check_lf(lf_add(lf_from_int(3), lf_from_int(5)), lf_from_int(8), "3 + 5");

    check_lf(lf_mul(lf_from_int(3), lf_from_int(-3)), lf_make(1, 3, 16'h9000), "3 * -3");
    check_lf(lf_mul(lf_from_int(3), LF_ZERO), LF_ZERO, "3 * 0");
    check_lf(lf_mul(lf_make(0, 0, 16'hFFFF), lf_make(0, 0, 16'hFFFF)), lf_make(0, 1, 16'hFFFE), "max mantissa squared");

    check_lf(lf_recip(lf_make(0, 3, 16'h8000)), lf_make(0, -3, 16'h8000), "recip(8)");
    check_lf(lf_recip(lf_make(0, 0, 16'hFFFF)), lf_make(0, -1, 16'h8000), "recip of mantissa 0xFFFF");
    check_lf(lf_recip(lf_from_int(3)), lf_make(0, -2, 16'hAAAA), "recip(3)");
    check_lf(lf_recip(LF_ZERO), lf_make(0, 200, 16'hFFFF), "recip(0) saturates");

    check(lf_ge(one, one), "ge(1, 1)");
    check(!lf_ge(lf_from_int(-1), LF_ZERO), "ge(-1, 0) is false");
    check(lf_ge(LF_ZERO, lf_from_int(-1)), "ge(0, -1)");
    check(!lf_ge(lf_from_int(-2), lf_from_int(-1)), "ge(-2, -1) is false");
    check(lf_ge(lf_from_int(-1), lf_from_int(-2)), "ge(-1, -2)");
    check(lf_ge(lf_from_int(3), lf_from_int(2)), "ge(3, 2)");
    check(!lf_ge(lf_make(0, -3, 16'hFFFF), one), "ge(0.99, 1) is false");

    check_int(lf_log2(one), 0, "log2(1)");
    check_int(lf_log2(lf_from_int(8)), 3 * 65536, "log2(8)");
    check_int(lf_log2(lf_make(0, -5, 16'h8000)), -5 * 65536, "log2(2^-5)");
    check_int(lf_log2(lf_make(0, 200, 16'h8000)), 200 * 65536, "log2(2^200)");
    check_int(lf_log2(lf_from_int(3)), 65536 + 38336, "log2(3)");
    check_int(lf_log2(lf_make(0, 0, 16'hFFFF)), 65534, "log2 of mantissa 0xFFFF");

    // Table G against its definition
    for (int j = 0; j <= 64; j++)
      check_int(LOG2_TABLE[j], int'(65536.0 * log2_real(1.0 + real'(j) / 64.0)), $sformatf("G[%0d]", j));
  endfunction

  // Angles, loop, sine and derotation

  function automatic int angle_distance(logic [15:0] a, logic [15:0] b);
    logic signed [15:0] difference;
    difference = a - b;
    return (difference < 0) ? -int'(difference) : int'(difference);
  endfunction

  function automatic void test_angles();
    logic [15:0] angle;
    logic signed [15:0] sine;
    logic signed [15:0] cosine;
    logic [15:0] phase;
    logic [15:0] slope;
    real turn;
    int worst;
    logic signed [17:0] x;
    logic signed [17:0] y;

    for (int i = 0; i < 12; i++)
      check_int(CORDIC_ANGLE[i], int'(65536.0 * $atan(2.0 ** (-i)) / (2.0 * 3.14159265358979)),
                $sformatf("A[%0d]", i));

    // Axes and diagonals, within the last step of the CORDIC
    check(angle_distance(cordic_angle(18'sd131071, 18'sd0), 16'h0000) <= 8, "angle of +x");
    check(angle_distance(cordic_angle(18'sd0, 18'sd131071), 16'h4000) <= 8, "angle of +y");
    check(angle_distance(cordic_angle(-18'sd131072, 18'sd0), 16'h8000) <= 8, "angle of -x");
    check(angle_distance(cordic_angle(18'sd0, -18'sd131072), 16'hC000) <= 8, "angle of -y");
    check(angle_distance(cordic_angle(18'sd100000, 18'sd100000), 16'h2000) <= 8, "angle of 45 degrees");
    check(angle_distance(cordic_angle(-18'sd100000, 18'sd100000), 16'h6000) <= 8, "angle of 135 degrees");
    check(angle_distance(cordic_angle(-18'sd100000, -18'sd100000), 16'hA000) <= 8, "angle of 225 degrees");
    check(angle_distance(cordic_angle(18'sd100000, -18'sd100000), 16'hE000) <= 8, "angle of 315 degrees");

    // Tiny vectors keep their coarse angle, since normalization only shifts down. Worked by hand.
    check_int(int'(cordic_angle(-18'sd1, 18'sd0)), 30975, "angle of (-1, 0)");

    // Block normalization to 18 bits
    normalize_correlation(64'sd1 <<< 30, -64'sd3, x, y);
    check(x == 18'sd65536 && y == -18'sd1, "normalize (2^30, -3)");
    normalize_correlation(-(64'sd1 <<< 39), 64'sd5, x, y);
    check(x == -18'sd65536 && y == 18'sd0, "normalize (-2^39, 5)");
    normalize_correlation(64'sd100, -64'sd131071, x, y);
    check(x == 18'sd100 && y == -18'sd131071, "normalize keeps 17-bit values");
    normalize_correlation(64'sd7, -64'sd131072, x, y);
    check(x == 18'sd3 && y == -18'sd65536, "normalize (7, -2^17)");

    // A sweep of the circle at full scale
    worst = 0;
    for (int k = 0; k < 4096; k++) begin
      turn = real'(k) / 4096.0;
      x = 18'(longint'(131000.0 * $cos(2.0 * 3.14159265358979 * turn)));
      y = 18'(longint'(131000.0 * $sin(2.0 * 3.14159265358979 * turn)));
      angle = cordic_angle(x, y);
      if (angle_distance(angle, 16'(k * 16)) > worst)
        worst = angle_distance(angle, 16'(k * 16));
    end
    $display("CORDIC worst error over the circle: %0d of 65536", worst);
    check(worst <= 8, "CORDIC sweep");

    // Sine table: every entry clear of a rounding tie, and the four quadrants
    for (int i = 0; i <= 256; i++) begin
      turn = 16384.0 * $sin(2.0 * 3.14159265358979323846 * real'(i) / 1024.0);
      check(absolute(turn - $floor(turn) - 0.5) > 1.0e-6, $sformatf("sine table entry %0d near a tie", i));
    end
    sincos(16'h0000, sine, cosine);
    check(sine == 0 && cosine == 16384, "sincos(0)");
    sincos(16'h2000, sine, cosine);
    check(sine == 11585 && cosine == 11585, "sincos(45 degrees)");
    sincos(16'h4000, sine, cosine);
    check(sine == 16384 && cosine == 0, "sincos(90 degrees)");
    sincos(16'h8000, sine, cosine);
    check(sine == 0 && cosine == -16384, "sincos(180 degrees)");
    sincos(16'hC000, sine, cosine);
    check(sine == -16384 && cosine == 0, "sincos(270 degrees)");
    sincos(16'h1555, sine, cosine);
    check(sine == 8163 && cosine == 14206, $sformatf("sincos(phase 0x1555): %0d %0d", sine, cosine));

    // Derotation: 1000 at 90 degrees becomes -1000j, and phase 0 changes nothing
    sincos(16'h4000, sine, cosine);
    check(derotate(sample(1000, 0), sine, cosine) == sample(0, -1000), "derotate 1000 by 90 degrees");
    sincos(16'h0000, sine, cosine);
    check(derotate(sample(-32768, 32767), sine, cosine) == sample(-32768, 32767), "derotate by 0");
    check(derotate_beat({sample(5, -7), sample(-32768, 1), sample(32767, 32767), sample(-1, -1)}, 16'h0000) ==
          {sample(5, -7), sample(-32768, 1), sample(32767, 32767), sample(-1, -1)}, "derotate a beat by 0");
    sincos(16'h2000, sine, cosine);
    check(derotate(sample(32767, -32768), sine, cosine) == sample(-1, -32768), "derotation saturates");

    // Loop filter worked by hand, KP = 2 and KI = 5
    loop_update(16'd1000, 16'd0, 16'd0, 4'd2, 4'd5, phase, slope);
    check(phase == 16'd281 && slope == 16'd31, "loop update for +1000");
    loop_update(16'(-1000), 16'd0, 16'd0, 4'd2, 4'd5, phase, slope);
    check(phase == 16'(-282) && slope == 16'(-32), "loop update for -1000");
    loop_update(16'd100, 16'd65000, 16'd7, 4'd0, 4'd15, phase, slope);
    check(phase == 16'd107 && slope == 16'd7, "loop update wraps");
  endfunction

  // Covariance of a hand-made group

  function automatic void test_covariance();
    group_beats_t beats;
    group_entries_t entries;
    for (int r = 0; r < 32; r++)
      beats[r] = {sample(0, 0), sample(0, 0), sample(0, 8), sample(8, 0)};
    entries = group_covariance(beats, 16'd1234);
    check(entries[0] == {32'd1234, 32'd32}, "R00 with noise");
    check(entries[1] == {-32'sd32, 32'd0}, "R01 = h0 conj(h1)");
    check(entries[4] == {32'd0, 32'd32}, "R11");
    for (int e = 2; e < 10; e++)
      if (e != 4)
        check(entries[e] == 64'd0, $sformatf("entry %0d is zero", e));

    // Rounding: (acc + 32) >>> 6 on a negative real part
    for (int r = 0; r < 32; r++)
      beats[r] = (r == 0) ? {sample(0, 0), sample(0, 0), sample(-5, 0), sample(7, 0)} : '0;
    entries = group_covariance(beats, 16'd0);
    check(entries[1][31:0] == 32'(-1), "(-35 + 32) >>> 6 is -1");
    check(entries[0][31:0] == 32'd1, "(49 + 32) >>> 6 is 1");
  endfunction

  // Real-arithmetic capacity of one layer set, for comparison

  function automatic void real_capacities(group_entries_t entries, logic [47:0] v, int scale, int layers,
                                          output real capacity [4], output real snr);
    real c_re [4][4];
    real c_im [4][4];
    real b_re [4][4];
    real b_im [4][4];
    real a_re [4][8];
    real a_im [4][8];
    longint vr;
    longint vi;
    real v_re [4][4];
    real v_im [4][4];
    real noise;
    real cv_re;
    real cv_im;
    real pivot_re;
    real pivot_im;
    real magnitude;
    real factor_re;
    real factor_im;
    real t_re;
    real t_im;
    int best;

    noise = real'(entries[0][47:32]);
    if (noise < 1.0)
      noise = 1.0;
    noise = noise * scale;
    for (int e = 0; e < 10; e++) begin
      c_re[PAIR_ROW[e]][PAIR_COLUMN[e]] = real'($signed(entries[e][31:0]));
      c_im[PAIR_ROW[e]][PAIR_COLUMN[e]] = -real'($signed(entries[e][63:32]));
      c_re[PAIR_COLUMN[e]][PAIR_ROW[e]] = real'($signed(entries[e][31:0]));
      c_im[PAIR_COLUMN[e]][PAIR_ROW[e]] = real'($signed(entries[e][63:32]));
    end
    for (int i = 0; i < 4; i++)
      c_im[i][i] = 0.0;
    for (int i = 0; i < 4; i++)
      for (int l = 0; l < 4; l++) begin
        precoder_entry(v, i, l, vr, vi);
        v_re[i][l] = real'(vr);
        v_im[i][l] = real'(vi);
      end

    snr = 0.0;
    for (int l = 0; l < layers; l++)
      for (int m = 0; m < layers; m++) begin
        b_re[l][m] = 0.0;
        b_im[l][m] = 0.0;
        for (int i = 0; i < 4; i++)
          for (int j = 0; j < 4; j++) begin
            cv_re = c_re[i][j] * v_re[j][m] - c_im[i][j] * v_im[j][m];
            cv_im = c_re[i][j] * v_im[j][m] + c_im[i][j] * v_re[j][m];
            b_re[l][m] += v_re[i][l] * cv_re + v_im[i][l] * cv_im;
            b_im[l][m] += v_re[i][l] * cv_im - v_im[i][l] * cv_re;
          end
        if (l == m && b_re[l][l] / noise > snr)
          snr = b_re[l][l] / noise;
      end

    // Gauss-Jordan on [K | I], K = B + n I
    for (int i = 0; i < layers; i++)
      for (int j = 0; j < 2 * layers; j++) begin
        a_re[i][j] = (j < layers) ? b_re[i][j] + ((i == j) ? noise : 0.0) : ((j - layers == i) ? 1.0 : 0.0);
        a_im[i][j] = (j < layers) ? b_im[i][j] : 0.0;
      end
    for (int col = 0; col < layers; col++) begin
      best = col;
      for (int i = col + 1; i < layers; i++)
        if (a_re[i][col] ** 2 + a_im[i][col] ** 2 > a_re[best][col] ** 2 + a_im[best][col] ** 2)
          best = i;
      for (int j = 0; j < 2 * layers; j++) begin
        t_re = a_re[col][j];
        t_im = a_im[col][j];
        a_re[col][j] = a_re[best][j];
        a_im[col][j] = a_im[best][j];
        a_re[best][j] = t_re;
        a_im[best][j] = t_im;
      end
      magnitude = a_re[col][col] ** 2 + a_im[col][col] ** 2;
      pivot_re = a_re[col][col] / magnitude;
      pivot_im = -a_im[col][col] / magnitude;
      for (int j = 0; j < 2 * layers; j++) begin
        t_re = a_re[col][j] * pivot_re - a_im[col][j] * pivot_im;
        t_im = a_re[col][j] * pivot_im + a_im[col][j] * pivot_re;
        a_re[col][j] = t_re;
        a_im[col][j] = t_im;
      end
      for (int i = 0; i < layers; i++) begin
        if (i == col)
          continue;
        factor_re = a_re[i][col];
        factor_im = a_im[i][col];
        for (int j = 0; j < 2 * layers; j++) begin
          a_re[i][j] -= factor_re * a_re[col][j] - factor_im * a_im[col][j];
          a_im[i][j] -= factor_re * a_im[col][j] + factor_im * a_re[col][j];
        end
      end
    end

    for (int l = 0; l < 4; l++)
      capacity[l] = (l < layers) ? -log2_real(noise * a_re[l][layers + l]) : 0.0;
  endfunction

  function automatic void test_known_capacities();
    group_entries_t entries;
    precoder_t p;
    logic [3:0][21:0] capacities;
    lf_matrix_t k;
    lf_t sigma;
    real expected;
    real worst;
    longint gain;
    int noise;

    // Rank 1 against log2(1 + B/n)
    worst = 0.0;
    p = codebook(1'b1, 1, 0);
    for (int trial = 0; trial < 200; trial++) begin
      gain = longint'($urandom_range(0, 2000000000));
      noise = int'($urandom_range(1, 65535));
      entries = diagonal_entries(gain, longint'($urandom_range(0, 1000)), longint'($urandom_range(0, 1000)), 7, noise);
      entries[1] = {32'($urandom), 32'($urandom)};
      expected = log2_real(1.0 + real'(gain) / (4.0 * noise));
      if (absolute(lane_group_capacity(entries, p.v, 4, 1) / 65536.0 - expected) > worst)
        worst = absolute(lane_group_capacity(entries, p.v, 4, 1) / 65536.0 - expected);
    end
    $display("rank 1 against log2(1 + B/n): largest difference %.5f bit", worst);
    check(worst < 0.01, "rank 1 capacity");

    // A noise of zero is taken as one LSB, and B = 0 gives capacity 0
    entries = diagonal_entries(12, 0, 0, 0, 0);
    check_int(lane_group_capacity(entries, p.v, 4, 1), 2 * 65536, "noise 0 taken as 1: log2(16/4)");
    // A zero channel gives sigma * recip(sigma) just below 1, so a capacity of 2^-15 bit
    entries = diagonal_entries(0, 0, 0, 0, 500);
    check_int(lane_group_capacity(entries, p.v, 4, 1), 2, "zero channel");

    // Rank 2 on an identity channel, four ports (c = 4) and two ports (c = 2)
    worst = 0.0;
    for (int trial = 0; trial < 100; trial++) begin
      gain = longint'($urandom_range(1, 1000000000));
      noise = int'($urandom_range(1, 65535));
      entries = diagonal_entries(gain, gain, gain, gain, noise);

      p = codebook(1'b1, 2, 0);
      lane_regularize(entries, p.v, 4, 2, k, sigma);
      capacities = lane_layer_capacities(k, sigma, 2);
      expected = log2_real(1.0 + real'(gain) / (4.0 * noise));
      for (int l = 0; l < 2; l++)
        if (absolute(capacities[l] / 65536.0 - expected) > worst)
          worst = absolute(capacities[l] / 65536.0 - expected);
      check(capacities[0] == capacities[1], "identity channel, equal layers");

      p = codebook(1'b0, 2, 0);
      capacities = '0;
      lane_regularize(entries, p.v, 2, 2, k, sigma);
      capacities = lane_layer_capacities(k, sigma, 2);
      expected = log2_real(1.0 + real'(gain) / (2.0 * noise));
      for (int l = 0; l < 2; l++)
        if (absolute(capacities[l] / 65536.0 - expected) > worst)
          worst = absolute(capacities[l] / 65536.0 - expected);
    end
    $display("rank 2 identity channel against log2(1 + B/n): largest difference %.5f bit", worst);
    check(worst < 0.01, "rank 2 identity capacity");

    // Padding layers leave a rank-1 layer as an L x L evaluation would
    entries = diagonal_entries(40000, 90000, 5000, 7, 100);
    p = codebook(1'b1, 1, 1);
    check_int(lane_group_capacity(entries, p.v, 4, 1),
              -lf_log2(lf_mul(lf_from_int(400), lf_recip(lf_from_int(90400)))), "rank 1 on port 1");
  endfunction

  // Random channels: LF post-MMSE capacity against real arithmetic

  function automatic void test_random_channels(int trials);
    group_beats_t beats;
    group_entries_t entries;
    precoder_t p;
    lf_matrix_t k;
    lf_t sigma;
    logic [3:0][21:0] capacities;
    real expected [4];
    real mix_re [4][4];
    real mix_im [4][4];
    real g_re [4];
    real g_im [4];
    real h_re;
    real h_im;
    real amplitude;
    real snr_db;
    real snr;
    real difference;
    real worst;
    real worst_snr;
    int worst_rank;
    int worst_tpmi;
    real worst_high;
    int noise;
    int rank;
    int tpmi;
    bit four_port;
    real correlation;
    bit duplicate;
    int layers_checked;

    worst = 0.0;
    worst_snr = 0.0;
    worst_rank = 0;
    worst_tpmi = 0;
    worst_high = 0.0;
    layers_checked = 0;
    for (int trial = 0; trial < trials; trial++) begin
      four_port = ($urandom_range(0, 3) != 0);
      rank = four_port ? int'($urandom_range(1, 4)) : int'($urandom_range(1, 2));
      tpmi = int'($urandom_range(0, codebook_size(four_port, rank) - 1));
      p = codebook(four_port, rank, tpmi);

      // H = G (I + rho X), rho up to 3 for strongly correlated ports, and now and then port 1 a copy of port 0
      snr_db = -10.0 + 40.0 * random_uniform();
      noise = int'(2.0 ** (4.0 + 8.0 * random_uniform()));
      amplitude = $sqrt((10.0 ** (snr_db / 10.0)) * noise);
      correlation = 3.0 * random_uniform();
      duplicate = ($urandom_range(0, 7) == 0);
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) begin
          mix_re[i][j] = ((i == j) ? 1.0 : 0.0) + correlation * random_gauss() / 2.0;
          mix_im[i][j] = correlation * random_gauss() / 2.0;
        end
      for (int r = 0; r < 32; r++) begin
        for (int i = 0; i < 4; i++) begin
          g_re[i] = random_gauss();
          g_im[i] = random_gauss();
        end
        beats[r] = '0;
        for (int j = 0; j < (four_port ? 4 : 2); j++) begin
          h_re = 0.0;
          h_im = 0.0;
          for (int i = 0; i < 4; i++) begin
            h_re += g_re[i] * mix_re[i][j] - g_im[i] * mix_im[i][j];
            h_im += g_re[i] * mix_im[i][j] + g_im[i] * mix_re[i][j];
          end
          h_re = h_re * amplitude / (1.0 + correlation);
          h_im = h_im * amplitude / (1.0 + correlation);
          beats[r][32 * j +: 32] = sample(int'(h_re), int'(h_im));
        end
        if (duplicate)
          beats[r][63:32] = beats[r][31:0];
      end
      entries = group_covariance(beats, 16'(noise));

      lane_regularize(entries, p.v, int'(p.scale), rank, k, sigma);
      capacities = lane_layer_capacities(k, sigma, rank);
      real_capacities(entries, p.v, int'(p.scale), rank, expected, snr);
      for (int l = 0; l < rank; l++) begin
        layers_checked++;
        difference = absolute(capacities[l] / 65536.0 - expected[l]);
        if (difference > worst) begin
          worst = difference;
          worst_snr = 10.0 * $log10(snr);
          worst_rank = rank;
          worst_tpmi = tpmi;
          worst_high = expected[l];
        end
      end
    end
    $display("random channels: %0d layers, largest LF-against-real difference %.5f bit", layers_checked, worst);
    $display("  at rank %0d TPMI %0d, highest layer SNR %.1f dB, real capacity %.3f bit",
             worst_rank, worst_tpmi, worst_snr, worst_high);
    check(worst < 0.05, "LF capacity within 0.05 bit of real arithmetic");
  endfunction

  // Whole-model runs

  function automatic logic [127:0] diagonal_beat(int port, int value);
    logic [127:0] data;
    data = '0;
    if (port < 4)
      data[32 * port +: 32] = sample(value, 0);
    return data;
  endfunction

  function automatic void send_ue(srs_model model, logic [7:0] tag, int resources, int length, int seed_offset);
    int i;
    int q;
    for (int b = 0; b < length; b++) begin
      i = b % 97 - 48 + seed_offset;
      q = b % 89 - 44;
      model.beat({4{sample(i, q)}}, 16'(100 + b), tag, b == 0, b == length - 1);
    end
  endfunction

  function automatic req_t search_request(logic [7:0] tag, int resources);
    req_t req;
    req = '0;
    req.op = OP_SEARCH;
    req.tag = tag;
    req.num_res = 2'(resources - 1);
    req.four_port = 4'hF;
    req.max_rank = 2'd3;
    req.coherence = 2'd2;
    req.subset = 2'd2;
    return req;
  endfunction

  function automatic req_t override_request(logic [7:0] tag, int rank);
    req_t req;
    req = '0;
    req.op = OP_RANK_OVERRIDE;
    req.tag = tag;
    req.rank = 2'(rank - 1);
    return req;
  endfunction

  function automatic void expect_response(srs_model model, logic [7:0] tag, logic [1:0] status, string what);
    rsp_t rsp;
    if (!model.next_response(rsp)) begin
      check(0, $sformatf("%s: no response", what));
      return;
    end
    check(rsp.tag == tag && rsp.status == status,
          $sformatf("%s: tag %0d status %0d, expected tag %0d status %0d", what, rsp.tag, rsp.status, tag, status));
    if (status != STATUS_OK)
      check(rsp.sri == 0 && rsp.tpmi == 0 && rsp.rank == 0 && rsp.capacity == 0, $sformatf("%s: fields zero", what));
  endfunction

  function automatic void expect_no_response(srs_model model, string what);
    rsp_t rsp;
    check(!model.next_response(rsp), $sformatf("%s: unexpected response", what));
  endfunction

  function automatic void test_pairing();
    srs_model model;
    req_t req;
    rsp_t rsp;
    model = new(6);

    check(model.read_reg(REG_CAPABILITY) == 32'd6, "CAPABILITY");
    check(model.read_reg(REG_CONFIG) == 32'h152, "CONFIG default");
    check(model.read_reg(REG_STATUS) == 32'd0, "STATUS after reset");

    // Override before any search
    model.request(override_request(8'd5, 1));
    expect_response(model, 8'd5, STATUS_ERROR, "override before any search");

    // Reserved codes are answered at once, with no UE
    req = search_request(8'd5, 1);
    req.coherence = 2'd3;
    model.request(req);
    expect_response(model, 8'd5, STATUS_ERROR, "reserved coherence");
    req = search_request(8'd5, 1);
    req.subset = 2'd3;
    model.request(req);
    expect_response(model, 8'd5, STATUS_ERROR, "reserved subset");

    // A search waits for its UE
    model.request(search_request(8'd5, 1));
    expect_no_response(model, "search before its UE");
    send_ue(model, 8'd5, 1, 256, 0);
    expect_response(model, 8'd5, STATUS_OK, "d = 0, counts equal");
    check(model.read_reg(REG_STATUS) == 32'h8, "CAP_VALID after a search");

    // d in 1 to 127: the older UE is dropped and the request pairs with the next
    send_ue(model, 8'd6, 1, 256, 1);
    send_ue(model, 8'd7, 1, 256, 2);
    check(model.read_reg(REG_STATUS) == 32'hA, "COV_COMPLETE with UEs waiting");
    model.request(search_request(8'd7, 1));
    expect_response(model, 8'd7, STATUS_OK, "d = 1 drops the older UE");
    check(model.waiting_ues() == 0, "both UEs taken");

    // d = 0 with another resource count
    send_ue(model, 8'd8, 1, 256, 3);
    model.request(search_request(8'd8, 2));
    expect_response(model, 8'd8, STATUS_ERROR, "d = 0, counts differ");
    check(model.waiting_ues() == 0, "mismatched UE dropped");

    // d in 128 to 255: the request is older, the UE stays
    send_ue(model, 8'd10, 1, 256, 4);
    model.request(search_request(8'd9, 1));
    expect_response(model, 8'd9, STATUS_ERROR, "d = 255");
    check(model.waiting_ues() == 1, "UE kept for a later request");
    model.request(search_request(8'd10, 1));
    expect_response(model, 8'd10, STATUS_OK, "kept UE searched");

    // The edges: d = 128 keeps the UE, d = 127 drops it
    send_ue(model, 8'd200, 1, 256, 11);
    model.request(search_request(8'd72, 1));
    expect_response(model, 8'd72, STATUS_ERROR, "d = 128");
    check(model.waiting_ues() == 1, "UE kept at d = 128");
    model.request(search_request(8'd71, 1));
    expect_no_response(model, "d = 127 drops the UE and waits");
    check(model.waiting_ues() == 0, "UE dropped at d = 127");
    send_ue(model, 8'd71, 1, 256, 12);
    expect_response(model, 8'd71, STATUS_OK, "search 71");

    // Tags wrap modulo 256
    send_ue(model, 8'd255, 1, 256, 5);
    model.request(search_request(8'd0, 2));
    expect_no_response(model, "request 0 drops UE 255 and waits");
    check(model.waiting_ues() == 0, "UE 255 dropped");
    send_ue(model, 8'd0, 2, 512, 6);
    expect_response(model, 8'd0, STATUS_OK, "tag 0 after 255");

    // Overrides of the last completed search
    model.request(override_request(8'd10, 1));
    expect_response(model, 8'd10, STATUS_ERROR, "override with an older tag");
    model.request(override_request(8'd0, 3));
    void'(model.next_response(rsp));
    check(rsp.status == STATUS_OK && rsp.rank == 2'd2, "override at rank 3");

    req = search_request(8'd1, 1);
    req.max_rank = 2'd0;
    send_ue(model, 8'd1, 1, 256, 7);
    model.request(req);
    model.request(override_request(8'd1, 2));
    expect_response(model, 8'd1, STATUS_OK, "rank-1 search");
    expect_response(model, 8'd1, STATUS_NO_CANDIDATE, "override at a rank not searched");

    // An override queued behind a waiting search waits with it
    model.request(search_request(8'd2, 1));
    model.request(override_request(8'd2, 1));
    expect_no_response(model, "override behind a waiting search");
    send_ue(model, 8'd2, 1, 256, 8);
    expect_response(model, 8'd2, STATUS_OK, "search then");
    void'(model.next_response(rsp));
    check(rsp.tag == 8'd2 && rsp.status == STATUS_OK && rsp.rank == 2'd0, "override after its search");

    // A search answered error leaves the last completed search in place
    model.request(search_request(8'd3, 1));
    send_ue(model, 8'd3, 1, 256, 9);
    model.request(override_request(8'd3, 1));
    send_ue(model, 8'd4, 1, 256, 10);
    model.request(search_request(8'd4, 3));
    model.request(override_request(8'd3, 1));
    expect_response(model, 8'd3, STATUS_OK, "search 3");
    expect_response(model, 8'd3, STATUS_OK, "override 3");
    expect_response(model, 8'd4, STATUS_ERROR, "search 4 with a wrong count");
    expect_response(model, 8'd3, STATUS_OK, "override 3 after the failed search");

    // Counters: 13 complete UEs, pairing errors 5, request errors 8, 21 responses
    check(model.read_reg(REG_UE_COUNT) == 32'd13, $sformatf("UE_COUNT %0d", model.read_reg(REG_UE_COUNT)));
    check(model.read_reg(REG_ERROR_COUNT) == {8'd0, 8'd8, 8'd5, 8'd0},
          $sformatf("ERROR_COUNT %h", model.read_reg(REG_ERROR_COUNT)));
    check(model.read_reg(REG_RESPONSE_COUNT) == 32'd21, $sformatf("RESPONSE_COUNT %0d",
          model.read_reg(REG_RESPONSE_COUNT)));

    // Core reset clears the search and the counters, and the ring keeps CONFIG
    model.set_config('{kp: 4'd3, ki: 4'd6, align_en: 1'b0});
    model.core_reset();
    check(model.read_reg(REG_STATUS) == 32'd0, "STATUS after core reset");
    check(model.read_reg(REG_ERROR_COUNT) == 32'd0, "ERROR_COUNT after core reset");
    check(model.read_reg(REG_CONFIG) == 32'h063, "CONFIG kept by a core reset");
    model.request(override_request(8'd4, 1));
    expect_response(model, 8'd4, STATUS_ERROR, "override after core reset");
    model.ring_reset();
    check(model.read_reg(REG_CONFIG) == 32'h152, "CONFIG after ring reset");
  endfunction

  function automatic void test_framing();
    srs_model model;
    resource_entries_t entries;
    model = new(2);

    // Beats after a core reset are discarded until ch_first
    for (int b = 0; b < 300; b++)
      model.beat('1, 16'd0, 8'd9, 0, b == 299);
    check(model.read_reg(REG_ERROR_COUNT) == 0 && model.read_reg(REG_UE_COUNT) == 0, "beats before ch_first");

    send_ue(model, 8'd1, 1, 100, 0);
    check(model.read_reg(REG_ERROR_COUNT) == 1, "short UE");
    send_ue(model, 8'd1, 1, 257, 0);
    check(model.read_reg(REG_ERROR_COUNT) == 2, "UE of 257 beats");
    send_ue(model, 8'd1, 1, 1, 0);
    check(model.read_reg(REG_ERROR_COUNT) == 3, "one-beat UE");

    // A new ch_first cuts the UE short, and the new UE completes
    for (int b = 0; b < 40; b++)
      model.beat('0, 16'd0, 8'd1, b == 0, 0);
    send_ue(model, 8'd2, 2, 512, 0);
    check(model.read_reg(REG_ERROR_COUNT) == 4 && model.read_reg(REG_UE_COUNT) == 1, "ch_first mid-UE");

    // Noise is taken from the beat of receive port 0 of each group
    for (int r = 0; r < 2; r++) begin
      void'(model.head_entries(r, entries));
      for (int g = 0; g < 8; g++)
        check(entries[g][0][63:32] == 32'(100 + 256 * r + 32 * g), $sformatf("noise of resource %0d group %0d", r, g));
    end

    // 1,024 beats without ch_last, then beats discarded up to the next ch_first
    for (int b = 0; b < 1100; b++)
      model.beat('0, 16'd0, 8'd3, b == 0, b == 1099);
    check(model.read_reg(REG_ERROR_COUNT) == 5 && model.read_reg(REG_UE_COUNT) == 1, "UE beyond 1,024 beats");
    send_ue(model, 8'd4, 4, 1024, 0);
    check(model.read_reg(REG_UE_COUNT) == 2, "four-resource UE");

    // Core reset mid-UE: the tail is discarded
    for (int b = 0; b < 300; b++)
      model.beat('0, 16'd0, 8'd5, b == 0, 0);
    model.core_reset();
    for (int b = 300; b < 512; b++)
      model.beat('0, 16'd0, 8'd5, 0, b == 511);
    check(model.read_reg(REG_ERROR_COUNT) == 0 && model.read_reg(REG_UE_COUNT) == 0, "tail after core reset");
    check(model.waiting_ues() == 0, "no UE from the tail");

    // Framing errors saturate at 255
    for (int n = 0; n < 300; n++)
      model.beat('0, 16'd0, 8'd6, 1, 1);
    check(model.read_reg(REG_ERROR_COUNT) == 255, "framing counter saturates");
  endfunction

  function automatic void send_diagonal_ue(srs_model model, logic [7:0] tag, int resources);
    int b;
    b = 0;
    for (int r = 0; r < resources; r++)
      for (int g = 0; g < 8; g++)
        for (int p = 0; p < 32; p++) begin
          model.beat(diagonal_beat(p, 800), 16'd100, tag, b == 0, b == 256 * resources - 1);
          b++;
        end
  endfunction

  function automatic void test_ties();
    srs_model model;
    req_t req;
    rsp_t rsp;
    model = new(6);

    // Four equal rank-1 precoders: TPMI 0 wins
    send_diagonal_ue(model, 8'd1, 1);
    req = search_request(8'd1, 1);
    req.max_rank = 2'd0;
    req.coherence = 2'd0;
    model.request(req);
    void'(model.next_response(rsp));
    check(rsp.status == STATUS_OK && rsp.sri == 0 && rsp.rank == 0 && rsp.tpmi == 0, "tie among rank 1 keeps TPMI 0");
    for (int t = 1; t < 4; t++)
      check(model.capacity_word(t) == model.capacity_word(0), "rank-1 capacities equal");
    check(model.capacity_word(0) == {1'b1, 11'd0, rsp.capacity}, "capacity word 0");
    check(model.capacity_word(4) == 0 && model.capacity_word(28) == 0, "disallowed words invalid");

    // Every rank-4 precoder ties on an identity channel, and two equal resources tie with alignment off
    model.set_config('{kp: 4'd2, ki: 4'd5, align_en: 1'b0});
    send_diagonal_ue(model, 8'd2, 2);
    model.request(search_request(8'd2, 2));
    void'(model.next_response(rsp));
    check(rsp.status == STATUS_OK && rsp.sri == 0 && rsp.rank == 3 && rsp.tpmi == 0,
          $sformatf("tie at rank 4 keeps the earliest job: sri %0d rank %0d tpmi %0d", rsp.sri, rsp.rank + 1, rsp.tpmi));
    for (int t = 0; t < 5; t++)
      check(model.capacity_word(62 + 57 + t) == model.capacity_word(57), "rank-4 capacities equal");
    check(model.capacity_word(124) == 0, "words of an absent resource invalid");

    model.request(override_request(8'd2, 1));
    void'(model.next_response(rsp));
    check(rsp.status == STATUS_OK && rsp.sri == 0 && rsp.tpmi == 12 && rsp.rank == 0,
          $sformatf("override tie keeps the first fully coherent precoder of resource 0: sri %0d tpmi %0d", rsp.sri,
                    rsp.tpmi));
  endfunction

  // Alignment: resource 1 is resource 0 turned by a phase that grows across the groups

  // Resource 0, then resources that are resource 0 turned by start + step * g
  function automatic void send_rotated_ue(srs_model model, logic [7:0] tag, int resources, logic [127:0] data [256],
                                          real start, real angle_step);
    logic [127:0] beat_data;
    real theta;
    int b;
    real i;
    real q;
    b = 0;
    for (int r = 0; r < resources; r++)
      for (int g = 0; g < 8; g++)
        for (int p = 0; p < 32; p++) begin
          theta = (r == 0) ? 0.0 : 2.0 * 3.14159265358979 * (start + angle_step * g) / 65536.0;
          for (int t = 0; t < 4; t++) begin
            i = real'($signed(data[32 * g + p][32 * t +: 16]));
            q = real'($signed(data[32 * g + p][32 * t + 16 +: 16]));
            beat_data[32 * t +: 32] = sample(int'(i * $cos(theta) - q * $sin(theta)),
                                             int'(i * $sin(theta) + q * $cos(theta)));
          end
          model.beat(beat_data, 16'd50, tag, b == 0, b == 256 * resources - 1);
          b++;
        end
  endfunction

  function automatic void test_alignment();
    srs_model model;
    resource_entries_t reference_entries;
    resource_entries_t rotated_entries;
    logic [127:0] data [256];
    real phase_real;
    real slope_real;
    real error;
    real angle_step;
    real start;
    logic [31:0] align;
    rsp_t rsp;
    longint largest;
    longint difference;
    model = new(6);

    start = 0.3 * 65536.0;
    angle_step = 900.0;
    for (int k = 0; k < 256; k++) begin
      data[k] = '0;
      for (int t = 0; t < 4; t++)
        data[k][32 * t +: 32] = sample(int'(6000.0 * random_gauss()), int'(6000.0 * random_gauss()));
    end
    send_rotated_ue(model, 8'd1, 3, data, start, angle_step);

    // The same loop in real arithmetic, with exact angles
    phase_real = 0.0;
    slope_real = 0.0;
    for (int g = 0; g < 8; g++) begin
      error = start + angle_step * g - phase_real;
      slope_real += error / 32.0;
      phase_real += slope_real + error / 4.0;
    end
    align = model.read_reg(REG_ALIGN_R0 + 8'd1);
    $display("alignment: final phase %0d slope %0d, real loop %.1f %.1f", align[15:0], $signed(align[31:16]),
             phase_real, slope_real);
    check(angle_distance(align[15:0], 16'(longint'(phase_real))) <= 40, "final phase follows the real loop");
    check(absolute($signed(align[31:16]) - slope_real) <= 8.0, "final slope follows the real loop");
    check(model.read_reg(REG_ALIGN_R0 + 8'd2) == align, "ALIGN_R2 equals ALIGN_R1 for equal data");
    check(model.read_reg(REG_ALIGN_R0) == 0 && model.read_reg(REG_ALIGN_R0 + 8'd3) == 0, "ALIGN_R0 and R3 read 0");

    // A common phase leaves the covariance unchanged but for rounding
    void'(model.head_entries(0, reference_entries));
    void'(model.head_entries(1, rotated_entries));
    largest = 0;
    for (int g = 0; g < 8; g++)
      for (int e = 0; e < 10; e++) begin
        difference = longint'($signed(rotated_entries[g][e][31:0])) - longint'($signed(reference_entries[g][e][31:0]));
        if (difference < 0)
          difference = -difference;
        if (difference > largest)
          largest = difference;
      end
    $display("alignment: largest change of a covariance real part %0d (diagonal about %0d)", largest,
             $signed(reference_entries[0][0][31:0]));

    // The 1.14 sine table puts |cos + j sin|^2 within about 2^-13 of 1
    check(largest < 64 + longint'($signed(reference_entries[0][0][31:0])) / 2048,
          "derotated covariance close to the reference");

    // With alignment off the next UE's loop stays at zero, and its pass ends once the first UE is searched
    model.set_config('{kp: 4'd2, ki: 4'd5, align_en: 1'b0});
    send_rotated_ue(model, 8'd2, 2, data, start, angle_step);
    check(model.read_reg(REG_ALIGN_R0 + 8'd2) == align, "ALIGN kept while the next pass waits");
    check(model.read_reg(REG_STATUS) == 32'h2, "COV_COMPLETE for the oldest waiting UE");
    model.request(search_request(8'd1, 3));
    void'(model.next_response(rsp));
    check(rsp.status == STATUS_OK, "search of the rotated UE");
    check(model.read_reg(REG_ALIGN_R0 + 8'd1) == 0, "ALIGN_R1 with alignment off");
    check(model.read_reg(REG_ALIGN_R0 + 8'd2) == 0, "ALIGN_R2 of a resource absent from the last pass");
    void'(model.head_entries(1, reference_entries));
    check(reference_entries[0] == rotated_entries[0], "group 0 is never derotated");
    check(reference_entries[7] != rotated_entries[7], "group 7 derotated only with alignment on");
  endfunction

  initial begin
    int trials;
    void'($urandom(1));
    if (!$value$plusargs("trials=%d", trials))
      trials = 20000;

    test_lf();
    test_angles();
    test_covariance();
    test_known_capacities();
    test_random_channels(trials);
    test_pairing();
    test_framing();
    test_ties();
    test_alignment();

    $display("%0d checks, %0d failed", checks, failures);
    if (failures != 0)
      $fatal(1, "MODEL SELFTEST FAIL");
    $display("MODEL SELFTEST PASS");
    $finish;
  end

endmodule
