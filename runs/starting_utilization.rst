Starting utilization and abutted bank rows
==========================================

The freeze record gave a starting utilization of 50.8% and the floorplan generator 51.7%, both
estimates from a netlist. We measured it once with sign-off's definition: standard cells with
the scan flops in, taps and macros, over the core area, read from the floorplan database after
the scan swap and the taps.

============================================  ========  =========  =======  ========  ===========
netlist                                       cells     std (um2)  taps     macros    utilization
============================================  ========  =========  =======  ========  ===========
frozen RTL, no fanout limit                   36,038    6,238.7    205.6    12,172.2  51.86%
frozen RTL, fanout limited to 64              36,519    6,292.4    205.6    12,172.2  52.01%
============================================  ========  =========  =======  ========  ===========

Both are on the frozen outline, a core of 212.382 x 169.020 um (35,896.8 um2). The first figure
is under 52.0% to one decimal, so we tried abutting the two bank rows. The 1 um between them
holds no cell rows, and without it the core can be sized for 52% at 1.25:1. The generator then
gave a die of 216.378 x 173.070 um, with the north bank row 0.192 um above the south one, and a
measured 52.02%.

Attempts with abutted rows
--------------------------

Each attempt was judged at global route and carried to a routed layout where it got there. The
frozen outline with the same settings is the last line.

========  ==============================================  =========  ============  =========  ============
run       settings beside the abutted rows                overflow   setup (flow)  clk skew   result
========  ==============================================  =========  ============  =========  ============
run1      max transition 240 ps, fanout 32                11,491     none          none       global route stopped (GRT-0232)
run2      fanout 32                                       1,316      -16.5 ps      58.6 ps    routed, setup missed
run4      fanout 64, clock gates split                    266        -13.9 ps      70.7 ps    routed, setup missed
e4        the same as run4 on the frozen outline          34         +14.6 ps      52.4 ps    routed, met
========  ==============================================  =========  ============  =========  ============

Overflow is the global router's count of gcell edges over capacity after its last iteration.
Setup is the flow's own slow-corner figure after routing, and skew is the clk registers' spread
at SS from our clock report on extracted wires.

In run1 the tighter transition limit put repeaters on the long nets that cross the bank rows,
and the only free rows for them are the 12 um channels. The lo channel's buffers doubled (280 to
592) and vertical overflow filled it from y = 40 to 120 um, with horizontal overflow over the
westmost bank. The same limit with fanout 32 on the frozen outline also stopped global route (overflow 3,273),
so the 240 ps limit was dropped (see the spm_cache specification, section Design rules). Without
the 1 um gap, run2 and run4 still showed horizontal overflow over and below the westmost bank
column, where the gap had given east-west wires a way between the rows on M2 and M4. Both
routed without violations but missed setup, and in run4 the latest clk registers sat in the
4.6 um strip between the keep-out and the banks, 45 ps after the mean.

Decision
--------

The fanout limit of 64, which every mode now carries, makes synthesis buffer 481 more nets, and
the frozen outline then measures 52.01%, which is 52.0% to one decimal. We keep the frozen
outline (die 216.702 x 173.340 um, 37,563 um2, within the goal of 37,564 um2), whose layout meets
timing, and no utilization row is left in ``signoff/pending``. The closing run measures the
figure again on its own floorplan.
