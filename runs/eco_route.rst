=====================================
ECO route from a fresh session
=====================================

1 Cause
=======

A routed database keeps the global-route guides of every net. The final
partition database of the current commit holds 468,534 guides on its
49,206 routed nets. The reroute of ``flow/top/route_fix.tcl`` destroyed the
wires of the nets to reroute between ``global_route -start_incremental``
and ``-end_incremental`` and ran the detailed router. Destroying a wire
marks no net for the global router, so the nets kept their old guides, and
the detailed router then read the guides of every net. Its track assignment
laid wires over every guided net, wired or not, and every tile of the die
was routed again. A copy of the final partition with one net unrouted in
this way gave the full route's own figures:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     468534
   [INFO DRT-0184] Done with 216412 vertical wires in 7 frboxes and 162230 horizontal wires in 4 frboxes.
       Completing 50% with 0 violations.
       elapsed time = 00:07:08, memory = 8284.06 (MB).

That run was stopped in its first iteration, after 21 minutes of pin
access. On the top the same reroute had reported 413,214 violations at 30%
of its first iteration (run of commit a5af184).

Guides for the nets to reroute alone were not enough. With every stored
guide removed and the global router given only the four changed nets of
the trial below (48 guides, 36 wires of track assignment), the router still
took every wired net into each of its tiles. Pin access took 14 minutes and
each iteration swept the whole partition in 13 minutes (23 violations after
the first). That run was stopped in its second iteration.

2 Fix
=====

The ECO route is ``flow/reroute.tcl`` (procedures) and
``flow/eco_route.tcl`` (the stage, for either level). It takes a routed
database and a list of changed nets, and adds the nets that it finds: nets
without a wire, nets with a terminal that no shape of their wire touches,
and nets whose wire lies on M1 or M2 inside a cell with such a terminal (a
new, resized or moved cell). It then

- removes the wires of those nets and every stored guide, and gives the
  global router those nets alone;
- holds every other wired net as a special net, so that the router takes
  its shapes as fixed and never moves them: the wire is detached, a copy of
  its shapes stands in as special wiring, and the wire is attached again
  unchanged after the route;
- clears the pin access catalog, routes, and writes the nets rerouted, the
  router's markers and a signature of every wire before and after.

Two faults were met on the way. With a new and a resized cell in the
database, the router stopped at its end on a segmentation fault in
``io::Writer::updateDbAccessPoints`` (``dbITerm::setAccessPoint``), since
the catalog then mixed old access and cells without any. With only the
changed nets rerouted, one M2 short between the new buffer's net and the
held net ``_13175_`` was still there after 60 iterations, because a held
wire lay where the buffer now stands. The stage now adds the nets
whose wire lies inside a changed cell.

The router does not check corner spacing against special wiring. Its own
checker (``check_drc`` on the box of the rerouted wires, 5 um beyond them)
read 54 markers after the route where the input database read 47 in the
same box, and the 7 new ones are corner spacing between rerouted and held
wires. The other 47 lie on wires that the trial did not touch, and the
signed-off database has them too. Keeping the nets within 4 um of the new
guides as ordinary wires without guides, so that the router checks them
but cannot move them, was tried: the router then read 346 markers at 90%
of its first iteration on those wires, which it could not clear, and the
run was stopped.

``flow/top/route_fix.tcl`` now reroutes the nets at router markers through
the same procedure, without the search. With no marker it finds nothing to
reroute and writes the database unchanged, as before.

3 Trial
=======

``make eco-route-trial-part`` copies the final partition, takes the worst
setup path at SS, puts the two loads of ``_13281_`` off that path behind a
BUFx2 and upsizes its driver ``_37467_`` from AND2x2 to AND2x4, legalises
the two cells with every other cell locked, routes, and extracts before and
after. The run below was made on the partition database of the
investigation build of the current commit, on 4 threads of a loaded
machine.

.. code-block:: text

   eco trial partition change: _37467_ AND2x2_ASAP7_75t_L to AND2x4_ASAP7_75t_L, 2 loads of _13281_ behind a BUFx2
   reroute: 9 nets to reroute, 49198 nets held, 468534 stored guides removed
   [INFO DRT-0157] Number of guides:     235
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 0.
   reroute: 9 nets rerouted, 0 other nets changed, 0 markers, 327 s
   eco trial tm_part: route done in 349 s

The four changed nets were listed by the change, and the stage added five
whose wires lay inside the new buffer (four) or the upsized cell (one).
Pin access took 1 minute 18 s and the router converged in its fifth
iteration. The whole make target took 828 s, of which the route stage
took 349 s and each extraction with its timing about 4 minutes.

The table below compares the partition before and after the change.

