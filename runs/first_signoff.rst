First whole sign-off
====================

This is the first layout that the make flow builds on its own, from the RTL of commit 53e4ce9
through GDS, and the first whole ``signoff run`` on it. ``make signoff`` took 43 minutes: the
layout about three minutes on eight threads, our own checks about four, and the sign-off
command 36.

Flow changes
------------

The flow-log step of CI had failed on the scan port buffers and lockup latches, which scan
stitching creates after the power grid's own ``global_connect``. The stitch script and the
clock tree hook (SRAM clock buffers) now call ``global_connect`` themselves, and the placement
check reads::

    supply check: 0 unconnected supply pins

The shift constraints lacked the crossing bounds of the at-speed modes, so the functional D
paths from the register bridge and the TAP missed hold by up to 170 ps in shift on the previous
layout. A plain clock-to-clock false path would also have removed the hold checks of the lockup
latch paths, which are the ones that matter in shift. The bounds in ``constraints/shift.sdc``
are therefore taken to the D pins of the destination clock's registers only. scan_en holds every
D input deselected for the whole shift, and the SI paths keep their setup and hold checks. The
make flow also writes a DEF after every stage, and CI now runs the scan shift simulation and
the four-state reset check.

Layout
------

===========================  ==========================================
synthesized cells            36,038 (9,230 flops, 23 clock gates)
placed cells                 47,914 and 12 macros, 2 lockup latches
die                          216.702 um x 173.34 um (37,563 um2)
core                         212.382 um x 169.02 um, 54.8% used
cell and macro area          19,683 um2
SLVT share                   6.0% (2,883 cells)
wire length                  791,831 um on M2 to M7
===========================  ==========================================

Timing by stage, from the flow's own timer with the slow and fast corners in one session:

============  ========  ========  ========  ==========  ========
stage         slow WNS  slow TNS  hold      overflow    DRC
============  ========  ========  ========  ==========  ========
global route  +13.0     0         +5.1      62          
routed        +22.0     0         +4.0                  0
============  ========  ========  ========  ==========  ========

Slacks are in ps, and ``runs.csv`` gives sign-off's figures for the routed row. The overflow counts gcell edges one track over the reduced capacity of
``flow/fastroute.tcl``, all with physical tracks free. Detailed routing reached zero violations
in eight passes.

Sign-off
--------

Setup and hold slack from sign-off, in ps, with extracted wires and 5% OCV. TNS is zero in
every mode and corner.

=========  ========  ========  ========  =======  =======  =======
mode       setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=========  ========  ========  ========  =======  =======  =======
func       +36.9     +189.3    +268.2    +4.9     +3.8     +0.4
bist       +38.4     +190.0    +268.2    +4.9     +3.8     +0.4
shift      +3627.0   +3651.1   +3664.3   +4.9     +3.8     +0.4
capture    +36.9     +189.3    +268.2    +4.9     +3.8     +0.4
=========  ========  ========  ========  =======  =======  =======

The worst hold end at FF is the port register ``u_port1.g_entry[0].data_q[196]`` from
``ls1_req_wdata[196]``, met by 0.4 ps. The shift crossings that failed before are now bounded
and shift hold matches the other modes.

Other figures: clk latency 277 ps at SS, skew 33.1 ps, port skew 21.4 ps (limit 30 ps), clock
pin slew 31.3 ps (limit 60 ps), power 72.7 mW over the peak window of the workload run (3,219 ns
to 5,992 ns), static drop 1.20% (8.4 mV, limit 2.4%), 0 router violations, 0 DRC markers judged.
The summary that the command printed is in ``first_signoff_report.txt``::

    FAIL  electrical   24 of 25 items passed, 525 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: axi_awready, axi_wready
    FAIL  gatesim      0 of 24 items passed, 739 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL spm_cache (not signed off): 26 passed; failed: gatesim, electrical, record

Misses
------

Three checks failed, with 26 items in all.

