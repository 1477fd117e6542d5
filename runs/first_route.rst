First routed layout
===================

Netlist c30cebfa (sha256 c30cebfa4234...): the working tree after faa52f0, with the uncached
load and store data moved into the bank channels, 35,864 cells and 9,210 flops at synthesis.
Flow: ``flow/`` at this record, both corners, from the floorplan to a merged GDS. The chains,
the clock trees and hold repair have records of their own. Three layouts led here: the first
detailed route, one with the macros spaced apart, and one with the shift fixes below, whose
figures this record gives.

Global route
------------

Moving the uncached data into the channels brought the nets over the two westmost banks from
about 915 to between 740 and 907, depending on the placement, against 1,121 M6 tracks clear of
straps. With the router's stock reserve of 25% on every layer, 3,647 tracks still stood over
the reduced capacity, 3,268 of them on M6 over the bank rows, all with physical tracks free.
Over a bank, M6 and M7 carry only straight runs and reach no pins, so ``flow/fastroute.tcl``
keeps 10% on them and 25% below. In the last run::

    Total          4554863       1396205           30.65%             3 /  3 / 16

After repair 22 gcell edges stood one track over the reduced capacity each, on M2 to M6 and
scattered, all with physical tracks free. Setup at global route missed by 15.9 ps in our
own session, which routes again (the flow's own figure was met), so we routed.

Detailed route
--------------

The first detailed route closed in six passes with five faults left, all M4 spacing between
macros that stand against each other: the four tag macros, stacked 32 nm apart, and the two bank
pairs that meet back to back at x = 149.1 um. The obstructions of both are wide metal, which
needs 72 nm. ``flow/floorplan.py`` now keeps 0.192 um (``MACRO_SPACING``) between them, which
moves the west banks and the tag column by up to 0.29 um. After that::

    [INFO DRT-0199]   Number of violations = 0.

The router left out two faults among cells from its count (an M2 end-of-line keep-out).

Detailed routing takes about half a minute. The final report stopped at the drop analysis,
because the platform gives M8 and M9 no resistance (PSM-0021), so ``flow/pre_final_report.tcl``
sets the extraction rules' values.

Sign-off timing
---------------

``signoff run --only slack``, with a scratch copy of the configuration whose [files] point at
the layout, first on the layout with the macros spaced apart. It passed setup and hold in func, bist and capture at SS, TT and
FF, and missed only in shift:

- hold at every corner, 256 to 318 ends, worst -145 ps at SS. Every one is a functional D path
  across clocks (``u_cfg_bridge.addr_q``, ``write_q``, ``wdata_q`` into ``u_regs``, and
  ``u_tap.start`` into ``u_sync_start``). The shift constraints lack the crossing exceptions of
  the at-speed set, and with scan_en free the D pins are timed.
- setup, scan_en to the SE pin of the falling-edge TDO flop (-705 ps at SS). A 5 ns budget into
  half a cycle cannot be met, so falling-edge flops are no longer scan flops.
- output hold at scan_out[15] (-75 ps at SS), where chain 15 ended on a tck flop, launched well
  before the clk mean that the scan_out budget counts from. Every chain now ends on a clk flop.

On the last layout 81 of 84 items pass::

    fail hold/shift/SS: -0.16961 ns (at least 0), u_cfg_bridge.wdata_q[1]$_DFFE_PP_/QN to
         u_regs.bit_a_q[1]$_SDFFE_PP0P_/D; 318 of 29309 endpoints miss, by 14.12 ns in all
    figures: period_ns=1.176 setup_slack_ns=0.013926 hold_slack_ns=-0.16961

The 318 ends at each corner are the same crossing D paths (317 from the register bridge, one
from the TAP). The worst hold in func at FF is +4.5 ps, and the worst shift path (SI pins) at FF
is +7.0 ps. ``--only clocks`` passed all 44 items in 31 minutes: clk latency 0.298 ns at SS,
skew 35.3 ps, port skew 22 ps (limit 30 ps) and clock pin slew 31.5 ps (limit 60 ps).

Results
-------

Timing by ``flow/stage_report.tcl``, one session with both corners, with the wires that each
step knows (estimates from placement up to the tree, global routes, then extraction):

===============  ========  ========  =========  =========  ========  =========  ========
stage            slow WNS  slow TNS  slow hold  fast hold  cells     hold bufs  overflow
===============  ========  ========  =========  =========  ========  =========  ========
placement        +28.7     0         +12.6      +0.7       41,937    0
clock tree       +18.6     0         +10.7      +5.2       46,852    4,265
global route     -15.9     -36.2     +19.1      +4.6       47,647    4,921      22
routed           +13.5     0         +16.7      +3.9       47,647    4,921
===============  ========  ========  =========  =========  ========  =========  ========

Slacks in ps, overflow in tracks over the reduced capacity. Detailed routing left no fault.
Cell area is 19,637 um2 (55% of the core), wire length 795,681 um. The GDS holds the cells as
instances of the kit's layouts and the SRAMs as empty cells (``GDS_ALLOW_EMPTY``). A database
and a DEF were written after each stage.

What failed or went unchecked
-----------------------------

The shift-mode hold misses on the crossing D paths remain until the shift constraints carry the
crossing exceptions. The two faults that the router does not count are unread. The netlist's RTL is not committed yet, and the equivalence checker, the DRC
deck and the drop figures have not been run on this layout.
