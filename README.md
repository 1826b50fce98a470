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

The routed tops are in `runs/lairg_tm_layout.png` and `runs/lairg_tm_b_layout.png` (pictures of the clean run of commit 3417396; release 1.0 repeats A's layout figures, and its B top differs in its swaps and routing).

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the physical design of the partition and the top in
`doc/physical.rst` and `doc/top_physical.rst`, integration notes in
`doc/integration.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

**Release 1.0 is commit 146a4ce.** `make signoff` ran from a clean clone of
that commit with an empty `build/`, and `signoff run --release` gave SIGNOFF
PASS at all four configurations on the layouts of that run
(`runs/release_146a4ce.rst`):

- `tm_part`: SIGNOFF PASS, 28 checks: setup +9.2 ps at SS, hold +2.4 ps at FF.
- `tm_part_b`: SIGNOFF PASS, 29 checks: setup +9.3 ps, hold +5.1 ps,
  173.88 x 98.28 um.
- `lairg_tm`: SIGNOFF PASS, 29 checks: setup +25.1 ps at SS, hold +15.8 ps
  at FF, shift setup +215.0 ps, clock slew 47.19 ps at TT, static drop VDD
  1.52% and VSS 1.87%, DRC and LVS clean, 0 router markers.
- `lairg_tm_b`: SIGNOFF PASS, 30 checks: setup +25.1 ps, hold +14.4 ps,
  shift setup +228.6 ps, clock slew 58.65 ps at TT (limit 60 ps), drop VDD
  1.70% and VSS 1.93%, DRC and LVS clean, 0 router markers.
- Every own check passed at both revisions: scan shift through all eight
  chains, the four-state reset run, flat timing at SS and FF in both modes,
  utilization and outline, channels, SLVT, and B's pin check. B's checks
  ran again alone on the same build after the kernel had stopped one of
  them for want of memory beside the two top sign-off runs.
- `make handoff` wrote the views of all four configurations.

How the run went, plainly: the script's own sign-off steps were given both
`--record` and `--release`, which signoff refuses, so each level was judged
by hand with `--release` on the same build at the point where the script
would have judged it. No `--record` was written in that run, so
`runs/signoff.csv` holds the figures of commit 3417396 (B: 2f5c667), with
which the release runs compared theirs. `make signoff SIGNOFF_RELEASE=1`
now runs the release bars itself (commit 97f079d).

Open at release 1.0, and not signed off by anything:

- The tops' Liberty views carried the port constraints' BUFx2 driving cell
  in every arc (14.3 ps at SS on the clock), and B's top views, B's hand-off
  constraints and B's clock figures of commit 3417396 were made from a SPEF
  reading that lost the wires of 2,254 nets. Both are corrected after the release (commits
  b2e1bc9 and d688d92); make on the release build then reran only the tops'
  SPEF, view and hand-off stages, and the databases and GDS stayed the same
  byte for byte (`runs/release_146a4ce.rst`, section 7).
- B's swap stage still reads its own SPEF with the divider `/`, so it sees
  B's slack too high (+28.2 ps at 3417396 where sign-off read +10.3 ps).
  Changing it changes B's layout, which needs another whole run.
- B's clock slew at TT is 58.65 ps against a limit of 60 ps, and its VSS
  drop 1.93% against 2.0%: both pass with thin margins.
- The tops' own Liberty views keep the model's setup and hold arcs, which
  leave out the derates (integration notes, section 1).
- Figures that rest on the SRAM's typical-only timing view are estimates.
  No check analyses crosstalk or electromigration; the kit has no antenna
  rules; the sign-off DRC of a top runs on a sample of its windows.

### Toward release 1.0.1

Release 1.0.1 changes no logic and no outline. The changes below are in
main and have not yet been through a clean `make signoff`; release 1.0.1
will be the commit whose clean run gives SIGNOFF PASS at all four
configurations with them.

- B's swap stage reads its SPEF with the divider `|` and the annotation
  check, as the views do (commit 66e9c1a). This changes B's swaps.
- The top clock stage cuts a leaf's far registers into clusters no wider
  than 35 um, each with its own buffer. `u_readout.current[0]`, the worst
  clock slew of both tops at release 1.0, stood 66 um from its buffer. On
  the placed tops of a clean build of e0af19a the clock slew estimate at TT
  falls from 41.45 ps to 33.36 ps in A and B (`runs/top_clock_leaves.rst`).
  This changes both tops' trees.
- The top clock stage removes the eight repeaters that clock net repair had
  put on the core clock's wire before the group roots moved to their leaves.
  Two of them were left without a load in each top. `make check-loads` now
  fails on any top buffer or inverter that drives nothing.
- The tops' placement stage no longer runs the mirroring pass, which gave
  9,009 mirrored cells in one run and 9,008 in another from the same
  database (`runs/b_repeat.rst`). This changes both tops' placement.
- A routed database can take an ECO from a fresh session
  (`flow/eco_route.tcl`, used by the reroute of `flow/top/route_fix.tcl`).
  `make eco-route-trial-part` reroutes the 9 nets of a resized cell and a
  new buffer on a copy of the final partition with 0 router markers
  (`runs/eco_route.rst`).
- The tops' Liberty views get their input setup and hold measured with the
  derates, each input on its own clock, and each output its late and early
  clock-to-output as two timing groups. On a placement estimate of A's top,
  timing through the view agrees with the top's own within 3.3 ps at the
  capture, lane and APB ports at SS and FF, where the model's view was up
  to 59.8 ps off (`runs/top_views.rst`). `make view-check` compares them.
- Each hand-off folder holds one pin file (`NAME_pins.csv`).
- CI runs both levels' function checks side by side, and each step logs its
  seconds.
- `make pictures` draws the layout pictures of all four levels from a
  build.

Still open toward 1.0.1, plainly:

- No clean `make signoff` has run with these changes, so no figure of the
  changed layouts is signed off, `runs/signoff.csv` still holds the figures
  of 3417396, and the pictures in `runs/` are still those of 3417396.
- B's builds of 3417396 and 146a4ce differ although B's grid database is
  the same byte for byte with both commits' grid scripts. Two builds of B
  from the same inputs first differed in one cell mirrored by the placement
  stage's mirroring pass, which is now removed from the top's placement
  stage. That this was the cause at 3417396 is likely but not shown, and
  the whole comparison of B built alone and beside A has not run
  (`runs/b_repeat.rst`).
- B's VSS drop margin (1.93% of 2.0%) has not been looked into.
- `make view-check` has not run on a routed top, and the early output
  groups carry the label `sdf_cond : "early"`, which a timer other than
  OpenSTA may not read as intended.
- The ECO route's top trial has not run, and the partition trial left 7
  corner spacing markers against held wires that the router does not check.
- The partition's synthesised netlist holds 1,835 BUFx2 whose outputs drive
  nothing, which the frozen partition layout keeps.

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

The table below compares the targets of the specification with the figures
of release 1.0. "release" names the `signoff run --release` of each level on
the layouts of the clean run of commit 146a4ce (`runs/release_146a4ce.rst`),
"own" a project check of the same layout (`make checks`, `make checks-b`).

| Target | Specification | A | B | Source |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 0.941 ns, slack >= 0 | tm_part +9.2 ps; lairg_tm +25.1 ps; flat +9.2 ps | tm_part_b +9.3 ps; lairg_tm_b +25.1 ps; flat +9.3 ps | release 146a4ce, own flat 146a4ce |
| Hold at FF with 8 ps | slack >= 0 | tm_part +2.4 ps; lairg_tm +15.8 ps; flat +2.4 ps | tm_part_b +5.1 ps; lairg_tm_b +14.4 ps; flat +5.3 ps | the same |
| Scan shift at 100 MHz | slack >= 0 | tm_part setup +5.44 ns; lairg_tm setup +215.0 ps, hold +15.8 ps | tm_part_b setup +5.44 ns; lairg_tm_b setup +228.6 ps, hold +14.4 ps | release 146a4ce |
| Slew at SS | at most 320 ps | tm_part 275.9 ps; lairg_tm 258.5 ps | tm_part_b 275.9 ps; lairg_tm_b 261.4 ps | release 146a4ce |
| Clock slew at TT | at most 60 ps | tm_part 52.5 ps; lairg_tm 47.19 ps | tm_part_b 52.5 ps; lairg_tm_b 58.65 ps | release 146a4ce |
| Port skew, core_clk at SS | at most 47.05 ps | tm_part 21.7 ps; lairg_tm 36.2 ps | tm_part_b 21.2 ps; lairg_tm_b 39.3 ps | release 146a4ce |
| Throughput | 1 beat and 2 headers per cycle | 1 beat, 2 headers per cycle | the same | release bench |
| Ingress to egress latency | at most 13, equal for every packet | 13 min, 13 max | the same | release bench |
| Partition utilization, routed | 50%, 5:3 | 50.00%, 173.88 x 104.76 um (1.660) | 53.34%, 173.88 x 98.28 um (1.769) | own utilization, 146a4ce |
| Outlines (goals) | tm_part 18,216 um2, lairg_tm 186,730 um2 | 18,216 um2; 186,730 um2 | 17,089 um2; 177,602 um2 | release goals, 146a4ce |
| Channels between partitions | at most 10 um | 2.376 um | 2.376 um | own channels, 146a4ce |
| Clock at the partition pins (SS, FF) | within the port skew bound | 512.8 to 525.8 ps, 339.9 to 349.7 ps | 507.0 to 526.8 ps, 336.3 to 350.5 ps | own clock figures: A 3417396 (the same A layout), B release build of 146a4ce with the SPEF of b2e1bc9 |
| SLVT share | at most 35% | tm_part 0.62%, lairg_tm 0.98% | tm_part_b 0.62%, lairg_tm_b 0.94% | own SLVT, 146a4ce |
| Static IR drop, partition share | 0.5% | VDD 0.42%, VSS 0.45% | VDD 0.42%, VSS 0.47% | release 146a4ce |
| Static IR drop, top share | 2.0% | VDD 1.52%, VSS 1.87% | VDD 1.70%, VSS 1.93% | release 146a4ce |
| Power, top | | 602.7 mW | 602.7 mW | release 146a4ce |
| DRC and LVS | no marker | pass at both levels, 0 router markers | pass at both levels, 0 router markers | release 146a4ce |
| Coverage | 90% lines and branches | lairg_tm 99.7% lines, 99.6% branches; tm_part 99.6%, 99.4% | the same | signoff 3417396 (the release runs passed the same check) |
| Mutants | 26 of 30, 14 of 20 | lairg_tm 96.7%, 100%; tm_part 96.7%, 90% | tm_part_b 96.7%, 90% | signoff 3417396 (the release runs passed the same check) |
| Scan chains | 8 equal chains a level | tm_part 1,116 to 1,117; lairg_tm 9,211 to 9,212, shift passes through all 8 chains | the same, shift passes | own scan, 146a4ce |
| Four-state reset run | no control output unknown | 0 unknown | 0 unknown | own xcheck, 146a4ce |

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
| `make eco-route-trial-part` | on a copy of the final partition: resize a cell, add a buffer, reroute only the changed nets, and compare timing and wires before and after (`eco-route-trial-top` on the top) |
| `make view-check` | each top's Liberty view against the top's own timing at the capture, lane and APB ports, at SS and FF |
| `make pictures` | the layout pictures of all four levels in `runs/` from a build |
| `make signoff` | A and then B from a clean checkout to GDS, `signoff` of all four (with `--record`, or the release bars with `SIGNOFF_RELEASE=1`), the own checks and the hand-off views |

CI runs `.ci/run`, which calls `make test`.