gatesim (24 items)
   Every run failed on both netlists from every start, with the same errors at cycles 0 and 5
   (a response with no request outstanding, cfg_rdata changing without cfg_ack). The testbench
   held the resets high until 1 ns while clk rises at 0.588 ns, and judged the outputs from
   cycle 0, when gatesim's random flop states are still visible. The testbench now judges each
   domain's outputs only after its reset has acted, and ``--only gatesim`` on the same layout
   then passed all 24 items. The bist run in it is our BIST simulation through the TAP on the
   final netlist: from all four starts it completes its three BIST runs (5,868 cycles from the
   TAP start to the done read in the quiet one) and ends with BENCH PASS.

electrical, port_buffers (1 item)
   axi_awready and axi_wready reach an AO221 and a NAND2 with no port buffer between. Timing
   repair after placement moved these loads onto the port nets, past the buffers that placement
   had put there. Setting dont_touch on the port nets right after the port buffers are inserted
   should keep them. This stands in ``signoff/pending``.

record (1 item)
   ``runs/signoff.csv`` does not exist yet, because the run was made without ``--record``.
   This stands in ``signoff/pending`` until the next whole run records it.

Own checks
----------

Each check was seen to fail once on a bad input, listed in the last column.

=====================  =========================================  ===========================================
check                  result                                     failed on
=====================  =========================================  ===========================================
equivalence            equivalent, final netlist against the RTL  not tried in this run
scan shift             16 chains, 9,214 stages, 1,216 cycles      one SI tied low (scan chain record)
four-state reset       no control output unknown after reset      RTL with one valid register left unreset
SLVT share             6.0%, limit 32%                            a netlist with half its cells SLVT
clock trees            see below, within 30 ps of each mean       a report with one clk register 43 ps late
workload power         peak 72.0 mW, BIST 69.9 mW                 a configuration that names the BIST window
shifted IR drop        VDD 0.99%, VSS 1.28%, limit 2.4%           bumps on a 150 um pitch (7.6%, 7.2%)
=====================  =========================================  ===========================================

Insertion delay and skew at the registers, in ps, from extracted wires:

=======  =========  =====  =========  =====
clock    SS insert  skew   FF insert  skew
=======  =========  =====  =========  =====
clk      282.5      35.6   170.2      21.5
cfg_clk  67.6       1.0    38.1       2.0
tck      102.1      1.2    59.3       1.6
=======  =========  =====  =========  =====

The furthest clk register lies 23.5 ps from the mean at SS. The SRAM clock pins arrive 24 ps
to 150 ps ahead of the clk mean, which covers their input hold.

The power check simulates the final netlist with the testbench in the simulator, over the
peak phase of the workload run and over the first march of the bist run, whose times a probe
module takes from the RTL. Power is then computed by the layout tool at the typical corner with
extracted wires, and each SRAM carries the same fixed power that sign-off adds. The peak phase
draws 2.1 mW more than the march, so sign-off's power window is the peak phase. The two differ
mainly in logic, because the SRAMs' Liberty power follows their clock alone. The own figure for
the peak phase is within 1% of sign-off's 72.7 mW. The netlist starts from unknown values, and
nets that stay unknown through a window count as idle. Those are the datapath registers that no
access has written since reset, which hold still in silicon too.

The shifted drop moves each rail's 50 um bump grid by 25 um in x and y and fills it out to the
die's edges, which leaves 12 bumps on each rail, with the power of the peak phase.

What failed or went unchecked
-----------------------------

The port buffer and record misses above. The DRC deck ran on 80 of the 396 windows that
sign-off draws, LVS traced metal only, and the SRAMs are black boxes with typical views, so
their timing, power and drop are estimates. The power comparison rests on a zero-delay netlist
run with no glitches. One netlist run of ours with every flop state started at 0, made with the
earlier testbench, failed the workload run at cycle 2,737 (a descriptor done with status 7).
gatesim's four starts pass with the current testbench, and we have not repeated that run.
