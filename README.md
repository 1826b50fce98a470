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

The routed top, on the partition's earlier views, is in `runs/lairg_tm_layout.png`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the physical design of the partition and the top in
`doc/physical.rst` and `doc/top_physical.rst`, integration notes in
`doc/integration.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

Lairg-TM is **not signed off**. The partition `tm_part` is routed, streamed
to GDS and written out as hand-off views (abstract, Liberty per corner,
netlist, SPEF). Its last whole `signoff` run (commit 1560197) passed every
check but two: setup at the slow corner misses by 4.2 ps on 8 endpoints, and
one net is over the Liberty slew limit. Both stand in `signoff/pending`, and
`runs/tm_part_eco.rst` records the repair stage on the routed database that
was written for them and stops in the router's pin access. The top
`lairg_tm` has been placed, given its clock tree, routed and run through
`signoff` (drc aside) on the partition's earlier views of a 179.28 x 108.00 um
outline. That run fails on setup (-176 ps at SS on the capture port), hold in
shift mode, static drop (6.15% on VDD) and the partition's changed abstract,
and every miss is listed in `signoff/pending` with its cause
(`runs/lairg_tm_route.rst`). The top must be rebuilt on the current partition
views (`make top-gds`) before its figures mean anything. The B stepping has not been started.

The RTL is frozen at commit c8b7f52. After it, an RTL change needs a reason
from a report, a review or a failing test.

## Targets and measured results

The table below compares the targets of the specification with the latest
measured figures. "signoff" means the partition's whole run at commit 1560197
(`runs/signoff.csv`), "bench" the testbench's sign-off runs at commit f627926,
and "own" the project's own checks on the same partition layout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 0.941 ns, slack >= 0 | tm_part -4.2 ps (TNS -18.3 ps); not met | signoff, 1560197 |
| Hold at FF with 8 ps | slack >= 0 | tm_part +1.5 ps | signoff, 1560197 |
| Scan shift at 100 MHz | slack >= 0 | tm_part setup +5.38 ns, hold +1.5 ps | signoff, 1560197 |
| Throughput | 1 beat and 2 headers per cycle | 1 beat, 2 headers per cycle | bench `workload`, f627926 |
| Ingress to egress latency | at most 13, equal for every packet | 13 min, 13 max | bench, f627926 |
| Cross-trigger, partition to partition | at most 5 cycles | 5 registers, trig_in 4 cycles after trig_out | bench `trigger`, f627926 |
| Timebase in all partitions | same cycle | equal TRIG_IN_TIME in all eight | bench `trigger`, f627926 |
| Counter and histogram updates | one event every cycle, back-to-back on one entry | exact counts in `clear`, `readout`, `histogram` | bench, f627926 |
| Partition utilization, routed | 50%, 5:3 | 49.9%, core 172.80 x 103.68 um | signoff and own, 1560197 |
| Channels between partitions | at most 10 um | 2.16 um | own `check-channels` on the top's placement |
| Layers | partition to M6, top to M7, M8 and M9 power | partition M6 | signoff `routing`, 1560197 |
| SLVT share | at most 35% | tm_part 0.54%, lairg_tm 0% | own `check-slvt` |
| Static IR drop, partition share | 0.5% | 0.40% | signoff `ir`, 1560197 |
| Static IR drop, top share | 2.0% | not measured | |
| DRC and LVS, partition | no marker | 0 router violations, DRC and LVS pass | signoff, 1560197 |
| Coverage | 90% lines and branches | 99.6% lines, 99.4% branches | signoff, 1560197 |
| Mutants | 26 of 30, 14 of 20 | tm_part 29 of 30, 18 of 20; lairg_tm 29 of 30, 20 of 20 | signoff, f627926 |
| Scan chains, partition | 8 chains of equal length | 8 chains of 1,116 to 1,117, shift simulated | own `check-scan-part` |
| Size | 26,000 cells planned, 6 to 12 rules | 43,761 cells at 6 rules (`runs/tm_part_sizing.rst`) | signoff `size`, 1560197 |

Figures that rest on the SRAM's typical-only timing view are estimates.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS signs a level off. The flow also uses OpenROAD,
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
| `make checks` | the project's own checks (scan shift, four-state reset, flat timing, utilization, channels, SLVT) |
| `make checks-bad` | each own check on its bad input, which must fail |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the own checks |

CI runs `.ci/run`, which calls `make test`.
