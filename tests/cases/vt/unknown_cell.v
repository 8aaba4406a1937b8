// A level with one cell that the kit's Liberty files do not hold (NAND2x9).
module stsr_tile (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;

 TAPCELL_ASAP7_75t_R tap_1 ();
 NAND2x9_ASAP7_75t_R u1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_R u2 (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n2), .QN(y));
endmodule
