Setup drift between the first and second whole sign-off runs
=============================================================

Both whole sign-off runs laid out the RTL of commit 53e4ce9. The first used the flow of commit
feb886f and signed off with setup +36.9 ps at the slow corner and 47,914 placed cells. The second
used the flow of commit 8e31921, whose only change sets dont_touch on every port net right after
global placement and scan stitching, and gave +16.4 ps and 49,104 cells. For this record the
first layout was built again from scratch with the flow of feb886f (``make route``, four
threads), and it came out the same: 47,914 cells, +36.9 ps, and +0.4 ps of hold at the fast
corner. The second layout was rebuilt with the flow of 8e31921 and also gives its recorded
figures. We compared the two stage by stage and ran the later stages again in nine variants to
separate the causes.

Cause
-----

Global placement is the same in both runs, cell for cell and site for site. The kept port nets
first act at ``repair_design`` after placement, which can no longer buffer the 13 long port nets
that it buffered in the first run (``axi_rid[0]`` to ``[2]``, ``axi_rlast`` and nine
``scan_in`` pins). With 13 buffers fewer, detailed placement moves 7,728 of the 9,230 flops by a
median of 0.27 um (2.5 um at most), and the clock tree builder answers that with a different
clk tree. It has 991 buffers in place of 657, ten levels in place of eight, and 20 ps more
insertion delay. When we built the tree again on the first placement with the port nets kept, we
got the first run's tree, and the second placement without them gave the second run's tree, so
the tree follows the placement and not the kept nets.

The kept nets also keep hold repair off the port nets. In the first run, hold repair put 1,168
buffers between 499 input pins and their input buffers, and more between 74 output buffers and
their pins, one chain per port serving every path from it. With the nets kept, the same delay is
spread over the branches behind each input buffer (3,123 hold buffers there against 1,040),
which costs 540 to 650 buffers on the same tree. The 807 hold buffers and 338 clock buffers more
make up 1,145 of the 1,190 cells that the second run gained.

The setup loss is noise of the repairs rather than a cost of the kept nets. The worst paths of
both runs are the same: ``dsc_data[37]`` through its input buffer and a 19 to 21 cell chain into
``u_descriptor``, about 500 ps of logic against the 530 ps input budget. In the second run the
worst of them, into ``u_descriptor.state[0]``, carries a 24 ps hold buffer at its D pin, and the
path into ``ready_q`` is 14 ps longer because its last gates were rebuilt differently. On the
first placement the kept nets cost nothing (+36.7 ps). Moving 20 flops of the first run by one
site each, with nothing else changed, gave +19.1 ps in one try and +45.9 ps in another. Timing
repair aims at zero setup slack against estimated wires, so where hold buffers and rebuilt logic
land on these paths changes from run to run, and the routed worst slack spreads over about
30 ps.

Timing
------

Setup and hold at the slow corner, from OpenROAD on the final DEF, extracted afresh with the
platform's rules and timed with ``constraints/func.sdc`` read after the parasitics, as sign-off
does. Both runs give sign-off's own figures. The flow's own timer on the same databases, with
``constraints/flow.sdc``, is given beside them.

==============================  ==============  ==============
figure (ps)                     first run       second run
==============================  ==============  ==============
setup at SS, as sign-off        +36.9           +16.4
hold at SS, as sign-off         +4.9            +12.5
setup and hold at FF            +268.2, +0.4    +260.0, +4.5
setup at SS, flow's own timer   +31.1           +14.4
clk insertion at SS (mean)      282.5           302.3
clk skew at SS (registers)      35.6            52.8
cfg_clk, tck insertion at SS    67.6, 102.1     75.5, 126.5
==============================  ==============  ==============

Insertion and skew come from the flow's own timer, with insertion as the mean of early and late
arrival at the register clock pins, as the clock report takes it. All of the 20 worst setup
paths end in ``u_descriptor``. In the first run 17 start at ``dsc_data[37]`` and three at a
lookup lane register, and in the second run 18 start at ``dsc_data[37]``. Every one from
``dsc_data[37]`` passes its own input buffer (``input439``) and none touches a rebuffered port
net. Their port budget counts from a register whose clock arrives 23.7 ps later in the second
run, and the capture clock arrives 20.8 ps later, so the larger tree costs these paths only
3 ps:

=====================================  ======  =========  ======  =======  ======
path from ``dsc_data[37]`` to          run     reference  data    capture  slack
=====================================  ======  =========  ======  =======  ======
``u_descriptor.ready_q``               first   300.1      501.0   249.2    +36.9
``u_descriptor.state[0]``              first   300.1      503.4   249.3    +39.4
``u_descriptor.state[0]``              second  323.8      525.1   270.0    +16.4
``u_descriptor.ready_q``               second  323.8      515.3   270.0    +19.4
``u_descriptor.dsc_done_status[1]``    second  323.8      492.5   269.9    +41.5
=====================================  ======  =========  ======  =======  ======

