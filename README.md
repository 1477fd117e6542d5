# spm_cache

spm_cache is the scratchpad and line-locking cache beside each vector core of the front-camera
vision processor. It holds 32 KiB of 64-byte lines in eight 256x128 SRAM banks, with tags, valid,
dirty, lock and pin bits under SEC-DED in four 64x64 two-port macros. A line is either a line of a
4-way set-associative write-back cache or, once pinned, a scratchpad line. Two 256-bit load/store
ports hit in 6 cycles and sustain two hits per cycle in different tag halves. Misses go to a
256-bit AXI4 manager with two outstanding line fills, a descriptor engine fetches, locks, pins and
releases ranges of lines, and memory BIST for all 12 macros runs through an IEEE 1149.1 TAP. The
block is hardened flat on ASAP7 at 850 MHz and placed four times by the cluster top.

![Floorplan of spm_cache: two rows of four SRAM banks east of the keep-out, the column of four tag macros west of it, and the density of the standard cells](runs/final_floorplan.png)

*The final layout of release 2.0 (run ``release_2_0``): the bank rows, the tag column, the
keep-out for the monitor, the rows kept clear round the macros, the 65 spare cell groups and the
standard-cell density in 2.16 um bins. The routed layout is in
[runs/final_layout.png](runs/final_layout.png).*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the tester's BIST steps in
[doc/bist_procedure.rst](doc/bist_procedure.rst), review findings and their covering runs in
[doc/design_review.rst](doc/design_review.rst), and notes for the chip top in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

Release 2.0 is **signed off**. It is the block implemented again from its RTL, all layers, as a
drop-in for release 1.2: the same outline, pins and pin order, which sign-off's frozen check
confirms against the release 1.2 layout, and the same macro places. It fixes review finding W-6,
carries 65 groups of spare cells for metal-only ECOs, and puts every SRAM clock pin on its
planned lead (section Release 2.0). `make signoff SIGNOFF_OPTIONS=--record` from a clean checkout
of commit 6c6d419 with an empty build folder gave SIGNOFF PASS with 29 checks passed, the frozen
check among them. Every own check of that run passed but our equivalence check, which failed in
the step that merges clock gate copies and passed on the same build once that step was mended
(section Release 2.0). The release run of the sign-off command on that build gave SIGNOFF PASS
with 30 checks passed, the record 24 of 24. [signoff/pending](signoff/pending) is
empty.

The figures below come from run ``release_2_0``: those two sign-off runs and the own checks of
`make signoff` on that build ([runs/release_2_0.rst](runs/release_2_0.rst)), and the later runs on
that build that the record names. SRAM timing and power rest on the kit's typical-only SRAM
views, so every figure through a macro is an estimate. spm_cache is a single hardened level, so
flat timing across a hierarchy does not apply to it; the top's own flat timing is discussed in the
integration notes.

