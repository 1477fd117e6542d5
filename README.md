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

*The final layout of release 1.2 (run ``release_1_2``): the bank rows, the tag column, the
keep-out for the monitor, the rows kept clear round the macros, and the standard-cell density in
2.16 um bins. The routed layout is in [runs/final_layout.png](runs/final_layout.png).*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the tester's BIST steps in
[doc/bist_procedure.rst](doc/bist_procedure.rst), review findings and their covering runs in
[doc/design_review.rst](doc/design_review.rst), and notes for the chip top in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

Release 1.2 is **signed off**. `make signoff SIGNOFF_OPTIONS=--record` from a clean checkout of
commit 66b0b0b with an empty build folder built the release chain 1.0, 1.1 and 1.2 and passed
every own check of the final layout. Its sign-off part was stopped by the machine's memory limit
while other jobs shared it, and the sign-off command run again with `--record` on that build, as
`make signoff` runs it, gave SIGNOFF PASS with 29 checks passed, the frozen check among them. The release run on the same build gave
SIGNOFF PASS with 30 checks passed, the record 24 of 24. [signoff/pending](signoff/pending) is empty. Release 1.2 is the routed layout
of release 1.1 with a functional ECO that fixes review findings W-3, W-4 and W-5 (section
Release 1.2). Every target of the specification is met. The placed cell count lies 10% over its
estimate of about 47,000, and one control mutant survives within the bars.

The figures below come from run ``release_1_2``: those two sign-off runs and the own checks of
`make signoff` on that build ([runs/release_1_2.rst](runs/release_1_2.rst)). SRAM timing and
power rest on the kit's typical-only SRAM views, so every figure through a macro is an estimate.
spm_cache is a single hardened level, so flat timing across a hierarchy does not apply to it; the
top's own flat timing is discussed in the integration notes.

| target | limit | measured | state |
|---|---|---|---|
| setup at SS, func, bist and capture | >= 0, +10 ps kept for the top | +21.2 ps (TT +176.2 ps, FF +257.4 ps), TNS 0 | met |
| setup in shift | >= 0 | +3,626.3 ps at SS | met |
| hold at SS and FF, every mode | >= 0, +5 ps kept for the top | +19.1 ps at SS, +6.3 ps at FF (TT +12.4 ps) | met |
| capture mode | setup and hold at SS and FF | setup +21.2 ps SS, +257.4 ps FF; hold +19.1 ps SS, +6.3 ps FF | met |
| W-3: `MAINT[0]` reads 1 until the walk's last writeback has its B response | specification, Maintenance | ``maintenance`` and ``hazards`` under late write responses pass (failed on 1.1) | met |
| W-4, W-5: `MBIST_CTRL` and the IR update on the falling TCK edge | interface specification, TAP (IEEE 1149.1) | ``tap_update`` and the probe runs on the RTL and the final netlist pass (failed on 1.1) | met |
| BIST window: no request from 4 core cycles after the falling TCK edge in Update-DR to the sweep's last write | interface specification, TAP | every cycle judged in ``bist``, ``bist_window``, ``bist_bank``, ``bist_tag``, ``tap_update``, the window's end exactly by the probe | met |
| ECO on the routed 1.1 database | frozen pins, outline, clock tree, placement | frozen check passed: 50 cells added, 16 removed, 0 moved, 0 resized, 337 nets rerouted; 7 clock cells listed (5 reclocked flops, 2 inverters) | met |
| `axi_arvalid` clock-to-output | within 5 ps of release 1.0 | +4.7 ps at SS, +2.0 ps at FF (1.1: +49.9 ps and +21.1 ps) | met |
| SLVT share of cells | <= 32% | 5.3% (2,741 of 51,531) | met |
| load hit latency | <= 6 cycles | 6 (bench run ``workload``) | met |
| hits per cycle, ports in different halves | >= 2.0 | 2.0 (bench run ``workload``) | met |
| victim pick | one cycle from registered tag data | cycle 3 of the lookup pipeline, setup met | met |
| scan chains | 16, longest within 8 flops of shortest | 16 of 575 and 576 flops, 2 lockup latches at the 2 crossings | met |
| scan shift simulation, final netlist | every chain | 16 chains, 9,214 stages, 1,216 cycles | met |
| BIST through the TAP, final netlist | < 50,000 cycles | 6,412 core cycles from start to status read; whole procedure 263 TCK cycles, about 8,950 core cycles | met |
| BIST catches a bad cell | that macro's flag only | one stuck bit in ``u_bank_h1_p0_w1`` or ``u_tag_h0_m1`` fails exactly its flag, on the RTL and the final netlist | met |
| static IR drop at 1.25 x peak power | <= 3% per rail | 1.25% VDD, 1.29% VSS (1.00% and 1.03% at peak, 74.5 mW in sign-off); bumps shifted half a pitch 1.61% on each rail | met |
| peak workload | the larger of BIST and stores with fills | stores with fills, 73.9 mW against 71.7 mW for BIST (own check) | as planned |
| starting utilization | 52% | 52.0% (52.01%, measured as sign-off counts it, release 1.0 floorplan) | met |
| outline | 1.25:1, fixed at freeze | die 216.702 x 173.340 um, 37,563 um2 (1.2502:1), unchanged by both ECOs | met |
| keep-out, no cells, no M1 to M5 | 24 x 24 um at 40% width, half height | clear | met |
| signal routing | M1 to M7 | M2 to M7, 0 DRC markers judged, LVS clean | met |
| port buffers | one buffer at every port | every port (pins unchanged by the ECOs) | met |
| fanout and slew | <= 64 in every mode, kit's 320 ps | met in every mode and corner | met |
| clock trees, own bar | every register within 30 ps of its tree's mean | 26.5 ps at SS, 15.2 ps at FF | met |
| equivalence of the final netlist | proven | proven against the 1.2 RTL, and each patched netlist before its layout | met |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 99.3% lines, 98.7% branches; 30 of 30 and 19 of 20 | met |
| placed cells | about 47,000 | 51,531 and 12 macros | 10% over the estimate |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 checks) in the record run, and SIGNOFF PASS with 30 checks passed, the record 24 of 24, in the release run | met |

