=============================
spm_cache integration notes
=============================

spm_cache is hardened flat as one block, and the cluster top places it four times, once beside each vector core. These notes cover what the top needs to place, power, clock and test it. Behaviour at the ports is in the spm_cache interface specification, and the design behind it in the spm_cache specification. Coordinates are in um from the block's origin at its south-west corner.

Release 2.2
===========

Release 2.2 is the block laid out again from its RTL (record Release 2.2), and it replaces release 2.1 at the chip top. The outline, the 2,026 pins with their layers, shapes and order, and the places of the 12 macros are those of releases 1.2 to 2.1, which sign-off's frozen check confirms against the release 1.2 layout. It fixes two faults that lost data (design review, W-8 and W-9) and reads a new IDCODE, 32'h3535_0001 (version 4'h3).

What the top needs to change:

* the block's netlist, GDS and timing models (``make views``), since every path was laid out again. The top should rerun its own flat timing with them.
* the expected IDCODE of the tester and of the chip-level JTAG chain description.
* the test patterns, which are made for the new netlist (section Scan).

The supply pins and straps, the keep-out, the BIST procedure's steps and timing and the scan chain count and lengths (16 chains of 575 and 576 flops) are as before. The bump array that the drop analysis assumes is now the chip's shared 50 um array (section Power), and the block leaves the top the share of the drop given there. The views were not compared with those of release 2.1.

Release 2.1
===========

Release 2.1 is a metal-only ECO on the routed release 2.0 layout (record Release 2.1). Every cell, fill cell, macro, pin and clock tree cell of release 2.0 keeps its master and place, which sign-off's frozen check confirms against the 2.0 layout, so only the metal and via masks change. It fixes W-7, by which one MSHR could hold the writeback buffer away from the other for as long as it kept evicting dirty lines, and it gives the block its own IDCODE.

The IDCODE now tells the releases apart. Releases 1.0 to 2.0 read 32'h1535_0001, and 2.1 reads 32'h2535_0001, with version 4'h2 in bits 31 to 28 (interface specification, section IDCODE by release). A tester program that checks the IDCODE in the first step of the BIST procedure must expect the new value, and a chip-level JTAG chain description that lists the block's IDCODE must be updated. The ``ID`` register of the register map is unchanged.

What the top needs to change:

* the block's netlist, GDS and timing models (``make views``), since 16 spare cells are now wired in and 38 nets were routed again. The LEF abstract is unchanged pin for pin.
* the expected IDCODE of the tester and the chain description.
* the metal and via masks listed in the record, section Masks. The base layers are those of release 2.0.

Nothing else changes: outline, pins, pin order, supply pins and straps, keep-out, bump plan, clock latencies at the ports, the BIST procedure's steps and timing, and the scan chains (16 chains of 575 and 576 flops). The spare cells that the ECO uses are gates and tie cells, no spare flop, so no register is added and every flop stays in its chain.

``make views-compare`` against the release 2.0 views finds the same 5,982 arcs in both models and the 2,026 abstract pins unchanged. Each arc is taken by the worst value of its tables, and a negative move is faster:

=============================== ============ ==================== ====================
arcs                            port group   slow corner          fast corner
=============================== ============ ==================== ====================
setup at inputs                 ``ls*_req``  -1.32 to +1.13 ps    -1.06 to +0.59 ps
hold at inputs                  ``ls*_req``  -1.02 to +1.21 ps    -0.52 to +0.93 ps
clock to output                 ``ls*_rsp``  -0.78 to +3.27 ps    -0.35 to +1.54 ps
minimum period of ``tck``                    +143.72 ps           +64.03 ps
every other arc                              within 0.02 ps       within 0.02 ps
=============================== ============ ==================== ====================

The ``tck`` period arc is the longest register-to-register path on ``tck``, which now runs through the spare gates that give the IDCODE's version bits. It stays far below the 40 ns period. The port arcs that moved by more than a picosecond belong to ``ls0_rsp_rdata[8]``, ``[98]``, ``ls1_rsp_rdata[237]``, ``ls0_req_wdata[71]`` and ``ls1_req_wdata[118]``. None moved by more than 4 ps, the threshold of ``make views-trace``, so their paths were not traced. The ECO routed 38 nets again, neighbours of the patched nets among them, which is the likely cause.

The ECO took 15 spare gates and one spare tie-high cell from groups 13, 21, 42 and 50 (record Release 2.1, section Spares). After it, 62 of the 65 groups still hold an unused cell of every kind, for the next metal-only ECO.

Release 2.0
===========

Release 2.0 is the block laid out again from its RTL (record Release 2.0), and it replaces release 1.2 at the chip top without a change there. The outline, the 2,026 pins with their layers, shapes and order, and the places of the 12 macros are those of release 1.2, which sign-off's frozen check confirms against the release 1.2 layout, and the LEF abstract compares equal pin for pin. The top must read the new views, since every path was laid out again, and should rerun its own flat timing with them. Nothing else changes for it. The supply pins and straps, the keep-out, the bump plan, the tester's BIST procedure and the scan chains (16 chains of 575 and 576 flops) are as before.

The block now carries 65 groups of spare cells for metal-only ECOs (specification, section ECO readiness). They are plain standard cells inside the outline, tied off, and need nothing from the top. A later metal-only ECO of the block changes its netlist and views but keeps its base layers, so a top that holds the block's GDS as a reference only needs the block's new metal and via layers.

``make views-compare`` against the release 1.2 views finds the same 5,982 arcs in both models and the 2,026 abstract pins unchanged. The arcs moved by far more than in the two ECO releases, because every port register was placed again against the fixed pins. Each arc is taken by the worst value of its tables, and a negative move is faster:

============================== ========== ======================= =======================
port group                     arc        slow corner             fast corner
============================== ========== ======================= =======================
``ls0_req_*``, ``ls1_req_*``   setup      -91.1 to +154.0 ps      -52.5 to +90.6 ps
                               hold       -141.1 to +49.1 ps      -75.7 to +17.1 ps
``ls0_rsp_*``, ``ls1_rsp_*``   clock-out  -292.1 to +121.3 ps     -170.0 to +61.9 ps
``axi_ar*``, ``axi_aw*``,      clock-out  -223.9 to +319.8 ps     -129.2 to +250.7 ps
``axi_w*``
``axi_r*``, ``axi_b*``         setup      -41.6 to +178.9 ps      -14.2 to +83.5 ps
                               hold       -158.4 to +31.8 ps      -72.5 to +7.6 ps
``dsc_*``                      setup      -91.5 to +87.6 ps       -44.4 to +54.3 ps
                               hold       -10.9 to +32.1 ps       -14.7 to +8.9 ps
                               clock-out  -60.6 to 0 ps           -39.2 to 0 ps
``cfg_*``                      setup      -31.0 to +15.4 ps       -20.6 to +7.8 ps
                               hold       -6.9 to +28.8 ps        -1.1 to +17.9 ps
                               clock-out  0 to +68.9 ps           0 to +32.7 ps
``scan_out*``                  clock-out  -404.5 to +90.2 ps      -335.2 to +28.1 ps
TAP (``tdi``, ``tms``,         setup      -18.3 to +93.2 ps       -5.0 to +46.3 ps
``trst_n``, ``tdo``)           hold       -31.9 to 0 ps           -16.7 to 0 ps
                               clock-out  +12.8 ps                +23.2 ps
clock tree paths               latency    -29.8 to +57.8 ps       not compared by group
============================== ========== ======================= =======================

The largest moves are clock-to-output arcs of ports whose register now stands at another distance from its pin. ``axi_araddr[25]`` is 319.8 ps slower at SS: its register ``u_axi.ar_address_q[25]`` lies 238 um from the pin in the south-east corner, against 209 um in release 1.2, and its path crosses the bank rows. ``ls1_rsp_rdata[252]`` is 292.1 ps faster, since its register moved from 169 to 92 um east of its pin on the west edge. The input arcs moved the same way. The block's own sign-off holds every port to its budget in both directions (the constrained and slack checks of record Release 2.0), with the least output setup margin +136.6 ps at SS (``axi_awaddr[21]``), so the arcs stay inside the budgets that the top planned with. The minimum TCK period fell by 438.8 ps and the clk minimum period by 27.5 ps. No arc is new and none is gone, so ``release/1.2/model_changes.txt`` still lists the only arc that release 1.2 added against earlier releases. The read-back of the release 2.0 views against the block passed 79 checks, with a largest gap of 0.41 ps.

Release 1.2
===========

Release 1.2 is the routed layout of release 1.1 with a functional ECO for review findings W-3, W-4 and W-5 (record Release 1.2). Again nothing physical changed for the top. The outline, the pins and their order and the place of every release 1.1 cell are as they were, which sign-off's frozen check confirms against the release 1.1 DEF, and the 2,026 pins of the LEF abstract are unchanged. The ECO replaced 16 combinational cells, added 50 cells beside their loads and two clock inverters on the TCK tree, and moved five TAP flops onto those inverters. The tester's BIST procedure and its table are unchanged, since TDO and the other TAP pins behave exactly as before. Only the core sees start half a TCK cycle earlier.

``make views-compare`` against the release 1.1 views (each arc by the worst value of its tables):

============================= ===================== =====================
arcs                          slow corner           fast corner
============================= ===================== =====================
setup at inputs               -5.1 to +6.4 ps       -5.6 to +4.5 ps
hold at inputs                -5.6 to +1.4 ps       -4.0 to +0.7 ps
clock to output               -45.7 to +19.8 ps     -19.1 to +9.6 ps
clk and cfg_clk tree paths    under 0.1 ps          under 0.1 ps
tck tree paths                +26.6 to +28.5 ps     +27.7 to +28.9 ps
============================= ===================== =====================

``axi_arvalid`` is back where release 1.0 had it: its register drives the port's buffer alone, and the ECO gate that release 1.1 hung on it now hangs on an inverter tapped off the register's output inverter. Against release 1.0 its clock-to-output is up to +4.7 ps at SS and +2.0 ps at FF (release 1.1: +49.9 ps and +21.1 ps). Against release 1.1 four read data bits moved by more than 4 ps at SS, ``ls0_rsp_rdata[29]`` +19.8 ps, ``[41]`` +15.5 ps, ``[53]`` +5.8 ps and ``[82]`` +4.3 ps. ``make views-trace`` finds the register-side nets of the first three rerouted by the router, ``net1689`` of bit 29 by 14.6 um and 385 ohm more, to make room for the ECO's nets in port 0, and new wires beside the fourth. ``ls0_req_wdata[102]`` moved by up to 6.4 ps on setup and 5.6 ps on hold for the same reason.

The TCK arcs changed with W-4. The IR and ``MBIST_CTRL`` flops run on the falling TCK edge through the new inverters, so the tck clock tree paths are 28.5 ps longer, the model has a new recovery check of ``trst_n`` against the falling TCK edge (listed in ``release/1.2/model_changes.txt``, which ``make views-compare`` reads), and the minimum TCK period rises by 509 ps because of the half-cycle paths into and out of those flops. It stays far below the 40 ns period. The models give the clock tree paths of the falling-edge flops as a negative-unate group of their own. ``make views-check`` reads that group back too, and the read-back of the release 1.2 views against the block passed 79 checks, with a largest gap of 0.69 ps. The top should read the release 1.2 models.

Release 1.1
===========

Release 1.1 is the routed layout of release 1.0 with a functional ECO for review findings W-1 and W-2 (record Release 1.1). For the top, nothing physical changed. The outline, the pins and their order, the clock tree and the place of every release 1.0 cell are as they were, which sign-off's frozen check confirms against the release 1.0 DEF, and the 2,026 pins of the LEF abstract are the same shapes on the same layers. The ECO replaced 294 combinational cells and added 591, all in free sites beside their loads, and 104 start cells changed in place to cells of the same footprint.

The timing models moved by a few picoseconds. ``make views-compare`` (``scripts/compare_models.py``) compares the release 1.0 and 1.1 models arc by arc, each arc by the worst value of its tables:

============================= ===================== =====================
arcs                          slow corner           fast corner
============================= ===================== =====================
setup at inputs               -4.3 to +9.6 ps       -2.0 to +4.6 ps
hold at inputs                -9.4 to +4.2 ps       -4.5 to +1.9 ps
clock to output               -3.7 to +49.9 ps      -1.6 to +21.1 ps
clock tree paths              up to +1.6 ps         up to +0.8 ps
============================= ===================== =====================

The one large move is the clock-to-output arc of ``axi_arvalid``. Its register ``u_axi.ar_valid_q`` now also drives an ECO gate, so its output is 30 ps slower at SS on the block's own timing, and the port still keeps 118 ps of its output budget there. The ready outputs, whose logic the ECO changed, are up to 23 ps slower at SS (``ls1_req_ready`` 23, ``ls0_req_ready`` 21, ``dsc_ready`` 20), 48 bits of ``ls0_rsp_rdata`` and ``ls1_rsp_rdata`` up to 18 ps, and ``scan_out[1]`` 25 ps. Five AXI address and ID bits and ``scan_out[4]`` moved by up to 6 ps at SS, and every other clock-to-output arc there by less than 4 ps. Every arc that moved by more than 4 ps is traced in the record Model moves of release 1.1. The ready outputs and ``scan_out[1]`` moved as ``axi_arvalid`` did, because their registers now drive ECO gates. The read data bits moved through capacitance that the incremental routing added to the nets of their paths, where a net was rerouted or new wires run beside it, and through up to 5 ps of later launch clock, since ECO nets now run beside the gated clock nets of the ports. No clock net gained a pin and no cell on these paths was resized, but the router rewired 17 clock nets with their pins unchanged. The read-back of the 1.1 views against the 1.1 block passed (75 checks, largest gap 0.69 ps). The top should read the release 1.1 models rather than reuse the release 1.0 ones.

Views
=====

The hand-off views come from the final routed database. ``make views`` writes them into ``build/views/`` in about two minutes, and ``make views-check`` reads them back in about two more (both with four threads).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``spm_cache.gds``
     - The flow's final GDS, with the standard cells as instances of the kit's layouts and the 12 SRAMs as empty cells.
   * - ``sram_layouts.txt``
     - The cells that the GDS places but does not draw, with their counts. The kit ships ``fakeram_256x128`` and ``fakeregfile_64x64`` as LEF, Liberty and Verilog with empty GDS stubs, so the top's merge must bring a layout for each.
   * - ``spm_cache.v``
     - Final routed netlist with scan flops, lockup latches, clock tree and hold buffers
   * - ``spm_cache.pg.v``
     - The same netlist with the ``VDD`` and ``VSS`` connections and the tap, filler and decap cells, for the top's LVS
   * - ``spm_cache.def``
     - Final routed layout
   * - ``spm_cache.lef``
     - Abstract of the block (see below)
   * - ``spm_cache.slow.lib``, ``spm_cache.fast.lib``
     - Timing models, one for each corner, each written in a session of its own from the func constraints without driving cells
   * - ``spm_cache.slow.spef``, ``spm_cache.fast.spef``
     - Parasitics of the routed block
   * - ``constraints/MODE.CORNER.sdc``
     - The constraints of the modes func, bist, shift and capture at each corner, readable without sign-off's helper (see below)
   * - ``scan_chains.tsv``
     - One line per scan flop: chain, order, flop, cell, clock, edge, lockup and the polarity of the ``scan_in`` bit it holds
   * - ``bist_procedure.rst``
     - A copy of the spm_cache BIST procedure, when the repository has it

The SRAM views of the kit are typical only, so every timing and power figure that passes through a macro is an estimate.

Abstract
--------

The abstract blocks every layer over the whole die, because the block's wiring fills it, with two exceptions. The keep-out is open on M1 to M5, and the M8 and M9 straps of ``VDD`` and ``VSS`` are pins. The gaps between the straps stay blocked, so the top joins the straps and routes nothing else on M8 and M9. Signal pins are on M4 and M5 as listed under Outline and pins.

Note that M6 and M7 stay blocked over the keep-out, where the block's wires cover about a third of each. The monitor's wires therefore cannot leave the opening upward through the abstract, and how they leave it is not settled yet.

Timing models
-------------

The models' clock-to-output arcs and clock tree paths are nominal, while their setup and hold already carry the block's derates. The top must derate the block's cells by the same 5% early and late as its own, and the models then agree with the block. With ideal clocks the top's timer takes the clock to reach the block's registers at time zero, and moves each copy's clock pin early by the insertion of the model's clock tree paths.

Mode constraints
----------------

The mode constraints in the repository count the port budgets from the clock arrival at a reference register that sign-off's helper picks near the mean. ``make views`` measures that arrival in each mode at each corner, and writes constraints that any timer reads. Each clock gets a virtual twin (``clk_ports`` for ``clk``) whose source latency is the measured arrival, early and late, the port delays name the twin, and every exception that names a clock names its twin too. We use a twin rather than adding the arrival to the port delays, because ``set_max_delay -ignore_clock_latency`` must drop the arrival as it drops the reference register's. Added to the delays, it gave the reset-to-output paths 280 ps of room that sign-off does not give.

Against sign-off's own constraints, the plain files give the same slack at every input. At outputs they are stricter by the common-path credit that the reference register earns, which is at most the early-to-late spread of its arrival (45 ps for ``clk`` at the slow corner).

Read-back
---------

``make views-check`` compares the views with the routed database at both corners, and fails on any miss:

- two copies of the block, from the abstract and the model, link in a test top;
- every port check that the block's own timing makes in the func mode has an arc of that side in the model;
- at 16 sample ports on the four edges (``ls*``, ``axi*``, ``dsc*``, ``cfg*``, ``tdi``, ``tms`` and ``tdo``), setup and hold at inputs and clock-to-output at outputs agree between the test top and the block within 2 ps, with zero external delay and no uncertainty;
- the earliest and latest clock arrival at the registers and macros of each clock, rising and falling, agrees with the model's clock tree paths within the same 2 ps;
- the plain mode constraints give every port the slack of sign-off's constraints, within the common-path credit above;
- where the abstract leaves a layer open the GDS has no metal, and every pin of the abstract lies on metal.

The largest gap between the models and the block has been 0.5 ps, in the clock-to-output arcs. The tolerance of 2 ps leaves room for interpolation in the models' tables and still catches a missing derate, which is 5% of a 300 ps insertion. Sign-off reads these views only at the top, where it compares their pins and corners, and the read-back does not repeat that.

Outline and pins
================

The die is 216.702 x 173.340 um (37,563 um²) and the core 212.382 x 169.020 um, with 2.16 um on every side. The outline was fixed at RTL freeze (commit 53e4ce9). Standard cells with the scan flops, taps and macros fill 52.0% of the core at the floorplan, measured as sign-off counts it (run ``third_signoff``).

Pins sit on M4 on the west and east edges and on M5 on the north and south edges, in the regions below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 28 12

   * - edge
     - pins
     - region (um)
     - count
   * - west
     - ``ls0_*``
     - y = 92.670 to 171.340
     - 576
   * - west
     - ``clk``, ``rst_n``
     - y = 80.670 to 92.670
     - 2
   * - west
     - ``ls1_*``
     - y = 2.000 to 80.670
     - 576
   * - east
     - ``axi_*``
     - whole edge
     - 676
   * - north
     - ``cfg_*`` (with ``cfg_clk`` and ``cfg_rst_n``) and ``dsc_*``
     - x = 2.000 to 99.440
     - 155
   * - south
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_*``, ``test_mode``
     - x = 2.000 to 99.440
     - 39

North and south pins stay west of the bank rows, which start at x = 103.440. Every load/store, AXI and descriptor port is registered just inside its edge, so the top sees a flop behind each budget.

Keep-out
========

The block leaves a 24 x 24 um hole for the chip's thermal and process monitor, at x = 74.628 to 98.628 and y = 74.520 to 98.520. It holds no cells and no M1 to M5 shapes, and no cell row comes within 0.6 um of it. The block's M6 to M9 power grid and some of its M6 and M7 signal wires pass over the hole. How the monitor's own wires reach it is for the top to choose within M1 to M5 inside the hole.

Power
=====

The block is fed only from bumps, through an M8/M9 mesh (M8 2.0 um every 6.25 um, M9 4.0 um every 12.5 um). The bumps are the chip's array, which both rails share. It has a 50 um pitch, is centered on the block and alternates VDD and VSS in x and y. That puts five columns at x = 8.351 + 50i and four rows at y = 11.670 + 50j on the die, with VDD where i + j is even, 10 bumps a rail.

Each bump feeds the mesh at one point on the nearest M9 strap of its own net. The VDD straps lie at x = 6.25 + 12.5k and the VSS straps halfway between, so a VDD point is 2.101 um west of its bump's center and a VSS point 4.149 um east, at the bump's own y. The bump pads must reach these straps, which a pad of 4.3 um or more across does.

============ ======== ======================== ===========================
rail         y (um)   bump centers, x (um)     feed points, x (um)
============ ======== ======================== ===========================
VDD          11.670   8.351, 108.351, 208.351  6.250, 106.250, 206.250
VDD          61.670   58.351, 158.351          56.250, 156.250
VDD          111.670  8.351, 108.351, 208.351  6.250, 106.250, 206.250
VDD          161.670  58.351, 158.351          56.250, 156.250
VSS          11.670   58.351, 158.351          62.500, 162.500
VSS          61.670   8.351, 108.351, 208.351  12.500, 112.500, 212.500
VSS          111.670  58.351, 158.351          62.500, 162.500
VSS          161.670  8.351, 108.351, 208.351  12.500, 112.500, 212.500
============ ======== ======================== ===========================

The four copies sit at different offsets to the top's bump array, so the drop is also analysed with the whole array moved by 25 um in x and y. Every bump keeps its net, and the bumps that fall off the die are dropped, which leaves four columns and three rows, 6 bumps a rail. The move is two M9 pair pitches, so every point keeps its distance from its bump.

============ ======== ======================== ===========================
rail, moved  y (um)   bump centers, x (um)     feed points, x (um)
============ ======== ======================== ===========================
VDD          36.670   33.351, 133.351          31.250, 131.250
VDD          86.670   83.351, 183.351          81.250, 181.250
VDD          136.670  33.351, 133.351          31.250, 131.250
VSS          36.670   83.351, 183.351          87.500, 187.500
VSS          86.670   33.351, 133.351          37.500, 137.500
VSS          136.670  83.351, 183.351          87.500, 187.500
============ ======== ======================== ===========================

The peak workload is both ports storing to alternating banks while fills run (74.0 mW on the final netlist, against 71.7 mW for at-speed BIST, our own workload power check in run ``release_2_2``). The static drop on that workload is below, from sign-off with the array as listed and from our own check with the array moved. Static drop is linear in current, so the figure at 1.25 times peak power, which the specification limits to 3%, is 1.25 times the figure at peak.

============================= ======= ======= ===============
case                          VDD     VSS     run
============================= ======= ======= ===============
at peak, array as listed      1.34%   1.22%   ``release_2_2``
at 1.25 x peak                1.68%   1.53%   ``release_2_2``
at peak, array moved 25 um    1.63%   1.84%   ``release_2_2``
at 1.25 x peak, moved         2.04%   2.30%   ``release_2_2``
============================= ======= ======= ===============

The block takes the whole 3% at 1.25 times peak power, and uses at most 2.30% of it, so the top must add no more than 0.70% between a bump and the block's M9 straps at that power, and nothing if its bumps feed the straps directly as listed. A copy whose offset to the array differs from both cases should be checked with its own feed points.

Clocks and resets
=================

All three clocks are primary inputs, asynchronous to each other, and none is divided or generated inside the block.

=============== ======= ========== =================================================================
clock           edge    period     reset
=============== ======= ========== =================================================================
``clk``         west    1.176 ns   ``rst_n``, shared with the vector core, DMA sequencer and fabric
``cfg_clk``     north   5 ns       ``cfg_rst_n``
``tck``         south   40 ns      ``trst_n``
=============== ======= ========== =================================================================

The registers' clock arrival on the routed and extracted layout (run ``release_2_2``, our clock report, latency midway between early and late, in ps):

======== ======= ======= ============ =======
clock    corner  mean    range        skew
======== ======= ======= ============ =======
clk      SS      295.8   275.0-323.2  48.2
clk      FF      171.5   159.7-188.8  29.2
cfg_clk  SS      78.9    78.5-79.4    0.9
cfg_clk  FF      43.5    43.0-44.3    1.3
tck      SS      102.9   102.1-103.7  1.6
tck      FF      59.7    59.1-60.2    1.2
======== ======= ======= ============ =======

Every register lies within 30 ps of its tree's mean (27.4 ps at most, at SS). The Liberty models carry the same insertion. Port budgets count from the mean arrival at the block's registers. The SRAM clock pins hang on the register tree and lead the registers near them by a planned 52 ps at SS and 31 ps at FF, which covers the macros' input hold. They arrive 33.1 to 55.3 ps ahead of the clk mean at SS and 12.2 to 34.5 ps at FF (run ``release_2_2``).

The block closes hold with +8.9 ps at FF and +25.9 ps at SS in every mode, and setup with +19.0 ps at SS in func, bist and capture (run ``release_2_2``). Flat timing at a top has read hold inside a block 4 to 6 ps worse than the block alone. The block's +8.9 ps at FF covers that, so the top's own flat timing must not take more than 8.9 ps of hold from paths inside the block, for example through the skew between its clock and each copy's clock port. Where a top finds less, the margin has to come from its own clock tree.

Each reset is active low, asserted asynchronously and released inside the block through a two-flop synchronizer in its own domain, so the top needs no synchronizer of its own. The top must assert ``trst_n`` at power-up. Until it does, the TAP and the MBIST start are unknown. In functional operation ``test_mode``, ``scan_en`` and ``scan_in`` must be held low.

Scan
====

The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, of 575 and 576 flops, 9,215 in all (run ``release_2_2``). ASAP7 scan flops have only an inverting output, so the chain map gives the polarity of every bit. Two lockup latches sit in chain 0, where it passes from tck to cfg_clk and from cfg_clk to clk. Every chain ends on a clk flop.

In shift and capture ``test_mode`` is 1, and the reset synchronizers pass ``rst_n``, ``cfg_rst_n`` and ``trst_n`` straight through to their registers, so the tester drives the resets. In shift, all three clocks run at 10 ns in one phase, and ``scan_en`` has a 5 ns budget against them, like the scan ports. Inside, ``scan_en`` reaches the SE pins of the flops and the clock gates through a tree of about 430 buffers. The reset synchronizers, the TAP flops that ``trst_n`` resets and the falling-edge TDO flop are in no chain.

A shift simulation through every chain passed on the routed netlist of run ``release_2_2`` (1,216 cycles). In capture mode the block meets setup by +19.0 ps at SS and +254.7 ps at FF, and hold by +25.9 ps at SS and +8.9 ps at FF.

Test patterns
-------------

The tester's patterns are hand-off views, in the folder ``patterns`` of ``make views``: ``chain.pat`` (the 0011 flush), ``stuck_at.pat`` and ``transition.pat``, with the generator's ``report.txt``. Each file names, in its header, the generator and the sha256 of the final netlist it was made for, and ``make views`` stops if that sum is not the netlist's. The format and the procedure of each pattern are in the spm_cache interface specification, section Scan. The figures below come from run ``release_2_2``.

=============== =========== =================================== ========================= ===========
set             patterns    capture clocks                      test / fault coverage     test time
=============== =========== =================================== ========================= ===========
chain           1           none                                scan path                 11.5 us
stuck-at        1,868       one pulse of clk, cfg_clk or tck    66.45% / 61.83%           10.77 ms
transition      1,752       two pulses of clk, 1.176 ns apart   40.78% / 30.70%           10.10 ms
=============== =========== =================================== ========================= ===========

The test time counts each load at 100 MHz (576 shift cycles, since the chains hold 575 and 576 flops and the shorter one is padded) and each capture pulse at 850 MHz. The chain test is the first pattern of both capture sets as well.

During the whole test the top must:

- hold ``test_mode`` at 1;
- give the tester ``clk``, ``cfg_clk``, ``tck``, ``rst_n``, ``cfg_rst_n``, ``trst_n``, ``scan_en``, ``scan_in`` and ``scan_out``, each with no logic between the pin and the block's port other than buffers;
- run the three clocks in one phase at 10 ns in shift, with ``scan_en`` reaching the block within its 5 ns budget, and give ``clk`` two pulses 1.176 ns apart for the transition set.

The functional inputs may take any value, and the functional outputs are neither compared nor need to be held. The patterns take every functional input as unknown, so the top need not drive them in test mode. The coverage figures and their classes are in the run record Release 2.2, and the causes of the faults left untested in the run record Test patterns of release 2.1.

Memory BIST
===========

BIST runs March C- on all 12 SRAMs at the full core clock and is started and read back through the TAP (``MBIST_CTRL`` 4'b1000, ``MBIST_STATUS`` 4'b1001). The tester's steps, with the TDO bits to expect and the fail flag of each macro, are in the spm_cache BIST procedure. The whole procedure takes 263 TCK cycles, about 8,950 core cycles, and the march from the start to the status read 6,412 core cycles, against the limit of 50,000. It passes on the final netlist, and with one bit stuck in one bank or one tag macro it fails exactly that macro's flag and no other (runs ``bist_bank`` and ``bist_tag``). The block drains its traffic before the march and comes back with an empty cache, so the top must not run BIST while the vector core expects its data to stay.

What is not signed off
======================

The whole sign-off passed on the layout of commit 2bc001b (run ``release_2_2``), and ``signoff/pending`` is empty. The README's table of targets gives each target with its measured figure and the run behind it. Outside what sign-off and our own checks cover:

- the SRAM views are typical only, so timing and power through a macro are estimates;
- the sign-off DRC draws a sample of windows (80 of the die's 396 in run ``release_2_2``), and the SRAMs have no layout in the kit;
- the spares are not scan-tested, and a spare flop that an ECO puts to use stays outside the chains;
- the capture patterns miss their coverage goals (stuck-at 66.45% against 98%, transition 40.78% against 90%), because the SRAMs, the functional inputs and the functional outputs are outside the test's reach, and no flat timing of the top with four copies has been run.
