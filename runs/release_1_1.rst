Release 1.1
===========

Release 1.1 of spm_cache is the routed layout of release 1.0 with a functional ECO for review
findings W-1 and W-2. It is the layout of commit 8f1e332, signed with the sign-off configuration of commit 69b1c63, and later commits change records, documents and the views comparison only. The RTL is the release 1.0 RTL (frozen at
53e4ce9) with the two changes listed in the freeze record, section Changes after freeze. Three
runs make it:

1. ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone of commit 8f1e332 with an empty
   build folder. It built the release 1.0 layout again from its RTL, made the patch, proved the
   patched netlist, ran the ECO stage, our own checks of the final layout and the whole
   sign-off. Every own check and 25 sign-off checks passed, but the timing audit of shift mode at
   SS ran past its 60 minutes, with the first release run sharing the machine, so the sdc,
   exceptions, clocks and constrained checks failed on the time-out and the record was written
   without their figures. That release run was stopped.
2. With every time-out doubled (commit 69b1c63, ``patience = 6``, no check or limit changed),
   ``signoff run signoff/spm_cache.toml --record`` on the same build, as ``make signoff`` runs it.
   No layout stage and no own check had to run again, since their inputs had not changed.
3. ``signoff run signoff/spm_cache.toml --release --out build/signoff_release`` on that build,
   started five minutes after the second so that its record check came after the record was
   written.

Results
-------

The first run passed every own check and 25 sign-off checks (lock, placement, size, structure,
grid, design, frozen, lvs, parasitics, electrical, corners, slack, crossings, bench, routing,
coverage, equiv, rtl, macros, gatesim, drc, power, mutants, ir, goals), and failed sdc,
exceptions, clocks and constrained on the time-out::

    ERROR sdc          0 of 1 items passed, 5051 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out); see .../timing/shift/SS/audit.log
    SIGNOFF FAIL spm_cache (not signed off): 25 passed; failed: clocks, sdc, constrained,
      exceptions; not applicable: antenna, rebuilt, levels, faults, record

The second run gave SIGNOFF PASS, and wrote ``runs/signoff.csv``::

    PASS  exceptions   3 of 3 items passed, 4549 s
    PASS  clocks       44 of 44 items passed, 4550 s
    PASS  constrained  33 of 33 items passed, 4551 s
    PASS  sdc          40 of 40 items passed, 4558 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spm_cache: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run, started five minutes after it, compared its figures with that record and gave::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS spm_cache: 30 passed; not applicable: antenna, rebuilt, levels, faults

Coverage was 99.1% of lines and 98.6% of branches. Our own checks on that build: equivalence of
the patched netlist before the layout and of the final netlist after it with the 1.1 RTL, 16
scan chains of 575 and 576 flops with 2 lockups, scan shift through 9,214 stages in 1,216
cycles, the four-state reset run, SLVT share 5.3%, every clk register within 26.4 ps of the mean
at SS and 15.1 ps at FF, the workload power comparison (stores with fills 73.9 mW, BIST 71.7
mW) and the drop with the bumps shifted half a pitch (1.29% on each rail, limit 2.4% at peak).
CI (``make test``) passed in a fresh clone of 8f1e332: 10 passed, 0 failed, in 31 minutes with
a sign-off run beside it.

Tests first
-----------

The bench was changed before the RTL (commit ec8a277) and run on the release 1.0 RTL. Every new
check failed there, as it should::

    BENCH ERROR run bist_window cycle 7880: BIST with every port offering: inside the BIST window
      from cycle 1180 to the end of the sweep at 6375, ls0 accepted a request at cycle 6310
      (ready in 1 cycles), ls1 accepted a request at cycle 6310 (ready in 1 cycles), descriptor
      accepted a request at cycle 6310 (ready in 1 cycles)
    BENCH ERROR run bist cycle 16214: quiet BIST: inside the BIST window from cycle 9786 to the
      end of the sweep at 14976, ls0 was ready at cycle 14911 (ready in 1 cycles), ...
    BENCH ERROR run bist_bank cycle 9339: ... ls0 was ready at cycle 7530 ...
    BENCH ERROR run bist_tag cycle 9339: ... ls0 was ready at cycle 7530 ...
    BENCH ERROR run ecc_stuck cycle 691: load that fills the set: ECC_CORR_CNT rose by 2
      (from 0 to 2), expected 1

The window of the BIST check opens once every port has been not ready for 40 cycles after the
start and closes at the first ready edge after the sweep. Requests taken between the start's
Update-DR and the ports going not ready (about 21 cycles) are not judged, since the interface
specification gives that delay no bound, and a ready pulse in the last 40 cycles of the sweep
would go unnoticed. ``bist_window`` offers a request on all three ports in every cycle from 100
cycles before the start until 300 after the done read, and fails if a cycle lacks an offer.

