Metal-only ECO trial
====================

Release 2.0 carries 65 groups of spare cells (specification, section ECO readiness). To see that
a logic fix can be made from them in the metal and via layers alone, we made a small real change
to a copy of the RTL and patched it onto the routed release 2.0 layout. The copy of
``spm_regs.sv`` under ``eco_trial/`` makes ``STATUS[3]`` read ``maint_busy``, which the release
reports only in ``MAINT[0]``. The release RTL is unchanged.

The trial ran on the record build of release 2.0 (run ``release_2_0``, the layout of commit
6c6d419), after its two sign-off runs, with the Makefile and scripts of commit 07846b9 and
eight threads:

1. ``make metal-trial``: synthesis of the trial RTL, the metal-only patch, the proof of the
   patched netlist, the ECO layout step as the flow variant ``metal_trial`` with its finish and
   GDS steps, the spare check and the proof of the trial's final netlist.
2. ``make metal-trial-frozen``, which runs
   ``signoff run signoff/metal_trial.toml --only frozen --out build/signoff_metal_trial``.

Results
-------

The patch has one changed endpoint, ``u_regs.rdata_q[3]``. Synthesis of the trial RTL builds
bit 3 of the read mux from gates that the routed netlist lacks, among them an OA332, an AND3, an
OA22 and an AO32. The patch builder split them into 16 gates on spares, with spare inverters
behind some of them and the tie-high cells of their groups for constant inputs, 23 spare cells
in all from groups 42, 49, 50 and 58, each at most 11.1 um from the cells on its nets. The five
start cells of the old bit 3 logic lost their loads and stay where they are. Both proofs
passed::

    changed endpoints 1, cells added 0, cells removed 0, pins reconnected 68, nets reused 16, 53.3 s
    proof of the patched netlist against the trial RTL: equivalent (exit 0)
    proof of the trial's final netlist against the trial RTL: equivalent (exit 0)

The ECO layout step counted no cell added, removed, moved or resized, fill included, no pin
changed and no clock net touched::

    cells added 0
    cells removed 0
    cells moved or resized 0 of 140243, fill included
    spare cells wired in 23
    pins reconnected 68
    nets added 23
    nets rerouted 44
    spare flops joining a clock net 0
    pins changed 0

The spare check on the trial's final DEF passed with 21 spares in use (ties not counted), and
the flow's final report gives a worst setup slack of 21.66 ps and no violation (release layout:
21.53 ps). Sign-off's frozen check of the trial against the release layout, with the base layers
kept:

    PASS  frozen       1 of 1 items passed, 218 s
    SIGNOFF PARTIAL metal_trial (not signed off): 1 passed; not run: ...

Its report gives base_layers "0 changes", cells added 2, removed 0, resized 0, moved 0 and 45
nets rerouted. The two cells that it counts as added are tie cells of the spare groups that got
their first connection in the trial. They were in the layout before, in the same place.

Patch by values
---------------

The first trial, on a development build, used the builder's default, which
counts an endpoint as changed when its resynthesized logic reads other inputs, even where the
values agree on every pattern. Synthesis of the trial RTL had reshaped three ``s2`` bits of
lookup lane 1 and one tail bit of port queue 1, so those were patched too. The lane bits sit on
the 850 MHz lookup pipeline, and rewiring them through spares 10 to 25 um away would cost timing
for no change of function. The trial now goes by values alone (``--values-only``), and the proof
of the patched netlist decides.

=============================  ===================  ==================
development build              by inputs (first)    by values
=============================  ===================  ==================
changed endpoints              5                    1
gates built from spares        27                   19
spare cells wired in           38                   29
pins reconnected               119                  88
nets added                     38                   29
nets rerouted (ECO step)       79                   55
=============================  ===================  ==================

Development builds
------------------

Before the release, the spares were developed on three builds of the release 1.2 RTL, on which
the trial was also run (29 spare cells, 88 pins reconnected, 55 nets rerouted, frozen passed with
the base layers kept). Three builds were needed. The first failed sign-off's frozen check on
pins (1,965 changed shapes) and pin order (1,734 changes). The floorplan script spreads the pins
within their regions by the netlist, and the 2.0 netlist differs from the one that release 1.2
was laid out from. The spares come after global placement and play no part in that. The
floorplan is now followed by a step that puts every signal pin back on the layer, place and size
that the release 1.2 layout gives it.

The second build passed frozen but failed electrical on one net, ``_27237_`` from an AO221x1 at
(125.6, 101.5) to four loads 35 to 48 um west, all ordinary logic::

    fail slew/func/SS: 5 pins over; worst _54700_/C1 0.3507 ns (at most 0.32), _54699_/B2 0.3507 ns (at most 0.32)

Design repair now aims 10% under the slew limit (``SLEW_MARGIN``), and the third build passes
electrical. Its clock tree came out with less margin, though. Our clock report puts the latest
clk registers, response data of port 1 and merge data of channel 0, 36.7 ps after the mean at SS,
against a window of 30 ps::

    FAIL slow clk: a register lies 36.7 ps from the mean, over 30 ps

=================================  ==========  ==========  ==========
release layout                     first       second      third
=================================  ==========  ==========  ==========
pins from release 1.2              no          yes         yes
slew margin of repair              none        none        10%
sign-off frozen                    fail        pass        pass
sign-off electrical                pass        fail        pass
slew violations, flow report       3           11          0
worst setup slack, flow report     11.83 ps    21.43 ps    13.22 ps
clk register offset at SS          23.7 ps     28.6 ps     36.7 ps
=================================  ==========  ==========  ==========

Both misses come from thin margins of the new layout in its longest nets and its gated clock
branches, and move from build to build. Neither lies on a spare net or a spare flop. The release
flow speeds up the late gated branches after the tree (record Release 2.0), and its layout
passed our clock report with 26.6 ps at SS.

Not checked
-----------

- Timing of the trial in sign-off. The ECO step runs no repair, and only the flow's final report
  covers the paths through the spares (21.66 ps of setup slack, no hold violation).
- DRC and LVS of the trial, and the testbench on its netlist (the proofs stand in for it).
- A spare flop in an ECO. The patch builder adds no registers, and the trial needs none.
