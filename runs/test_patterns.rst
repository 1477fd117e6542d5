Test patterns of release 2.1
============================

Release 2.1 had scan chains, a capture mode timed at 850 MHz and a flush simulation, but no
capture pattern. This record gives the patterns made for its routed final netlist, their proof
in gate-level simulation, their coverage and what limits it, and a trial of the change that
would meet the goals. No RTL and no layout changed: the final netlist is that of release 2.1,
whose sha256 is ``66c69c97…f882``.

The patterns come from our own generator (``atpg/``), since none is installed. It reads the
final netlist, the kit's Liberty and the chain map written from the layout's DEF, lists a
stuck-at and a transition fault on every pin of every standard cell, and classes each fault as
the specification, section Test, says. Random patterns come first, then each fault that is left
is targeted with a SAT solver (python-sat) on its cone, test cubes that agree are merged, the
rest is filled at random and every pattern is fault-simulated with dropping. The fault simulator
(``atpg/fsim.cpp``) works on 64 patterns at a time in three values.

Runs
----

=================  ==========================================================================
run                what ran
=================  ==========================================================================
``patterns_2_1``   ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone of commit 6a5f6b1
                   with no build folder. It rebuilt release 2.1 and ran, among our own checks,
                   the scan rules, the generator at seed 1 on 8 threads (1,050.6 s) and the
                   gate-level run of every set, then the whole sign-off.
``patterns_dev``   The same commit's generator and pattern runs on a development build, on the
                   final netlist of the release 2.1 record build (the same file, by its sum):
                   ``make atpg`` at 6 threads, ``make pattern-sim``, ``make pattern-planted``,
                   ``make pattern-faults``, ``make pattern-power`` and ``make test-power``. Its
                   three pattern files equal those of ``patterns_2_1`` line for line apart from
                   the header line that gives the thread count.
``ci_patterns``    ``.ci/run`` in a fresh clone of commit 6a5f6b1.
``dft_trial``      ``make dft-trial``: the trial and the current RTL synthesized alike, and the
                   generator on both netlists.
=================  ==========================================================================

The development runs and CI shared the machine with each other and with the first half of
``patterns_2_1`` (load 14 to 20 on 15 cores), so their times are long. ``patterns_2_1`` ended
with exit 0, every own check passing, and ``SIGNOFF PASS spm_cache: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``, the lock 2 of 2 among them, in 146 minutes. Its
final netlist has the sum above, and ``layout_checksum: both sums match
release/2.0/layout.sha256`` for the 2.0 final DEF (``d9b490b6…eb13``) and GDS
(``9b7f265e…b1b4``), so the layout is that of release 2.1. The sign-off figures it wrote to
``runs/signoff.csv`` equal those of the release record. The trial's runs shared the machine with
its sign-off part.


Design rule checks
------------------

The four rules of the specification pass on the final netlist and on the placed netlist that
CI builds. The chain map that rule 4 holds the netlist against is traced from the layout's DEF,
and it equals the map traced from the netlist, line for line::

    SCAN RULE clocks PASS (0.2 s): 9217 scan flops and lockup latches on cfg_clk, clk, tck, 536 of 536 clock gates on their paths, each opened by scan_en
    SCAN RULE resets PASS (0.0 s): 30 asynchronous pins on 15 registers, each held inactive or following one reset port in test mode
    SCAN RULE loops PASS (1.4 s): 43683 cells with arcs in a topological order of depth 31
    SCAN RULE chains PASS (0.5 s): 16 chains, 9215 flops and 2 lockup latches in the order and polarity of the map from .../eco_2_1/6_final.def

Of the scan flops, 2,476 are on ``clk`` with no clock gate, 6,626 on ``clk`` behind one gate, 76
on ``cfg_clk`` and 39 on ``tck``. The ``scan_en`` tree reaches 487 of the 536 gates through 2,
4 or 6 inverters, so the rule accepts an even number of inverters between ``scan_en`` and a
gate's SE pin. Of the 30 asynchronous pins, 15 are tied inactive, 2 follow ``rst_n``, 2
``cfg_rst_n`` and 11 ``trst_n``.

