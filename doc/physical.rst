=====================================
Lairg-TM partition physical design
=====================================

1 Partition
===========

The partition ``tm_part`` is hardened once and placed eight times in a row
along the south edge of the block. Its lane pins face the abutting logical
layer on the south edge, and its register, readout, timebase, trigger, clock
and test pins face the top band on the north edge. Signals are routed on M2
to M6, and the M6 power straps are the partition's supply pins. All figures
below are for the slow corner (SS, 0.63 V, 100 C) unless stated otherwise.

2 Core size
===========

The core is sized for 50% utilization on the routed partition, counting
standard cells (taps, buffers and clock tree included, fill and decap left
out) and SRAMs over the whole core area, north strip included. The first
outline (178.20 x 106.92 um) was derived from the synthesized netlist with a
growth of 16% to routing, and its routed partition came out at 46.7%. The
outline was then set from that routed figure, as the table below shows.

=========================================  ============  ==========================================
Item                                       Area (um2)    Basis
=========================================  ============  ==========================================
Routed standard cells                      7,117         routed partition at 178.20 x 106.92 um
SRAMs                                      1,685         6 x 8.36 x 33.6 um
Routed total                               8,802
Core at 50%                                17,604        routed total / 0.5
=========================================  ============  ==========================================

At 5:3 the core height is the square root of 0.6 times the area, 102.8 um,
which is rounded up to 384 rows of 0.27 um. The width is 5/3 of that height.
This table gives the resulting outline.

================  ==================  ==========================================
Item              Value               Note
================  ==================  ==========================================
Core              172.80 x 103.68 um  3,200 sites by 384 rows, 17,916 um2
Die               173.88 x 104.76 um  0.54 um margin on every side
North strip       6.48 um             24 rows at the top of the core
================  ==================  ==========================================

The routed utilization of this outline is given in the run records. The
outline is locked at RTL freeze. Note that the synthesized netlist is 70%
above the earlier estimate of 26,000 cells, so the eight partitions and their
channels span about 1,410 um.

3 Floorplan
===========

3.1 Bands
---------

The lane registers, delay lines, edit logic and egress registers form a
band along the south edge, below the pins that they serve. Bonding,
delineation, header check, match rules and the injector decision occupy the
middle of the core. The north half holds the three SRAM pairs with their
read-modify-write logic in the channel of each pair. The north strip holds
no row, so no cell, tap or buffer can be placed there, and only the wires
of the north pins cross it. The B stepping cuts the strip off without
moving a cell.

3.2 SRAMs
---------

The six SRAMs stand as three mirrored pairs, level with each other, with
their tops 2.16 um below the north strip. Each SRAM has its pins on one
edge, so the west SRAM of each pair is mirrored (MY) and both pin edges face
the 21.6 um channel between them, where the adder and bypass of each
read-modify-write loop are placed. The outer pairs are flush with the core
edges, since rows narrower than the tap distance get no taps. The table
below lists the instances, which the floorplan script finds by master and
name pattern.

==================================  ===========  ======  ==================
Instance                            Unit         Orient  x (um)
==================================  ===========  ======  ==================
u_stats.u_count0.u_sram_a.u_mem     engine 0     MY      0.54 to 8.90
u_stats.u_count0.u_sram_b.u_mem     engine 0     R0      30.50 to 38.86
u_stats.u_hist.u_sram0.u_mem        histograms   MY      67.77 to 76.13
u_stats.u_hist.u_sram1.u_mem        histograms   R0      97.73 to 106.09
u_stats.u_count1.u_sram_a.u_mem     engine 1     MY      135.00 to 143.36
u_stats.u_count1.u_sram_b.u_mem     engine 1     R0      164.96 to 173.32
==================================  ===========  ======  ==================

Every SRAM spans y = 61.87 um to 95.47 um. A halo of 2.16 um around each
SRAM has no rows and a placement blockage, which also keeps global
placement out of it.

3.3 Pins
--------

All pins are on M5, 0.024 um wide and 0.24 um long, on the M5 track grid.
The 292 lane pins stand on the south edge at a pitch of 0.48 um, centred on
the core, in the order given below for lane 0 and then lane 1.

=====  ==================================================================
Order  Pins
=====  ==================================================================
1      for byte k = 0 to 7: ``lane_rx_data`` bits 8k to 8k+7 of the lane,
       ``lane_rx_be`` of byte k, ``lane_tx_data`` bits 8k to 8k+7,
       ``lane_tx_be`` of byte k
2      ``lane_rx_valid`` and ``lane_tx_valid`` of the lane
=====  ==================================================================

