// Resynthesized side of the port register ECO test: held_q now takes the falling edge
module eco_port_top(clk, a, ready, y);
  input clk;
  input a;
  output ready;
  output y;
  wire _100_;
  wire _101_;
  wire _102_;
  wire _103_;
  DFFHQNx1_ASAP7_75t_L \u_axi.ready_q$_DFF_P_  (
    .QN(_100_),
    .CLK(clk),
    .D(a)
  );
  INVx1_ASAP7_75t_L _200_ (
    .A(_100_),
    .Y(ready)
  );
  AND2x2_ASAP7_75t_L _201_ (
    .A(_100_),
    .B(a),
    .Y(_101_)
  );
  INVx1_ASAP7_75t_L _202_ (
    .A(clk),
    .Y(_103_)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.held_q$_DFF_N_  (
    .QN(_102_),
    .CLK(_103_),
    .D(_101_)
  );
  XOR2x2_ASAP7_75t_L _203_ (
    .A(_102_),
    .B(_100_),
    .Y(y)
  );
endmodule
