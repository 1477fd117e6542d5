Model moves of release 1.1
==========================

The release 1.1 timing models moved a number of clock-to-output arcs against release 1.0 (spm_cache
integration notes, section Release 1.1): 48 bits of ``ls0_rsp_rdata`` and ``ls1_rsp_rdata`` by up
to 18 ps, the ready outputs by up to 23 ps, ``scan_out[1]`` by 25 ps and ``axi_arvalid`` by 50 ps.
We traced every output whose slow-corner arc moved by more than 4 ps, which is those 53 and six
more (``axi_arid[2]``, ``axi_araddr[6]``, ``[13]``, ``[27]``, ``axi_awaddr[30]``, ``scan_out[4]``).

What was run
------------

::

    make views-trace VIEWS_BEFORE=<release 1.0 views> VIEWS_DIR=<release 1.1 views>

with two threads, in under a minute. ``scripts/trace_model_moves.py select`` picks the outputs from
the two slow models. ``scripts/trace_port_paths.tcl`` then times each release from its views (DEF
and slow SPEF) with the views' func constraints less the driving cells, as the models were
written, and reports the worst late path through each output for both output edges, with every
net on it. ``scripts/trace_model_moves.py trace`` compares the two paths stage by stage, compares
the nets of the two DEFs and the capacitance of each path net in the two SPEFs, and wrote the
tables below.

The models leave out the late derate of 1.05 that the constraints apply, so every path move is
divided by 1.05 before it is compared. Each path move then matches its model move at the 10 fF
load of the constraints to 0.34 ps at worst, and the traced path is the same pin for pin in both
releases for all 118 paths. The run stops if the gap exceeds 0.5 ps. It did so when we gave it the
release 1.0 model as the later one (``a path moved 44.95 ps apart from its model``), and the
timing script stops on an output that the layout lacks.

Across the whole layout, against release 1.0::

    nets of the later layout against the earlier: 591 new, 758 with other connections,
    963 rerouted with the same connections, 51799 unchanged, 294 removed;
    clock nets: 0 new, 0 joined, 17 rerouted, 2600 same, 0 removed

The 591 new and 758 reconnected nets are the 1,349 nets that the ECO stage routed. The other 963
were moved by the router to make room.

Causes
------

Every read data path is a scan flop (SDFHx1), an inverter (37 of the 48 are INVxp67) and the
output buffer at the west edge. None of the cells on the 118 paths was resized, and no clock net
gained or lost a pin. The only resized start cell that we met is a load beside a path (below).

*ECO load on the register output* (5 outputs, 19.8 to 49.9 ps). The flops behind ``ls0_req_ready``,
``ls1_req_ready``, ``dsc_ready``, ``axi_arvalid`` and ``scan_out[1]`` now also drive ECO gates. The
ready flops feed the new ``init_done`` terms (``eco_cell_547``, ``_550``, ``_554``),
``u_axi.ar_valid_q`` feeds ``eco_cell_552``, and ``g_lane[0].u_lane.s3[47]``, the last flop of scan
chain 1, feeds two gates of the ``held_data`` update (``eco_cell_96``, ``eco_cell_109``). Their output nets gained 2.7 to 5.0 fF and 8.8 to
26.9 um of wire, which costs the SDFHx1 19 to 46 ps. On ``scan_out[1]`` the start inverter
``_50762_`` on the same net was also resized from INVxp33 to INVx1 (SLVT), which adds 0.35 fF of
pin.

*Launch clock* (21 outputs, 15 of them read data bits). The clock nets on these paths kept their
pins and, but for two, their wires, and gained up to 1.09 fF of coupling to ECO nets routed beside
them. The gated read data clock of port 0 behind ``u_icg_copy1`` (``clknet_0__10531__copy1``,
+1.09 fF) launches eight ``ls0`` bits 4.4 to 5.0 ps later, that of port 1 behind ``u_icg_copy8``
(``clknet_0__10523__copy8``, +0.84 fF) twelve ``ls1`` bits 2.9 to 3.4 ps later, and the root net
``clknet_0_clk`` (+0.35 fF) adds up to 0.6 ps to every output. The router also rewired 17 clock
nets with their pins unchanged. One of them, ``clknet_7_23__f_clk`` (+4.35 um, +249 ohm,
+1.72 fF), clocks the AXI address, ID and valid flops and adds up to 2.7 ps to each of the six
AXI moves.

