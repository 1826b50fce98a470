=====================
CI run time
=====================

1 Cause
=======

``.ci/run`` calls ``make test``, which ran three groups side by side: the
function checks of both levels (``signoff --only
lock,design,bench,coverage,mutants``, the top's and then the partition's),
the partition through global placement with its floorplan checks, and the
early constraint checks of both levels. CI passed in 1,094 s at one commit
and in 1,203 s at e0af19a, and took 25 min alone on this machine at
7ae76e5. Every step now logs its start, end and seconds
(``scripts/ci_step.sh``), and each partition stage its seconds.

Both levels' function checks build the whole chip's testbench with
Verilator three times (bench, coverage and mutants for the top; bench and
mutants for the partition), and each C++ build compiles on four cores
whatever the run's ``-j``. In the first timed run the two function checks
took 1,279 s and 882 s one after the other, which was the whole 36 min of
that CI run, while the placement and early groups had ended after 19 min. The
function checks are therefore the critical path, and the two levels' checks
now run side by side (``-j 9`` for the top, whose mutant runs end last, and
``-j 6`` for the partition).

2 Runs
======

All three runs were made from clean clones with an empty ``HOME``, beside
an investigation build of the layouts (8 to 16 busy threads), so their
times are longer than on a quiet machine. The table below gives the steps.

=======================  ==================  ==================  ==================
Step                     66e9c1a             d84c5ce             c6aad58
=======================  ==================  ==================  ==================
Function checks          one after the       side by side,       side by side,
                         other, -j 12        -j 6 each           -j 9 and -j 6
function_lairg_tm        1,279 s             1,833 s             1,589 s
function_tm_part         882 s               1,164 s             1,413 s
Partition to placement   ends at 15.5 min    ends at 17.4 min    ends at 19.5 min
Early checks, both       212 s               188 s               296 s
Whole CI                 36 min 0 s          30 min 33 s         26 min 29 s
=======================  ==================  ==================  ==================

Inside the top's function check of the second run, the mutant build took
5.6 min to translate and 10.7 min to compile, and the 30 mutants ran in 11
min at ``-j 6`` after every other group had ended.

3 Open
======

All three runs passed, and so did a fourth at d132436 (27 min 47 s beside
the A route and six placement runs; function checks 1,667 s and 1,442 s).
That run used 195 min of user CPU time, so on 15 cores no order of its
steps ends under 13 min. The aim of 20 minutes is not shown. With the function
checks side by side, the top's function check and the partition's run to
placement with its early checks now end within a few minutes of each other,
and both stand on the machine's load. No CI run has been timed on a quiet
machine since the change. The project's CI of commit e440474, run on a
clean checkout after the session, passed in 1,226 s: still over the aim.

4 Bench build
=============

The log of the top's bench check showed where a build's minutes went:
Verilator translated the bench in 43 s and the C++ compiler then took
148 s, nearly all of it on one file of 66 MB, the bench's initial process.
Verilator inlines a task at each call and unrolls loops of constant
bounds: the beat writers stood unrolled over partitions and lanes, and the
APB access with its register model was inlined at over 250 calls. Every
build of both levels' function checks (bench, coverage, mutants) carried
that file.

Commit 244f968 changes the bench's form and none of its checks: loops carry
Verilator's ``unroll_disable``, and one APB server process makes every
access that the register tasks request. The file is 8.1 MB. Each run of
the twelve tests printed the same lines as before, apart from the
simulator's own line and time stamps.

Measured with ``signoff run signoff/lairg_tm.toml --only ...`` on a few
pinned cores beside the partition flow of a layout build, before and after:

================================  ===========  ===========
Step                              e440474      244f968
================================  ===========  ===========
bench: translate                  43 s         19 s
bench: compile                    148 s        40 s
bench check                       207 s        87 s
coverage check                    263 s        80 s
mutants check                     811 s        715 s
================================  ===========  ===========

The mutant check's own build now takes about 1.5 min; the rest of it is
the proofs and runs of 50 mutants.

5 Timed run after the bench change
==================================

``.ci/run`` ran in a clean clone of commit 1f47319 with an empty ``HOME``
and passed in 573 s (9 min 33 s). The machine was not quiet: B's branch of
the alone build (``runs/b_repeat.rst``) ran its last route iteration and
its final stages on seven cores beside it. The steps:

=======================  ==================
Step                     1f47319
=======================  ==================
function_lairg_tm        573 s
function_tm_part         394 s
place_checks             17 s (ended 8 min in)
early_tm_part            41 s
early_lairg_tm           25 s
Whole CI                 573 s
=======================  ==================

The top's function check is still the critical path.

6 Timed run on a quiet machine
==============================

``.ci/run`` ran in a clean clone of commit 47adc7b with an empty ``HOME``,
with no other run on the machine (its load average was 4.6 at the end),
and passed in 503 s (8 min 23 s):

=======================  ==================
Step                     47adc7b
=======================  ==================
function_lairg_tm        502 s
function_tm_part         298 s
place_checks             15 s (ended 7.4 min in)
early_tm_part            40 s
early_lairg_tm           26 s
Whole CI                 503 s
=======================  ==================
