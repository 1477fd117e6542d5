Second whole sign-off
=====================

The layout was rebuilt by ``make signoff SIGNOFF_OPTIONS=--record`` from the RTL of commit 53e4ce9
with the flow of commit 8e31921 (port nets kept after port buffering), and the whole
``signoff run`` was made on it with ``--record``, which wrote ``runs/signoff.csv``.

Changes against the first run
-----------------------------

The testbench judges each domain's outputs only after its reset has acted (062ab40), so the 24
gate-simulation items now pass on the synthesized and the final netlist from every start. The
post-placement hook now keeps the port nets as port buffering left them, so timing repair no
longer moves loads onto a port net. That cleared ``axi_wready``. ``axi_awready`` still reaches an
AO221 directly, and the placed netlist already shows it unbuffered, so port buffering did not
buffer that input at all. An explicit buffer on every unbuffered input after port buffering is the
next fix.

Result
------

::

    OPEN  electrical   24 of 25 items passed, 623 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_awready
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row spm_cache:record:run: remove the row
    SIGNOFF FAIL spm_cache (not signed off): 27 passed; failed: record; open: electrical

The record item failed only because its pending row was stale, and the row is removed with this
record. Every other check passed: bench, coverage (98.6% of lines, 98.0% of branches), mutants
(90% and 95%), gate simulation, equivalence, RTL comparison, structure, crossings, placement,
macros, grid, routing, power, drop, DRC, LVS, corners, parasitics, slack, clocks, sdc,
constrained, exceptions and goals.

=========  ========  ========  ========  =======  =======  =======
mode       setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=========  ========  ========  ========  =======  =======  =======
func       +16.4     +177.1    +260.0    +12.5    +8.8     +4.5
bist       +16.4     +177.1    +260.0    +12.5    +8.8     +4.5
shift      +3625.7   +3653.4   +3668.0   +8.4     +3.6     +2.2
capture    +16.4     +177.1    +260.0    +12.5    +8.8     +4.5
=========  ========  ========  ========  =======  =======  =======

=========================  ================================================
placed cells               49,104 and 12 macros (first run 47,914)
utilization                55.2% of the core
power, peak workload       73.0 mW (BIST 70.1 mW in our own check)
static drop                1.24% (8.7 mV); bumps shifted half a pitch 1.56% VDD, 1.61% VSS
clk latency, skew          299 ps, 52.8 ps at SS; port skew 42.4 ps, within the clocks check
SLVT share                 5.9%
router violations, DRC     0, 0 markers judged
=========================  ================================================

Own checks: equivalence, scan chains (16 chains of 575 and 576 flops, 2 lockups), scan shift,
four-state reset, SLVT share, workload power and shifted-bump drop passed. The clock report failed
its own bar: one clk register lies 41.0 ps from the tree's mean at SS, against the 30 ps we hold
every register to (the first run had 23.5 ps). The tree was rebuilt on a placement that the
kept port nets changed. Sign-off's clocks check, which holds the port registers to the mean,
passed. This stands in ``signoff/pending`` under the key ``clock_report``.

Setup at SS fell from +36.9 ps to +16.4 ps and placed cells rose by 1,190 with the same RTL, which
also follows from the changed placement and tree. Neither was analysed further in this run.
