module stsr_tile (clk,
    bc_valid,
    test_mode,
    res_valid);
 input clk;
 input bc_valid;
 input test_mode;
 output res_valid;

 wire clknet_0_clk;
 wire gated_clk;
 wire _001_;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_clock_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(bc_valid),
    .SE(test_mode),
    .GCLK(gated_clk));
 DFFHQNx1_ASAP7_75t_R \u_accumulator.sum$_DFF_P_  (.CLK(gated_clk),
    .D(bc_valid),
    .QN(_001_));
 INVx1_ASAP7_75t_R _101_ (.A(_001_),
    .Y(res_valid));
endmodule
