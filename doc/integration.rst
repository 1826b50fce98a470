=====================================
Lairg-TM integration notes
=====================================

1 Deliverables
==============

Lairg-TM is handed over as the top ``lairg_tm`` with its eight partitions
``tm_part`` hardened inside it, in two revisions. Revision A keeps the full
height. Revision B lowers the north edge by the partitions' north strip, for
a larger capture controller to the north. ``make handoff`` builds the views
below for each level and revision into ``build/handoff/NAME/``. Nothing
generated is committed.

=====================  ==============================================  =========================
View                   File                                            Written by
=====================  ==============================================  =========================
GDS                    ``NAME.gds`` (``lairg_tm.gds`` for the top A)    flow GDS stage
Abstract               ``tm_part.lef``, ``lairg_tm.lef``               ``write_abstract_lef``
Liberty                ``*_SS.lib``, ``*_TT.lib``, ``*_FF.lib``        one OpenROAD session a corner
Netlist                ``*.v``                                         final stage
Parasitics             ``*.spef``                                      extraction of the final database
Constraints            ``NAME_func.sdc``, ``NAME_shift.sdc``           the committed SDC as the timer read it
Pins                   ``NAME_pins.csv``                               ``scripts/write_pins.tcl``
=====================  ==============================================  =========================

A Liberty view written with several corners loaded gives the fast view the
slow clock-to-output, which hides hold at the boundary, so every view is
written in a session with its corner alone and from constraints without a
driving cell. ``write_timing_model`` leaves the on-chip variation derates
out of the setup and hold arcs of the input pins (``cfg_req_addr[1]`` read
267.3 ps at SS, against 300.3 ps with the derates), and the top's timer
derates only delay arcs. The setup and hold values of every view are
therefore measured again in the same session with the derates loaded
(``flow/view_arcs.tcl``), each input on the clock that its arcs name. Hold
is measured at zero input transition. Setup is measured at 120 ps of input
transition on the partition, above the worst that the top delivered to a
partition pin on its first passing run (104 ps at SS, read on that run's
worst path), and on the top behind the port constraints' BUFx2, less that
cell's own delay. The top's reset inputs are bounded by ``set_max_delay``
and keep the model's setup values.

The model gives each output one clock-to-output table, taken on the latest
path, which a timer derates both ways and reads for hold as well. Each
output of a top view therefore carries two timing groups on its clock. The
first gives the late arrival measured at the port's load, and the second,
labelled ``sdf_cond : "early"``, gives the early arrival. Both hold the
measured arrival divided by the cell derate of the port constraints
(1.05 late, 0.95 early), which the reader applies again. A timer takes the
later group for setup and the earlier for hold. The label keeps the two
groups apart, because OpenSTA keeps only the first of two groups that
agree in pin, related pin, type and conditions. A timer that keeps one
group times output hold on the late path, 34.5 ps optimistic at SS for
``cap_valid`` on the estimate below. The scan outputs have no setup path in
mode ``func`` and keep the model's single table. The partitions' views keep
the model's clock-to-output tables.

The table below gives the largest difference between the port slack read
through a top view and the top's own, in ps. The figures are estimates,
from the global-route database of a build of commit e0af19a with
placement-estimated parasitics. ``make view-check`` holds every port to
5 ps.

=========================================  ========  =======  ========  =======
Ports                                      Setup SS  Hold SS  Setup FF  Hold FF
=========================================  ========  =======  ========  =======
``cap_ready``                              +3.1      -2.3     +0.9      -1.1
``lane_rx_*``                              +3.3      +1.1     +1.2      +0.3
``apb_paddr``, ``apb_pwdata``              +2.8      -1.6     +1.1      -0.6
``cap_valid``, ``cap_data``                +0.1      -0.1     0.0       0.0
``lane_tx_*``                              +0.1      -0.1     0.0       0.0
``apb_prdata``, ``apb_pready``,            +0.4      -0.4     +0.1      -0.1
``apb_pslverr``
=========================================  ========  =======  ========  =======

The cell name stays ``tm_part`` and ``lairg_tm`` in both revisions, and the
revision is chosen by the folder.

The tops' SPEF names ``|`` as its hierarchy divider. Their databases are
flat, and many cell and net names keep their module's prefix with a ``/``
(``u_east_quarter/_385_``), which is part of the name. A timer that reads
the netlist takes the file as it is. A session on a database that knows no
modules, as the B top's (rebuilt from A's placement in DEF), sets its own
divider to ``|`` while it reads (``scripts/flat_spef.tcl``): read with the
divider ``/``, the B top lost the wires of 2,254 nets and part of 2,035 more
(``report_parasitic_annotation`` on the release build of commit 3417396).
The partitions' names hold no ``/``, and their SPEF keeps the divider ``/``.

2 Outlines
==========

The table below gives the outlines. The die of each level is also its
abstract's size.

==============  ======================  ======================
Level           A                       B
==============  ======================  ======================
tm_part         173.880 x 104.760 um    173.880 x 98.280 um
lairg_tm        1408.536 x 132.570 um   1408.536 x 126.090 um
==============  ======================  ======================

The partitions stand in one row along the top's south edge at a pitch of
176.256 um with 2.376 um channels. B removes 24 rows (6.48 um) at the north
edge of each partition, and the top's band, its cells and its north pins
move down by the same amount.

