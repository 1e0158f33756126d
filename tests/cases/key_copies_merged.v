// Hand-written slice of the sorter: one pick bit and its eight key copies, all loads on copy 0
module sorter_slice (clk, d, y);
  input clk;
  input d;
  output [7:0] y;
  sg13g2_dfrbpq_1 \u_sorter.pick_rank[0]$_DFFE_PP_  (.Q(\u_sorter.pick_rank[0] ), .CLK(clk), .D(d), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_sorter.key_rank[0]$_DFF_P_  (.Q(\u_sorter.key_rank[0] ), .CLK(clk), .D(\u_sorter.pick_rank[0] ), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_sorter.key_rank[1]$_DFF_P_  (.Q(\u_sorter.key_rank[1] ), .CLK(clk), .D(\u_sorter.pick_rank[0] ), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_sorter.key_rank[2]$_DFF_P_  (.Q(\u_sorter.key_rank[2] ), .CLK(clk), .D(\u_sorter.pick_rank[0] ), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_sorter.key_rank[3]$_DFF_P_  (.Q(\u_sorter.key_rank[3] ), .CLK(clk), .D(\u_sorter.pick_rank[0] ), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_sorter.key_rank[4]$_DFF_P_  (.Q(\u_sorter.key_rank[4] ), .CLK(clk), .D(\u_sorter.pick_rank[0] ), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_sorter.key_rank[5]$_DFF_P_  (.Q(\u_sorter.key_rank[5] ), .CLK(clk), .D(\u_sorter.pick_rank[0] ), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_sorter.key_rank[6]$_DFF_P_  (.Q(\u_sorter.key_rank[6] ), .CLK(clk), .D(\u_sorter.pick_rank[0] ), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_sorter.key_rank[7]$_DFF_P_  (.Q(\u_sorter.key_rank[7] ), .CLK(clk), .D(\u_sorter.pick_rank[0] ), .RESET_B(1'b1));
  sg13g2_inv_2 load_0 (.A(\u_sorter.key_rank[0] ), .Y(y[0]));
  sg13g2_inv_2 load_1 (.A(\u_sorter.key_rank[0] ), .Y(y[1]));
  sg13g2_inv_2 load_2 (.A(\u_sorter.key_rank[0] ), .Y(y[2]));
  sg13g2_inv_2 load_3 (.A(\u_sorter.key_rank[0] ), .Y(y[3]));
  sg13g2_inv_2 load_4 (.A(\u_sorter.key_rank[0] ), .Y(y[4]));
  sg13g2_inv_2 load_5 (.A(\u_sorter.key_rank[0] ), .Y(y[5]));
  sg13g2_inv_2 load_6 (.A(\u_sorter.key_rank[0] ), .Y(y[6]));
  sg13g2_inv_2 load_7 (.A(\u_sorter.key_rank[0] ), .Y(y[7]));
endmodule