=======================================  ==============  ==============
Figure (partition, extracted)           Before          After
=======================================  ==============  ==============
Worst setup slack, SS                    +9.2 ps         +10.5 ps
Worst hold slack, FF                     +2.4 ps         +2.4 ps
Setup through ``_37468_/D``, SS          +9.2 ps         +10.5 ps
Hold through ``_37468_/D``, FF           +134.1 ps       +133.7 ps
Nets rerouted                            ..              9
Wires changed on other nets              ..              0
Router markers at the end of its run     0               0
Checker markers in the box               47              54
Route stage                              ..              349 s
=======================================  ==============  ==============

The worst setup path before the change was the touched path, and it stays
the worst path after it. The worst hold path lies elsewhere. The box is
51.44 to 107.10 um by 28.01 to 59.06 um, the rerouted wires and 5 um around
them.

4 Checks
========

``scripts/check_reroute.tcl`` compares the wire signatures before and
after the route and fails when a wire changed on a net that was not
rerouted. The trial runs it on its own route, and then on the same files
with the first rerouted net left out of the list, where it must fail:

.. code-block:: text

   PASS rerouted nets: 9 of 49207 wires changed, all on the 9 rerouted nets
   eco trial tm_part: bad case, FAIL rerouted nets: 1 of 9 changed wires belong to nets that were not rerouted: _13280_

5 Top trial
===========

``make eco-route-trial-top`` ran on a copy of A's final top database of the
clean build of commit 244f968 (``ECO_TOP_DB`` and ``ECO_PART_BUILD`` set to
that build), on 4 threads beside the build's other branches. The trial took
the worst setup path at SS, put the two loads of ``net5119`` off that path
behind a BUFx2 and upsized its driver ``wire5119`` from BUFx6f to BUFx12f.

.. code-block:: text

   eco trial top change: wire5119 BUFx6f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, 2 loads of net5119 behind a BUFx2
   eco trial top change: 2 cells new or resized, 3 nets changed
   reroute: 25680 routable nets scanned in 11 s
   reroute: 11 nets to reroute, 25669 nets held, 223443 stored guides removed
   [INFO DRT-0157] Number of guides:     298
   reroute: 11 nets rerouted, 0 other nets changed, 0 markers, 240 s
   eco trial top: route done in 272 s
   PASS rerouted nets: 11 of 25680 wires changed, all on the 11 rerouted nets
   eco trial top: bad case, FAIL rerouted nets: 1 of 11 changed wires belong to nets that were not rerouted: _01486_

The three changed nets were listed by the change, and the stage added
eight whose wires lay inside the upsized buffer (four) or the new one
(four). The router read 48 markers after its first iteration and none at
its end, and its peak memory was 7.6 GB. The table below compares the top
before and after.

=======================================  ==============  ==============
Figure (top, extracted)                 Before          After
=======================================  ==============  ==============
Worst setup slack, SS                    +26.8 ps        +11.2 ps
Worst hold slack, FF                     +17.2 ps        +17.2 ps
Setup through ``load_slew5118/A``, SS    +26.8 ps        +11.2 ps
Hold through ``load_slew5118/A``, FF     +23.6 ps        +31.1 ps
Nets rerouted                            ..              11
Wires changed on other nets              ..              0
Router markers at the end of its run     0               0
Checker markers in the box               88              91
Route stage                              ..              272 s
=======================================  ==============  ==============

The change made the touched path 15.6 ps slower. The path starts at the
register ``u_readout.u_fifo.write_pointer[3]``, an SDFHx1 whose QN drives
``wire5119``; the BUFx12f has the larger input pin, the register's load went
from 2.9 to 5.0 fF, and its clock-to-output from 77.2 to 89.6 ps, while the
buffer itself gained nothing. The trial's change shows the route, not a
timing repair; it is the wrong repair for this path.

In the box of the rerouted wires (686.05 to 786.85 um by 101.95 to
121.73 um) the router's checker read 91 markers after the route and 88
before. Seven are new, all corner spacing between a rerouted net and a held
one (``net13334``, ``net13311``, ``net5119`` and the clock leaf
``clknet_leaf_34_clock_group_3`` against ``tb_centre[38]``), and four of the
old ones were on wires that the route replaced. The other 84 lie on wires
that the trial did not touch. The top's sign-off ``routing`` check, which
leaves out the checker's false markers at its tiles' edges, was started on
the trial's database and was stopped by the kernel for want of memory
beside the build (``openroad exited with -9``), so it is not known whether
sign-off counts the seven.

6 Not run or not checked
========================

``flow/top/route_fix.tcl`` found no marker to reroute in the clean builds,
so its reroute has not run on a top from the stage itself. The procedure as
that stage calls it (a list of nets, no search) was run on a copy of the
final partition: with an empty list it reported nothing to reroute and
changed nothing, and with one net (``_27695_``, its wire in place) it
rerouted that net alone in 113 s with no marker, and the check passed (1 of
49,206 wires changed).

The corner spacing markers of sections 2 and 5 (7 at each level) stay
open. No sign-off DRC was run on either trial's database.

The trials' databases are not sign-off candidates. Their fill was removed
and placed again, and no SPEF, netlist or view was written from them. Hold
was not repaired, and no stage after the route ran.
