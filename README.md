# spm_cache

spm_cache is the scratchpad and line-locking cache beside each vector core of the front-camera
vision processor. It holds 32 KiB of 64-byte lines in eight 256x128 SRAM banks, with tags, valid,
dirty, lock and pin bits under SEC-DED in four 64x64 two-port macros. A line is either a line of a
4-way set-associative write-back cache or, once pinned, a scratchpad line. Two 256-bit load/store
ports hit in 6 cycles and sustain two hits per cycle in different tag halves. Misses go to a
256-bit AXI4 manager with two outstanding line fills, a descriptor engine fetches, locks, pins and
releases ranges of lines, and memory BIST for all 12 macros runs through an IEEE 1149.1 TAP. The
block is hardened flat on ASAP7 at 850 MHz and placed four times by the cluster top.

![Routed layout of spm_cache release 2.2: two rows of four SRAM banks east of the keep-out, the column of four tag macros west of it, and the clock routes over the standard cells](runs/final_layout.png)

*The routed layout of release 2.2 (run ``release_2_2``), 2,400 pixels wide: the bank rows, the
tag column, the keep-out for the monitor and the clock routes. The floorplan with the 65 spare
groups and the cell density is [runs/final_floorplan.png](runs/final_floorplan.png).*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the tester's BIST steps in
[doc/bist_procedure.rst](doc/bist_procedure.rst), review findings and their covering runs in
[doc/design_review.rst](doc/design_review.rst), and notes for the chip top in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

Release 2.2 is **signed off**. It is laid out again from its RTL, all layers, as a drop-in for
release 2.1 with the same outline, pins and pin order, and it fixes two faults that lost data
(review findings W-8 and W-9), feeds its drop analysis from one bump array that both rails
share, and gives the W-7 bound a derivation that holds (section Release 2.2). `make signoff
SIGNOFF_OPTIONS=--record` from a clean clone of commit 2bc001b with no build folder ended with
exit 0, every own check passing, and SIGNOFF PASS with 29 checks passed, the lock 2 of 2
among them (106 minutes). The release run of the sign-off command on that build, after it, gave
SIGNOFF PASS with 30 checks passed, the lock and the record (24 of 24) among them.
[signoff/pending](signoff/pending) is empty. The W-7 bound of
1,769 cycles, both scan coverage goals and the drop under the scan shift load at 850 MHz are
missed.

The figures below come from run ``release_2_2`` ([runs/release_2_2.rst](runs/release_2_2.rst))
unless a row names another run. SRAM timing and power rest on the kit's typical-only SRAM views,
so every figure through a macro is an estimate. spm_cache is a single hardened level, so flat
timing across a hierarchy does not apply to it; the top's own flat timing is discussed in the
integration notes.

