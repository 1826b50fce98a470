=====================================
lairg_tm routing and sign-off run
=====================================

1 Run
=====

The top was taken from synthesis to GDS on the partition's routed views of
179.28 x 108.00 um, with the clock spine repeated every 30 um (clock tree run
record). Detailed routing on M2 to M7 took 48 min on four threads and ended
with no violation. Fill, extraction and the GDS followed, the partition's GDS
merged in. The sign-off command then ran every check but drc.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 575798 um.
   nets renamed apart from their drivers: 170
   SIGNOFF FAIL lairg_tm (not signed off): 16 passed; failed: equiv, rtl, macros,
     routing, ir, lvs, slack, clocks, electrical, sdc, constrained, levels, record;
     not run: drc

2 Causes
========

An earlier routed run of the same flow had split the bus ports in synthesis
(``splitnets -ports``), so that the netlists lacked the RTL's ports, and had
named new clock nets after their buffers, which Verilog rejects. Synthesis
now keeps the buses, and the final stage renames such nets.

While this run routed, the partition's views were replaced by those of a
173.88 x 104.76 um outline. The top's database still holds the old abstract,
so the partition LEF no longer matches it (529 differences) and the 4,122
nets at the partition pins are open in the merged GDS. The floorplan now
derives the channel from the partition width (2.376 um for the new outline,
die 1408.536 um wide), and the top must be rebuilt on the new views.

The shift-mode hold misses (-226.3 ps on 421 SI endpoints at SS) come from
the flow: its shift-mode repair read the shift constraints on top of the
functional ones, and read_sdc kept the functional false paths to the SI
pins. The functional mode now cuts those paths for setup only, so their hold
is repaired with the functional paths.

The strip's top VSS rail at y = 1.35 um touches each partition's M2
obstruction (8 shorts), and the strip's VSS at its west end reaches no feed
point (266.7% drop at hold11484). The floorplan now lifts the partitions
54 nm above the strip, which a floorplan and grid run on the new partition
views showed clear of the rail (die 1408.536 x 132.570 um, 656 vias on the
strip's top VSS rail). The VDD drop of 6.15% at u_part1, against the top's 2.0% share,
was not analysed.

3 Results
=========

The table below gives the sign-off figures of this run.

===============================  ======================================
Figure                           Value
===============================  ======================================
Setup WNS, func, SS / TT / FF    -176.2 / -4.3 / +85.6 ps
Hold WNS, func, SS / TT / FF     +0.7 / -28.7 / -41.5 ps
Setup WNS, shift, SS             +185.6 ps
Hold WNS, shift, SS / TT / FF    -226.3 / -198.6 / -181.3 ps
Clock latency, skew              1,046 ps, 332 ps
Placed cells (no fill, taps)     22,450, 3,276 um2
Hold buffers                     5,727
Wire length                      565,210 um
Router violations                0
Global routing overflow          0
Power (TT workload)              604.8 mW, 595.0 mW of it in the partitions
Static drop, VDD / VSS           6.15% / 266.7%
Bench, coverage, mutants         pass
Gate simulation, crossings       pass
===============================  ======================================

4 Not checked
=============

drc was not run, as the database must first be rebuilt on the partition's
current views. The sign-off ports of mode shift were judged against a
configuration that did not yet hold their entries. Flat timing across the
hierarchy was not run, and the figures above time the partitions by views
that no longer match the database.
