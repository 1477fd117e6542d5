Release 2.1
===========

Release 2.1 of spm_cache is a metal-only ECO on the routed release 2.0 layout. Its layout inputs
are those of commit e5deefd, and later commits change records, documents and pictures only.
The RTL is the release 2.0 RTL with the two changes listed in the freeze record, section Changes
after freeze: the IDCODE's version field and the fix of W-7. Two runs make it:

1. ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone of commit e5deefd with no
   build folder. It synthesized the 2.0 RTL, took it through every stage of the flow, checked
   the final DEF and GDS against the sums of a build of the release 2.0 commit, synthesized the
   2.1 RTL, built and proved the metal-only patch, laid it out as the flow variant ``eco_2_1``,
   ran our own checks of the ECO layout and the whole sign-off with the record renewed, and
   measured the SRAM clock pins and the paths through the spares on the sign-off run's
   parasitics.
2. ``signoff run signoff/spm_cache.toml --release --out build/signoff_release`` on that build,
   started after the first had ended.

Nothing else ran on the machine beside either run. Between them the layout pictures were drawn
on the same build (under a minute each).

Tests first
-----------

The gaps that the release 2.0 record listed were closed on the 2.0 RTL before any change. Each
new check was seen to fail once on a hand-made mutant in a scratch copy of the RTL, and each
passes on the 2.1 RTL in every bench run, in the simulator and in Verilator.

=====================================  ==========================================================
check                                  mutant and its failing line
=====================================  ==========================================================
MSHR wait: a port's miss counts from   a refusal held 12 cycles (the smallest hold that breaks
the response of the hit ahead of it;   the bound of 12): ``run progress_turn cycle 1299: lane 1
exact 5-cycle grant and reset order    without the turn: port 0 miss of 000e6f40 issued 20
(``progress_turn``); quiet limit 17    cycles after its acceptance, where one refusal gives more
                                       than 5 and at most 17``. Held 11 cycles it passes.
both lanes want the last MSHR          ``progress_lanes``: offsets 0 to 3, 72 to 75 rounds of two
(``progress_lanes``)                   misses in 5,059 to 5,068 cycles each, 586 waits, longest
                                       8 cycles against 17. It alone kills 4 of the 12 turn
                                       mutants.
12 turn-logic mutants                  ``make turn-mutants``: 12 killed by ``progress_turn``,
                                       ``s3_valid`` for ``live`` among them: ``lane 0 after a
                                       squashed refusal in lane 1, offset 0: port 0 miss of
                                       000f4f00 issued 8 cycles after its acceptance, where the
                                       lane holding the turn issues after exactly 5``
lines of longer descriptors            3 descriptor-engine mutants (``make range-mutants``), all
                                       killed, such as ``line 00043100 of a longer fetch waited 17
                                       cycles with an MSHR free, more than the 15 allowed after 0
                                       lines without a miss in a quiet block``
``victims``: a bound per request       writeback held 2,047 cycles: ``run victims cycle 2281:
                                       port 0 request to 0180a020 waited 1770 cycles from cycle
                                       511, bound 1769`` (the old bench caught it only at the
                                       per-request time-out, cycle 20,512)
BIST window judged to the edge         ``init_done`` one cycle early or late: ``ls0 was ready at
                                       cycle 14958, 5194.0 core cycles after the update``, and
                                       ``ready 000 ... at cycle 6358, edge 5200 ... expected 111``
``make model`` at its defaults         4 threads and 600 s: messages 6,326,834 states in 146 s,
                                       lanes 5,640,272 in 92 s; with ``MODEL_TIME_LIMIT=5``
                                       ``FAIL: messages: no result within 5 s``, exit 2
=====================================  ==========================================================

On the 2.0 RTL the new bench fails in one place besides the IDCODE, which it now expects as
32'h2535_0001. The run ``+test=ordering,maintenance,workload,hazards,victims +axi_late_b``
gives five lines such as::

    BENCH ERROR run victims cycle 121786: port 0 request to ff20c000 waited 1770 cycles from cycle 120016, bound 1769

That is W-7. While port 0 keeps missing over dirty victims, MSHR 0 claims the writeback buffer
again at each B response, because the buffer always went to the lower index, and a victim of MSHR
1 waits behind each of its writebacks (one store miss of port 1 was answered 3,865 cycles after
its acceptance). On the 2.1 RTL the run passes, its longest wait 945 cycles against 1,769. The
runs that read the IDCODE (``bist``, ``bist_window,tap_update``, ``bist_bank``, ``bist_tag`` and
``descriptors,resets,ecc``) fail on the 2.0 RTL only on the IDCODE, as they should.

