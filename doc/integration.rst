=============================
spm_cache integration notes
=============================

spm_cache is hardened flat as one block, and the cluster top places it four times, once beside each vector core. These notes cover what the top needs to place, power, clock and test it. Behaviour at the ports is in the spm_cache interface specification, and the design behind it in the spm_cache specification. Coordinates are in um from the block's origin at its south-west corner.

Views
=====

The hand-off views come from the final routed database. ``make views`` writes them into ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - view
     - content
     - state
   * - GDS
     - The standard cells as instances of the kit's layouts, and the 12 SRAMs as empty cells. The top's merge must bring the layouts of ``fakeram_256x128`` and ``fakeregfile_64x64``.
     - built by ``make views`` from the layout of run ``second_signoff``
   * - LEF
     - Abstract of the block with its pins, obstructions per layer and the keep-out opening on M1 to M5
     - built by ``make views`` from the layout of run ``second_signoff``
   * - Liberty
     - Timing model for the slow corner and for the fast corner, one file each, with the clock insertion delays of the block
     - built by ``make views`` from the layout of run ``second_signoff``
   * - netlist
     - Final routed netlist with scan flops, lockup latches, clock tree and hold buffers
     - built by ``make views`` from the layout of run ``second_signoff``
   * - SPEF
     - Parasitics of the routed block, one file per corner
     - built by ``make views`` from the layout of run ``second_signoff``
   * - SDC
     - The block's constraints for the modes func, bist, shift and capture
     - in the repository
   * - chain map
     - One line per scan flop: chain, order, flop, cell, clock, edge, lockup and the polarity of the ``scan_in`` bit it holds
     - written to ``build/scan_chains.tsv`` by the chain check of ``make signoff`` for the layout of run ``second_signoff``
   * - BIST procedure
     - The spm_cache specification, section Memory BIST
     - simulated through the TAP on the RTL and, in sign-off's gate simulation, on the final netlist of run ``second_signoff``

The SRAM views of the kit are typical only, so every timing and power figure that passes through a macro is an estimate. The mode constraints take the port budgets from the mean clock arrival at the block's registers, which sign-off's constraint helper computes after the clock tree. A top that reads them elsewhere must supply that arrival itself.

Outline and pins
================

The die is 216.702 x 173.340 um and the core 212.382 x 169.020 um, with 2.16 um on every side (run ``first_placement``). The outline is fixed at RTL freeze, which has not been declared yet.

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

The block is fed only from bumps, through an M8/M9 mesh (M8 2.0 um every 6.25 um, M9 4.0 um every 12.5 um). Each rail has 16 bumps on its own 50 um grid, and each bump feeds the mesh at one point on the M9 strap under it. The VSS columns lie 31.25 um east of the VDD columns.

====== ====================================== ======================================
rail   x (um)                                 y (um)
====== ====================================== ======================================
VDD    18.75, 68.75, 118.75, 168.75           11.67, 61.67, 111.67, 161.67
VSS    50.00, 100.00, 150.00, 200.00          11.67, 61.67, 111.67, 161.67
====== ====================================== ======================================

The block takes the whole static drop limit of 3% at 1.25 times peak power, so the top must add no drop of its own between a bump and the block's M9. Because the four copies sit at different offsets to the top's bump grid, the drop is analysed with the bumps as listed and with every bump moved by 25 um in x and y, where bumps that fall off the die are dropped. A copy whose offset differs from both should be checked with its own feed points.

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

The tree insertion delays are in the spm_cache specification, section Measured trees, and the Liberty models carry them. Port budgets count from the mean arrival at the block's registers, and the registers on port paths sit within 30 ps of that mean.

Each reset is active low, asserted asynchronously and released inside the block through a two-flop synchronizer in its own domain, so the top needs no synchronizer of its own. The top must assert ``trst_n`` at power-up. Until it does, the TAP and the MBIST start are unknown. In functional operation ``test_mode``, ``scan_en`` and ``scan_in`` must be held low.

Scan
====

The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, of 575 and 576 flops (run ``second_signoff``). ASAP7 scan flops have only an inverting output, so the chain map gives the polarity of every bit. Two lockup latches sit in chain 0, where it passes from tck to cfg_clk and from cfg_clk to clk. Every chain ends on a clk flop.

In shift and capture ``test_mode`` is 1, and the reset synchronizers pass ``rst_n``, ``cfg_rst_n`` and ``trst_n`` straight through to their registers, so the tester drives the resets. In shift, all three clocks run at 10 ns in one phase, and ``scan_en`` has a 5 ns budget against them, like the scan ports. Inside, ``scan_en`` reaches the SE pins of the flops and the clock gates through a tree of about 430 buffers. The reset synchronizers, the TAP flops that ``trst_n`` resets and the falling-edge TDO flop are in no chain.

A shift simulation through every chain passed on the routed netlist of run ``second_signoff``. No capture patterns have been made.

Memory BIST
===========

BIST runs March C- on all 12 SRAMs at the full core clock and is started and read back through the TAP (``MBIST_CTRL`` 4'b1000, ``MBIST_STATUS`` 4'b1001). The procedure and the cycle estimate are in the spm_cache specification, section Memory BIST, and the fail flag of each macro in the interface specification, section TAP. The block drains its traffic before the march and comes back with an empty cache, so the top must not run BIST while the vector core expects its data to stay.

What is not signed off
======================

The block is not signed off. The README's table of targets gives each target with its measured figure, its run and whether it is met, and ``signoff/pending`` lists the misses. At the last whole run these were one input port without a port buffer (``axi_awready``), one clk register 41 ps from its tree's mean against our own 30 ps bar, and the 52% starting utilization, which the two bank rows cannot meet.