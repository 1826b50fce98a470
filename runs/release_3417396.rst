==================================================
Whole sign-off from a clean checkout, commit 3417396
==================================================

1 Run
=====

``make signoff`` (``scripts/signoff_all.sh``) ran in a clean clone of commit
3417396 with an empty ``build/``, on a new machine, from 23:22 to 03:07
(3 h 45 min). One step was taken by hand: at 01:04, once B's global route
had ended, B's wait for A's detailed route was released, so that B's
detailed route ran beside A's (section 4). The script was changed to do
so itself in commit e4dd0f9. The branches and their results:

==================  =====================================================
Branch              Result
==================  =====================================================
tm_part flow        routed, 36 min
tm_part             SIGNOFF PASS: setup +9.2 ps at SS, hold +2.4 ps at FF
tm_part_b           SIGNOFF PASS: setup +9.3 ps, hold +5.1 ps
lairg_tm flow       router converged with 0 markers at its 18th
                    iteration (49 min, peak 24.0 GB); swap stage
                    -15.6 to +25.1 ps with 219 swaps, hold +15.8 ps
lairg_tm            SIGNOFF PASS, 28 checks
lairg_tm_b flow     router converged with 0 markers at its 13th
                    iteration (43 min, peak 25.7 GB); swap stage
                    -5.0 to +28.2 ps with 212 swaps, hold +9.2 ps
lairg_tm_b          SIGNOFF FAIL on ``ir`` alone (section 3), 28 checks
                    passed
checks (A), (B)     every own check passes (section 5)
handoff             all four configurations written
==================  =====================================================

The two partition runs gave the same figures as at commit a5af184, to the
last digit, and B's top gave the same swap-stage figures as its build at
commit dd70aef.

2 lairg_tm
==========

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4136 s
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS lairg_tm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures from its report:

==============================  ===============================================
Figure                          Value
==============================  ===============================================
Setup, func, SS                 +25.1 ps, ``u_east_quarter/part_cfg_req_addr[7]``
                                into ``u_part4/cfg_req_addr[7]``
Hold, func, FF                  +15.8 ps (a readout FIFO scan path)
Setup, shift, SS                +215.0 ps
Hold at SS (capture port)       +36.8 ps, ``cap_ready`` to ``cap_data[8]``
Slew at SS                      258.5 ps worst (limit 320 ps)
Clock slew at TT                47.19 ps, ``u_readout.current[0]`` (limit 60 ps)
Clock latency, skew (SS)        708 ps, 188 ps
Port skew, core_clk (SS)        36.2 ps (limit 47.05 ps)
Static drop                     VDD 1.52%, VSS 1.87% (limit 2.0%)
Power                           602.7 mW
DRC                             395 of the die's 1,974 windows
==============================  ===============================================

The run ran beside B's detailed route and took 69 min on six threads.

3 lairg_tm_b
============

The first run ended in SIGNOFF FAIL with 28 checks passed and one failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1634 s
           fail drop/VSS: 2.305 % (at most 2), 16.1 mV at u_part4 (792.396, 48.357)

VDD read 1.27%. It is the first run of B in which the partitions' power was
counted (the run at commit dd70aef lacked the partition runs). The drop
analysis draws each partition's current at the centre of its supply pins:
in A at y = 53.757 um, in B at 48.357 um, 5.40 um lower, since the cut took
the north strip's straps. B's bump rows are placed from the die's middle
and came down by half the strip, 3.24 um. The nearest VSS row above the
centre then stood 14.69 um from it against 12.53 um in A, and the nearest
VDD row 2.94 um against 5.10 um, which matches VSS reading worse and VDD
better than in A.

Commit 2f5c667 lowers B's bump rows by the difference, 2.16 um, so that
both rails stand against the partitions' centre as in A. The pads are feed
points of the analysis only: rerun by make, B's grid stage wrote the same
database byte for byte, every later stage of B was found unchanged, and
A's grid stage run with the new hook wrote the same database and sources as
before. A partial ``--only ir`` run on the same routed B database with the
new sources read:

.. code-block:: text

   drop/VDD 1.6994 % (at most 2), 11.9 mV at u_part7 (1321.16, 48.741)
   drop/VSS 1.9257 % (at most 2), 13.5 mV at u_part4 (792.396, 48.357)

