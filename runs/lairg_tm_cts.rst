=====================================
lairg_tm clock tree run
=====================================

1 Cause
=======

The first clock tree run left the eight partition clock pins on the clock
net, so the tree builder made them a macro tree of their own beside the
register tree. The macro tree reached the partitions 370 ps apart, and the
builder then put 14 delay buffers (350 ps) ahead of the whole register tree
to balance it against the partitions' insertion delay. The top registers
ended between 339 and 1,102 ps, and hold repair stopped at the buffer limit.

.. code-block:: text

   partition pins  832 682 461 615 614 460 676 827   (ps, u_part0 to u_part7)
   top registers   p10 915  median 976  p90 1010  max 1131
   [ERROR RSZ-0060] Max buffer count reached.

A second run that joined each partition pin to the nearest tree buffer of
the right latency picked buffers hundreds of microns away, and a single net
from the root to all eight pins, repeated by ``repair_clock_nets``, spread
them from 376 to 614 ps.

2 Fix
=====

The partition clock pins are taken off the net while the tree is built. A
spine of BUFx12 repeaters, one every 90 um along the band's bottom edge,
feeds them from the clock pin's buffer. Each pin takes a chain of BUFx4
stages that brings it to the arrival of the farthest pin, and one more pass
after legalisation trims each chain toward the mean. The register tree then
starts behind 12 BUFx4 stages, so that its median register sits the
partition's mean internal latency (253 ps, from the view's clock tree paths)
behind the mean partition pin.

3 Results
=========

The table below gives the slow corner for setup and the fast corner for
hold, with placement parasitics.

==============================  ===================  ====================
Figure                          First run            Final run
==============================  ===================  ====================
Partition clock pins (SS)       460 to 832 ps        692 to 730 ps
Top registers (SS)              339 to 1,102 ps      473 to 1,077 ps
Setup WNS before repair         -803.9 ps            -108.7 ps
Hold WNS before repair          -285.7 ps            -86.2 ps
Hold endpoints before repair    2,443                1,401
Hold buffers                    3,902, stopped       6,919
Setup WNS after repair                               -159.0 ps (TNS -8,670 ps)
Hold WNS after repair                                +9.9 ps
==============================  ===================  ====================

The worst setup paths after repair run from ``cap_ready`` to the capture
registers, whose hold at the fast corner took nine hold buffers each.

4 Spine spacing
===============

The routed database of this run, extracted, missed hold by up to 110 ps at
the fast corner, mostly on lane inputs into the partitions.

.. code-block:: text

   lane_rx_data[391] -> u_part3/lane_rx_data[7]   fast corner, min
    360.2  clock network delay (propagated)       port reference
    350.5  clock network delay (propagated)       u_part3/core_clk
    117.6  library hold time
    -86.8  slack (VIOLATED)

The spine with repeaters 90 um apart is bound by its wires, so it sped up
less than the register tree at the fast corner, and the partitions' own
trees scale less than the top's too. The spine was rebuilt with a repeater
every 30 um. The table below compares the two spines at the placement
estimate.

==============================  ===================  ====================
Figure                          Spine at 90 um       Spine at 30 um
==============================  ===================  ====================
Partition pins on the spine     137 to 711 ps        185 to 839 ps
Partition pins after trimming   692 to 730 ps        835 to 851 ps
Register tree root delay        12 stages            18 stages
Hold buffers after the tree     6,919                5,697
Setup WNS after repair (SS)     -159.0 ps            -177.8 ps
Setup WNS at global route (SS)  -96.9 ps             -168.3 ps
Hold WNS at global route (FF)   +6.4 ps              +1.2 ps
==============================  ===================  ====================

5 Not checked
=============

The register tree itself was left as the tree builder made it. Its leaves
spread over 600 ps, which causes most of the hold buffers, and was not
repaired. The spine and register tree meet only at the clock pin's buffer,
so about 1 ns of each path is not common and the 5% derates weigh on every
path between the top and a partition. A trunk shared by both, with the top
registers hung on it near each partition, was not tried.
