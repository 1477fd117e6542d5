Release 2.0
===========

Release 2.0 of spm_cache is the block implemented again from its RTL, all layers, as a drop-in
for release 1.2. It is the layout of commit 6c6d419, and later commits change records,
documents and the runs' figures only. The RTL is the release 1.2 RTL with the W-6 change listed in
the freeze record, section Changes after freeze. Two runs make it:

1. ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone of commit 6c6d419 with an
   empty build folder. It synthesized the RTL, took it through every stage of the flow, ran our
   own checks of the final layout and the whole sign-off with the record renewed, and measured the
   SRAM clock pins on the sign-off run's parasitics.
2. ``signoff run signoff/spm_cache.toml --release --out build/signoff_release`` on that build,
   started 15 minutes after the sign-off part of the first, so that its record check came after
   the record was written.

Beside these two runs only a few short runs of our Python scripts went on the machine (a
picture and the tests of the merge step below, each under a minute). The equivalence check, the
starting utilization, the views and the metal-only trial ran on the same build after them, and
CI in a fresh clone after that.

Results
-------

The first run built the layout in about 9 minutes with eight threads and passed every own check of the final
layout but one: 16 scan chains of 575 and 576 flops with 2 lockups, scan shift through 9,215
stages in 1,216 cycles, the four-state reset run, the probe runs on the final netlist (3 of 3),
SLVT share 2.4%, every clk register within 26.6 ps of the mean at SS and 14.4 ps at FF, the spare
check, the workload power comparison (stores with fills 73.9 mW, BIST 71.6 mW), the drop with the
bumps shifted half a pitch (1.17% VDD, 1.29% VSS, limit 2.4% at peak), and after the sign-off
all 16 SRAM clock pins within 20 ps of their plan at SS and FF. Our equivalence check failed
before its proof, in the step that merges clock gate copies (section Equivalence below), so
``make signoff`` ended with ``signoff: failed: equivalence`` and exit 2. Its sign-off part took
115 minutes (the timing audit of shift mode at SS was the last to end)::

    PASS  frozen       3 of 3 items passed, 387 s
    PASS  equiv        6 of 6 items passed, 442 s
    PASS  rtl          6 of 6 items passed, 598 s
    PASS  slack        84 of 84 items passed, 732 s
    PASS  gatesim      22 of 22 items passed, 2997 s
    PASS  mutants      2 of 2 items passed, 3179 s
    PASS  clocks       44 of 44 items passed, 5989 s
    PASS  sdc          40 of 40 items passed, 5997 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spm_cache: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run took 94 minutes and compared its figures with that record::

    PASS  frozen       3 of 3 items passed, 424 s
    PASS  slack        84 of 84 items passed, 1680 s
    PASS  mutants      2 of 2 items passed, 3224 s
    PASS  clocks       44 of 44 items passed, 5626 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS spm_cache: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two runs overlapped for 80 minutes, and the free memory fell to 5 GB at their peak. A watch
would have stopped the release run below 2.5 GB, which did not happen.

=================================  ==================================================
setup, func, bist and capture      +23.4 ps SS, +180.5 ps TT, +260.2 ps FF, TNS 0
setup, shift                       +3,621.5 ps SS, +3,647.3 ps TT, +3,661.2 ps FF
hold, every mode                   +26.4 ps SS, +16.1 ps TT, +9.0 ps FF, TNS 0
worst setup path (SS)              ``dsc_data[38]`` to ``u_descriptor.dsc_done_id[5]``
worst hold path (FF)               ``cfg_addr[1]`` to ``u_cfg_bridge.addr_q[1]``
frozen against release 1.2         pins, pin_order and outline 0 changes each
placed cells                       53,198 with the 1,300 spares, 51,898 without, and
                                   12 macros (51,531 in release 1.2)
