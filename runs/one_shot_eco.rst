=====================================
One-shot ECO on both revisions
=====================================

1 Runs
======

The release 1.0.1 layouts of both revisions were rebuilt by ``make part``,
``make part-b``, ``make top-gds`` and ``make topb-gds`` from the current
checkout, whose partition and top flows equal those of release 1.0.1
(commit a950c81) file for file. No build of a950c81 was kept on this
machine, so the stage databases were not compared with one. The rebuilt
partition was signed off with ``--release`` on this build: SIGNOFF PASS,
29 checks, record 19 of 19, setup +9.2 ps and hold +2.4 ps as recorded.

The ECO stages of section 10 of the physical design document then ran on
each revision's final partition, one revision on cores 11 to 14 and the
other on cores 7 to 10, 4 threads each (``make eco1-tm_part``,
``make eco1-tm_part_b``). Three versions of the patch and its placement
were routed on A before the one below; sections 2 and 3 give what each
showed.

2 Trial of the first patch
==========================

The first patch took the shot into the enable term through an inverter
and an OR gate behind the shot register, and the register's output also
drove its own hold gate, the read-back of INJ_CTRL[14] and the next flop of
its scan chain. Routed and extracted, it missed setup by 65.6 ps at SS:

.. code-block:: text

   Startpoint: inj_shot_reg (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: edit_flip[107]_reg
        4   19.0  242.3  161.7  467.2 ^ inj_shot_reg/QN (SDFHx1_ASAP7_75t_L)
        1    0.5   45.6   19.9  487.1 v eco1_shot/Y (INVx1_ASAP7_75t_L)
        3    2.7   20.7   40.6  527.8 v eco1_enable_shot/Y (OR2x2_ASAP7_75t_L)
        2    1.0   18.7   16.1  543.9 ^ _37360_/Y (NOR2x1_ASAP7_75t_L)
                               -65.6   slack (VIOLATED)

The register's output carried 19 fF, most of it the wire to a scan
successor far away, and took 162 ps where the arming register on the
release worst path takes 114 ps with 10.9 fF. The patch now joins the
shot by one NAND gate with the enable register's inverse, and a buffer
beside each new flop takes its untimed loads and its scan successor.

3 Trials of the placement
=========================

With that patch and each tapped net taken from its nearest buffered copy,
setup at SS read -7.6 ps. The fire of slot 1 had been taken from the last
buffer of its tree (``place1665``, arrival 1,097 ps) where its source
arrives at 950 ps, and slot 1's block read -5.6 ps through the count
compare taken from ``_13308_`` (648 ps) where ``_13289_`` carries the same
term at 620 ps. A late signal (the fires and the mode terms) is now taken
from the net where it arrives first, off the release worst setup path,
whose slack a new load would cut.

Three router runs on that placement left four end-of-line keep-out markers
on M2 between two new nets, at the pins of two abutted new cells:

.. code-block:: text

   violation type: Lef58EolKeepOut
        srcs: net:eco1_shot_set_n net:eco1_shot_hold
        bbox = (75.3170, 43.3440) - (75.3430, 43.3620) on Layer M2

Each new cell now has four free sites on either side. The router also
spent its full 64 iterations on false end-of-line markers where a held
net's obstruction box ends (as in the ECO route's own sign-off record), so
its ECO runs stop at 20 iterations and the check on the real wires
decides what is rerouted again.

4 Third trial
=============

The table below gives the stage's figures of the third trial on both
revisions. The slacks
are those of the stage's own extraction and timing, at SS for setup and FF
for hold.

==================================  ==================  ==================
Figure                              A                   B
==================================  ==================  ==================
Cells added, resized, removed       18, 0, 0            18, 0, 0
Existing pins moved to new nets     9                   9
Nets rerouted                       87                  87
Router markers after its run        5                   5
Checker markers at rerouted wires   0                   0
Reroute check                       pass                pass
Route stage                         991 s               about 1,000 s
Setup WNS before, after             +9.2, +7.7 ps       +9.3, +9.5 ps
Hold WNS before, after              +2.4, +2.4 ps       +5.1, +5.0 ps
==================================  ==================  ==================

The router left 5 markers at the end of its run, and the check in a fresh
session found none at any rerouted wire, so no further run was needed. The
checker read 151 markers in the box of the rerouted wires and 1 um beyond;
none of them touches a rerouted wire. Their count on the release database in
the same box was not taken.

The worst setup path of A after the change runs from the port
``cfg_req_strb[1]`` to ``inj_one_shot_reg/D`` (+7.7 ps), through the
release decode of INJ_CTRL's second byte and the one-shot bit's load gate.
The table below gives the slack through the new cells and the moved pins
of A before and after the change.

