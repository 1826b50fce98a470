=========================================
B top: builds of 3417396 and 146a4ce differ
=========================================

1 Question
==========

B's top came out of the clean run of commit 3417396 with 212 swaps, 13
route iterations and 39.35 ps of clock slew at TT, and out of the clean runs
of commits 146a4ce and e0af19a with 210 swaps, 5 iterations and 58.65 ps.
Between 3417396 and 146a4ce, B's flow changed only in its grid scripts
(``pdn.tcl`` and ``pdn_b.tcl``, which lower the bump rows) and in the whole
sign-off script, which since commit e4dd0f9 routes B beside A instead of
after it. In the run of 3417396, B's route was started beside A's by hand.

2 Grid stage
============

The bump pads are feed points of the drop analysis only. To check that the
lowering left B's layout alone, B's grid stage was run with the scripts of
commit 3417396 on B's scan database of a clean build of commit e0af19a
(``make part part-b top-gds topb-gds``). Its database has the same MD5 sum as
that build's own grid database (``80b901b0af4632cbcec977b72f337215``), made
with the rows lowered. Every input of B's later stages was therefore the
same in both runs, and the difference arose in one of the stages from
detailed placement to the swaps.

3 Placement stage
=================

B's branch was then built again from the same inputs in a second clone of
e0af19a (A's placed database and B's partition views copied from the first
build, MD5 sums equal), beside other work but not beside A's branch. The
table below compares the stage databases by MD5.

==============  ==============  ==============
Stage           First build     Second build
==============  ==============  ==============
a_place.def     c3fcb146f72b    c3fcb146f72b
3_scan.odb      45f1fb0ab3bb    45f1fb0ab3bb
4_pdn.odb       80b901b0af46    80b901b0af46
6_stitch.odb    80b901b0af46    80b901b0af46
7_place.odb     f13f52200115    82961396aafe
==============  ==============  ==============

The two placed databases written out as DEF differ in one line, the
orientation of ``u_west_quarter/time_out[2]`` (S against FS). Both stage
logs agree up to the mirroring pass at the end of the stage, which
mirrored 9,009 cells in the first build and 9,008 in the second (HPWL
482,663.8 against 482,663.7 um). With one cell flipped, every later stage
starts from a different database, which is enough to give another tree,
route and swap list. The mirroring pass is removed from the top's
placement stage, at a cost of 0.7% of HPWL. The same pass is the likely
cause of the difference between 3417396 and 146a4ce, but that was not
shown on those runs' databases, which are gone.

The placement stage was then run six more times on the first build's
stitched database, two runs at a time on the CPUs 0 to 7 and 7 to 14 at
eight threads, with the rest of the machine busy. The table below gives the
placed databases.

======================  =====  ======================  ==================
Placement stage         Runs   7_place.odb             Cells mirrored
======================  =====  ======================  ==================
With mirroring          2      82961396aafe, both      9,008, both
Without mirroring       4      f5f05974954c, all four  none
======================  =====  ======================  ==================

With mirroring, three of the four runs in all gave 9,008 mirrored cells
and the first build 9,009, so the pass gives another result only at times.
Four runs are too few to show that the stage without it always repeats.

4 Alone and beside A
====================

The release build (``runs/release_a950c81.rst``) built B's branch beside
A's: B's placement, clock and global-route stages ran while A's detailed
route ran, and B's detailed route, after the kernel had stopped it once,
ran again from its global-route database beside A's sign-off. A second
clone of the same commit got A's placed database, the B partition's views
and GDS and the partition's scan chain file copied from the release build
(MD5 sums equal), and built B's branch alone (``make topb-groute`` and
``make topb-gds`` with ``TOPB_CPUS=0-6``, at the flow's eight threads):
alone in the sense that no A stage ran in it, although the release
build's sign-off runs shared the machine. The table below compares the
stage databases by MD5 (first 12 digits).

==============  ==============  ==============
Stage           Beside A        Alone
==============  ==============  ==============
a_place.def     579804020709    579804020709
3_scan.odb      2305e1081ad8    2305e1081ad8
4_pdn.odb       327c173b444d    327c173b444d
6_stitch.odb    327c173b444d    327c173b444d
7_place.odb     f5f05974954c    f5f05974954c
8_cts.odb       6a0717fc8994    6a0717fc8994
9_groute.odb    8ded47dc4ce3    8ded47dc4ce3
10_route.odb    edfeb13b7cac    edfeb13b7cac
10_fix.odb      142a5f127f75    142a5f127f75
eco_swaps.txt   4a0770f47ab2    4a0770f47ab2
10_eco.odb      cd2c2eec30b5    cd2c2eec30b5
10_links.odb    c58a0bbec2e6    c58a0bbec2e6
11_final.odb    f8edc88dee40    f8edc88dee40
11_final.def    a83e647d6367    a83e647d6367
11_final.v      db51dad5e8ae    db51dad5e8ae
lairg_tm.spef   2d545ad0a1e8    34c283066624
lairg_tm_b.gds  e0d25d890226    9cae50bf080a
==============  ==============  ==============

The placed database is the one that the placement stage without mirroring
gave four times in section 3.

Every stage database is the same byte for byte, from the DEF of A's
placement to the final database, netlist and DEF, and so is the swap list
(219 swaps). The router printed the same violation counts at every step of
its iterations in both builds. The SPEF differs only in its ``*DATE``
line: without it both files have the same MD5. The GDS files have the same
size and differ in 1,008 bytes; read record by record, with the 168 date
records (BGNLIB and BGNSTR) left out, the other 19,381,541 records of both
files give the same MD5 (``0b09c236010c``). B's branch therefore does not
depend on what A's branch is doing, at the thread count that the flow pins.

The alone build's detailed route was stopped by the kernel twice for want
of memory beside the release build's sign-off runs (it carries the highest
out-of-memory score); the third start ran to its end. Each start began from
the same global-route database.

The cause of the difference between 3417396 and 146a4ce is not shown: the
mirroring pass gave different placements from one input in section 3, and
without it every stage repeats, but the databases of those two runs are
gone.

5 Open
======

The comparison covers one pair of builds at one commit. Builds at other
thread counts were not compared; the flow pins its thread count.
