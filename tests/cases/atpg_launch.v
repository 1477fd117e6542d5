// Toggle flops: flop_t on clk launches its own transition at the first pulse, flop_s on cfg_clk never does
module atpg_launch (clk, cfg_clk, out_t, out_s);
 input clk;
 input cfg_clk;
 output out_t;
 output out_s;
 wire t, s, u, v, t_n, s_n;

 DFFHQNx1_ASAP7_75t_L flop_t (.CLK(clk), .D(t), .QN(t));
 BUFx2_ASAP7_75t_L u_take_t (.A(t), .Y(t_n));
 DFFHQNx1_ASAP7_75t_L flop_u (.CLK(clk), .D(t_n), .QN(u));
 DFFHQNx1_ASAP7_75t_L flop_s (.CLK(cfg_clk), .D(s), .QN(s));
 BUFx2_ASAP7_75t_L u_take_s (.A(s), .Y(s_n));
 DFFHQNx1_ASAP7_75t_L flop_v (.CLK(clk), .D(s_n), .QN(v));
 INVx1_ASAP7_75t_L u_out_t (.A(u), .Y(out_t));
 INVx1_ASAP7_75t_L u_out_s (.A(v), .Y(out_s));
endmodule
