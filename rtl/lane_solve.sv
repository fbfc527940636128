// Candidate lane solver: LDL of K, inverse factor, post-MMSE SINR and capacity of one group
// The solver is one modulo schedule of period 16 on five LF multipliers, four LF adders, a pipelined
// reciprocal and a log2 unit. Every operation of a group has a fixed cycle tau after the group's grid
// boundary, and a unit does the operation of phase tau mod 16 for whichever group is at that depth, so four
// groups share the units at once. Results stay one cycle in the unit registers and are kept in hold
// registers where they are read later. K and sigma arrive from the projection at fixed tau, and the sum of
// the group's layer capacities is ready at tau 61.
// M_il is kept as u = -M_il, so each step that uses M_kl subtracts where the definition adds. The signs of
// all products and sums then follow exactly, since LF negation commutes with mul and add.

module lane_solve (
  input  logic        clk,
  input  logic [3:0]  phase,
  input  logic [26:0] k_re,
  input  logic [26:0] k_im,
  input  logic [1:0]  layers,
  output logic [23:0] capacity
);

  logic [26:0] mul_a [5];
  logic [26:0] mul_b [5];
  logic [26:0] mul_y [5];
  logic [26:0] mul_q [5];
  logic [26:0] add_a [4];
  logic [26:0] add_b [4];
  logic [26:0] add_y [4];
  logic [26:0] add_q [4];
  logic [26:0] rcp_t;
  logic [26:0] rcp_sigma;
  logic [26:0] rcp_q;
  logic [26:0] log_y;
  logic [21:0] log_capacity;
  logic [26:0] hold [37];

  function automatic logic [26:0] neg(input logic [26:0] x);
    neg = {x[26] ^ x[15], x[25:0]};
  endfunction

  // Units
  for (genvar u = 0; u < 5; u++) begin : g_mul
    lf_mul u_mul (
      .clk (clk),
      .a   (mul_a[u]),
      .b   (mul_b[u]),
      .y   (mul_y[u])
    );
  end

  for (genvar u = 0; u < 4; u++) begin : g_add
    lf_add u_add (
      .clk (clk),
      .a   (add_a[u]),
      .b   (add_b[u]),
      .y   (add_y[u])
    );
  end

  lf_recip u_recip (
    .clk   (clk),
    .t     (rcp_t),
    .sigma (rcp_sigma),
    .r     (rcp_q)
  );

  lf_log2 u_log2 (
    .clk      (clk),
    .y        (log_y),
    .capacity (log_capacity)
  );

  always_ff @(posedge clk) begin
    mul_q <= mul_y;
    add_q <= add_y;
  end

  // Operands by phase
  always_comb begin
    for (int u = 0; u < 5; u++) begin
      mul_a[u] = '0;
      mul_b[u] = '0;
    end
    for (int u = 0; u < 4; u++) begin
      add_a[u] = '0;
      add_b[u] = '0;
    end
    rcp_t = '0;
    rcp_sigma = '0;
    log_y = '0;
    case (phase)
      4'd0: begin
        // tau 16: c210 = cmulc(L20, W10) products, r1
        mul_a[0] = mul_q[4];
        mul_b[0] = hold[3];
        mul_a[1] = mul_q[0];
        mul_b[1] = hold[2];
        mul_a[2] = hold[3];
        mul_b[2] = mul_q[0];
        mul_a[4] = hold[2];
        mul_b[4] = mul_q[4];
        rcp_t = add_q[2];
        rcp_sigma = hold[0];
        // tau 32: t3 -= x31, w32 -= c321, m201 = cmul(L21, L10) sum, L21r squared
        add_a[0] = hold[19];
        add_b[0] = neg(add_q[0]);
        add_a[2] = hold[18];
        add_b[2] = neg(add_q[1]);
        add_a[3] = mul_q[2];
        add_b[3] = mul_q[3];
        mul_a[3] = hold[24];
        mul_b[3] = hold[24];
        // tau 48: abs2(M31)
        add_a[1] = hold[17];
        add_b[1] = mul_q[1];
      end
      4'd1: begin
        // tau 17: c310 = cmulc(L30, W10) and x30 products
        mul_a[0] = hold[2];
        mul_b[0] = mul_q[1];
        mul_a[1] = mul_q[1];
        mul_b[1] = hold[14];
        mul_a[2] = hold[15];
        mul_b[2] = mul_q[2];
        mul_a[3] = hold[3];
        mul_b[3] = mul_q[2];
        // tau 33: u30 = L30 - m301, w32 -= c321, L21i squared
        add_a[0] = hold[20];
        add_b[0] = neg(add_q[1]);
        add_a[2] = hold[26];
        add_b[2] = neg(hold[31]);
        add_a[3] = hold[21];
        add_b[3] = neg(add_q[3]);
        mul_a[4] = hold[25];
        mul_b[4] = hold[25];
        // tau 49: abs2(M30)
        add_a[1] = mul_q[3];
        add_b[1] = mul_q[4];
      end
      4'd2: begin
        // tau 2: r0
        rcp_t = k_re;
        rcp_sigma = k_im;
        // tau 18: c210 sums, c310 products
        add_a[1] = neg(mul_q[0]);
        add_b[1] = mul_q[1];
        add_a[3] = mul_q[2];
        add_b[3] = mul_q[4];
        mul_a[3] = hold[3];
        mul_b[3] = hold[20];
        mul_a[4] = hold[2];
        mul_b[4] = hold[21];
        // tau 34: u20 = L20 - m201
        add_a[2] = hold[27];
        add_b[2] = neg(add_q[3]);
        // tau 50: p32 = abs2(L32) r3, y3 = sigma r3, p31
        mul_a[0] = hold[36];
        mul_b[0] = rcp_q;
        mul_a[1] = rcp_q;
        mul_b[1] = hold[32];
        mul_a[2] = add_q[1];
        mul_b[2] = rcp_q;
      end
      4'd3: begin
        // tau 19: c310 and x30 sums, c320 = cmulc(L30, W20) and x20 products
        add_a[1] = mul_q[0];
        add_b[1] = mul_q[3];
        add_a[3] = mul_q[2];
        add_b[3] = mul_q[1];
        mul_a[1] = hold[17];
        mul_b[1] = hold[9];
        mul_a[3] = hold[10];
        mul_b[3] = hold[20];
        mul_a[4] = hold[9];
        mul_b[4] = hold[21];
        // tau 35: abs2(L21)
        add_a[0] = hold[3];
        add_b[0] = mul_q[4];
        // tau 51: p30 = abs2(M30) r3
        mul_a[2] = add_q[1];
        mul_b[2] = hold[14];
      end
      4'd4: begin
        // tau 20: c310 sum, w21 = K21 - c210, c320 and x20 products
        add_a[1] = neg(mul_q[3]);
        add_b[1] = mul_q[4];
        add_a[2] = hold[11];
        add_b[2] = neg(add_q[3]);
        add_a[3] = neg(add_q[1]);
        add_b[3] = hold[12];
        mul_a[2] = hold[16];
        mul_b[2] = hold[10];
        mul_a[3] = hold[20];
        mul_b[3] = hold[9];
        mul_a[4] = hold[10];
        mul_b[4] = hold[21];
        // tau 36: L32
        mul_a[0] = rcp_q;
        mul_b[0] = hold[3];
        mul_a[1] = rcp_q;
        mul_b[1] = hold[2];
        // tau 52: q1 += p31, log2 of y3
        add_a[0] = mul_q[2];
        add_b[0] = hold[34];
        log_y = mul_q[1];
      end
      4'd5: begin
        // tau 21: c320 sum, w31 = K31 - c310, t3 = K33 - x30, abs2(L10) products
        add_a[1] = neg(mul_q[3]);
        add_b[1] = mul_q[4];
        add_a[2] = hold[13];
        add_b[2] = neg(add_q[1]);
        add_a[3] = hold[8];
        add_b[3] = neg(add_q[3]);
        mul_a[0] = hold[5];
        mul_b[0] = hold[5];
        mul_a[3] = hold[6];
        mul_b[3] = hold[6];
        // tau 37: p21 = abs2(L21) r2, abs2(u20) products
        mul_a[1] = hold[33];
        mul_b[1] = add_q[0];
        mul_a[2] = hold[15];
        mul_b[2] = hold[15];
        mul_a[4] = hold[34];
        mul_b[4] = hold[34];
        // tau 53: q0 += p30
        add_a[0] = mul_q[2];
        add_b[0] = hold[35];
      end
      4'd6: begin
        // tau 22: c320 sum, w31 = K31 - c310, x20, L21
        add_a[1] = mul_q[3];
        add_b[1] = mul_q[4];
        add_a[2] = hold[7];
        add_b[2] = neg(add_q[1]);
        add_a[3] = mul_q[2];
        add_b[3] = hold[12];
        mul_a[0] = rcp_q;
        mul_b[0] = add_q[3];
        mul_a[4] = rcp_q;
        mul_b[4] = add_q[2];
        // tau 38: x32 products
        mul_a[1] = mul_q[1];
        mul_b[1] = hold[2];
        mul_a[2] = hold[3];
        mul_b[2] = mul_q[0];
        // tau 54: q2 = r2 + p32, y1 = sigma q1
        add_a[0] = hold[36];
        add_b[0] = hold[11];
        mul_a[3] = add_q[0];
        mul_b[3] = hold[26];
      end
      4'd7: begin
        // tau 23: abs2(L10), w32 = K32 - c320
        add_a[1] = mul_q[0];
        add_b[1] = mul_q[3];
        add_a[3] = neg(add_q[1]);
        add_b[3] = hold[19];
        // tau 39: abs2(M20), q1 = r1 + p21, m312 = cmul(L32, L21) products
        add_a[0] = mul_q[2];
        add_b[0] = mul_q[4];
        add_a[2] = hold[7];
        add_b[2] = mul_q[1];
        mul_a[0] = hold[36];
        mul_b[0] = hold[24];
        mul_a[1] = hold[25];
        mul_b[1] = hold[36];
        mul_a[2] = hold[35];
        mul_b[2] = hold[24];
        mul_a[4] = hold[25];
        mul_b[4] = hold[35];
        // tau 55: y0 = sigma q0
        mul_a[3] = add_q[0];
        mul_b[3] = hold[26];
      end
      4'd8: begin
        // tau 8: L10
        mul_a[1] = rcp_q;
        mul_b[1] = k_re;
        mul_a[2] = k_im;
        mul_b[2] = rcp_q;
        // tau 24: t2 = K22 - x20, w32 = K32 - c320, x21 products
        add_a[0] = hold[4];
        add_b[0] = neg(add_q[3]);
        add_a[2] = hold[18];
        add_b[2] = neg(add_q[1]);
        mul_a[0] = hold[10];
        mul_b[0] = mul_q[0];
        mul_a[4] = hold[9];
        mul_b[4] = mul_q[4];
        // tau 40: x32
        add_a[3] = mul_q[1];
        add_b[3] = mul_q[2];
        // tau 56: y2 = sigma q2, log2 of y1
        mul_a[3] = add_q[0];
        mul_b[3] = hold[26];
        log_y = mul_q[3];
      end
      4'd9: begin
        // tau 25: L31r
        mul_a[0] = hold[8];
        mul_b[0] = hold[23];
        // tau 41: m312 sums, m302 = cmul(L32, u20) products
        add_a[1] = mul_q[0];
        add_b[1] = mul_q[4];
        add_a[3] = neg(mul_q[1]);
        add_b[3] = mul_q[2];
        mul_a[1] = hold[36];
        mul_b[1] = hold[34];
        mul_a[2] = hold[35];
        mul_b[2] = hold[15];
        mul_a[3] = hold[36];
        mul_b[3] = hold[15];
        mul_a[4] = hold[34];
        mul_b[4] = hold[35];
        // tau 57: log2 of y0
        log_y = mul_q[3];
      end
      4'd10: begin
        // tau 10: x10 products
        mul_a[0] = hold[2];
        mul_b[0] = mul_q[1];
        mul_a[3] = hold[3];
        mul_b[3] = mul_q[2];
        // tau 26: x21, p10 = abs2(L10) r1, L31i
        add_a[3] = mul_q[0];
        add_b[3] = mul_q[4];
        mul_a[2] = hold[15];
        mul_b[2] = hold[23];
        mul_a[4] = hold[12];
        mul_b[4] = hold[23];
        // tau 42: t3 -= x32, p20 = abs2(M20) r2
        add_a[2] = hold[27];
        add_b[2] = neg(add_q[3]);
        mul_a[1] = hold[33];
        mul_b[1] = hold[13];
        // tau 58: log2 of y2
        log_y = mul_q[3];
      end
      4'd11: begin
        // tau 27: x31 product, m201 = cmul(L21, L10) products
        mul_a[0] = hold[8];
        mul_b[0] = mul_q[0];
        mul_a[3] = hold[24];
        mul_b[3] = hold[15];
        mul_a[4] = hold[25];
        mul_b[4] = hold[27];
        // tau 43: u31 = L31 - m312, m302 sums, L32 squared
        add_a[0] = hold[29];
        add_b[0] = neg(add_q[1]);
        add_a[1] = mul_q[3];
        add_b[1] = mul_q[4];
        add_a[2] = hold[28];
        add_b[2] = neg(add_q[3]);
        add_a[3] = neg(mul_q[1]);
        add_b[3] = mul_q[2];
        mul_a[1] = hold[36];
        mul_b[1] = hold[36];
        mul_a[2] = hold[35];
        mul_b[2] = hold[35];
      end
      4'd12: begin
        // tau 12: x10
        add_a[3] = mul_q[0];
        add_b[3] = mul_q[3];
        // tau 28: q0 = r0 + p10, t2 -= x21, c321 = cmulc(L31, W21) and x31 products
        add_a[0] = mul_q[2];
        add_b[0] = hold[11];
        add_a[2] = hold[13];
        add_b[2] = neg(add_q[3]);
        mul_a[0] = mul_q[4];
        mul_b[0] = hold[10];
        mul_a[1] = mul_q[4];
        mul_b[1] = hold[9];
        mul_a[2] = hold[28];
        mul_b[2] = hold[10];
        mul_a[3] = hold[28];
        mul_b[3] = hold[9];
        mul_a[4] = hold[12];
        mul_b[4] = mul_q[4];
        // tau 44: q0 += p20, r3
        add_a[1] = hold[30];
        add_b[1] = mul_q[1];
        rcp_t = add_q[2];
        rcp_sigma = hold[32];
      end
      4'd13: begin
        // tau 29: m201 sum, m301 = cmul(L31, L10) products
        add_a[1] = mul_q[3];
        add_b[1] = neg(mul_q[4]);
        mul_a[0] = hold[27];
        mul_b[0] = hold[28];
        mul_a[1] = hold[27];
        mul_b[1] = hold[29];
        mul_a[2] = hold[15];
        mul_b[2] = hold[29];
        mul_a[3] = hold[28];
        mul_b[3] = hold[15];
        // tau 45: u30 -= m302, abs2(L32), M31r squared
        add_a[0] = hold[31];
        add_b[0] = neg(add_q[1]);
        add_a[2] = hold[14];
        add_b[2] = neg(add_q[3]);
        add_a[3] = mul_q[1];
        add_b[3] = mul_q[2];
        mul_a[4] = add_q[2];
        mul_b[4] = add_q[2];
      end
      4'd14: begin
        // tau 14: t1 = K11 - x10, L20
        add_a[2] = hold[7];
        add_b[2] = neg(add_q[3]);
        mul_a[0] = hold[1];
        mul_b[0] = hold[10];
        mul_a[4] = hold[9];
        mul_b[4] = hold[1];
        // tau 30: x31, c321 sums, m201 products, r2
        add_a[0] = hold[13];
        add_b[0] = mul_q[4];
        add_a[1] = mul_q[0];
        add_b[1] = mul_q[3];
        add_a[3] = mul_q[1];
        add_b[3] = neg(mul_q[2]);
        mul_a[2] = hold[15];
        mul_b[2] = hold[25];
        mul_a[3] = hold[24];
        mul_b[3] = hold[27];
        rcp_t = add_q[2];
        rcp_sigma = hold[22];
        // tau 46: M31i squared
        mul_a[1] = hold[14];
        mul_b[1] = hold[14];
      end
      default: begin
        // tau 15: L30
        mul_a[1] = hold[1];
        mul_b[1] = k_re;
        mul_a[2] = k_im;
        mul_b[2] = hold[1];
        // tau 31: m301 sums, u20 = L20 - m201
        add_a[1] = mul_q[3];
        add_b[1] = neg(mul_q[1]);
        add_a[2] = hold[17];
        add_b[2] = neg(add_q[1]);
        add_a[3] = mul_q[0];
        add_b[3] = mul_q[2];
        // tau 47: M30 squared
        mul_a[3] = add_q[0];
        mul_b[3] = add_q[0];
        mul_a[4] = add_q[2];
        mul_b[4] = add_q[2];
      end
    endcase
  end

  // Hold registers by phase
  always_ff @(posedge clk) begin
    case (phase)
      4'd0: begin
        hold[16] <= mul_q[0];
        hold[17] <= mul_q[4];
        hold[18] <= k_re;
        hold[19] <= k_im;
        hold[27] <= hold[16];
        hold[31] <= add_q[3];
      end
      4'd1: begin
        hold[15] <= add_q[2];
        hold[20] <= mul_q[1];
        hold[21] <= mul_q[2];
      end
      4'd2: begin
        hold[0] <= k_im;
        hold[2] <= add_q[2];
        hold[3] <= mul_q[3];
        hold[14] <= rcp_q;
        hold[22] <= hold[0];
        hold[26] <= hold[32];
        hold[27] <= add_q[0];
        hold[32] <= hold[22];
      end
      4'd3: begin
        hold[3] <= add_q[2];
        hold[14] <= add_q[0];
        hold[31] <= add_q[3];
      end
      4'd4: begin
        hold[11] <= hold[33];
        hold[33] <= rcp_q;
        hold[34] <= add_q[2];
        hold[36] <= mul_q[0];
      end
      4'd5: begin
        hold[12] <= mul_q[1];
      end
      4'd6: begin
        hold[7] <= hold[23];
        hold[9] <= add_q[2];
        hold[10] <= add_q[3];
        hold[23] <= rcp_q;
        hold[35] <= mul_q[1];
        hold[36] <= mul_q[0];
      end
      4'd7: begin
        hold[8] <= add_q[2];
        hold[19] <= add_q[3];
      end
      4'd8: begin
        hold[1] <= rcp_q;
        hold[2] <= k_re;
        hold[3] <= k_im;
        hold[11] <= hold[1];
        hold[12] <= add_q[2];
        hold[24] <= mul_q[4];
        hold[25] <= mul_q[0];
      end
      4'd9: begin
        hold[4] <= k_re;
        hold[13] <= add_q[0];
        hold[15] <= add_q[1];
        hold[26] <= add_q[3];
        hold[34] <= add_q[2];
      end
      4'd10: begin
        hold[5] <= mul_q[1];
        hold[6] <= mul_q[2];
        hold[7] <= k_re;
        hold[13] <= add_q[0];
        hold[15] <= hold[5];
        hold[18] <= add_q[2];
        hold[27] <= hold[6];
      end
      4'd11: begin
        hold[8] <= k_re;
        hold[28] <= mul_q[0];
      end
      4'd12: begin
        hold[9] <= k_re;
        hold[10] <= k_im;
        hold[29] <= mul_q[4];
      end
      4'd13: begin
        hold[11] <= k_re;
        hold[12] <= k_im;
        hold[13] <= mul_q[0];
        hold[14] <= add_q[0];
      end
      4'd14: begin
        hold[7] <= k_im;
        hold[13] <= k_re;
        hold[30] <= add_q[0];
        hold[35] <= add_q[1];
      end
      default: begin
        hold[14] <= k_re;
        hold[15] <= k_im;
        hold[17] <= mul_q[4];
        hold[36] <= add_q[3];
      end
    endcase
  end

  // Capacity of the group's layers l <= layers: log2 results at tau 54 (l = 3), 58 (1), 59 (0), 60 (2)
  always_ff @(posedge clk) begin
    case (phase)
      4'd6:    capacity <= (layers == 2'd3) ? {2'd0, log_capacity} : 24'd0;
      4'd10:   capacity <= capacity + ((layers != 2'd0) ? {2'd0, log_capacity} : 24'd0);
      4'd11:   capacity <= capacity + {2'd0, log_capacity};
      4'd12:   capacity <= capacity + ((layers >= 2'd2) ? {2'd0, log_capacity} : 24'd0);
      default: capacity <= capacity;
    endcase
  end

endmodule
