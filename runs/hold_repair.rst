Hold repair after the clock tree
================================

The first placement took 14,956 hold buffers through global route at the slow corner alone
(9,541 of them at the clock tree step), where the plan counts on hold buffers at the 1,672 SRAM
inputs and about 46,000 placed cells in all. Netlists: the RTL of commit faa52f0 (sha256
794f6a584b98...) for the diagnosis and the trials, and the working tree after faa52f0 with the
uncached data paths moved into the bank channels (sha256 c30cebfa4234...) for the last run.

Cause
-----

We built the stock tree again on the first run's placed database and sorted the ends that miss
hold by where their paths start and end, before any repair:

=====================  ============  ===========  ============  ===========
ends that miss hold    slow: count   slow: worst  fast: count   fast: worst
=====================  ============  ===========  ============  ===========
input port to D        3,875         -282.8 ps    3,876         -189.9 ps
scan_en to SE          3,032         -173.6 ps    2,807         -97.6 ps
register to SRAM       0                          128           -9.9 ps
=====================  ============  ===========  ============  ===========

Almost every miss starts at a port. The input delays still counted from the ideal clock, while
the registers saw 266 to 290 ps of tree latency, so each port path had to be padded by the whole
insertion delay::

    246.98  246.98   clock network delay (propagated)      <- after the SDC was read again
      0.00  246.98 ^ input external delay
    ...
    255.88   slack (MET)                                   u_axi.r_data[237] at the slow corner

The flow never read the constraints again after the tree, so ``at_mean_arrival`` kept giving
``-clock clk`` without a reference pin. The second cause was smaller: the tree builder put the
twelve SRAM clock pins on a tree of their own, which reached them at 292 to 305 ps, after the
registers that drive them.

Fix
---

- ``flow/post_cts.tcl`` sets ``::clock_tree_built``, reads ``FLOW_SDC_FILE`` again and repairs
  only then (``SKIP_CTS_REPAIR_TIMING = 1``), so the port budgets count from the mean register
  arrival.
- ``flow/pre_cts.tcl`` takes the SRAM clock pins off the net before the tree is built and prices
  clock wires as M5. ``flow/post_cts.tcl`` gives each SRAM a buffer of its own, fed from the
  level of the register tree whose fast-corner arrival comes nearest to the local registers less
  ``SRAM_CLOCK_PULL`` (31 ps).
- Repair sees both corners (``CORNERS = slow fast``) with a hold margin of 5 ps.
- The scan chains, stitched since (see the scan chain record), added about 5,300 hold buffers on
  shift paths between flops on different leaves of the tree. Reordering each chain by clock leaf
  after the tree took the shift ends under 10 ps at the fast corner from 4,601 to 758, and those
  that miss from 1,385 to 177.

Results
-------

=============================  ============  ===========  ==========  ============
run                            first         ports fixed  chains      last run
=============================  ============  ===========  ==========  ============
netlist                        faa52f0       faa52f0      faa52f0     c30cebfa
scan chains                    none          none         stitched    by leaf
corners repaired               slow          both         both        both
hold margin (ps)               0             10           10          5
hold buffers at the tree       9,541         1,935        7,255       4,265
hold buffers at global route   14,955        3,387        10,868      4,921
cells at global route          55,566        43,683       50,727      47,647
=============================  ============  ===========  ==========  ============

Counts are of the cells in the database at each step (hold buffers by their ``hold`` names, cells
without taps and fill), after setup repair took some hold buffers out again. A hold margin of
5 ps in place of 10 saved 549 buffers at the tree on the chained netlist. Freeing the HB delay
cells saved 558 more, but the tree builder then took HB1xp67 into the clock tree, so the kit's
bar on ``*xp*`` stays.

Clock trees
-----------

``flow/clock_report.tcl`` measures the register sinks of each tree at one corner in a session of
its own, here on the routed and extracted layout (latency midway between early and late, in ps):

======  ========  =====  =====  =====  =====
corner  clock     min    mean   max    skew
======  ========  =====  =====  =====  =====
slow    clk       287.2  301.1  324.6  37.4
slow    cfg_clk   69.3   69.8   70.3   1.0
slow    tck       116.3  116.9  117.3  1.0
fast    clk       167.6  178.3  194.7  27.1
fast    cfg_clk   38.0   39.1   40.2   2.2
fast    tck       73.3   74.0   74.5   1.2
======  ========  =====  =====  =====  =====

The SRAM clock pins arrive 35 to 70 ps ahead of the clk mean at the fast corner, and 55 to
133 ps at the slow corner. Sign-off's clocks check passed on this layout, with the registers on
port paths at most 22 ps from the mean (limit 30 ps).

What is open
------------

The SRAMs are pulled further than the 31 ps that the plan allows for. ``post_cts.tcl`` aims
each SRAM branch with placement estimates right after the tree. By those estimates the SRAMs
stood between 73 ps behind and 10 ps ahead of their targets, the north banks late, while
the routed layout puts every one of them early, and the register mean 18 ps later than it was
then. We have not yet found which step moved them apart. Setup still holds in every mode
(+13.9 ps at SS in sign-off), but cycles 1 and 4 pay about twice the planned pull. Aiming the
SRAM branches again after global route should bring it back to plan.
