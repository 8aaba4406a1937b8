module stsr_top (clk,
    px_ready,
    px_valid);
 input clk;
 input px_ready;
 output px_valid;

 wire clknet_0_clk;
 wire _001_;
 wire _002_;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \u_merger.valid$_DFF_P_  (.CLK(clknet_0_clk),
    .D(px_ready),
    .QN(_001_));
 SDFHx1_ASAP7_75t_R \u_mystery.flag$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_001_),
    .QN(_002_));
 INVx1_ASAP7_75t_R _101_ (.A(_001_),
    .Y(px_valid));
 stsr_tile \tiles[0].u_tile  (.clk(clknet_0_clk),
    .bc_valid(_002_));
endmodule
