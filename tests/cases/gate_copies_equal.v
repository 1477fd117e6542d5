// Clock gate with a copy whose enable logic was rebuilt: AND2 against NAND2 and an inverter
module top (clk, a, b, d, q0, q1);
  input clk, a, b, d;
  output q0, q1;
  wire enable, enable_n, enable_copy, gclk, gclk_copy;
  AND2x2_ASAP7_75t_L u_and (.A(a), .B(b), .Y(enable));
  NAND2x1_ASAP7_75t_L u_nand (.A(b), .B(a), .Y(enable_n));
  INVx1_ASAP7_75t_L u_inv (.A(enable_n), .Y(enable_copy));
  ICGx1_ASAP7_75t_L u_icg (.ENA(enable), .SE(1'b0), .CLK(clk), .GCLK(gclk));
  ICGx1_ASAP7_75t_L u_icg_copy1 (.ENA(enable_copy), .SE(1'b0), .CLK(clk), .GCLK(gclk_copy));
  DFFHQNx1_ASAP7_75t_L r0 (.D(d), .CLK(gclk), .QN(q0));
  DFFHQNx1_ASAP7_75t_L r1 (.D(d), .CLK(gclk_copy), .QN(q1));
endmodule
