// A flop output gated by a functional input: X in every pattern, so u_gate/A is untestable by the generator
module atpg_xsource (clk, in_x, in_d, out_q);
 input clk;
 input in_x;
 input in_d;
 output out_q;
 wire a, g, q;

 DFFHQNx1_ASAP7_75t_L flop_a (.CLK(clk), .D(in_d), .QN(a));
 AND2x2_ASAP7_75t_L u_gate (.A(a), .B(in_x), .Y(g));
 DFFHQNx1_ASAP7_75t_L flop_g (.CLK(clk), .D(g), .QN(q));
 INVx1_ASAP7_75t_L u_out (.A(q), .Y(out_q));
endmodule