``make scan-rules-planted`` writes one netlist for each planted fault and passes only when each
fails its own rule. On the final netlist each failed its rule alone:

==================================  ==========================================================
planted fault                       failing line
==================================  ==========================================================
a flop's clock moved to a gate      ``SCAN RULE clocks FAIL (1 problem, 0.4 s): flop
                                    g_channel[0].u_channel.access2_mshr[0]$_SDFF_PP0_ CLK is
                                    reached from logic AND2x2_ASAP7_75t_L _38262_ (ports rst_n
                                    in its cone)``
a clock gate's SE tied low          ``SCAN RULE clocks FAIL (18 problems, 0.3 s): flop
                                    g_channel[0].u_merge.merge_data[129]$_DFFE_PP_ CLK is
                                    reached from the clock gate
                                    g_channel[0].u_merge.u_gate.u_icg, whose SE comes from the
                                    constant of TIELOx1_ASAP7_75t_L _64745__1``
RESETN moved to a flop output       ``SCAN RULE resets FAIL (1 problem, 0.0 s):
                                    u_reset_cfg.first_stage$_DFF_PN0_ RESETN (net _08752_) is
                                    unknown in test mode with rst_n=0 cfg_rst_n=0 trst_n=0``
a gate input moved to its fanout    ``SCAN RULE loops FAIL (1 problem, 1.4 s): combinational
                                    loop through 2 cells: AND2x2_ASAP7_75t_L _38285_,
                                    AO21x1_ASAP7_75t_L _38480_``
two flops swap places               ``SCAN RULE chains FAIL (1 problem, 0.6 s): chain 5
                                    position 144: g_lane[1].u_lane.held_data[16]$_DFFE_PP_ in
                                    the netlist, g_lane[0].u_lane.held_data[100]$_DFFE_PP_ in
                                    the map``
an inverter before an SI            ``SCAN RULE chains FAIL (1 problem, 0.5 s): chain 5
                                    position 432 (u_plru.tree[50]$_SDFFE_PP0P_): polarity
                                    inverted in the netlist, true in the map``
==================================  ==========================================================

The capture constraints hold 15 timing exceptions. Each is a bound between different clocks, a
bound from a reset port, a bound to ``scan_out`` or a hold-only false path, so none leaves a
``clk`` endpoint untimed and no observe point of the transition set is masked
(``CAPTURE EXCEPTIONS PASS: 15 exceptions, 0 masked observe points, every exception
classified``). A planted multicycle path inside ``clk`` is counted as one masked point.

Coverage
--------

Run ``patterns_2_1``, from the generator's ``report.txt``:

=============================== ================== ==================
item                            stuck-at           transition
=============================== ================== ==================
faults, uncollapsed             422,342            422,342
faults, collapsed               309,384            326,882
DC, detected by chain test      75,917             0
DT, detected                    187,259            130,469
PT, possibly detected           10,743             4,008
UT, untestable                  28,478             105,304
UTG, untestable by generator    119,502            127,686
ND, not detected                443                54,875
test coverage                   66.82%             41.15%
fault coverage                  62.31%             30.89%
patterns, chain test included   1,880              1,727
test time                       10.84 ms           9.96 ms
generation time                 299 s              635 s
macro cap, before generation    57,482             59,746
masked observe points           0                  0
=============================== ================== ==================

Both goals are missed: stuck-at test coverage is 66.82% against 98%, and transition test
coverage 41.15% against 90%. The chain test alone is 1 pattern and 11.5 us.

The UT faults of the stuck-at set are 21,113 redundant, 3,982 unused (mostly spare outputs),
3,351 tied and 32 blocked. Most of the redundant ones are pin faults on cells that take one net
on two inputs (for example an AO32 with A2 and A3 joined), where one of the two values has no
effect at all. In the transition set, 76,560 faults are blocked: the clock network and the SE
pins cannot launch a transition in capture, and the shift-only paths are blocked by ``scan_en``
= 0. A transition fault whose stuck-at twin is UT or UTG takes the same class (888 UT and
17,211 UTG), since the frame between launch and capture is itself a stuck-at capture. These are
graded again at the end, and a detection of one would fail the run.