*Register output or inverter output net* (27 read data bits). Here a net of the path either was
rerouted by the router, 4.5 to 14.3 ps on 13 bits (``net1719`` of ``ls0_rsp_rdata[56]``: +5.3 um,
+1.19 fF, +11.8 ps behind an INVxp67), or kept its wires and gained coupling to changed nets
within 0.1 um on its layer, 4.2 to 17.7 ps on 14 bits. ``ls1_rsp_rdata[204]`` is the largest of
the latter::

    register net _02533_: +14.86 ps, cap +2.24 fF (pins +0.00, ground -0.30, coupling joined +2.57,
      new +0.35, rerouted -0.04, same -0.34), wires same
        coupling to _21574_ (joined) +0.53 fF
        coupling to _21674_ (joined) +0.52 fF

Nets such as ``_21574_`` gained a gate of the ``held_data`` update as a load (``eco_cell_198``,
which drives ``held_data[52]`` of lane 0) and were rerouted with it.

*Output net* (6 read data bits). The net from the output buffer to the pin was rerouted, by 0.6 to
10.5 um. On ``ls0_rsp_rdata[241]`` and ``[248]`` the added resistance (+122 and +163 ohm) shows
only at heavy loads. Their arcs move 1.6 and 2.8 ps at 10 fF, and 5.6 and 6.6 ps at 92 fF, the
table's largest load, which is where the models were compared.

Table
-----

``model`` is the worst move of the arc over its table, as ``make views-compare`` reports it, for
the edge that moved most. ``path`` is the move of the traced path without the derate, and
``clock``, ``register``, ``logic`` and ``output`` split it into the launch clock, the register's
output net, the nets between and the output net. A cell whose load did not change is counted with
the net whose slew moved it. ``heavy load`` is the model move at its worst less the move at
10 fF. ``net`` is the net behind the largest share. All figures are ps at SS.

