// One scan flop behind one kit clock gate, with test_mode on the gate's SE as in stsr_clock_gate

module gated_flop (clk, enable, test_mode, scan_en, scan_in, d, q);
  input clk;
  input enable;
  input test_mode;
  input scan_en;
  input scan_in;
  input d;
  output q;

  wire gated_clk;
  wire q_n;

  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(q_n));
  INVx1_ASAP7_75t_R u_out (.A(q_n), .Y(q));
endmodule