3 Pins and budgets
==================

The lane ports stand on the south edge on M5, each at exactly the x of the
partition pin that it serves, and are the same in both revisions. The APB,
capture, clock, reset and test ports leave the north edge near its centre
on M5 at a pitch of 0.144 um. In B they keep their order and x and move
down with the edge. The pin files give every pin's name, direction, layer,
edge and position.

Port budgets count from the mean clock arrival of the top's registers. The
table below gives them.

=====================================  ===========  ==========  ==========
Ports                                  Clock        Input       Output
=====================================  ===========  ==========  ==========
``lane_rx_*``, ``lane_tx_*``           core_clk     0 to 330    0 to 375
``cap_ready``, ``cap_valid``,          core_clk     0 to 470    0 to 470
``cap_data``
``scan_*``                             core_clk     0 to 470    0 to 470
``apb_*``                              apb_pclk     0 to 5000   0 to 5000
=====================================  ===========  ==========  ==========

Figures are in ps, minimum to maximum. The resets are bounded to one core
period and carry no hold check.

4 Clocks
========

``core_clk`` (0.941 ns) and ``apb_pclk`` (10 ns) are asynchronous.
``core_rst_n`` and ``apb_presetn`` are asynchronous active-low resets,
synchronised inside the block. Inside the top, ``core_clk`` reaches the
eight partition clock pins through an H-tree of eight BUFx12 stages, and
the top's registers through a delay chain and a tree below the leaf of the
partition under them (top physical design, section 4). The table below
gives the routed arrivals of both revisions with the chip's source latency
at 0, from the clock figures script (``scripts/clock_figures.tcl``), one
corner a session: A's on the final database and SPEF of the clean run of
commit 3417396, whose A figures release 1.0 repeats to the last digit; B's on those of the
release build of commit 146a4ce, with the SPEF of commit b2e1bc9 (every
net annotated).

=============================  ===================  ===================
Arrival                        SS                   FF
=============================  ===================  ===================
A, partition clock pins        512.8 to 525.8 ps    339.9 to 349.7 ps
A, top registers               732.0 to 790.9 ps    467.3 to 509.6 ps
B, partition clock pins        507.0 to 526.8 ps    336.3 to 350.5 ps
B, top registers               732.4 to 797.9 ps    468.0 to 513.8 ps
=============================  ===================  ===================

Inside a partition the registers lie 200.3 to 267.1 ps (SS) behind its
clock pin, as its view's clock tree paths give.

5 Power
=======

The top's grid uses M7, M8 and M9 and reaches the partitions' M6 supply
straps through V6. It is fed from two square bump arrays on M9, each of
16 um pads at a pitch of 35.251 um (a fifth of the partition pitch), the VSS
array offset from the VDD array by half a pitch both ways. Every M9 strap of
the pad's net under a pad is a feed point. The static drop is shared as 0.5%
inside a partition and 2.0% in the top. Each SRAM is counted at 3 mW, so
the power and drop figures are estimates. The B grid is laid out again for
the lower die and keeps A's M8 phase against the south strip; B's bump rows
stand 5.40 um lower than A's (VDD rows at 8.01, 43.26, 78.51 and
113.76 um, VSS rows at 25.63, 60.89 and 96.14 um), which keeps them at A's
distance from the partitions' supply centre.

=========================  ======================  ======================
Figure (sign-off)          A                       B
=========================  ======================  ======================
Power (TT workload)        602.7 mW                602.7 mW
Drop inside a partition    VDD 0.42%, VSS 0.45%    VDD 0.42%, VSS 0.47%
Drop in the top            VDD 1.52%, VSS 1.87%    VDD 1.70%, VSS 1.93%
=========================  ======================  ======================

6 Scan and test
===============

In mode ``shift`` (``test_mode`` and ``scan_en`` at 1, both clocks at
10 ns) eight chains run from ``scan_in[j]`` through chain ``j`` of
partitions 0 to 7 and a segment of the top's own flip-flops to
``scan_out[j]``, with a lockup latch (DLLx1, open while the clock is low)
after every partition. The scan flip-flop SDFHx1 has only an inverting
output, so data inverts along a chain. The reset synchronisers are not in a
chain, and in ``test_mode`` they pass the reset pins through. The chains are
the same in both revisions.

7 Revision B
============

B changes no logic, pin order or lane pin. The partition is A's routed
database with its north strip cut off, its north pins lowered and the nets
that touched the strip rerouted, with hold repaired by buffers only. The top
is A's placed netlist with the band lowered, its grid and bump array laid
out again and its clock tree rebuilt on the B views, then routed and
repaired by sizing and buffers only. Its north edge, band and north pins
are 6.48 um lower; its lane pins are where A has them.

8 Not checked
=============

Figures that rest on the SRAM's typical-only timing view are estimates. No
check of the project analyses crosstalk, electromigration or antenna rules
(the kit has none). The sign-off DRC of the top runs on a sample of its
windows.

``make view-check`` compares the SS and FF views of both routed tops with
the top's own timing at every port (``runs/top_views.rst``, section 6, and
the clean run of ``runs/release_a950c81_clean.rst``, section 3). The tops'
TT views have not been compared with their own timing.
