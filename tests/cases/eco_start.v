// Routed side of the functional ECO test
module eco_top (clk,
    a,
    b,
    c,
    scan_en,
    scan_in,
    y,
    z);
 input clk;
 input a;
 input b;
 input c;
 input scan_en;
 input scan_in;
 output y;
 output z;

 wire a_buffered;
 wire b_buffered;
 wire c_buffered;
 wire _01_;
 wire _02_;
 wire net3;
 wire _04_;
 wire _05_;
 wire q1;
 wire q2;
 wire gclk;

 BUFx2_ASAP7_75t_L input1 (.A(a),
    .Y(a_buffered));
 BUFx2_ASAP7_75t_L input2 (.A(b),
    .Y(b_buffered));
 BUFx2_ASAP7_75t_L input3 (.A(c),
    .Y(c_buffered));
 AND2x2_ASAP7_75t_L _10_ (.A(a_buffered),
    .B(b_buffered),
    .Y(_01_));
 OR2x2_ASAP7_75t_L _11_ (.A(a_buffered),
    .B(c_buffered),
    .Y(_02_));
 BUFx2_ASAP7_75t_L hold1 (.A(_02_),
    .Y(net3));
 ICGx1_ASAP7_75t_L \u_core.u_gate.u_icg  (.CLK(clk),
    .ENA(c_buffered),
    .SE(scan_en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_L \u_core.first_q$_DFF_P_  (.CLK(gclk),
    .D(_01_),
    .SE(scan_en),
    .SI(scan_in),
    .QN(q1));
 SDFHx1_ASAP7_75t_L \u_core.second_q$_DFF_P_  (.CLK(clk),
    .D(net3),
    .SE(scan_en),
    .SI(q1),
    .QN(q2));
 XOR2x2_ASAP7_75t_L _12_ (.A(q1),
    .B(c_buffered),
    .Y(_04_));
 BUFx2_ASAP7_75t_L output1 (.A(_04_),
    .Y(y));
 INVx1_ASAP7_75t_L _13_ (.A(q2),
    .Y(_05_));
 BUFx2_ASAP7_75t_L output2 (.A(_05_),
    .Y(z));
endmodule
