=====================================
Lairg-TM design review
=====================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had the
requirements and the plan only, and again later on the plan alone. Each row
below gives a failing case that was shown, its severity, the fix, and the test
or run that covers it. Rows C1 to C4 come from the second reading. Rows T1
to T4 come from the top's first sign-off run, row T5 from comparing the
top's passing run with flat timing, and rows K1 to K11 from a
review of the rebuilt clock section against the specification alone. Rows
F1 to F3 come from rebuilding release 1.0 from a clean checkout, and F4
from the build of release 1.0.1. Rows R13 to R17 come from a review of the
release 1.1 change before it was made. Bench
runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A beat followed by an idle cycle is repeated, because the stage's
       valid sits behind the data's clock gate. A dropped beat resends the
       previous one. Valids start unknown after reset.
     - high
     - Valid registers are ungated, clocked every cycle and reset. Only data
       and enables are gated. Drops clear enables and never touch a valid.
     - bench ``test=reset`` (single idle cycles, dropped packets, core reset in mid-traffic); four-state reset check (``make check-xcheck``)
   * - R2
     - A clear while one HopID is hit every cycle is lost, because the event
       in E1 takes the old sum through the bypass.
     - high
     - A clear gives the E1 event a base of 0, invalidates the held write
       data and the read data, and wins over the E2 write's valid bit
       (specification 7.3).
     - bench ``test=clear``
   * - R3
     - With one header per beat at line rate the readout never gets a read
       port, and the old freeze control dropped events.
     - high
     - Events are steered to either engine, same-HopID headers merge, a lone
       event avoids the engine that the readout takes. Freeze is removed.
     - bench ``test=readout``
   * - R4
     - Two histograms of one SRAM that share a stop rule complete in the same
       cycle, and one of them only counts overruns.
     - medium
     - Bins 0 to 4 are counted in flip-flops, higher bins pass through one
       pending register per histogram on a five-cycle SRAM schedule, which
       cannot overrun (specification 7.5). The overrun counter is removed.
     - bench ``test=histogram``
   * - R5
     - A header in word 3 with its payload word after an idle cycle never
       matches a payload rule.
     - medium
     - The injector looks ahead up to three idle cycles. Histograms and
       triggers decide the rule when the word arrives, however late. Late
       words are counted.
     - bench ``test=lookahead``
   * - R6
     - After one lost beat, pairing by count joins the wrong beats forever
       at an apparent skew of 1, with no error.
     - high
     - The skew is measured after a common idle run and locked. A missing
       partner is a deskew error that drops the lock.
     - bench ``test=deskew``
   * - R7
     - An APB write across a short core reset answers PSLVERR and still
       takes effect.
     - medium
     - The outcome is decided in the core domain, and the core half
       acknowledges with a status bit (specification 8.2).
     - bench ``test=apb_core_reset``
   * - R8
     - Rerunning the flow for the B stepping re-places cells and re-stitches
       chains, so the two steppings differ in logic and test patterns.
     - medium
     - The A floorplan keeps the north strip empty. B is an ECO on the routed
       A database that cuts the outline and moves the north pins straight
       down.
     - floorplan check (north strip empty); B sign-off with its frozen table
   * - R9
     - The top's share of the static drop is too small for 2.6 W/mm2 under
       the partitions.
     - high
     - The share is 0.5% in the partition and 2.0% in the top, fed by a bump
       array about 35 um apart. The top's drop came out at 6.15% with 1.6 um
       M8 and M9 straps, so the grid and the bumps are now laid out from the
       partition pitch with 1.9 um straps on 5.875 um pairs (top physical
       design, section 3).
     - ``ir`` check of every level with the bump array as power sources
   * - R10
     - The top's lane ports join partition pins by wire alone, with no buffer.
     - high
     - A strip of four top rows under the partitions holds one buffer under
       each lane pin.
     - top ``electrical`` check; flat timing of the lane ports
   * - R11
     - A top balanced to partition views misses hold at the boundary, which
       its own sign-off cannot see.
     - medium
     - Views are written from the routed partition, one corner per session,
       without a driving cell. North ports carry a 30 ps hold budget. Hold is
       repaired on flat timing.
     - flat timing script at SS and FF in both modes
   * - R12
     - The core sized for 50% at first placement ends at 53 to 58% routed.
     - medium
     - Utilization is measured on the routed partition and the core is sized
       for the routed figure.
     - utilization check on the routed partition
   * - C1
     - Skew 2 with traffic every second cycle shows one-cycle common gaps.
       Measuring there locks skew 0 and pairs the wrong beats with no error.
       A reset released under traffic does the same.
     - high
     - The skew is measured only after two consecutive common idle cycles
       outside reset. Shorter gaps keep the lock, and the partition is
       unlocked after reset until such a run.
     - bench ``test=deskew``
   * - C2
     - An APB access pending when the core reset starts hangs the bus until
       the reset ends.
     - high
     - The core half of the bridge runs during core reset and answers every
       request with an error acknowledge held until the request falls.
     - bench ``test=apb_core_reset`` (500-cycle resets with an access pending)
   * - C3
     - A clear with events in E1 and E0 on one entry keeps or loses the E1
       event depending on the E0 event's address.
     - medium
     - The E0 event keeps its bypass from the E1 event and only its read data
       is zeroed. The E1 event is the first that counts.
     - bench ``test=clear`` (same and different HopIDs)
   * - C4
     - Four histograms of one SRAM that share start and stop rules complete
       twice within three cycles, and two completions are lost.
     - medium
     - Bins 0 to 4 in flip-flops take every completion. Higher bins need five
       cycles between start and stop, which the schedule drains in time.
     - bench ``test=histogram``
   * - C5
     - A common idle run while locked re-measured the skew but left the
       delineator in track, so the first header after the run was read as
       payload. Found by the testbench, not by the review.
     - medium
     - Every completed common idle run breaks the bonded stream as an error
       does, so each lock starts in hunt (specification 4.2).
     - bench ``test=delineate``
   * - T1
     - The top's clock reached the partition pins from a spine with a BUFx4
       delay chain at each pin, and its registers from three groups. At SS
       the insertion delay was 786 ps with 217 ps of skew, the pins spread
       56 ps at SS and 80 ps at FF, and the chains and spine drifted apart
       by about 40 ps between the corners.
     - high
     - An H-tree from the pins' middle feeds every pin through the same
       eight BUFx12 stages and wire lengths, on double width and spacing.
       Each group of top registers hangs on the leaf of the partition below
       it through a delay chain set to the partitions' internal latency.
     - own clock figures script at SS and FF on the routed top; sign-off
       ``clocks`` and ``slack``
   * - T2
     - Setup at the capture port missed by 35.2 ps at SS, because
       ``cap_ready`` ran through the readout's room and finish logic to 24
       endpoints, and hold on ``lane_rx_valid`` into ``u_part7`` missed by
       26.2 ps at FF. Both sat behind 5% derates on about 800 ps of clock
       latency that the port reference and the endpoint did not share.
     - high
     - The readout gives a transferred word back to its FIFO one cycle
       late, so ``cap_ready`` drives one register there. The trunk cuts the
       latency, and hold is repaired with a 20 ps margin.
     - sign-off ``slack`` on the routed top; bench and mutants of the top
   * - T3
     - Flat timing read -72.1 ps of setup at SS from ``u_east_quarter`` into
       ``u_part4`` (``cfg_req_addr``), which the partition's views timed as
       met, and -14.3 ps of hold at FF in mode func (-9.3 ps in shift) on
       ``lane_rx_valid``.
     - medium
     - The shared trunk takes the non-common latency on band to partition
       paths from about 800 ps to the chains and trees below each leaf, and
       the top's hold margin covers the few picoseconds by which flat
       timing reads a partition's hold worse than its view.
     - own flat timing at SS and FF in both modes
   * - T4
     - The router stopped at 155 markers and 24 shorts along the partitions'
       north edge, with 40 M5.AUX.3 and 35 V4.S markers and 2 LVS shorts
       there, where the band's two lowest rails took M2 to M7 via stacks
       beside the partitions' north pins on M5.
     - high
     - Stacks within a micron of a north pin are removed with their pads,
       and an M3 link to the rail of the same net two rows up feeds the
       rail instead. The router runs until it converges.
     - sign-off ``routing``, ``drc`` and ``lvs`` on the routed top
   * - T5
     - The top's sign-off read ``u_east_quarter`` into ``u_part7``
       (``cfg_req_addr[1]``) at +30.4 ps of setup at SS, where flat timing
       read -14.9 ps. The view's setup arc of that pin was 267.3 ps:
       ``write_timing_model`` left the derates out of it (300.3 ps with
       them) and wrote it at zero input transition (318.8 ps at 120 ps).
       The top's timer derates delay arcs only, so no derate reached it.
     - high
     - The views' setup and hold values are measured again with the
       derates loaded, setup at 120 ps of input transition and hold at
       zero. The partition's north inputs take 360 ps in place of 300 ps.
     - own flat timing against sign-off ``slack`` on the same layout
   * - K1
     - The clock section claims that each register group and the partition
       below it scale alike between corners, from the slow view's latency
       alone, while hold is signed off at FF.
     - high
     - None in the structure. The group against the partition is measured
       at both corners.
     - own clock figures script at SS and FF; sign-off hold at FF
   * - K2
     - Group boundaries lie under the trunk's split points, where the
       centre and quarter-point logic sits, so registers a few microns
       apart can share only the root.
     - high
     - None in the structure. The readout FIFO's write path across groups 3
       and 4 missed by 1.0 ps at the clock stage's estimate and was
       repaired. Setup and hold across groups are judged by sign-off.
     - sign-off ``slack`` in both modes
   * - K3
     - The port paths' derate cost under the new tree is not given.
     - high
     - The latency at SS and FF and the port slacks are recorded with each
       run.
     - own clock figures script; sign-off ``slack`` and ``clocks`` (port skew)
   * - K4
     - The partition's internal latency spread is not counted, only its
       mean.
     - medium
     - The view's clock tree paths (200.3 to 267.1 ps at SS) bound the
       spread. The partition's interface registers are timed through its
       views at the top and flat across the boundary.
     - own flat timing at SS and FF
   * - K5
     - Scan hops between register groups and across lockup latches have no
       stated hold figure in shift.
     - high
     - Shift hold is repaired in the clock and global routing stages.
     - sign-off ``slack`` in mode shift; own scan shift simulation of the
       routed top
   * - K6
     - Equal arrival at the pins rests on construction. Legalisation moves
       buffers that share a site, and routing detours differ.
     - high
     - The pin arrivals are measured on the routed top.
     - own clock figures script at SS and FF (pin spread)
   * - K7
     - The delay chains are set in whole BUFx4 stages, and sizing the first
       stage takes up only part of a stage.
     - medium
     - The residual of each group is recorded (up to 13 ps at the clock
       stage's estimate) and counts in the port skew.
     - clock stage log; sign-off ``clocks`` (port skew)
   * - K8
     - Clock slew at the far ends of the trunk and the groups is not given.
     - medium
     - Leaf clusters hold at most 16 registers within 30 um, and registers
       more than 35 um from their leaf buffer move to a second buffer of
       the same cell at their centroid.
     - sign-off ``clocks`` (slew at TT)
   * - K9
     - The trunk's layer and its non-default rule are not checked, and
       crosstalk is not analysed.
     - medium
     - The trunk takes double width and spacing on M4 to M7. Crosstalk is
       not analysed by any check of the project.
     - sign-off ``routing``
   * - K10
     - The hold repair rules have no checkable criterion.
     - low
     - Input port nets are kept whole during hold repair, and hold repair
       leaves setup met.
     - sign-off ``electrical`` (a buffer at each port) and ``slack``
   * - K11
     - The derates on the view's clock tree arcs may apply twice or not at
       all at the top.
     - low
     - Views and flat timing are compared on the boundary paths.
     - own flat timing against sign-off ``slack``
   * - F1
     - B's swap stage read its own SPEF with the divider ``/``. On B's
       database, which knows no modules, that lost the wires of 2,254 nets,
       and the stage read setup at +28.2 ps where sign-off read +10.3 ps
       (build of commit 3417396), so it chose B's swaps on too high a slack.
     - medium
     - The stage writes and reads its SPEF with the divider ``|`` and the
       annotation check, as the views do (commit 66e9c1a).
     - swap stage log against sign-off ``slack`` on B's next clean build
   * - F2
     - B's top came out of two clean runs with no change to its inputs
       with different layouts: 212 swaps, 13 route iterations and 39.35 ps
       of clock slew at 3417396, 210, 5 and 58.65 ps at 146a4ce and e0af19a.
     - medium
     - B's grid database is the same byte for byte with the grid scripts of
       both commits. Two builds of B from the same inputs first differed
       after the placement stage's mirroring pass (9,009 cells mirrored
       against 9,008), which is removed.
     - placement stage run repeatedly on one stitched database, compared by
       MD5; B's branch of the release build of a950c81 and a build of it
       alone, compared stage by stage: every database the same by MD5
   * - F3
     - A routed database reloaded in a new session and rerouted after a
       change routes the whole die again. The top's reroute gave 413,214
       violations at 30% of its first iteration, and the partition's
       router read all 468,534 stored guides for one unrouted net.
     - high
     - Only the changed nets get guides, every other wire is held as fixed
       wiring and attached again unchanged, nets with wire inside a changed
       cell are rerouted too, and the pin access catalog is cleared
       (``flow/reroute.tcl``, ``flow/eco_route.tcl``).
     - ``make eco-route-trial-part``: 9 nets rerouted, 0 router markers,
       only their wires changed (own check, which fails on a list short of
       one net); ``make eco-route-trial-top`` on a copy of A's routed top of
       the release build: 11 nets rerouted in 272 s, 0 router markers, only
       their wires changed; 7 corner spacing markers against held wires at
       each level stay open
   * - F4
     - The release build's first sign-off of A (commit 244f968) failed port
       skew at SS: the BUFx2 that delays the six capture registers of one
       clock leaf clocked them 51.1 ps after the reference register,
       against 47.05 ps (6 of 71 port registers over). The clock stage
       gives each leaf's capture registers one BUFx2 whatever their number,
       and its delay grows with them.
     - high
     - The swap stage gives a capture buffer whose registers arrive more
       than 37 ps after the mean of the core_clk registers at SS its SLVT
       twin, which has the same outline (commit cd672fe).
     - sign-off ``clocks`` on the release build of a950c81
   * - R13
     - A one-shot kept in the trigger arming flag disarms nothing with
       INJ_CTRL[13] at 0, where that flag is not read, and with arm on
       trigger the next trig_in sets it again. A disarm taken from the
       registered fire count lands a cycle late, so the next beat's header
       fires too.
     - high
     - The shot is a register of its own beside the fire decision, set in
       the fire's cycle and cleared by a write to INJ_CTRL, the write
       winning.
     - ``+test=one_shot`` (consecutive matching beats in every fire mode,
       arm on trigger with a second trig_in, a write in a fire's cycle);
       fault ``one_shot_write_loses``
   * - R14
     - Blocking slot 1 with slot 0's fire puts a gate on the partition's
       worst setup path (9.2 ps of slack), which the ECO can only size and
       buffer around.
     - high
     - The shot joins the registered enable term of both slots, and slot
       1's block is built from slot 0's match and mode terms. A trial ECO
       on the final partition gives the changed paths' slack before the
       patch is committed.
     - ``runs/one_shot_eco.rst``; sign-off timing of both ECO'd partitions
       and flat timing
   * - R15
     - The RW bit INJ_CTRL[15] needs a register beside the shot state, and
       both in the nearest chain unbalance the partition's chains.
     - medium
     - One new flop goes into each of the two chains that are one flop
       short, so the eight chains become equal at 1,117. The two top chains
       through them grow by eight flops each.
     - own scan check and shift simulation of both ECO'd partitions and
       both tops
   * - R16
     - The ECO route's output had never passed sign-off: the trials left 7
       corner-spacing markers of the router's checker against held wires.
     - high
     - The partition trial is taken through hold repair and a final
       database to sign-off's routing, DRC and LVS, and the route repairs
       the markers if sign-off counts them.
     - ``runs/eco_route_signoff.rst``
   * - R17
     - The new registers' clock leaf may be gated, so that they miss
       fires, or carry registers of the worst setup or hold path, whose
       arrival moves when the leaf is rerouted.
     - medium
     - The ECO stage takes the nearest leaf whose path from the clock port
       passes no clock gate and whose sinks are on neither worst path, and
       times every sink of it again at SS and FF.
     - ECO stage timing of the leaf's sinks (``runs/one_shot_eco.rst``);
       sign-off ``equiv`` and timing

2 Runs
======

The table below gives the state of the rows that a layout run covers. The
figures are from the whole run of commit 3417396 from a clean checkout
(``runs/release_3417396.rst``), and for B's top from its sign-off run on
the bump rows of commit 2f5c667 on that run's layout; earlier figures are
named with their commits.

====  ==================================================================
Row   State
====  ==================================================================
R8    north strip of 24 rows empty on the routed partition; B cuts it and
      passes sign-off, with the own pin check against A (3417396)
R9    partition drop 0.45% (B 0.47%); top drop VDD 1.52%, VSS 1.87%
      against 2.0% (3417396); B's top read VSS 2.305% with rows placed
      from its die's middle and VDD 1.70%, VSS 1.93% with the rows lowered (2f5c667)
R10   3417396: worst slew 258.5 ps at SS in the top's sign-off run, with
      wires over 100 um cut; at a5af184 two east-quarter pins read 358 and
      345 ps
R11   3417396: own flat timing passes in both modes at both revisions, A
      setup +9.2 ps at SS and hold +2.4 ps at FF, B +9.3 ps and +5.3 ps;
      sign-off on the views reads A's top at +25.1 ps (the 837f9b8 layout
      read -14.9 ps flat)
