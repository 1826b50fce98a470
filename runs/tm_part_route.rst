=====================================
tm_part routing and sign-off run
=====================================

1 First routed run
==================

The partition was routed from the clock tree database with M2 reduced by
half and M3 to M6 by a quarter in global routing. Global routing ended with
no overflow, detailed routing with no violation after its repair passes,
and the final database was filled with decap and filler cells in the
flavour of their neighbours. Sign-off passed every layout, deck and timing
check on it except the static drop.

.. code-block:: text

   FAIL  ir     0 of 2 items passed
         fail drop/VDD: 1.346 % (at most 0.5), 9.42 mV at clkbuf_5_31__f_core_clk_regs (172.206, 62.91)
         fail drop/VSS: 0.90457 % (at most 0.5), 6.33 mV at clkbuf_leaf_158_core_clk_regs (167.616, 85.32)

2 Cause of the drop
===================

The worst drops lay in the row just below each SRAM's halo and at the edges
of the channels between the SRAMs, each at a clock buffer. The grid cut its
core M5 straps 2.16 um from every SRAM, the same distance as the placement
halo, so the last rail below an SRAM and the rails at a channel's edge had
no via to M5 nearby. They were fed along the 18 nm rails from straps up to
9 um away, at about 46 ohm/um in sign-off's resistances. Away from the
SRAMs the drop was 1 to 3.5 mV, against a limit of 3.5 mV (0.5% of 0.7 V),
with about half of it in the M2 to M5 via stacks and the V5 cuts.

3 Fix
=====

The grid now cuts the core straps 1.62 um from an SRAM, inside the
placement halo, so every rail keeps a via stack within one strap pitch. The
M5 strap pitch is halved to 2.7 um, which halves the current of each via
stack and the rail length between stacks. M5 carried 6% of the routing, so
the straps cost no overflow. The flow was run again from the floorplan.

4 Setup after the new grid
==========================

The first run on the new grid came out of global routing at -12.5 ps
(TNS -203 ps), again on the injector's counter into the edit masks, and the
flow's own extracted report read -3.2 ps after detailed routing. Setup
repair at global routing now keeps 10 ps in hand, because detailed routing
moved the slow corner by -10 to +13 ps against the routed estimate and the
hold buffers added after it take some of the margin. Global routing then
ended at +3.0 ps and the routed partition at +6.9 ps.

5 Results
=========

The table below compares the routed runs. The first and last columns are
sign-off's own figures from extracted parasitics, the middle one the flow's
report on its own extraction.

=============================  ============  ============  ============
Figure                         M5 5.4 um     M5 2.7 um     M5 2.7 um,
                                                           margin 10 ps
=============================  ============  ============  ============
Setup WNS func SS              +7.5 ps       -3.2 ps       +6.9 ps
Setup TNS func SS              0             -6.2 ps       0
Setup WNS shift SS             +5,422 ps                   +5,428 ps
Hold WNS func FF               +0.6 ps       +5.3 ps       +1.1 ps
Hold WNS func SS               +13.5 ps      +4.4 ps       +2.6 ps
Hold WNS shift FF              +0.6 ps                     +1.1 ps
Global route overflow          0             0             0
Router violations              0             0             0
DRC markers (judged)           0                           0
Static drop VDD                1.35%                       0.40%
Static drop VSS                0.90%                       0.47%
Power (TT, workload)           74.3 mW                     74.4 mW
Utilization, routed            46.6%                       46.7%
Placed cells (no taps, fill)   49,552                      49,798
=============================  ============  ============  ============

The last run took 20 min from global routing to the views on 8 threads,
most of it in detailed routing (506,172 vias, 296 mm of wire). Sign-off
passed every layout, deck and timing check on it.

6 Not checked
=============

The DRC deck ran on 40 of the die's 198 windows. The SRAM has a typical
view only, so its paths and its share of the power are estimates. The
netlist was synthesised before the deskew unit's last change, so sign-off's
comparison with the RTL and the gate-level runs of the delineation test
fail until the next full rebuild.
