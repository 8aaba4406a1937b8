// A chain of four scan flops in which the third lost its scan enable, so it
// takes its data input in shift mode and the chain breaks there.
module stsr_tile (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input scan_in;
 output scan_out;

 wire zero;
 wire link_1;
 wire link_2;
 wire link_3;
 wire link_4;

 TIELOx1_ASAP7_75t_R tie (.L(zero));
 SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in), .QN(link_1));
 SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_1), .QN(link_2));
 SDFHx1_ASAP7_75t_R third (.CLK(clk), .D(zero), .SE(zero), .SI(link_2), .QN(link_3));
 SDFHx1_ASAP7_75t_SL fourth (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_3), .QN(link_4));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(link_4), .Y(scan_out));
endmodule