The descriptor waits that looked long on 2.0 (up to 81 counted cycles in ``bist``) were a blind
spot of the bench, not a fault: the engine keeps one line in flight and asks for the next only
after the install of the one before, so those cycles were the previous line's fill. They are now
counted from that fill's last beat. Every quiet later line took exactly 15 cycles and every quiet
first line 5, numbers measured on the RTL, since the specification does not give the time from a
fill's last beat to its install.

The ECO
-------

The patch builder turns the routed 2.0 netlist into the 2.1 RTL from spare cells alone. For W-7
it would have copied the new claim select into each of the 26 bits of the writeback line and
taken 183 spares from 28 groups, leaving 37 groups whole against the 60 that the specification
asks (section ECO readiness). The 2.0 netlist computes that select once, on the net
``_24547_``, which every line bit, the owner and the grant of MSHR 1 read. So that part is
written by hand (``flow/eco_hand_w7.json``): a NOR2 and an OR2 give the new select from
nets that already carry ``request[0]``, ``request[1]`` and ``owner[0]``, and the 15 loads of
``_24547_`` move onto it; an AND2 gives the grant of MSHR 0; an inverter and a NOR2 before each
owner flop give its reset from the core reset net. The builder applies the hand part first and
builds the rest, the two IDCODE bits, from 9 spares, and its check with fresh values and the
equivalence proof take the whole patch::

    changed endpoints 4 (owner[0], owner[1] by hand; dr_shift[28], dr_shift[29])
    pins reconnected 65, nets added 16, cells added 0, cells removed 0
    check with fresh values: 21671 endpoints compared, 0 differ

The ECO stage then reported::

    cells moved or resized 0 of 140243, fill included
    spare cells wired in 16
    pins reconnected 65
    nets added 16
    nets rerouted 38
    antenna violations 0
    spare flops joining a clock net 0

Results
-------

The first run took 93 minutes in all and ended with exit 0, every own check passing. It built
the 2.0 layout with eight threads, and its final DEF and GDS carried the sums of
``release/2.0/layout.sha256``, which come from ``make route`` in a clean checkout of the release
2.0 layout commit 6c6d419 (run on the same machine the same day)::

    def sha256 d9b490b6c66ab6e59700205002d671cd30d30e6c0f443d1a2265ff6d3173eb13
    gds sha256 9b7f265ee3fbb4b1b5a9f86c217b3f255792064fcb86f32faafc4bfbe49eb1b4
    layout_checksum: both sums match release/2.0/layout.sha256

