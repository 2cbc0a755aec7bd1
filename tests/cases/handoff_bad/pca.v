module pca_top (clk,
    rst_n,
    s_axis_tready,
    s_axis_tvalid,
    s_axis_tdata);
 input clk;
 input rst_n;
 output s_axis_tready;
 input s_axis_tvalid;
 input [1:0] s_axis_tdata;

 wire ready_q;

 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk),
    .D(rst_n),
    .QN(ready_q));
 INVx2_ASAP7_75t_R ready_out (.A(ready_q),
    .Y(s_axis_tready));
endmodule