Each byte's receive and transmit pins therefore share one x range with
its delay line. The 224 north pins stand at a pitch of 0.144 um in the two
gaps between the SRAM pairs, as given in the table below, with bus bits in
ascending order.

==========  ==================================================================
Gap         Pins, west to east
==========  ==================================================================
West        ``tb_time``, ``trig_in``, ``trig_out``, ``cfg_req_valid``,
            ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``,
            ``cfg_req_strb``, ``cfg_rsp_valid``, ``cfg_rsp_rdata``
East        ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
            ``scan_out``, ``rdo_req_valid``, ``rdo_req_hist``,
            ``rdo_req_index``, ``rdo_rsp_valid``, ``rdo_rsp_data``
==========  ==================================================================

Every port has a BUFx2 port buffer. ``scan_en`` and ``test_mode`` are under
case analysis in both modes, so their buffers are inserted by name.

3.4 Taps
--------

TAPCELL_ASAP7_75t_L is placed every 25 um along each row and as an endcap
at every row end, including the rows cut by the SRAM halos, which keeps
every cell within the 30 um tap distance.

4 Power grid
============

The grid is given in the table below. The core straps stop 1.62 um from
each SRAM, inside its 2.16 um placement halo, so that the rails beside an
SRAM keep a via close by, and a denser SRAM grid takes over above it.

=====  ======================  =======  =======  ==============================
Layer  Use                     Width    Pitch    Connects to
=====  ======================  =======  =======  ==============================
M1     rails along the rows    0.018    0.54     M2
M2     rails along the rows    0.018    0.54     M1, M5
M5     core straps, vertical   0.120    2.70     M2, M6
M5     SRAM straps, vertical   0.120    2.16     SRAM M4 supply pins, M6
M6     straps, supply pins     0.288    5.40     M5, top M7
=====  ======================  =======  =======  ==============================

The SRAM supply pins are horizontal M4 bars across the whole macro, at a
pitch of 0.768 um for each net, so every M5 strap over an SRAM lands on
every bar of its net. The partition's share of the static drop is 0.5% of
the supply.

5 Clocks
========

``core_clk`` enters at the north pin in the east gap. One tree is built
from it to every flip-flop, clock gate and SRAM. Clock wires are estimated
on M5, whose resistance is 19 ohm/um against the kit's default of 51. The
SRAM clock pins are taken off the tree while it is built and joined to the
register tree after, so that the SRAMs are not clocked far ahead of their
flip-flops. Each SRAM has a clock buffer of its own, which is placed across
the nearest VSS strap of its row segment, because at a segment's end, 1.7 um
of rail from the last strap via, that buffer read 0.53% of static drop
against the partition's 0.5%. The 34 clock gates (ICGx1 behind ``tm_clock_gate``) take
``scan_en`` as their test enable, so every gated branch runs in shift.

6 Scan
======

After the floorplan every DFFHQNx1 is rebuilt under its own name as an
SDFHx1, with SE on ``scan_en``. No flip-flop of the partition has an
asynchronous reset. After global placement the core is cut into eight
columns of equal flip-flop count. Chain ``j`` starts at ``scan_in[j]``,
runs south through the west half of column ``j`` and back north through
its east half, and ends at ``scan_out[j]``, whose tie-low from the RTL is
removed. SDFHx1 has only QN, so the data inverts at every stage. The table
below gives the chains of the current netlist.

=======  =========  ==============================
Chains   Length     Note
=======  =========  ==============================
0 to 4   1,128      9,021 flip-flops in all
5 to 7   1,127      lengths differ by at most one
=======  =========  ==============================

7 Port budgets
==============

7.1 Lane ports
--------------

The top's lane budgets are counted at the top pins. Between a top pin and
the partition pin stand a top port buffer and a short M5 wire, whose delay
is added to the top's budget. The table below gives the derivation in mode
``func``.

=================  =====  ==================================================
Item               ps     Basis
=================  =====  ==================================================
Top input budget   330    specification, ``lane_rx_*``
Port buffer        26     BUFx2, 2 fF, 24.7 ps with the 5% late derate
M5 wire            4      under 2 um, rounded up
Partition input    360
Top output budget  375    specification, ``lane_tx_*``
Port buffer        26     as above
M5 wire            4      as above
Partition output   405
=================  =====  ==================================================

This leaves 551 ps for an ingress path and 506 ps for an egress path inside
the partition, so both have their registers at the pins.

7.2 North ports
---------------