| target | limit | measured | state |
|---|---|---|---|
| setup at SS, func, bist and capture | >= 0, +10 ps kept for the top | +23.4 ps (TT +180.5 ps, FF +260.2 ps), TNS 0 | met |
| setup in shift | >= 0 | +3,621.5 ps at SS | met |
| hold at SS and FF, every mode | >= 0, +5 ps kept for the top | +26.4 ps at SS, +9.0 ps at FF (TT +16.1 ps) | met |
| capture mode | setup and hold at SS and FF | setup +23.4 ps SS, +260.2 ps FF; hold +26.4 ps SS, +9.0 ps FF | met |
| W-6: a lookup that needs the last free MSHR is served within the specification's bound | specification, Waiting for the last MSHR | `progress` and `progress_both` pass (5,169 to 5,192 cycles on 1.2); longest wait in any run 45 cycles, bound 73 | met |
| SRAM clock pins on their planned lead | within 20 ps of 52 ps (SS) and 31 ps (FF) | 16 of 16 pins, worst 8.4 ps short at SS and 9.8 ps at FF (1.2: up to 117.2 ps ahead of the clk mean at SS) | met |
| spare cells | every row point within 20 um of a whole group | 65 groups, 1,300 cells, 1.78% of cell area, farthest point 18.83 um | met |
| metal-only ECO trial | frozen check with the base layers kept | passed: 1 endpoint patched from 23 spare cells, 0 cells added, removed, moved or resized, base layers 0 changes, both netlists proven equal to the trial RTL | met |
| drop-in for release 1.2 | same pins, pin order, outline, macro places | frozen check passed against the release 1.2 layout (pins, pin order, outline); 2,026 abstract pins unchanged; macros unmoved | met |
| SLVT share of cells | <= 32% | 2.4% (1,270 of 53,198) | met |
| load hit latency | <= 6 cycles | 6 (bench run ``workload``) | met |
| hits per cycle, ports in different halves | >= 2.0 | 2.0 (bench run ``workload``) | met |
| victim pick | one cycle from registered tag data | cycle 3 of the lookup pipeline, setup met | met |
| scan chains | 16, longest within 8 flops of shortest | 16 of 575 and 576 flops, 2 lockup latches at the 2 crossings | met |
| scan shift simulation, final netlist | every chain | 16 chains, 9,215 stages, 1,216 cycles | met |
| BIST through the TAP, final netlist | < 50,000 cycles | 6,412 core cycles from start to status read | met |
| BIST catches a bad cell | that macro's flag only | one stuck bit in ``u_bank_h1_p0_w1`` or ``u_tag_h0_m1`` fails exactly its flag, on the RTL and the final netlist | met |
| static IR drop at 1.25 x peak power | <= 3% per rail | 1.08% VDD, 1.22% VSS (0.86% and 0.97% at peak, 74.5 mW in sign-off); bumps shifted half a pitch 1.17% VDD, 1.29% VSS at peak (limit 2.4%) | met |
| peak workload | the larger of BIST and stores with fills | stores with fills, 73.9 mW against 71.6 mW for BIST (own check) | as planned |
| starting utilization | 52% | 52.1% (52.09%, measured as sign-off counts it, release 2.0 floorplan) | met |
| outline | 1.25:1, fixed at freeze | die 216.702 x 173.340 um, 37,563 um2 (1.2502:1), as release 1.2 | met |
| keep-out, no cells, no M1 to M5 | 24 x 24 um at 40% width, half height | clear | met |
| signal routing | M1 to M7 | M2 to M7, 0 DRC violations of 258 rules, LVS clean | met |
| port buffers | one buffer at every port | every port | met |
| fanout and slew | <= 64 in every mode, kit's 320 ps | met in every mode and corner | met |
| clock trees, own bar | every register within 30 ps of its tree's mean | 26.6 ps at SS, 14.4 ps at FF | met |
| equivalence of the final netlist | proven | proven against the 2.0 RTL (own check after the merge fix, and sign-off's equiv and rtl) | met |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 99.3% lines, 99.0% branches; 30 of 30 and 19 of 20 | met |
| placed cells | about 47,000 | 53,198 with the 1,300 spares, 51,898 without, and 12 macros | 10% over the estimate without spares |
| CI | under 30 minutes alone | 10 min 15 s, 11 passed, 0 failed (`.ci/run` in a fresh clone of 07846b9, alone on the machine) | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 checks) in the record run, and SIGNOFF PASS with 30 checks passed, the record 24 of 24, in the release run | met |

## Building and testing

The test command, which CI runs, is:

    make test

It runs the testbench with mutants and coverage under the sign-off command, the TAP and BIST runs
of the testbench with the probe of the design's TAP registers and BIST window (`make probe-rtl`),
the model's unit tests and the four-state reset check in one lane, and beside them synthesis and
the flow through global placement with its log check, equivalence of the placed netlist with the
RTL, the early sign-off on the placed layout, and the floorplan, scan-chain and scan shift checks.
Each line of the output starts with its lane (`[bench]` or `[layout]`).

`make route` builds the routed layout and GDS from the RTL. `make signoff` rebuilds everything
from a clean checkout, runs our own checks of the final layout (equivalence, scan shift,
four-state reset, the probe runs on the final netlist, SLVT share, clock trees, spare spread,
workload power and the drop with shifted bumps), then the whole sign-off, and last measures the
SRAM clock pins against their planned lead on the sign-off run's parasitics (`make sram-clock`).
`make views` writes the hand-off views and `make views-check` reads them back, `make
views-compare` and `make views-trace` compare their models with an earlier release's
(`VIEWS_BEFORE=folder`) and trace the paths behind the arcs that moved, `make
starting-utilization` measures the floorplan, `make floorplan-picture` and `make picture` draw the
final layout, and `make model` runs the two protocol models (outside CI). Stages are redone when
the content of their inputs changes.

