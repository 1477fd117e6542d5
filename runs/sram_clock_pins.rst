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

Release 2.0
-----------

Release 2.0 is laid out anew from its RTL, and every SRAM clock pin is aimed at a lead of
52 ps at SS and 31 ps at FF over the clk registers within 20 um of it, with 20 ps allowed
either way (specification, section SRAM clock pins). On the release layout (run
``release_2_0``, measured by ``make signoff`` on the parasitics of its own sign-off run) all 16
pins lie within 8.4 ps of the plan at SS and 9.8 ps at FF, and no branch needed a delay buffer.
Sign-off passed with +23.4 ps of setup at SS in func, bist and capture, and hold of +26.4 ps
at SS, +16.1 ps at TT and +9.0 ps at FF in every mode::

    sram_clock: SS pass, 16 of 16 clock pins within 20 ps of the planned 52 ps
    sram_clock: FF pass, 16 of 16 clock pins within 20 ps of the planned 31 ps

``make sram-clock`` measures the leads with ``scripts/sram_clock_timing.tcl``. It reads the
final database with the extracted parasitics and liberty list of a sign-off run, by
default ``build/signoff_slack`` as made by
``signoff run signoff/spm_cache.toml --only slack --out build/signoff_slack``, and in
``make signoff`` the folder of its own sign-off run. We use
sign-off's extraction rather than one of our own, because the leads then come from the same
timing that judges the margins, and the liberty list carries sign-off's clock gate views. The
target fails if that run is missing or older than the final DEF, and the script exits with 1
when a pin is off plan, undriven or has no registers near it. To see it fail, we hung
``clkbuf_sram_u_tag_h0_m1.u_ram`` on the root net ``clknet_0_clk`` in a copy of the final
database::

    sram_clock: SS u_tag_h0_m1.u_ram/wclk is 187.9 ps ahead, planned 52.0
    sram_clock: SS FAIL, 14 of 16 clock pins within 20 ps of the planned 52 ps
    sram_clock: FF FAIL, 14 of 16 clock pins within 20 ps of the planned 31 ps

Both corners exited with 1, as did a run with a missing SPEF and one with the corner TT.

=================  ===============  =======  =======  ========  ========
pin                planned SS / FF  lead SS  lead FF  error SS  error FF
=================  ===============  =======  =======  ========  ========
bank_h0_p0_w0/clk  52 / 31          52.0     26.8     +0.0      -4.2
bank_h0_p0_w1/clk  52 / 31          46.4     24.8     -5.6      -6.2
bank_h0_p1_w0/clk  52 / 31          50.9     27.0     -1.1      -4.0
bank_h0_p1_w1/clk  52 / 31          47.5     28.2     -4.5      -2.8
bank_h1_p0_w0/clk  52 / 31          55.1     28.3     +3.1      -2.7
bank_h1_p0_w1/clk  52 / 31          43.6     21.2     -8.4      -9.8
bank_h1_p1_w0/clk  52 / 31          53.9     32.0     +1.9      +1.0
bank_h1_p1_w1/clk  52 / 31          44.2     21.5     -7.8      -9.5
tag_h0_m0/rclk     52 / 31          50.2     30.2     -1.8      -0.8
tag_h0_m0/wclk     52 / 31          50.9     30.9     -1.1      -0.1
tag_h0_m1/rclk     52 / 31          53.9     32.9     +1.9      +1.9
tag_h0_m1/wclk     52 / 31          53.3     32.3     +1.3      +1.3
tag_h1_m0/rclk     52 / 31          48.8     30.8     -3.2      -0.2
tag_h1_m0/wclk     52 / 31          49.5     31.4     -2.5      +0.4
tag_h1_m1/rclk     52 / 31          53.7     33.6     +1.7      +2.6
tag_h1_m1/wclk     52 / 31          53.1     32.9     +1.1      +1.9
=================  ===============  =======  =======  ========  ========

The lead is the mean arrival of the nearby registers less the pin's arrival, each midway
between early and late, in ps. Macros lose their ``u_`` prefix and ``.u_ram`` suffix. The
pins lie 37.4 to 55.9 ps ahead of the clk mean at SS and 16.9 to 35.3 ps at FF.

===================================  =====================  =====================
figure                               release 1.2            release 2.0
===================================  =====================  =====================
SRAM pins ahead of the clk mean      up to 117.2 ps SS,     up to 55.9 ps SS,
                                     79.8 ps FF             35.3 ps FF
largest lead over nearby registers   118.3 ps SS, 80.1 FF   55.1 ps SS, 33.6 FF
farthest pin from the 2.0 plan       +66.3 ps SS, +49.1 FF  -8.4 ps SS, -9.8 FF
setup, func, bist and capture, SS    +21.2 ps               +23.4 ps
hold, every mode, SS / TT / FF       +19.1 / +12.4 / +6.3   +26.4 / +16.1 / +9.0
clk registers from the mean, SS      26.5 ps                26.6 ps
placed cells, spares aside           51,531                 51,898
===================================  =====================  =====================

Release 1.2 kept the tree of release 1.0, so its leads over nearby registers are those of the
table in the Cost section above. The register spread comes from our clock report.

Development runs
~~~~~~~~~~~~~~~~

The clock step and the global route step were taken to release 2.0 in four development runs
of ``make route`` on the release 1.2 RTL, without the spares and without the speed-up of late
gated branches that came with them (record Release 2.0), each timed by sign-off's slack check.

======  ================================  ================  =========  =======  ============
run     change                            worst lead error  setup SS   hold FF  hold buffers
======  ================================  ================  =========  =======  ============
first   branches at the pins, retune at   -19.8 SS,         +22.0      +2.9     5,524
        global route                      -12.3 FF
