First placement and global route
================================

Netlist: the RTL of commit faa52f0 as synthesized at the slow corner (33,894 cells,
8,915 flops, netlist sha256 794f6a584b98...). Flow: ``flow/`` at this record, slow corner
only, through ``grt`` with congestion allowed so that the reports are written.

Floorplan
---------

Fifty-two percent of the core would give a core 167.0 um tall, under the two bank rows, so the
rows set the height (the case of DR-12). The die is 216.702 x 173.340 um (1.2502:1), the core
212.382 x 169.020 um, and the starting utilization is 50.8 %. This is a listed miss of the
52 % target with that cause. ``scripts/check_floorplan.py`` passes on the placed DEF::

    ok    outline 216.702 x 173.340 um, ratio 1.2502 (target 1.25)
    info  placed utilization 52.1% of the 35897 um2 core
    ok    starting utilization 50.8% (target 52.0%), below it because the two bank rows set the core height (listed miss)
    ok    keep-out holds no cells and no M1-M5 shapes
    ok    pins by edge: 1154 west, 676 east, 155 north, 39 south

Cause and fix
-------------

With the flow's stock macro halo of 10 um, the macro step put a soft placement blockage 10 um
wide round every macro. The 12 um channels between the banks were covered, so global placement
left the collars and pair muxes west of the bank rows, and every bank pin they drive crossed the
westmost bank on M6, the only east-west layer over a bank row. We placed the macros ourselves, so
the halo is now 1 um (``MACRO_PLACE_HALO``), the same as the rows' halo.

================================  =============  ==========
                                  halo 10 um     halo 1 um
================================  =============  ==========
nets over u_bank_h0_p0_w0 on M6   1,122          920
nets over u_bank_h1_p0_w0 on M6   1,111          910
M6 overflow (tracks)              24,917         10,037
all layers overflow (tracks)      27,785         10,875
setup WNS / TNS (ps)              -77.6 / -1937  -0.4 / -0.4
hold WNS (ps)                     +0.7           +1.5
instances at global route         63,263         62,703
================================  =============  ==========

The run with the 10 um halo had the grid before the changes in the power grid drop estimate,
whose signal layers are the same. Over each bank there are 1,313 M6 tracks and 1,121 of them are
clear of the power straps. The
other banks carry 378 to 529 nets. The placed design met timing before the clock tree (WNS
+9.9 ps).

What is open
------------

The two westmost banks still carry about 915 nets, where the router keeps a quarter of the
tracks in reserve and about 840 are usable, so global route overflows on M6 over those two banks
only. The budget of about 540 nets over a bank (Architecture plan, Floorplan, power and clock,
and DR-11) counts one port write bus and one read bus per channel. It leaves out the uncached
load and store data (256 bits each way between the AXI strip and the ports), which must cross a
bank row too. After synthesis flattens the bank channel, the port-side bus select and the pair
mux are merged, so some bits cross as two or three nets. Confining the channel logic or the AXI
data registers to regions was tried on an earlier synthesis of the same RTL and raised the
crossings, so it is not in the flow.

Not checked here: detailed routing, the fast corner, scan stitching (each scan flop's SI takes
its own QN until the chains are stitched), and the hold buffers, 14,956 of them after the clock
tree and global route, which take the design well past the planned 47,000 cells.