======================  ====  =====  =====  =====  ========  =====  ======  ==========  ========================================  ================================
output                  edge  model  path   clock  register  logic  output  heavy load  cause                                     net
======================  ====  =====  =====  =====  ========  =====  ======  ==========  ========================================  ================================
``axi_arvalid``         fall  +49.9  +49.8  +3.2   +46.1     +0.5   +0.0    +0.0        register output: ECO load                 ``_08609_``
``scan_out[1]``         fall  +24.7  +24.2  +0.8   +23.6     +0.0   -0.2    +0.4        register output: ECO load                 ``_00307_``
``ls1_req_ready``       fall  +23.0  +23.0  +1.0   +22.2     -0.1   +0.0    +0.0        register output: ECO load                 ``_09170_``
``ls0_req_ready``       fall  +21.0  +21.0  +0.7   +20.5     -0.2   +0.0    +0.0        register output: ECO load                 ``_09165_``
``dsc_ready``           fall  +19.8  +19.8  +0.7   +19.0     +0.1   +0.0    +0.0        register output: ECO load                 ``_08680_``
``ls1_rsp_rdata[100]``  fall  +17.7  +17.6  +3.1   +7.7      +6.8   +0.0    +0.0        register output: wires beside it changed  ``_02429_``
``ls1_rsp_rdata[204]``  fall  +17.7  +17.7  +2.9   +14.9     -0.0   +0.0    -0.0        register output: wires beside it changed  ``_02533_``
``ls0_rsp_rdata[232]``  fall  +10.8  +11.0  +0.5   +9.4      +0.1   +1.0    -0.2        register output: wires beside it changed  ``_07489_``
``ls0_rsp_rdata[122]``  fall  +10.2  +10.1  +4.4   +5.8      +0.0   -0.1    +0.0        register output: wires beside it changed  ``_07379_``
``ls1_rsp_rdata[255]``  fall  +8.9   +8.9   +3.0   +6.0      +0.0   -0.1    +0.0        register output: wires beside it changed  ``_02584_``
``ls0_rsp_rdata[242]``  fall  +8.7   +8.8   +0.6   +8.3      -0.1   +0.0    -0.0        register output: wires beside it changed  ``_07499_``
``ls1_rsp_rdata[138]``  fall  +8.5   +8.5   +3.0   +5.5      -0.0   +0.0    +0.0        register output: wires beside it changed  ``_02467_``
``ls1_rsp_rdata[19]``   fall  +4.2   +4.2   +2.0   +2.2      +0.0   +0.0    +0.0        register output: wires beside it changed  ``_02348_``
``ls0_rsp_rdata[67]``   rise  +14.3  +14.1  +3.2   +0.0      +8.8   +2.1    +0.2        logic: rerouted                           ``net1731``
``ls0_rsp_rdata[56]``   rise  +12.5  +12.6  +0.8   +0.0      +11.8  +0.0    -0.1        logic: rerouted                           ``net1719``
``ls0_rsp_rdata[29]``   rise  +10.4  +10.7  +0.9   +0.0      +7.2   +2.6    -0.3        logic: rerouted                           ``net1689``
``ls0_rsp_rdata[46]``   rise  +7.9   +7.9   +0.8   +0.0      +7.2   -0.1    -0.1        logic: rerouted                           ``net1708``
``ls0_rsp_rdata[33]``   rise  +6.6   +7.2   +0.6   +0.1      +4.7   +1.9    -0.6        logic: rerouted                           ``net1694``
``ls0_rsp_rdata[36]``   rise  +5.9   +7.9   +0.7   +0.0      +3.9   +3.3    -1.9        logic: rerouted                           ``net1697``
``ls0_rsp_rdata[41]``   rise  +5.4   +5.6   +0.7   +0.0      +5.0   +0.0    -0.1        logic: rerouted                           ``net1703``
``ls0_rsp_rdata[32]``   rise  +5.4   +5.6   +0.8   +0.1      +3.6   +1.1    -0.2        logic: rerouted                           ``net1693``
``ls0_rsp_rdata[37]``   rise  +5.1   +5.4   +0.7   +0.5      +3.1   +1.1    -0.4        logic: rerouted                           ``net1698``
``ls0_rsp_rdata[49]``   rise  +4.6   +4.7   +0.7   +0.6      +3.3   +0.1    -0.0        logic: rerouted                           ``net1711``
``ls0_rsp_rdata[53]``   rise  +4.5   +4.6   +0.8   +0.0      +3.7   +0.1    -0.1        logic: rerouted                           ``net1716``
``ls1_rsp_rdata[12]``   rise  +14.3  +14.2  +3.0   +3.1      +8.0   +0.0    +0.0        logic: wires beside it changed            ``net1804``
``ls0_rsp_rdata[76]``   rise  +13.4  +13.5  +2.9   +0.1      +10.6  +0.0    -0.2        logic: wires beside it changed            ``net1741``
``ls0_rsp_rdata[127]``  rise  +10.2  +12.0  +1.0   +0.0      +7.2   +3.7    -1.8        logic: wires beside it changed            ``net1542``
``ls0_rsp_rdata[136]``  rise  +8.1   +8.1   +0.9   -0.1      +7.2   +0.1    +0.0        logic: wires beside it changed            ``net1552``
``ls0_rsp_rdata[31]``   fall  +7.9   +7.9   +1.0   +2.3      +4.6   +0.1    +0.0        logic: wires beside it changed            ``net1692``
``ls0_rsp_rdata[60]``   rise  +5.5   +5.6   +0.6   -0.1      +5.1   +0.0    -0.1        logic: wires beside it changed            ``net1724``
``ls0_rsp_rdata[75]``   fall  +11.0  +11.0  +0.7   +10.3     +0.0   +0.0    -0.0        register output: rerouted                 ``_07332_``
``ls1_rsp_rdata[189]``  fall  +7.4   +7.4   +3.4   +3.9      +0.1   +0.0    +0.0        register output: rerouted                 ``_02518_``
``ls0_rsp_rdata[2]``    fall  +9.4   +8.4   +2.7   -0.0      +0.0   +5.7    +1.2        output net: rerouted                      ``ls0_rsp_rdata[2]``
``ls0_rsp_rdata[234]``  fall  +6.3   +5.1   +0.5   +0.0      +0.0   +4.7    +1.2        output net: rerouted                      ``ls0_rsp_rdata[234]``
``ls0_rsp_rdata[39]``   fall  +6.0   +5.9   +1.0   +0.0      +0.0   +5.0    +0.2        output net: rerouted                      ``ls0_rsp_rdata[39]``
``ls0_rsp_rdata[22]``   fall  +5.6   +4.1   +0.8   +0.0      +0.0   +3.3    +1.7        output net: rerouted                      ``ls0_rsp_rdata[22]``
``ls0_rsp_rdata[20]``   rise  +9.2   +9.1   +5.0   -0.0      +4.2   -0.0    +0.0        launch clock                              ``clknet_0__10531__copy1``
``ls0_rsp_rdata[19]``   rise  +9.2   +9.1   +4.5   +0.8      +3.9   -0.0    +0.0        launch clock                              ``clknet_0__10531__copy1``
``ls0_rsp_rdata[14]``   rise  +7.9   +7.9   +4.7   +0.0      +3.1   +0.1    +0.0        launch clock                              ``clknet_0__10531__copy1``
``ls1_rsp_rdata[78]``   fall  +6.9   +7.0   +3.4   +3.4      +0.0   +0.1    +0.0        launch clock                              ``clknet_0__10523__copy8``
``axi_arid[2]``         rise  +6.3   +6.3   +3.2   +0.0      +3.0   +0.0    +0.0        launch clock                              ``clknet_7_23__f_clk``
``ls0_rsp_rdata[21]``   fall  +6.0   +6.0   +2.6   +2.2      +1.2   +0.0    +0.0        launch clock                              ``clknet_leaf_1__10531__copy5``
``ls1_rsp_rdata[32]``   fall  +5.9   +5.9   +3.0   +2.8      +0.1   +0.0    +0.0        launch clock                              ``clknet_0__10523__copy8``
``ls1_rsp_rdata[17]``   fall  +5.8   +5.8   +3.0   +2.9      -0.0   +0.0    +0.0        launch clock                              ``clknet_0__10523__copy8``
``ls1_rsp_rdata[136]``  rise  +5.7   +5.7   +3.0   -0.1      +2.9   +0.0    +0.0        launch clock                              ``clknet_0__10523__copy8``
``axi_araddr[6]``       fall  +5.6   +5.5   +3.2   +2.4      -0.0   -0.1    +0.0        launch clock                              ``clknet_7_23__f_clk``
``ls0_rsp_rdata[192]``  fall  +5.4   +5.4   +4.4   +1.0      +0.1   +0.0    +0.0        launch clock                              ``clknet_0__10531__copy1``
``scan_out[4]``         fall  +5.0   +6.6   +2.9   +1.7      +0.0   +2.0    -1.3        launch clock                              ``clknet_7_52__f_clk``
``ls1_rsp_rdata[13]``   rise  +4.9   +4.9   +3.0   +0.0      +1.9   -0.0    +0.0        launch clock                              ``clknet_0__10523__copy8``
``ls0_rsp_rdata[55]``   rise  +4.9   +4.9   +2.1   +1.4      +1.4   -0.1    -0.0        launch clock                              ``clknet_leaf_0__10531__copy12``
``axi_araddr[13]``      fall  +4.9   +4.8   +3.1   +0.1      +1.6   -0.1    +0.0        launch clock                              ``clknet_7_23__f_clk``
``ls0_rsp_rdata[0]``    rise  +4.6   +4.7   +4.8   +0.0      -0.1   +0.0    +0.0        launch clock                              ``clknet_0__10531__copy1``
``ls0_rsp_rdata[10]``   rise  +4.6   +4.6   +4.7   -0.1      +0.0   -0.0    +0.0        launch clock                              ``clknet_0__10531__copy1``
``ls0_rsp_rdata[17]``   rise  +4.6   +4.7   +4.6   +0.1      +0.0   +0.0    +0.0        launch clock                              ``clknet_0__10531__copy1``
``axi_awaddr[30]``      fall  +4.6   +4.6   +3.2   +1.1      +0.2   +0.0    +0.0        launch clock                              ``clknet_7_23__f_clk``
``ls1_rsp_rdata[14]``   fall  +4.6   +4.6   +3.0   +1.5      +0.1   +0.0    +0.0        launch clock                              ``clknet_0__10523__copy8``
``axi_araddr[27]``      rise  +4.2   +4.2   +3.1   +0.1      +1.0   +0.0    +0.0        launch clock                              ``clknet_7_23__f_clk``
``ls0_rsp_rdata[248]``  fall  +6.6   +2.8   +0.7   -0.1      +0.0   +2.2    +3.8        output net at heavy load: rerouted        ``ls0_rsp_rdata[248]``
``ls0_rsp_rdata[241]``  fall  +5.6   +1.6   +1.0   +0.0      -0.1   +0.8    +3.9        output net at heavy load: rerouted        ``ls0_rsp_rdata[241]``
======================  ====  =====  =====  =====  ========  =====  ======  ==========  ========================================  ================================

