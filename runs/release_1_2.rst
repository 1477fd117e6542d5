Release 1.2
===========

Release 1.2 of spm_cache is the routed layout of release 1.1 with a functional ECO for review
findings W-3, W-4 and W-5. It is the layout of commit 66b0b0b, and later commits change records,
documents and the runs' figures only. The RTL is the release 1.1 RTL with the changes listed in
the freeze record, section Changes after freeze. Two runs make it:

1. ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone of commit 66b0b0b with an empty
   build folder. It built the release 1.0 layout from its RTL, the release 1.1 layout from that
   with the frozen copies of its scripts under ``release/1.1``, and the release 1.2 layout from
   that, proved each patched netlist before its layout, ran our own checks of the final layout
   and the whole sign-off, and wrote ``runs/signoff.csv``.
2. ``signoff run signoff/spm_cache.toml --release --out build/signoff_release`` on that build,
   started a few minutes after the sign-off part of the first, so that its record check came
   after the record was written.

Results
-------

The first run built the chain and passed every own check of the final layout: equivalence of
each patched netlist before its layout and of the final netlist with the 1.2 RTL, 16 scan chains
of 575 and 576 flops with 2 lockups, scan shift through 9,214 stages in 1,216 cycles, the
four-state reset run, the probe runs on the final netlist (3 of 3), SLVT share 5.3%, every clk
register within 26.5 ps of the mean at SS and 15.2 ps at FF, the workload power comparison
(stores with fills 73.9 mW, BIST 71.7 mW) and the drop with the bumps shifted half a pitch
(1.29% on each rail, limit 2.4% at peak). Its sign-off part passed lock, placement, size, grid,
structure, design and frozen, and was then killed by the machine's out-of-memory handler, because
a release run, a CI run and the views were started beside it. A release run already started on
that build was stopped too, since its record check would have read the old record.

``signoff run signoff/spm_cache.toml --record`` on the same build, as ``make signoff`` runs it,
then gave SIGNOFF PASS and wrote ``runs/signoff.csv``. No layout stage and no own check had to run
again::

    PASS  frozen       6 of 6 items passed, 484 s
    PASS  mutants      2 of 2 items passed, 4357 s
    PASS  exceptions   3 of 3 items passed, 5448 s
    PASS  clocks       44 of 44 items passed, 5448 s
    PASS  constrained  33 of 33 items passed, 5448 s
    PASS  sdc          40 of 40 items passed, 5452 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spm_cache: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run, started 16 minutes after it with its own output folder (and stopped by a memory
watch if the machine ran short, which it did not), compared its figures with that record::

    PASS  frozen       6 of 6 items passed, 406 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS spm_cache: 30 passed; not applicable: antenna, rebuilt, levels, faults

=================================  ==================================================
setup, func, bist and capture      +21.2 ps SS, +176.2 ps TT, +257.4 ps FF, TNS 0
setup, shift                       +3,626.3 ps SS, +3,651.2 ps TT, +3,664.5 ps FF
hold, every mode                   +19.1 ps SS, +12.4 ps TT, +6.3 ps FF
frozen                             6 of 6; cells added 50, removed 16, resized 0,
                                   moved 0, nets rerouted 337
placed cells                       51,531 and 12 macros (51,497 at release 1.1)
synthesized cells (1.2 RTL)        36,766 (36,646 for release 1.1)
SLVT share                         5.3% (2,741 cells)
static drop at peak                1.00% VDD, 1.03% VSS (74.5 mW in sign-off)
bumps shifted half a pitch         1.29% on each rail at peak
clk registers from the mean        26.5 ps at SS, 15.2 ps at FF (own bar 30 ps)
SRAM clock pins ahead of clk mean  up to 117.2 ps at SS, 79.8 ps at FF
coverage                           99.3% of lines, 98.7% of branches
mutants                            30 of 30, control 19 of 20
views                              built and read back, 79 checks, largest gap 0.69 ps;
                                   2,026 abstract pins unchanged
``axi_arvalid`` clock-to-output    SS 828.8 / 873.7 ps (fall / rise), 1.0 824.6 / 869.0,
                                   1.1 874.5 / 913.9; FF 461.9 / 469.3, 1.0 460.0 / 467.3,
                                   1.1 480.6 / 488.4
=================================  ==================================================

The worst setup path is the same as in release 1.1 (``dsc_data[37]`` to
``u_descriptor.dsc_done_id[8]``), 0.2 ps better, and the hold figures are those of release 1.1. CI
(``make test``) passed in a fresh clone of 66b0b0b: 11 passed, 0 failed, in 47 minutes with the
sign-off run beside it.

Tests first
-----------

