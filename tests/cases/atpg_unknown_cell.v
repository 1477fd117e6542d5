// A cell that no Liberty file describes
module atpg_unknown_cell (clk, in_d, out_q);
 input clk;
 input in_d;
 output out_q;
 wire q;

 DFFHQNx1_ASAP7_75t_L flop_a (.CLK(clk), .D(in_d), .QN(q));
 MYSTERYx1_ASAP7_75t_L u_odd (.A(q), .Y(out_q));
endmodule
