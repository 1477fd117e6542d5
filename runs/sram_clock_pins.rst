SRAM clock pins
===============

The SRAM clock pins of release 1.0 arrive between 118.6 ps ahead of the clk mean and 2.1 ps
after it at SS, and between 5.5 and 81.7 ps ahead at FF. The spm_cache specification (section
Clocking and timing budgets) plans a pull of about 31 ps at FF against the registers near each
macro. Nothing fails because of it. The early macros lose setup margin on the paths into them,
and the four macros that came out late have the least hold margin at their inputs. We measured
this on the release database and made no change to the layout.

Figures come from ``scripts/sram_clock_timing.tcl``, run by the layout tool on the release
``6_final.odb`` (build of the run ``release_1_0``) with the sign-off run's extracted parasitics (``parasitics/SS.spef`` and
``FF.spef`` of its folder), the liberty list of its func timing step at that corner and
``constraints/func.sdc``. Only one corner is loaded in each session. The same script on
``4_cts.odb`` with placement estimates and M5 clock wires (corner ``FF_cts``) shows what the
tree step saw, and reproduces the arrivals that its log gives for the macros to within 2.5 ps.
Block totals agree with sign-off to within 0.3 ps (setup 20.97 ps at SS against 21.23, hold
18.99 and 6.44 ps at SS and FF against 19.13 and 6.42).

::

    S=build/signoff/spm_cache
    R=build/pnr/results/asap7/spm_cache/base
    mkdir -p build/sram_clock
    for corner in SS FF; do
      LIB_FILES="$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' $S/timing/func/$corner/sta.tcl | tr -d '"')" \
        LAYOUT_DB=$R/6_final.odb SPEF_FILE=$S/parasitics/$corner.spef CORNER_NAME=$corner \
        REPORT_DIR=build/sram_clock $OPENROAD_EXE -no_splash -exit scripts/sram_clock_timing.tcl
    done

For ``FF_cts``, ``LAYOUT_DB`` is ``4_cts.odb``, ``SPEF_FILE`` is left unset and ``PLATFORM_DIR``
names the platform. ``OPENROAD_EXE`` is the layout tool that ``tools/tools.mk`` names. Each run
writes ``sram_clock.CORNER.tsv`` and the worst whole paths into, and out of, the macros.

Cause
-----

The tree builder never sees the macros. ``flow/pre_cts.tcl`` takes the 16 clock pins (``clk``
on the banks, ``rclk`` and ``wclk`` on the tags) off the net, and the tree is built for the 9,103
register sinks alone, 7 to 10 cells deep. ``flow/post_cts.tcl`` then gives each macro a
``clkbuf_sram_*`` buffer. It walks up the tree from the leaf nearest the macro, places the buffer
beside the driver of each level in turn and keeps the level whose estimated FF arrival at the
pin comes nearest to the leaf's registers less 31 ps. Three things moved the result away from
that target.

- The levels are coarse. One level up moves the arrival by 25 to 37 ps at FF, and a level
  higher up also has its driver further away, so the wire to the macro grows. At the tree step 8
  of the 12 macros were already 15 to 40 ps short of the pull by the flow's own estimate (for
  example ``u_bank_h1_p1_w0``, 172.5 ps against a target of 132.1).
- The estimate was far too slow for long wires. The tree step prices clock wires as M5
  (19.3 ohm/um), but the router put the long SRAM clock nets on M6 and M7 (11.9 and 12.5 ohm/um).
  With the 25 fF clock pin at the end (50 fF on a tag), the buffer to pin delay came out about
  half of what was estimated. For ``u_bank_h1_p0_w0`` (99 um, 79 um of it on M7) it was 86.4 ps
  in the estimate and 42.2 ps extracted at FF. For ``u_tag_h0_m1``, hung on the root net
  ``clknet_0_clk`` whose buffer stands at the west edge, 95.7 ps became 47.5 ps.
- The pull is aimed at FF only. A macro branch has 2 to 5 cells against 7 to 10 for a register,
  so every offset grows by about half at SS. ``u_tag_h0_m1`` is 80.1 ps ahead of its nearby
  registers at FF and 118.3 ps at SS.

The worst macro shows the last two. Its level was on target in the estimate, routing took 42 ps
off its arrival and SS added half again::

    post_cts: u_tag_h0_m1.u_ram clocked from clknet_0_clk, fast early arrival 129.1 ps, target 132.2 ps

    SS, hold out of u_tag_h0_m1
         2   15.0   27.3   26.4   31.5 ^ clkbuf_0_clk/Y (BUFx10_ASAP7_75t_L)
         2   59.1  265.1   86.9  118.4 ^ clkbuf_sram_u_tag_h0_m1.u_ram/Y (BUFx3_ASAP7_75t_L)
                   221.6   44.5  162.8 ^ u_tag_h0_m1.u_ram/rclk (fakeregfile_64x64)
    ...
                                  53.6   slack (MET)