The bench was changed before the RTL (commit a869dfb) and run on the release 1.1 RTL, where
every new check failed as it should.

Late write responses. With ``+axi_late_b`` the AXI subordinate model writes memory only when it
sends the B response, with B delays drawn from 1 to 480 cycles and the responses of different
IDs out of order. Every ordering rule of the specification and the interface specification that
waits for a B response has a check in every run: MAINT at its first 0, a port response to a line
whose write has had no B, an uncached store answered before its own B, a lock or pin finished
while its range has an open write, and an AR or AW for a line with an open write, named by the
rule it breaks. The run ``ordering,maintenance,workload,hazards +axi_late_b`` carries 15 directed
ordering cases, the new maintenance test (dirty lines in 43 sets, memory compared with the model
at MAINT's first 0) and the workload and hazard tests under late responses. On the 1.1 RTL::

    BENCH ERROR run maintenance cycle 20041: MAINT[0] read 0 while 1 writeback(s) of the walk
      had no B response (line 00081fc0): busy must last until the last writeback of the walk
      has had its B
    BENCH ERROR run maintenance cycle 20041: MAINT[0] read 0 with 2 of 86 half-lines that the
      walk writes back stale in memory (first 00081fc0)
    BENCH ERROR run hazards cycle 100177: MAINT[0] read 0 while 1 writeback(s) of the walk had
      no B response (line 00020680): ...

Under late responses the hazard case DR-3 hung on a replay race that the specification leaves
open: its store waited for the fill rather than the B. It now meets the writeback's B while a
slower fill holds the only free way. R2-1 waits for the B rather than a fixed 200 cycles.

TAP update edge. ``tap_update`` walks the TAP through every update of start and the IR, Pause
and Exit2 loops, capture of start, and Test-Logic-Reset by TMS and by ``trst_n``. The bench only
sees pins, and sign-off's gate-level simulation drops register names, so the check on the
registers themselves is a probe, a second top outside the bench's files (``tb/spm_tb_probe.sv``,
``make probe-rtl`` in CI and ``make probe-netlist`` on the final netlist in ``make signoff``). It
compares start and the IR with a reference TAP at every TCK edge. On the 1.1 RTL and on the 1.1
final netlist alike::

    the instruction changed to 1001 at the rising TCK edge at 1503.100 ns leaving Update-IR;
      it may change only on the falling TCK edge in Update-IR or in Test-Logic-Reset, or with trst_n
    MBIST_CTRL.start changed to 1 at the rising TCK edge at 14463.100 ns leaving Update-DR; ...

BIST window. The window check of ``bist``, ``bist_window``, ``bist_bank``, ``bist_tag`` and
``tap_update`` now opens 4 core cycles after the falling TCK edge in Update-DR, the bound that
the interface specification states (two synchronizer flops, the BIST controller leaving idle,
the ready registers), and judges every cycle from there. On the 1.1 RTL, where start rises half
a TCK later::

    BENCH ERROR run bist_window cycle 7881: BIST with every port offering: from 4 core cycles
      after the start's Update-DR at 1363.100 ns (cycle 1163) to the end of the sweep at cycle
      6376, ls0 accepted a request at cycle 1163, 4.4 core cycles after the update ...

The bench cannot see the sweep's last write, so its window still closes 40 cycles after the
ports go ready again. The probe closes it exactly at the sweep's last tag write, judges every clk
edge in between, and checks at the first march write that every accepted request, descriptor and
AXI transaction has been answered. It failed on the 1.1 RTL (``ready 111 (dsc, ls1, ls0), taken
000 at cycle 12286, 5.0 core cycles after the update``) and, on broken copies of the RTL, on ports
ready two cycles before the sweep's end, on a march started with requests unanswered and on a
sweep that skipped a word.

Mutants
-------

The walk's ``wait_mask[3]`` survivor is killed. A waiting walk looks up its set again only when
an MSHR that it waits for installs its line or ends its install reservation, which the
specification now says. The ``walk`` test holds a walk waiting for a 900-cycle fill while six
writebacks of other lines get their B, and counts the grants that port 1 loses: 0 on the RTL, 6
with the mutant. ``claim_index == 2'(k)`` of the writeback still survives: it cannot change an
output (record Release 1.1, section Mutants), and sign-off's proof of it stays undecided.

Sign-off's mutant check on the 1.2 RTL (``make bench``, commit d45c67b): 30 of 30 over all modules
and 19 of 20 in control logic. Coverage 99.3% of lines and 98.7% of branches.

The RTL change
--------------

