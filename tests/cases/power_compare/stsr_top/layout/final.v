module stsr_top (clk,
    px_ready,
    test_mode,
    px_valid);
 input clk;
 input px_ready;
 input test_mode;
 output px_valid;

 wire clknet_0_clk;
 wire clknet_1_0__leaf_clk;
 wire clknet_1_1__leaf_clk;
 wire gated_clk;
 wire _001_;
 wire _002_;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4_ASAP7_75t_R clkbuf_1_0__f_clk (.A(clknet_0_clk),
    .Y(clknet_1_0__leaf_clk));
 BUFx4_ASAP7_75t_R clkbuf_1_1__f_clk (.A(clknet_0_clk),
    .Y(clknet_1_1__leaf_clk));
 ICGx1_ASAP7_75t_R \u_steering.stages[0].u_clock_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(_001_),
    .SE(test_mode),
    .GCLK(gated_clk));
 DFFHQNx1_ASAP7_75t_R \u_steering.value$_DFF_P_  (.CLK(gated_clk),
    .D(px_ready),
    .QN(_002_));
 DFFHQNx1_ASAP7_75t_R \u_merger.valid$_DFF_P_  (.CLK(clknet_1_0__leaf_clk),
    .D(px_ready),
    .QN(_001_));
 INVx1_ASAP7_75t_R _101_ (.A(_001_),
    .Y(px_valid));
 stsr_tile \tiles[0].u_tile  (.clk(clknet_1_1__leaf_clk),
    .bc_valid(_002_));
endmodule
