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

The outline follows from the partition's abstract and the grid shared by the
M5 tracks (0.048 um) and the placement sites (0.054 um), whose common multiple
is 0.432 um. The partition origins lie on that grid, so every partition pin
lands on a top M5 track, and the channel is the narrowest of at least 2 um
that keeps the partition pitch on it. The table below gives the main sizes
for the partition's current outline.

========================  =====================  ===============================
Item                      Value                  Derivation
========================  =====================  ===============================
Partition                 173.880 x 104.760 um   partition floorplan (388 rows)
Channel                   2.376 um               pitch 176.256 um = 408 x 0.432
Edge margin, west/east    0.432 um               one grid step
Rail margin, south/north  0.270 um               one row, keeps the outer rails inside the die
South strip               1.080 um               4 rows
Partition lift            0.054 um               clears the strip's top rail
Top band                  25.920 um              96 rows (section 2)
Die                       1408.536 x 132.570 um  2 x 0.432 + 8 x 173.880 + 7 x 2.376
========================  =====================  ===============================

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
test pins. The buffer of each stands under its pin in one of the band's four
top rows and is fixed before global placement, which would otherwise pull it
toward its loads and leave a long unbuffered wire at the port.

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

=========================  =====
Signal group               Wires
=========================  =====
``tb_time``                48
``cfg_req_*``              47
``rdo_req_*``              11
``trig_in``, ``trig_out``  4
``rst_n``                  1
``cfg_rsp_*`` (2 x 33)     66
``rdo_rsp_*`` (2 x 65)     130
Total                      307
=========================  =====

The horizontal layers of the band are M4 (20.8 tracks per um) and M6 (15.6
tracks per um), and M2 is left to the cells. At half of these tracks, 307
wires need 16.9 um. The band is made 96 rows (25.92 um) high, which also
holds the pin access of about 220 north pins per partition and the repeaters
of wires up to 300 um long.

3 Power grid
============

The top grid uses M7, M8 and M9 and joins the partitions at their M6 power
straps. M8 and M9 carry no signal. The static drop analysis draws each
partition's current at the centre of its supply pins, so the whole current
of a partition flows down one column in its middle. Every pitch of the grid
is therefore a fraction of the partition pitch of 176.256 um, so that each
partition sees the same straps, with two M7 pairs either side of its
column and a VDD bump column above it. The table below gives the layers.

=======  ==========  ============  ==============  =================================
Layer    Direction   Width (um)    Pitch per net   Connection
=======  ==========  ============  ==============  =================================
M1, M2   horizontal  0.018         0.54            rails of the strip and band rows
M6       horizontal  0.288         5.40            partition power pins
M7       vertical    0.544         11.016          stacked vias to M2, V6 to M6
M7       vertical    0.640         176.256         two pairs at each partition centre
M8       horizontal  1.900         5.875           V7 to M7
M9       vertical    1.900         5.875           V8 to M8, bump feed points
=======  ==========  ============  ==============  =================================

The regular M7 pairs put their VDD strap 2.754 um east of each partition
centre and their VSS strap 2.754 um west of it. The two centre pairs stand
0.42 and 1.40 um either side of the centre, VDD to the west, and belong to
the partitions' grid, so that they cover only the partitions. M7's width
limit is 0.64 um. M8 and M9 straps are
1.9 um wide, just under the layers' 2 um limit. The rails reach M7 through
stacked vias, so M5 and M6 stay free for the lane wires in the strip and the
buses in the band. The V6 cuts to the partition straps are spread to a pitch
of 78 nm and the V8 cuts to 114 nm to meet the via spacing rules.

3.1 Rails beside the partitions
-------------------------------

Two rails lie right beside a partition edge, and neither takes the grid's
via stacks there. The strip's top rail (VSS, y = 1.35 um) runs 54 nm under
the partitions' south edge, where a stack's M4 to M6 pads would touch the
partitions' obstructions, so it was fed only from the die's two ends and
read 290.7% of drop. The band's two lowest rails (106.38 and 106.65 um) ran
their stacks beside the partitions' north pins on M5, and the router could
not leave those pins without markers (155 markers, 24 shorts and 2 LVS
shorts along the north edge). Each such rail is instead linked on M3 to the
rail of its net two rows away, through one V2 at each end. The strip's top
rail takes a link at each of its net's stacks on the rail two rows down
(129 links). On the band's two lowest rails, the stacks within 1 um of a
north pin are removed with their pads, and a link two rows up takes each
one's place (24 links on VDD, 32 on VSS). The M3 links leave M4 to M6 free
at the pins.

