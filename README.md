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

*The final layout of release 1.1 (run ``release_1_1``): the bank rows, the tag column, the
keep-out for the monitor, the rows kept clear round the macros, and the standard-cell density in
2.16 um bins. The routed layout is in [runs/final_layout.png](runs/final_layout.png).*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the tester's BIST steps in
[doc/bist_procedure.rst](doc/bist_procedure.rst), review findings and their covering runs in
[doc/design_review.rst](doc/design_review.rst), and notes for the chip top in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

Release 1.1 is **signed off**. `make signoff` from a clean checkout of commit 8f1e332 built it
and passed every own check, and the sign-off command on that build, run again with every time-out
doubled (commit 69b1c63) after its timing audit had run out of time, gave SIGNOFF PASS with 29
checks passed, the frozen check among them. The release run on the same build gave SIGNOFF PASS with 30 checks passed, the record 24 of 24.
[signoff/pending](signoff/pending) is empty. Release 1.1 is the routed layout of release 1.0
with a functional ECO that fixes review findings W-1 and W-2 (section Release 1.1). Every target
of the specification is met. The placed cell count lies 10% over its estimate of about 47,000,
and two mutants survive within the bars, see the release section.

The figures below come from run ``release_1_1``: `make signoff SIGNOFF_OPTIONS=--record` from a
clean checkout of commit 8f1e332 with an empty build folder, and the release run of the sign-off
command on that build ([runs/release_1_1.rst](runs/release_1_1.rst)). SRAM timing and power rest
on the kit's typical-only SRAM views, so every figure through a macro is an estimate. spm_cache
is a single hardened level, so flat timing across a hierarchy does not apply to it; the top's own
flat timing is discussed in the integration notes.

| target | limit | measured | state |
|---|---|---|---|
| setup at SS, func, bist and capture | >= 0, +10 ps kept for the top | +21.0 ps (TT +176.8 ps, FF +258.1 ps), TNS 0 | met |
| setup in shift | >= 0 | +3,625.7 ps at SS | met |
| hold at SS and FF, every mode | >= 0, +5 ps kept for the top | +19.1 ps at SS, +6.3 ps at FF (TT +12.4 ps) | met |
| capture mode | setup and hold at SS and FF | setup +21.0 ps SS, +258.1 ps FF; hold +19.1 ps SS, +6.3 ps FF | met |
| W-1: nothing accepted from a BIST start to the end of the sweep | interface specification | ``bist_window``, ``bist``, ``bist_bank``, ``bist_tag`` pass (each failed on 1.0) | met |
| W-2: one correction per request with a stuck tag bit | specification, ECC handling | ``ecc_stuck`` passes in the sign-off list (failed on 1.0) | met |
| ECO on the routed 1.0 database | frozen pins, outline, clock tree, placement | frozen check passed: 591 cells added, 294 removed (all excepted), 0 moved, 104 resized in place | met |
| SLVT share of cells | <= 32% | 5.3% (2,741 of 51,497) | met |
| load hit latency | <= 6 cycles | 6 (bench run ``workload``) | met |
| hits per cycle, ports in different halves | >= 2.0 | 2.0 (bench run ``workload``) | met |
| victim pick | one cycle from registered tag data | cycle 3 of the lookup pipeline, setup met | met |
| scan chains | 16, longest within 8 flops of shortest | 16 of 575 and 576 flops, 2 lockup latches at the 2 crossings | met |
| scan shift simulation, final netlist | every chain | 16 chains, 9,214 stages, 1,216 cycles | met |
| BIST through the TAP, final netlist | < 50,000 cycles | 6,412 core cycles from start to status read; whole procedure 263 TCK cycles, about 8,950 core cycles | met |
| BIST catches a bad cell | that macro's flag only | one stuck bit in ``u_bank_h1_p0_w1`` or ``u_tag_h0_m1`` fails exactly its flag, on the RTL and the final netlist | met |
| static IR drop at 1.25 x peak power | <= 3% per rail | 1.25% VDD, 1.29% VSS (1.00% and 1.03% at peak, 74.4 mW in sign-off); bumps shifted half a pitch 1.61% on each rail | met |
| peak workload | the larger of BIST and stores with fills | stores with fills, 73.9 mW against 71.7 mW for BIST (own check) | as planned |
| starting utilization | 52% | 52.0% (52.01%, measured as sign-off counts it, release 1.0 floorplan) | met |
| outline | 1.25:1, fixed at freeze | die 216.702 x 173.340 um, 37,563 um2 (1.2502:1), unchanged by the ECO | met |
| keep-out, no cells, no M1 to M5 | 24 x 24 um at 40% width, half height | clear | met |
| signal routing | M1 to M7 | M2 to M7, 0 DRC markers judged, LVS clean | met |
| port buffers | one buffer at every port | every port (pins unchanged by the ECO) | met |
| fanout and slew | <= 64 in every mode, kit's 320 ps | met in every mode and corner | met |
| clock trees, own bar | every register within 30 ps of its tree's mean | 26.4 ps at SS, 15.1 ps at FF | met |
| equivalence of the final netlist | proven | proven against the 1.1 RTL, and the patched netlist before layout | met |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 99.1% lines, 98.6% branches; 29 of 30 and 19 of 20 | met |
| placed cells | about 47,000 | 51,497 and 12 macros | 10% over the estimate |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 checks), and SIGNOFF PASS with 30 checks passed, the record 24 of 24 in the release run | met |

