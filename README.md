# Lairg-TM

Lairg-TM is the tunneled-traffic monitor and error injector of a USB4 v2
exerciser, built in ASAP7 for a 1.0625 GHz core clock. Eight hardened
partitions `tm_part` stand in a row along the south edge of the block, one for
each direction of each of four links. A partition passes two bonded lanes of
transport-layer bytes from its south edge back to its south edge 13 cycles
later, delineates the tunneled packets, counts them per HopID in four SRAMs,
times them in eight histograms in two more SRAMs, and edits them on request.
The top `lairg_tm` holds the APB register port, the timebase, the 8x8
cross-trigger matrix, the configuration fabric and the counter readout to the
64-bit capture port.

![Routed partition tm_part](runs/tm_part_layout.png)

The routed tops are in `runs/lairg_tm_layout.png` and `runs/lairg_tm_b_layout.png`, and the B partition in `runs/tm_part_b_layout.png`: pictures of the build of commit 7dc87c4 (`make pictures`), as is the one above.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the physical design of the partition and the top in
`doc/physical.rst` and `doc/top_physical.rst`, integration notes in
`doc/integration.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

**Release 1.0.2 is commit 0f69934.** Its layouts are the build of
commit 7dc87c4; the commits after 7dc87c4 change documents and records
only, and no stage key of any level changed with them. All four levels
give SIGNOFF PASS with `signoff run --record` and with `--release`; `make
-k checks`, `make -k checks-b`, `make handoff` and `make view-check` of
both tops pass on the same build (`runs/third_header.rst`, sections 5
and 6).

It corrects the third header of a bonded beat: after an HEC error a beat
can hold three headers, and the third was never counted, matched or
edited. The slots now take the headers with a correct HEC (at most two a
beat), and each header with an HEC error is a counter event of its own,
which waits in a queue of four when both engines are taken (specification
sections 4.1, 4.2 and 7.1 to 7.4). Every level was laid out again from the
changed RTL. The specification and interface also state the outcomes
listed in their sections 3.1, 5, 6.1, 7.4, 7.5, 8.6, 10 (the shortest core
reset in test mode) and interface sections 5, 8, 9 and 10, and the own
flat timing fails whenever a SPEF is missing.

- `tm_part`: SIGNOFF PASS with `--record` (28 checks) and `--release`
  (29): setup +23.9 ps at SS, hold +4.6 ps at FF, static drop VDD 0.39%
  and VSS 0.38%, coverage 99.62% of lines and 99.46% of branches, mutants
  30 of 30 and 18 of 20.
- `tm_part_b`: SIGNOFF PASS with `--record` (29) and `--release` (30):
  setup +23.9 ps, hold +1.9 ps at FF, drop VDD 0.41% and VSS 0.38%,
  frozen against A's final database.
- `lairg_tm`: SIGNOFF PASS with `--record` (29) and `--release` (30):
  setup +21.2 ps at SS, hold +16.1 ps at FF, shift setup +229.8 ps, port
  skew 34.5 ps (limit 47.05 ps), clock slew 38.52 ps at TT, drop VDD
  1.53% and VSS 1.88%, DRC and LVS clean, 0 router markers, coverage
  99.70% and 99.59%, mutants 29 of 30 and 20 of 20.
- `lairg_tm_b`: SIGNOFF PASS with `--record` (30) and `--release` (31):
  setup +26.3 ps, hold +9.4 ps, shift setup +226.6 ps, port skew
  42.0 ps, clock slew 41.09 ps at TT, drop VDD 1.71% and VSS 1.94%, DRC
  and LVS clean, 0 router markers.
- `make -k checks` and `make -k checks-b` pass: flat setup +23.9 ps (A)
  and +15.3 ps (B) at SS, hold +5.0 ps and +5.1 ps at FF, scan shift
  through all eight chains at both levels of both revisions, B's pins
  against A's.
- `make handoff` wrote the views of all four levels, and `make
  view-check` found every port of each top's Liberty view within 3.6 ps
  (A) and 3.0 ps (B) of the top's own timing.
- CI (`.ci/run`, which calls `make test`) passed on a clean clone of
  commit dadf59d with an empty `HOME` in 1,337 s, pinned to 7 cores
  beside B's `--release` run.

The clock and global-route stages of the tops mend the capture registers'
hold with BUFx2 chains on the short branch of `cap_ready`'s cone alone,
never on a net that a setup path shares (`flow/top/hold_nets.tcl`; top
physical design, section 4).

Open at this commit:

- One mutant survives at both tops: a carry-propagate bit of a histogram
  adder in `u_part6` held at 0, which no test reaches.
- The HEC-error queue loses per-HopID HEC counts only in the overflow case
  that specification section 7.2 states; no queue depth makes two engines
  lossless for a stream with an HEC error in every second header.

The one-shot ECO of release 1.1 is deferred. Its two ECO'd partitions
passed sign-off on the build of commit 5a35c41 (`runs/one_shot_eco.rst`,
section 8) and its tops were not signed off; its flow runs at commit
795176f and is not part of the build (see Use).

**Release 1.0.1 is commit a950c81.** `make signoff` of a fresh clone of
that commit, with an empty `build/` and the locked limits beside the
checkout, ran in one piece and ended with status 0 after 4 h 10 min 40 s
on 15 cores. It gave SIGNOFF PASS at all four configurations with `--record`, wrote a `runs/signoff.csv` byte for
byte the committed record, passed every own check (`make -k checks`,
`make -k checks-b`), wrote the hand-off views of all four configurations
and passed `make view-check` for both tops. Nothing else ran on the
machine until its four record runs had passed; `signoff run --release`
then passed at all four on that same build, the tops' runs beside the
last 26 minutes of `make signoff`, each with every recorded figure
equal to the record's (`runs/release_a950c81_clean.rst`, section 3):

- `tm_part`: SIGNOFF PASS, 28 checks passed with `--record` and
  29 with `--release`: setup +9.2 ps at SS, hold +2.4 ps at FF, the
  same figures as at release 1.0 (its layout is frozen).
- `tm_part_b`: SIGNOFF PASS, 29 and 30 checks passed: setup +9.3 ps,
  hold +5.1 ps, 173.88 x 98.28 um.
- `lairg_tm`: SIGNOFF PASS, 29 and 30 checks passed: setup +25.0 ps at
  SS, hold +17.2 ps at FF, shift setup +228.2 ps, port skew 43.2 ps (limit
  47.05 ps), clock slew 40.10 ps at TT, static drop VSS 1.87%, DRC and LVS
  clean, 0 router markers.
- `lairg_tm_b`: SIGNOFF PASS, 30 and 31 checks passed: setup +25.2 ps,
  hold +10.8 ps, shift setup +218.0 ps, port skew 34.1 ps, clock slew
  39.71 ps at TT, drop VDD 1.70% and VSS 1.93%, DRC and LVS clean, 0
  router markers.

The record itself was first written by an earlier build of a950c81
(`runs/release_a950c81.rst`), which was not one uninterrupted run: the
kernel stopped B's detailed route there for want of memory and it was
restarted by hand, and that build began at commit 244f968, whose A top
failed port skew at SS (51.1 ps against 47.05 ps; commit cd672fe fixes it
in the swap stage). Two clean runs of a950c81 before the one above did not
give the whole result (`runs/release_a950c81_clean.rst`, sections 1 and
2): the first ran in one piece, but the machine was shut down while its
tops' `--release` runs were going; in the second, B's record sign-off was
stopped for want of memory beside a release run started by hand. All
three clean runs gave the same record to its last digit (the second with
B's record run repeated by hand).

What changed from release 1.0 (no logic, no outline):

- B's swap stage reads its SPEF with the divider `|` and the annotation
  check, as the views do (66e9c1a). It read B's setup at +25.2 ps after its
  swaps, and sign-off read +25.2 ps.
- The top clock stage cuts a leaf's far registers into clusters no wider
  than 35 um, each with its own buffer (a4e8eb7). The worst clock slew at
  TT fell from 47.19 to 40.10 ps in A and from 58.65 to 39.71 ps in B.
- The clock stage removes the repeaters that clock net repair left dead on
  the core clock's wire (c03e4d2); `make check-loads` fails on any top
  buffer or inverter that drives nothing.
- The tops' placement stage no longer runs the mirroring pass, which gave
  different placements from one input (71e971e). B's branch built alone
  and beside A's gave the same stage databases byte for byte, and SPEF
  and GDS equal but for their date records (`runs/b_repeat.rst`).
- The swap stage gives a capture clock buffer whose registers arrive more
  than 37 ps after the mean of the core_clk registers at SS its SLVT twin
  (cd672fe): 6 buffers in A, 12 in B.
- A routed database takes an ECO from a fresh session (`flow/eco_route.tcl`,
  used by the reroute of `flow/top/route_fix.tcl`): shown on copies of the
  final partition (9 nets rerouted) and of A's routed top (11 nets rerouted
  in 272 s), 0 router markers, only those nets' wires changed
  (`runs/eco_route.rst`).
- The tops' Liberty views get input setup and hold measured with the
  derates on each input's own clock, and each output its late and early
  clock-to-output; `make view-check` compares them with the top's own
  timing, and on the routed tops of the release build every capture, lane
  and APB port agreed within 3.1 ps at SS and FF (`runs/top_views.rst`).
- Each hand-off folder holds one pin file (`NAME_pins.csv`).
- The bench builds in a third of the time (one APB server process, loops
  kept from unrolling, 244f968); CI runs both levels' function checks side
  by side and logs each step's seconds (`runs/ci_time.rst`). From a clean clone of 47adc7b with an empty `HOME`,
  on a quiet machine, CI passed in 503 s.
- `make pictures` draws the layout pictures of all four levels.

Open at release 1.0.1, plainly:

- A's port skew at SS is 43.2 ps against 47.05 ps. The capture registers
  are clocked one BUFx2 late by design, and the swap stage's SLVT twins
  were the largest cut that needed no new wiring; a leaf with many capture
  registers needs a buffer of its own size in the clock stage.
- B's VSS drop is 1.93% of 2.0%. Its worst node is each partition's current
  point, fed by the same pads and straps as in A; B lost no strap or feed
  point against A (top physical design, section 3.4), so no fix inside the
  outline was made.
- The ECO route leaves corner spacing markers of the router's own checker
  between rerouted and held wires (7 at each level in the trials), and the
  top trial's sign-off routing check was stopped for want of memory, so it
  is not known whether sign-off counts them.
- The early output groups of the tops' views carry the label
  `sdf_cond : "early"`, which a timer other than OpenSTA may not read as
  intended.
- The partition's synthesised netlist holds 1,835 BUFx2 whose outputs drive
  nothing, which the frozen partition layout keeps.
- Figures that rest on the SRAM's typical-only timing view are estimates.
  No check analyses crosstalk or electromigration; the kit has no antenna
  rules; the sign-off DRC of a top runs on a sample of its windows (395 of
  1,974 windows in A's record run).

Release 1.0 was commit 146a4ce (`runs/release_146a4ce.rst`).

The top's clock is an H-tree over the partition pins
(`runs/lairg_tm_trunk.rst`), its rails beside the partitions are linked on
M3 in place of via stacks at the north pins, wires over 100 um are cut in
the slew repair, and its last setup misses are closed by LVT to SLVT swaps
on the routed database (`runs/lairg_tm_repair_dd70aef.rst`). Up to release
1.0 the reroute path of `flow/top/route_fix.tcl` did not work from a fresh
session (the router swept the whole die); it now goes through the ECO
route above. The routes of the clean runs needed no reroute.

The RTL was frozen at commit 12f5517. One change followed, with a reason
from the top's sign-off run: the readout gives a transferred capture word
back to its FIFO one cycle late, so that `cap_ready` drives one register
there instead of the room and finish logic (commit c9ad209). The top's
bench, coverage and mutants pass with it.

## Targets and measured results

Release 1.0.2, build of commit 7dc87c4 (`runs/third_header.rst`,
sections 5 and 6). "record" names the `signoff run --record` of each
level, whose figures the `--release` runs of `tm_part`, `tm_part_b` and
`lairg_tm` read again; "own" names a project check of the same layouts
(`make -k checks`, `make -k checks-b`).

| Target | Specification | A | B | Source |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 0.941 ns, slack >= 0 | tm_part +23.9 ps; lairg_tm +21.2 ps; flat +23.9 ps | tm_part_b +23.9 ps; lairg_tm_b +26.3 ps; flat +15.3 ps | record 7dc87c4, own flat |
| Hold at FF with 8 ps | slack >= 0 | tm_part +4.6 ps; lairg_tm +16.1 ps; flat +5.0 ps | tm_part_b +1.9 ps; lairg_tm_b +9.4 ps; flat +5.1 ps | the same |
| Scan shift at 100 MHz | slack >= 0 | tm_part setup +5.44 ns; lairg_tm setup +229.8 ps, hold +16.1 ps | tm_part_b setup +5.44 ns; lairg_tm_b setup +226.6 ps, hold +9.4 ps | record 7dc87c4 |
| Slew at SS | at most 320 ps | tm_part 278.9 ps; lairg_tm 269.6 ps | tm_part_b 278.9 ps; lairg_tm_b 261.7 ps | record 7dc87c4 |
| Clock slew at TT | at most 60 ps | tm_part 55.46 ps; lairg_tm 38.52 ps | tm_part_b 55.51 ps; lairg_tm_b 41.09 ps | record 7dc87c4 |
| Port skew, core_clk at SS | at most 47.05 ps | tm_part 24.5 ps; lairg_tm 34.5 ps | tm_part_b 24.6 ps; lairg_tm_b 42.0 ps | record 7dc87c4 |
| Throughput | 1 beat and 2 headers per cycle | 1 beat, 2 headers per cycle | the same | record bench |
| Ingress to egress latency | at most 13, equal for every packet | 13 min, 13 max | the same | record bench |
| Partition utilization, routed | 50%, 5:3 | 50.68%, 173.88 x 104.76 um (1.660) | 54.06%, 173.88 x 98.28 um (1.769) | record placement 7dc87c4 |
| Outlines (goals) | tm_part 18,216 um2, lairg_tm 186,730 um2 | 18,216 um2; 186,730 um2 | 17,089 um2; 177,602 um2 | record goals 7dc87c4 |
| Channels between partitions | at most 10 um | 2.376 um | 2.376 um | own channels 7dc87c4 |
| SLVT share | at most 35% | tm_part 0.61%, lairg_tm 1.04% | tm_part_b 0.61%, lairg_tm_b 0.87% | own SLVT 7dc87c4 |
| Static IR drop, partition share | 0.5% | VDD 0.39%, VSS 0.38% | VDD 0.41%, VSS 0.38% | record 7dc87c4 |
| Static IR drop, top share | 2.0% | VDD 1.53%, VSS 1.88% | VDD 1.71%, VSS 1.94% | record 7dc87c4 |
| Power, top | | 606.4 mW | 606.4 mW | record 7dc87c4 |
| DRC and LVS | no marker | pass at both levels, 0 router markers | pass at both levels, 0 router markers | record 7dc87c4 |
| Coverage | 90% lines and branches | lairg_tm 99.70%, 99.59%; tm_part 99.62%, 99.46% | the same | record 7dc87c4 |
| Mutants | 26 of 30, 14 of 20 | lairg_tm 29 of 30, 20 of 20; tm_part 30 of 30, 18 of 20 | lairg_tm_b 29 of 30, 20 of 20; tm_part_b 30 of 30, 18 of 20 | record 7dc87c4 |
| Scan chains | 8 equal chains a level | tm_part 1,127 to 1,128; lairg_tm 9,298 to 9,299, shift passes through all 8 chains | the same, shift passes | own scan 7dc87c4 |
| Four-state reset run | no control output unknown | 0 unknown | the same RTL, not run again | own xcheck 7dc87c4 |

The table below compares the targets of the specification with the figures
of release 1.0.1, whose RTL drops the third header of a beat. "record" names the `signoff run --record` of each level on
the release build of commit a950c81 (`runs/release_a950c81.rst`); the
clean `make signoff` of a950c81 wrote the same record byte for byte, and
the `signoff run --release` of each level on its build passed with the
same figures (`runs/release_a950c81_clean.rst`, section 3). "own" names a project check of the same layouts (`make
checks`, `make checks-b`).

| Target | Specification | A | B | Source |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 0.941 ns, slack >= 0 | tm_part +9.2 ps; lairg_tm +25.0 ps; flat +9.2 ps | tm_part_b +9.3 ps; lairg_tm_b +25.2 ps; flat +9.3 ps | record a950c81, own flat a950c81 |
| Hold at FF with 8 ps | slack >= 0 | tm_part +2.4 ps; lairg_tm +17.2 ps; flat +2.4 ps | tm_part_b +5.1 ps; lairg_tm_b +10.8 ps; flat +5.3 ps | the same |
| Scan shift at 100 MHz | slack >= 0 | tm_part setup +5.44 ns; lairg_tm setup +228.2 ps, hold +17.2 ps | tm_part_b setup +5.44 ns; lairg_tm_b setup +218.0 ps, hold +10.8 ps | record a950c81 |
| Slew at SS | at most 320 ps | tm_part 275.9 ps; lairg_tm 265.3 ps | tm_part_b 275.9 ps; lairg_tm_b 272.8 ps | record a950c81 |
| Clock slew at TT | at most 60 ps | tm_part 52.5 ps; lairg_tm 40.10 ps | tm_part_b 52.5 ps; lairg_tm_b 39.71 ps | record a950c81 |
| Port skew, core_clk at SS | at most 47.05 ps | tm_part 21.7 ps; lairg_tm 43.2 ps | tm_part_b 21.2 ps; lairg_tm_b 34.1 ps | record a950c81 |
| Throughput | 1 beat and 2 headers per cycle | 1 beat, 2 headers per cycle | the same | record bench |
| Ingress to egress latency | at most 13, equal for every packet | 13 min, 13 max | the same | record bench |
| Partition utilization, routed | 50%, 5:3 | 50.00%, 173.88 x 104.76 um (1.660) | 53.34%, 173.88 x 98.28 um (1.769) | record placement, a950c81 |
| Outlines (goals) | tm_part 18,216 um2, lairg_tm 186,730 um2 | 18,216 um2; 186,730 um2 | 17,089 um2; 177,602 um2 | record goals, a950c81 |
| Channels between partitions | at most 10 um | 2.376 um | 2.376 um | own channels, a950c81 |
| SLVT share | at most 35% | tm_part 0.62%, lairg_tm 1.05% | tm_part_b 0.62%, lairg_tm_b 0.98% | own SLVT, a950c81 |
| Static IR drop, partition share | 0.5% | VDD 0.42%, VSS 0.45% | VDD 0.42%, VSS 0.47% | record a950c81 |
| Static IR drop, top share | 2.0% | VDD 1.52%, VSS 1.87% | VDD 1.70%, VSS 1.93% | record a950c81 |
| Power, top | | 602.6 mW | 602.6 mW | record a950c81 |
| DRC and LVS | no marker | pass at both levels, 0 router markers | pass at both levels, 0 router markers | record a950c81 |
| Coverage | 90% lines and branches | lairg_tm 99.7% lines, 99.6% branches; tm_part 99.6%, 99.4% | the same | record a950c81 |
| Mutants | 26 of 30, 14 of 20 | lairg_tm 96.7%, 100%; tm_part 96.7%, 90% | tm_part_b 96.7%, 90%; lairg_tm_b 96.7%, 100% | record a950c81 |
| Scan chains | 8 equal chains a level | tm_part 1,116 to 1,117; lairg_tm 9,211 to 9,212, shift passes through all 8 chains | the same, shift passes | own scan, a950c81 |
| Four-state reset run | no control output unknown | 0 unknown | 0 unknown | own xcheck, a950c81 |

Figures that rest on the SRAM's typical-only timing view are estimates. The
flat timing reads both levels' final netlists and SPEF, every partition
instance, at SS and FF in both modes. Its port budgets count from the mean
of every register, the partitions' included, where sign-off's top run counts
only the top's own registers.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS signs a level off. The project's own checks
cover only what `signoff` does not measure. The flow also uses OpenROAD,
Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
(`/opt/orfs/flow`). No package is fetched from a registry.

`build/` is a link to a folder under `/var/cache`. Each flow stage writes a
database there and is redone when the content of its inputs changes.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants of both levels; the partition through global placement with the floorplan and scan check; the early constraint check of both levels |
| `make place` | the partition through detailed placement |
| `make part` | the partition to routing, GDS and hand-off views |
| `make top-gds` | the top to routing and GDS |
| `make part-b` | the B partition as an ECO on A's final database, to GDS and views |
| `make topb-gds` | the B top from A's placed netlist to routing and GDS |
| `make checks` | the project's own checks (scan shift, four-state reset, flat timing, utilization, channels, SLVT, unloaded buffers) |
| `make checks-b` | the same checks on revision B, with the pin check against A |
| `make handoff` | hand-off views of both levels and revisions in `build/handoff/` |
| `make checks-bad` | each own check on its bad input, which must fail |
| `make view-check` | each top's Liberty view against the top's own timing at the capture, lane and APB ports, at SS and FF |
| `make pictures` | the layout pictures of all four levels in `runs/` from a build |
| `make signoff` | A and then B from a clean checkout to GDS, `signoff` of all four levels (with `--record`, or the release bars with `SIGNOFF_RELEASE=1`), the own checks, the hand-off views and the view checks |

CI runs `.ci/run`, which calls `make test`.

The one-shot ECO of release 1.1 (physical design section 10) and the ECO
route trials are not part of the build: `flow/one_shot.mk`,
`flow/eco_route.mk`, `scripts/signoff_eco1.sh`, `eco/one_shot/` and the
`*_eco1` and `eco_route_trial` sign-off configurations run at commit 795176f,
whose Makefile includes them and whose `rtl/` is release 1.0.1's.