Of the transition ND faults, 54,641 were never given to the SAT solver. The generator gives at
most 6,144 transition faults to it, because building a two-frame problem in Python takes about
0.3 s a fault while solving takes about 0.02 s, and the whole run must fit the sign-off run.
These faults stay ND, not UTG, and the transition coverage is lower than the structure allows
by up to 13 points.

Coverage by unit, test coverage in each unit:

=============================  ========  ===========  =============
unit                           faults    stuck-at     transition
=============================  ========  ===========  =============
bank channels                  113,312   52.24%       37.52%
crossbar and port paths        93,238    59.97%       22.63%
tag pipeline                   83,174    76.34%       61.86%
fill and writeback             82,728    74.18%       38.00%
register bridge                19,410    95.06%       70.90%
clock and scan network         14,384    85.13%       25.42%
spares                         7,038     14.49%       41.84%
descriptor engine              5,450     71.54%       24.56%
TAP                            1,844     43.41%       0.42%
BIST                           1,698     99.64%       62.49%
resets                         66        18.87%       0.00%
=============================  ========  ===========  =============

The transition figures of the TAP and the register bridge are low because the set pulses
``clk`` only, so the ``tck`` and ``cfg_clk`` flops neither launch nor capture.


Causes
------

The ten largest causes of lost coverage, with the uncollapsed faults each costs, from the same
report:

======  ===============================================  ======  ===============================================
stuck-at                                                 transition
-------------------------------------------------------  -------------------------------------------------------
faults  cause                                            faults  cause
======  ===============================================  ======  ===============================================
46,455  SRAM inputs not observed                         54,641  ND, not given to the SAT solver
37,400  functional inputs X                              49,068  SRAM inputs not observed (225 by the twin)
26,488  SRAM read data X                                 34,431  functional inputs X (1,696 by the twin)
7,542   functional outputs not observed                  29,548  SRAM read data X (15,284 by the twin)
6,333   chain test: scan_out X where the flush is known  9,027   functional outputs not observed (6 by the twin)
4,410   faulty value X at an observe point               4,008   faulty value X at an observe point
858     TAP non-scan flops                               3,972   cfg_clk and tck not pulsed in the set
472     clock pins of non-scan flops                     1,273   launch on capture: frame 2 follows from frame 1
403     SAT aborted at 300 conflicts                     339     TAP non-scan flops
195     spare and other non-scan flops                   153     ND, aborted in the ideal-access proof
======  ===============================================  ======  ===============================================

The first four stuck-at causes are the SRAMs and the ports, 117,885 faults or 29.9% of the
testable total. Before any pattern, the structure alone already put 57,482 faults behind the
macros. The chain test cause is SE stuck at 0: the flop then takes its D input in shift, and
where D is X the flush reads X where it expects a value, which counts as possibly detected. A
tester that reads X as a fail would catch most of them.


Proof in simulation
-------------------

Every pattern of the three sets was applied to the routed final netlist in the four-state
gate-level simulator, through the ports only, with the kit's cell models built from its Liberty
and our models of the clock gate and the macros. Every functional input is driven X. Each set
runs in chunks side by side, each chunk starting with a plain load of its first pattern. In run
``patterns_2_1`` all three passed with no mismatch and no unknown bit::

    PATTERN SIM PASS: chain, 1 patterns, 9215 compared bits, 1 masked bits
    PATTERN SIM PASS: stuck_at, 1880 patterns, 15515892 compared bits, 1810188 masked bits
    PATTERN SIM PASS: transition, 1727 patterns, 12869657 compared bits, 3046375 masked bits

The stuck-at set took 314 s on 6 jobs (1,086,336 shift cycles) and the transition set 361 s
(998,208 shift cycles).

