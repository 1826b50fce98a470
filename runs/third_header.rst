===========================================================================
Third header of a bonded beat: RTL change, layout and sign-off
===========================================================================

1 Cause and change
==================

After an HEC error the hunt can find a header inside the same beat, so a
bonded beat can hold three headers, one or two of them with an HEC error.
The delineator's slot picker kept the first two headers of a beat, whatever
their HEC, and the third never reached the match rules, the injector, the
trigger, the histograms or the counters. At most two headers of a beat have
a correct HEC, so the slots now take the headers with a correct HEC and the
headers with an HEC error leave the delineator as counter events of their
own. A beat then brings up to three counter events. The steering gives the
two engines, in order, the slots' events, the oldest waiting HEC-error
event and the beat's HEC-error events, and an HEC-error event without an
engine waits in a queue of four (specification sections 4.1, 4.2 and 7.1 to
7.4, commit 2cdedfe). Synthesis gave 44,476 cells against 43,761 before.

The testbench's ``three_headers`` (commit 0c283e7) drives the beats of the
defect on partition 0. On the RTL of commit 795176f it fails with 40
errors, the first of them:

.. code-block:: text

   ERROR cycle 902: HopID 42 reads {bytes, packets} = {0, 0}, expected {8, 1}
   ERROR cycle 1445: u_part0 egress word 3 is 400402a1 (valid 1), expected 4004f2a1
   ERROR cycle 1815: INJ_FIRED reads 0 after the injection pass, expected 1
   ERROR cycle 2569: TRIG_OUT_TIME 0000_00000113 (was 00000113), expected 00000000_0000094e from trig_out in cycle n + 9
   ERROR cycle 4374: histogram 0 bins 1 and 0 read 0 and 0, expected 1 and 0
   ERROR cycle 6872: HopID 65 reads 0 HEC errors, expected 1
   BENCH FAIL (40 errors)

On the changed RTL it passes, and the other runs pass unchanged. The
existing random traffic never made a beat with three headers; the test
adds lone HEC errors to its own random part only.

2 Layout runs
=============

Every level was laid out again from the changed RTL. The partition needed
two fixes on the way, each found by a sign-off run and each put into the
flow as a stage change.

=======================  ==========================  ==========================
Partition run            Sign-off finding            Fix
=======================  ==========================  ==========================
2cdedfe                  static drop VSS 0.530%      SRAM clock buffers placed
                         (limit 0.5%) at the clock   across a VSS strap of
                         buffer of u_count1's SRAM   their row segment
                         B, at a row segment's end   (clock stage)
07aca27                  hold -0.19 ps at FF and     routed hold and setup
                         -0.88 ps at TT on two scan  repair after the swaps,
                         paths (flow read +5.0 ps    with B's repair script
                         before, -0.2 ps after)
=======================  ==========================  ==========================

The first sign-off run, on the layout of 2cdedfe, read:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1371 s
           fail drop/VSS: 0.52971 % (at most 0.5), 3.71 mV at clkbuf_sram_u_stats_u_count1_u_sram_b_u_mem (162.216, 93.96)
   figures: ... setup_slack_ns=0.007323 hold_slack_ns=0.000106 ...

The row segment of that buffer runs from x = 145.5 to 162.7 um between two
SRAMs. Its rails reach the M5 straps every 2.7 um up to x = 160.1 um, and
the buffer sat at 161.8 to 162.7 um. The drop along the segment read 0.05 mV
in its middle, 1.4 mV at the last via and 3.7 mV at the buffer. The clock
stage now moves each SRAM's clock buffer across the nearest VSS strap that
lands on its segment (2.05 um for that buffer, 0.05 to 2.32 um for the
others).

Until then A's only hold repair was the clock stage's, with a margin of
10 ps. On the layout after the move (commit 07aca27), the
flow's own final report read hold -0.2 ps at FF, and a sign-off run of the
slack check alone read:

.. code-block:: text

   fail hold/func/TT: -0.000883 ns (at least 0), scan_in[3] to stamp_delay[260]_reg/SI
   fail hold/func/FF: -0.000187 ns (at least 0), u_stats.u_count0.u_pipe.held[6]_reg/QN to rule_pay_mask[111]_reg/SI

A's flow now runs B's routed repair after the swaps (``10_repair.odb``):
21 cells new or resized, 42 nets rerouted in 977 s, 0 router violations,
and the flow's final report then read setup +18.9 ps at SS and hold +5.0 ps
at FF.

