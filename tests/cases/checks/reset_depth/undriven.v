module odc (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;

 wire rst_a;
 wire rst_x;
 wire rst_b;
 wire q0;

 sg13g2_buf_4 fanout1 (.A(rst_x),
    .X(rst_a));
 sg13g2_buf_2 fanout2 (.A(rst_a),
    .X(rst_b));
 sg13g2_dfrbpq_1 \flop[0]  (.CLK(clk),
    .D(d),
    .Q(q0),
    .RESET_B(rst_a));
 sg13g2_dfrbpq_1 \flop[1]  (.CLK(clk),
    .D(q0),
    .Q(q),
    .RESET_B(rst_b));
endmodule
