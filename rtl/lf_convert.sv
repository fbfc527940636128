// Conversion of a 38-bit two's complement integer to LF, truncating

module lf_convert (
  input  logic [37:0] x,
  output logic [26:0] y
);

  logic [37:0] magnitude;
  logic [5:0]  zeros;
  logic [37:0] normal;

  always_comb begin
    magnitude = x[37] ? -x : x;
    zeros = 6'd38;
    for (int i = 0; i < 38; i++) begin
      if (magnitude[i])
        zeros = 6'(37 - i);
    end
    normal = magnitude << zeros;
    if (magnitude == 38'd0)
      y = 27'd0;
    else
      y = {x[37], 10'(6'd37 - zeros), normal[37:22]};
  end

endmodule