B's cut route stopped on the first new A database with DRT-1231 (pin
``framing_count[2]_reg/SE`` without an access point, a kept net far from
the cut). A second detailed route in the same session, after that net was
unrouted, left 97 violations (48 shorts) that 60 iterations did not clear.
The stage now ends with status 3 and the pins listed, and make runs it
again in a new session with those nets unrouted.

The top flows kept their placement over the new partition views, because
only the floorplan's restart key held the views (the floorplan database
was the same byte for byte). Every top stage's key now holds them.

3 Mutants and a listed miss
===========================

The first sign-off runs of the changed RTL left three survivors among the
partition's 50 mutants (29 of 30 and 18 of 20, above the bars):

- the carried payload compare of rule 4, bit 9 stuck at 0. The bench
  never gave a carried first payload word that differs from a rule's value
  in one masked bit. The lookahead run now walks every bit of such a word
  against every rule, one rule a pass in each partition. With sign-off's
  mutated netlist it fails on this mutant (``u_part3 rule 4: histogram 4
  bins 5 to 0 read 31 0 1 1 0 0, expected 32 and five 0``) and passes with
  none (commit 688a492). A first version of the walk used rule 5 alone and
  missed it.
- the reset of bank 0's readout register in the histograms, stuck inactive.
  It differs from the design only in the cycle after a reset of one cycle
  that falls on a readout take, and the top cannot send a request to the
  partition early enough after such a reset to see it. No test through the
  top reaches it. The histogram run now also reads fresh completions after
  its reset in mid-readout.
- the reset value of the delineator's hunt state, inverted. Every reset is
  followed by a break (the deskew is blind until a common idle run) before
  the first valid beat, and the break sets hunt in both, so no input tells
  the two apart.

Probing the second survivor with resets of one cycle in test mode during a
histogram readout found a design weakness: the partition leaves reset one
cycle after the top, because of the extra register on its reset input, so
a response that the partition registers at the top's reset edge reaches the
capture FIFO after the top has left reset. The stray word takes the
readout's reserved count below zero, and the next sweep then never issues
a request. ``+test=reset_pulse`` shows it and fails on the current RTL:

.. code-block:: text

   ERROR cycle 1304: 1 capture words after a reset of one cycle in mid-readout
   BENCH FAIL (1 errors)

It is kept in the testbench as a listed miss, outside the sign-off run
list, since only test mode allows a reset of one cycle. The RTL is not
changed for it here.

Specification section 10 now states that ``core_rst_n`` stays at 0 for at
least two ``core_clk`` cycles in ``test_mode``, so the reset of one cycle
that ``+test=reset_pulse`` drives lies below the stated shortest reset. The
test is not changed: it still fails on this RTL and stays in the testbench,
outside the sign-off run list. The project's testbench has no test of a
reset of two cycles in test mode.

4 Tops
======

4.1 First build
---------------

Both tops were placed, clocked and globally routed on the new partition
views by ``make signoff`` of commit ad22008, and were in detailed routing
when that run was stopped. Their global route read setup far below the
earlier builds (-16.2 to -18.6 ps at this stage):

=====================================  ==============  ==============
Figure, global route                   lairg_tm        lairg_tm_b
=====================================  ==============  ==============
Setup WNS at SS, after repair          -137.7 ps       -122.6 ps
Hold WNS at FF, after repair           +8.8 ps         +12.0 ps
Router violations, iteration 0         8,000           7,952
=====================================  ==============  ==============

In A's global route stage, setup repair reached -6.8 ps, then the second
hold repair mended a -3.7 ps miss at ``cap_data[39]`` with a delay cell on
a net of ``cap_ready``'s cone that every capture register shares
(``hold13480``, HB4xp67, 107 ps at SS), after which 72 capture registers
missed setup by up to 126 ps, and the setup repair that follows may not
remove hold buffers.

4.2 Cause
---------

The cause was read on a stand-in run of A (``make top-cts`` with the views
that the top flow makes from the placed partition, 7 threads, in a folder of
its own). Behind the port's buffer, ``cap_ready`` reaches each capture
register's gates along two branches. On that run's clock-stage database,
before its hold repair, the worst hold path of ``cap_data[59]`` ran
``input57``, ``_08116_``, two buffers and pin A2 of the AO21 ``_08780_`` to
the register, -23.3 ps at FF; that A2 pin had 221.6 ps of setup at SS,
while the register's D pin had 34.4 ps, since the long branch enters the same
AO21. A delay in front of A2 costs setup nothing; one on the net shared by
both branches, or on the register's own D net, costs both.

