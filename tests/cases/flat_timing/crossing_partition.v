// Hand-written test input: a partition whose cell and net names contain a slash
module crossing_partition (clk,
    rst_n,
    d,
    q);
 input clk;
 input rst_n;
 input d;
 output q;

 wire \u_mem/n1 ;

 sg13g2_buf_1 \u_mem/buf1  (.A(d),
    .X(\u_mem/n1 ));
 sg13g2_dfrbp_1 \u_mem/reg1  (.CLK(clk),
    .D(\u_mem/n1 ),
    .RESET_B(rst_n),
    .Q(q),
    .Q_N());
endmodule