The layout carries spare cells for metal-only ECOs (specification, section ECO readiness). `make
spare-check` measures their spread and share on the final layout. `make metal-trial` patches the
small change under `eco_trial/` onto the routed layout from spare cells alone, proves the patched
and the final netlist equal to that RTL, and lays the patch out as a flow variant of its own.
`make metal-trial-frozen` then runs sign-off's frozen check on the trial with the base layers
kept (record [Metal-only ECO trial](runs/metal_eco_trial.rst)).

Earlier releases build from their own commits: `git checkout 66b0b0b && make signoff` builds and
signs release 1.2 (the release 1.0 layout from its RTL and the two ECOs on it), and the commits of
releases 1.1 and 1.0 are given in their sections below.

The project needs the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator, Python 3 with pytest,
and rumur for `make model`. Which synthesis, layout, simulation and equivalence tools run each step,
and their versions, is in [tools/README.rst](tools/README.rst).

## Release 2.0

Release 2.0 is the layout of commit 6c6d419, built from the RTL through every stage
rather than as an ECO. Three things changed against release 1.2:

- **W-6.** With one MSHR free, a lookup in half 1 that needed it replayed for as long as lane 0
  held any lookup at compare, so an unbroken stream of hits in half 0 could hold off a fetch in
  half 1 without bound, against the specification's rule that no background work is starved. The
  review table now rates it a forward-progress fault. The tests came first: the specification
  bounds the wait for a free MSHR for each kind of requester, every bench run measures every such
  wait, and the directed runs `progress` and `progress_both` hold a full-rate hit stream into one
  half for over 5,000 cycles while a port miss, a fetch, a lock, a pin and a walk in the other half
  need the last MSHR. On the release 1.2 RTL they failed: each request waited 5,169 to 5,192
  cycles, or to the end of the run, against bounds of 26 to 73. The fix is a one-bit register, `mshr_turn`, that hands the last MSHR
  to a lane refused for want of it (freeze record, section Changes after freeze). With it the
  longest such wait in every run is 45 cycles, within its bound.
- **Spare cells.** 65 groups of 20 cells (gates, inverters, buffers, an AO22 as mux, two flops and
  tie cells) lie on a grid over the core, every row point within 18.83 um of a whole group,
  and take 1.78% of the cell area. A metal-only ECO mode in the ECO stage builds a patch from
  spares alone and stops on any added, moved, resized or removed cell. Its trial on this layout,
  with a small change to a copy of the register file, passed sign-off's frozen check with the base
  layers kept ([runs/metal_eco_trial.rst](runs/metal_eco_trial.rst)).
- **SRAM clock pins.** Each macro's clock branch starts at a buffer beside its pin and is chosen
  at SS and FF together against a planned lead of 52 ps at SS and 31 ps at FF over the registers
  near it (specification, section SRAM clock pins). Every one of the 16 pins lies within
  8.4 ps of its plan at SS and 9.8 ps at FF, where release 1.2 led the clk mean by up
  to 117.2 ps at SS ([runs/sram_clock_pins.rst](runs/sram_clock_pins.rst)).

CI now compiles the bench test by test and runs the bench beside the layout steps, and took
10 minutes 15 seconds alone on the machine (release 1.2: 47 minutes with a sign-off run beside it).

For the top, the outline, pins and pin order are those of release 1.2 and the 2,026 pins of the
LEF abstract are unchanged. The timing models moved, since every path was laid out again; the
integration notes, section Release 2.0, give the moves by port group. The top must change nothing
but read the new views.

Open in this release:

- In the record run our own equivalence check failed before its proof: repair had rebuilt the
  enable logic of three clock gate copies, which the merge step before the proof refused. The
  merge now compares such enables on every pattern of their cone (commit 07846b9), and the check
  then proved the final netlist of the same build equal to the 2.0 RTL. `make signoff` of the
  record run itself ended with exit 2 for this reason, after SIGNOFF PASS.
- Lookups in both lanes that want the last free MSHR can still be refused in turn while the
  other MSHRs stay busy. That case was reasoned, not run, and the bench's bound does not cover
  it.
- A spare flop put to use by an ECO is in no scan chain, and the patch builder adds no
  registers, so such a patch is written by hand.
- Control mutant `claim_index == 2'(k)` of the writeback (stuck at 1) survives within the bars
  (19 of 20), as in release 1.2: it cannot change an output, and sign-off's proof of that is
  undecided.
