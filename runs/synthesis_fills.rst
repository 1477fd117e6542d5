Cell count and the choice of FILLS
==================================

The number of line fills that can be outstanding (FILLS, one MSHR with its 512-bit fill buffer
each) was left at 1 to 3 until the first synthesis gave the area. We synthesized the full RTL
at the slow corner (LVT only, 1.176 ns, 12 macros as black boxes) with each
legal value. FILLS = 1 and 3 were trial runs of the same RTL with the parameter changed. After the
changes up to commit d89729b (uncached data through the channels, every input bit read) the same
synthesis gives 36,002 cells, 9,230 flops and 23 clock gates at FILLS = 2.

=====  =================  ======  =========================
FILLS  synthesized cells  flops   per MSHR
=====  =================  ======  =========================
1      34,025             8,595
2      35,810             9,210   about 1,750 cells, 615 flops
3      37,516             9,825
=====  =================  ======  =========================

The plan's budget is about 35,400 cells and 9,500 flops at synthesis, and about 47,000 placed
cells once hold buffers, the clock tree and repair are added. The first routed layout of the
FILLS = 2 netlist (first_route.rst) has 47,647 cells, of which 4,921 are hold buffers, so
FILLS = 2 comes nearest the planned size, and we keep it. Before the SRAM clock pins were moved
onto the register tree the same netlist needed 14,955 hold buffers (hold_repair.rst), and at that
count FILLS = 1 would have been nearer. That is why the choice was made only after the hold fix.

Not checked: the FILLS = 1 and 3 netlists were not placed, so their placed counts are estimates
from the FILLS = 2 ratio.
