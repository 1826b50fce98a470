=====================================
Lairg-TM top physical design
=====================================

1 Floorplan
===========

The top ``lairg_tm`` places its eight partitions in one row along the south
edge, west to east in instance order (``u_part0`` to ``u_part7``), all in
orientation R0. A strip of four top rows lies under the partitions, and the top
band lies above them. Every lane port sits on the south edge at exactly the x
position of the partition pin that it serves, on M5. The APB, capture, clock,
reset and test pins leave the north edge near its centre.

The outline follows from the partition abstract and the grid shared by the M5
tracks (0.048 um) and the placement sites (0.054 um), whose common multiple is
0.432 um. Partition origins lie on that grid, so every partition pin lands on
a top M5 track. The table below gives the main sizes.

======================  ===================  =================================
Item                    Value                Derivation
======================  ===================  =================================
Partition               146.880 x 88.560 um  partition floorplan (328 rows)
Channel                 2.160 um             5 x 0.432 um, nearest to 2 um
Edge margin, west/east  0.432 um             one grid step
Rail margin, south/north 0.270 um            one row, keeps the outer rails inside the die
South strip             1.080 um             4 rows
Top band                25.920 um            96 rows (section 2)
Die                     1191.024 x 116.100 um 2 x 0.432 + 8 x 146.880 + 7 x 2.160
======================  ===================  =================================

No row exists beside the partitions, so the channels and edge margins never
hold a cell. Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um in every strip
and band row.

1.1 South strip
---------------

Each of the 2,336 lane ports has its own ``BUFx2_ASAP7_75t_L`` in the strip,
directly under the partition pin, because a partition pin is not a port
buffer. Along the edge the buffers take the four rows in turn, so that each row
holds one buffer every 1.92 um beside its taps. The buffers are placed by the
floorplan script and fixed before global placement.

1.2 North pins
--------------

The 177 north pins are placed on M5 at a pitch of 0.144 um, centred on the
die, in the order: APB address, write data and strobes, APB controls, read
data and responses, APB clock and reset, core clock and reset, capture port,
test pins. Their buffers are placed with the band logic.

2 Top band
==========

The band holds the top logic and carries the horizontal buses between the
centre, the two quarter points and the partitions. The timebase, the trigger
matrix and both reset synchronisers are fenced at the centre, and the
quarter-point registers (``u_west_quarter``, ``u_east_quarter``) are fenced at a
quarter and three quarters of the width. Each fence is 24 um wide and spans
the band height.

The band height is set by its horizontal routing. The busiest vertical cut
lies at a quarter point, where the wires to and from the two nearer
partitions cross. The table below counts them.

=====================  =====
Signal group           Wires
=====================  =====
``tb_time``            48
``cfg_req_*``          47
``rdo_req_*``          11
``trig_in``, ``trig_out`` 4
``rst_n``              1
``cfg_rsp_*`` (2 x 33) 66
``rdo_rsp_*`` (2 x 65) 130
Total                  307
=====================  =====

The horizontal layers of the band are M4 (20.8 tracks per um) and M6 (15.6
tracks per um), and M2 is left to the cells. At half of these tracks, 307
wires need 16.9 um. The band is made 96 rows (25.92 um) high, which also
holds the pin access of about 220 north pins per partition and the repeaters
of wires up to 300 um long.

3 Power grid
============

The top grid uses M7, M8 and M9 and joins the partitions at their M6 power
straps. M8 and M9 carry no signal. The table below gives the layers.

=======  ==========  ============  ==============  ===============================
Layer    Direction   Width (um)    Pitch per net   Connection
=======  ==========  ============  ==============  ===============================
M1, M2   horizontal  0.018         0.54            rails of the strip and band rows
M6       horizontal  0.288         5.40            partition power pins
M7       vertical    0.544         10.80           stacked vias to M2, V6 to M6
M8       horizontal  1.600         11.68           V7 to M7
M9       vertical    1.600         11.68           V8 to M8, bump feed points
=======  ==========  ============  ==============  ===============================

The rails reach M7 through stacked vias, so M5 and M6 stay free for the lane
wires in the strip and the buses in the band. The V6 cuts to the partition
straps are spread to a pitch of 78 nm and the V8 cuts to 114 nm to meet the
via spacing rules.

3.1 Bump array
--------------

Each rail is fed from a square array of 16 um pads at a pitch of 35.04 um,
three M9 strap pairs. The VSS array is offset from the VDD array by half a
pitch in both directions. Each VDD pad is centred over a VSS strap, so two VDD
straps pass under it, and each VSS pad likewise covers two VSS straps. Every
strap of the pad's own net under a pad is a feed point. The table below gives
the array.

=====  =====  =======  ============  ===========
Net    Pads   Columns  Rows (y, um)  Feed points
=====  =====  =======  ============  ===========
VDD    102    34       14.25, 49.29, 84.33    204
VSS    99     33       31.77, 66.81, 101.85   198
=====  =====  =======  ============  ===========

The power grid script writes the feed points as ``power.sources`` of the
top's sign-off configuration.

3.2 Static drop
---------------

The 2.5% static drop of each rail is shared as 0.5% inside a partition and
2.0% in the top. The power density under the partitions is about 2.6 W/mm2.
A grid of this kind read 1.3% at 1.6 W/mm2 with bumps 50 um apart and feed
points on the straps under each pad. Drop scales with the power density and
with the square of the bump pitch, so the top is expected at
1.3% x (2.6 / 1.6) x (35.04 / 50)^2 = 1.0%, against its 2.0% share. This is
an estimate until the ``ir`` check has run on the routed top.

4 Port budgets
==============

The top's port budgets are the specification's and are given in its port
constraints. A lane port reaches its partition through one strip buffer and
about 1.4 um of M5, so the partition's lane budgets are the top's plus the
strip buffer delay. The partition's north ports carry a 30 ps hold budget,
and hold across the boundary is repaired on flat timing at the fast corner.

5 Results
=========

The top flow has been run through placement on a stand-in partition abstract
that takes its pins from the partition's floorplan database and its power
pins from the partition grid plan. Paths into and out of the partitions are
therefore not timed yet. The table below gives the figures.

=================================  ==============================
Figure                             Value
=================================  ==============================
Top cells after synthesis          8,712 (1,250 um2)
Top cells after placement          16,031, with 2,513 port buffers and 2,644 taps
Worst setup slack, func, SS        +2.1 ps (ideal clocks, placement parasitics)
Worst hold slack, func, SS         +39.2 ps
Slew violations after repair       on ``test_mode`` and ``scan_en`` only
=================================  ==============================

The static drop, the clock tree, routing and the shift mode have not been run
at the top. The two test nets each run from one port buffer to all eight
partitions and are not repaired, because their case analysis makes them
constant in the flow's constraints.