second  estimates from extraction rules,  -69.9 SS,         +26.7      +6.2     9,462
        input hold guard                  -33.1 FF
third   fresh estimate for each target    +6.9 SS,          +17.6      +8.6     8,614
                                          -7.5 FF
final   tap load limit                    +8.8 SS,          +27.3      +9.3     9,430
                                          -7.5 FF
======  ================================  ================  =========  =======  ============

In the first run every pin passed, but ``u_bank_h0_p1_w0`` only just. The tree step had put
it 3.4 ps short of the plan at SS, and the retune after global route then judged it 21.9 ps
off, gave it a delay buffer and left it 19.8 ps short once extracted::

    global_route: u_bank_h0_p1_w0.u_ram by BUFx8_ASAP7_75t_L and a delay buffer, slow 332.5 ps (target 330.3), fast 184.2 ps (target 186.9), 2.7 ps off, 21.9 before
    sram_clock: SS u_bank_h0_p1_w0.u_ram/clk     297.5 ps ( -24.1), ahead   32.2 (planned 52, pass)

The layout tool's global-route estimate prices clock trunks by its own guess of their layers,
and it put the clk registers 41.8 ps later than sign-off's extraction at SS and 23.5 ps at FF.
We timed the first run's layouts with four estimates against sign-off's extraction:

====================================  ================  ================
estimate                              worst lead error  clk mean, SS/FF
====================================  ================  ================
placement, the tool's default         8.9 SS, 7.7 FF    +5.7 / +3.0
placement, extraction rules           8.8 SS, 6.7 FF    +1.3 / -0.5
global routes, the tool's default     17.6 SS, 14.4 FF  +41.8 / +23.5
global routes, extraction rules       3.6 SS, 2.4 FF    +2.9 / +0.6
====================================  ================  ================

So the retune had worked from the worst of the four. Both SRAM clock steps now read the
platform's extraction rules first, so that the estimates foretell extraction, and the retune
acts on any pin more than 5 ps off in place of 10. The hook lives with the tool settings
(Tools, section Files).

The second run failed on ``u_bank_h0_p0_w0``, 69.9 ps short at SS. The retune took the
targets of the first macro before it had estimated the wires with the rules, from timing
that put the macro's registers 45 ps late::

    global_route: u_bank_h0_p0_w0.u_ram by BUFx3_ASAP7_75t_L and a delay buffer, slow 321.4 ps (target 308.1), fast 180.3 ps (target 185.4), 13.2 ps off, 45.7 before
    sram_clock: SS u_bank_h0_p0_w0.u_ram/clk     327.0 ps ( +29.8), ahead  -17.9 (planned 52, FAIL)

Both steps now estimate the wires again before they take each macro's targets.

The third run met the plan and the margins, but our clock report failed::

    FAIL slow clk: a register lies 30.8 ps from the mean, over 30 ps

The branch of ``u_bank_h0_p0_w0`` hung on ``clknet_6_43__f_clk``, which a BUFx2 drives to
one leaf buffer. By the placement estimate its input and stub made the registers below
14.7 ps later at SS (217.8 against 203.1 ps at ``clkbuf_leaf_62_clk/A``). A tap may now make
the other loads of its net at most 3 ps later, and the final taps add 0.8 to 3.0 ps. In the
final run the clock report passes, with every register within 25.4 ps of the mean at SS and
17.9 ps at FF.

Hold
~~~~

The first run met sign-off's hold by only 2.9 ps at FF (shift, ``scan_in[7]`` to a scan
input) and 3.5 ps in func (``ls0_req_wdata[244]``). Every path under 5 ps started at a
load/store or scan input. The repair at global route had seen them with 6 to 21 ps, because
the estimate there sees the long fanout nets behind the input buffers slower, and the late
port registers earlier, than extraction does. For ``u_port0.g_entry[1].data_q[181]`` the
wire into D took 18.2 ps at global route and 10.7 ps extracted, while the reference register
and the capture clock came 20.7 and 15.5 ps later there. Its hold fell from 21.4 to 4.2 ps.
With the extraction rules the largest such drop was 11.6 ps at FF.

``constraints/flow.sdc`` now repairs hold into the load/store, AXI and scan inputs against
15 ps less outside delay than the modes give. Sign-off's hold rose to +9.3 ps at FF, where
the worst path is now an internal scan path. The guard costs about 3,900 hold buffers (9,430
in the final layout against 5,524 in the first run), 319 um² of cell area and 0.9 points of
utilization at global route (56.8% against 55.9%). A guard of 10 ps would have padded 1,216
input paths in place of 2,160 by the first run's global-route estimate, and was not tried.

Estimates against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the final run the tree step's estimate came within 4.2 ps of the extracted lead at SS and
3.0 ps at FF, and the global-route estimate within 2.7 and 1.7 ps. The retune changed one
branch (``u_bank_h1_p0_w1`` from BUFx4 to BUFx3, 10.0 to 7.8 ps off).

Not checked
~~~~~~~~~~~

- The development runs saw only sign-off's slack check and our own clock report. The release
  layout passed the whole sign-off (record Release 2.0).
- Leads were measured with the func constraints at SS and FF. TT has no plan, and bist and
  capture share the clocks of func.
- The extraction rules are read only where the layout tool takes them. With OpenROAD itself
  the SRAM clock steps fall back to the platform's ``setRC.tcl``, which was not run.
- In the last development run the flow reported a worst setup of -14.4 ps after the last
  repair at global route, while the repair itself ended at +26.6 ps and sign-off gave +27.3
  ps. We did not find why.