The north ports run to and from registers in the top band. The farthest
partition pin lies about one partition width plus the band height, some
205 um, from the band register that serves it. The table below gives the
band's share of the cycle.

=========================  =====  ==========================================
Item                       ps     Basis
=========================  =====  ==========================================
Band register clock to Q   64     61 ps with the late derate
Repeated wire, 205 um      82     0.4 ps/um with repeaters on M6 and M7
Last buffer                26     BUFx2 into the partition pin
Clock offset               30     band register against the partition mean
Band input path            202
Partition input budget     360    flat timing of the routed top, below
Band output path           157    wire, OR stage and setup, with offset
Partition output budget    300
=========================  =====  ==========================================

The first closure gave the inputs 300 ps, about a third of the period.
Flat timing of the routed top (own check ``check-flat``, func at SS) then
read ``cfg_req_addr[1]`` from the band into ``u_part7`` 44 ps past it: the
path missed by 14.9 ps where the partition's own run left it 28.8 ps. The
band's path took 318 ps from its register's clock pin to its last buffer,
against the table's 202 ps, on that run. The inputs now
take 360 ps, which leaves that path some 16 ps, and the partition keeps
551 ps from a north pin to its register. The outputs keep 300 ps: flat
timing met every path out of a partition. Hold on the
north ports is budgeted at 30 ps each way: an input arrives at least 30 ps
after the clock (``-min 30``), and an output must not change within 30 ps
of it (``-min -30``). The top repairs its own side on flat timing. The lane
ports have a minimum delay of 0.

7.3 Mode shift
--------------

In mode ``shift`` the clock is 10 ns, and every port has 4 ns each way. The
scan hop between partitions goes through a lockup latch in the top, which
gives it half a cycle.

7.4 Constraint files
--------------------

The constraints are split by mode and interface, as the table below shows.
The driving cell is kept in a file of its own, because the timing views are
written from an SDC without it.

================  ===========================================================
File              Contents
================  ===========================================================
func.sdc          core_clk at 941 ps, uncertainty, case analysis, sources
shift.sdc         core_clk at 10 ns, uncertainty, case analysis, sources
drivers.sdc       BUFx2 driving every input
derates.sdc       5% on cells and nets, 10% on the SRAM
lanes.sdc         lane loads and budgets
north.sdc         north loads and budgets
================  ===========================================================

8 Flow
======

The flow is one script a stage, each writing a database under
``build/tm_part``. Make restarts from the first stage whose inputs changed
in content: a stamp file holds the hash of each stage's inputs and is
rewritten only when that hash changes. Every OpenROAD run uses 8 threads.
The table below lists the stages.

============  ====================  =========================================
Target        Database              Work
============  ====================  =========================================
synth         1_synth.v             Yosys, LVT, DFFHQNx1, no adder map
floorplan     2_floorplan.odb       outline, strip, SRAMs, taps, pins
scan          3_scan.odb            flip-flops to SDFHx1
pdn           4_pdn.odb             power grid
gplace        5_gplace.odb          port buffers, global placement
stitch        6_stitch.odb          chains by location
place         7_place.odb           repair, detailed placement, setup repair
cts           8_cts.odb             clock tree, SRAM clock buffers, hold repair
groute        9_groute.odb          global route, repair
route         10_route.odb          detailed route
eco           10_eco.odb            LVT to SLVT swaps on routed paths
repair        10_repair.odb         routed hold and setup repair, reroute
final         11_final.odb          fill, database, netlist, SPEF
============  ====================  =========================================

The repair stage is the script of B's stage of the same name (section 9.3).
Every endpoint left under 5 ps of hold at FF on the route's extraction gets a
buffer at its pin, and only the changed nets are rerouted. The layout of
commit 2cdedfe read hold -0.19 ps at FF and -0.88 ps at TT on two scan
paths in sign-off without it.

``make ci-place`` runs through stitching and fails on an unconstrained
endpoint, an SDC query that matches nothing, an illegal SRAM, an open
supply pin or a broken grid, and on any miss of the floorplan check.
``make check-floorplan`` holds the placed partition to the floorplan and
scan targets above, and ``make check-floorplan-bad`` shows that check
failing on a database with one lane pin moved out of order.

9 B stepping
============

9.1 Outline
-----------

The B stepping ``tm_part_b`` is the routed A partition with its north strip
cut off. The strip holds no row, cell or SRAM in A, so every cell keeps its
place and only the outline, the grid above the top row, the north pins and
the wires that crossed the strip change. The table below compares the two
outlines.