synthesized cells (2.0 RTL)        36,710 (36,766 for release 1.2)
design area, utilization           20,220 um2, 56.3% (20,060 um2 in release 1.2)
SLVT share                         2.4% (1,270 cells; 5.3% in release 1.2)
static drop at peak                0.86% VDD, 0.97% VSS (74.5 mW in sign-off)
bumps shifted half a pitch         1.17% VDD, 1.29% VSS at peak
clk registers from the mean        26.6 ps at SS, 14.4 ps at FF (own bar 30 ps)
sign-off port skew, clk            23.4 ps SS, 13.5 ps FF (limit 58.8 ps)
SRAM clock pins from plan          -8.4 to +3.1 ps at SS, -9.8 to +2.6 ps at FF
spares                             65 groups, 1,300 cells, 1.78% of cell area,
                                   farthest row point 18.83 um
coverage                           99.3% of lines, 99.0% of branches
mutants                            30 of 30, control 19 of 20
DRC, LVS                           0 violations of 258 rules; 0 shorts, 0 of 54,632 nets open
=================================  ==================================================

The worst setup path at SS is a descriptor input path, as in release 1.2, and 2.2 ps better.

Tests first
-----------

The bench was changed before the RTL (commit 2fa3d0e) and run on the release 1.2 RTL, where the
new checks failed as they should.

The specification bounds the wait of a lookup that needs an MSHR while one is free, for each kind
of requester (section Waiting for the last MSHR). The bench cannot see the compare stage, so every
run measures each wait between events at the ports, with a limit that adds the cycles between
those events and the compare stage: 26 cycles for a port miss, 28 for a fetch or lock, 71 for a
pin and 73 for the walk that the directed run sets up. Cycles in which the ports show that no
MSHR may be free are left out of the count.

The directed run ``progress`` holds port 1 at a full-rate hit stream into half 0 for over 5,000
cycles while, in half 1, a port miss, a fetch, a lock, a pin and a maintenance walk each need the
one free MSHR, one after the other. ``progress_both`` does the same with both lanes busy with
hits. ``victims`` now also runs under ``+axi_late_b``, with its watchdog sized from the bounds.
On the release 1.2 RTL::

    BENCH ERROR run progress cycle 698: port 0 miss of 000c4540 waited 27 cycles with an MSHR
      free, more than the 26 allowed
    run progress: port 0 miss of 000c4540 issued after waiting 5171 cycles with an MSHR free
    BENCH ERROR run progress cycle 8092: fetch of 000c45c0 waited 29 cycles with an MSHR free,
      more than the 28 allowed
    run progress: fetch of 000c45c0 issued after waiting 5180 cycles with an MSHR free
    BENCH ERROR run progress cycle 23115: pin of 000c46c0 waited 72 cycles with an MSHR free,
      more than the 71 allowed
    BENCH ERROR run progress cycle 30705: walk of 000c6040 waited 74 cycles with an MSHR free,
      more than the 73 allowed
    BENCH FAIL run progress: 5 errors
    BENCH FAIL run progress_both: 3 errors

Every request that was served at all waited until the hit stream ended, 5,169 to 5,192 cycles,
and the walk of ``progress`` had not written its line back when the run ended. Every other run
passed on the 1.2 RTL, with its longest waits within the bounds. With the fix every run
passes:

==================  ===================  ===================  ===================  ================
requester           limit (cycles)       ``progress`` 1.2     ``progress`` 2.0     other runs, 2.0
==================  ===================  ===================  ===================  ================
port miss           26                   5,174                8                    at most 8
fetch               28                   5,180                12                   at most 22
lock                28                   5,180                8                    at most 5
pin                 71                   5,188                16                   at most 13
walk                73                   never served         30                   45
==================  ===================  ===================  ===================  ================

The figures are the longest wait seen in each run, in the simulator, on the RTL of commits
2fa3d0e and 53e5722. The longest wait on 2.0 is 45 cycles, in the walk of ``progress_both``.

The fix
-------

The last free MSHR used to go to lane 0 whenever lane 0 held any lookup at compare. It now goes to
the lane named by a one-bit register, ``mshr_turn``, and a lookup that is refused for want of it
hands the turn to its own lane, so a lookup that alone wants the last MSHR is refused at most once
(specification, section MSHR choice of the two lanes). Lookups in both lanes that want it can
still be refused in turn while the other MSHRs stay busy. That case was reasoned, not run. The
register is named in the freeze record. Synthesis gave 36,710 cells for the 2.0 RTL against
36,766 for 1.2.

