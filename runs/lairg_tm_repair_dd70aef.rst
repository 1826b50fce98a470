===================================================
Top slew, clock slew and routing repair, dd70aef
===================================================

1 Run
=====

Both tops were rebuilt from their clock stage at commit dd70aef, in the
working build, on the partition databases and views of the clean run of
commit a5af184 (``runs/release_a5af184.rst``). The partition sources did
not change between the two commits, so make found every partition stage
and every top stage up to placement unchanged. The A top was signed off at
commit a0596f9, which only takes the two slew rows out of
``signoff/pending``. This was not a run from a clean checkout.

The run answers the three misses of the a5af184 top and B's last router
marker:

=====================  ==================================  ==========================================
Miss at a5af184        Cause                               Change (commit 065ccd3)
=====================  ==================================  ==========================================
Slew 358, 345 ps (SS)  bus coupling left out of the        ``repair_design -max_wire_length 100``
                       routed estimate on partition        after global routing
                       outputs of 123 and 126 um
Clock slew 60.99 ps    one leaf of group 3 spread over     registers past 35 um from their leaf
(TT)                   100 um                              buffer get a sibling buffer
Setup -2.9 ps (SS)     nets named as instances hid         already fixed in the swap stage
                       their parasitics from the swaps     (``route_fix.tcl`` renames them)
B marker (M3 spacing)  via from the first M2 track         30 nm M3 blockage along each
                       above a partition, 13 nm from       partition's north edge
                       its M3 blockage
=====================  ==================================  ==========================================

The first global route with cut wires left the capture registers at
-5.4 ps of hold, since the last setup pass removed buffers on
``cap_ready``'s cone. That run was stopped at the start of detailed routing,
and hold is now repaired last, with buffer removal kept out of the setup
passes that follow a hold repair.

2 Flow figures
==============

The table below compares the stages of both tops with the a5af184 top.

==============================  =============  =============  =============
Figure                          A, a5af184     A, dd70aef     B, dd70aef
==============================  =============  =============  =============
Wires cut (buffers inserted)    none           2,160 (2,199)  2,151 (2,183)
Global route setup (SS)         -16.8 ps       -18.6 ps       -16.2 ps
Global route hold (FF)          +10.9 ps       +18.9 ps       +12.6 ps
Estimated slew over 320 ps      2 pins         none           none
Router violations, iteration 0  8,247          7,960          8,221
Router converged                25th           11th           16th
Detailed route time, peak       2 h 04, 19.6   1 h 34, 21.6   2 h 15, 25.7
memory                          GB             GB             GB
Swap stage, setup before/after  -3.3 / +23.9   +0.7 / +25.5   -5.0 / +28.2
Swap stage, hold after (FF)     n/a            +9.4 ps        +9.2 ps
==============================  =============  =============  =============

B's detailed route ran beside A's and, for its first hour, beside a reroute
experiment (section 4), so its time is not comparable.

3 Sign-off
==========

A partial run of the ``clocks`` check on the A top read 42.6 ps of clock
slew at TT (``u_readout.current[0]``), against 60.99 ps at a5af184, with a
latency of 708 ps and a skew of 203 ps at SS and a port skew of 39.1 ps.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed

The whole A run (commit a0596f9, ``-j 8``, 1 h 52) passed 28 checks and
ended in SIGNOFF FAIL on one:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 6701 s
   FAIL  levels       0 of 1 items passed
           fail tm_part: no run of its own has judged this GDS
   figures: setup_slack_ns=0.02549 hold_slack_ns=0.01564 wire_length_um=5.4704e+05 power_mw=7.3568

The partition's passing run of a5af184 lay in the clean clone's build, not
in the working build, so ``levels`` failed, and the ``power`` check counted
nothing inside the partitions (7.4 mW against 602.6 mW at a5af184). Its
power and IR-drop figures are therefore not valid. Both partition runs
were copied into the working build, with the same GDS byte for byte, and a
partial ``levels`` run then passed. The A run was started again; B's run
had passed its ``power`` and ``ir`` checks before the copy, so its power
and drop figures leave out the partitions too.

Shift setup read +206.2 ps at SS in the A run's reports.

4 Reroute from a fresh session
==============================

The reroute path of ``flow/top/route_fix.tcl`` still does not work, and
both tops here needed none. A session that clears the stored global-route
guides of every net except the ones to reroute no longer routes the whole
design again, but the router then stops (DRT-1231) on pins of untouched
nets whose wires end exactly on the edge of a first-pass tile (``net6902``
and ``net6880`` of B's a5af184 database), and with those nets added its
0th iteration took 45 minutes over the whole die and left 144 violations.
A repair on the routed database therefore needs the router's own session.