## Building and testing

The test command, which CI runs, is:

    make test

It runs the testbench with mutants and coverage under the sign-off command, the TAP and BIST runs
of the testbench with the probe of the design's TAP registers and BIST window (`make probe-rtl`),
the model's unit tests, the four-state reset check, synthesis and the flow through global placement with its log
check, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout,
and the floorplan, scan-chain and scan shift checks. The bench steps and the layout steps run side
by side, and each line of their output starts with its lane (`[bench]` or `[layout]`). The steps
after synthesis in CI work on the release 1.0 netlist, which is the start of the release chain. `make route` builds the routed
release 1.0 layout and GDS, `make eco-1.1` the release 1.1 layout from it, and `make eco` (or
`make eco-1.2`) the release 1.2 layout from that. `make signoff` rebuilds everything from a clean
checkout and runs our own checks of the final release 1.2 layout (equivalence, scan shift,
four-state reset, the probe runs on the final netlist, SLVT share, clock trees, workload power and
the drop with shifted bumps) and then the whole sign-off. `make eco-frozen` writes sign-off's
frozen section after a change to the release 1.2 patch. `make views` writes the hand-off views and
`make views-check` reads them back, `make views-compare` and `make views-trace` compare their
models with an earlier release's (`VIEWS_BEFORE=folder`) and trace the paths behind the arcs that
moved,
`make sram-clock` measures the SRAM clock pins against their planned lead on the parasitics of a
sign-off slack run, `make starting-utilization` measures the floorplan, `make floorplan-picture` and `make picture`
draw the final layout, and `make model` runs the two protocol models (outside CI). Stages are
redone when the content of their inputs changes.

From release 2.0 the layout carries spare cells for metal-only ECOs (specification, section ECO
readiness). `make spare-check` measures their spread and share on the final layout. `make
metal-trial` patches the small change under `eco_trial/` onto the routed layout from spare cells
alone, proves the patched and the final netlist equal to that RTL, and lays the patch out as a
flow variant of its own. `make metal-trial-frozen` then runs sign-off's frozen check on the trial
with the base layers kept (record [Metal-only ECO trial](runs/metal_eco_trial.rst)).

The project needs the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator, Python 3 with pytest,
and rumur for `make model`. Which synthesis, layout, simulation and equivalence tools run each step,
and their versions, is in [tools/README.rst](tools/README.rst).

## Release 1.2

