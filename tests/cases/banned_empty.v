module banned_empty (clk, d, q);
 input clk;
 input d;
 output q;
endmodule