W-3: after the walk's last set, ``busy`` stays high while the writeback buffer waits for a B
response, and a start is ignored until then. The walk moves on from a dirty line only once the
buffer has captured it, and the buffer holds one line at a time, so its last writeback is either
done or in the buffer when the walk passes its last set. In the idle state the walker's
``wait_mask`` is free, so it marks this wait, and no register is added. W-4 and W-5: ``start``
and the IR take their value on the falling TCK edge. Their five flops keep their asynchronous
reset and D logic and are clocked by an inverted TCK, in no scan chain as before.

The ECO
-------

The release chain is rebuilt from committed files. The release 1.1 step runs from the copies of
its patch script, stage, copy list and frozen section kept under ``release/1.1``, so later work
on the current scripts cannot change it, and in the clean build its ``6_final.def``, netlist and
database came out byte for byte as in the release 1.1 sign-off build (the GDS differs only in its
time stamps). The whole chain took about 15 minutes with eight threads.

``scripts/eco_patch.py`` compares the routed 1.1 netlist with the netlist synthesized from the
1.2 RTL, endpoint by endpoint. Synthesis now names the five TAP flops after their falling clock
(``$_DFFE_NN0P_`` for ``$_DFFE_PN0P_``), so registers are paired by their RTL name, and the
patch compares each register's clock source and edge. A flop whose edge changed keeps its place
and its D logic and moves onto a clock inverter, one for each TCK leaf that it sits on, placed at
the centre of its flops. Another clock source is refused. 113 endpoints differ: 13 in the
walker, 4 in the MBIST controller, 1 in the register file, and 95 in the port queues, the
descriptor engine and the uncached path, whose logic synthesis arranged differently around the
changed signals. For 99 of them the random patterns show no change of function, and the proof
decides.

``flow/eco_port_registers.txt`` names the registers that drive a port alone. Release 1.1 hung an
ECO gate on ``u_axi.ar_valid_q`` 25 um away, which slowed ``axi_arvalid`` by up to 49.9 ps at SS in the models (52.3 ps with the late derate).
The patch moves that load onto an INVx1 tapped off the register's output inverter, since a buffer
at the register still left the port 9.9 ps slower than release 1.0.

The patched netlist must be proven equal to the RTL before the layout starts. The checker pairs
registers through synthesis's records, and with ten registers renamed by the new clock edge and
the walker's new logic the first proof stayed undecided. ``scripts/register_names.py`` now gives
the registers that keep their start name the name that synthesis gives their RTL signal, and the
proof passes in under a minute.

=================================  ==================================================
changed endpoints                  113, 99 of them equal on every pattern
cells added by the patch           50 (12 INVx1, 2 INVx2 clock inverters, 36 gates)
cells added by repair              0
cells removed                      16, all named under sign-off's frozen.except
registers moved onto an inverter   5 (``u_tap.instruction[3:0]``, ``u_tap.start``)
start cells moved                  0
start cells resized                0
start cells put back after repair  1
nets rerouted                      127 by the stage, 337 by sign-off's count
new gates moved by the legalizer   2.86 um at most
pins changed                       0
=================================  ==================================================

``flow/eco.tcl`` works as in release 1.1 (fill removed, patch applied, new gates placed beside
their loads and legalized with every start cell locked, repair only on the touched nets, two
rounds with the second on extracted wires, incremental routing, fill and supplies). For release
1.2 it also places the clock inverters at the centre of their flops, keeps clock cells and clock
nets out of repair, takes back any start cell that repair widened and puts back any that it
displaced, and stops if a clock net changed beyond the patch.

Sign-off's frozen check compares the final DEF with the release 1.1 ``6_final.def``. Its except
list names the 16 replaced cells, the five reclocked flops and the two inverters, which the clock
tree item counts as added. It passed all six items: no change to the pins, their order, the outline or the clock tree beyond
the seven listed clock cells, and no start cell moved or removed beyond the 16 listed. Its
figures are 50 cells added, 16 removed, 0 resized, 0 moved and 337 nets rerouted, against the
stage's 127, since sign-off also counts the neighbouring nets whose wires the router moved.


What is not covered
-------------------

- ``claim_index == 2'(k)`` survives in sign-off though it cannot change an output.
- W-6: with one MSHR free, a miss in half 1 can wait behind a stream of hits in lane 0 (827
  cycles in one probe simulation). It is in the review table, open, and no run covers it.
- The bench alone judges the BIST window's end 40 cycles late. The probe judges it exactly, on
  the RTL in CI and on the final netlist in ``make signoff``, but not in sign-off's own runs.
- Victims under late write responses is not run: its serialized writebacks outlast the watchdog.
- The SRAM views are typical only, so every timing and power figure through a macro is an
  estimate. No capture patterns have been made.
