module eco_no_registers (a, b, y);
 input a;
 input b;
 output y;
 NAND2x1_ASAP7_75t_L g1 (.A(a), .B(b), .Y(y));
endmodule