The layout
----------

The flow starts from the 2.0 netlist and the release 1.2 floorplan script, so the die, the rows,
the keep-out and the macro places are as before. Three changes to the flow came with this release.

- The floorplan spread the pins by the netlist, which moved 1,965 pin shapes once the netlist
  changed. A hook after the floorplan now puts every signal pin back where
  ``release/1.2/pins_outline.def`` has it, and sign-off's frozen check keeps ``pins``,
  ``pin_order`` and ``outline`` against that DEF.
- The spare groups are placed after global placement (specification, section ECO readiness).
- The SRAM clock branches start at a buffer beside each pin, and after them the late gated
  branches of the register tree are sped up. In the first integrated layout the BUFx2 leaves
  behind five clock gates on one leaf net ended 32.3 ps after the clk mean at SS, over the 30 ps
  bar. Each leaf whose registers average more than 15 ps after the mean is now made one size
  larger, with the buffers between it and its gate, for up to four rounds (57, 28, 15 and 3
  leaves in this layout). The clk registers then lie within 26.6 ps of the mean at SS and 14.4
  ps at FF.

Hold into the load/store, AXI and scan inputs is repaired against 15 ps less outside delay than
the modes give, because the estimates before detailed routing overrated it by up to 17 ps
(record SRAM clock pins). Hold at FF is +9.0 ps, against +6.3 ps in release 1.2, and the placed
cells without the spares are 367 more than in release 1.2.

Equivalence
-----------

Our own equivalence check failed in the record run, before any proof. Repair had rebuilt 84
cones of logic, among them the enable logic in front of three copies of the clock gate of
``u_writeback.g_beat[0]``, and the step that merges gate copies back into their original before the
proof found their enables on different nets::

    merge_gate_copies: u_writeback.g_beat[0].u_gate.u_icg_copy17: pin ENA comes from
      ('_20524_', False), the original's from ('net8753', True)
    merge_gate_copies: 3 copies are not the same gate as their original

The merge now evaluates both enable nets on every pattern of their common cone's inputs from the
cells' Liberty functions, and merges a copy only when they agree (commit 07846b9, with test cases
of an equal and a different enable). Run again on the record build after the two sign-off runs
(``make equivalence`` with the final netlist, as ``make signoff`` calls it), the three enables
agreed on all 64 patterns of their 6 cone inputs, and the check proved the final netlist equal
to the 2.0 RTL::

    merge_gate_copies: 513 clock gate copies merged into their originals, 3 pins of them by value
    proof of the final netlist against the 2.0 RTL: equivalent (exit 0)

The layout was not changed for this, and sign-off's own comparisons of the final netlist (equiv
and rtl) had passed in both runs.

Spares and the metal-only trial
-------------------------------

The spare check passed on the final layout of the record build::

    spare groups 65, whole 65, spare cells 1300, in use 0
    row points 83281, largest distance 18.83 um at (214.54, 2.29), limit 20.00 um
    spare area 139.3 um2 of 7841.9 um2 of cells, share 1.78%
    SPARES PASS

The check was seen to fail on test layouts with a group and with one kind of a group removed
(``tests/test_spare_distance.py``). The metal-only trial ran on the same build after the two
sign-off runs, and its record is [Metal-only ECO trial](metal_eco_trial.rst):

    changed endpoints 1, cells added 0, cells removed 0, pins reconnected 68, nets reused 16, 53.3 s
    cells moved or resized 0 of 140243, fill included
    proofs of the patched and the trial's final netlist: equivalent (exit 0)
    PASS  frozen       1 of 1 items passed, 218 s    (base_layers: 0 changes)

The change makes ``STATUS[3]`` read ``maint_busy`` in a copy of ``spm_regs.sv`` under
``eco_trial/``. The patch took 23 spare cells from four groups and rerouted 45 nets, and sign-off's
frozen check counted no cell removed, resized or moved.

SRAM clock pins
---------------

