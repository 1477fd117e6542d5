Scan chains
===========

The 9,194 mux-scan flops of the netlist c30cebfa (the working tree after faa52f0, with the
uncached data in the bank channels) form sixteen chains of 574 and 575 flops. Run: the last layout
of the first routing record.

Stitching
---------

``flow/scan_stitch.tcl`` runs after global placement. It takes each clock's flops in vertical
strips of equal count, walks them up and down in turn from west to east, puts the clocks one
after another (tck, then cfg_clk, then clk) and cuts the result into sixteen equal chains. A
chain crosses a clock only where one clock's flops end, so the whole design has two lockup
latches (DLLx1, clocked by the launching flop's clock, transparent while it is low), both in
chain 0. The small clocks go first so that every chain ends on a clk flop, which is what the
scan_out budgets count from. A synchronizer's first stage is followed by its own second stage,
so that in shift too its output feeds that one flop, and no cut falls between them.

The reset synchronizers and the TAP flops with an asynchronous reset have no scan twin and are
in no chain. Neither is the falling-edge TDO flop: its SE pin would have half a shift cycle
against scan_en's 5 ns budget, which sign-off's shift setup check showed on the previous layout
(-705 ps at SS). Each scan port has a BUFx2, and the tie cells that held scan_out low are removed.
After the clock tree, ``flow/scan_reorder.tcl`` reorders each chain between its ends and
lockups so that flops on one leaf of the tree follow each other (see the hold record for why).

Chain map and checks
--------------------

``scripts/scan_chains.py`` traces the chains in a layout netlist from scan_in to scan_out
through buffers, inverters and lockups, writes the map (chain, order, flop, cell, clock, edge,
lockup, polarity of the scan_in bit the flop holds) and checks count, balance (at most 8 flops
apart), a lockup on every clock change clocked by the launching clock, no chain ending on a
synchronizer's first stage, and no scan flop on the falling edge. On the routed netlist::

    chains 16, flops 9194 of 9194, lengths 574 to 575, lockup latches 2
    chain  0: 575 flops, clocks tck > cfg_clk > clk, scan_out inverted
    SCAN CHAINS PASS

On the previous layout the same check failed on the TDO flop, as it should::

    MISS  falling-edge flop u_tap.tdo_q$_DFF_N_ in chain 15, whose SE has half a shift cycle

``scan_en`` reaches its SE pins (flops and clock gates) through a tree of about 430 buffers and
inverters with at most 64 loads a net, which placement repair builds because the layout
constraints give scan_en a clk budget.

Shift simulation
----------------

``scripts/scan_shift.py`` builds cell models from the kit's Liberty files, read in place, and
a testbench from the chain map. All three clocks run at 10 ns with test_mode and scan_en high.
Each chain is flushed with 0011... and then shifts a random pattern. From the cycle a chain is
full, scan_out must equal scan_in delayed by the chain's length and inverted as the map says.
On the routed netlist, in the simulator, in 9 s::

    SCAN SHIFT PASS: 16 chains, 9194 shift stages, 1214 cycles

With one flop's SI tied low in a copy of the
placed netlist, the simulation failed at chain 3 (316 mismatches) and the chain check stopped at
the same flop, as they should.

Not checked
-----------

The crossings check of sign-off has not run on the stitched layout, so the synchronizer rule is
held by construction and by the chain check only. Sign-off's shift timing found no miss on a
shift path, only on crossing D paths that the shift constraints still time (first routing
record). Capture and ATPG are not covered.
