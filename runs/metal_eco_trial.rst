Metal-only ECO trial
====================

Release 2.0 carries 65 groups of spare cells (specification, section ECO readiness). To see that
a logic fix can be made from them in the metal and via layers alone, we made a small real change
to a copy of the RTL and patched it onto the routed release 2.0 layout. The copy of
``spm_regs.sv`` under ``eco_trial/`` makes ``STATUS[3]`` read ``maint_busy``, which the release
reports only in ``MAINT[0]``. The release RTL is unchanged.

The runs were made on commit 7e1b04d with the spare, pin and trial changes in the working tree,
each at 4 threads:

1. ``make route``, the release 2.0 layout with its spares (the third build, see Release
   layout below).
2. ``make spare-check`` on its final DEF.
3. ``make metal-trial``: synthesis of the trial RTL, the metal-only patch, the proof of the
   patched netlist, the ECO layout step as the flow variant ``metal_trial`` with its finish and
   GDS steps, the spare check and the proof of the trial's final netlist.
4. ``make metal-trial-frozen``, which runs
   ``signoff run signoff/metal_trial.toml --only frozen --out build/signoff_metal_trial``.
5. ``signoff run signoff/spm_cache.toml --only structure,equiv,rtl,frozen --out build/so_check``
   on the release layout, and ``--only electrical`` in a folder of its own.

Results
-------

The release layout has every row point within 18.83 um of a whole group::

    spare groups 65, whole 65, spare cells 1300, in use 0
    row points 83281, largest distance 18.83 um at (214.54, 2.29), limit 20.00 um
    spare area 139.3 um2 of 7781.0 um2 of cells, share 1.79%
    SPARES PASS

The patch has one changed endpoint, ``u_regs.rdata_q[3]``. Synthesis of the trial RTL builds
bit 3 of the read mux from six gates that the routed netlist lacks (an OA22, an OA211, an OA332,
an OA331, an AO32 and an inverter). The patch builder split them into 19 spare gates, 9 of them
with a spare inverter behind, and took one tie-high cell for the constant inputs. All come from
groups 50, 51, 57, 58 and 59, at most 22.1 um from the cells on their nets. The six start cells
of the old bit 3 logic lost their loads and stay where they are. Both proofs passed::

    changed endpoints 1, cells added 0, cells removed 0, pins reconnected 88, nets reused 20, 53.6 s
    Verdict: EQUIVALENT (exit 0)    (patched netlist against the trial RTL)
    Verdict: EQUIVALENT (exit 0)    (final netlist of the trial against the trial RTL)

The ECO layout step counted no cell added, removed, moved or resized, fill included, and no
antenna violation::

    cells moved or resized 0 of 140064, fill included
    spare cells wired in 29
    pins reconnected 88
    nets added 29
    nets rerouted 55

Sign-off's frozen check of the trial against the release layout, with the base layers kept::

    PASS  frozen       1 of 1 items passed, 207 s
    SIGNOFF PARTIAL metal_trial (not signed off): 1 passed; not run: ...

Its report gives base_layers "0 changes", cells added 1, removed 0, resized 0, moved 0 and 56
nets rerouted. The one added cell is the tie-high spare of group 58, the only cell that got its
first connection in the trial. It was in the layout before, in the same place.

On the release layout, sign-off passed structure (7 of 7, with no entry for the spares), equiv
(6 of 6), rtl (6 of 6), frozen (3 of 3) and electrical (37 of 37). Our own checks passed
equivalence with all 1,300 spares in the netlist, 16 scan chains with 9,214 flops and shift
through them in 1,216 cycles, and the flow log. Our clock report failed, as the next section
shows, on registers that are not spares. The 130 spare flops arrive between 266.1 and 302.8 ps at
SS, within 22.8 ps of the clk mean of 280.0 ps.

Patch by values
---------------

The first trial, on an earlier build of the same netlist, used the builder's default, which
counts an endpoint as changed when its resynthesized logic reads other inputs, even where the
values agree on every pattern. Synthesis of the trial RTL had reshaped three ``s2`` bits of
lookup lane 1 and one tail bit of port queue 1, so those were patched too. The lane bits sit on
the 850 MHz lookup pipeline, and rewiring them through spares 10 to 25 um away would cost timing
for no change of function. The trial now goes by values alone (``--values-only``), and the proof
of the patched netlist decides.

=============================  ===================  ==================
patch                          by inputs (first)    by values (now)
=============================  ===================  ==================
changed endpoints              5                    1
gates built from spares        27                   19
spare cells wired in           38                   29
pins reconnected               119                  88
nets added                     38                   29
nets rerouted (ECO step)       79                   55
=============================  ===================  ==================

The flow's own final report on the release layout and on the trial:

=============================  ===================  ==================
figure                         release              trial
=============================  ===================  ==================
worst setup slack              13.22 ps             13.39 ps
setup and hold violations      0                    0
slew violations                0                    0
=============================  ===================  ==================

Release layout
--------------

Three builds of the release layout were needed. The first failed sign-off's frozen check on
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
branches, and move from build to build. Neither lies on a spare net or a spare flop.

Not checked
-----------

- Sign-off's clocks and slack checks, on the release layout and on the trial. A clocks run on the
  first build was stopped after 50 minutes. Only the flow's report covers the paths through the
  spares.
- DRC and LVS of the trial, and the testbench on its netlist (the proof stands in for it).
- A spare flop in an ECO. The patch builder adds no registers, and the trial needs none.
