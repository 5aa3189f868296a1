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

![routed engine](doc/images/kva_engine_route.png)

The routed engine, 977.6 x 325.9 um: the interface region on the west edge,
the eight tiles in four columns (lower row R0, upper row mirrored), the spine
between them with the monitor keep-out at a third of the width (run R24,
drawn by `make top-route-image`).

**Status: not signed off.** Both levels are routed at full size and have a
GDS. The tile passes every check of the sign-off command; the whole run of
run R23 failed only the record check, whose figures were the earlier
layout's, and the figures are now recorded (R27 holds the further whole run).
The tile is signed off (SIGNOFF PASS, run R27). The top misses the core clock by 93.6 ps at
the slow corner; its first whole sign-off run (R28) passed 22 checks and failed slack,
electrical, crossings, constrained, power, ir and record, each listed in `signoff/pending`.
CI (`.ci/run`) was last run end to end from a clean clone before this session's flow changes; the run started on `70dcc1a` did not finish before the session ended. RTL freeze is declared below.

## Targets and results

Figures come from the flow and RTL as committed in `892289e`; the run names
refer to [runs/index.rst](runs/index.rst), where each record says what was
run. Figures that rest on the SRAM's typical-only view are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock 680 ps, tile, sign-off slack | setup and hold met | +16.3 ps setup (SS), +10.2 ps hold (FF) | R23 | met |
| core clock at SS, engine top, routed | setup and hold met | -93.6 ps setup (TNS -44.8 ns), hold +8.8 ps SS, +8.1 ps FF | R25 | open |
| flat timing across the tiles, every mode | met | setup -110.2 ps (func, SS); hold +0.8 ps (FF); shift hold -106.9 ps at the scan inputs | R26 | open |
| router violations, tile and top | none | 0 and 0 (the tile's own checker counts 878 markers at abutted SRAMs; sign-off's routing and DRC pass) | R23, R25 | met |
| setup / hold uncertainty | 20 / 5 ps | in every mode's constraints | R23 | met |
| max transition, data / clock | 120 / 60 ps | tile: sign-off electrical passes, clock slew 32.6 ps | R23 | met at the tile |
| static IR drop, tile | 1% | 0.53% (48.9 mW, 30.5 of it SRAMs) | R23 | met, estimate |
| cells, eight tiles and top | about 320,000 | 324,402 synthesized | R01 | met |
| SRAM macros | 64 | 64 | R01 | met |
| tile utilization (cells over core less macros) | 63% | 60.9% placed, 65.9% routed | R05, R23 | over by 2.9 points after repair |
| tile outline, top aspect, channels | 2:1; about 3:1, at most 12 um | 216.0 x 108.0 um; 3.0:1, 10.4 um | R05, R13 | met |
| SLVT share of cells | at most 32% | tile 17.1%, top 16.7% | R23, R25 | met |
| hold cells, share of cell area | under 7% | tile 4.98%, top 7.59% (delay cells alone 3.3%) | R23, R25 | open at the top |
| B0 exposure, nets over 80 ps and hold ends under 10 ps | at most 4% of a tile's instances (2,092) | tile 51, top 1,101 | R23, R25 | met |
| throughput, `bench_candidates_per_kcycle` | at least 3.6 | 1.949 | R01 | open: one lane |
| bench, RTL | every run passes | 11 of 11 runs at each level | R23 | met |
| coverage, lines and branches | at least 90% | tile 99.0% and 96.7%; engine in R28 | R23 | met at the tile |
| mutants, tile | 26 of 30, 14 of 20 | 28 and 18 | R23 | met |
| gate-level simulation, tile | every run from every start | 22 of 22 | R23 | met |
| equivalence, routed netlists against RTL | proved | tile and top proved | R23, R25 | met |
| scan shift through every chain | every flop | tile: 16 chains, 8,594 flops; engine: R27 | R17 | met at the tile |
| no control output unknown after reset | none | none | R14 | met |
| DRC, LVS, tile | clean | DRC 0 beyond the stock classes, LVS passes | R23 | met |
| top: sign-off | SIGNOFF PASS | 22 passed; slack, electrical, crossings, constrained, power, ir, record fail | R28 | open |

## What is closed and what is open

RTL freeze is declared at `ce4fd8a`, the last commit that touched `rtl/`.
The changes that led to it each answered a report: the packed stage flags
(sign-off's RTL comparison could not map them, R23) and, earlier, the reset
and port changes of the design review. From here an RTL change needs a reason
from a report, a review or a failing test.

Closed: the specification, interface and design review; the reference model
and its cases; the RTL of both levels at full size with `LANES` = 1 and its
freeze; the self-checking bench (eleven runs, every result bit-exact), its
mutants and coverage; synthesis of both levels; floorplan, power grid, scan,
placement, clock tree, routing and GDS of both levels; the tile's routed
views; the tile's sign-off checks; equivalence of both levels' last netlists;
the floorplan, cell-mix and B0 exposure checks; the four-state reset check;
the tile's scan shift simulation.

Open, each listed in `signoff/pending` or below: the throughput goal, which
needs two lanes; the top's setup at SS (-93.6 ps) and its hold-cell share;
the shift-mode hold at the engine's scan inputs in flat timing; the top's
sign-off items of R28; the B0 ECO.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst),
the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`, default
`/opt/orfs/flow`), KLayout, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's checks, the unit benches, sign-off's lock, design, bench,
coverage and mutants checks at both levels, both levels from RTL to GDS
through detailed routing, the floorplan checks, the slack and router-marker
gates of both routed levels, the equivalence of both levels' last netlists
with their RTL, early sign-off on both placed layouts, the four-state reset
check, the scan shift simulations, sign-off's routing checks on the tile and
the cell-mix and B0 exposure checks. It fails on any miss that
`signoff/pending` does not list.

`make signoff` builds both levels from the sources to GDS, runs the sign-off
command's whole run at the tile and then at the top, and then the project's
own checks, flat timing among them. Other targets: `make cases` regenerates
the bench cases from the reference model, `make layout` builds both levels to
GDS, and `make xcheck`, `make early`, `make flat-timing`,
`make check-floorplan`, `make cell-mix` and `make b0-exposure` run single
checks. Build output goes to `build/`.

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `kva_pkg.sv` holds `LANES` |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | top-level bench, cases, unit benches, the four-state and scan checks |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of the tile and the top |
| `scripts/` | the project's own layout and timing checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `tools/` | everything that names the team's tools |
| `runs/` | run table and records |
