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
