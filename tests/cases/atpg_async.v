// TAP-style falling-edge flops, one reset and one set by trst_n
module atpg_async (tck, trst_n, tdi, test_mode, reset_q, set_q);
 input tck;
 input trst_n;
 input tdi;
 input test_mode;
 output reset_q;
 output set_q;
 wire tck_n, high, reset_qn, set_qn;

 INVx1_ASAP7_75t_L u_tck (.A(tck), .Y(tck_n));
 TIEHIx1_ASAP7_75t_L u_high (.H(high));
 DFFASRHQNx1_ASAP7_75t_L u_reset (.CLK(tck_n), .D(tdi), .RESETN(trst_n), .SETN(high), .QN(reset_qn));
 DFFASRHQNx1_ASAP7_75t_L u_set (.CLK(tck_n), .D(tdi), .RESETN(high), .SETN(trst_n), .QN(set_qn));
 INVx1_ASAP7_75t_L u_reset_out (.A(reset_qn), .Y(reset_q));
 INVx1_ASAP7_75t_L u_set_out (.A(set_qn), .Y(set_q));
endmodule
