// Routed side of the port register ECO test: ready_q drives port ready through an
// inverter pair and also a gate that an earlier ECO added
module eco_port_top (clk,
    a,
    ready,
    y);
 input clk;
 input a;
 output ready;
 output y;

 wire a_buffered;
 wire ready_n;
 wire ready_b;
 wire ready_p;
 wire gated;
 wire held_n;

 BUFx2_ASAP7_75t_L input1 (.A(a),
    .Y(a_buffered));
 DFFHQNx1_ASAP7_75t_L \u_axi.ready_q$_DFF_P_  (.CLK(clk),
    .D(a_buffered),
    .QN(ready_n));
 INVx4_ASAP7_75t_L rebuffer1 (.A(ready_n),
    .Y(ready_b));
 INVx1_ASAP7_75t_L rebuffer2 (.A(ready_b),
    .Y(ready_p));
 BUFx2_ASAP7_75t_L output1 (.A(ready_b),
    .Y(ready));
 AND2x2_ASAP7_75t_L eco_cell_1 (.A(ready_n),
    .B(a_buffered),
    .Y(gated));
 DFFHQNx1_ASAP7_75t_L \u_core.held_q$_DFF_P_  (.CLK(clk),
    .D(gated),
    .QN(held_n));
 XOR2x2_ASAP7_75t_L _10_ (.A(held_n),
    .B(ready_p),
    .Y(y));
endmodule
