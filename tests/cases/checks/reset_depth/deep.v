module odc (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;

 wire rst_1;
 wire rst_2;
 wire rst_3;
 wire rst_4;
 wire rst_5;
 wire q0;

 sg13g2_buf_4 fanout1 (.A(rst_n),
    .X(rst_1));
 sg13g2_inv_1 rebuffer2 (.A(rst_1),
    .Y(rst_2));
 sg13g2_inv_1 rebuffer3 (.A(rst_2),
    .Y(rst_3));
 sg13g2_buf_1 rebuffer4 (.A(rst_3),
    .X(rst_4));
 sg13g2_buf_1 rebuffer5 (.A(rst_4),
    .X(rst_5));
 sg13g2_dfrbpq_1 \flop[0]  (.CLK(clk),
    .D(d),
    .Q(q0),
    .RESET_B(rst_1));
 sg13g2_dfrbpq_1 \flop[1]  (.CLK(clk),
    .D(q0),
    .Q(q),
    .RESET_B(rst_5));
endmodule
