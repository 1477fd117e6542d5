Port buffers
============

The second whole run failed sign-off's port buffer item on ``axi_awready``, which reached an
AO221 with no buffer between. We rebuilt that layout from the same commits (RTL 53e4ce9, flow
8e31921) and read the port nets after every placement step. The rebuild reproduced the second
run, down to the clock report's 41.0 ps.

Cause
-----

Port buffering does buffer the input. Run by hand on the database of the I/O placement step, it
gave ``axi_awready`` the buffer ``input97``::

    [INFO RSZ-0027] Inserted 1018 BUFx3_ASAP7_75t_SL input buffers.
    [INFO RSZ-0028] Inserted 923 BUFx3_ASAP7_75t_SL output buffers.
    SHOW axi_awready: input97(BUFx3_ASAP7_75t_SL)

Timing-driven global placement then rebuffers the port nets and keeps what it did, and there
it took that buffer out again. At the end of global placement the three AXI ready inputs read:

==================  ==========================================
port                load of the port net after global placement
==================  ==========================================
``axi_awready``     ``_63303_/B2`` (AO221x1), no buffer
``axi_wready``      ``rebuffer6732`` (INVx4, an inverter)
``axi_arready``     ``rebuffer2037`` (BUFx3)
==================  ==========================================

The hook that kept the port nets from then on ran after that, so it froze the fault in place.

Fix
---

``flow/port_buffers.tcl`` runs after global placement and the scan stitch, and finds the ports
by query (every port on a signal net except the clock sources). It leaves each input driving
exactly one buffer and each output driven by one, inserting a buffer beside the port wherever
that does not hold, and then keeps the port nets, so that no later repair can move a load onto
them. The global route hook runs the same script as a check after the last repair, and the
check stops the flow on any port that has more or other than one buffer. In the rebuilt layout
it inserted 56 buffers: on the 32 constant AXI outputs, which came straight from tie cells, on
the three AXI ready inputs above, and on ``axi_bid``, ``axi_bresp`` and ``axi_rresp`` bits
whose port nets led to rebuffer inverters::

    port buffers: 2021 ports, 56 buffers inserted, 0 faults     (global placement)
    port buffers: 2021 ports, 0 buffers inserted, 0 faults      (global route, check only)

To see the check fail, we took the port buffer of ``dsc_valid`` out of that database again and
ran the script in check mode::

    port buffer fault: dsc_valid meets _47357_ (AND2x6_ASAP7_75t_L), not a buffer
    port buffers: 2021 ports, 0 buffers inserted, 1 faults
    Error: port buffers: 1 ports without exactly one buffer

=======================  ================  ================
                         second run        port buffer step
=======================  ================  ================
ports without a buffer   1 (axi_awready)   0
setup at SS, flow        +17.1 ps          +17.5 ps
clk skew at SS           52.8 ps           44.8 ps
=======================  ================  ================

Setup is the flow's own figure after routing, on the slow corner. Sign-off's port buffer item
was not run on this layout alone. It ran in the closing run.