- The bench alone closes the BIST window 40 cycles late; the probe judges it exactly, in CI and
  in `make signoff`, but not inside sign-off's own runs.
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
- No capture patterns have been made, and the SRAM views are typical only.
- The routed layout picture does not mark the spares; the floorplan picture does.

## Release 1.2

Release 1.2 is the layout of commit 66b0b0b: the routed layout of release 1.1 with a functional
ECO for review findings W-3 (`MAINT[0]` read 0 before the B response of the walk's last
writeback), W-4 (`MBIST_CTRL` updated on the rising TCK edge leaving Update-DR) and W-5 (the IR
did the same). Its run is ``release_1_2`` ([runs/release_1_2.rst](runs/release_1_2.rst)): `make
signoff SIGNOFF_OPTIONS=--record` from a clean checkout of commit 66b0b0b (SIGNOFF PASS, 29
checks, with the sign-off command run again after the first was stopped by the machine's memory
limit), and the release run on that build (SIGNOFF PASS with 30 checks passed, the record 24 of
24).

Release 2.0 removed the release chain from the tree, so release 1.2 is built and signed from its
own commit with one command, `git checkout 66b0b0b && make signoff`. For release 2.0 we ran `make
views` in a clean checkout of 66b0b0b, which builds the same chain (release 1.0 from its RTL, the
1.1 and 1.2 ECOs) and the views, in 24 minutes with four threads. The pins-and-outline DEF written
from that layout by `scripts/pins_outline_def.py` was byte for byte the one committed as
`release/1.2/pins_outline.def`, and its views are those that `make views-compare` reads for
release 2.0. Its sign-off was not run again.

Open in release 1.2, and closed by release 2.0: review finding W-6, the SRAM clock pins up to 117 ps
ahead of the clk mean at SS, no spare cells, and CI at 47 minutes. Mutant `claim_index == 2'(k)`
of the writeback cannot change an output and stays a survivor in sign-off, whose proof of it is
undecided.

## Release 1.1

Release 1.1 is the layout of commit 8f1e332, signed with the configuration of commit 69b1c63: the
routed layout of release 1.0 with a functional ECO for review findings W-1 (the ports took a
request in the one cycle between a march and the tag sweep) and W-2 (a stuck tag bit counted two
corrections on the first load). The RTL change after freeze is in
[runs/rtl_freeze.rst](runs/rtl_freeze.rst), the ECO and its runs in
[runs/release_1_1.rst](runs/release_1_1.rst). The run is ``release_1_1``: `make signoff
SIGNOFF_OPTIONS=--record` from a clean checkout of commit 8f1e332, with the sign-off command run
again on that build with doubled time-outs (SIGNOFF PASS, 29 checks), and the release run of the
sign-off command on that build (SIGNOFF PASS with 30 checks passed, the record 24 of 24). It is
built by `git checkout 8f1e332 && make eco-1.1`, which was not run again after release 1.2.

## Release 1.0

Release 1.0 is commit b760f28, with the RTL frozen at commit 53e4ce9. It is built and signed by
one command, `git checkout b760f28 && make signoff` in a clean checkout, which was not run again
after release 1.1. The sign-off run is ``release_1_0``
([runs/release_1_0.rst](runs/release_1_0.rst)): `make signoff` from a clean checkout, which gave
SIGNOFF PASS (28 checks passed, none open), and the release run of the sign-off command on that
build, which also gave SIGNOFF PASS under the release bars.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| sim/ | own simulation models of the two SRAM macros (with a stuck bit for test) and the clock-gate cell |
| tb/ | self-checking testbench with an AXI subordinate model (write responses in order or late), the TAP runs, and the probe of the TAP registers and BIST window |
| model/, tests/ | Python reference model, its tests, generated directed cases and the views' test top |
| formal/ | Murphi models of the messages and of the lookup lanes |
| constraints/ | SDC by mode (func, bist, shift, capture) and the flow's at-speed set |
| flow/ | floorplan generator, power grid, scan, port buffer, spare cell, clock-tree, routing and ECO scripts |
| scripts/ | own checks, the ECO patch, the hand-off views and their read-back |
| release/ | release 1.2: the pins-and-outline DEF that release 2.0 keeps (written by `scripts/pins_outline_def.py`) and its list of expected new model arcs |
| eco_trial/ | the changed copy of an RTL file for the metal-only ECO trial, kept apart from the release |
| tools/ | tool commands, synthesis script, equivalence job, tool versions |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
