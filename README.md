# spm_cache

spm_cache is the scratchpad and line-locking cache beside each vector core of the front-camera
vision processor. It holds 32 KiB of 64-byte lines in eight 256x128 SRAM banks, with tags, valid,
dirty, lock and pin bits under SEC-DED in four 64x64 two-port macros. A line is either a line of a
4-way set-associative write-back cache or, once pinned, a scratchpad line. Two 256-bit load/store
ports hit in 6 cycles and sustain two hits per cycle in different tag halves. Misses go to a
256-bit AXI4 manager with two outstanding line fills, a descriptor engine fetches, locks, pins and
releases ranges of lines, and memory BIST for all 12 macros runs through an IEEE 1149.1 TAP. The
block is hardened flat on ASAP7 at 850 MHz and placed four times by the cluster top.

![Placed spm_cache: two bank rows east of the keep-out, the tag column west of it](runs/placement.png)

*The first placement of the full netlist (runs/first_placement.rst): bank rows east of the keep-out,
tag column west of it, logic between the ports on the west edge and the tags.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), review findings and their covering runs in
[doc/design_review.rst](doc/design_review.rst), and notes for the chip top in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

The block is **not signed off**. Every open item is listed in [signoff/pending](signoff/pending)
with its figure and cause. The RTL is frozen at commit 53e4ce9 with FILLS = 2 and a die of
216.702 x 173.340 um ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)); later RTL changes need a
reason from a report, a review finding or a failing test.

The figures below come from the whole sign-off run recorded in
[runs/second_signoff.rst](runs/second_signoff.rst), on the layout that the make flow built from the
RTL of commit 53e4ce9 with the flow of commit 8e31921, unless another run is named. SRAM timing and
power rest on typical-only views, so figures through the macros are estimates.

| target | limit | measured | from | state |
|---|---|---|---|---|
| setup, every mode at SS | >= 0 | +16.4 ps (func, bist, capture), +3.63 ns (shift) | second_signoff | met |
| hold at SS and FF, every mode | >= 0 | +8.4 ps at SS, +2.2 ps at FF | second_signoff | met |
| SLVT share of cells | <= 32% | 5.9% | second_signoff, own script | met |
| load hit latency | <= 6 cycles | 6 | bench run test=workload | met |
| hits per cycle, ports in different halves | >= 2.0 | 2.0 | bench run test=workload | met |
| victim pick | one cycle from registered tag data | cycle 3 of the lookup pipeline, setup met | doc/plan.rst, second_signoff | met |
| scan chains | 16, longest within 8 flops of shortest | 16 of 575 and 576 flops, 2 lockup latches at the 2 crossings | second_signoff, own script | met |
| scan shift simulation, final netlist | every chain | 16 chains flushed and patterned | second_signoff, own script | met |
| BIST through the TAP, final netlist | < 50,000 cycles | 5,868 cycles | gate simulation of test=bist, second_signoff | met |
| static IR drop at peak power | <= 2.4% per rail | 1.24% (bumps shifted half a pitch: 1.56% VDD, 1.61% VSS) | second_signoff, own script | met |
| peak workload | the larger of BIST and stores with fills | stores with fills, 72.4 mW against 70.1 mW for BIST | second_signoff, own script | as planned |
| starting utilization | 52% | 50.8% | first_placement | missed: the two bank rows set the core height (DR-12) |
| outline ratio | 1.25:1 | die 216.702 x 173.340 um (1.2502:1) | second_signoff | met |
| keep-out, no cells, no M1 to M5 | 24 x 24 um at 40% width, half height | clear | floorplan check in CI | met |
| signal routing | M1 to M7 | M2 to M7 used, 0 router violations, 0 DRC markers judged, LVS clean | second_signoff | met |
| placed cells | about 47,000 | 49,104 and 12 macros (FILLS = 2) | second_signoff, runs/synthesis_fills.rst | 4% over the estimate |
| port buffers | a buffer at every port | axi_awready meets logic directly | second_signoff | open |
| clock tree, own bar | every register within 30 ps of its tree's mean | 41.0 ps at SS | second_signoff, own script | open |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: electrical port_buffers (pending), record (stale pending row, removed) | second_signoff | open |

## Building and testing

The test command, which CI runs, is:

    make test

It runs the testbench with mutants under the sign-off command, the model's unit tests, synthesis and
the flow through global placement with its log check, equivalence of the placed netlist with the
RTL, the early sign-off on the placed layout, and the floorplan and scan-chain checks. `make route`
builds the routed layout and GDS, `make signoff` rebuilds everything from a clean checkout and runs
the whole sign-off and the project's own checks, and `make model` runs the two protocol models
(outside CI). Stages are redone when the content of their inputs changes.

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator, Python 3 with pytest, and rumur for `make model`.
Which synthesis, layout, simulation and equivalence tools run each step, and their versions, is in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| sim/ | own simulation models of the two SRAM macros and the clock-gate cell |
| tb/ | self-checking testbench with an AXI subordinate model |
| model/, tests/ | Python reference model, its tests, and generated directed cases |
| formal/ | Murphi models of the messages and of the lookup lanes |
| constraints/ | SDC by mode (func, bist, shift, capture) and the flow's at-speed set |
| flow/ | floorplan generator, power grid, scan, clock-tree and routing scripts |
| scripts/ | own checks: floorplan, flow log, scan chains, scan shift simulation, reset X check |
| tools/ | tool commands, synthesis script, equivalence job, tool versions |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
