module stsr_tile (bc_valid,
    clk,
    res_valid);
 input bc_valid;
 input clk;
 output res_valid;

 wire clknet_0_clk;
 wire _001_;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \valid_input$_DFF_P_  (.CLK(clknet_0_clk),
    .D(bc_valid),
    .QN(_001_));
 INVx1_ASAP7_75t_R _201_ (.A(_001_),
    .Y(res_valid));
endmodule
