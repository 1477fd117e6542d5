Power grid drop estimate
========================

Database: the global route of the first placement (RTL of commit faa52f0, netlist sha256
794f6a584b98...). ``flow/ir_estimate.tcl`` feeds each rail at its bumps, one point a bump as
sign-off does, from ``flow/power_sources.toml``, at the typical corner (0.7 V). Cells toggle at
a flat 15 % in place of the workload, and each SRAM carries its Liberty power plus the 3.0 mW
(bank) or 0.8 mW (tag macro) that sign-off adds, 87 mW in all. The shifted case moves every bump
by 25 um in x and y; bumps that then fall off the die are dropped (12 VDD and 9 VSS remain).

==========================================================  =====  =====  ===========  ===========
grid                                                        VDD %  VSS %  VDD shifted  VSS shifted
==========================================================  =====  =====  ===========  ===========
M8 2.0 um every 12.5 um, M9 3.2 um every 12.5 um            1.59   1.99   2.08         2.21
M8 2.0 um every 6.25 um, M9 4.0 um every 12.5 um            2.03   1.39   2.14         1.61
and no rows within 0.6 um of the keep-out                   1.26   1.39   1.49         1.60
==========================================================  =====  =====  ===========  ===========

The limit is 2.4 %. In the first grid the drop was worst under the tag macros, whose 5.5 mW
each pass through an 8.36 um wide footprint. The tag macros already had M5 straps every 1.08 um
and M7 straps every 2.7 um over them, added after a trial without them showed the drop gathered
there. Halving the M8 pitch took the tags down, and the worst VDD drop moved to the rows
right above the keep-out. The M5 straps stop 0.2 to 0.5 um short of the keep-out, so those rows'
rails were fed only from their far ends, 24 um apart. The floorplan now leaves no rows within
0.6 um of it.

This is an estimate: the sign-off figure comes from the workload of the testbench, which did
not exist yet, and the M8/M9 vias have not been through DRC.