Times are in ps. The reference is the late clock arrival at the register that the port budget
counts from (``u_axi.r_data[34]`` in the first run, ``u_port0.g_entry[1].data_q[72]`` in the
second), data runs from the input delay to the D pin, and capture is the late clock arrival at
the endpoint. Three of the six worst paths of the second run carry a hold buffer (19 to
24 ps), and none of the first run's paths from ``dsc_data[37]`` does. The second run's worst
path ends::

     2    2.0   23.5   42.6 1248.8 v _52769_/Y (AO332x2_ASAP7_75t_SL)
     1    0.7   18.6   35.0 1354.5 v _52790_/Y (OA211x2_ASAP7_75t_SL)
     1    0.7    9.3   24.2 1378.8 v hold12742/Y (BUFx2_ASAP7_75t_L)
                 9.3    0.0 1378.9 v u_descriptor.state[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                              16.4   slack (MET)

and the same endpoint in the first run::

     1    0.7   17.9   34.5 1213.4 v _52769_/Y (AO332x1_ASAP7_75t_SL)
     1    0.6   18.4   46.2 1333.5 v _52790_/Y (OA211x2_ASAP7_75t_SL)
                18.4    0.0 1333.5 v u_descriptor.state[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                              39.4   slack (MET)

Cells
-----

Placed cells at the end of each stage, counted in the stage's database without taps and fill:

============================  ==========  ==========
stage                         first run   second run
============================  ==========  ==========
floorplan                     36,126      36,126
global placement (3_3)        42,140      42,140
repair_design (3_4)           42,305      42,292
detailed placement (3_5)      42,305      42,292
clock tree and repair (4_1)   46,433      47,466
global route and repair       47,914      49,104
routed and final              47,914      49,104
============================  ==========  ==========

What the repairs logged at each stage:

============================  ==================================  ==================================
stage                         first run                           second run
============================  ==================================  ==================================
global placement              72 buffers removed, 1,018 input     the same
                              and 923 output buffers added
repair_design (3_4)           175 buffers, 267 resized            162 buffers, 267 resized
clock tree                    675 clock buffers                   1,013 clock buffers
setup repair at the tree      1,032 removed, 777 added,           960 removed, 766 added,
                              9,078 resized                       9,962 resized
hold repair at the tree       2,777 ends, 3,698 buffers           3,001 ends, 4,341 buffers
repair at global route        65 + 549 added, 581 removed,        65 + 564 added, 533 removed,
                              4,072 resized                       3,804 resized
hold repair at global route   92 ends, 1,434 buffers              186 ends, 1,544 buffers
============================  ==================================  ==================================

Both runs also have 12 SRAM clock buffers. The final cells by kind and by origin, origin taken
from the instance names that each step gives:

=========================  ==========  ==========  ========
cells                      first run   second run  change
=========================  ==========  ==========  ========
flops and latches          9,232       9,232       0
clock gates                23          23          0
logic                      19,044      19,036      -8
inverters                  10,297      10,305      +8
buffers                    9,318       10,508      +1,190
of which hold buffers      4,803       5,610       +807
of which clock tree        687         1,025       +338
of which rebuffered nets   4,404       4,465       +61
of which port buffers      1,955       1,956       +1
=========================  ==========  ==========  ========

The placements after detailed placement, which differ by less than a micron, look the same:

.. figure:: setup_drift_first.png

   First run, flow of feb886f, rebuilt for this record: 3_place, power nets hidden.

.. figure:: setup_drift_second.png

   Second run, flow of 8e31921: 3_place, power nets hidden.

Variants
--------

Each variant starts from a stage database of one of the two runs and runs the stock stages on
from there, one try each. Cells are placed cells at the end, setup is at SS as sign-off times it.

========  =============================================  =======  =======  ======  ======
variant   change                                         clock    hold     cells   setup
                                                         buffers  buffers          (ps)
========  =============================================  =======  =======  ======  ======
first     flow of feb886f                                687      4,803    47,914  +36.9
second    flow of 8e31921                                1,025    5,610    49,104  +16.4
A         first placement, port nets kept from 4_1       687      5,449    48,540  +36.7
B         second placement, port nets free from 4_1      1,025    5,071    48,560  +24.8
P3        first, 20 flops moved one site (seed 3)        694      4,853    48,033  +19.1
P4        first, 20 flops moved one site (seed 4)        684      5,997    48,980  +45.9
C         A with hold repair at the tree on free nets    687      5,108    48,158  +25.8
D         the fix below without the margin, from 3_3     658      5,081    48,220  +18.4
E         second with a setup margin of 20 ps            1,025    5,581    49,265  +36.8
F         P3 with a setup margin of 20 ps                694      4,954    47,891  +35.5
G         D with a setup margin of 20 ps                 658      5,056    48,142  +34.0
========  =============================================  =======  =======  ======  ======

A and B split the second run's loss between the tree (B) and the kept nets on that tree. P3 and
P4 show how far the first flow moves on its own, and the hold buffer count at the tree alone went
from 3,698 to 3,112 and 4,629 there.

What the closure takes from this
--------------------------------

The kept port nets do what they were meant to do and cost no setup on their own (A). The closure
keeps them, with the port buffer step of record Port buffers: it inserts a buffer where a port
does not meet exactly one (an inverter does not count), and keeps the nets from global placement
on, so the 600 or so hold buffers that the kept nets cost stay. Two changes that the variants
point to were tried once each here and are not in the closing flow:

- Keeping the nets only from after ``repair_design``, and freeing them for hold repair after the
  tree, saved 341 of the 646 hold buffers (C against A) and left setup inside the spread (D,
  +18.4 ps).
- A setup margin of 20 ps in repair (``SETUP_SLACK_MARGIN``) lifted the second run's placement
  from +16.4 to +36.8 ps (E), the weakest first-flow variant from +19.1 to +35.5 ps (F), and D
  to +34.0 ps (G), for between 142 fewer and 161 more cells.

Both are single runs. The closing configuration met its setup target without them, so they stay
as the next step if setup falls inside the spread again.
