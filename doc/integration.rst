=====================================
Lairg-TM integration notes
=====================================

1 Deliverables
==============

Lairg-TM is handed over as the top ``lairg_tm`` with its eight partitions
``tm_part`` hardened inside it. The views below are built by make from the
repository and are not committed. The table lists them with the target that
writes them.

=====================  ====================================================  ==============
View                   File                                                  Target
=====================  ====================================================  ==============
Partition GDS          build/tm_part/tm_part.gds                             ``make part``
Partition netlist      build/tm_part/views/tm_part.v                         ``make part``
Partition SPEF         build/tm_part/views/tm_part.spef                      ``make part``
Partition abstract     build/tm_part/views/tm_part.lef                       ``make part``
Partition Liberty      build/tm_part/views/tm_part_{SS,FF,TT}.lib            ``make part``
Top GDS, netlist       build/lairg_tm/                                       ``make top-gds``
Constraints            constraints/lairg_tm/, constraints/tm_part/           committed
=====================  ====================================================  ==============

Each Liberty view of the partition is written from the routed partition in a
session with that corner alone, from an SDC without a driving cell. A view
written with several corners loaded gives the fast view the slow
clock-to-output, which hides hold at the boundary.

2 Clocks and resets
===================

The block has two clocks, ``core_clk`` (0.941 ns) and ``apb_pclk`` (10 ns),
which are asynchronous. ``core_rst_n`` and ``apb_presetn`` are asynchronous
active-low resets, synchronised inside the block. The capture port and the
lanes are timed to ``core_clk`` and the APB port to ``apb_pclk``. The
crossings between the two clocks are the bridge's request and acknowledge,
each through a two-flop synchroniser, and the data that they qualify.

3 Pins
======

The lane ports stand on the south edge on M5, each directly above a port
buffer of the top and below the partition pin that it serves. The abutting
logical layer must place its own lane pins at the same x positions. The APB,
capture, clock, reset and test ports leave the north edge near its centre.
``doc/top_physical.rst`` gives the positions.

4 Power
=======

The top's grid uses M7, M8 and M9, and is fed from a bump array on M9. The
static drop is shared as 0.5% inside a partition and 2.0% in the top, 2.5% per
rail in all. Each SRAM is counted at 3 mW.

5 Test
======

In mode ``shift`` (``test_mode`` and ``scan_en`` at 1, both clocks at 10 ns)
eight chains run from ``scan_in[j]`` through chain ``j`` of partitions 0 to 7
and a segment of the top's own flip-flops to ``scan_out[j]``, with a lockup
latch at every hop between partitions. The scan flip-flop SDFHx1 has only an
inverting output, so data inverts along a chain. The reset synchronisers are
not in a chain, and in ``test_mode`` they pass the reset pins through.

6 B stepping
============

The partition keeps its northmost 6.48 um free of cells and macros, so the B
stepping can lower its north edge without moving a cell. Every south pin
keeps its position and layer, and every north pin keeps its order and x
position.