3.2 Bump array
--------------

Each rail is fed from a square array of 16 um pads at a pitch of 35.251 um,
a fifth of the partition pitch, so that every fifth VDD column stands over a
partition centre. The VSS array is offset from the VDD array by half a pitch
in both directions. The rows sit a quarter pitch below the die's middle, so
that each rail has three rows over the partitions. Every M9 strap of the
pad's own net under a pad is a feed point. The table below gives the array.

=====  =====  =================================  ===========
Net    Pads   Rows (y, um)                       Feed points
=====  =====  =================================  ===========
VDD    160    13.41, 48.66, 83.91, 119.16        320
VSS    117    31.03, 66.29, 101.54               351
=====  =====  =================================  ===========

The power grid script writes the feed points as ``power.sources`` of the
top's sign-off configuration.

In revision B the rows are placed from the lower die's middle, which puts
them 3.24 um lower, and then 2.16 um lower again. The drop analysis draws a
partition's current at the centre of its supply pins, and the cut moved
that centre 5.40 um down (y = 48.357 um against 53.757 um in A). With the
rows lowered by 3.24 um alone, the nearest VSS row stood 14.69 um above the
centre against 12.53 um in A, and B's first sign-off run read 2.305% on VSS
(``runs/release_3417396.rst``). With the further 2.16 um, both rails stand
against the partitions as in A. The pads are feed points only, so the grid
and the layout are the same either way.

=====  =====  =================================  ===========
Net    Pads   Rows in B (y, um)                  Feed points
=====  =====  =================================  ===========
VDD    160    8.01, 43.26, 78.51, 113.76         320
VSS    117    25.63, 60.89, 96.14                351
=====  =====  =================================  ===========

3.3 Static drop
---------------

The 2.5% static drop of each rail is shared as 0.5% inside a partition and
2.0% in the top. A first grid of 0.544 um M7 straps every 10.8 um, 1.6 um M8
and M9 straps on 11.68 um pairs and a bump array not aligned to the
partitions read 6.15% on VDD in sign-off. A probe with the same solver and
sheet resistances, on a placed top with each partition drawing 74.4 mW,
showed that the current of each partition crossed to M7 at a single strap
above its centre and that one M9 strap carried 23 mA from the nearest pad.
The table below gives the probe's worst drop for the grids that were tried.

=============================================================  ======  ======
Grid                                                           VDD     VSS
=============================================================  ======  ======
First grid                                                     12.96%  n/a
Pitches from the partition pitch, 1.6 um M8 and M9 pairs       2.44%   3.28%
Same, 2.0 um M8 and M9                                         2.13%   2.81%
Same, 1.9 um M8 and M9 on 5.875 um pairs                       0.94%   2.17%
Same, bump rows a quarter pitch lower (the grid above)         1.37%   1.50%
=============================================================  ======  ======

The figures of the ``ir`` check on the routed top are in section 8.

3.4 Worst VSS node
------------------

The ``ir`` check writes the voltage of every supply pin
(``ir/VSS.voltage.csv``). In both tops of the build of release 1.0.1
(``runs/release_a950c81.rst``) the eight worst VSS nodes are the eight
partitions' own current points, the centre of each partition's supply
pins, where the analysis draws the partition's whole current (74.41 mW).
The worst is ``u_part4``, and all eight read within 0.3 mV of it. The next
worst pin, a filler cell in the south strip, reads 8.3 mV.

=====================================  ======================  ======================
Figure                                 A                       B
=====================================  ======================  ======================
Worst VSS node                         u_part4, 792.40, 53.76  u_part4, 792.40, 48.36
Its drop                               13.10 mV, 1.872%        13.48 mV, 1.926%
The eight partitions' points           12.82 to 13.10 mV       13.18 to 13.48 mV
Nearest VSS row above, below (um)      12.53, 22.72            12.53, 22.72
Feed points nearest (x, um)            780.62 and 804.12       780.62 and 804.12
VSS M8 straps crossing the partition   17                      16
=====================================  ======================  ======================