R12   routed utilization 50.00% (B 53.34%), own check at 3417396
T1    pins 512.8 to 525.8 ps at SS and 339.9 to 349.7 ps at FF (spread 13
      and 10 ps, against 56 and 80 ps on the spine), 3417396
T2    3417396: sign-off setup +25.1 ps at SS and hold +15.8 ps at FF, hold
      at the capture port +36.8 ps (SS); no capture-port miss
T3    3417396: flat setup and hold pass in both modes at both revisions
      (R11)
T4    0 router markers, the router converging on its own at the 18th
      iteration (A) and the 13th (B) at 3417396; sign-off ``routing``,
      ``lvs`` and ``drc`` pass at both revisions
T5    at a5af184 sign-off and the partition views agreed with a session
      on the final database (-2.9 ps); the swap stage's extraction did not
      reach 81 nets named as instances, now renamed first; at 3417396 the
      swap stage read +25.1 ps and sign-off +25.1 ps
K1    group against partition at SS and FF is in the clock figures of the
      trunk run record; hold at FF passes
K2    setup and hold across groups pass in sign-off
K3    latency and port slacks in the trunk and repair run records; at
      3417396 latency 708 ps and port skew 36.2 ps at SS
K5    shift hold +15.8 ps at FF in sign-off; own scan shift passes through
      all eight chains at both revisions (3417396)
K6    pin spread 13 ps at SS, 10 ps at FF after routing (3417396)
K8    clock slew 47.19 ps at TT at 3417396, after the far leaf of group 3
      was split; 60.99 ps at a5af184; B 58.65 ps at 146a4ce; the far
      sinks cut into three clusters drop the placed estimate from 41.45 to
      33.36 ps in both tops (``runs/top_clock_leaves.rst``)
F1    a950c81: B's swap stage read setup +25.2 ps after its swaps, and
      sign-off +25.2 ps
F2    a950c81: B alone and beside A, every stage database the same by
      MD5 from the placement DEF to the final database; SPEF and GDS equal
      but for their date records (``runs/b_repeat.rst``)
F3    partition and top trials pass (``runs/eco_route.rst``); 7 corner
      spacing markers of the router's checker at each level stay open
F4    a950c81: port skew at SS 43.2 ps in A and 34.1 ps in B against
      47.05 ps
====  ==================================================================
