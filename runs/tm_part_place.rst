=====================================
tm_part placement run
=====================================

1 Cause
=======

With ``NUM_RULES`` at 6 the partition was synthesised again and placed with
the unchanged flow. Setup repair stopped 126 ps short at the slow corner.
Every failing path started at the injector's fire counter and ended at the
edit masks or the injector's pending state. The counter decides both header
slots of a beat in one cycle, so its next value passes two chained 16-bit
increments and compares. ABC's stock script kept that as a ripple of 15
OR3 gates and 29 gates in all, far beyond what repair can recover.

.. code-block:: text

   u_injector.count[0]_reg/QN (SDFHx1_ASAP7_75t_L)     60.0
   _37885_/Y (OR3x1_ASAP7_75t_SL) ... _37996_/Y         667.1
   u_injector.pend_edit_reg/D                          1007.9
   -125.9   slack (VIOLATED)

2 Fix
=====

The synthesis script now gives ABC a script that balances sums of products
(``&if -g``) ahead of the same delay-driven mapping. The target of 880 ps
is unchanged, and a tighter target alone (780 ps) gave a netlist identical
to the first. The netlist shrank slightly and met timing before placement.

3 Results
=========

The table below compares the two runs, both with ``NUM_RULES`` = 6. The
netlist slack is from OpenSTA on the synthesised netlist with ideal wires
and no buffering of high fanout, the placed figures from the flow's own
report after setup repair.

=========================  ==============  ==============
Figure                     Stock script    Balanced
=========================  ==============  ==============
Cells at synthesis         44,202          43,507
Cell area at synthesis     5,781 um2       5,742 um2
Netlist WNS                -284.1 ps       +44.7 ps
Placed WNS (SS)            -125.9 ps       +11.1 ps
Placed TNS (SS)            -20,239 ps      0
Failing endpoints          247             0
Placed area, SRAMs in      8,264 um2       8,110 um2
Utilization                43%             43%
SLVT cells                 1,657 swapped   0
=========================  ==============  ==============

The whole chain from synthesis to ``7_place.odb`` took 5 min 33 s on 8
threads.

4 Not checked
=============

Hold was read with ideal clocks only (-9.4 ps at an SRAM input of counter
engine 1). Equivalence of the new netlist with the RTL is left to sign-off.