Each partition's point is fed by the four VSS pads either side of the
partition's centre column (11.75 um to the west and east), on the row
12.53 um above it and the row 22.72 um below it; their M9 straps carry the
current down to the M8 pairs, which hand it to the two M7 pairs at the
partition's centre and so to its M6 pins. B's feed points stand where A's
do against the partition, to the hundredth of a micron, since its rows
were lowered by the shift of the partitions' centre (section 3.2). B's
grid keeps every M7, M8 and M9 strap of A over the partitions: the M8
straps lie at the same heights in both, and the one VSS M8 strap fewer
across each B partition is A's strap at y = 101.53 um, which lies above
B's shorter partition (its top edge at 99.68 um against 106.16 um). The
0.38 mV that B reads over A therefore comes with the partition's shorter
pins and the strap that the outline takes away, not with a strap or feed
point that B's grid lost. No change inside B's outline was found that
restores it without changing the grid's pitches, which every partition
shares, or the bump array; B's VSS margin stays at 0.074 points of the
2.0% share.

4 Clocks
========

``core_clk`` enters at the north pin near the centre. It feeds two kinds of
sink: the eight partition clock pins on the partitions' north edge, and the
top's own registers in the band above them. A partition's registers lie its
internal latency behind its clock pin, which the clock tree script reads from
the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
partition's slow view.

4.1 Trunk
---------

The partition pins are fed by a balanced binary tree (an H-tree laid flat)
that runs one row above the partitions' north edge. Its root stands at the
middle of the eight pins, a branch point at the middle of each half and each
quarter, and a leaf buffer right above each pin. Every edge of a level has
the same length (352.5, 176.3 and 88.1 um, the partition pitch of 176.256 um
halved at each level), and every edge is cut into equal segments of at most
90 um, so each pin sees the same eight BUFx12 stages and the same wire
lengths. The pins therefore match by construction, and the trunk needs no
delay stage. The trunk nets take a non-default rule of double width and
spacing. The clock port's buffer is a BUFx12, since it drives the 40 um to
the trunk's root.

The table below gives the trunk's edges.

=========  ==========  ========  ====================  =======================
Level      Edges       Length    Segments an edge      Buffer at its end
=========  ==========  ========  ====================  =======================
1          2           352.5 um  4 of 88.1 um          branch point
2          4           176.3 um  2 of 88.1 um          branch point
3          8           88.1 um   1                     leaf, above the pin
=========  ==========  ========  ====================  =======================

4.2 Register groups
-------------------

Each top register is assigned to the partition whose clock pin is nearest in
x, and each such group gets a tree of its own from a BUFx12 at the centroid
of its registers. Its root hangs on the group's leaf through a chain of
BUFx4 stages, set so that the group's mean arrival is the partitions' mean
internal latency behind their mean pin arrival. The first stage of the chain
is then sized among BUFx2 to BUFx6f to take up the remainder of a stage.
Leaf clusters hold at most 16 registers within 30 um. The clustering can
still leave a leaf whose registers spread far wider, as it did in group 3,
where one BUFx12 served eleven registers over 100 um and the two farthest
saw 61 ps of clock slew at TT against the 60 ps limit. The flow times only
SS and FF, where that limit is not set, so registers more than 35 um from
their leaf buffer are moved to sibling buffers of the same cell, driven from
the same parent net. The far registers are cut west to east into clusters
no wider than 35 um, each with a sibling at its centroid. A single sibling
at the centroid of all far registers had left ``u_readout.current[0]`` 66 um
from its buffer, at 47.19 ps in A and 58.65 ps in B at release 1.0. The
lockup latches above a partition take its leaf through a BUFx4 of their own.

The register trees are built while every group's root still hangs on the
core clock's net, and the clock net repair then buffers that net's wire to
the eight group roots. Once the roots move to their leaves those repeaters
drive nothing, and the clock stage removes them (eight BUFx12 on A's
placed top). At release 1.0 two of them remained in each top without a
load.

