// flop_a toggles under launch, but u_gate passes it only when the functional input in_x is 1, which is X in test
module atpg_twin (clk, in_x, out_q);
 input clk;
 input in_x;
 output out_q;
 wire a, b, g, q;

 DFFHQNx1_ASAP7_75t_L flop_b (.CLK(clk), .D(b), .QN(b));
 DFFHQNx1_ASAP7_75t_L flop_a (.CLK(clk), .D(b), .QN(a));
 AND2x2_ASAP7_75t_L u_gate (.A(a), .B(in_x), .Y(g));
 DFFHQNx1_ASAP7_75t_L flop_g (.CLK(clk), .D(g), .QN(q));
 INVx1_ASAP7_75t_L u_out (.A(q), .Y(out_q));
endmodule
