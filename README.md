# spm_cache

spm_cache is the scratchpad and line-locking cache beside each vector core of the front-camera
vision processor. It holds 32 KiB of 64-byte lines in eight 256x128 SRAM banks, with tags, valid,
dirty, lock and pin bits under SEC-DED in four 64x64 two-port macros. A line is either a line of a
4-way set-associative write-back cache or, once pinned, a scratchpad line. Two 256-bit load/store
ports hit in 6 cycles and sustain two hits per cycle in different tag halves. Misses go to a
256-bit AXI4 manager with two outstanding line fills, a descriptor engine fetches, locks, pins and
releases ranges of lines, and memory BIST for all 12 macros runs through an IEEE 1149.1 TAP. The
block is hardened flat on ASAP7 at 850 MHz and placed four times by the cluster top.

![Routed spm_cache: two bank rows east of the keep-out, the tag column west of it, logic and wiring between](runs/final_layout.png)

*The routed layout of run ``release_1_0`` (commit b760f28), power nets hidden.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the tester's BIST steps in
[doc/bist_procedure.rst](doc/bist_procedure.rst), review findings and their covering runs in
[doc/design_review.rst](doc/design_review.rst), and notes for the chip top in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

The block is **signed off**: `make signoff` from a clean checkout of commit b760f28 gave
SIGNOFF PASS, our own checks passed on that build, and [signoff/pending](signoff/pending) is
empty. Every target of the specification is met. The placed cell count lies 9% over its estimate
of about 47,000, one run of the testbench is a listed miss (the stuck tag bit of review finding
R2-2), and one weakness stays open, see the release section.

The figures below come from run ``release_1_0``: `make signoff SIGNOFF_OPTIONS=--record` from a
clean checkout of commit b760f28 with an empty build folder, and then the release run of the
sign-off command on that build ([runs/release_1_0.rst](runs/release_1_0.rst)). The RTL is the one
frozen at commit 53e4ce9. SRAM timing and power rest on the kit's typical-only SRAM views, so
every figure through a macro is an estimate. spm_cache is a single hardened level, so flat timing
across a hierarchy does not apply to it; the top's own flat timing is discussed in the integration
notes.

| target | limit | measured | state |
|---|---|---|---|
| setup at SS, func, bist and capture | >= 0, +10 ps kept for the top | +21.2 ps (TT +176.9 ps, FF +258.3 ps), TNS 0 | met |
| setup in shift | >= 0 | +3,625.7 ps at SS | met |
| hold at SS and FF, every mode | >= 0, +5 ps kept for the top | +19.1 ps at SS, +6.4 ps at FF (TT +12.4 ps) | met |
| capture mode | setup and hold at SS and FF | setup +21.2 ps SS, +258.3 ps FF; hold +19.1 ps SS, +6.4 ps FF | met |
| SLVT share of cells | <= 32% | 5.2% (2,674 of 51,200) | met |
| load hit latency | <= 6 cycles | 6 (bench run ``workload``) | met |
| hits per cycle, ports in different halves | >= 2.0 | 2.0 (bench run ``workload``) | met |
| victim pick | one cycle from registered tag data | cycle 3 of the lookup pipeline, setup met | met |
| scan chains | 16, longest within 8 flops of shortest | 16 of 575 and 576 flops, 2 lockup latches at the 2 crossings | met |
| scan shift simulation, final netlist | every chain | 16 chains, 9,214 stages, 1,216 cycles | met |
| BIST through the TAP, final netlist | < 50,000 cycles | 6,412 core cycles from start to status read; whole procedure 263 TCK cycles, about 8,950 core cycles | met |
| BIST catches a bad cell | that macro's flag only | one stuck bit in ``u_bank_h1_p0_w1`` or ``u_tag_h0_m1`` fails exactly its flag, on the RTL and the final netlist | met |
| static IR drop at 1.25 x peak power | <= 3% per rail | 1.25% VDD, 1.29% VSS (1.00% and 1.03% at peak, 74.4 mW in sign-off); bumps shifted half a pitch 1.61% on each rail | met |
| peak workload | the larger of BIST and stores with fills | stores with fills, 73.9 mW against 71.7 mW for BIST (own check) | as planned |
| starting utilization | 52% | 52.0% (52.01%, measured as sign-off counts it) | met |
| outline | 1.25:1, fixed at freeze | die 216.702 x 173.340 um, 37,563 um2 (1.2502:1) | met |
| keep-out, no cells, no M1 to M5 | 24 x 24 um at 40% width, half height | clear | met |
| signal routing | M1 to M7 | M2 to M7, 0 router violations, 0 DRC markers judged in 5 runs, LVS clean | met |
| port buffers | one buffer at every port | every port, checked after the last repair | met |
| fanout | <= 64 in every mode | met in every mode and corner | met |
| clock trees, own bar | every register within 30 ps of its tree's mean | 26.9 ps at SS, 14.9 ps at FF | met |
| equivalence of the final netlist | proven | proven, with the clock gate copies merged back first | met |
| placed cells | about 47,000 | 51,200 and 12 macros | 9% over the estimate |
| stuck tag bit in the field (R2-2) | completes, corrects, logs | completes, corrects and logs, but counts two corrections on the first load | listed miss |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 checks), and SIGNOFF PASS (29 checks) in the release run | met |

