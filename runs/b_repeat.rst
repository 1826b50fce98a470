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

3 Open
======

A build of B's branch alone, to compare with the build beside A stage by
stage, was prepared on the e0af19a build and not run. The kernel stopped
that build's A route for want of memory, beside B's route and two other
sessions, and B's route was then stopped by hand so that A's could run
again. The comparison of two clean builds at one commit, one with B's
branch alone and one beside A's, stays to be made, and the cause of the
3417396 difference is not found.
