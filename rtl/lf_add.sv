// LF adder, two cycles from operands to sum
// The first cycle orders the operands by magnitude and aligns the smaller one, the second adds or
// subtracts, counts leading zeros and normalizes. A zero operand passes the other one through.

module lf_add (
  input  logic        clk,
  input  logic [26:0] a,
  input  logic [26:0] b,
  output logic [26:0] y
);

  logic        a_zero;
  logic        b_zero;
  logic        a_larger;
  logic [26:0] larger;
  logic [26:0] smaller;
  logic [9:0]  shift;
  logic        far;
  logic [31:0] aligned;

  logic        sign_q;
  logic [9:0]  exp_q;
  logic [15:0] mant_q;
  logic        subtract_q;
  logic [31:0] aligned_q;

  logic [32:0] sum;
  logic [5:0]  zeros;
  logic [32:0] normal;

  // Order and align
  always_comb begin
    a_zero = !a[15];
    b_zero = !b[15];
    a_larger = {!a[25], a[24:0]} >= {!b[25], b[24:0]};
    if (b_zero)
      a_larger = 1'b1;
    if (a_zero)
      a_larger = 1'b0;
    larger = a_larger ? a : b;
    smaller = a_larger ? b : a;
    shift = larger[25:16] - smaller[25:16];
    far = (a_zero || b_zero) || (shift > 10'd31);
    aligned = far ? 32'd0 : ({smaller[15:0], 16'd0} >> shift[4:0]);
  end

  always_ff @(posedge clk) begin
    sign_q     <= larger[26];
    exp_q      <= larger[25:16];
    mant_q     <= larger[15:0];
    subtract_q <= larger[26] ^ smaller[26];
    aligned_q  <= aligned;
  end

  // Add, count and normalize
  always_comb begin
    if (subtract_q)
      sum = {1'b0, mant_q, 16'd0} - {1'b0, aligned_q};
    else
      sum = {1'b0, mant_q, 16'd0} + {1'b0, aligned_q};
    zeros = 6'd33;
    for (int i = 0; i < 33; i++) begin
      if (sum[i])
        zeros = 6'(32 - i);
    end
    normal = sum << zeros;
    if (sum == 33'd0)
      y = 27'd0;
    else
      y = {sign_q, exp_q + 10'd1 - {4'd0, zeros}, normal[32:17]};
  end

endmodule