Cost
----

Every picosecond of early clock is taken from setup into the macro and from hold out of it. In
the table, "ahead" is the mean arrival of the registers within 20 um of the clock pin less the
pin's arrival, and the slacks are the worst of each macro in func mode.

=============  ==================  ====  =========  =========  =========  ========  =======  ========
macro          tree net tapped     wire  ahead FF,  ahead FF,  ahead SS,  setup in  hold in  hold out
               (cells to pin)      (um)  tree step  final      final      SS        FF       SS
=============  ==================  ====  =========  =========  =========  ========  =======  ========
bank_h0_p0_w0  clknet_4_9__f (5)   16    11.7       16.2       18.5       198.3     18.0     196.5
bank_h0_p0_w1  clknet_2_2_0 (4)    15    33.7       47.8       62.9       148.2     43.3     153.8
bank_h0_p1_w0  clknet_1_0_0 (3)    38    50.8       63.0       90.0       117.1     60.8     111.7
bank_h0_p1_w1  clknet_2_2_0 (4)    21    30.8       48.3       62.8       146.8     43.9     144.2
bank_h1_p0_w0  clknet_1_0_0 (3)    99    3.1        50.4       87.5       98.5      53.6     111.7
bank_h1_p0_w1  clknet_4_10__f (5)  29    3.5        8.9        2.7        108.2     22.0     193.4
bank_h1_p1_w0  clknet_1_0_0 (3)    112   -9.8       45.6       82.7       91.3      45.5     107.3
bank_h1_p1_w1  clknet_4_10__f (5)  26    5.4        11.0       6.0        98.6      22.3     184.8
tag_h0_m0      clknet_2_1_0 (4)    27    19.2       24.2       21.5       214.2     29.7     155.3
tag_h0_m1      clknet_0 (2)        62    39.2       80.1       118.3      126.0     75.2     53.6
tag_h1_m0      clknet_2_0__f (4)   38    6.4        30.0       27.0       203.5     38.3     148.1
tag_h1_m1      clknet_2_0__f (4)   46    -4.5       26.3       20.2       210.9     43.5     146.5
=============  ==================  ====  =========  =========  =========  ========  =======  ========

All figures are in ps except the wire. Net names lose their ``_clk`` ending and the macros their
``u_`` prefix and ``.u_ram`` suffix.

Setup into the macros is worst on the north bank row, at 91.3 ps on ``u_bank_h1_p1_w0`` (write
data from ``u_uncached.pass_is_load_q``, about 890 ps of logic and wire). That is 70 ps above the
block's worst path, but its clock is 83 ps ahead of the registers nearby at SS where the plan
asks for about 31 ps at FF. The late macros of that row reach only 108.2 and 98.6 ps, so there
the data paths set the margin more than the clock does. Hold out of the macros is at least
53.6 ps at SS and 97.8 ps at FF, since the macro's clock-to-output covers the early launch, and no
hold buffer stands behind any macro output. Setup out of the macros is at least 329.7 ps at SS.

The late macros pay on the other side. ``u_bank_h0_p0_w0``, ``u_bank_h1_p0_w1``,
``u_bank_h1_p1_w1`` and ``u_tag_h0_m0`` got 9 to 24 ps of pull at FF in place of 31, and they hold
the four smallest hold slacks into any macro, 18.0 to 29.7 ps after the model's 50 ps hold
time. Only 10 hold buffers stand in front of macro inputs, all at ``u_tag_h1_m1``.

The slew at the macro clock pins is large, because each branch ends in a BUFx2 or BUFx3 with up
to 112 um of wire. At SS it is 134 to 221 ps, and the 221 ps at ``u_tag_h0_m1/rclk`` is 6 ps under
the macro model's ``default_max_transition`` of 227 ps.

A fix would price the SRAM clock nets as M6 and M7 wires, or choose the level after global route,
keep the buffer near the macro rather than near a far driver, and aim the pull at both corners.
None of this was tried.

Not checked
-----------

- Only func mode at SS and FF. TT and the bist, shift and capture modes were not run, though bist
  and capture share the same clock and budgets.
- Only the first clock pin of each tag is listed. ``rclk`` and ``wclk`` share one buffer and net.
- The macro models are flat (one value for any slew or load), so these slacks do not move with
  the clock slew at the pins. We did not confirm that sign-off checks the macros' 227 ps limit.
  Its clock slew check counts 9,232 pins, which appears to leave the SRAM clock pins out.
- Hold buffers were counted only where cells named ``hold*`` drive a macro input, or hang
  directly behind a macro output.