Release 1.2 is the layout of commit 66b0b0b: the routed layout of release 1.1 with a functional
ECO for review findings W-3 (`MAINT[0]` read 0 before the B response of the walk's last
writeback, so software could read a stale line behind the cache), W-4 (`MBIST_CTRL` updated on
the rising TCK edge leaving Update-DR instead of the falling edge in it) and W-5 (the IR did the
same). The tests came first and failed on the release 1.1 RTL: late write responses in the AXI
model with an ordering check for every rule that waits for a B response, a directed maintenance
run, the TAP update-edge run and the BIST window judged from 4 core cycles after the falling TCK
edge, with a probe of the TAP registers and the window on the RTL and the final netlist. The RTL
change after freeze is in [runs/rtl_freeze.rst](runs/rtl_freeze.rst), the runs in
[runs/release_1_2.rst](runs/release_1_2.rst). The run is ``release_1_2``: `make signoff
SIGNOFF_OPTIONS=--record` from a clean checkout of commit 66b0b0b, with the sign-off command run
again with `--record` on that build after the first was stopped by the machine's memory limit
(SIGNOFF PASS, 29 checks), and the release run of the sign-off command on that build (SIGNOFF
PASS with 30 checks passed, the record 24 of 24).

`make eco` builds it: the release 1.0 layout from its RTL, the release 1.1 ECO from the frozen
copies under `release/1.1` (its DEF and netlist are byte for byte those of the release 1.1
sign-off build), then the release 1.2 patch from the netlist of the current RTL, proven before
the layout, and the ECO stage `flow/eco.tcl` on the routed release 1.1 database. The stage adds
50 cells and two clock inverters that join the TCK leaves of the five reclocked TAP flops,
removes the 16 cells that the patch replaces, moves and resizes no start cell, keeps every pin,
and reroutes 127 nets. Sign-off's frozen check compares the result with the release 1.1 DEF,
with only the replaced cells, the reclocked flops and the inverters excepted
([signoff/eco_frozen.toml](signoff/eco_frozen.toml), written by `make eco-frozen`). The ECO also
takes release 1.1's gate off the register of `axi_arvalid`, whose clock-to-output is now within
4.7 ps of release 1.0 at SS and 2.0 ps at FF (release 1.1: +49.9 ps and +21.1 ps).

Release 1.1 still builds in this tree with `make eco-1.1`, and is signed by
`git checkout 9f3c08a && make signoff`; release 1.0 builds with `make route` and is signed by
`git checkout b760f28 && make signoff`. Neither sign-off command was run again for this release.

For the top, pins and outline are unchanged. Four read data bits moved by 4 to 20 ps at SS
where the router rerouted their nets, the TCK tree paths are 28 ps longer and `trst_n` has a new
recovery arc against the falling TCK edge; see the integration notes, section Release 1.2. The
tester's BIST procedure is unchanged, since the TAP pins behave as before.

Open in this release:

- Mutant `claim_index == 2'(k)` of the writeback cannot change an output and stays a survivor
  in sign-off, whose proof of it is undecided.
- Review finding W-6: with one MSHR free, a miss in half 1 can wait behind a stream of hits in
  lane 0 (827 cycles in one simulation). No run covers it.
- The bench alone closes the BIST window 40 cycles late; the probe judges it exactly, in CI and
  in `make signoff`, but not inside sign-off's own runs.
- The SRAM clock pins arrive up to 117 ps ahead of the clk mean at SS
  ([runs/sram_clock_pins.rst](runs/sram_clock_pins.rst)); no capture patterns have been made,
  the SRAM views are typical only, and the sign-off DRC draws a sample of windows.
- CI (`make test`) took 47 minutes in a fresh clone of 66b0b0b with a sign-off run beside it,
  against 25 for release 1.1. The testbench's main process now compiles to one function of
  159,000 lines of C++, about 14 minutes at -O1, and the mutant check compiles it again. We expect
  that splitting the tests into modules of their own would cut that, but it was not tried.

## Release 1.1

Release 1.1 is the layout of commit 8f1e332, signed with the configuration of commit 69b1c63: the routed layout of release 1.0 with a functional ECO for
review findings W-1 (the ports took a request in the one cycle between a march and the tag
sweep) and W-2 (a stuck tag bit counted two corrections on the first load). The RTL change after
freeze is in [runs/rtl_freeze.rst](runs/rtl_freeze.rst), the ECO and its runs in
[runs/release_1_1.rst](runs/release_1_1.rst). The run is ``release_1_1``: `make signoff
SIGNOFF_OPTIONS=--record` from a clean checkout of commit 8f1e332, with the sign-off command run
again on that build with doubled time-outs (SIGNOFF PASS, 29 checks), and the release run of the
sign-off command on that build (SIGNOFF PASS with 30 checks passed, the record 24 of 24).

