=====================================================================
Release 1.0.1: whole sign-off of commit a950c81 from an empty build/
=====================================================================

1 Run
=====

The build was made in a clean clone with an empty ``build/`` and the
locked limits beside the checkout. It began as ``make signoff`` of commit
244f968 at 01:19 and ended at commit a950c81, which differs from 244f968
only in the top's swap stage (``flow/top/eco.tcl``, commit cd672fe) and in
run records. It was not one uninterrupted run of ``make signoff``; what
happened, in order:

#. ``make signoff`` (``scripts/signoff_all.sh``) of 244f968: the partition,
   its ECO to B, both partitions' sign-off with ``--record`` (SIGNOFF PASS
   at 02:17 and 02:50), A's top to GDS (03:24) and B's top to global route
   (02:58) ran as the script runs them. The locked limits were put beside
   the checkout only at 03:22, so both partition runs read ``lock`` as
   N/A; every later run compared them (``lock`` passed).
#. At 03:28 the kernel stopped B's detailed route for want of memory
   (``Killed``), beside A's sign-off, a trial of the ECO route on a copy of
   A's routed top, and two ``--release`` runs of the partitions that had
   been started beside the build. B's route was started again by hand from
   its global-route database in the same build (``make topb-gds
   TOPB_CPUS=7-14``); it converged with 0 markers after 8 iterations, in
   2,917 s.
#. A's sign-off at 244f968 failed one item, port skew at SS:
   ``port_skew/func/SS/core_clk: 0.051127 ns (at most 0.04705),
   cap_data[31]$_DFFE_PP_/CLK at 0.7571, mean 0.7059; 6 of 71 port
   registers over``. The script was stopped. The six registers are
   capture registers behind one BUFx2 of the clock stage, which delays the
   capture registers of a leaf (section 3).
#. Commit cd672fe gives such capture buffers their SLVT twin in the swap
   stage. The build's checkout was moved to a950c81. By the stage keys,
   which hash each stage's inputs, every stage up to the routed databases
   of both tops had the same inputs as at 244f968 and was kept; the swap,
   rail link, final, SPEF and GDS stages of both tops ran again.
#. The remaining steps of ``scripts/signoff_all.sh`` were then run by a
   driver with the script's own commands and log names: both tops'
   sign-off with ``--record``, ``make -k checks`` and ``make -k
   checks-b``, ``make handoff`` and ``make view-check`` for both tops,
   followed by ``--release`` of every level.

This build is therefore not a clean run of ``make signoff`` of a950c81
start to end, in one piece; the clean runs that followed are recorded in
``runs/release_a950c81_clean.rst``.

2 Verdicts
==========

The sign-off runs with ``--record`` on the release build:

.. code-block:: text

   SIGNOFF PASS tm_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tm_part_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lairg_tm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lairg_tm_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The partitions' runs were made at 244f968, whose partition inputs equal
a950c81's, and read ``lock`` as N/A because the locked limits were not yet
beside the checkout; the tops' runs were made at a950c81 and compared them.
The runs with ``--release`` are in section 5.

3 Port skew
===========

A's sign-off at 244f968 read every item but one:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1257 s
           fail port_skew/func/SS/core_clk: 0.051127 ns (at most 0.04705), cap_data[31]$_DFFE_PP_/CLK at 0.7571, mean 0.7059; 6 of 71 port registers over

The 71 port registers of core_clk are the capture registers behind
``cap_ready``, which the clock stage clocks one BUFx2 late (one BUFx2 for
each clock leaf that holds such registers) so that the capture port's
setup gains the delay. On the routed database, the capture registers'
clock arrivals at SS, with the SPEF of the build, fell in two sets: the
six registers behind ``clock_capture_77009`` and the six behind
``clock_capture_87010`` arrived at 803.2 to 803.9 ps and 798.5 to
799.8 ps, the others at 770.6 to 788.4 ps. A BUFx2 with six registers and
their wire is some 25 ps slower than one with a single register. The
placement stage's change (no mirroring) gave other leaves than at
release 1.0, where the worst read 36.2 ps.

The swap stage now gives a capture buffer whose registers arrive more
than 37 ps after the mean of the 2,172 core_clk registers at SS its SLVT
twin, before the setup swaps, which then see the earlier clock (commit
cd672fe). On the release build:

========================================  ================  ================
Figure                                    A                 B
========================================  ================  ================
Capture buffers swapped to SLVT           6                 12
Latest capture register after the mean    56.8 to 48.2 ps   44.6 to 38.8 ps
Swap stage, setup after its swaps (SS)    +25.0 ps          +25.2 ps
Sign-off port skew at SS                  43.2 ps           34.1 ps
Cells swapped in all                      235               219
========================================  ================  ================

The latest capture register is given before and after the swaps, in this
stage's session, against the mean of all 2,172 core_clk registers.

A's margin is 3.9 ps. An SLVT BUFx2 was the largest cut that needed no new
wiring; a buffer sized to its registers in the clock stage would need the
tops to be routed again.

4 Figures
=========

=================================  ======================  ======================
Figure                             A                       B
=================================  ======================  ======================
Setup, func (SS)                   +25.0 ps                +25.2 ps
Hold (FF)                          +17.2 ps                +10.8 ps
Setup, shift (SS)                  +228.2 ps               +218.0 ps
Worst slew (SS)                    265.3 ps                272.8 ps
Clock latency, skew (SS)           706 ps, 197 ps          717 ps, 196 ps
Port skew (SS), clock slew (TT)    43.2 ps, 40.10 ps       34.1 ps, 39.71 ps
Routing                            546,799 um, 0 markers   546,272 um, 0 markers
Cell area                          3,630 um2               3,610 um2
Power (TT workload)                602.6 mW                602.6 mW
Static drop                        VDD 1.52%, VSS 1.87%    VDD 1.70%, VSS 1.93%
DRC windows sampled, LVS           395 of 1,974, pass      367 of 1,833, pass
=================================  ======================  ======================

The partitions read the figures of release 1.0: tm_part setup +9.2 ps,
hold +2.4 ps, drop VDD 0.42% and VSS 0.45%; tm_part_b +9.3 ps, +5.1 ps,
0.42% and 0.47%.

B's swap stage now reads its SPEF with the divider ``|``: it read setup at
+25.2 ps after its swaps, and sign-off read +25.2 ps (at 3417396 the stage
read +28.2 ps where sign-off read +10.3 ps).

5 Release runs
==============

``signoff run signoff/NAME.toml --release`` on the same build, after the
record runs, each into an output folder of its own:

.. code-block:: text

   SIGNOFF PASS tm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tm_part_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lairg_tm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lairg_tm_b: 31 passed; not applicable: antenna, rebuilt, faults

Their ``record`` check compared every recorded figure and passed (19 of 19
items for each partition, 21 of 21 for each top). The partitions' first
release runs, started beside the build, were stopped by the kernel for want
of memory or by hand and were run again; B's top's first release run was
stopped by the kernel as well (a signoff process of 14.5 GB) and was run
again.