| target | limit | measured | state |
|---|---|---|---|
| setup at SS, func, bist and capture | >= 0, +10 ps kept for the top | +19.0 ps (TT +174.3 ps, FF +254.7 ps), TNS 0 | met |
| setup in shift | >= 0 | +3,624.2 ps at SS (TT +3,649.3, FF +3,662.9), TNS 0 | met |
| hold at SS and FF, every mode | >= 0, +5 ps kept for the top | +25.9 ps at SS, +8.9 ps at FF (TT +15.4 ps) | met |
| capture mode | setup and hold at SS and FF | setup +19.0 ps SS, +254.7 ps FF; hold +25.9 ps SS, +8.9 ps FF | met |
| W-8: stores kept through a single-bit tag error | every store reaches memory | `ecc_stuck` and `ecc` pass (both failed on 2.1: 24 of 24 seeds, 27 of 27 gap pairs) | met |
| W-9: a register access across `rst_n` | answered after the reset, access done after it | `resets` passes for reads and writes 6 to 28 cycles before `rst_n` (failed on 2.1) | met |
| W-7: a port request under late B | 1,769 cycles (three writes) | 2,957 cycles beside descriptors, 1,480 with none (400,000-cycle `victims` mix); the specification now gives 2,774 cycles without descriptors or walk and no bound beside them | missed |
| W-6: a lookup that needs the last free MSHR is served within the bound | lone miss 17 cycles, exact 5-cycle grant | `progress_turn` exact; `progress_lanes` at four phase offsets; every run's waits within their bounds | met |
| drop-in for release 2.1 | pins, pin order and outline of release 1.2 | sign-off's frozen check 3 of 3 against the release 1.2 layout | met |
| IDCODE | a version no earlier release reads | 32'h3535_0001 through the TAP on the final netlist (2.1: 32'h2535_0001) | met |
| SRAM clock pins on their planned lead | within 20 ps of 52 ps (SS) and 31 ps (FF) | 16 of 16, worst 8.4 ps short at SS and 8.7 ps at FF | met |
| SLVT share of cells | <= 32% | 3.0% (1,564 of 52,942) | met |
| load hit latency | <= 6 cycles | 6 (bench run ``workload``) | met |
| hits per cycle, ports in different halves | >= 2.0 | 2.0 (bench run ``workload``) | met |
| scan chains | 16, longest within 8 flops of shortest | 16 of 575 and 576 flops, 2 lockup latches | met |
| scan shift simulation, final netlist | every chain | 16 chains, 9,215 stages, 1,216 cycles | met |
| scan design rules | clocks, asynchronous pins, loops, chains against the DEF's map | 4 of 4 pass on the final netlist | met |
| stuck-at test coverage | >= 98% | 66.45% (fault coverage 61.83%), 1,868 patterns, 10.77 ms | missed |
| transition test coverage | >= 90% | 40.78% (fault coverage 30.70%), 1,752 patterns, 10.10 ms | missed |
| patterns in gate-level simulation, final netlist | every pattern, no unknown bit | chain, stuck-at and transition pass: 0 mismatches, 0 unknown bits | met |
| drop under the test's worst activity at 850 MHz | <= 2.4%, bump array moved | shift 2.59% VDD, 2.41% VSS; launch 2.14%, 2.07% (`make test-power` on the run's build) | missed |
| BIST through the TAP, final netlist | < 50,000 cycles | 6,412 core cycles from start to status read | met |
| BIST catches a bad cell | that macro's flag only | one stuck bit in ``u_bank_h1_p0_w1`` or ``u_tag_h0_m1`` fails exactly its flag, on the RTL and the final netlist | met |
| static IR drop at 1.25 x peak power | <= 3% per rail, bumps of one shared 50 um array | 1.68% VDD, 1.53% VSS (1.34% and 1.22% at peak, 74.6 mW, in sign-off); array moved half a pitch 1.63% VDD, 1.84% VSS at peak (limit 2.4%) | met |
| peak workload | the larger of BIST and stores with fills | stores with fills, 74.0 mW against 71.7 mW for BIST (own check) | as planned |
| outline | 1.25:1, fixed at freeze | die 216.702 x 173.340 um, 37,563 um2 (1.2502:1) | met |
| signal routing | M1 to M7 | M2 to M7, 0 DRC violations, LVS clean | met |
| fanout and slew | <= 64 in every mode, kit's 320 ps | met in every mode and corner | met |
| clock trees, own bar | every register within 30 ps of its tree's mean | 27.4 ps at SS, 17.3 ps at FF | met |
| spares | every row point within 20 um of a whole group | 65 of 65 groups whole, 18.83 um, 1.78% of the cell area | met |
| equivalence of the final netlist | proven | proven against the 2.2 RTL (own check, and sign-off's equiv and rtl) | met |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 98.9% lines, 98.6% branches; 28 of 30 and 20 of 20 in the signed-off bench, with one survivor (28) and one run that hung; 29 of 30 with the check of commit 0ea8122 that kills survivor 28, which is not in the signed-off bench | met |
| placed cells | about 47,000 | 52,942 with the 1,300 spares, 51,642 without, and 12 macros | 10% over the estimate without spares |
| CI | under 30 minutes alone | 23 min 34 s, 16 passed, 0 failed (`make test` in a clean clone of ceea267 with an empty HOME, beside the release run of the sign-off command; not timed alone) | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 checks) in the record run; SIGNOFF PASS with 30 checks passed, the record 24 of 24, in the release run | met |

## Building and testing

The test command, which CI runs, is:

    make test

