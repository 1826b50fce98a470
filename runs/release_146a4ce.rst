=================================================================
Release 1.0: whole sign-off from a clean checkout, commit 146a4ce
=================================================================

1 Run
=====

``make signoff`` (``scripts/signoff_all.sh``) ran in a clean clone of commit
146a4ce with an empty ``build/``, from 05:36 to 08:46 for the layouts, the
own checks and the hand-off. The release sign-off runs ended at 09:28.

The run was started with ``SIGNOFF_RECORD="--record --release"``, which the
script passed to each ``signoff run`` as two options. signoff refuses that
pair (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), so the script's four sign-off steps ended
at once without judging anything. Each level was then judged by hand with
``signoff run signoff/NAME.toml --release -j 6 --out
build/signoff/NAME.release`` on the same build, started at the point where
the script would have judged it. The script now takes
``SIGNOFF_RELEASE=1`` for a release run (commit 97f079d). This run wrote
no ``--record``: ``runs/signoff.csv`` still holds the figures of commit
3417396 (B: 2f5c667), which the release runs compared their figures with
(``record`` check, 19 to 21 items passed in each).

==================  =====================================================
Branch              Result
==================  =====================================================
tm_part flow        routed, 41 min
tm_part             ``--release``: SIGNOFF PASS, 28 checks
tm_part_b ECO       35 min
tm_part_b           ``--release``: SIGNOFF PASS, 29 checks
lairg_tm flow       router converged with 0 markers at its 18th iteration
                    (56 min, peak 24.0 GB); 219 swaps
lairg_tm            ``--release``: SIGNOFF PASS, 29 checks (96 min)
lairg_tm_b flow     router converged with 0 markers at its 5th iteration
                    (43 min, peak 21.6 GB), beside A's route; 210 swaps
lairg_tm_b          ``--release``: SIGNOFF PASS, 30 checks (76 min)
checks (A)          every own check passes
checks (B)          failed in the run: the kernel stopped the Verilator
                    build of B's top scan check for want of memory
                    (section 4); run again alone on the same build, every
                    check passes
handoff             all four configurations written
==================  =====================================================

The partitions gave the same figures as at commit 3417396 to the last
digit, and the A top the same swaps, route iterations and figures. B's top
came out different from its build at 3417396 (210 swaps against 212, 5
route iterations against 13), and its figures differ (section 3).

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS tm_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tm_part_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS lairg_tm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS lairg_tm_b: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in a clone outside the workspace (no lock
folder beside it); ``antenna`` because the kit has no antenna rules.

3 Figures
=========

From each run's ``report.json``:

==============================  ====================  ====================
Figure                          A                     B
==============================  ====================  ====================
Partition setup, func, SS       +9.2 ps               +9.3 ps
Partition hold, func, FF        +2.4 ps               +5.1 ps
Partition shift setup, SS       +5.44 ns              +5.44 ns
Partition slew, SS              275.9 ps              275.9 ps
Partition clock slew, TT        52.5 ps               52.5 ps
Partition drop VDD, VSS         0.42%, 0.45%          0.42%, 0.47%
Top setup, func, SS             +25.1 ps              +25.1 ps
Top hold, func, FF              +15.8 ps              +14.4 ps
Top shift setup, SS             +215.0 ps             +228.6 ps
Top slew, SS                    258.5 ps              261.4 ps
Top clock slew, TT              47.19 ps              58.65 ps (limit 60)
Top port skew, core_clk, SS     36.2 ps               39.3 ps (limit 47.05)
Top drop VDD, VSS               1.52%, 1.87%          1.70%, 1.93%
Top power                       602.7 mW              602.7 mW
Top die                         186,730 um2           177,602 um2
==============================  ====================  ====================

