module sunshiner_srs (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 AND2x2_ASAP7_75t_L _200_ (.A(a), .B(b), .Y(n1));
 SDFHx1_ASAP7_75t_L \u_r.q$_DFF_P_  (.CLK(clk), .D(n1), .SE(b), .SI(a), .QN(n2));
 INVx1_ASAP7_75t_L _201_ (.A(n2), .Y(y));
endmodule
