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

The routed top is in `runs/lairg_tm_layout.png`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the physical design of the partition and the top in
`doc/physical.rst` and `doc/top_physical.rst`, integration notes in
`doc/integration.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

The latest whole run is `make signoff` from a clean checkout of commit
a5af184 (`runs/release_a5af184.rst`), the first with the partition views'
setup and hold arcs measured with the derates and the partition's north
inputs at 360 ps. In it:

- `tm_part`: SIGNOFF PASS (setup +9.2 ps at SS, hold +2.4 ps at FF), and
  `signoff run --release` passes.
- `tm_part_b`: SIGNOFF PASS (setup +9.3 ps, hold +5.1 ps), 173.88 x 98.28 um.
  Its `--release` run was stopped for memory and has not been run again.
- `lairg_tm`: SIGNOFF FAIL on three items: setup -2.9 ps at SS into
  `u_part7/cfg_req_addr[5]`, slew at two east-quarter pins (358 and 345 ps
  against 320 ps at SS), and clock slew at the `cfg_req_valid` registers
  (60.99 ps against 60 ps at TT). Hold (+4.7 ps at FF), DRC, LVS, routing
  and IR drop (VDD 1.52%, VSS 1.87%) pass, with 26 of 29 checks passed.
- Own checks (`make checks`) on that A layout: all pass, flat timing
  included (setup +6.0 ps at SS, hold +2.4 ps at FF).
- `lairg_tm_b`: routed with one marker left; the reroute stage stopped on
  that net's bus name, so B has no GDS and no sign-off. B has never been
  signed off.

The cause of the A setup miss is found: the swap stage's extraction did not
reach 81 nets named as instances, and `flow/top/route_fix.tcl` now renames
them first; on a copy of the routed database, the swap stage then closes
setup and a partial `signoff --only slack` run passes (+23.9 ps at SS).
B's stop is fixed in the net lookup, but the stage's own
reroute, tried for a slew repair, does not converge from a fresh session
(`runs/release_a5af184.rst`), so B's marker and the two slew misses stay
open, and the clock slew has no fix yet. None of this has been through
sign-off. The two slew items are listed in `signoff/pending`. The earlier
A layout (routed at commit 8ffc96f, repaired at commit 837f9b8) passed
sign-off with the views' underated arcs, and flat timing read -14.9 ps on
it; that pass no longer stands for the current sources. The hand-off views
were not built, since the run's B layout is missing. Release 1.0 is not named.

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
| Core clock, setup at SS with 5% OCV and 30 ps | 0.941 ns, slack >= 0 | tm_part +9.2 ps; lairg_tm -2.9 ps (fails); flat +6.0 ps | tm_part_b +9.3 ps; top not signed off | signoff and own flat, a5af184 (clean run) |
| Hold at FF with 8 ps | slack >= 0 | tm_part +2.4 ps; lairg_tm +4.7 ps; flat +2.4 ps | tm_part_b +5.1 ps | signoff and own flat, a5af184 |
| Scan shift at 100 MHz | slack >= 0 | tm_part setup +5.44 ns; lairg_tm setup +208.4 ps, hold +4.7 ps | tm_part_b setup +5.44 ns | signoff a5af184 |
| Slew at SS | at most 320 ps | lairg_tm 358 ps at two east-quarter pins (fails) | top not run | signoff a5af184 |
| Clock slew at TT | at most 60 ps | lairg_tm 60.99 ps at two `cfg_req_valid` registers (fails) | top not run | signoff a5af184 |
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