The first full run of the stuck-at set did not pass. It gave no mismatch, but 1,966 bits where
the simulation saw X and the file expected a value, in the first stage of the MBIST start
synchronizer and in the TAP's shift registers. The generator modelled the output of the
asynchronous-reset flops with a wrong table: with ``trst_n`` high it took the TAP's state,
which runs free on X inputs, as a constant, and with ``trst_n`` low it took the reset value as X.
The comment beside the table had the right function, ``QN = SETN & (!RESETN | state)``. With
the table fixed (commit 6a5f6b1, with a case of one flop reset and one set by ``trst_n``), the
stuck-at test coverage rose from 66.56% to 66.82%, since patterns that hold ``trst_n`` low now
see the TAP's reset values, and every set passes. We also compared, for all 155 combinational
cells of the netlist and every input combination, the simulator's X evaluation of the Liberty
function with the generator's three-valued evaluation, and they never differ.

Fault injection (run ``patterns_dev``, ``make pattern-faults``, 28 minutes on 6 jobs) forces
each fault through the whole of the pattern that the generator says detects it first, input
pins through a wire of their own so that only that pin sees the fault. Every pattern used also
runs alone, as a control, and must pass.

==========================================  ======  ======================================
sample                                      faults  result
==========================================  ======  ======================================
stuck-at, DT, seeded and spread over units  200     200 fail their pattern
transition, DT, seeded                      100     100 fail their pattern
stuck-at, UT or UTG, seeded                 50      none fails in stuck-at patterns 1 to 32
==========================================  ======  ======================================

The 200 stuck-at faults fall in the tag pipeline (53), the bank channels (52), fill and
writeback (41), the crossbar and port paths (29), the register bridge (16), the descriptor
engine (3), the clock and scan network (2) and one each in the resets, spares, BIST and TAP.
Each transition fault holds its net at the value it had before the launch pulse until after the
capture pulse. The 50 untestable faults (11 UT, 39 UTG) give neither a mismatch nor an unknown
bit in the first 32 capture patterns of the stuck-at set. Three of them sit on spare outputs
with no net, which the simulation cannot force, and are recorded as passing without a run.

Seen to fail (``make pattern-planted``, in ``patterns_dev`` and in CI on the placed netlist):

- one expected bit flipped in the stuck-at file: ``MISMATCH pattern 5 chain 1 bit 96: scan_out
  1, expected 0``, then ``PATTERN SIM FAIL: stuck_at, 8 patterns, 1 mismatches``;
- the flush written from a chain map with the polarity of chain 3 flipped: ``MISMATCH pattern 0
  chain 3 bit 0: scan_out 0, expected 1`` and 575 more, one on every bit of chain 3, then
  ``PATTERN SIM FAIL: chain, 1 patterns, 576 mismatches``.

``make views`` on the build of ``patterns_2_1`` copied the three pattern files and the report into
the views' ``patterns`` folder and found the final netlist's sum in them (4 minutes 30 seconds).
On the development build, whose final netlist differs from the release's by a header comment,
the same step stopped with ``views: the patterns were made for another netlist``.

The generator's own tests show its writer failing on a chain map with one polarity wrong, in its
plain re-simulation. The simulation with a generator run on a planted chain map was not made.


Test power
----------

Run ``patterns_dev`` (``make pattern-power`` on the transition set, then ``make test-power``).
The scan flops' toggle rate comes from the gate-level run of all 1,727 transition patterns:

======================================================  ==========================
figure                                                  value
======================================================  ==========================
shift, average over 1,721 loads                         48.3% of flops a cycle
shift, worst cycle                                      58.7% (5,411 flops), load
                                                        of pattern 558, cycle 1
shift, worst load                                       54.2% a cycle (pattern 558)
launch-to-capture cycle, average                        9.1% of flops
launch-to-capture cycle, worst                          15.7% (1,448 flops),
                                                        pattern 1643
======================================================  ==========================

The simulation wrote the activity of the worst load (576 shift cycles of 10 ns) and of the
launch-to-capture cycle of pattern 1643 (1.176 ns). The shift activity was compressed to 850 MHz
(``scripts/saif_rate.py``), which gives the tester's shift a rate eight and a half times its real
one, and each file went through our drop estimate with the bumps shifted half a pitch, as ``make
ir-shifted`` does for the workloads:

================================  ==========  ===========  ===========  =======
activity at 850 MHz               power       VDD drop     VSS drop     limit
================================  ==========  ===========  ===========  =======
worst shift load                  109.8 mW    1.89%        1.61%        2.4%
worst launch-to-capture cycle     89.9 mW     1.50%        1.40%        2.4%
================================  ==========  ===========  ===========  =======

Both are within the limit, so no low-power fill is needed. The patterns fill the bits that no
fault needs at random, which is why about half the flops toggle in each shift cycle. The macros
add 27.2 mW to each figure, as the power script estimates them.


Trial: test access around the macros and at the ports
------------------------------------------------------

The largest causes sit around the macros and at the ports, so the trial adds test access there
(``dft_trial/rtl``, three files that stand in for their namesakes of the current RTL):

- In ``test_mode`` each macro's read data comes from its own inputs, after the BIST collar. A
  bank returns its write data with ``{we, ce, addr}`` folded by XOR into the low 10 bits, and a
  tag macro returns its write data XOR its write mask with ``{wen, waddr, ren, raddr}`` folded
  into the low 14 bits. Scan then observes the inputs and drives the read paths, the ECC
  decoders and the BIST comparators around a macro that the generator takes as a black box.
- The 937 clk-domain output bits are folded by XOR into 64 new scan flops, clocked only in
  ``test_mode`` through one new clock gate, and in ``test_mode`` the 971 clk-domain input bits
  read those flops in place of the ports. The cfg, TAP, reset and scan ports are left alone.

With ``test_mode`` and ``scan_en`` at 0, the synthesized trial netlist was proven equal to the
current RTL (``EQUIVALENT (exit 0)``, the 12 macros compared at their pins), and the same job
with ``test_mode`` at 1 fails as it must (``NOT-EQUIVALENT (exit 1)``). All 11 bench runs pass on
the trial RTL. These two runs were made by hand while the trial was written and are not part of
``make dft-trial``.

``make dft-trial`` (run ``dft_trial``) synthesizes the trial and the current RTL alike and runs
the generator on both at seed 1 on 4 threads, with every flop taken as a scan cell, since neither
netlist has chains before layout:

====================================  ==================  ==================
item                                  current RTL         trial
====================================  ==================  ==================
cells after synthesis                 36,757              41,474 (+4,717)
flops and clock gates                 9,231 and 23        9,295 and 24
area, macros included                 17,563.4 um2        18,091.7 um2 (+3.0%)
stuck-at test coverage                62.47%              92.58%
stuck-at, clock faults counted        68.77%              98.36%
transition test coverage              45.19%              92.77%
====================================  ==================  ==================

Without chains the generator has no chain test, so the faults on the flops' clock pins and on
the clock tree stay ND (18,654 in the trial). On the laid-out block the chain test detects
them, as it does every such fault of release 2.1, so the second stuck-at row counts them as
detected. That row is our own sum from the report, not a figure of the generator.
In the trial, 14,404 transition faults were still never given to the SAT solver, so its
transition figure is a floor too. The trial meets the transition goal (92.77% against 90%) and,
with the clock faults counted, the stuck-at goal (98.36% against 98%). The synthesized current
RTL stands at 68.77% stuck-at with its clock faults counted and 45.19% transition, near the
66.82% and 41.15% of the laid-out release, whose netlist also holds the spares and the hold and
repair buffers.

The trial meets both goals only with its port test points. On 2,000-fault samples, run with an
earlier version of the generator (before the fix of the asynchronous-reset flops), the bypass
alone gave 93.8% stuck-at with the clock faults counted and 83.9% transition, and the bypass with
the port points 99.0% and 93.2%. The port points cost about 2,040 of the added cells. If the chip
top tests the ports in context with its own scan, they can be left out.

Timing is the risk. In function every macro read bit and every clk-domain input gains a mux, and
the outputs gain the fold's load. In at-speed capture the bypass joins a macro's write and read
paths in one cycle: the synthesis estimate leaves 2.4 ps on a bank port register through the
bypass to the BIST comparator, and before repair a tag path through the bypass misses by about
1 ns. The next base-layer release that takes the trial needs the three RTL files, either an
exception through the bypass in capture mode (with those endpoints masked in the transition
set, and a proof that they need it) or proof at layout that the paths meet, a buffer tree for
``test_mode``, which gains about 2,300 loads, a full layout with the 64 new flops in the chains,
new views, and a bench case with ``test_mode`` high so that the mutant and coverage checks see the
new logic.


