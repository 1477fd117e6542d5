Release 2.2
===========

Release 2.2 of spm_cache is the block laid out again from its RTL, all layers, as a drop-in for
release 2.1. It is the layout of commit 2bc001b, and later commits change the testbench (one
directed check, below), records and documents only. Two faults that lost data are fixed in the
RTL, the drop analysis is fed from one bump array that both rails share, and the W-7 bound has a
derivation that holds. The run is ``release_2_2``: ``make signoff SIGNOFF_OPTIONS=--record`` in
a clean clone of commit 2bc001b with no build folder, beside the folder that holds the locked
limits. It synthesized the RTL, took it through every stage of the flow with eight threads, ran
our own checks of the final layout and the whole sign-off with the record renewed, and measured
the SRAM clock pins on the sign-off run's parasitics. The second run is
``signoff run signoff/spm_cache.toml --release --out build/signoff_release`` on that build,
started after the first had ended.

During the sign-off part of the first run, ``make pattern-power`` and ``make test-power`` ran on
the same build, and a sign-off bench, coverage and mutants run in the working tree (load 12 to
15 of 15 cores, at least 30 GB free). Beside the release run, ``make views`` and ``make
views-check`` ran on the same build (views-check 79 passed, 0 failed, with the pattern files
among the views carrying the final netlist's sum), the pictures were drawn, and CI ran in a clean
clone.

Tests first
-----------

Each fault got its test on the 2.1 RTL before the fix, and each test failed there:

=====================================  ==========================================================
test                                   first failing line on the 2.1 RTL
=====================================  ==========================================================
``ecc_stuck``: both ports store and    ``port 1 load of 5ab0aae0 (accepted at 4566) returned
load back to back over ten lines of    8c573e68..., expected 8c573e68...`` (a partial store
the set with the stuck tag bit         lost; 24 of 24 seeds failed in the simulator, 16 of 16 in
                                       Verilator)
``ecc``: a store into the kept set     ``stores into kept set 96, gaps 0 and 0: line 00b85800
with an armed ``ECC_INJECT``, store    written 0 times, expected once`` (all 27 gap pairs
gap 0 to 2, load gap 0 to 8            failed)
``resets``: a read and a write of      ``cfg_ack rose while the core was in reset``, then
``WB_ERR_CNT`` with ``rst_n`` 6 to 28  ``read returned 00005555, expected 00000000`` and
cycles after ``cfg_req``               ``register reads 00000000 after the write, expected
                                       00002a0a``
``victims``: late writes beside        ``port 1 request to 00710600 waited 1770 cycles from
descriptors, against 1,769 cycles      cycle 105383, bound 1769``
=====================================  ==========================================================

Causes and fixes
----------------

**W-8.** The compare stage cleared the hazard of a port lookup whose tag read missed a pending
tag write to its set through the dirty-bit exception (a hit on the way whose dirty bit is being
set) or the held-scrub exception, and then took the ECC branch when the read held an error. The
scrub and the kept copy were built from the stale read, so the dirty bit set by the pending write
was lost, and the next miss in the set took the line as a clean victim and dropped it. A read
with any error that missed a tag write in stages 4 to 6 now replays first, and only the lookup
that acts on the error counts it. The specification's ECC handling says so.

**W-9.** The core half's acknowledge level, raised before ``rst_n``, was already in the cfg
half's synchronizer, which only ``cfg_rst_n`` cleared. ``rst_n`` now has a two-flop reset
synchronizer in the ``cfg_clk`` domain (``u_reset_core_cfg``, bypassed in test mode like the
others). While it is asserted the acknowledge synchronizer is held clear and no answer is
taken, so the request stays up and the core performs it after the reset. Two flops are added.

**Bumps.** The floorplan generator wrote each rail on its own 50 um grid, with the VSS columns
31.25 um east of the VDD columns. It now writes one 50 um array centred on the die that both
rails share, VDD and VSS alternating, 10 bumps a rail, each fed at one point on the nearest M9
strap of its own net. Our own shifted run moves the whole array by 25 um in x and y, which keeps
6 bumps a rail on the die. On the 2.1 layout, before this layout, the array gave 1.34% VDD and
1.30% VSS in sign-off and 1.67% and 1.84% moved, so the M8/M9 grid was left as it was.

**W-7.** The bound counted three writes. An MSHR is freed at its install, before its victim's
B, so its next claim of the one-line writeback buffer can wait for its own earlier victim and
then for the other MSHR's. The specification now counts five writes and one more lookup, 2,774
cycles with B 480 and reads within 8, for a port request while no descriptor or walk runs, and
gives no bound where another requester can take a freed MSHR.

**Layout.** Two of the changes need flops, so the block was laid out again from its RTL rather
than patched in metal. The first trial stopped in global routing: the SRAM clock-branch pass
walked every instance while it destroyed delay cells of its own earlier passes, and met one
("the object was destroyed"). It now walks the macros, listed first.

Results
-------

``make signoff SIGNOFF_OPTIONS=--record`` ended with exit 0 after 106 minutes, every own check
passing. The clone lay beside the folder that holds the locked limits, so the lock check ran.
The sign-off part took 66 minutes, the audits of clocks, constraints and exceptions the last to
end::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 357 s
    PASS  equiv        6 of 6 items passed, 446 s
    PASS  bench        16 of 16 items passed, 487 s
    PASS  slack        84 of 84 items passed, 621 s
    PASS  crossings    16 of 16 items passed, 630 s
    PASS  lvs          7 of 7 items passed, 681 s
    PASS  coverage     3 of 3 items passed, 1190 s
    PASS  rtl          6 of 6 items passed, 1257 s
    PASS  gatesim      22 of 22 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 1691 s
    PASS  mutants      2 of 2 items passed, 1774 s
    PASS  ir           2 of 2 items passed, 1946 s
    PASS  clocks       44 of 44 items passed, 3966 s
    PASS  sdc          40 of 40 items passed, 3973 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spm_cache: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run took 80 minutes and compared its figures with that record::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 351 s
    PASS  slack        84 of 84 items passed, 1070 s
    PASS  mutants      2 of 2 items passed, 2283 s
    PASS  sdc          40 of 40 items passed, 4816 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS spm_cache: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check compared the pins, pin order and outline with the release 1.2 layout. The drc
check ran the deck on 80 of the die's 396 windows. The sign-off figures against release 2.1:
setup 18.98 ps (2.1: 23.62), hold 8.87 ps (8.96), power 74.62 mW (74.47), synthesized cells
36,490 (36,745), wire length 799,115 um (783,872).

Our own checks of the final layout, in ``make signoff``::

    equivalence    Verdict: EQUIVALENT (exit 0), the final netlist against the 2.2 RTL
    scan-shift     SCAN SHIFT PASS: 16 chains, 9215 shift stages, 1216 cycles
    atpg           stuck-at 1,868 patterns, TC 66.445%; transition 1,752 patterns, TC 40.78%
    pattern-sim    PASS chain, stuck_at (15,406,715 bits), transition (13,081,453 bits), 0 mismatches
    reset-xcheck   RESET X PASS
    probe-netlist  probe runs: 3 passed, 0 failed (IDCODE 32'h3535_0001 read through the TAP)
    slvt-share     SLVT share 3.0% is within 32%
    clock-report   every clk register within 27.4 ps of the mean at SS, 17.3 ps at FF
    spare-check    65 of 65 groups whole, largest distance 18.83 um, limit 20 um, share 1.78%
    workload-power peak 74.00 mW, BIST 71.70 mW
    ir-shifted     VDD 1.63%, VSS 1.84% with the array moved 25 um (6 bumps a rail), limit 2.4%

Timing
~~~~~~

=========================  ==========================================================
setup, func, bist, capture +19.0 ps SS, +174.3 ps TT, +254.7 ps FF, TNS 0
setup, shift               +3,624.2 ps SS, +3,649.3 ps TT, +3,662.9 ps FF, TNS 0
hold, every mode           +25.9 ps SS, +15.4 ps TT, +8.9 ps FF
=========================  ==========================================================

The asked margins, +10 ps of setup at SS in func, bist and capture and +5 ps of hold at SS and
FF, are met. Every SRAM clock pin lies within 20 ps of its planned lead, at worst 8.4 ps short at
SS and 8.7 ps at FF, and arrives 33.1 to 55.3 ps ahead of the clk mean at SS and 12.2 to 34.5 ps
at FF.

Drop
~~~~

======================================  ======  ======  ==============
case, at peak power                     VDD     VSS     check
======================================  ======  ======  ==============
array as placed, 10 bumps a rail        1.34%   1.22%   sign-off ir
array moved 25 um, 6 bumps a rail       1.63%   1.84%   own check
======================================  ======  ======  ==============

At 1.25 times peak power these are 1.68% and 1.53% as placed, and 2.04% and 2.30% moved,
against 3%.

The drop under the test's worst activity, with the array moved (``make test-power`` after the
run): the worst shift load compressed to 850 MHz, 109.7 mW, gives 2.59% VDD and 2.41% VSS, over
the 2.4% that the project set itself, and the worst launch cycle, 90.2 mW, 2.14% and 2.07%. With
the per-rail grids of release 2.1 these were 1.89% and 1.61%. Scan shift is specified at
100 MHz, and the check compresses the worst load to 850 MHz on purpose. The drop at 100 MHz was
not run. The toggle rates are 48.2%
of the flops a shift cycle on average, 58.9% in the worst cycle (pattern 1223), and 9.1% at
launch, 16.5% at worst (pattern 1452).

Test patterns
~~~~~~~~~~~~~

=============================== ================== ==================
item                            stuck-at           transition
=============================== ================== ==================
patterns, chain test included   1,868              1,752
test time                       10.77 ms           10.10 ms
test coverage (goal)            66.45% (98%)       40.78% (90%)
fault coverage                  61.83%             30.70%
macro cap before generation     58,546             60,798
ND                              389                55,525 (55,273 not given to SAT)
=============================== ================== ==================

The largest causes of lost stuck-at coverage are those of 2.1: SRAM inputs not observed 46,890,
functional inputs X 37,294, SRAM read data X 27,424, functional outputs not observed 7,494, the
chain test's X reads where the flush is known 6,232, a faulty X at an observe point 4,394. The
fault injection of the record Test patterns of release 2.1 was not repeated on these patterns.

Mutants
~~~~~~~

Sign-off's mutants in this run caught 28 of 30 with the bench of commit 2bc001b (one more hung,
which is not counted, and one was proved equivalent), control 20 of 20. Survivor 28 holds the
new replay condition of W-8 at 0 in lane 1's outcome code alone. For a single error both
branches give a replay, so only a double error on a stale read tells them apart, which no test
reached. The check added afterwards (commit 0ea8122, ``ecc``) arms a double error on two check
bits behind two excused dirty updates. A sign-off bench, coverage and mutants run on that commit
in the working tree gave bench 16 of 16, lines 98.9%, branches 98.6%, mutants 29 of 30 (the
same one hung, the same one equivalent) and control 20 of 20. The equivalent mutant is the
former survivor 11 (``mshr_owner`` bit 2 in the descriptor fill-error compare). This bench is
not the one signed off in this run.

Not checked, and open
---------------------

- W-7's 1,769 cycles are missed: port requests beside descriptors waited up to 2,957 cycles,
  one-line descriptors up to 4,387 (400,000-cycle runs of the ``victims`` mix). Beside
  descriptors or the walk no bound is given. Sets with two or three held ways were reasoned,
  not run, and FILLS = 1 was not looked at.
- Both scan coverage goals are missed, and the shift drop at 850 MHz misses its own 2.4%.
- W-9 was swept only at the bench's fixed phase of ``cfg_clk`` against ``clk``.
- The W-8 check meets a stale double error through a port load only; a descriptor or the walk
  meeting one was not written.
- The bump pad size is not given. Each feed point is 2.101 um (VDD) or 4.149 um (VSS) from its
  bump's centre, which a pad 4.3 um across or more reaches.
- The hand-off views were not compared with those of release 2.1.
- CI (``make test`` in a clean clone of ceea267 with an empty HOME) passed 16 of 16 in 23 min
  34 s, beside the release run; it was not timed alone.