It runs the testbench with mutants and coverage under the sign-off command, the TAP and BIST runs
of the testbench with the probe of the design's TAP registers and BIST window (`make probe-rtl`),
the hand-made mutants of the MSHR turn logic and of the descriptor engine (`make turn-mutants`,
`make range-mutants`), the unit tests of our scripts and the four-state reset check in one lane,
and beside them synthesis of the RTL and the flow through global placement with its log
check, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout,
the floorplan, scan-chain and scan shift checks, and the scan test checks on the placed netlist:
the capture constraints' exceptions, the scan design rules with each seen to fail on its planted
netlist, a pattern run of the generator on a fixed sample of 2,000 faults with the gate-level run
of the patterns it wrote, and the planted pattern inputs that must fail that run. Each line of the
output starts with its lane (`[bench]` or `[layout]`).

`make route` builds the layout and GDS from the RTL. `make signoff` rebuilds everything from a
clean checkout, runs our own checks of the final layout (equivalence with the RTL, scan shift,
the scan rules with the test patterns and their gate-level run, four-state reset, the probe runs
on the final netlist, which read the IDCODE through the TAP, SLVT share, clock trees, spare
spread, workload power and the drop with the bump array moved half a pitch), then the whole
sign-off, and last measures the SRAM clock pins against their planned lead on the sign-off run's
parasitics (`make sram-clock`).
`make views` writes the hand-off views and `make views-check` reads them back, `make
views-compare` and `make views-trace` compare their models with an earlier release's
(`VIEWS_BEFORE=folder`) and trace the paths behind the arcs that moved, `make
starting-utilization` measures the floorplan, `make floorplan-picture` and `make picture` draw the
final layout, and `make model` runs the two protocol models (outside CI, 4 threads and 600 s a
model by default). `make survivor-proof` proves on the RTL that survivor 11 of sign-off's mutants
cannot change an output, and `make survivor-proof-planted` shows that proof failing on a planted
fault (both outside CI). Stages are redone when the content of their inputs changes.