=====================  ======================  ======================
Item                   A (``tm_part``)         B (``tm_part_b``)
=====================  ======================  ======================
Die                    173.88 x 104.76 um      173.88 x 98.28 um
Core                   172.80 x 103.68 um      172.80 x 97.20 um
Rows with cells        360                     360
Die aspect             1.660                   1.769
Core aspect            1.667                   1.778
Routed utilization     50.05%                  53.40%
=====================  ======================  ======================

The strip is 24 rows (6.48 um), the 6% of the core height rounded up to
whole rows. Cells, taps, buffers and SRAMs (8,968 um2) stay as in A but for
12 hold buffers, so the utilization rises by the ratio of the two cores.
The B figures were measured by ``make check-utilization-b`` on the final
database built at commit ec53bac, and the A figures on A's final database.
The check holds B to 55% within 2 points and to its own outline.

9.2 Pins
--------

Every south pin keeps its name, layer, shape and position to the database
unit. Every north pin keeps its layer, shape and x position, and is lowered
by exactly 6.48 um with the edge, so the north pins keep their order. The M6
supply pins are the straps that remain below the new edge (section 9.4).
``make check-pins-b`` holds the final B database to these rules against A's
final database, and ``make check-pins-b-bad`` shows that check failing on a
copy with one north pin moved 0.192 um east, past its neighbour.

9.3 Stages
----------

B is built from A's final database (``PART_A_DB``, by default A's own
target, so that make builds A first) by the stages in the table below. They
are restarted by content, as A's are, and every run uses 4 threads.

=============  ====================  =============================================
Target         Database              Work
=============  ====================  =============================================
part-b-cut     1_cut.odb             outline, tracks, grid and north pins cut,
                                     wires of the north pins' nets and of nets in
                                     the strip removed
part-b-route   2_route.odb           global route of the open nets, detailed route
(extract)      2_route.spef          parasitics and timing of the rerouted cut
part-b-repair  3_repair.odb          hold and setup repair by buffers and sizing
                                     only, on the extracted parasitics, with the
                                     unchanged cells locked and the touched nets
                                     rerouted
part-b-final   4_final.odb           fill, DEF, netlist, SPEF
part-b-gds     tm_part_b.gds         GDS from the DEF
part-b-views   views/                abstract, Liberty at SS, TT and FF, netlist,
                                     SPEF, pin file
=============  ====================  =============================================

The detailed route of part-b-route can stop on a kept net's pin that it
finds without an access point (DRT-1231). The stage then lists the pins and
ends, and make runs it again in a new session with those nets unrouted, at
most three times. A second route in the same session had left 97 shorts.

``make part-b`` runs them all. The logic, the scan chains, the clock tree and
the place of every cell of A are kept, and the sign-off configuration of B
holds them to A's final database in its frozen table.

9.4 Power grid
--------------

Every grid shape that lies in the strip is removed, which takes four M6
straps (two VDD and two VSS, one of them across the new edge) and their
vias. The rails and via stacks of the top row stay. Each M5 strap
that ran into the strip now ends at the centre of the top rail (y = 97.74
um), or on the top of its via stack there (97.763 um) where the strap and
the rail are of one net. The topmost M6 straps, and so the topmost supply
pins, are the pair at y = 92.71 um (VSS) and 93.09 um (VDD).

9.5 Views
---------

The abstract, the Liberty views and the GDS keep the cell name ``tm_part``,
so the top's RTL is unchanged for B, and the revision is chosen by the
folder that the top reads (``build/tm_part/views`` or
``build/tm_part_b/views``). The netlist and SPEF of B are named
``tm_part_b``. Its hand-off holds one pin file, ``tm_part_b_pins.csv``,
written for every level alike from the final database
(``scripts/write_pins.tcl``): each pin's name, direction, layer, edge,
centre and size in um.

9.6 Results
-----------

The table below gives the sign-off figures of B against those of A. The B
column is the whole ``signoff`` run of the layout built at commit ec53bac,
whose run record is *tm_part_b cut of the north strip*.

=============================  ==============  ==============
Figure                         A (0ffebf9)     B (ec53bac)
=============================  ==============  ==============
Setup WNS, func, SS            +15.3 ps        +13.9 ps
Hold WNS, FF                   +4.2 ps         +5.1 ps
Static IR drop                 0.40%           0.42%
Cells added, moved, removed    not applicable  12, 0, 0
Router violations, DRC, LVS    0, pass, pass   0, pass, pass
Verdict                        SIGNOFF PASS    SIGNOFF PASS
=============================  ==============  ==============