A first change kept every net that leads to more than one capture register
out of the hold repair. The repair then put its delays on the registers' D
nets, and on the stand-in run the setup repair after it started from
-150.0 ps at ``cap_data[55]`` and ended at -16.5 ps, with hold back at
-3.1 ps: the hold repair does not keep setup on the nets that it delays.
This change was not committed.

4.3 Change
----------

``flow/top/hold_nets.tcl`` (commits 3a982e7 and 7dc87c4) mends the capture
registers before the general hold repair, in the clock stage and twice in
the global-route stage: while a capture register holds less than 20 ps at
FF, a BUFx2 goes in front of the input pin of its worst hold path that lies
nearest the register and has at least 60 ps of setup at SS. The walk along
the path stops at the launching register or port, so no delay goes into a
clock tree (in a trial whose walk began at the path's start, each round
made the capture registers' clock about 19 ps later at SS, and 8 rounds
left as many registers short as the first). The general
hold repair then runs with every net of the cone under 100 ps of setup kept
whole. In mode ``shift`` no net of the cone is under that bound; the first
build of 3a982e7 stopped there with an error, and 7dc87c4 keeps no net in
that case.

=============================================  ==============  ==============
Figure (build of 7dc87c4)                      lairg_tm        lairg_tm_b
=============================================  ==============  ==============
Capture hold buffers, clock stage              109 (7 rounds)  107 (6 rounds)
Clock stage after repair: setup SS / hold FF   -1.8 / +20.0    +0.6 / +20.0
Capture hold buffers, global route             15 and 0        40 and 0
Global route after repair: setup SS / hold FF  -14.0 / +17.6   -10.6 / +12.3
=============================================  ==============  ==============

5 Sign-off of the build of 7dc87c4
==================================

``make signoff`` (``scripts/signoff_all.sh``) was started at commit
3a982e7 in the working checkout, on a ``build/`` that held the partition's
stages up to placement from earlier runs (their content keys unchanged).
The partition, its ECO to B, both partitions' record runs, B's top to global
route and B's detailed route ran as the script runs them. A's clock stage
stopped on the shift-mode case of section 4.3; after commit 7dc87c4 A's
branch was continued by hand with the script's commands (``make
top-route``, ``make top-gds``, ``signoff run signoff/lairg_tm.toml
--record -j 6``, then ``make -k checks``). The ``--release`` runs of both
partitions ran beside the build, each pinned to cores 8 to 14 with ``-j 4``.

.. code-block:: text

   SIGNOFF PASS tm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tm_part_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tm_part_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The last two lines are the ``--release`` runs. Both record runs wrote
``runs/signoff.csv`` byte for byte as committed at 1530f6a: the partition
layouts of this build equal those of ad22008 in every recorded figure.

A's detailed route ended with 0 router violations after 12 iterations
(its first took 43 minutes beside B's route and the partition
runs), and its swap stage swapped 232 cells.
Its record run began at 04:15. When it was last read it had passed 25
checks and failed none:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, crossings, bench, coverage,
         gatesim, placement, power, rtl, grid, macros, parasitics,
         electrical, slack (36 of 36 items), corners, lvs, ir, exceptions,
         clocks (16 of 16), constrained, sdc, routing

Sign-off's own timing reports of that run read setup +21.2 ps at SS and
hold +16.1 ps at FF in mode ``func``, shift setup +229.8 ps at SS, and its
static analysis a drop of 1.53% on VDD and 1.88% on VSS. Its DRC had
finished 49 of 395 windows 33 minutes after it began, which at that rate
needs about four hours more, and its mutants had not run; so A's top has
no verdict, no record row and no own checks from this build. The flow's
own final report, with both corners in one session, read hold -9.2 ps at
FF from ``u_west_quarter/time_out[10]`` into ``u_part2``'s ``tb_time[10]``
(and -7.1 ps into ``trig_in``), where sign-off's hold check, one corner a
session, passed. The difference was not traced.

6 Sign-off of the tops
======================

The build folder of section 5 was kept, and every stage key of both tops
was unchanged at commit 7ba1f0e, whose changes after 7dc87c4 are to
documents and records only, as are those of the commits below. The runs:

- ``make topb-gds`` at 7ba1f0e on cores 7 to 14: B's detailed route
  ended with 0 router violations after its 25th optimization iteration,
  in 6,513 s (2 violations from the 10th iteration to the 24th); the
  reroute stage found 0 markers, and the swap stage swapped 194 cells.
