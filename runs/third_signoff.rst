Third whole sign-off
====================

``make signoff SIGNOFF_OPTIONS=--record`` ran from a clean clone of commit 741edb1 (RTL 53e4ce9),
with the port buffer step, the split clock gates, the fanout limit of 64 and a hold margin of
10 ps in the flow. The clone lay outside the project's usual place, so the lock check had no
lock to compare with (N/A).

A quick run of the timing checks on the layout of the commit before it had failed hold on three
inputs::

    fail hold/func/FF: -0.010982 ns (at least 0), axi_bid[2] to u_axi.b_id[2]$_DFFE_PP_/D;
         3 of 20666 endpoints miss, by 0.03099 ns in all

The three ``axi_bid`` inputs had new port buffers whose names carried bus brackets. Sign-off's
extraction wrote them escaped into its SPEF, its timer did not find them, and the nets were timed
without wire (``STA-1650 ... net port_buffer_out_axi_araddr\[0\] not found``, 844 such lines).
Our own extraction gave the same path +44 ps. Commit 741edb1 names the buffers without brackets,
and the quick run then passed slack, electrical and parasitics.

Result
------

Every sign-off check that finished passed: placement, size, design, structure, grid, crossings,
LVS, equivalence, RTL comparison, macros, bench, coverage, gate simulation (24 of 24),
parasitics, electrical (37 of 37), corners, slack (84 of 84), routing, DRC, power, mutants and
drop. The run was stopped after 50 minutes, while the clocks, constraint and goal checks were
still working, to make room for the release run, which repeats them on the same layout.

Our own equivalence check failed with no answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The checker found no partner for the 552 copies of the split clock gates and the registers behind
them. We tried its allowance for cloned gates, that with the resets named, registers paired one
to one, and its settled mode. The run with the resets named used up its budget, and the others
ended with no answer in 4 to 19 minutes. Commit b760f28 merges the copies back into their originals before the check,
after showing that each copy is the same cell with every input traced to the same net, and the
final netlist then proved equivalent in about two minutes. The merge step stops on a copy whose
enable was moved to another gate's::

    merge_gate_copies: g_channel[0].u_merge.u_gate.u_icg_copy3: pin ENA comes from ('_20446_', False),
        the original's from ('_20442_', False)
    merge_gate_copies: 1 copies are not the same gate as their original

The other own checks passed: scan chains (16 of 575 and 576 flops, 2 lockups), scan shift
(9,214 stages, 1,216 cycles), four-state reset, SLVT share (5.2%), clock report (26.9 ps at most
from the mean at SS), workload power (stores with fills 73.9 mW, BIST 71.7 mW) and the drop with
shifted bumps (1.29% on each rail).

==============================  ================  ================
figure                          second run        this run
==============================  ================  ================
setup at SS, func               +16.4 ps          +21.2 ps
hold at FF, worst mode          +2.2 ps           +6.4 ps
hold at SS, worst mode          +8.4 ps           +19.1 ps
clk register farthest from mean 41.0 ps           26.9 ps
ports without a buffer          1                 0
cells (without macros)          49,104            51,200
SLVT share                      5.9%              5.2%
drop at peak, VDD / VSS         1.24%             1.00% / 1.03%
==============================  ================  ================

Cells rose by 2,096: 552 gate copies, the buffers that the fanout limit adds, 68 port buffers,
and hold buffers for the larger margin.
