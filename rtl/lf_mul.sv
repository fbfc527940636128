// LF multiplier, two cycles from operands to product
// The mantissa product is taken as four 16 x 4 parts in the first cycle, which also holds the operand
// choice, and the parts are summed in the second. Both mantissas have their top bit set, so the product
// needs a shift of at most one place.

module lf_mul (
  input  logic        clk,
  input  logic [26:0] a,
  input  logic [26:0] b,
  output logic [26:0] y
);

  logic        zero_q;
  logic        sign_q;
  logic [9:0]  exp_q;
  logic [19:0] part_q [4];
  logic [31:0] product;

  // Partial products
  always_ff @(posedge clk) begin
    zero_q  <= !a[15] || !b[15];
    sign_q  <= a[26] ^ b[26];
    exp_q   <= a[25:16] + b[25:16];
    for (int p = 0; p < 4; p++)
      part_q[p] <= a[15:0] * b[4 * p +: 4];
  end

  // Join and normalize
  always_comb begin
    product = {part_q[3], 12'd0} + {4'd0, part_q[2], 8'd0} + {8'd0, part_q[1], 4'd0} + {12'd0, part_q[0]};
    if (zero_q)
      y = 27'd0;
    else if (product[31])
      y = {sign_q, exp_q + 10'd1, product[31:16]};
    else
      y = {sign_q, exp_q, product[30:15]};
  end

endmodule
