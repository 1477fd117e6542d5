// Resynthesized side of the functional ECO test
module eco_top(clk, a, b, c, scan_en, scan_in, y, z);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  input scan_in;
  output y;
  output z;
  wire _100_;
  wire _101_;
  wire _102_;
  wire _103_;
  wire _104_;
  wire _105_;
  AND2x2_ASAP7_75t_L _200_ (
    .A(a),
    .B(b),
    .Y(_100_)
  );
  OR2x2_ASAP7_75t_L _201_ (
    .A(c),
    .B(a),
    .Y(_101_)
  );
  AND2x2_ASAP7_75t_L _202_ (
    .A(_101_),
    .B(b),
    .Y(_102_)
  );
  ICGx1_ASAP7_75t_L \u_core.u_gate.u_icg  (
    .GCLK(_105_),
    .CLK(clk),
    .ENA(c),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.first_q$_DFF_P_  (
    .QN(_103_),
    .CLK(_105_),
    .D(_100_)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.second_q$_DFF_P_  (
    .QN(_104_),
    .CLK(clk),
    .D(_102_)
  );
  XNOR2x2_ASAP7_75t_L _203_ (
    .A(_103_),
    .B(c),
    .Y(y)
  );
  BUFx2_ASAP7_75t_L _204_ (
    .A(b),
    .Y(z)
  );
endmodule