Lowering the rows further would balance the two rails nearer 1.8%, but the
lowest VDD row already stands 8 nm inside the die's south edge and would be
lost. B's whole sign-off run on the new sources is in section 6.

4 Memory and schedule
=====================

B's detailed route was started beside A's, pinned to other cores, with
its out-of-memory score set to the highest, so that the kernel would stop
it rather than A's. A's route stood near 12 GB for its first 35 min and
then rose to 23 GB (peak 24.0 GB) for its last 10 min, while B's stood
at 10 to 13 GB; B's rose to 24.8 GB (peak 25.7 GB) in its last minutes,
after A's had ended. The lowest free memory, 3.0 GB, came at 01:42 with
B's route, A's sign-off run and one of that run's routing sessions
(7.5 GB) together. In the script's own order B's route would have met the
same sign-off run.
The route stages took 49 and 43 min, against 1 h 34 and 2 h 15 in the
working build at dd70aef.

5 Own checks
============

``make checks`` and ``make checks-b`` passed every check. Flat timing of
both levels' final netlists and SPEF:

==========  ===================  ===================
Run         A: setup, hold       B: setup, hold
==========  ===================  ===================
func, SS    +9.2 ps, +25.8 ps    +9.3 ps, +25.9 ps
func, FF    +152.8 ps, +2.4 ps   +160.6 ps, +5.3 ps
shift, SS   +215.0 ps, +25.8 ps  +223.0 ps, +25.9 ps
shift, FF   +507.4 ps, +2.4 ps   +510.8 ps, +5.3 ps
==========  ===================  ===================

Scan shift passed through all eight chains of both levels in both
revisions (top chains of 9,211 to 9,212 flip-flops), the four-state reset
run left 0 unknown control outputs, utilisation read 50.00% (A) and 53.34%
(B), the seven channels 2.376 um, and the SLVT share 0.62% in the partition
and 0.98% (A) and 0.95% (B) in the top. B's pin check passed: 292 south
pins unchanged, 224 north pins in A's order at A's x, lowered by 6.480 um.

Clock arrivals from ``scripts/clock_figures.tcl`` on each final database
and SPEF, one corner a session, with the source latency at 0:

=======================  =================  =================
Arrival                  A                  B
=======================  =================  =================
Partition pins, SS       512.8 to 525.8 ps  507.3 to 529.5 ps
Partition pins, FF       339.9 to 349.7 ps  336.0 to 352.1 ps
Top registers, SS        732.0 to 790.9 ps  732.2 to 798.3 ps
Top registers, FF        467.3 to 509.6 ps  466.7 to 513.2 ps
=======================  =================  =================

6 After the run
===============

On the run's build, at commit 2f5c667, make reran B's grid stage and found
the rest unchanged. The runs below followed, each into its own folder.

The first whole run of B on the new sources was started at 03:16 beside
``signoff run --release`` of ``lairg_tm`` and of ``tm_part_b``. The kernel
stopped it for want of memory at 03:26, after seven checks had passed (its
process held 14.3 GB), so three top-size runs side by side do not fit. It
was started again at 03:49, with the two release runs and a CI run marked
as the first to stop.

It ended in SIGNOFF PASS with 29 checks passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed
           drop/VDD 1.699 %, drop/VSS 1.926 % (at most 2)
   setup/func/SS 0.010269 ns (at least 0), u_east_quarter/part_cfg_req_addr[4]$_DFF_P_/QN to u_part7/cfg_req_addr[4]

Its other figures: hold +9.2 ps at FF, shift setup +223.0 ps, worst
slew 265.7 ps at SS, clock slew 39.35 ps at TT, latency 712 ps and
skew 199 ps at SS, port skew 39.1 ps, power 602.7 mW. Its setup slack
at SS is +10.3 ps where B's swap stage read +28.2 ps; A's two figures agree
to 0.1 ps, and the cause of B's gap has not been looked into.

``signoff run --release`` ended in SIGNOFF PASS for ``lairg_tm`` (29
checks) and for ``tm_part_b`` (29 checks).
