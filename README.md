# Falconet-KVA

Falconet-KVA is the cached key/value history attention engine of a generative
recommendation inference accelerator, built in ASAP7 for a 680 ps core clock
(1.47 GHz) at the slow corner (SS, 0.63 V, 100 C). An engine holds eight head
tiles (`kva_tile`, one hardened partition placed eight times, each with eight
256x128 SRAMs) and a top level (`kva_engine`) with an AXI4 read manager, a
512-bit candidate input, a 512-bit result gather, the microbatch scheduler and
APB registers. For every candidate each tile forms the query's dot product
with every cached key of its head, adds a relative-position bias, applies SiLU,
scales by 1/n and accumulates the weighted values in 40-bit fixed point.

![placed tile](doc/images/kva_tile_place.png)

The placed head tile, 216 x 108 um: key SRAMs in facing pairs on the west,
value SRAMs on the east, the lane between them and the port registers along
the north edge that faces the spine (run R05, drawn by `make tile-image`).

**Status: not signed off.** Both levels are synthesized, placed and routed at
full size. The tile has a GDS and passes 25 of the sign-off command's checks, with its
figures recorded; gate-level simulation and the RTL comparison stay open
(`signoff/pending`). The top routes but misses the
core clock by 200 ps at the slow corner and leaves 17 router violations; no
sign-off run has been made at the top.

## Targets and results

Figures come from the flow and RTL as committed in `86a5089` (the clean-build
figure of the top from `2e2fabd`); the run names refer to
[runs/index.rst](runs/index.rst), where each record says what was run.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock 680 ps, tile, sign-off's slack check | setup and hold met | +2.3 ps setup (SS), +12.0 ps hold (FF) | R18 | met |
| core clock at SS, engine top, placed | WNS >= -34 ps | +14.1 ps on the placed tile's views; -38.1 ps in a clean build on the routed tile's views | R13 | open |
| core clock at SS, engine top, routed | setup and hold met | -199.9 ps setup, -46.3 ps hold, 17 router violations | R19 | open |
| flat timing across the tiles, every mode | met | -199.9 ps setup (SS); hold -8.0 ps (FF), -811 ps in shift | R20 | open |
| setup / hold uncertainty | 20 / 5 ps | in every mode's SDC | R18 | met at the tile |
| max transition, data / clock | 120 / 60 ps | sign-off electrical passes; clock slew 32 ps | R18 | met at the tile |
| static IR drop, tile share | 1% | 0.66% (49.0 mW, 3 mW added per SRAM) | R18 | met, estimate |
| cells, eight tiles and top | about 320,000 | 324,402 synthesized | R01 | met |
| SRAM macros | 64 | 64 | R01 | met |
| tile utilization (cells over core less macros) | 63% | 60.9% placed, 65.8% routed | R05, R16 | over by 2.8 points after repair |
| tile outline | 2:1 | 216.0 x 108.0 um | R05 | met |
| top aspect, channels | about 3:1, at most 12 um | 3.0:1, 10.4 um | R13 | met |
| SLVT share of cells, tile | at most 32% | 20.6% | R16 | met |
| hold buffers, tile | under 7% of cell area | 6.0% | R16 | met |
| throughput, `bench_candidates_per_kcycle` | at least 3.6 | 1.949 | R01 | open: one lane |
| bench, RTL | every run passes | 11 of 11 runs, 36 s | R15 | met |
| mutants, engine and tile | 26 of 30, 14 of 20 | 26 and 17; 26 and 18 | R15 | met |
| equivalence, routed tile against RTL | proved | proved | R16 | met |
| scan shift through every chain, tile | every flop | 16 chains, 8,594 flops | R17 | met |
| no control output unknown after reset | none | none | R14 | met |
| gate-level simulation, tile | passes | fails at the first edge from an all-ones start | R18 | open |
| DRC, LVS, routing, tile | clean | router 0, DRC 0 beyond the stock classes, LVS passes | R18 | met |
| top: IR drop, DRC, LVS, sign-off | | not run | | open |

## What is closed and what is open

Closed: the specification, interface and design review; the reference model
and its cases; the RTL of both levels at full size with `LANES` = 1; the
self-checking bench (eleven runs, every result bit-exact) and its mutants;
synthesis of both levels; the floorplan, power grid, scan insertion and
placement of both levels; the tile's clock tree, routing, GDS and routed
views; the floorplan checks; the four-state reset check; the tile's scan
shift simulation; equivalence of the routed tile.

Open, each listed in `signoff/pending` or below: the throughput goal, which
needs two lanes; the tile's gate-level simulation (RTL assertions judge the
state at the first edge from an all-ones start), its RTL comparison (the check
cannot read the RTL's memories) and its recorded figures; coverage and RTL
freeze; the top's clock tree, routing, GDS and whole sign-off; the scan
simulation through the engine; flat timing of the routed engine (R20); IR
drop at the top; the B0 ECO.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst),
the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`, default
`/opt/orfs/flow`) and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's checks, the unit benches, sign-off's lock, design, bench
and mutants checks at both levels, the tile from RTL to GDS and the top to
placement, the floorplan checks, the slack gate, the equivalence of the
routed tile, early sign-off on both placed layouts, the four-state reset
check, the tile's scan simulation and sign-off's routing checks on the tile.
It fails on any miss that `signoff/pending` does not list. From a clean
checkout it took 23 minutes on this machine (15 cores). The top's clock tree
and routing (`make top-route`, about 40 minutes) are not yet part of it,
although the top has been routed once (R19).

Other targets: `make cases` regenerates the bench cases from the reference
model, `make layout` builds both levels as far as the flow goes, and
`make xcheck`, `make early` and `make check-floorplan` run single checks.
Build output goes to `build/`.

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `kva_pkg.sv` holds `LANES` |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | top-level bench, cases, unit benches, the four-state check |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of the tile and the top |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `tools/` | everything that names the team's tools |
| `runs/` | run table and records |
