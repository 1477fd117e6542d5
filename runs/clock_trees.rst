Clock trees
===========

Our clock report holds every register of a tree to 30 ps from the tree's mean arrival, at SS
and at FF, on extracted wires (the spm_cache specification derives the figure in section
Clocking and timing budgets). The second whole run had one clk register 41.0 ps from the mean
at SS, and the first 23.5 ps. The rebuilt second run reproduced the 41.0 ps exactly.

Cause
-----

The late registers of each run sat at the end of a long clock wire that crossed or ran along a
bank, and each time behind a gate or a leaf far from its registers.

========================  ===========================================  ========================================  =========
run                       latest clk register at SS                    branch                                    from mean
========================  ===========================================  ========================================  =========
second run, rebuilt       ``g_channel[0].u_channel.access5_pair``      leaf ``clkbuf_leaf_111_clk`` (BUFx16f)    +41.0 ps
                          at (126.3, 167.4)                            at (167.6, 166.9), 4 sinks, 41 um away
                                                                       across the north bank row
port buffer step          ``g_mshr[1].u_mshr.g_beat[1].data_q[97]``    gate ``g_mshr[1].u_mshr.g_beat[1]``       +32.5 ps
                          at (123.8, 121.8), lo channel                in the hi channel at (167.4, 83.7), leaf
                                                                       at (130.1, 95.3) with sinks from
                                                                       y = 78.6 to 121.8
sink clusters of 20 um    ``u_writeback.g_beat[1].data_q[120]``        gate ``u_writeback.g_beat[1]`` in the     +43.0 ps
(run2)                    at (127.9, 97.7), lo channel                 hi channel, compact leaves whose inputs
                                                                       arrive 40 ps after the other leaves'
========================  ===========================================  ========================================  =========

Every clock gate of a 256-bit register drives 256 to 317 registers. The registers of a beat
buffer spread over both bank channels and the east strip (x = 97 to 210 um, y = 4 to 170 um),
and those of a port queue entry over the whole west side. Global placement puts the gate at
the centre of its registers, often in the hi channel, and the tree builder reaches the lo
channel's half over a bank. Bounding the leaf clusters to 20 um made the leaves compact, but
the gated branch as a whole still came late. The tree builder's own option to copy clock gates
made no copy here.

Fix
---

``flow/pre_cts.tcl`` now splits every clock gate whose registers spread beyond 40 x 40 um. The
registers are halved by position along the longer side until each group fits, and each group
after the first gets a copy of the gate with the same inputs, placed at the group's centre.
In run e4 the 23 gates became 575 (552 copies). The tree's sink clusters stay bounded at 20 um.

========================  ==========  ==========  ==========  ==========  ===========
run                       SS mean     SS max      FF max      setup       hold buffers
                          (ps)        from mean   from mean   (flow, SS)  after tree
========================  ==========  ==========  ==========  ==========  ===========
port buffer step          277.1       +32.5       +22.1       +17.5 ps    5,257
sink clusters of 20 um    282.1       +43.0       not read    -16.5 ps    5,210
gates split (e4)          292.4       +26.9       +14.9       +14.6 ps    4,220
========================  ==========  ==========  ==========  ==========  ===========

Run e4 is the closing configuration before its whole run. Run2 also had the fanout limit of
32, which moved setup by itself. The split gates' enable nets carry up to 43 gate inputs, and
their paths are repaired like others.