A register and the partition below it share the whole trunk, and the 5%
derates fall only on the chain and the register tree on one side and on the
partition's own tree on the other. Both of those are cell-bound, so they
scale alike between corners. Paths between a group and a distant partition
share the trunk down to their common branch point. Port paths run from the
register nearest the mean arrival and share only the clock port's buffer
with their far end, so each pays the 5% derates on the whole latency twice.
The trunk keeps that latency short.

4.3 Earlier trees
-----------------

The first tree fed the pins from a spine of BUFx12 repeaters along the band
with a BUFx4 delay chain at each pin, and the registers from three groups
whose chains hung on the spine. It put the far partitions 600 to 845 ps
down the spine and the registers at about 800 ps, with 217 ps of skew at
SS, and the capture port and the lane inputs missed by the derates on that
latency. The BUFx4 chains and the spine also scaled differently between SS
and FF, by about 40 ps.

Hold repair after the tree may use the kit's delay cells (HB1xp67 to
HB4xp67), which the flow otherwise bars, and must leave setup met. The
input port nets are kept whole during hold repair, so that a delay goes
after the port's buffer on the branches that need it. At ``cap_ready``, a
delay cell in front of the buffer had delayed every branch for the short one
to ``cap_valid`` and pushed the capture port's long branches 98 ps past
their setup window.

Behind the port's buffer, ``cap_ready`` reaches each capture register's
gates along two branches: a short one, which bounds hold at FF, and a long
one, which bounds setup at SS. The repair does not keep setup on the nets
that it delays, and a delay cell on a net that both branches share slowed
every capture register. The clock and global-route stages therefore mend the
capture registers first (``flow/top/hold_nets.tcl``): while a capture
register holds less than 20 ps at FF, a BUFx2 goes in front of the input pin
of its worst hold path that lies nearest the register and has at least
60 ps of setup at SS, so that only the short branch slows. The general hold
repair then runs with every net of the cone under 100 ps of setup kept
whole.

``apb_clk`` has its own tree from its north pin to the 124 APB registers and
the APB segment's lockup latch.

5 Scan
======

After the floorplan every DFFHQNx1 of the top is rebuilt under its own name
as an SDFHx1, with SE on ``scan_en`` behind its port buffer. The four
flip-flops of the two reset synchronisers are DFFASRHQNx1 and stay out of the
chains. After global placement the chains are stitched by location. Top chain
``j`` runs from ``scan_in[j]`` through chain ``j`` of partitions 0 to 7, with
a lockup latch (DLLx1, open while the clock is low) after every partition, and
then through a segment of the top's own core flip-flops to ``scan_out[j]``.
The 124 APB flip-flops form one segment on chain 3, ahead of its core segment
and behind a lockup latch on ``apb_clk``, so that every chain ends on a core
flip-flop and none on a synchroniser's first stage. The seven latches between
partitions on each chain are in the RTL (``tm_lockup_latch`` on ``core_clk``),
and synthesis names them ``scan_lockup_P_j`` after their source partition
``P``. The stage adds the latch after partition 7 and the APB segment's latch
under the same names. Each lockup latch stands above the source partition's
``scan_out`` pin. SDFHx1 has only QN, so the chains invert at every
flip-flop. The table below gives the chains.

======  ==================  ========================  ======
Chains  Partition segments  Top segments              Length
======  ==================  ========================  ======
0 to 2  8 x 1,128           275 core                  9,299
3       8 x 1,128           124 APB, then 151 core    9,299
4       8 x 1,128           275 core                  9,299
5       8 x 1,127           283 core                  9,299
6, 7    8 x 1,127           282 core                  9,298
======  ==================  ========================  ======

The core segments are cut from the core flip-flops sorted west to east, and
each runs toward the centre, where the ``scan_out`` pins are. There are 65
lockup latches.

Mode ``func`` cuts four kinds of scan path for setup: the partitions'
``scan_in`` pins, the lockup latches' inputs, the hops from a lockup latch to
the next segment within ``core_clk``, and the ``scan_out`` ports. Mode
``shift`` times all of them at 10 ns, and their hold stays timed in both
modes. These are false paths inside one clock, and they rest on one fact:
with ``scan_en`` held at 0 every scan flip-flop takes its functional input,
so no value on a chain reaches a functional register. The sign-off
equivalence check proves this for the final netlist, since it compares the
netlist with ``scan_en`` held at 0 against the RTL, whose lockup latches
drive only the partitions' scan inputs, and a chain value that reached a
register would break the equivalence. The hop from the APB segment's latch
to the core segment stays bounded as a crossing.

