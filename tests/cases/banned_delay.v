module banned_delay (clk, d, q);
 input clk;
 input d;
 output q;
 wire \stage[0] ;
 wire n1;

 sg13g2_buf_2 u_input (.A(d),
    .X(\stage[0] ));
 sg13g2_dlygate4sd3_1 hold_1 (.A(\stage[0] ),
    .X(n1));
 sg13g2_dfrbpq_1 \u_flop.q_reg  (.CLK(clk),
    .D(n1),
    .Q(q),
    .RESET_B(1'b1));
endmodule