The design file holds at most twelve runs, so ``errors,protocol`` and ``hazards,victims`` now run
two tests each, with all three resets and the bench's state cleared between them. That made room
for ``bist_window`` and ``ecc_stuck``, which is in the sign-off list now.

Mutants
-------

The release 1.0 sign-off left four survivors. Two new checks kill two of them, one cannot change
an output, and one changes only what the specification leaves free.

- ``mshr_contended`` of lane 1 stuck at 1: with both MSHRs busy, lane 1 answers REPLAY instead of
  WAIT, and the waiting port keeps taking lookups from the other port in that half. Killed in
  ``victims``: port 0 sends 96 loads that hit in half 1 beside a port 1 miss waiting for an MSHR,
  and every one must take exactly 6 cycles (specification, section Request queues and order).
- ``!background_granted[h]`` stuck at 1 in the arbiter: port grants stay withheld when no
  background work waits. Killed in ``hazards``: one fetch lookup beside a stream of 128 port
  loads must cost the port exactly one grant (section Lookup arbiter).
- ``claim_index == 2'(k)`` stuck at 1 in ``u_writeback.ack``, the term for k = 0, cannot change
  an output. ``claim_index`` is the lowest requesting MSHR, so whenever ``request[0]`` is 1 the
  term is already 1. When ``request[0]`` is 0, the spurious ``ack[0]`` only sets ``claimed`` in
  MSHR 0 (``spm_mshr.sv``, lines 115 to 117). ``request[0]`` is ``valid && writeback &&
  !claimed`` (line 196), so it is 0 only when ``claimed`` is already set, the MSHR is free, or
  it holds no writeback. ``take`` clears ``claimed`` and has priority over the ack, so a spurious
  ``claimed`` never reaches a new allocation, and within an allocation without a writeback
  ``claimed`` is read only together with ``writeback`` (lines 196 and 203) or to set
  ``captured``, which ``take`` has already set (line 118). Sign-off's own proof of this mutant
  stays undecided within its time, so it is still counted as a survivor.
- ``wait_mask[3]`` of the maintenance walk inverted: the stored bit is always 0, since the lane
  sets a walk's wait mask only to MSHR bits, so the mutant makes a waiting walk also wake on
  ``writeback_freed`` and look at its set once more. No wake is lost and nothing the walk decides
  changes, but each extra lookup takes a grant from the ports (16 cycles without a response
  against 11 in a directed simulation outside the bench). The specification puts no bound on
  the lookups of a waiting walk ("a wait is a replay that repeats until its cause has gone"), so
  no check can be drawn from it. This survivor stays listed.

Sign-off's mutant check on the 1.1 RTL: 29 of 30 (96.7%) over all modules and 19 of 20 (95%) in control logic, against bars of 26 and 14. The survivors are the last two above.

The RTL change
--------------

W-1 adds one term to ``init_done`` in ``spm_tag_write``: it is also low in the cycle after BIST
stops running and before the sweep starts. W-2 changes ``spm_lookup_lane``: an install into the
held set writes its encoded entry into that way of ``held_data`` and leaves ``held_valid`` set,
while any other tag write to the set still ends the copy. Neither adds a register. An install is
any tag write that an MSHR makes as it finishes, which the specification now says. The reference
model keeps one copy per half as the lanes do. An earlier version of the model kept one copy for
the whole cache and disagreed with the RTL in ``ecc`` case 5, where a fill's injected error lands
in the kept set of half 1 while half 0 keeps another set; the cases were written again from the
corrected model.

The ECO
-------

``scripts/eco_patch.py`` compares the routed 1.0 netlist with the netlist synthesized from the
1.1 RTL, endpoint by endpoint (register data, clock gate enables, macro inputs and ports), by
bit-parallel simulation with the registers, ports and macro outputs as inputs. Register names
match, gate and net names do not. 537 endpoints differ, 258 of them the 128 ``held_data`` and the
``held_valid`` flops of each lane, the rest everything that ``init_done`` reaches (ready outputs,
queue pointers, the arbiter, the tag macro read ports, the uncached path).

A first patch copied the new netlist's logic for every changed endpoint back to nets that the
start already had. It added 1,249 cells, rebuilt the arbiter and queue logic with unsized gates
and missed setup by 220 ps at SS. The patch now first moves loads of existing nets onto their new
function where that alone mends endpoints and breaks none: 32 loads of ``init_done``'s branches
move onto one new gate. What is left is the ``held_data`` update, copied per bit with the install
encoder.

The patched netlist must be proven equal to the RTL before the layout starts. The first proof
was inconclusive, and a proof against the synthesized netlist, register by register, showed the
branch moves wrong for ``u_mbist.state[0]``, ``state[1]`` and ``clear_q``: the MBIST controller
leaves its drain state when every unit is idle, a state that random values almost never reach.
``flow/eco_copy.txt`` has those three copied whole, and the patched netlist is then equivalent.