The GDS sum is taken with the library and structure time stamps zeroed, which is the only
difference between two builds of the same inputs. Its own checks of the ECO layout then passed:
equivalence of the final netlist with the 2.1 RTL (``Verdict: EQUIVALENT (exit 0)``), 16 scan
chains of 575 and 576 flops with 2 lockups and the shift simulation through 9,215 stages in
1,216 cycles, the four-state reset run, the probe runs on the final netlist (3 of 3: the BIST
run among them reads 32'h2535_0001 through the TAP, and the BIST and stuck-bit runs pass),
SLVT share 2.4%, every clk register within 26.6 ps of its tree's mean at SS and 14.4 ps at
FF, the spare check, the masks, the workload power (stores with fills 73.9 mW, BIST 71.6 mW) and
the drop with the bumps shifted half a pitch (1.17% VDD, 1.29% VSS, limit 2.4%). The sign-off
part took 68 minutes, the clock and constraint audits of shift mode the last to end::

    N/A   lock         no locked limits beside the clone, so nothing was compared
    PASS  frozen       5 of 5 items passed, 390 s
    PASS  equiv        6 of 6 items passed, 510 s
    PASS  slack        84 of 84 items passed, 654 s
    PASS  rtl          6 of 6 items passed, 1542 s
    PASS  bench        16 of 16 items passed, 1577 s
    PASS  gatesim      22 of 22 items passed, 1800 s
    PASS  mutants      2 of 2 items passed, 1848 s
    PASS  clocks       44 of 44 items passed, 4088 s
    PASS  sdc          40 of 40 items passed, 4094 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spm_cache: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone of the first run lay outside the folder that holds the locked limits, so its lock
check had nothing to compare. The lock line above is reworded, because the command printed the
path of that folder. The release run below was made with the folder beside the clone, and there
the lock check passed 2 of 2.

The release run took 74 minutes, with the locked limits beside the clone, and compared its
figures with the record just written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 525 s
    PASS  slack        84 of 84 items passed, 690 s
    PASS  mutants      2 of 2 items passed, 1753 s
    PASS  clocks       44 of 44 items passed, 4388 s
    PASS  sdc          40 of 40 items passed, 4399 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS spm_cache: 30 passed; not applicable: antenna, rebuilt, levels, faults

Timing
~~~~~~

=========================  ==========================================================
setup, func, bist, capture +23.6 ps SS, +180.9 ps TT, +260.2 ps FF, TNS 0
setup, shift               +3,621.5 ps SS, +3,647.3 ps TT, +3,661.2 ps FF, TNS 0
hold, every mode           +26.4 ps SS, +16.1 ps TT, +9.0 ps FF
=========================  ==========================================================

Against release 2.0 (+23.4, +180.5, +260.2 ps setup; +26.4, +16.1, +9.0 ps hold) the setup
figures moved by at most 0.4 ps and hold not at all. The worst paths are those of 2.0. Our
``make spare-paths`` times every path through the 15 spare gates in use on the sign-off run's
parasitics and liberty lists:

=======  ======  =============  ===========  ==========================================================
mode     corner  setup          hold         worst path through a spare
=======  ======  =============  ===========  ==========================================================
func     SS      +433.0 ps      +109.8 ps    setup: ``g_mshr[0].u_mshr.valid`` to ``u_writeback.line[8]``
                                             through ``spare_g42_nor2_0``; hold: ``u_tap.dr_shift[28]``
                                             to itself through ``spare_g13_nor2_0``
func     FF      +771.9 ps      +50.0 ps     as at SS (setup into ``line[18]``)
bist     SS, FF  as func        as func
capture  SS, FF  as func        as func
shift    SS      +4,646.9 ps    +109.8 ps    setup: ``u_tap.instruction[0]`` to ``u_tap.dr_shift[29]``
                                             through ``spare_g13_ao22_0``
shift    FF      +4,789.9 ps    +50.0 ps
=======  ======  =============  ===========  ==========================================================

The margins asked of paths through spares are +10 ps setup at SS in func, bist and capture and
+5 ps hold at SS and FF in every mode. The check fails on a layout with no spare in use and on a
hold limit above the path (seen with the 2.0 layout and with a limit of 200 ps).

Frozen
~~~~~~

Sign-off's frozen check, with the 2.0 final layout as start, gives::

    base_layers  0 changes
    clock_tree   0 changes
    pins         0 changes
    pin_order    0 changes
    outline      0 changes
    cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 38

The one cell added is ``spare_g13_tiehi_0``. It is placed in the 2.0 layout like every spare, but
its output had no connection there, and the check counts a cell that gains its first connection
as added. Our ECO stage counts no cell added. The metal-only trial on the 2.0 layout was counted
the same way (two tie cells), where the 2.0 targets table said 0.

Spares
~~~~~~

The specification asks, after an ECO, for every row point within 36 um of a group that keeps an
unused cell of every kind and of an unused cell of each kind, and for 60 of the 65 groups to stay
whole (section ECO readiness, written before this run). The check gives::

    kind      cells  used  left   farthest
    nor2        130     5   125   21.10 um
    and2         65     3    62   22.78 um
    or2          65     3    62   22.49 um
    inv1        130     3   127   16.68 um
    tiehi        65     1    64   18.74 um
    ao22         65     1    64   17.01 um
    (10 more kinds, none used, farthest 15.85 to 18.56 um)
    groups with an unused cell of every kind 62 of 65
    spare groups 65, whole 62, spare cells 1300, in use 15
    row points 83281, largest distance 23.93 um at (102.44, 44.41), limit 36.00 um
    SPARES PASS

Groups 13, 21 and 42 lost a cell of a kind they hold once; group 50 gave one of its two
inverters and one of its two NOR2s and stays whole. No spare flop was used, so no register is
added and none is outside the scan chains.

Masks
~~~~~

``make masks`` compares the 2.0 and 2.1 GDS layer by layer, flattened from the top cell::

    V1   83 shapes only before, 93 only after       M2   57 / 88
    V2   78 / 121                                  M3   44 / 101
    V3   31 / 89                                   M4   18 / 65
    V4   11 / 58                                   M5    9 / 37
    V5    7 / 18                                   M6    8 / 15
    V6    9 / 11                                   M7    4 / 4
    masks changed: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    metal-only: pass, every change lies on M1-M9 and V1-V9

So a metal-only order needs 12 masks: V1 to V6 and M2 to M7. M1, V7, M8, V8, M9 and every base
layer (well, fin, active, selects, Vt layers, gate, gate cut, SDT, LIG, LISD and V0) are those of
release 2.0. The check fails with exit 1 on a copy of the 2.0 GDS with one box added on the gate
layer, and with exit 2 on a layer it does not know or a missing top cell.

SRAM clock pins
~~~~~~~~~~~~~~~

On the sign-off run's parasitics every SRAM clock pin lies within 20 ps of its plan, as in 2.0:

=====================  =====================  =====================
pin                    ahead of registers SS  ahead of registers FF
=====================  =====================  =====================
u_bank_h0_p0_w0        52.0 (plan 52)         26.8 (plan 31)
u_bank_h0_p0_w1        46.4                   24.8
u_bank_h0_p1_w0        50.9                   27.0
u_bank_h0_p1_w1        47.5                   28.2
u_bank_h1_p0_w0        55.1                   28.3
u_bank_h1_p0_w1        43.6                   21.2
u_bank_h1_p1_w0        53.9                   32.0
u_bank_h1_p1_w1        44.2                   21.5
u_tag_h0_m0 w/r        50.8 / 50.1            30.8 / 30.2
u_tag_h0_m1 w/r        53.3 / 53.9            32.3 / 32.9
u_tag_h1_m0 w/r        49.5 / 48.8            31.4 / 30.8
u_tag_h1_m1 w/r        53.1 / 53.7            32.9 / 33.6
=====================  =====================  =====================

The worst is ``u_bank_h1_p0_w1`` at 8.4 ps short at SS and 9.8 ps short at FF.

Views
~~~~~

``make views``, ``make views-check`` and ``make views-compare`` ran on the ECO layout of the same
inputs in the working tree before the release runs, against views of the 2.0 layout written by
``make views`` in the clean checkout of 6c6d419. views-check: 79 passed, largest gap 0.41 ps.
views-compare: 5,982 arcs in both models, none only before or after, 2,026 abstract pins
unchanged. The moves by port group are in the integration notes, section Release 2.1: at most
3.27 ps on a port arc at SS, and the ``tck`` minimum period +143.7 ps from the IDCODE's new path
through the spares. None moved by more than the 4 ps that ``make views-trace`` traces.

CI
~~

``.ci/run`` in a fresh clone of 6f038c2 (whose layout inputs and bench are those of the release
commit), alone on the machine: 13 passed, 0 failed in 543 s (9 min 3 s).

Pictures
~~~~~~~~

``runs/final_layout.png`` is the routed layout at 2,400 pixels wide, and ``runs/eco_2_1.png``
marks the 16 spare cells that the ECO wired in (red) and the 38 nets it routed again (blue) over
the spare groups (green). Its legend strip under the die was added after the release runs, from
the same build, and the die part of the picture is unchanged.

Not checked, and open
---------------------

- Sign-off's mutants: 29 of 30 killed and 20 of 20 control mutants. Survivor 11 holds
  ``mshr_owner`` bit 2 of MSHR 1 at 0 in the compare with ``KIND_DESCRIPTOR`` that reports a
  descriptor's fill error. ``KIND_DESCRIPTOR`` is 3'd2, and an MSHR's owner is loaded only from
  the kind of an allocating lookup, which is 0 to 3. The owner has no reset, so bit 2 can be 1
  after reset until the MSHR's first allocation, but a failed fill is never reported while it
  is, and the mutant changes nothing that a test can see. In the release runs that rested on
  reading the RTL. It was proven after them with ``make survivor-proof`` (Protocol models,
  section Owner kind of the MSHRs). The proof is not part of sign-off, which still counts the
  mutant as a survivor. The mutant appeared with the W-7 change of the writeback, which
  changed the set of mutants that sign-off draws (release 2.0: 30 of 30, control 19 of 20). After the release runs a case was added to
  ``errors``: MSHR 0 is held by a slow port miss, a fetch and a lock of one line take MSHR 1,
  their fills end with a read error, and both must end with status 3 after exactly two fills.
  On a stand-in mutant that reads bit 1 of the same compare as 0 it fails (``fetch and lock of
  line 00029a8 made 17 fills, expected 2, each ending in an error``), which the release bench
  passed. Survivor 11 passes it, as reasoned. The case is not in the signed-off bench. The control
  mutant ``claim_index == 2'(k)`` stuck at 1, which survived in 1.2 and 2.0, is now killed by
  ``random +seed=1``.
- The walk is measured only where a test names its dirty line (``progress``,
  ``progress_both``). The specification, section Waiting for the last MSHR, says why a walk that
  no test names cannot be bounded from the ports.
- The quiet waits of descriptor lines (15 and 5 cycles) are measured on the RTL, since the
  specification gives no time from a fill's last beat to its install. The per-line terms of
  those limits were never seen to fail, and the loaded limit of 73 was seen to fail only on a
  30-cycle delay. Multi-line pins are not measured. One-line descriptors have no quiet limit.
- The rule by which a draining block's BIST window ends after a B or R beat was not reached by
  any run, and the case of a start withdrawn before the drain is not judged.
- The ``victims`` bound assumes at most two victims ahead of one capture, which W-7's claim order
  now gives; its 16-cycle handshake margin is a judgement.
- The hand part of the patch was proven with the rest, but a wrong hand part would be repaired
  by the builder rather than refused, so only the proof and the review of
  ``flow/eco_hand_w7.json`` stand behind it.
- No capture patterns, and the SRAM views are typical only, as in 2.0.
- The ``make views`` run, the views comparison and CI ran on the working tree and a clone of
  6f038c2, not inside the two release runs.
