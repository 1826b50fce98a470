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

The routed tops are in `runs/lairg_tm_layout.png` and `runs/lairg_tm_b_layout.png`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the physical design of the partition and the top in
`doc/physical.rst` and `doc/top_physical.rst`, integration notes in
`doc/integration.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

The partitions were last built and signed off in `make signoff` from a
clean checkout of commit a5af184 (`runs/release_a5af184.rst`):

- `tm_part`: SIGNOFF PASS (setup +9.2 ps at SS, hold +2.4 ps at FF), and
  `signoff run --release` passes.
- `tm_part_b`: SIGNOFF PASS (setup +9.3 ps, hold +5.1 ps), 173.88 x 98.28 um.
  Its `--release` run was stopped for memory and has not been run again.

The partition sources have not changed since. Both tops were then rebuilt
from their clock stage at commit dd70aef in the working build, on those
partition databases (`runs/lairg_tm_repair_dd70aef.rst`). The flow now cuts
wires over 100 um in its slew repair, splits clock leaves whose registers
lie past 35 um, keeps M3 off the first track above the partitions, and
repairs hold last. Both routers converged with no marker (A at the 11th
iteration, B at the 16th). In the sign-off runs of those layouts:

- `lairg_tm` (commit a0596f9): 28 checks pass, setup +25.5 ps at SS and
  hold +15.6 ps at FF among them, with slew, clock slew (42.6 ps at TT),
  DRC and LVS. The run still ended in SIGNOFF FAIL on `levels`, since the
  partition's own sign-off run was not in the working build; without it,
  the run also counted no power inside the partitions, so its power and
  IR-drop figures are not valid. With the partition run copied in, a
  partial `levels` run passes. A whole run again was started and had not
  ended when this was written.
- `lairg_tm_b`: its sign-off run was started before the partition runs were
  copied in, so its power and IR-drop figures leave out the partitions.
  Its result is in the run record when it ends.
- The hand-off views of all four configurations were built by
  `make handoff` from these layouts.

No `make signoff` from a clean checkout has been run on these sources, and
release 1.0 is not named. The reroute path of `flow/top/route_fix.tcl`
does not work from a fresh session (the router sweeps the whole die), so a
route that ends with markers cannot yet be repaired; both routes here
needed none.

The top's clock was rebuilt as an H-tree over the partition pins
(`runs/lairg_tm_trunk.rst`), its rails beside the partitions are linked on
M3 in place of via stacks at the north pins, and its last capture-port
setup misses were closed by LVT to SLVT swaps on the routed database. The
earlier passing A layout was made by the committed stages in turn, with the
last three stages (swaps, rail links, final) run at commit 837f9b8 on the
routed database of commit 8ffc96f. Since the constraints changed between the
two, `make` would rebuild the A top from its floorplan.

The RTL was frozen at commit 12f5517. One change followed, with a reason
from the top's sign-off run: the readout gives a transferred capture word
back to its FIFO one cycle late, so that `cap_ready` drives one register
there instead of the room and finish logic (commit c9ad209). The top's
bench, coverage and mutants pass with it.

## Targets and measured results

The table below compares the targets of the specification with the latest
measured figures. "signoff" names a level's whole run and its commit
(`runs/signoff.csv`), "own" a project check of the same layout
(`make checks`, `make checks-b`).

| Target | Specification | A | B | Source |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 0.941 ns, slack >= 0 | tm_part +9.2 ps; lairg_tm +25.5 ps (a0596f9, run ended FAIL on `levels` alone); flat +6.0 ps on the a5af184 layout | tm_part_b +9.3 ps; lairg_tm_b in the run record | signoff a5af184 (partitions), a0596f9 (top) |
| Hold at FF with 8 ps | slack >= 0 | tm_part +2.4 ps; lairg_tm +15.6 ps (a0596f9); flat +2.4 ps on the a5af184 layout | tm_part_b +5.1 ps | signoff a5af184, a0596f9 |
| Scan shift at 100 MHz | slack >= 0 | tm_part setup +5.44 ns; lairg_tm setup +206.2 ps, hold +15.6 ps | tm_part_b setup +5.44 ns | signoff a5af184, a0596f9 |
| Slew at SS | at most 320 ps | lairg_tm passes (358 ps at a5af184) | in the run record | signoff a0596f9 |
| Clock slew at TT | at most 60 ps | lairg_tm 42.6 ps (60.99 ps at a5af184) | in the run record | partial signoff `clocks`, dd70aef layout |
| Throughput | 1 beat and 2 headers per cycle | 1 beat, 2 headers per cycle | the same | signoff bench |
| Ingress to egress latency | at most 13, equal for every packet | 13 min, 13 max | the same | signoff bench |
| Partition utilization, routed | 50%, 5:3 | 50.0%, 173.88 x 104.76 um (1.660) | 53.3%, 173.88 x 98.28 um (1.769) | signoff a5af184 |
| Outlines (goals) | tm_part 18,216 um2, lairg_tm 186,730 um2 | 18,216 um2; 186,730 um2 | 17,089 um2; 177,602 um2 | signoff goals |
| Channels between partitions | at most 10 um | 2.376 um | 2.376 um (ec53bac) | own channels, a5af184 |
| Clock at the partition pins (SS, FF) | within the port skew bound | 530 to 550 ps, 354 to 368 ps (earlier layout) | not measured | own clock figures, 8ffc96f |
| SLVT share | at most 35% | tm_part 0.62%, lairg_tm 0.99% | tm_part_b 0.49% (ec53bac) | own SLVT, a5af184 |
| Static IR drop, partition share | 0.5% | 0.45% | 0.47% | signoff a5af184 |
| Static IR drop, top share | 2.0% | VDD 1.52%, VSS 1.87% | not run | signoff a5af184 |
| DRC and LVS | no marker | tm_part pass; lairg_tm DRC and LVS pass, 0 router markers | tm_part_b pass | signoff a5af184 |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches | 99.6%, 99.4% | signoff |
| Mutants | 26 of 30, 14 of 20 | pass at both levels | 96.7%, 90% | signoff |
| Scan chains | 8 equal chains a level | tm_part 1,116 to 1,117; lairg_tm 9,211 to 9,212, shift passes through all 8 chains | tm_part_b 1,116 to 1,117, shift passes (ec53bac) | own scan, a5af184 |
| Four-state reset run | no control output unknown | 0 unknown (RTL, both revisions) | the same | own xcheck |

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
| `make checks` | the project's own checks (scan shift, four-state reset, flat timing, utilization, channels, SLVT) |
| `make checks-b` | the same checks on revision B, with the pin check against A |
| `make handoff` | hand-off views of both levels and revisions in `build/handoff/` |
| `make checks-bad` | each own check on its bad input, which must fail |
| `make signoff` | A and then B from a clean checkout to GDS, `signoff` of all four, the own checks and the hand-off views |

CI runs `.ci/run`, which calls `make test`.