========================================  =======  ================
cause                                     outputs  model moves (ps)
========================================  =======  ================
register output: ECO load                 5        +19.8 to +49.9
register output: wires beside it changed  8        +4.2 to +17.7
logic: rerouted                           11       +4.5 to +14.3
logic: wires beside it changed            6        +5.5 to +14.3
register output: rerouted                 2        +7.4 to +11.0
output net: rerouted                      4        +5.6 to +9.4
launch clock                              21       +4.2 to +9.2
output net at heavy load: rerouted        2        +5.6 to +6.6
========================================  =======  ================

What was not checked
--------------------

- Only the slow corner was traced. The fast model's clock-to-output arcs moved by up to 21.1 ps
  and were not traced.
- Only the worst path through each output and edge was compared. Stage moves come from the timing
  report, which gives arrivals to 0.1 ps.
- Coupling counts as grounded capacitance, as in the timing itself, so no crosstalk delay was
  computed. The neighbour test looks at the same layer only. Part of the added capacitance of an
  unchanged wire is ground capacitance in the parasitics rather than coupling to a named net, so
  its split among the neighbours is not known.
- The integration notes give the ``axi_arvalid`` register 30 ps on the block's own timing. With
  the views' constraints its path moved 47.2 ps rising and 52.3 ps falling with the derate (45.0
  and 49.8 ps without). The two figures were not reconciled.
