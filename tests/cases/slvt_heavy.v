// Bad input for the SLVT check: two of the three standard cells are SLVT.
module slvt_heavy (input a, input b, input clk, output q);
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n2), .QN(q));
endmodule