After the sign-off part, ``make signoff`` measured the 16 SRAM clock pins on its parasitics,
and all lay within 20 ps of the planned lead::

    sram_clock: SS pass, 16 of 16 clock pins within 20 ps of the planned 52 ps
    sram_clock: FF pass, 16 of 16 clock pins within 20 ps of the planned 31 ps

The worst pin is ``u_bank_h1_p0_w1``, 8.4 ps short of the plan at SS and 9.8 ps at FF. The pins
lead the clk mean by 37.4 to 55.9 ps at SS and 16.9 to 35.3 ps at FF, where release 1.2 led by
up to 117.2 and 79.8 ps. The table of all 16 pins is in the record SRAM clock pins, section
Release 2.0.

Views
-----

``make views``, ``make views-check`` and ``make views-compare`` ran on the record build after the
two sign-off runs, each corner's views in a session of its own. The read-back passed 79 checks
with a largest gap of 0.41 ps between the models and the block::

    model against block: largest gap 0.41 ps, tolerance 2 ps
    views-check: 79 passed, 0 failed

Against the release 1.2 views (rebuilt from commit 66b0b0b), the comparison found the same arcs
and the same abstract::

    compare_models: 5982 arcs in both models, 0 only before, 0 only after
    compare_models: 2026 abstract pins, 0 changed

The arcs moved by up to +319.8 and -404.5 ps at SS, since every port register was placed again
against the fixed pins. The integration notes, section Release 2.0, give the moves by port group
and their cause.

CI
--

The bench now compiles test by test under Verilator (each test body in a fork of its own), so
a bench build takes about 2 minutes in place of 16, and ``make test`` runs the bench steps beside
the layout steps. ``.ci/run`` in a fresh clone of commit 07846b9, with an empty home folder and
alone on the machine, passed in 10 minutes 15 seconds (release 1.2: 47 minutes, with a sign-off
run beside it)::

    test: 11 passed, 0 failed

    real    10m15.318s
    user    82m18.663s

Release 1.2 from its commit
---------------------------

Release 2.0 took the release chain out of the tree, so release 1.2 now builds only from its own
commit. ``make views`` in a clean checkout of 66b0b0b built the chain (release 1.0 from its RTL,
the 1.1 and 1.2 ECOs) and its views in 24 minutes with four threads, and
``scripts/pins_outline_def.py`` wrote from its final DEF a file byte for byte equal to the
committed ``release/1.2/pins_outline.def``. Its ``make signoff`` was not run again; the record
Release 1.2 holds its sign-off from that commit.

Not checked
-----------

- The starting utilization was measured again on the 2.0 floorplan: 52.09% (release 1.0:
  52.01%), with 36,802 cells of 6,319.4 um2, taps of 205.6 um2 and macros of 12,172.2 um2 on a
  core of 35,896.8 um2.
- Lookups in both lanes that want the last free MSHR can be refused in turn while the other
  MSHRs stay busy. That case was reasoned, not run, and the bench's bound does not cover it.
- A spare flop that an ECO puts to use is in no scan chain, and the patch builder adds no
  registers, so such a patch is written by hand.
- The routed layout picture does not mark the spares. The floorplan picture draws every group.
- The MSHR wait check of the landed bench is loose: its limits of 26 to 73 cycles stand against a
  5-cycle minimum, with generous exclusions, so a small breach of the bound would pass. It does
  not count a miss that issues before the response of the hit ahead of it in its port, measures
  walks only in the two progress runs, and never measures descriptors of several lines. A
  refinement that closes the port gap and adds exact 5-cycle and reset-order checks was written
  after the release bench was fixed and is not landed, since the signed-off bench would then
  differ from the landed one.
- Sign-off's mutants did not touch the new W-6 logic. Of 12 mutants made by hand there, 11 were
  killed; using `s3_valid` in place of `live` for the refusal survives, because no run reaches
  that case. It needs a better test.
- The watchdog of `victims` under late write responses grows with every write, so a fault that
  keeps the block writing would only end at the per-request time-outs.
- `make model` timed out twice on the message model at its default 300 s with two threads on a
  loaded machine, and passed with `MODEL_THREADS=4` (191 s and 112 s).
- No capture patterns have been made, and the SRAM views are typical only, so every figure
  through a macro is an estimate.