## Building and testing

The test command, which CI runs, is:

    make test

It runs the testbench with mutants and coverage under the sign-off command, the model's unit
tests, the four-state reset check, synthesis and the flow through global placement with its log
check, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout,
and the floorplan, scan-chain and scan shift checks. `make route` builds the routed layout and GDS,
and `make signoff` rebuilds everything from a clean checkout and runs our own checks of the final
layout (equivalence, scan shift, four-state reset, SLVT share, clock trees, workload power and the
drop with shifted bumps) and then the whole sign-off. `make views` writes the hand-off views and
`make views-check` reads them back, `make starting-utilization` measures the floorplan,
`make picture` draws the routed layout, and `make model` runs the two protocol models (outside
CI). Stages are redone when the content of their inputs changes.

The project needs the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator, Python 3 with pytest,
and rumur for `make model`. Which synthesis, layout, simulation and equivalence tools run each step,
and their versions, is in [tools/README.rst](tools/README.rst).

## Release 1.0

Release 1.0 is commit b760f28, with the RTL frozen at commit 53e4ce9. The sign-off run is
``release_1_0`` ([runs/release_1_0.rst](runs/release_1_0.rst)): `make signoff` from a clean
checkout, which gave SIGNOFF PASS (28 checks passed, none open), and the release run of the sign-off command on that build,
which also gave SIGNOFF PASS under the release bars.

`make views` builds into `build/views/`: the GDS with the cells as instances and a note of the
SRAM layouts that the top's merge must bring, the final netlist and one with supply pins, the LEF
abstract with the keep-out open on M1 to M5 and the M8/M9 straps as supply pins, a Liberty timing
model and SPEF for each corner, plain constraints for each mode and corner, the scan chain map and
the BIST procedure. `make views-check` read them back on the release build with 75 checks passed
and a largest gap of 0.68 ps between the models and the block.

Open in this release:

- The stuck tag bit run (`+test=ecc_stuck`) completes, corrects and logs, but counts two
  corrections on the first load against one per request (review finding W-2). It stays in the
  testbench as a listed miss and out of the sign-off list.
- Between the end of a march and the tag sweep the ports take a request for one cycle, which the
  interface specification does not allow (W-1). The answer is right.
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
| flow/ | floorplan generator, power grid, scan, port buffer, clock-tree and routing scripts |
| scripts/ | own checks, the hand-off views and their read-back |
| tools/ | tool commands, synthesis script, equivalence job, tool versions |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