- ``signoff run signoff/lairg_tm.toml --record -j 6`` at 7ba1f0e on cores
  0 to 6: SIGNOFF PASS, 29 checks, in 2 h 24 min.
- ``make -k checks`` at a7ced96 on cores 11 to 14: every check passed.
- ``signoff run signoff/lairg_tm_b.toml --record -j 7`` at 0f69934 on
  cores 7 to 14: SIGNOFF PASS, 30 checks.
- ``signoff run signoff/lairg_tm.toml --release -j 6`` at a7ced96 on cores
  0 to 6: SIGNOFF PASS, 30 checks.
- ``signoff run signoff/lairg_tm_b.toml --release -j 7`` at dadf59d on
  cores 7 to 14: SIGNOFF PASS, 31 checks.
- ``make -k checks-b``, then ``make handoff`` and ``make view-check`` of
  both tops (the commands of ``scripts/signoff_all.sh``), at dadf59d and
  a7ced96 on cores 11 to 14: every check passed.
- ``.ci/run`` on a clean clone of dadf59d with an empty ``HOME``, pinned to
  cores 0 to 6 beside B's ``--release`` run: status 0 in 1,337 s.

.. code-block:: text

   SIGNOFF PASS lairg_tm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lairg_tm_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS lairg_tm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lairg_tm_b: 31 passed; not applicable: antenna, rebuilt, faults

The last two lines are the ``--release`` runs, whose record checks passed
every item against the rows that the record runs wrote. Figures of the record runs
(sign-off's report of each):

==========================================  ==================  ==================
Figure                                      lairg_tm            lairg_tm_b
==========================================  ==================  ==================
Setup at SS, mode func                      +21.2 ps            +26.3 ps
Hold at FF, modes func and shift            +16.1 ps            +9.4 ps
Shift setup at SS                           +229.8 ps           +226.6 ps
Slew at SS, worst pin                       269.6 ps            261.7 ps
Clock slew at TT                            38.52 ps            41.09 ps
Port skew, core_clk at SS                   34.5 ps             42.0 ps
Static drop VDD / VSS                       1.53% / 1.88%       1.71% / 1.94%
Power                                       606.4 mW            606.4 mW
DRC windows, markers judged                 395 of 1,974, 0     367 of 1,833, 0
Router violations                           0                   0
==========================================  ==================  ==================

The one surviving mutant of both tops is the same: a carry-propagate bit
(bit 76) of a histogram adder in ``u_part6`` held at 0. No test of the
project's testbench reaches it; none was added, since the testbench is an
input of every sign-off run above.

``make -k checks-b`` on B's: flat setup +15.3 ps at SS and hold +5.1 ps
at FF in mode func (setup +226.6 ps and hold +5.1 ps in shift), the same
chain lengths and shifts, channels of 2.376 um, SLVT 0.61% and 0.87%,
utilization 54.06% on 173.880 x 98.280 um, B's 516 pins against A's (south
unchanged, north lowered by 6.480 um). ``make view-check`` found every
input and output check of each top's Liberty view within 5 ps of the top's
own slack at SS and FF, the largest difference 3.6 ps in A and 3.0 ps in B.

``make -k checks`` on A's final databases: scan chains of 1,127 to 1,128
flip-flops in the partition and 9,298 to 9,299 at the top, every
flip-flop in a chain and every shift passing; the four-state reset run
with 0 unknown control outputs; the flat timing (both netlists and SPEF,
all eight partition instances) read setup +23.9 ps at SS and hold +5.0 ps
at FF in mode func, and setup +229.8 ps and hold +5.0 ps in mode shift;
partition utilization 50.68%, outline 173.880 x 104.760 um; channels of
2.376 um with no cell inside; SLVT 0.61% of the partition's cells and
1.04% of the top's; no buffer or inverter that drives nothing.

The flow's own final report of A read hold -9.2 ps at FF into
``u_part2``'s ``tb_time[10]`` (section 5); the flat timing, which reads
every partition instance's own netlist and SPEF, reads no hold path under
+5.0 ps, and sign-off's hold check passed, so that figure is not a miss
of the layout. What makes the flow's two-corner report differ was not
traced.

A's record run took 2 h 24 min: its DRC ran from about 16 minutes in to
2 h 15 min, at 1.2 windows a minute beside B's detailed route and at up
to 4.3 a minute once the router's load fell.