=============================  ==============  ==============
Path through                   Setup, SS       Hold, FF
=============================  ==============  ==============
``_37360_/A`` (enable term)    +70.0, +9.6     +74.0, +87.0
``_37468_/A`` (enable term)    +49.7, +51.7    +126.0, +122.6
``_37641_/A`` (enable term)    +326.7, +327.9  +104.8, +99.9
``_37641_/B`` (slot 1 match)   +344.4, +12.6   +96.8, +104.4
``_57022_/A`` (slot 1 match)   +443.4, +87.0   +84.2, +91.2
``_57062_/A1`` (slot 1 match)  +660.4, +307.7  +68.5, +66.6
``_57113_/A1`` (slot 1 match)  +639.4, +269.7  +85.2, +83.8
read data bit 14               +154.7, +107.1  +40.0, +56.0
read data bit 15               +215.5, +185.6  +38.0, +51.3
``inj_shot_reg/D``             new, +73.9      new, +65.5
``inj_one_shot_reg/D``         new, +7.7       new, +78.3
slot 1 block                   new, +12.6      new, +66.6
=============================  ==============  ==============

The new flops hang on ``clknet_leaf_226_core_clk_regs`` in both revisions,
the nearest leaf whose path passes no clock gate and whose 20 sinks are on
neither worst path, 4.2 um from the new flops. ``inj_one_shot_reg`` goes
into chain 6 and ``inj_shot_reg`` into chain 7, each after the chain's
nearest flop, and all eight chains are then 1,117 flops long.

Every sink of that leaf was timed again on the release database and on the
routed one, at its data pin and through its output. The table below gives
the worst of the 20 sinks in A; B's are the same but for setup at the data
pin (+43.3 ps before, +42.8 ps after).

=====================================  ==============  ==============
Leaf sinks, worst of 20                Before          After
=====================================  ==============  ==============
Setup at the data pin, SS              +24.7 ps        +24.3 ps
Hold at the data pin, FF               +11.5 ps        +10.8 ps
Setup through the output, SS           +24.3 ps        +22.8 ps
Hold through the output, FF            +14.3 ps        +14.7 ps
=====================================  ==============  ==============

No sink moved by more than 1.3 ps of hold. The largest change, 45 ps of
setup through ``lfsr_state[3]_reg`` (+95.4 to +50.4 ps), is the new slot 1
block, which reads the LFSR compare, and not the leaf.

5 Names
=======

The first sign-off run of the routed ECO stopped in every check that reads
the netlist: seven patch nets bore the names of patch cells (the NAND3
``eco1_ctrl_write_n`` drives the net ``eco1_ctrl_write_n``), which Yosys and
Icarus read as one name space.

