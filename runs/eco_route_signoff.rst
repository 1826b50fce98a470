=====================================
ECO route trial through sign-off
=====================================

1 Runs
======

The partition trial of the ECO route was taken through B's stages after
its route and then through sign-off's routing, DRC and LVS checks. The
inputs are commit 63075b9 of main with the changes of section 4 in the
working tree, and the partition database of the rebuild by ``make part``
that ended at 01:20. Every OpenROAD and sign-off run used cores 7 to 10
and 4 threads, one run at a time.

.. code-block:: text

   make eco-route-trial-part ECO_CPUS=7-10
   make eco-route-trial-signoff ECO_CPUS=7-10
   taskset -c 7-10 signoff run signoff/eco_route_trial.toml --only routing,drc,lvs -j 4 \
       --out build/signoff/eco_route_trial

``eco-route-trial-signoff`` copies the trial's routed database and runs
``eco/extract.tcl``, the hold and setup repair of ``eco/repair.tcl`` up to
its legalised cells (``flow/eco_route_trial_repair.tcl``), the ECO route on
the repair's nets, ``eco/final.tcl`` and the GDS stream, all in
``build/eco_route_trial/tm_part/stages``. The repair's nets go through the
ECO route and not through B's plain detailed route, because that route
from a fresh session sweeps the whole partition and moves wires of nets
that the change never touched (section 1 of the ECO route's own record).
``eco/final.tcl`` names its files after B, and the target renames them to
``tm_part``. The configuration ``signoff/eco_route_trial.toml`` includes the
partition's locked limits and common settings and reads the trial's final
database, its GDS and ``build/tm_part/1_synth.v``.

2 Before the fix
================

The trial gave the recorded result again: 9 nets rerouted, no router
marker, and 54 checker markers in the box of the rerouted wires where the
input read 47.

.. code-block:: text

   reroute: 9 nets to reroute, 49198 nets held, 468534 stored guides removed
   reroute: 9 nets rerouted, 0 other nets changed, 0 markers, 127 s
   eco trial partition after: 54 markers in the box 51.44 28.01 107.10 59.06 um
   eco trial partition before: 47 markers in the box 51.44 28.01 107.10 59.06 um
   PASS rerouted nets: 9 of 49207 wires changed, all on the 9 rerouted nets

The repair found 7 hold endpoints under its 5 ps margin at FF and put in
7 BUFx2. The ECO route of its 14 nets ended with one short that the router
could not clear, because the other net was held.

.. code-block:: text

   repair before: setup 10.5 ps (slow), hold 6.3 ps (slow), 2.4 ps (fast)
   [INFO RSZ-0032] Inserted 7 hold buffers.
   reroute: held nets at markers, to be rerouted by another run: {u_stats.u_count0.u_pipe.g_lane\[2\].u_add.sum\[10\]}
   reroute: 14 nets rerouted, 0 other nets changed, 1 markers, 201 s

Sign-off counts every corner-spacing marker between a rerouted and a held
wire. Its routing check failed on the 7 markers of the trial, on 3 more of
the repair's route and on the short, and LVS failed on the short. DRC
passed.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 82 s
           fail shorts: 1 shorts: net10033 to u_stats.u_count0.u_pipe.g_lane[2].u_add.sum[10]
   FAIL  routing      4 of 8 items passed, 392 s
           fail rules/Corner_Spacing/M2: 5 in .../routing/violations.txt: _00313_ and _13175_ at 86.609 38.943 um,
                _02802_ and net2177 at 80.725 39.051 um, _02802_ and net2781 at 87.257 39.321 um and 2 more
           fail rules/Corner_Spacing/M3: 5 in .../routing/violations.txt: _00748_ and net2309 at 124.767 79.248 um,
                _02703_ and _13281_ at 87.183 39.499 um, _02802_ and _27260_ at 79.803 39.211 um and 2 more
           fail rules/Short/M2: 1 in .../routing/violations.txt: net10033 and
                u_stats.u_count0.u_pipe.g_lane[2].u_add.sum[10] at 42.953 65.385 um
   PASS  drc          3 of 3 items passed, 602 s
   SIGNOFF FAIL eco_route_trial (not signed off): 1 passed; failed: routing, lvs

3 Cause
=======

The router and its checker take no account of special wiring. The trial's
routed database read 22 markers in a box around the rerouted wires (81.44
to 94.00 um by 37.01 to 42.00 um). The same database with every other net
held as special wiring, as the ECO route holds it, read none, although the
wires were the same. The router therefore routed the changed nets as if
the held wires were not there. At the 7 markers a rerouted wire's end, via
or patch came within the 20 nm corner spacing of M2 and M3 to the corner
of a held via or wire.

A second fault was found on the way. The held copies were built with the
wire path iterator, which skips the router's patches (the RECT entries of
a wire). The partition holds 82,311 patches on 31,882 nets, none of which
stood in the held copy. One of the 7 markers lies at such a patch.
Copying the patches alone did not remove any marker, because the router
still does not check against the copy. That run gave the same 7 markers
and one more, and it was stopped by a signal from outside after 10 minutes
of a second run that rerouted the 13 nets at the markers. That second run
was stuck at one marker from its third iteration.

The short of the repair's route is the other face of holding. A new hold
buffer's net needed the track of a held M2 wire, which the router may not
move.

4 Fix
=====

The route now makes the held wires visible to the router near the change,
and takes a second look with the checker after it.

