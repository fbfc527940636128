// Candidate lane projection: B = V^H C V, regularization and conversion of K to LF
// Each cycle from tau 0 to tau 14 that the schedule gives forms one entry B[l][m] = sum over i, k of
// conj(V[i][l]) C[i][k] V[k][m] exactly, from the sixteen elements of C with the code products registered a
// cycle ahead. Codes of V are 0, +1, -1, +j, -j, so each product is a quarter turn of C[i][k] or nothing.
// The next cycle converts the entry to LF as K[m][l] = conj(B[l][m]), so K leaves the converter registers
// two cycles after its B entry. The cycle after B[0][0] also converts n into sigma.

module lane_project (
  input  logic         clk,
  input  logic [3:0]   phase,
  input  logic [527:0] entries,
  input  logic [47:0]  v_first,
  input  logic [47:0]  v_entering,
  input  logic [2:0]   scale_first,
  input  logic [1:0]   layers_first,
  output logic [26:0]  k_re,
  output logic [26:0]  k_im
);

  // Entries S(i, j) for i <= j in the order 00 01 02 03 11 12 13 22 23 33
  logic [31:0] s_re [10];
  logic [31:0] s_im [10];

  always_comb begin
    s_re[0] = entries[31:0];
    s_im[0] = 32'd0;
    s_re[1] = entries[79:48];
    s_im[1] = entries[111:80];
    s_re[2] = entries[143:112];
    s_im[2] = entries[175:144];
    s_re[3] = entries[207:176];
    s_im[3] = entries[239:208];
    s_re[4] = entries[271:240];
    s_im[4] = 32'd0;
    s_re[5] = entries[303:272];
    s_im[5] = entries[335:304];
    s_re[6] = entries[367:336];
    s_im[6] = entries[399:368];
    s_re[7] = entries[431:400];
    s_im[7] = 32'd0;
    s_re[8] = entries[463:432];
    s_im[8] = entries[495:464];
    s_re[9] = entries[527:496];
    s_im[9] = 32'd0;
  end

  // Noise: n = c * max(sigma2, 1)
  logic [15:0] sigma2;
  logic [19:0] noise;
  logic [19:0] noise_q;

  always_comb begin
    sigma2 = (entries[47:32] == 16'd0) ? 16'd1 : entries[47:32];
    case (scale_first)
      3'd0:    noise = {3'd0, sigma2, 1'b0};
      3'd1:    noise = {2'd0, sigma2, 2'b0};
      3'd2:    noise = {1'd0, sigma2, 3'b0};
      3'd3:    noise = {2'd0, sigma2, 2'b0} + {1'd0, sigma2, 3'b0};
      default: noise = {sigma2, 4'b0};
    endcase
  end

  always_ff @(posedge clk) begin
    noise_q <= noise;
  end

  // Entry of B formed at each phase, as {l, m}
  function automatic logic [3:0] b_entry(input logic [3:0] at);
    case (at)
      4'd0:    b_entry = {2'd0, 2'd0};
      4'd6:    b_entry = {2'd0, 2'd1};
      4'd7:    b_entry = {2'd2, 2'd2};
      4'd8:    b_entry = {2'd1, 2'd1};
      4'd9:    b_entry = {2'd3, 2'd3};
      4'd10:   b_entry = {2'd0, 2'd2};
      4'd11:   b_entry = {2'd1, 2'd2};
      4'd12:   b_entry = {2'd1, 2'd3};
      4'd13:   b_entry = {2'd0, 2'd3};
      4'd14:   b_entry = {2'd2, 2'd3};
      default: b_entry = 4'd0;
    endcase
  endfunction

  // Quarter turns of a code: 1, +j, -1, -j give 0 to 3; 0 and unused codes give none
  function automatic logic [2:0] turns(input logic [2:0] code);
    case (code)
      3'd1:    turns = 3'b100;
      3'd2:    turns = 3'b110;
      3'd3:    turns = 3'b101;
      3'd4:    turns = 3'b111;
      default: turns = 3'b000;
    endcase
  endfunction

  // Code products conj(V[i][l]) V[k][m] for the next cycle's entry, as {present, quarter turns}
  logic [3:0]  next_entry;
  logic [47:0] next_v;
  logic [2:0]  product_q [4][4];

  assign next_entry = b_entry(phase + 4'd1);
  assign next_v = (phase == 4'd15) ? v_entering : v_first;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        logic [2:0] left;
        logic [2:0] right;
        left = turns(next_v[3 * (4 * next_entry[3:2] + i) +: 3]);
        right = turns(next_v[3 * (4 * next_entry[1:0] + k) +: 3]);
        product_q[i][k] <= {left[2] && right[2], right[1:0] - left[1:0]};
      end
    end
  end

  // B entry: sixteen turned elements of C, plus n on the diagonal
  logic [3:0]         entry_now;
  logic [36:0]        term_re [16];
  logic [36:0]        term_im [16];
  logic [15:0]        carry_re;
  logic [15:0]        carry_im;
  logic signed [36:0] sum_re;
  logic signed [36:0] sum_im;
  logic signed [36:0] b_re;
  logic signed [36:0] b_im;
  logic               b_diagonal;
  logic               b_padding;

  assign entry_now = b_entry(phase);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        logic [3:0]  element;
        logic        conj;
        logic [2:0]  product;
        logic [31:0] a;
        logic [31:0] b;
        logic        swap;
        logic        neg_re;
        logic        neg_im;
        logic [36:0] x_re;
        logic [36:0] x_im;
        element = pair_entry(2'(i), 2'(k));
        conj = i < k;
        product = product_q[i][k];
        a = s_re[element];
        b = s_im[element];
        swap = product[0];
        case (product[1:0])
          2'd0:    begin neg_re = 1'b0;  neg_im = conj;  end
          2'd1:    begin neg_re = !conj; neg_im = 1'b0;  end
          2'd2:    begin neg_re = 1'b1;  neg_im = !conj; end
          default: begin neg_re = conj;  neg_im = 1'b1;  end
        endcase
        x_re = swap ? {{5{b[31]}}, b} : {{5{a[31]}}, a};
        x_im = swap ? {{5{a[31]}}, a} : {{5{b[31]}}, b};
        term_re[4 * i + k] = product[2] ? (neg_re ? ~x_re : x_re) : 37'd0;
        term_im[4 * i + k] = product[2] ? (neg_im ? ~x_im : x_im) : 37'd0;
        carry_re[4 * i + k] = product[2] && neg_re;
        carry_im[4 * i + k] = product[2] && neg_im;
      end
    end
    sum_re = (entry_now[3:2] == entry_now[1:0]) ? {17'd0, noise} : 37'd0;
    sum_im = 37'd0;
    for (int p = 0; p < 16; p++) begin
      sum_re = sum_re + term_re[p] + 37'(carry_re[p]);
      sum_im = sum_im + term_im[p] + 37'(carry_im[p]);
    end
  end

  always_ff @(posedge clk) begin
    b_re <= sum_re;
    b_im <= sum_im;
    b_diagonal <= entry_now[3:2] == entry_now[1:0];
    b_padding <= entry_now[1:0] > layers_first;
  end

  // Conversion: padding layers give 1 on the diagonal and 0 elsewhere
  logic [26:0] convert_re;
  logic [26:0] convert_im;

  lf_convert u_convert_re (
    .x ({b_re[36], b_re}),
    .y (convert_re)
  );

  lf_convert u_convert_im (
    .x ((phase == 4'd1) ? {18'd0, noise_q} : {b_im[36], b_im}),
    .y (convert_im)
  );

  always_ff @(posedge clk) begin
    if (b_padding) begin
      k_re <= b_diagonal ? {1'b0, 10'd0, 16'h8000} : 27'd0;
      k_im <= 27'd0;
    end else begin
      k_re <= convert_re;
      k_im <= (convert_im[15] && !b_diagonal) ? {!convert_im[26], convert_im[25:0]} : 27'd0;
    end
    if (phase == 4'd1)
      k_im <= convert_im;
  end

  function automatic logic [3:0] pair_entry(input logic [1:0] i, input logic [1:0] k);
    logic [1:0] low;
    logic [1:0] high;
    low = (i < k) ? i : k;
    high = (i < k) ? k : i;
    case ({low, high})
      4'b0000: pair_entry = 4'd0;
      4'b0001: pair_entry = 4'd1;
      4'b0010: pair_entry = 4'd2;
      4'b0011: pair_entry = 4'd3;
      4'b0101: pair_entry = 4'd4;
      4'b0110: pair_entry = 4'd5;
      4'b0111: pair_entry = 4'd6;
      4'b1010: pair_entry = 4'd7;
      4'b1011: pair_entry = 4'd8;
      default: pair_entry = 4'd9;
    endcase
  endfunction

endmodule