The own scan shift simulation passes on the B netlist (the partition run
of ``make check-scan-b``): 8 chains of 1,116 to 1,117 flip-flops, as in A. The
flat timing of the top on the B views and the top's reassembly with the
lowered north edge have not been run.

10 One-shot ECO (release 1.1)
=============================

Release 1.1 adds the one-shot of specification section 6.3 to both
revisions as an ECO on their release 1.0.1 databases. The ECO is not part of
the build: ``flow/one_shot.mk``, ``flow/eco_route.mk`` and
``scripts/signoff_eco1.sh`` run at commit 795176f, where the Makefile
includes them and ``rtl/`` is release 1.0.1's. The gate patch and the
``[frozen]`` tables were made for release 1.0.1's databases. The RTL and testbench change are the patches
``eco/one_shot/rtl.patch`` and ``eco/one_shot/tb.patch``, which ``make
eco1-src`` applies to a copy in ``build/eco1/src``. ``make eco1-synth``
synthesizes the patched RTL with the release synthesis script, and that
netlist is what sign-off's ``equiv`` proves the ECO'd partitions against.

10.1 Logic
----------

The patched RTL adds two registers, ``inj_one_shot_reg`` (INJ_CTRL[15]) and
``inj_shot_reg`` (the shot). The shot is set by a fire with the one-shot bit
at 1 and cleared by a write to INJ_CTRL, the write winning. It joins the
enable term that both slots' eligibility gates read from the enable
register, through one NAND gate with the enable register's inverse, so that
the armed and valid registers keep their paths. Slot 1's block is made from
slot 0's match register and its mode terms (count one short of its limit,
LFSR below its threshold), which are taken from the nets that already carry
them, and it is joined to slot 1's match register. INJ_CTRL[14] and [15]
are joined at the read-data registers' inputs.

10.2 Gate patch
---------------

``eco/one_shot/gate_patch.py`` writes the patch for one routed partition
netlist. It finds the nets that carry the RTL signals the patch reads by a
bit-parallel simulation of the netlist from random register and port
states (``eco/one_shot/netsim.py`` and ``taps.py``): a net is taken when it
equals the signal in 4,096 states with ``test_mode`` at 0 and with it free.
A third of the states put the injector count, the LFSR and the request
addresses on their compares and a third one bit off them, since synthesis
keeps partial compares beside the whole ones that equal them in random
states.
Port nets are never taken, so each port keeps its buffer as its only load.
The script then checks its own result: it applies the patch to the model
of the netlist and compares every register input with the synthesized
patched RTL over 3 x 4,096 states, the third set with the injector
enabled, armed and valid. It fails on a patch without slot 1's block and on
one that takes slot 0's count term from a partial compare (``make
eco1-patch-bad``). The patch has 21 cells, two of them flip-flops and two
buffers that keep each new flip-flop's output to its timed loads, and
moves 9 pins of existing cells. The one-shot bit decodes its write from
the early write and address terms rather than from the release decode of
INJ_CTRL's second byte, whose registers have little setup to spare.

10.3 Stages
-----------

The stages run in ``build/eco1/tm_part`` and ``build/eco1/tm_part_b``, one
set for each revision, from its release 1.0.1 final database and netlist.

============  ==================================================================
Stage         Work
============  ==================================================================
patch         gate patch from the release netlist and the patched RTL
apply         cells added near the centre of their nets' pins, each tapped net
              taken from its nearest buffered copy, and a late one (the fire and
              the mode terms) from the net where it arrives first off the worst
              setup path; every existing cell locked, four free sites either side
              of each new cell; clock leaf and scan
route         the ECO route of ``flow/eco_route.mk`` on the changed nets, with
              the checker's pass on the rerouted wires and the reroute check
timing        extracted timing of the changed paths and of the clock leaf's
              sinks, on the release database and on the routed one
final         database, DEF, netlist and SPEF
gds, views    GDS stream, abstract and one timing view a corner
============  ==================================================================

The new flip-flops take the nearest clock leaf whose path from the clock
port passes no clock gate and whose sinks are on neither the worst setup
nor the worst hold path of the release partition. The partition's chains
6 and 7 are one flop short (1,116 against 1,117), and each new flop goes
into one of them after the chain's nearest flop whose own paths keep
50 ps of setup, so that all eight chains are 1,117 long. Each top chain runs through one partition chain of
each of the eight partitions, so top chains 6 and 7 grow by eight flops.

The tops keep their release 1.0.1 databases. ``make eco1-lairg_tm`` and
``make eco1-lairg_tm_b`` check that the ECO'd partition's abstract equals
the release one to the byte and stream the top's GDS again with the new
partition layout.