Review items
------------

- Survivor 11 of sign-off's mutants is now proven, not only argued. ``make survivor-proof``
  proves on the top, with the blocks that set no lookup kind cut free, that no failed fill is
  reported while bit 2 of an MSHR's owner is 1 (SymbiYosys with ABC's PDR: 14 of 14 assertions,
  each by frame 15, 19 s), and a cover reaches a failed descriptor fill at step 19. The owner has
  no reset, so bit 2 can be 1 after reset until the first allocation, which no output can show.
  ``make survivor-proof-planted`` repeats the proof on a copy of the RTL in which a pin
  allocation takes owner 4, and it fails (``alloc_owner`` at step 11, ``DONE (FAIL, rc=2)``).
  Only PDR closes the proof: k-induction with Yices to depth 12 fails its induction step. The
  design's own two assertions of the port queue are left out of this proof. Sign-off still
  counts the mutant as a survivor, since its mutation run does not read our proof.
- The release 2.1 record quoted a line of the lock check that named a folder outside the
  repository. It now gives that line in its own words.
- The ECO picture has a legend for its colours.
- The errors case added after the release runs is in the bench that the sign-off run of this
  record signed.

Not checked, and open
---------------------

- Both coverage goals are missed: stuck-at test coverage 66.82% against 98% and transition
  41.15% against 90%. The causes are structural (section Causes), and the trial above is what
  meets them.
- 54,641 transition faults were never given to the SAT solver, so they stay ND. Three attempts
  were made on them. The first capped the solver at 4,096 faults (transition test coverage
  36.6%). The second classed a transition fault by its stuck-at twin where that twin is
  untestable, raised the cap to 6,144 and gave aborted faults a second try (41.3%, the release
  figure). The third shared one solver and one good-machine encoding among 32 faults with nearby
  cones, which settled about 13,500 more faults with the cap at 24,576 (42.2%), but it took 24
  minutes against a budget of 20 for the whole run and 70% more transition patterns, and its
  patterns were not run in simulation, so it was not taken.
- 443 stuck-at faults are ND: 403 aborted at 300 conflicts and 40 in the proof with ideal
  access.
- 10,743 stuck-at faults are only possibly detected, 6,333 of them an SE pin stuck at 0 whose
  flop reads an X in shift.
- The UT and UTG sample of the fault injection holds stuck-at faults only and is not spread over
  the units. Three of its faults sit on spare outputs with no net and were not simulated.
- The generator's plain re-simulation of a few patterns shares its model, so it catches packing
  and polarity errors, not model errors. The gate-level run is the independent proof.
- A generator run with a planted chain map was not simulated at gate level. The flush written
  from the planted map was.
- Each chunk of the gate-level run starts from a plain load, and the netlist holds 146 non-scan
  flops and the SRAM contents, which carry state between patterns. The patterns take all of them
  as X, and the runs pass chunked as they are, so a pattern that leaned on such state would show
  as an unknown bit.
- Rule 1 accepts an even number of inverters between ``scan_en`` and a clock gate, and the check
  of the capture constraints would pass a hold-only false path inside ``clk``. Rule 4 reports the
  first difference of each chain only.
- A combinational cell's unit follows the majority of the cells it drives, an approximation of
  the rule in the specification.
- CI took 23 minutes 21 seconds with 16 steps, beside the development runs and the first half of
  ``patterns_2_1`` on a machine loaded to 15 to 19 on 15 cores. Release 2.1's CI took 9 minutes
  3 seconds alone with 13 steps. On the development build, the new sample run with its gate-level
  runs took 3 minutes 42 seconds and the planted netlists about 1.5 minutes, both on a loaded
  machine. CI was not run alone after this change.
- The proof of survivor 11 is outside sign-off and CI, and only ABC's PDR closes it.

