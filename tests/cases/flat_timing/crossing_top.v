// Hand-written test input: a top with two copies of the crossing partition
module crossing_top (clk,
    rst_n,
    d,
    q0,
    q1);
 input clk;
 input rst_n;
 input d;
 output q0;
 output q1;

 wire n_d;

 sg13g2_buf_1 drv (.A(d),
    .X(n_d));
 crossing_partition u_part0 (.clk(clk),
    .rst_n(rst_n),
    .d(n_d),
    .q(q0));
 crossing_partition u_part1 (.clk(clk),
    .rst_n(rst_n),
    .d(n_d),
    .q(q1));
endmodule