A's top worst setup path runs from
``u_east_quarter/part_cfg_req_addr[7]`` into ``u_part4/cfg_req_addr[7]``,
B's from ``u_east_quarter/part_cfg_req_addr[2]`` into
``u_part4/cfg_req_addr[2]``. B's clock slew at TT (58.65 ps, at
``u_readout.current[0]``) stands 1.35 ps under its limit, against 39.35 ps
in B's build at 3417396; the cause of the change was not looked into.

4 Memory
========

The two top release runs ran side by side with B's own checks. A watcher
set the out-of-memory score of the check and hand-off sessions to the
highest, so that the kernel would stop them before a sign-off run. At 08:39
free memory fell to about 8 GB, and the kernel stopped the Verilator build
of B's top scan check (4.5 GB). ``make -k checks-b`` then ran again alone
on the same build at commit 146a4ce and passed every check.

5 Own checks
============

Flat timing of both levels' final netlists and SPEF:

==========  ===================  ===================
Run         A: setup, hold       B: setup, hold
==========  ===================  ===================
func, SS    +9.2 ps, +25.8 ps    +9.3 ps, +25.9 ps
func, FF    +152.8 ps, +2.4 ps   +151.2 ps, +5.3 ps
shift, SS   +215.0 ps, +25.8 ps  +228.6 ps, +25.9 ps
shift, FF   +507.4 ps, +2.4 ps   +516.7 ps, +5.3 ps
==========  ===================  ===================

Scan shift passed through all eight chains of each level (top chains of
9,211 to 9,212 flip-flops), the four-state reset run left 0 unknown control
outputs, utilisation read 50.00% (A) and 53.34% (B, 173.88 x 98.28 um,
1.769), the seven channels 2.376 um in both, the SLVT share 0.62% in the
partition and 0.98% (A) and 0.94% (B) in the top. B's pin check passed: 292
south pins unchanged, 224 north pins in A's order at A's x, lowered by
6.480 um. The B figures come from the second run of ``make -k checks-b``
(21 min, alone on the machine).

6 Found after the release commit
================================

Two faults of the tops' hand-off views came to light during the run. Neither
touches a layout or a sign-off input.

- The tops' SPEF was written with the divider ``/``, while many flat names
  hold a ``/`` (``u_east_quarter/_385_``). A session on B's database, which
  knows no modules, then lost the wires of 2,254 nets and part of 2,035
  more (``report_parasitic_annotation``). B's top Liberty views, its
  hand-off constraints and B's clock figures were made from that reading.
  The swap stage of B reads its own SPEF in the same way, which is why it
  read +28.2 ps at 3417396 where sign-off read +10.3 ps: read with the
  divider ``|``, the flow's SPEF of that build gave +10.27 ps, sign-off's
  figure. A's database knows its modules and was not affected. Commit
  b2e1bc9 writes the tops' SPEF with the divider ``|`` and reads it with an
  annotation check, which fails on the old file (7,578 drivers) and passes
  on the new one. The swap stage is unchanged, since changing it changes
  B's layout.
- ``set_input_transition`` did not take away the port constraints' driving
  cell in the tops' view sessions, so every clock arc of the tops' Liberty
  views carried 14.3 ps of BUFx2 at SS (A's ``cap_data[5]`` clock to output
  16.7 ps higher than without it). Commit d688d92 reads the constraints
  without ``set_driving_cell`` there.

At release 1.0 the tops' Liberty views and B's hand-off constraints are
therefore wrong by those amounts; the views of the partitions are not
affected. Section 7 gives what make did with the later commits on this
build.

7 After the run
===============

On the release build, checked out at commit 97f079d (which holds b2e1bc9
and d688d92), ``make handoff`` ran in 10 min. It found every stage of both
levels and both revisions unchanged but the tops' SPEF stage (``11_spef``),
and then wrote the tops' views and the hand-off again. The final
databases of both tops and the GDS of all four configurations kept their
MD5 sums byte for byte, so the release runs above judge the same layouts.
Each view session and each hand-off constraints session of both tops read
the new SPEF (divider ``|``) with the annotation check passing: 24 drivers
without wires, none of which drives another pin.
