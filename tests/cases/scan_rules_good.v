// Two scan chains, a clock gate, a reset register and a TAP register for the scan rule tests
module top (clk, tck, rst_n, cfg_rst_n, trst_n, test_mode, scan_en, d, q, scan_in, scan_out);
  input clk, tck, rst_n, cfg_rst_n, trst_n, test_mode, scan_en, d;
  output q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire clk_buf, gclk, se_buf, se_n, se_nn, f0_qn, f1_qn, f2_qn, rst_buf, trst_gated, tie_high, r0_qn, r1_qn;

  BUFx2_ASAP7_75t_L u_clk_buf (.A(clk), .Y(clk_buf));
  BUFx2_ASAP7_75t_L u_se_buf (.A(scan_en), .Y(se_buf));
  INVx1_ASAP7_75t_L u_se_inv0 (.A(se_buf), .Y(se_n));
  INVx1_ASAP7_75t_L u_se_inv1 (.A(se_n), .Y(se_nn));
  ICGx1_ASAP7_75t_L u_icg (.ENA(d), .SE(se_nn), .CLK(clk_buf), .GCLK(gclk));

  SDFHx1_ASAP7_75t_L f0 (.CLK(clk_buf), .D(d), .SE(se_buf), .SI(scan_in[0]), .QN(f0_qn));
  SDFHx1_ASAP7_75t_L f1 (.CLK(gclk), .D(f0_qn), .SE(se_buf), .SI(f0_qn), .QN(f1_qn));
  INVx1_ASAP7_75t_L u_out0 (.A(f1_qn), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L f2 (.CLK(tck), .D(d), .SE(se_buf), .SI(scan_in[1]), .QN(f2_qn));
  BUFx2_ASAP7_75t_L u_out1 (.A(f2_qn), .Y(scan_out[1]));

  BUFx2_ASAP7_75t_L u_rst_buf (.A(rst_n), .Y(rst_buf));
  AND2x2_ASAP7_75t_L u_trst_gate (.A(trst_n), .B(test_mode), .Y(trst_gated));
  TIEHIx1_ASAP7_75t_L u_tie (.H(tie_high));
  DFFASRHQNx1_ASAP7_75t_L r0 (.CLK(clk_buf), .D(d), .QN(r0_qn), .RESETN(rst_buf), .SETN(tie_high));
  DFFASRHQNx1_ASAP7_75t_L r1 (.CLK(tck), .D(d), .QN(r1_qn), .RESETN(tie_high), .SETN(trst_gated));

  AND2x2_ASAP7_75t_L u_and (.A(f0_qn), .B(r0_qn), .Y(q));
endmodule
