RTL freeze
==========

The RTL is frozen at commit 53e4ce9. The whole sign-off run on the layout built from it
(first_signoff.rst) met setup and hold in every mode and corner, the bench and its mutants,
coverage, equivalence, the RTL comparison, crossings and structure, and none of its misses
asks for an RTL change. From here on an RTL change needs a reason from a report, a review
finding or a failing test, and its run record names it.

==========================  ==========================================================
synthesized cells           36,038 (35,971 logic cells, 9,230 flops, 23 clock gates)
FILLS                       2 (synthesis_fills.rst)
placed cells                47,914 and 12 macros
die                         216.702 x 173.340 um, 37,563 um2, ratio 1.2502:1
core                        212.382 x 169.020 um, 35,897 um2
starting utilization        52.0% (52.01%), measured as sign-off counts it
keep-out                    24 x 24 um, centred at 40% of the die width and half its height
==========================  ==========================================================

The figure of 50.8% first given here was an estimate from the netlist of the first placement.
Measured on the floorplan database with sign-off's definition (cells with the scan flops, taps
and macros over the core), the frozen netlist fills 51.86% of this outline, and 52.01% once the
fanout limit of 64 is in the constraints (record Starting utilization and abutted bank rows). The
outline above is the one fixed in the limits.

Changes after freeze
--------------------

Release 1.0 was signed off on the frozen RTL. Two review findings then changed it, each by the
smallest change at its cause, and release 1.1 carries them into the routed 1.0 layout as an ECO
(record Release 1.1). The 1.0 versions of the two files stay in ``release/1.0/rtl``, so the 1.0
layout still builds from this tree as the start of the ECO.

========  =======================  ==============================================================
finding   file                     change
========  =======================  ==============================================================
W-1       ``spm_tag_write.sv``     ``init_done`` is also low in the cycle after BIST stops
                                   running (``running_q`` set, ``bist_running`` low), the one
                                   cycle before the sweep starts, so ``accept_enable`` and
                                   ``lookup_enable`` hold the ports and the arbiter through it.
W-2       ``spm_lookup_lane.sv``   An install into the held set writes its encoded entry into
                                   that way of ``held_data`` and no longer clears
                                   ``held_valid``. Any other tag write to the set still clears it.
========  =======================  ==============================================================

W-1 touches no register. The new gate combines ``u_tag_write.running_q`` and
``u_mbist.running_q`` (``bist_running``) with ``u_tag_write.sweep`` where ``init_done`` is used: the
ready outputs of both load/store ports and the descriptor port, the accept logic of the port
queues and the descriptor engine, the arbiter's grant, and ``STATUS[0]``.

W-2 adds no register either. The next-state logic of ``held_data`` (128 flops in each lane) gains
a select per way and the encoded install entry (a Hsiao encoder on ``s3.entry``), and that of
``held_valid`` (one flop in each lane) loses its clear on installs. ``held_index`` is unchanged.

Release 1.2 carries two more findings into the routed release 1.1 layout, again as an ECO. The
1.1 versions of the changed files stay in ``release/1.1/rtl`` (and the 1.0 versions in
``release/1.0/rtl``), so both earlier layouts still build from this tree.

========  =======================  ==============================================================
finding   file                     change
========  =======================  ==============================================================
W-3       ``spm_maintenance.sv``,  After the walk's last set, ``busy`` stays high while the
          ``spm_cache.sv``         writeback buffer waits for a B response, and a start is
                                   ignored until then. The buffer's ``valid`` is a new input of
                                   the walker.
W-4       ``spm_tap.sv``           ``start`` (``MBIST_CTRL``) takes its value on the falling
                                   edge of TCK. W-5 in the same file: the IR does the same.
========  =======================  ==============================================================

W-3 adds no register. In the idle state the walker's ``wait_mask`` is unused, so the walk's end
loads it with the writeback bit when the buffer is still busy, and it clears once the buffer is
free. ``busy`` is then high in the idle state while that bit and the buffer's ``valid`` are both
set. The next-state logic of ``wait_mask`` (six flops) and of ``state`` (a start is gated) and the
``busy`` output change.

W-4 and W-5 add no register but change the clock edge of five existing flops,
``u_tap.instruction[3:0]`` and ``u_tap.start``. They keep their asynchronous reset from
``trst_n`` and their D logic, and their clock pin moves onto an inverted TCK. They are in no scan
chain before or after (specification, section Test).

Release 2.0 fixes W-6, a forward-progress fault. With one MSHR free, a lookup in half 1 that
needed it replayed for as long as lane 0 held any lookup at compare, so a steady stream of hits
in half 0 could hold off a fetch in half 1 without bound, against the rule that no background
work is starved (specification, sections Lookup arbiter and Waiting for the last MSHR). The
``progress`` and ``progress_both`` tests fail on the release 1.2 RTL and pass on this one.

========  =======================  ==============================================================
finding   file                     change
========  =======================  ==============================================================
W-6       ``spm_cache.sv``,        The last free MSHR is offered first to the lane named by a
          ``spm_lookup_lane.sv``   new register, ``mshr_turn``, in place of lane 0 always. A lane
                                   reports a lookup that its compare stage replays for want of
                                   that MSHR (``mshr_refused``), and the turn moves to that lane.
========  =======================  ==============================================================

W-6 adds one flop, ``mshr_turn``, reset to 0 (lane 0 first, as before). The late outcome of the
compare stage reaches only its D input, through the two new ``mshr_refused`` outputs. Its output
selects between the two MSHR offers of each lane (``mshr_available``, ``mshr_pick``,
``mshr_contended``), which like ``allocating`` come from registers, so the compare stage gains
no late input. ``allocating`` stays as conservative as before. The MSHR input mux (``chosen``) is
unchanged, since the two lanes are still never offered the same MSHR.

Release 2.1 is a metal-only ECO on the routed release 2.0 layout. Its RTL changes the version
field of the IDCODE, so that a tester can tell the releases apart (interface specification,
section IDCODE by release), and fixes W-7, which the per-request bound of the ``victims`` test
found on the 2.0 RTL. The 2.0 versions of the changed files stay in ``release/2.0/rtl``, so the
2.0 layout still builds from this tree as the start of the ECO.

========  =======================  ==============================================================
reason    file                     change
========  =======================  ==============================================================
IDCODE    ``spm_tap.sv``           The version field, bits 31 to 28 of the IDCODE, reads 4'h2 in
                                   place of 4'h1 (32'h2535_0001 in place of 32'h1535_0001).
W-7       ``spm_writeback.sv``     When both MSHRs claim the free writeback buffer, it goes to the
                                   one after its last owner, in place of the lower index always.
                                   ``owner`` now resets to 0.
========  =======================  ==============================================================

Neither change adds a register. The IDCODE change alters only the capture value of the shared
data register under IDCODE, in the bits that the version flips. W-7 changes the claim logic
(``claim_index``, which feeds ``ack``, ``line`` and ``owner``) and gives the two ``owner``
flops a synchronous reset, which is logic in front of their D pins. Both are made from spare
cells.
