Release 1.0
===========

Release 1.0 of spm_cache is commit b760f28, with the RTL frozen at commit 53e4ce9. Two runs make
it:

1. ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone of commit b760f28, started with an
   empty build folder. It built the layout from synthesis to GDS, ran our own checks of the final
   layout and then the whole sign-off, which wrote ``runs/signoff.csv``. A stray stop of the first
   invocation ended it during the workload power check, after the layout and the equivalence,
   scan, reset, SLVT and clock checks had passed. ``make signoff`` was started again on the same
   build. It redid no layout stage, since no input had changed, and ran every own check and the
   sign-off from the start.
2. ``signoff run signoff/spm_cache.toml --release`` on that build, which holds the release bars
   and allows nothing open.

Results
-------

The first run gave SIGNOFF PASS, with every own check passing on the same build::

    SIGNOFF PASS spm_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       22 figures were written to runs/signoff.csv, not compared

Coverage was 98.9% of lines and 98.3% of branches, and mutants 90% (27 of 30) and 95% of the
control mutants (19 of 20). The port registers lie within 25.6 ps of the clk mean at SS (limit
58.8 ps). Sign-off's power on the peak workload is 74.4 mW at TT, and its drop 7.02 mV (1.00%)
on VDD and 7.22 mV (1.03%) on VSS.

Our own checks on that build: equivalence of the final netlist (552 gate copies merged first),
16 scan chains of 575 and 576 flops with 2 lockups, scan shift through 9,214 stages in 1,216
cycles, the four-state reset run, SLVT share 5.2%, every clk register within 26.9 ps of the mean
at SS and 14.9 ps at FF, the workload power comparison (stores with fills 73.9 mW, BIST 71.7 mW)
and the drop with the bumps shifted half a pitch (1.29% on each rail, limit 2.4% at peak).

The release run on this build started ten minutes before the first run ended. Its record check,
which comes last, compared against the renewed ``runs/signoff.csv``. It gave::

    SIGNOFF PASS spm_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier release run on the same layout, started before the record was renewed, was stopped
after the drop analysis, since its record check would have compared against the old record.
Every check it had reached passed under the release bars.

Timing
------

Setup and hold per mode and corner in ps, from sign-off's timing of the extracted layout. TNS is 0
in every mode and corner.

=========  ========  ========  ========  =======  =======  =======
mode       setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=========  ========  ========  ========  =======  =======  =======
func       +21.2     +176.9    +258.3    +19.1    +12.4    +6.4
bist       +21.2     +176.9    +258.3    +19.1    +12.4    +6.4
shift      +3625.7   +3650.7   +3664.1   +19.1    +12.4    +6.4
capture    +21.2     +176.9    +258.3    +19.1    +12.4    +6.4
=========  ========  ========  ========  =======  =======  =======

Figures
-------

=================================  ==================================================
placed cells                       51,200 and 12 macros (575 clock gates, 9,230 flops)
starting utilization               52.0% (52.01%), as sign-off counts it
die                                216.702 x 173.340 um, 37,563 um2
SLVT share                         5.2%
peak workload                      stores with fills, 73.9 mW (BIST 71.7 mW)
static drop at peak                1.00% VDD, 1.03% VSS
static drop at 1.25 x peak         1.25% VDD, 1.29% VSS (limit 3%)
bumps shifted half a pitch         1.29% on each rail at peak, 1.61% at 1.25 x peak
clk registers from the mean        26.9 ps at SS, 14.9 ps at FF (own bar 30 ps)
scan                               16 chains of 575 and 576 flops, 2 lockups,
                                   shift simulation 1,216 cycles
BIST                               6,412 core cycles, stuck bank and tag runs pass
views                              built and read back, 75 checks, largest gap 0.68 ps
=================================  ==================================================

DRC coverage
------------

Sign-off's DRC draws a sample of 80 of the die's 396 windows. Besides the default draw of these
two runs, four more seeds ran with ``--only drc --seed N``. Seeds 2 and 3 ran on the layout of
the third whole run, whose DEF and netlist are identical to this one and whose GDS differs only
in its dates, and seeds 4 and 5 on this build. ``scripts/drc_windows.py`` counts the windows
that the runs drew together.

========  =======  =============  ================  =====================
seed      windows  new windows    markers judged    stock-block markers
========  =======  =============  ================  =====================
default   80       80             0                 93,610
2         80       45             0                 93,654
3         80       40             0                 94,117
4         80       24             0                 91,948
5         80       18             0                 95,495
========  =======  =============  ================  =====================

The five runs drew 207 of the 396 windows (52.3%) and judged no marker in any of them. The SRAM macros are black boxes with no layout in the kit, so the deck
saw only their LEF pins, and the markers of the rules that stock blocks break too are not judged.
Windows never drawn were not checked by the deck.

Views
-----

``make views`` and ``make views-check`` ran on this build. The read-back passed 75 checks, with
the largest gap between the models and the block 0.68 ps against the tolerance of 2 ps. The
read-back was seen to fail on a copy of an earlier slow model with the setup arc of
``axi_arready`` removed::

    FAIL  arcs/slow: 3891 port checks of the block, 1 without an arc in the model: axi_arready setup
    FAIL  timing/slow/axi_arready: setup/hold block 58.1/189.9, west untimed, east untimed
    views-check: 73 passed, 2 failed

The window count of the DRC runs stops on a folder without windows
(``drc_windows: no windows in ...``), and counts a run given twice only once.

What is not covered
-------------------

- The SRAM views are typical only, so every timing and power figure through a macro is an
  estimate.
- The stuck tag bit run (R2-2) counts two corrections on the first load and stays out of the
  sign-off list (finding W-2). The ports take a request in the one cycle between the end of a
  march and the tag sweep (finding W-1).
- No capture patterns have been made.
