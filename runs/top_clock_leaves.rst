=====================================================
Top clock stage: far leaves and repeaters left unloaded
=====================================================

1 Cause
=======

Two faults of release 1.0 came from the tops' clock stage
(``flow/top/cts.tcl``). Both were read on a build of commit e0af19a from a
clean checkout (``make part part-b top-gds topb-gds``), which repeats the
release build's stage databases.

The worst clock slew of both tops sits at ``u_readout.current[0]`` (47.19 ps
in A, 58.65 ps in B at TT in sign-off). The register is one of four sinks
that the stage moved off ``clknet_leaf_48_clock_group_3`` for being farther
than 35 um from its buffer. The four spread over about 130 um of the band,
and their single sibling buffer, placed at their centroid, stood 66.2 um from
``u_readout.current[0]``. The far sinks are now cut west to east into
clusters no wider than 35 um, each with a sibling at its centroid. The leaf
takes three siblings in both tops.

The buffers ``wire6994`` and ``wire6998`` (A) and ``wire1`` and ``wire5``
(B) appear in the clock stage's database and in no earlier one. The clock
net repair buffers the core clock's net while the eight group roots still
hang on it (``Inserted 8 buffers in 1 nets``). The stage then moves each
group root to its trunk leaf, and all eight repeaters end up driving only
one another, with two of them driving nothing at all. The stage now removes
every buffer or inverter without a load after that move and stops if repair
leaves one at its end. A new own check (``make check-loads``, on B
``check-loads-b``) fails on any buffer or inverter of a top that drives
nothing, and fails on its bad case, which moves the loads of one buffer to
its input net.

2 Results
=========

The clock stage of commit a4e8eb7 was run on the placed databases of the
e0af19a build (A on four threads, B on eight), and the clock slew at TT was
estimated from placement on each stage database. The estimate reads lower
than sign-off's routed figure. The table below compares the two stages.

===============================  ===================  ===================
Figure                           e0af19a              a4e8eb7
===============================  ===================  ===================
Far sinks of group 3's leaf      4 on one sibling     4 on three siblings
Repeaters removed                none                 8
Buffers without a load (A, B)    2, 2                 0, 0
Worst clock slew estimate, TT    41.45 ps             33.36 ps
Register at that slew            u_readout.current    cap_data[9]
===============================  ===================  ===================

The estimate is the same in A and B on both stages. The routed clock slew
and every other figure of the changed tops come from the release run.

The partition is not checked for loads. Its synthesised netlist holds
1,835 BUFx2 whose outputs drive nothing (``_70099_`` onwards in
``1_synth.v``), which its frozen layout keeps.