- The held copy includes the router's patches (``reroute_wire_patches``).
- After the global route, every held net with a shape within 1 um of a new
  guide also stands as routing obstructions, one for each of its shapes on
  M2 and above (``reroute_obstruct``). The router checks obstructions,
  including corner spacing. Vias onto M1 pins are left out, so that pin
  access does not change. The obstructions are removed when the wires are
  released.
- The macro ``eco_route`` in ``flow/eco_route.mk`` runs the route, then a
  check in a fresh session (``flow/eco_route.tcl`` with ``ECO_ROUTE_CHECK``)
  on the box of the rerouted wires and 1 um beyond. The nets of every
  marker at a rerouted wire are rerouted by a further run, the rest held,
  and there are at most two such runs.

Without ``ECO_ROUTE_CHECK`` the stage script runs as before. The top's
``route_fix.tcl`` also uses ``reroute``, but in release 1.0.1 it finds no
marker and returns before any of the new code. Every net that the route
changes is still in its list. The further runs add their nets to
``reroute_nets.txt`` with the reason ``at a checker marker``, and the check
compares the first run's wires with the last run's.

.. code-block:: text

   reroute: 2133 held nets near the new guides also stand as obstructions
   reroute: 9 nets rerouted, 0 other nets changed, 1 markers, 904 s
   eco route check: 44 markers in the box, 0 at rerouted wires, 0 nets to reroute
   eco trial partition after: 47 markers in the box 51.43 28.01 107.10 59.06 um
   eco trial partition before: 47 markers in the box 51.43 28.01 107.10 59.06 um
   PASS rerouted nets: 9 of 49207 wires changed, all on the 9 rerouted nets

   reroute: 824 held nets near the new guides also stand as obstructions
   reroute: 14 nets rerouted, 0 other nets changed, 2 markers, 271 s
   eco route check: 49 markers in the box, 1 at rerouted wires, 2 nets to reroute
   reroute: 2 nets rerouted, 0 other nets changed, 0 markers, 85 s
   eco route check: 48 markers in the box, 0 at rerouted wires, 0 nets to reroute
   PASS rerouted nets: 15 of 49214 wires changed, all on the 15 rerouted nets

The first block is the trial and the second the repair's route, in which
the held net of the short and the buffer's net were rerouted together in a
second run. The trial's remaining router marker is an end-of-line keep-out
on M2 at 80.684 38.970 um between ``_02802_`` and an obstruction. An
obstruction box ends where its wire goes on, so the router saw a line end
that the wire does not have. The checker found no marker there once the
wires were released, and sign-off passed, but the router spent 45
iterations and 13 minutes on it. The box of the trial moved by 10 nm
because the rerouted wires' patches now count in it.

The rerun sign-off passed all three checks.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 100 s
   PASS  routing      6 of 6 items passed, 350 s
   PASS  drc          3 of 3 items passed, 640 s
           note: the deck ran on 40 of the die's 198 windows; --seed draws others
           note: 23725 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL eco_route_trial (not signed off): 3 passed

5 Result
========

The table below compares the trial and its sign-off before and after the
fix. Slacks are the flow's own figures from ``eco/final.tcl``, since
sign-off ran no timing check.

==============================================  ====================  ====================
Figure                                          Before                After
==============================================  ====================  ====================
Nets rerouted by the trial                      9                     9
Trial route (make's figure)                     136 s                 939 s
Router markers at the end of the trial route    0                     1 (false, section 4)
Checker markers in the trial box (47 before)    54                    47
Hold buffers added by the repair                7                     7
Nets rerouted after the repair                  14                    16 (14 and 2)
Repair route, all runs                          214 s                 444 s
Router markers at the end of the repair route   1 short               0
Setup WNS, SS                                   +10.5 ps              +8.5 ps
Hold WNS, FF                                    +5.0 ps               +5.0 ps
Sign-off routing                                FAIL                  PASS
Corner-spacing markers (M2, M3)                 5, 5                  0, 0
Shorts                                          1                     0
Sign-off ``router_violations``                  11                    0
Sign-off DRC                                    PASS                  PASS
Sign-off LVS                                    FAIL (1 short)        PASS
==============================================  ====================  ====================

The setup slack of the touched path fell from +10.5 to +8.5 ps because the
router took another path for its nets with the obstructions in place. The
whole make targets took 6 and 8 minutes before the fix and 20 and 12
minutes after it, and each sign-off run 11 minutes.

6 Not run or not checked
========================

Sign-off ran only its routing, DRC and LVS checks. Timing, electrical,
antenna, power, IR drop and the logic checks were not run on the trial,
whose database is not a release candidate. The DRC deck ran on 40 of 198
windows, as sign-off draws them for a die of this size.

The top trial was not run again with the fix, and its own corner-spacing
markers stay unchecked by sign-off. The third run of the check loop was
never reached. The release 1.0.1 top and partitions were not rebuilt to
confirm that their databases are unchanged.

The false end-of-line marker against an obstruction makes the router run
its full count of iterations, and the trial's route took 7 times as long
as before. Merging each net's obstruction boxes would remove it, and was
not tried.

The run of the patch copy alone was ended by a kill meant for another
reroute on the machine, which matched its command line, and it was not
repeated. Rerunning
``eco-route-trial-part`` removes the stages folder, so the database before
the fix no longer exists. Its reports are kept in
``build/eco_route_trial/runs``. The comments of the changed flow files were
reworded after the runs, with no command changed.
