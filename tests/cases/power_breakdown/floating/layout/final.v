module ecr_corr (clk,
    rst_n,
    smp_valid,
    res_valid);
 input clk;
 input rst_n;
 input smp_valid;
 output res_valid;

 wire clknet_0_clk;
 wire in_valid;
 wire net1;
 wire net2;
 wire net3;

 sg13g2_antennanp ANTENNA_1 (.A(in_valid));
 sg13g2_inv_1 _1_ (.A(in_valid),
    .Y(net1));
 sg13g2_tielo _2_ (.L_LO(net2));
 sg13g2_nand2_1 _3_ (.A(in_valid),
    .B(net1),
    .Y(net3));
 sg13g2_buf_16 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_sdfrbpq_1 \in_valid$_DFF_PNN_  (.CLK(clknet_0_clk),
    .D(smp_valid),
    .RESET_B(rst_n),
    .SCD(net2),
    .SCE(net2),
    .Q(in_valid));
 sg13g2_sdfrbpq_1 \u_result.res_valid$_DFF_PNN_  (.CLK(clknet_0_clk),
    .D(net1),
    .RESET_B(rst_n),
    .SCD(in_valid),
    .SCE(net2),
    .Q(res_valid));
endmodule
