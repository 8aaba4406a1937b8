// A level whose repair went too far: 3 of its 10 cells are SLVT and only 3 RVT.
module stsr_tile (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 TAPCELL_ASAP7_75t_R tap_1 ();
 FILLER_ASAP7_75t_R fill_1 ();
 DECAPx2_ASAP7_75t_R decap_1 ();
 NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_L u4 (.A(n3), .B(a), .Y(n4));
 INVx2_ASAP7_75t_L u5 (.A(n4), .Y(n5));
 INVx2_ASAP7_75t_L u6 (.A(n5), .Y(n6));
 INVx2_ASAP7_75t_L u7 (.A(n6), .Y(n7));
 INVx1_ASAP7_75t_R u8 (.A(n7), .Y(n8));
 INVx1_ASAP7_75t_R u9 (.A(n8), .Y(n9));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n9), .QN(y));
endmodule
