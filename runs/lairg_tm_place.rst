=====================================
lairg_tm placement run
=====================================

1 Cause
=======

The top was placed again on the partition's real outline, 179.28 x 108.00
um, first on a stand-in abstract of the placed partition and from the
second floorplan on the partition's routed views. The die became 1450.224 x
135.540 um. Every one of the 2,336 lane ports passed the floorplan's check
that it stands on an M5 track exactly under its partition pin.

The first placement with scan stitched ended far from the target. Three
causes were found in the paths.

.. code-block:: text

   -39432.8  scan_en -> u_part7 (stand-in view, 38.5 ns of setup on scan_en)
    -1313.0  req_wdata[6] (APB) -> output2505 -> scan_out[3], port cap 3.06 pF
    -1163.6  input1227 -> u_part0/scan_in[0], 620 um of unbuffered M5 wire, 3.5 ns slew
     -582.1  scan_lockup_7_0 -> u_west_quarter/part_trig_in[1] SI

The north port buffers were placed by global placement next to their loads,
up to 650 um from their pins, which left long unbuffered wires at the
ports. The partition views carry no slew limit, so ``repair_design`` did not
see the 3.5 ns slew at a partition pin. With ``scan_en`` freed for the whole
run, the stand-in view's unrepaired ``scan_en`` net and the scan paths timed
at the functional period took over setup repair. The APB segment ended chain
3, so an APB register drove ``scan_out[3]`` under the 941 ps crossing bound.

2 Fix
=====

Each north port buffer now stands under its pin in one of the band's four
top rows, fixed for global placement and freed for legalisation after
repair. The flow sets the kit's 320 ps slew limit on every pin. ``scan_en``
and ``test_mode`` are freed for electrical repair only, which gives both nets
buffer trees, and timing repair runs with each mode's case analysis. The APB
segment now stands ahead of the core segment of chain 3, behind its own
lockup latch on ``apb_clk``. Mode ``func`` cuts the chain paths by false
paths with a written reason, since the SI checks of SDFHx1 do not depend on
SE, and mode ``shift`` times them.

3 Results
=========

The table below gives the slow corner with ideal clocks and placement
parasitics.

==========================  ===============  ===============
Figure                      First run        Final run
==========================  ===============  ===============
Setup WNS (SS)              -39,432.8 ps     -0.5 ps
Setup TNS (SS)              -416,768 ps      -0.5 ps
Hold WNS (FF)               -25.3 ps         -19.5 ps
Buffers from repair_design  4,136            4,645 in 1,106 nets
Design area, partitions in  157,626 um2      157,737 um2
==========================  ===============  ===============

Stitching gave eight chains of 9,209 or 9,210 flip-flops, 2,097 core and
124 APB flip-flops of the top and 65 lockup latches.

4 Not checked
=============

Hold is not repaired at this stage. The layout of the band was not looked
at in pictures before the clock tree.
