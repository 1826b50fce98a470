==================================================
Whole sign-off from a clean checkout, commit a5af184
==================================================

1 Run
=====

``make signoff`` ran in a clean clone of commit a5af184 with an empty
``build/`` (``scripts/signoff_all.sh``). It was the first whole run with the
partition views' setup and hold arcs measured with the derates
(``flow/view_arcs.tcl``) and the partition's north inputs at 360 ps. The
branches and their results:

================  =====================================================
Branch            Result
================  =====================================================
tm_part flow      routed, 0 router markers at the 3rd iteration (65 min
                  beside the CI run)
tm_part           SIGNOFF PASS: setup +9.2 ps at SS, hold +2.4 ps at FF,
                  drop 0.45%, utilisation 50.0%
tm_part release   ``signoff run --release``: SIGNOFF PASS
tm_part_b         SIGNOFF PASS: setup +9.3 ps, hold +5.1 ps, drop 0.47%,
                  173.88 x 98.28 um, utilisation 53.3%
tm_part_b release stopped by hand after 20 min: with the B route and A's
                  sign-off it brought the machine to 7 GB of free memory
lairg_tm flow     router converged with 0 markers at the 25th iteration;
                  200 SLVT swaps, 89 rail links
lairg_tm          SIGNOFF FAIL on three items, below; 26 checks pass
lairg_tm_b flow   detailed route held to 30 iterations ended with 1
                  marker (``west_cfg_req_wdata[13]`` at ``u_part2``); the
                  reroute stage stopped on it (``no net``), so B has no
                  GDS and no sign-off from this run
================  =====================================================

2 lairg_tm misses
=================

.. code-block:: text

   fail setup/func/SS: -0.002904 ns, u_east_quarter/part_cfg_req_addr[5]$_DFF_P_/QN to u_part7/cfg_req_addr[5]
   fail slew/func/SS: u_east_quarter/_576_/B 0.3583 ns, u_east_quarter/_592_/B 0.3452 ns (at most 0.32)
   fail slew/func/TT (clocks): 60.987 ps (at most 60), cfg_req_valid[1]$_SDFF_PN0_/CLK; 2 of 2291 pins

The run ended in SIGNOFF FAIL with 26 checks passed and these three failed.
Hold at FF read +4.7 ps, scan shift setup +208.4 ps, clock latency 721 ps
and skew 188 ps at SS, power 602.6 mW. DRC, LVS, routing, grid, IR drop
(VDD 1.52%, VSS 1.87%), equivalence, bench, coverage and mutants passed.

Causes, as read on the routed database (sessions on copies of
``10_fix.odb``, ``10_eco.odb``, ``10_links.odb`` and ``11_final.odb``):

- Setup. The swap session read the ``cfg_req_addr[5]`` path at +43.5 ps
  and its worst path at +26.6 ps after swaps, where a session on the final
  database read -2.9 ps, as sign-off did. The only change between
  ``10_links`` and ``11_final`` that touches timing is that ``final.tcl``
  renames the 81 nets that carry an instance's name; before that, their
  extracted parasitics did not reach the timer, and these are the long
  repeated wires of the band (``wire4444`` drives 131 ps on this path).
- Slew. Two wires of 123 um from ``u_part6`` outputs to the east quarter's
  OR stages, driven by the partition's port buffer (209 ps at the pin),
  reach 358 and 345 ps at the far end. The slew repair after global
  routing works on estimated wires. A fork into ``u_part7/cfg_req_addr[6]``
  reaches 342 ps, which sign-off does not judge at a partition pin, but
  which lies far past the 120 ps at which the view's setup arc is measured.
- Clock slew at TT: two leaf pins of the ``cfg_req_valid`` registers, 1 ps
  over. Their leaf buffer ``clkbuf_leaf_48_clock_group_3`` (BUFx12 at
  x = 627 um) drives 11 sinks with 17.6 fF of wire, and the two registers
  stand 60 to 70 um west of it (x = 558 and 568 um); 67.5 ps at SS in a
  session on the copy below. The clock stage's leaf clusters span too far
  there; no fix was written.

3 Fixes written after the run
=============================

``flow/top/route_fix.tcl`` now renames the nets (``flow/top/names.tcl``)
before the swap stage's extraction, so that the swap stage sees the true
wires, and looks up a router marker's net with its bus escapes, which B's
reroute stage lacked. On a copy of this run's routed A database, the
reroute stage and the swap stage with the renaming gave:

.. code-block:: text

   route_fix: 81 nets renamed apart from their drivers
   eco before: setup -3.3 ps (SS), hold 5.9 ps (FF)
   eco after: setup 23.9 ps (SS), hold 6.5 ps (FF), 206 cells swapped

The swap stage's own session now reads the miss that sign-off read, and
its hold figure at FF falls from 15.6 to 5.9 ps for the same reason.

The rail link and final stages were then run on that copy, and
``signoff run signoff/lairg_tm.toml --only slack,electrical,clocks`` on the
result, with the partition views of this run: ``slack`` passes, 36 of 36
items (worst setup +23.9 ps at SS, worst hold +9.2 ps at FF in its
reports), and ``electrical`` fails on the same two slew pins. This is a
partial run on a database made outside ``make``, not a sign-off.

A slew repair was tried in the same stage on copies of both databases: it
buffers every input pin over 300 ps at SS near its driver (one
``BUFx12f`` a net), legalises and routes the touched nets again in the
session. On A it found 8 pins on 5 nets (the three above among them),
legalisation moved 37 placed cells, and 76 nets were unrouted. The
detailed router then reported 413,214 violations at 30% of its first
iteration and B's copy, with one net to route, 313,984; both were stopped.
The reroute of this stage therefore does not work from a fresh session,
which also means that B's one marker cannot be cleared by it. The slew
repair was taken out again; the two slew items and B's marker stay open.
None of these changes has been through a whole sign-off run, and the
clock slew item has no fix yet.

4 Own checks
============

``make checks`` on this run's A layout passed every check: scan shift
through all eight chains of both levels, the four-state reset run (0
unknown control outputs), utilisation 50.00% and outline 1.6598, the seven
channels at 2.376 um, SLVT 0.62% (partition) and 0.99% (top), and flat
timing of both levels' netlists and SPEF:

==========  ==================  ==================
Run         Setup (worst)       Hold (worst)
==========  ==================  ==================
func, SS    +6.0 ps             +22.8 ps
func, FF    +162.6 ps           +2.4 ps
shift, SS   +208.4 ps           +23.0 ps
shift, FF   +501.1 ps           +2.4 ps
==========  ==================  ==================

Flat timing now reads the ``cfg_req_addr[5]`` path into ``u_part7`` at
+6.0 ps where sign-off on the views reads -2.9 ps: the views' arcs are
measured at 120 ps of input transition and the pin sees 98 ps. The
own-check row of flat timing was removed from ``signoff/pending``; the two
slew items are listed there instead. B's checks did not run, and the
hand-off stopped for want of B's layout. The run's verdict table:

.. code-block:: text

   part ok, a_placed ok, a_routed ok, a_gds ok, part_b ok, b_groute ok,
   b_gds fail, signoff_tm_part ok, signoff_lairg_tm fail (slack, clocks,
   electrical), signoff_tm_part_b ok, signoff_lairg_tm_b not run,
   checks_a ok, checks_b not run, handoff fail: a layout is missing