The scan test of the logic is made by our own pattern generator in `atpg/` (specification,
section Test). `make atpg` runs the scan design rules on the final netlist (`make scan-rules`,
with the chain map written from the layout's DEF), then the generator at seed 1 on 8 threads: the
chain test, the stuck-at and transition sets with their fault tables, and `report.txt` with the
classes, coverage by unit, the ten largest causes and the test time. `make pattern-sim` applies
every set to the final netlist in the gate-level simulator through the ports, `make
pattern-faults` injects a seeded sample of faults, `make pattern-power` measures the scan flops'
toggles and writes the activity of the worst windows, and `make test-power` takes that activity
to the drop estimate. `make scan-rules-planted` and `make pattern-planted` show the rules and the
pattern run failing on planted bad inputs. `make views` puts the pattern files among the hand-off
views. `make dft-trial` synthesizes the trial of test access around the macros and at the ports
(`dft_trial/`) beside the current RTL and runs the generator on both
([runs/test_patterns.rst](runs/test_patterns.rst)).

The layout carries spare cells for metal-only ECOs (specification, section ECO readiness), and
`make spare-check` measures their spread and share on the final layout. The metal-only ECO flow
of releases 1.1 to 2.1 (the patch builder, the ECO stage, the metal trial under `eco_trial/`, the
base-identity and masks checks) stays in the tree for the next such release, outside the build
and CI, and runs at commit 6940f5b (record [Metal-only ECO trial](runs/metal_eco_trial.rst)).

Earlier releases build from their own commits: `git checkout 6940f5b && make signoff` builds and
signs release 2.1 (the 2.0 layout from the 2.0 RTL and the metal-only ECO on it), `git checkout
6c6d419 && make signoff` release 2.0, `git checkout 66b0b0b && make signoff` release 1.2 (the
release 1.0 layout from its RTL and the two ECOs on it), and the commits of releases 1.1 and 1.0
are given in their sections below.

The project needs the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout with its Python module, Verilator,
Python 3 with pytest, NumPy and python-sat, a C++17 compiler for the pattern generator's
simulator, rumur for `make model`, SymbiYosys with Yosys (read_slang), ABC
and Yices for `make survivor-proof`, and ImageMagick's `convert` for `make picture`. Which synthesis, layout, simulation and equivalence tools run each step,
and their versions, is in [tools/README.rst](tools/README.rst).

## Release 2.2

Release 2.2 is the layout of commit 2bc001b, built from its RTL through every stage. Release
2.1 was signed off as a metal-only ECO, but two of its changes need registers, so the block was
laid out again rather than patched. The outline, the pins and their order are those of releases
1.2 to 2.1, which sign-off's frozen check confirms against the release 1.2 layout. Each fault
below first got a test that fails on the 2.1 RTL, and then its fix (commits 1defa15, bc64796
and 9c210f2).

- **W-8, stores lost on a single-bit tag error.** A port lookup whose tag read missed a pending
  tag write to its set, with its hazard excused by the dirty-bit or the held-scrub exception,
  went on to scrub when the read held an error. The scrub and the kept copy came from the stale
  read and dropped the dirty bit that the pending write set, so the next miss in the set evicted
  the line as clean and its stores were lost. Such a read now replays before anything acts on
  the error. `ecc_stuck` (both ports storing into the set with a stuck tag bit) failed on 2.1 in
  24 of 24 seeds, and `ecc` (a store into the kept set with an armed `ECC_INJECT`) in all 27 of
  its gap pairs.
- **W-9, a register access across `rst_n`.** An acknowledge that the core half raised before
  `rst_n` was already in the cfg half's synchronizer, so the cfg half answered during the core
  reset with an access that the reset had undone: a read returned the old value, and a written
  value was lost. `rst_n` now has a two-flop reset synchronizer in the `cfg_clk` domain that
  clears the acknowledge synchronizer and holds off the answer, so the core performs the access
  again after the reset. `resets` failed on 2.1 for reads and writes raised 10 to 21 cycles
  before `rst_n`.
- **Bumps.** The drop analysis fed each rail from its own 50 um grid, 16 bumps a rail at 18.75
  and 31.25 um from the other rail's, which no 50 um bump array gives. It now takes one 50 um
  array that both rails share, alternating VDD and VSS: 10 bumps a rail on the die, 6 when the
  array is moved half a pitch. The M8/M9 grid meets 2.4% at peak that way and was not changed.
- **W-7.** The bound of 1,769 cycles counted three writes. With descriptors beside both ports
  and every B 480 cycles late, port requests waited up to 2,957 cycles and one-line descriptors
  up to 4,387 over 400,000 cycles. An MSHR is freed at its install, before its victim's B, so
  its next claim of the one-line writeback buffer can wait for two writes. The specification now
  gives five writes, 2,774 cycles, for a port request while no descriptor or walk runs, and no
  bound where another requester can take a freed MSHR, since waiters are not queued. The target
  of 1,769 cycles is missed.
- **IDCODE.** Release 2.2 reads 32'h3535_0001, version 4'h3.

For the top, the LEF abstract keeps every pin, the views must be read again since every path was
laid out again, and the tester must expect the new IDCODE (integration notes, section Release 2.2).

The ECO flow of releases 1.1 to 2.1 is not part of this build. Its scripts (`scripts/eco_patch.py`,
`flow/eco.tcl`, `flow/eco_metal.tcl`, the hand part `flow/eco_hand_w7.json`, the metal trial under
`eco_trial/`, the base-identity and masks checks) and their unit tests stay in the tree for the
next metal-only ECO and run at commit 6940f5b, where `make eco`, `make metal-trial` and `make
signoff` build release 2.1 on the 2.0 layout.

Open in this release:

- W-7's target of 1,769 cycles is missed (above). Sets with two or three held ways were reasoned,
  not run, and FILLS = 1 was not looked at.
- Both scan coverage goals are missed, and 55,273 transition faults were never given to the SAT
  solver.
- The drop under the worst scan shift load compressed to 850 MHz, with the bump array moved,
  is 2.59% on VDD and 2.41% on VSS against the 2.4% that the project set itself; the shared
  array raised it from 1.89% in 2.1. The M8/M9 grid was not reworked for it, because the
  specified shift runs at 100 MHz, whose drop was not run.
- Survivor 28 of sign-off's mutants is killed by a check added after the record run (commit
  0ea8122), so the signed-off bench still leaves it.