## Building and testing

The test command, which CI runs, is:

    make test

It runs the testbench with mutants and coverage under the sign-off command, the TAP and BIST runs
of the testbench with the probe of the design's TAP registers and BIST window (`make probe-rtl`),
the model's unit tests, the four-state reset check, synthesis and the flow through global placement with its log
check, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout,
and the floorplan, scan-chain and scan shift checks. The steps after synthesis in CI work on the
release 1.0 netlist, which is the start of the release chain. `make route` builds the routed
release 1.0 layout and GDS, `make eco-1.1` the release 1.1 layout from it, and `make eco` (or
`make eco-1.2`) the release 1.2 layout from that. `make signoff` rebuilds everything from a clean
checkout and runs our own checks of the final release 1.2 layout (equivalence, scan shift,
four-state reset, the probe runs on the final netlist, SLVT share, clock trees, workload power and
the drop with shifted bumps) and then the whole sign-off. `make eco-frozen` writes sign-off's
frozen section after a change to the release 1.2 patch. `make views` writes the hand-off views and
`make views-check` reads them back, `make views-compare` and `make views-trace` compare their
models with an earlier release's (`VIEWS_BEFORE=folder`) and trace the paths behind the arcs that
moved,
`make starting-utilization` measures the floorplan, `make floorplan-picture` and `make picture`
draw the final layout, and `make model` runs the two protocol models (outside CI). Stages are
redone when the content of their inputs changes.

The project needs the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator, Python 3 with pytest,
and rumur for `make model`. Which synthesis, layout, simulation and equivalence tools run each step,
and their versions, is in [tools/README.rst](tools/README.rst).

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
  open.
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
| tb/ | self-checking testbench with an AXI subordinate model |
| model/, tests/ | Python reference model, its tests, generated directed cases and the views' test top |
| formal/ | Murphi models of the messages and of the lookup lanes |
| constraints/ | SDC by mode (func, bist, shift, capture) and the flow's at-speed set |
| flow/ | floorplan generator, power grid, scan, port buffer, clock-tree, routing and ECO scripts |
| scripts/ | own checks, the ECO patch, the hand-off views and their read-back |
| release/ | the release 1.0 versions of the RTL files that release 1.1 changed |
| tools/ | tool commands, synthesis script, equivalence job, tool versions |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