The flow frees ``scan_en`` and ``test_mode`` only for electrical repair,
which gives both nets buffer trees, and repairs hold in both modes.

6 Routing
=========

After global routing the flow repairs slew and capacitance, then setup at
SS and hold at FF in both modes, and routes the repaired netlist globally
once more. Hold is repaired last, since a setup pass that may remove
buffers took the hold buffers off ``cap_ready``'s cone and left the capture
registers at -5.4 ps. The last setup misses are closed after detailed
routing by swapping LVT cells to SLVT on extracted parasitics.

The routed estimate leaves out the coupling within the buses between the
partitions and the quarter stages. In the run of commit a5af184, partition
outputs that the estimate put at under 200 ps at their loads read 345 and
358 ps once extracted, on wires of 123 and 126 um, against the 320 ps limit.
The slew repair therefore also cuts every wire longer than 100 um, which
added 2,199 buffers on 2,173 nets of the A top at commit dd70aef.

The partition abstract blocks M3 up to its north edge, and a via from the
first M2 track above that edge to M3 falls 13 nm from it, under the M3
spacing. B's first route kept one such marker from its 21st iteration to
its 30th, so a 30 nm strip of M3 blockage runs along each partition's north
edge. The partitions' pins are on M5 and M6.

7 Port budgets
==============

The top's port budgets are the specification's and are given in its port
constraints. A lane port reaches its partition through one strip buffer and
about 1.4 um of M5, so the partition's lane budgets are the top's plus the
strip buffer delay. The partition's north ports carry a 30 ps hold budget,
and hold across the boundary is repaired on flat timing at the fast corner.

8 Results
=========

``make signoff`` built both tops from synthesis in a clean checkout of
commit 3417396, on the partitions' views of the same run
(``runs/release_3417396.rst``). The table below gives the sign-off figures.
B's figures are those of its run on the lowered bump rows (section 3.2).

=================================  ======================  ======================
Figure                             A                       B
=================================  ======================  ======================
Top cells after synthesis          8,734                   8,734
Cell area (fill, taps aside)       3,623 um2               3,611 um2
Worst setup slack, func (SS)       +25.1 ps                +10.3 ps
Worst hold slack (FF)              +15.8 ps                +9.2 ps
Worst setup slack, shift (SS)      +215.0 ps               +223.0 ps
Worst slew (SS)                    258.5 ps                265.7 ps
Clock latency, skew (SS)           708 ps, 188 ps          712 ps, 199 ps
Port skew (SS), clock slew (TT)    36.2 ps, 47.19 ps       39.1 ps, 39.35 ps
Routing                            547,347 um, 0 markers   546,799 um, 0 markers
                                   (18th iteration)        (13th iteration)
Power (TT workload)                602.7 mW                602.7 mW
Static drop                        VDD 1.52%, VSS 1.87%    VDD 1.70%, VSS 1.93%
DRC, LVS                           pass                    pass
Verdict                            SIGNOFF PASS            SIGNOFF PASS (2f5c667 rows)
=================================  ======================  ======================

The clean run of release 1.0 (commit 146a4ce, ``runs/release_146a4ce.rst``)
built A again with the same swaps, route iterations and figures, and passed
``signoff run --release``. B's top came out otherwise: 210 swaps, its route
converged at the 5th iteration (546,760 um), cell area 3,609 um2, and its
release run read setup +25.1 ps, hold +14.4 ps, shift setup +228.6 ps,
slew 261.4 ps, port skew 39.3 ps and clock slew 58.65 ps at TT (limit
60 ps), with the same drop, SIGNOFF PASS. Why B's build differs from the
one above was not looked into.

Earlier layouts: the top routed at commit 8ffc96f and repaired at 837f9b8
passed on partition views without derates (setup +30.4 ps); the whole run
of commit a5af184 on measured views failed on setup (-2.9 ps, nets named
as instances hidden from the swap stage), slew (358 ps) and clock slew
(60.99 ps); the stages added at commits 065ccd3 and dd70aef close all
three (``runs/lairg_tm_repair_dd70aef.rst``).
