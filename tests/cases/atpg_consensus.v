// Consensus term: u_consensus (b & c) is covered by a & b | !a & c, so its output stuck-at-0 is redundant
module atpg_consensus (clk, in_a, in_b, in_c, out_f);
 input clk;
 input in_a;
 input in_b;
 input in_c;
 output out_f;
 wire a, b, c, a_n, t1, t2, t3, f, q;

 DFFHQNx1_ASAP7_75t_L flop_a (.CLK(clk), .D(in_a), .QN(a));
 DFFHQNx1_ASAP7_75t_L flop_b (.CLK(clk), .D(in_b), .QN(b));
 DFFHQNx1_ASAP7_75t_L flop_c (.CLK(clk), .D(in_c), .QN(c));
 INVx1_ASAP7_75t_L u_invert (.A(a), .Y(a_n));
 AND2x2_ASAP7_75t_L u_first (.A(a), .B(b), .Y(t1));
 AND2x2_ASAP7_75t_L u_second (.A(a_n), .B(c), .Y(t2));
 AND2x2_ASAP7_75t_L u_consensus (.A(b), .B(c), .Y(t3));
 OR3x1_ASAP7_75t_L u_sum (.A(t1), .B(t2), .C(t3), .Y(f));
 DFFHQNx1_ASAP7_75t_L flop_f (.CLK(clk), .D(f), .QN(q));
 INVx1_ASAP7_75t_L u_out (.A(q), .Y(out_f));
endmodule