`make eco-1.1` builds it. It synthesizes the release 1.0 RTL (the current RTL with the files under
`release/1.0` in place), takes it through the same stages to the release 1.0 layout, makes the
patch from the netlist of the release 1.1 RTL (the files under `release/1.1` in place) with the
copy of the patch script kept in `release/1.1`, proves the patched netlist equal to that RTL, and
runs the copy of the ECO stage kept there on the routed release 1.0 database. The
stage adds 591 cells (14 of them repair buffers) in free sites beside their loads, removes the 294
cells that the patch replaces, moves no start cell, resizes 104 start cells in place to cells of
the same footprint, keeps every pin, and reroutes 1,349 nets. Sign-off's frozen check compares the result with the release 1.0 DEF, keeping pins,
pin order, outline, clock tree and placement, with only the replaced cells excepted
([release/1.1/signoff/eco_frozen.toml](release/1.1/signoff/eco_frozen.toml)).

For the top, pins and outline are unchanged and the timing models moved by a few picoseconds,
except the clock-to-output of `axi_arvalid` (up to 53 ps slower at SS); see the integration
notes, section Release 1.1. The views were built and read back on this layout (75 checks, largest
gap 0.68 ps).

Open in this release:

- Mutant `wait_mask[3]` of the maintenance walk survives: it only adds lookups of a waiting walk,
  which the specification does not bound. Mutant `claim_index == 2'(k)` of the writeback cannot
  change an output (argument in the record) and also stays a survivor in sign-off.
- Review findings W-3 (`MAINT[0]` reads 0 before the walk's last write response) and W-4
  (`MBIST_CTRL` updates on the rising TCK edge), found by this release's tests and reviews, stay
  open in 1.1. Release 1.2 fixes both and kills the `wait_mask[3]` mutant.
- The SRAM clock pins arrive up to 117 ps ahead of the clk mean at SS, against a planned pull of
  31 ps. The cause and its cost are in [runs/sram_clock_pins.rst](runs/sram_clock_pins.rst); the
  layout is unchanged.
- No capture patterns have been made, the SRAM views are typical only, and the sign-off DRC draws
  a sample of windows.

## Release 1.0

Release 1.0 is commit b760f28, with the RTL frozen at commit 53e4ce9. It is built and signed by
one command, `git checkout b760f28 && make signoff` in a clean checkout, which was not run again
for release 1.1. In this tree, `make route` builds the release 1.0 layout as the start of the
ECO, and its `6_final.def` came out identical to the release build's in the run ``release_1_1``.
The sign-off run is
``release_1_0`` ([runs/release_1_0.rst](runs/release_1_0.rst)): `make signoff` from a clean
checkout, which gave SIGNOFF PASS (28 checks passed, none open), and the release run of the sign-off command on that build,
which also gave SIGNOFF PASS under the release bars.

`make views` builds into `build/views/`: the GDS with the cells as instances and a note of the
SRAM layouts that the top's merge must bring, the final netlist and one with supply pins, the LEF
abstract with the keep-out open on M1 to M5 and the M8/M9 straps as supply pins, a Liberty timing
model and SPEF for each corner, plain constraints for each mode and corner, the scan chain map and
the BIST procedure. `make views-check` read them back on the release build with 75 checks passed
and a largest gap of 0.68 ps between the models and the block.

Open in release 1.0, and fixed in release 1.1:

- The stuck tag bit run (`+test=ecc_stuck`) completes, corrects and logs, but counts two
  corrections on the first load against one per request (review finding W-2).
- Between the end of a march and the tag sweep the ports take a request for one cycle, which the
  interface specification does not allow (W-1). The answer is right.

Still open:

- The SRAM clock pins arrive up to 118 ps ahead of the clk mean at SS, against a planned pull of
  31 ps.
- No capture patterns have been made, the SRAM views are typical only, and the sign-off DRC has
  drawn 207 of the 396 windows (52.3%) of the die's windows over five runs.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| sim/ | own simulation models of the two SRAM macros (with a stuck bit for test) and the clock-gate cell |
| tb/ | self-checking testbench with an AXI subordinate model (write responses in order or late), the TAP runs, and the probe of the TAP registers and BIST window |
| model/, tests/ | Python reference model, its tests, generated directed cases and the views' test top |
| formal/ | Murphi models of the messages and of the lookup lanes |
| constraints/ | SDC by mode (func, bist, shift, capture) and the flow's at-speed set |
| flow/ | floorplan generator, power grid, scan, port buffer, clock-tree, routing and ECO scripts |
| scripts/ | own checks, the ECO patch, the hand-off views and their read-back |
| release/ | per earlier release, its versions of the RTL files changed since (1.0, 1.1), and the 1.1 ECO's own scripts, copy list and frozen section; 1.2's list of expected new model arcs |
| tools/ | tool commands, synthesis script, equivalence job, tool versions |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
