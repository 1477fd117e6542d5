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
starting utilization        50.8% (the two bank rows set the core height)
keep-out                    24 x 24 um, centred at 40% of the die width and half its height
==========================  ==========================================================

At 52% the content would give a core 167.0 um tall, under the 168 um that the two bank rows
and their spacing need, so the rows set the height and the width follows from the 1.25:1 ratio
(first_placement.rst, and DR-12 in the design review). The starting utilization therefore stays
a listed miss, and the outline above is the one to fix in the limits.