.. code-block:: text

   final.v:164280: ERROR: Cannot add cell `\eco1_ctrl_write_n' because a
   signal with the same name was already created

The final stage now gives such a net the suffix ``_net`` before it writes
the database, DEF, netlist and SPEF. No wire or cell changes.

6 First sign-off of the ECO'd partition
=======================================

The first run of ``signoff/tm_part_eco1.toml`` on A, with the patch of
section 4, failed three checks. ``frozen`` listed ``eco1_*`` under
``except`` while only the two new clock sinks change what it keeps, and the
table now names those alone. ``slack`` and ``equiv`` found faults of the
patch:

.. code-block:: text

   FAIL  slack   fail setup/func/SS: -0.00885 ns (at least 0), cfg_req_strb[1] to inj_one_shot_reg/D;
                 5 of 18383 endpoints miss, by 0.0216 ns in all
   FAIL  equiv   fail registers: 16 of 8936 registers' next states differ from the synthesised netlist:
                 u_injector.count[0]_reg, u_injector.count[10]_reg, ... and 11 more

The one-shot bit loaded its byte from the release decode of INJ_CTRL's
second byte, an AND3 that drives the byte's six field registers with a slew
of 194 ps, and the new load cost that net's registers their margin; the
stage's own timing, whose port budgets do not count from the tree as
sign-off's do, read +7.7 ps. The patch now decodes the write again in an
AND4 of the early write and address terms and the strobe.

Slot 1's block had taken slot 0's count term from ``_13289_``, which the
tap search had found equal to it in 4,096 random states. It is a partial
compare: on states one bit off the term it differs (count 0x8000 with a
limit of 0 or 1, count 0xFFFE with 0x7FFF). ``_13308_``, the first patch's
choice, is another. The tap search now puts a third of the counts, LFSR
states and request addresses one bit off their compares, which leaves
``_13374_`` and its buffer as the only nets that carry the term, and the
patch check runs a third set of states with the injector enabled, armed
and valid. That check fails with ``_13308_`` forced (``make
eco1-patch-bad``), where the earlier check had passed it.

7 Scan predecessor and slot 1's block
=====================================

With the exact count term and its own decode of the one-shot write, the
next trial put the shot flop after ``u_stats.u_hist.count[929]_reg``,
whose output starts a histogram counter's carry chain, and the added scan
load made that chain miss by 13.0 ps at SS. The stage now passes over a
predecessor whose own paths keep less than 50 ps of setup.

The trial after that read -0.3 ps at SS in A and -0.4 ps in B, from
``u_injector.count[0]_reg`` through slot 0's exact count term
(``_13374_``, 684 ps) and three patch gates (AO33, NOR3, OR2: 108 ps) into
slot 1's eligibility and on to ``edit_flip[101]_reg``. The block now joins
slot 1's match in one AO31 from an AOI22 of the mode and hit terms, with
the mode decode and the one-shot bit's inverse made from early signals, so
that the late term passes two gates. That patch (21 cells) is the one of section 8.

8 Result and sign-off
=====================

The patch of 21 cells was routed on both revisions by commit 5a35c41
(make eco1-tm_part and eco1-tm_part_b, cores 11 to 14 and 7 to 10). The
router left no marker; the check found 3 end-of-line markers on M3 of
``_03441_`` (the fire mode's register output, which gained a load), and
two more runs of that net left them, so the stage ended with them.
Sign-off's ``routing`` check passed with them. The table below gives the
figures of both revisions.

======================================  ==================  ==================
Figure                                  A                   B
======================================  ==================  ==================
Cells added, removed, resized, moved    21, 0, 0, 0         21, 0, 0, 0
Nets rerouted (sign-off frozen)         97                  97
Reroute check                           pass, 99 nets       pass, 99 nets
Setup WNS at SS (sign-off)              +7.1 ps             +7.1 ps
Hold WNS at FF (sign-off)               +2.4 ps             +4.9 ps
Leaf sinks, setup at the data pin       +21.2 to +16.9 ps   +39.8 to +35.2 ps
Leaf sinks, hold at the data pin        +14.3 to +13.8 ps   +14.3 to +13.8 ps
Leaf sinks, largest change of hold      0.8 ps              0.8 ps
Sign-off, --record                      SIGNOFF PASS (30)   SIGNOFF PASS (30)
======================================  ==================  ==================

The new flops hang on ``clknet_leaf_225_core_clk_regs`` (20 sinks, 2.9 um
away) and go into chains 6 and 7 after ``u_stats.u_hist.count[963]_reg``
and ``u_stats.u_hist.count[1252]_reg``. In the sign-off runs ``equiv`` and
``rtl`` prove the ECO'd netlists against the patched RTL, ``frozen`` passes
with the two new clock sinks excepted, and bench, gate simulation,
coverage, mutants (96.7% and 90%) and the three one-shot faults pass.

The own checks of A's ECO level (``make checks-eco1``) passed: scan shift
through all eight chains of 1,117 flops, the four-state reset run on the
patched RTL (0 unknown control outputs), flat timing of the top with the
ECO'd partitions (+7.1 ps setup at SS, +2.4 ps hold at FF), utilization,
channels, SLVT share and loads. The top's scan shift passes through all
eight top chains: chains 6 and 7, which pass through the partition chains
that took the new flops, are 9,219 flops long (9,211 at release 1.0.1),
the change's own scan target, and the other six 9,212.

Not run in this record: the sign-off of the two reassembled tops, the
``--release`` runs, the hand-off views and view checks of the ECO levels, and a clean
``make signoff`` of release 1.1. The timing table prints a line for the
AND4's pin D, which it takes for a flop's data pin; it has no timing of its
own there.

9 Tops
======

The tops were reassembled by ``make eco1-lairg_tm`` and ``make
eco1-lairg_tm_b``: the ECO'd partitions' abstracts equal release 1.0.1's,
so each top keeps its release database, and its GDS was streamed again
with the new partition layout. A run of sign-off's logic, timing and
project groups on each (no bench, layout or decks) gave the figures below.
It failed ``frozen`` because the configuration started from the top's
release database, which is the final layout itself
(``error run: frozen.start is the final layout itself``); the tables now
start from the release DEF, and a run of ``frozen`` alone then passed on
A (7 of 7). ``goals`` and ``record`` failed for want of the bench figures
and of a recorded row, as a partial run must.

=============================  ==============  ==============
Figure (partial run)           lairg_tm_eco1   lairg_tm_b_eco1
=============================  ==============  ==============
Setup WNS at SS                +24.6 ps        +24.9 ps
Hold WNS at FF                 +17.2 ps        +10.8 ps
Port skew at SS                43.2 ps         34.0 ps
Clock slew at TT               40.10 ps        39.71 ps
equiv, rtl, levels, slack      pass            pass
=============================  ==============  ==============

The whole sign-off of the tops (about 75 minutes each here), their
``--release`` runs, hand-off views and view checks were not run. The own
checks of B's ECO level (``make checks-eco1-b``) passed: scan shift of
the partition and the top (top chains 6 and 7 at 9,219), flat timing in
both modes (func: +7.1 ps setup at SS, +5.3 ps hold at FF), channels, SLVT
share, utilization (53.36%), B's pins against A and loads.