=================================  ==================================================
changed endpoints                  537 (258 in the lanes' held set, 279 behind init_done)
loads moved onto the new init_done 32
endpoints whose logic is copied    262
cells added by the patch           577
cells added by repair              14 buffers
cells removed                      294, all named under sign-off's frozen.except
start cells moved                  0
start cells resized in place       104, each to a cell of the same footprint
nets rerouted                      1,349 by the stage, 2,592 by sign-off's count
new gates moved by the legalizer   8.9 um at most
=================================  ==================================================

``flow/eco.tcl`` takes the release 1.0 ``6_final.odb``, removes the fill, applies the patch,
places each new gate at the centre of the start cells on its nets and legalizes only the new
gates with every start cell locked. It marks every start cell and every untouched net
dont_touch, except the start cells that drive a touched net, and repairs design rules (10% of
each limit in hand), setup (20 ps past the placement estimate) and hold, keeping every resized
cell to its footprint. It routes the touched nets incrementally, repeats the repair once on
extracted wires, fills and ties the supplies. It stops if a start cell moved or a pin changed.
The whole stage takes about two minutes with four threads.

Three faults of the stage were found on the way, each by a run:

- With the repair on placement estimates alone, the encoder's full adders missed setup by
  20.6 ps once routed. The second round on extracted wires repairs that.
- global_connect leaves a cell off a supply net marked dont_touch, and sign-off's grid check
  found 161,222 fill supply pins on no net. The marks now come off before the fill.
- The first whole run (from commit bfc305a, stopped once it had failed) found 15 pins over the
  slew limit, 342 ps at worst against 320: a weak start inverter drove a new gate 34 um away, and
  repair could neither size nor buffer behind a marked start cell. Start drivers of touched nets
  may now take a cell of the same footprint (100 INVxp33 became INVx1), and both rounds repair
  design rules.

Sign-off's frozen check compares the final DEF with the release 1.0 ``6_final.def``. It passed
all six items: no change to the pins, their order, the outline or the clock tree, and no start
cell moved or removed beyond the 294 that ``frozen.except`` names, each of which matched a change.
Its figures are 591 cells added, 294 removed, 104 resized, 0 moved and 2,592 nets rerouted.
Sign-off counts more rerouted nets than the stage, since it compares wires and the router also
moves wires of neighbouring nets.

Figures
-------

=================================  ==================================================
setup, func, bist and capture      +21.0 ps SS, +176.8 ps TT, +258.1 ps FF, TNS 0
setup, shift                       +3,625.7 ps SS, +3,650.7 ps TT, +3,664.1 ps FF
hold, every mode                   +19.1 ps SS, +12.4 ps TT, +6.3 ps FF
placed cells                       51,497 and 12 macros (51,200 at release 1.0)
synthesized cells (1.1 RTL)        36,646 (36,519 for release 1.0)
SLVT share                         5.3% (2,741 cells)
peak workload                      stores with fills, 73.9 mW (BIST 71.7 mW)
static drop at peak                1.00% VDD, 1.03% VSS (74.4 mW in sign-off)
bumps shifted half a pitch         1.29% on each rail at peak
clk registers from the mean        26.4 ps at SS, 15.1 ps at FF (own bar 30 ps)
SRAM clock pins ahead of clk mean  up to 117.4 ps at SS, 79.9 ps at FF
scan                               16 chains of 575 and 576 flops, 2 lockups,
                                   shift simulation 1,216 cycles
coverage                           99.1% of lines, 98.6% of branches
views                              built and read back, 75 checks, largest gap 0.69 ps;
                                   2,026 abstract pins unchanged
=================================  ==================================================

Setup at SS is 0.2 ps below release 1.0's +21.2 ps and hold at FF 0.1 ps below its +6.4 ps.
The worst setup path is the same (``dsc_data[37]`` to ``u_descriptor.dsc_done_id[8]``).

What is not covered
-------------------

- Mutant ``wait_mask[3]`` of the maintenance walk survives, since the specification does not
  bound the lookups of a waiting walk, and ``claim_index == 2'(k)`` survives in sign-off though
  it cannot change an output.
- Review findings W-3 (``MAINT[0]`` drops before the last writeback's B response) and W-4
  (``MBIST_CTRL`` takes its value on the rising TCK edge) stay open, and no run covers W-3.
- The SRAM views are typical only, so every timing and power figure through a macro is an
  estimate. No capture patterns have been made.
- The patch step's own check is random simulation. Only the equivalence proofs decide, and they
  ran on the patched netlist before the layout and on the final netlist after it.