- W-9 was swept only at the bench's fixed phase of `cfg_clk` against `clk`, and the W-8 check
  meets a stale double error through a port load only.
- The bump pad size is not given: each feed point lies 2.101 um (VDD) or 4.149 um (VSS) from its
  bump's centre, which a pad 4.3 um across or more reaches.
- The hand-off views were not compared with those of release 2.1, and CI was timed only beside
  another run (23 min 34 s).
- The SRAM views are typical only.

## Test patterns of release 2.2

The chain test and the stuck-at and transition sets of the release 2.2 final netlist come from
our own generator (`atpg/`) inside `make signoff`, and pass the gate-level run of that netlist
through its ports with 0 mismatches and 0 unknown bits (run ``release_2_2``). `make views` puts
them among the hand-off views. Both coverage goals are missed, for the structural causes that
the record [Test patterns of release 2.1](runs/test_patterns.rst) sets out: the SRAM inputs that
are never observed, the functional inputs taken as X, the SRAM read data that is X and the
functional outputs that are not observed, which cost 119,102 stuck-at faults in release 2.2. The
trial in `dft_trial/` (run ``dft_trial``, on the 2.1 RTL) shows what it takes to meet them: a
test-mode path around each macro and 64 test-point flops in place of the clk-domain ports, for
about 3% more area, which is left for the next base-layer release. The fault injection of that
record was not repeated on the 2.2 patterns.

## Release 2.1

Release 2.1 is the first metal-only release of the block: a change in the metal and via layers
alone, made on the routed release 2.0 database from its spare cells, with every base layer, the
clock tree, the pins and the outline of release 2.0 unchanged, as after a base-layer tape-out. Its
layout inputs are those of commit e5deefd, and `make signoff` builds the whole chain from them:
the 2.0 layout from the 2.0 RTL (the current RTL with the files under `release/2.0/rtl` in their
place), a check that this layout's final DEF and GDS carry the same sums as a build of the
release 2.0 commit (`release/2.0/layout.sha256`), and then the ECO stage on it.

- **Tests first.** Before any change, the gaps that release 2.0 left in its own bench were
  closed on the 2.0 RTL: the MSHR wait check counts a port's miss from the response of the hit
  ahead of it, checks the exact 5-cycle grant and the reset order (`progress_turn`), and measures
  lines of longer descriptors in every run; `progress_lanes` runs lookups in both lanes against
  the last free MSHR for 5,000 cycles at four phase offsets; the 12 hand-made mutants of the W-6
  turn logic and 3 of the descriptor engine are scripted runs in CI, all killed (`s3_valid` for
  `live` among them); the `victims` test has a bound per request in place of a watchdog that grew
  with every write; the bench judges the end of every BIST window to the clk edge; and `make
  model` passes at its defaults (4 threads, 600 s a model). Each new check was seen to fail on a
  hand-made mutant. One of them found a fault on the 2.0 RTL.
- **W-7.** With late write responses, the writeback buffer always went to the MSHR with the
  lower index when both claimed it, so one MSHR that kept evicting dirty lines held the other's
  victim off without bound; a port 0 request in `victims` under `+axi_late_b` broke its bound of
  1,769 cycles. The buffer now serves the MSHRs in turn and its owner resets to 0 (review row W-7,
  freeze record). The patch builder would have copied the new select into each of the 26 line
  bits and taken 183 spares, which the spare rule does not allow, so the select is rewired by
  hand on the one net that every bit reads (`flow/eco_hand_w7.json`, 7 spares), and the proof
  covers the whole patch.
- **IDCODE.** Releases 1.0 to 2.0 all read 32'h1535_0001. Release 2.1 reads 32'h2535_0001,
  version 4'h2, and the interface specification has a table of IDCODE values by release and the
  rule for the next metal-only release.

The patch wires in 15 spare gates and one spare tie-high from groups 13, 21, 42 and 50, and the
ECO stage reconnected 65 pins and routed 38 nets again, with no cell added, removed, moved or
resized. Sign-off's frozen check counts the tie-high, which had no connection in the 2.0 layout,
as one cell added. The masks that change are V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7;
M1, V7, M8, V8, M9 and every base layer are those of release 2.0. For the top, the LEF abstract
is unchanged pin for pin; the timing models moved by at most 3.3 ps at the ports, and the tester
must expect the new IDCODE (integration notes, section Release 2.1).

