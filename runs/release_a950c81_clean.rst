===========================================================================
Release 1.0.1: clean runs of ``make signoff`` of commit a950c81
===========================================================================

The release is judged on one ``make signoff`` of commit a950c81 from a
fresh clone with an empty ``build/`` and the locked limits beside the
checkout, followed by ``signoff run --release`` at all four
configurations on the same build. Three such runs were started. The first
two do not give that whole result: the first ran to its end but its
machine was shut down before the tops' release runs ended, and in the
second a sign-off step was stopped by the kernel for want of memory. The
third (section 3) gives it.

1 First run (2026-12-22)
========================

``make signoff`` was started once, at 08:06:58, with no other build on
the machine, and ran to its end at 11:45:43 with exit status 0 after
13,126 s (3 h 38 min 46 s) on 15 cores; nothing stopped or restarted any
of its steps. The least free memory, sampled once a minute, was 6 GB of
47 GB, at 10:07, while B's detailed route ran beside A's sign-off.

The four sign-off runs with ``--record``:

.. code-block:: text

   SIGNOFF PASS tm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tm_part_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lairg_tm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lairg_tm_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``runs/signoff.csv`` that it wrote was byte for byte the committed
record. Every own check passed, ``make handoff`` wrote the four hand-off
folders and ``make view-check`` passed for both tops. Compared by content
with the first release build (``runs/release_a950c81.rst``), the hand-off
files were the same except for the date records of SPEF (``*DATE``) and
GDS (BGNLIB, BGNSTR; record by record with the dates left out, the GDS
files were equal), every stage database of both tops was the same byte
for byte, and the partitions' OpenDB files from global routing on
differed in 126 bytes at two places with the same size and the same DEF,
netlist, SPEF and GDS; what those bytes hold was not traced.

``--release`` passed at both partitions (``tm_part`` 29 passed,
``tm_part_b`` 30 passed). The tops' release runs were started at 11:21
(A, after its record run) and 11:47 (B, after ``make signoff`` had ended)
and were still running when the machine was shut down. Their verdicts were never written, and
the build was lost with the machine.

2 Second run (2026-12-25)
=========================

On the replaced machine, a fresh clone of a950c81 with an empty
``build/``; ``make signoff`` started at 12:13:45. The steps of
``scripts/signoff_all.sh`` as its log gives them:

=========================================  ==========  ==========  ========
Step                                       Started     Ended       Verdict
=========================================  ==========  ==========  ========
``part`` (tm_part, sources to GDS)         12:13:45    12:50:36    ok
``signoff tm_part`` (``--record``)         12:50:36    13:08:24    ok
``part_b`` (ECO of the partition to B)     12:50:46    13:19:34    ok
``a_placed`` (A's top placed)              12:50:46    12:55:37    ok
``a_routed`` (A's top routed)              12:55:37    14:20:08    ok
``signoff tm_part_b`` (``--record``)       13:19:34    13:42:31    ok
``b_groute`` (B's top to global route)     13:19:46    13:54:42    ok
``b_gds`` (B's top to GDS)                 13:54:42    14:45:04    ok
``a_gds`` (A's top to GDS)                 14:20:08    14:23:04    ok
``signoff lairg_tm`` (``--record``)        14:23:04    15:46:15    ok
``signoff lairg_tm_b`` (``--record``)      14:45:04    14:49:10    killed
``checks_b`` (``make -k checks-b``)        14:45:04    15:23:24    ok
``checks_a`` (``make -k checks``)          15:46:15    16:33:59    ok
``handoff`` (``make handoff``)             16:33:59    16:49:36    ok
``view_check_a`` (``make view-check``)     16:49:36    16:51:53    ok
``view_check_b``                           16:51:53    16:54:16    ok
=========================================  ==========  ==========  ========

B's sign-off was stopped by the kernel's out-of-memory killer at 14:48,
four minutes in (its Python process held 7.0 GB; B's branch sets its own
out-of-memory score to the highest, so the kernel chose it). Free memory
fell to 1 GB that minute. The cause was this work, not the build: at
14:46 the ``--release`` run of ``tm_part_b`` had been started by hand
beside A's sign-off, B's sign-off and ``make -k checks-b``. The script
marked B's sign-off failed and went on with every other step, which all
passed; ``make signoff`` ended at 16:54:16 (16,831 s after its start) with
make's error status 2, and is not a clean run. With B's record and A's
release run beside them, ``checks_a`` and ``handoff`` took longer than in
the first run, and free memory fell to 4 GB at 16:02.

The other three record runs passed:

.. code-block:: text

   SIGNOFF PASS tm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tm_part_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lairg_tm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

After the kill, ``signoff run signoff/lairg_tm_b.toml --record`` was run
by hand on the same build (``-j 6``, into ``build/signoff/lairg_tm_b.rerun``,
15:25 to 16:58):

.. code-block:: text

   SIGNOFF PASS lairg_tm_b: 30 passed; not applicable: antenna, rebuilt, faults, record

With it, the ``runs/signoff.csv`` of this build is byte for byte the
committed record: every recorded figure of all four configurations
repeated on the replaced machine to its last digit. ``make view-check``
passed for both tops, with the largest difference between timing through
the view and the top's own timing 3.1 ps at SS in each top and 2.2 ps
(A) and 1.8 ps (B) at FF, as in the release build
(``runs/top_views.rst``).

Then ``--release`` on the same build, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS tm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tm_part_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lairg_tm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lairg_tm_b: 31 passed; not applicable: antenna, rebuilt, faults

The partitions' runs (``-j 3``) were started at 13:14 and 14:46, A's
(``-j 5``) at 15:46 after A's record run (it ended at 17:36), and B's
(``-j 6``) at 16:58 after B's. Each ``record`` check compared every
recorded figure with the record and passed (19 of 19 items at each
partition, 21 of 21 at each top). B's release run ended at 18:24.

3 Third run (2026-12-25, evening)
=================================

On the same machine, a fresh clone of a950c81 with an empty ``build/``
and the locked limits beside the checkout. ``make signoff`` started at
18:50:19 with nothing else running on the machine, and ended at 23:00:59
with exit status 0 after 15,040 s (4 h 10 min 40 s); nothing stopped or
restarted any of its steps. The steps as the log of
``scripts/signoff_all.sh`` gives them:

=========================================  ==========  ==========  ========
Step                                       Started     Ended       Verdict
=========================================  ==========  ==========  ========
``part`` (tm_part, sources to GDS)         18:50:19    19:26:35    ok
``signoff tm_part`` (``--record``)         19:26:35    19:48:34    ok
``a_placed`` (A's top placed)              19:26:40    19:33:13    ok
``part_b`` (ECO of the partition to B)     19:26:40    20:01:47    ok
``signoff tm_part_b`` (``--record``)       20:01:47    20:20:45    ok
``b_groute`` (B's top to global route)     20:02:00    20:34:19    ok
``b_gds`` (B's top to GDS)                 20:34:19    21:24:46    ok
``a_routed`` (A's top routed)              19:33:13    20:56:26    ok
``a_gds`` (A's top to GDS)                 20:56:26    20:59:42    ok
``signoff lairg_tm`` (``--record``)        20:59:42    22:14:15    ok
``signoff lairg_tm_b`` (``--record``)      21:24:46    22:34:29    ok
``checks_b`` (``make -k checks-b``)        21:24:46    21:58:29    ok
``checks_a`` (``make -k checks``)          22:14:15    22:47:07    ok
``handoff`` (``make handoff``)             22:47:07    22:57:42    ok
``view_check_a`` (``make view-check``)     22:57:42    22:59:27    ok
``view_check_b``                           22:59:27    23:00:59    ok
=========================================  ==========  ==========  ========

The four sign-off runs with ``--record``:

.. code-block:: text

   SIGNOFF PASS tm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tm_part_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lairg_tm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lairg_tm_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``runs/signoff.csv`` that the run wrote is byte for byte the committed
record (compared with ``cmp``). Every own check passed (``make -k
checks``, ``make -k checks-b``), ``make handoff`` wrote the hand-off
folders of all four configurations, and ``make view-check`` passed for
both tops: every input and output port within 5 ps of the top's own
slack, the largest difference 3.1 ps at SS in each top and 2.2 ps (A)
and 1.8 ps (B) at FF, as in the two builds before.

The release runs were started by a script that waited for the verdicts of
all four record runs, at 22:34:37 when B's record run had passed, beside
the last steps of ``make signoff`` (``checks_a``, ``handoff`` and the view
checks). They ran with the highest out-of-memory score, so that had memory
run out the kernel would have stopped one of them and not a step of
``make signoff``; none was stopped. Until 22:34 the least free memory,
sampled once a minute, was 7.3 GB of 47 GB (21:34, both top record runs
beside ``make -k checks-b``); afterwards 5.0 GB (22:45, both top release
runs beside ``make -k checks``). Each level's ``--release`` ran into a
folder of its own, the two tops side by side (``-j 5`` and ``-j 6``) and
each partition after its top:

================  ======  ==========  ==========  ==================  =======
Level             Jobs    Started     Ended       ``record`` check    Passed
================  ======  ==========  ==========  ==================  =======
``lairg_tm``      5       22:34:37    23:52:02    21 of 21 items      30
``lairg_tm_b``    6       22:34:37    23:39:52    21 of 21 items      31
``tm_part_b``     6       23:39:52    23:57:32    19 of 19 items      30
``tm_part``       5       23:52:02    00:11:25    19 of 19 items      29
================  ======  ==========  ==========  ==================  =======

.. code-block:: text

   SIGNOFF PASS tm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tm_part_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lairg_tm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lairg_tm_b: 31 passed; not applicable: antenna, rebuilt, faults

Each ``record`` check compared every recorded figure of its level with the
record and found it equal. The commands were
``signoff run signoff/LEVEL.toml --release -j JOBS --out
build/signoff/LEVEL.release``, run in the clone's checkout.

This run gives the whole result that the release is judged on: one
``make signoff`` of a950c81 from an empty ``build/``, in one piece and with
status 0, SIGNOFF PASS with ``--record`` at all four configurations, every
own check passed, the hand-off views of all four written, and
``signoff run --release`` passed at all four on the same build.

The stage databases of this build were not compared with those of the
earlier builds, which were lost with their machines or removed.
