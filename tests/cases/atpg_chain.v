// One chain of three scan flops with an inverter before the last SI and a clock gate on the middle flop
module atpg_chain (clk, cfg_clk, tck, rst_n, cfg_rst_n, trst_n, test_mode, scan_en, scan_in, scan_out, in_d, out_q);
 input clk;
 input cfg_clk;
 input tck;
 input rst_n;
 input cfg_rst_n;
 input trst_n;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input in_d;
 output out_q;
 wire q0, q1, q2, q1_n, d1, d2, gclk, enable;

 SDFHx1_ASAP7_75t_L flop_0 (.CLK(clk), .D(in_d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 AND2x2_ASAP7_75t_L u_enable (.A(q0), .B(rst_n), .Y(enable));
 ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
 XOR2x2_ASAP7_75t_L u_mix (.A(q0), .B(q2), .Y(d1));
 SDFHx1_ASAP7_75t_L flop_1 (.CLK(gclk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
 INVx1_ASAP7_75t_L u_chain_invert (.A(q1), .Y(q1_n));
 NAND2xp33_ASAP7_75t_L u_next (.A(q1), .B(q0), .Y(d2));
 SDFHx1_ASAP7_75t_L flop_2 (.CLK(clk), .D(d2), .SE(scan_en), .SI(q1_n), .QN(q2));
 BUFx2_ASAP7_75t_L u_scan_out (.A(q2), .Y(scan_out[0]));
 INVx1_ASAP7_75t_L u_out (.A(q2), .Y(out_q));
endmodule