Which command builds release 2.0: `make route` at commit 6940f5b builds the 2.0 layout from the
2.0 RTL, and `git checkout 6c6d419 && make signoff` builds and signs release 2.0 alone. The first was
run for release 2.1, inside `make signoff`, and gave a final DEF and GDS with the same sums as `make route`
in a clean checkout of 6c6d419, which was also run (record Release 2.1). The second was not run
again; the record Release 2.0 holds its sign-off.

Control mutant `claim_index == 2'(k)` stuck at 1 of the writeback, which survived in releases 1.2 and 2.0, is now killed (by `random +seed=1`), so all 20 control mutants are killed.

Open in this release:

- Sign-off's mutants: 29 of 30 killed. Survivor 11 holds bit 2 of MSHR 1's `mshr_owner` at 0
  in the compare that reports a descriptor's fill error. `KIND_DESCRIPTOR` is 3'd2 and an MSHR's
  owner is only ever loaded with a kind from 0 to 3, so no test can kill this mutant. The owner
  has no reset, and bit 2 can be 1 after reset until the MSHR is first allocated, but a failed
  fill is never reported while it is. The release runs rested on reading the RTL for this.
  After them `make survivor-proof` proved it on the top (SymbiYosys with ABC's PDR, 14 of 14
  assertions, with the blocks that set no lookup kind cut free), and `make
  survivor-proof-planted` saw the same proof fail on a copy of the RTL in which a pin
  allocation takes owner 4. The proof is not part of sign-off, which still counts the survivor.
  After the release runs a case was also added to `errors` in which a fetch and a lock take
  MSHR 1 while MSHR 0 is held and their fills end in an error (commit 3135fe3). It passes, kills a stand-in mutant on bit 1 of the same
  compare that the release bench missed, and leaves survivor 11 as it is. It is not in the
  signed-off bench of this release.
- The walk is measured only where a test names its dirty line; the quiet waits of descriptor
  lines (15 and 5 cycles) were measured on the RTL, since the specification gives no time from a
  fill's last beat to its install; multi-line pins are not measured.
- A draining block's BIST window that ends after a B or R beat was not reached by any run, and a
  start withdrawn before the drain is not judged.
- The hand part of the ECO patch is proven with the rest, but the builder would repair a wrong
  hand part rather than refuse it.
- A spare flop put to use by an ECO is in no scan chain, and the patch builder adds no
  registers (none was needed here).
- The release runs made no capture patterns. They were made afterwards for the same final
  netlist (record Test patterns of release 2.1). The SRAM views are typical only.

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

The 2.0 targets table gave the metal-only trial 0 cells added. Sign-off's frozen check counted 2,
the two spare tie cells that the trial gave their first connection; our ECO stage counted none.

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
| formal/ | Murphi models of the messages and of the lookup lanes, and the proof of the MSHR owner kind |
| constraints/ | SDC by mode (func, bist, shift, capture) and the flow's at-speed set |
| flow/ | floorplan generator, power grid and bump feed points, scan, port buffer, spare cell, clock-tree and routing scripts, and the ECO scripts with the hand part of the release 2.1 patch (run at commit 6940f5b) |
| scripts/ | own checks, the scan design rules, the gate-level pattern runs, the ECO patch, the hand-off views and their read-back |
| atpg/ | the scan pattern generator: test model, fault simulator (C++), SAT-based generation, tester pattern writer |
| release/ | release 2.0: the 2.0 versions of the RTL files changed since, from which `make route` at commit 6940f5b builds the 2.0 layout, and the sums of its final DEF and GDS (written by `scripts/layout_checksum.py`); release 1.2: the pins-and-outline DEF that release 2.0 keeps (written by `scripts/pins_outline_def.py`) and its list of expected new model arcs |
| eco_trial/ | the changed copy of an RTL file for the metal-only ECO trial, kept apart from the release |
| dft_trial/ | the changed copies of three RTL files for the trial of test access around the macros and at the ports, kept apart from the release |
| tools/ | tool commands, synthesis script, equivalence job, tool versions |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
