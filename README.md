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
between them with the monitor keep-out at a third of the width (run R32,
drawn by `make top-route-image`).

**Status: not signed off.** Both levels are routed at full size and have a
GDS. The tile is signed off (SIGNOFF PASS, run R27). The top misses the core
clock by 69.4 ps at the slow corner in the flow's own extracted timing (run
R32); its last whole sign-off run (R28) and the partial runs since (R33, R34)
leave slack, electrical and record open, each listed in
`signoff/pending`. A clean clone of `6729d5d` ran `.ci/run` in 73 minutes
and reproduced run R32 to the tenth of a picosecond. Every stage passed but the
engine's scan shift simulation, which its 30-minute limit stopped at 3,000 of
6,580 cycles; that simulation now runs in `make signoff` with two hours, and CI
without it has not been run again. RTL freeze is declared below.

## Targets and results

Figures come from the flow and RTL as committed in `6729d5d` (tile figures from R23 and R27 on the same tile sources); the run names
refer to [runs/index.rst](runs/index.rst), where each record says what was
run. Figures that rest on the SRAM's typical-only view are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock 680 ps, tile, sign-off slack | setup and hold met | +16.3 ps setup (SS), +10.2 ps hold (FF) | R23 | met |
| core clock at SS, engine top, routed (flow's extraction) | setup and hold met | -69.4 ps setup (TNS -24.2 ns), hold -1.3 ps SS on one scan hop, +2.8 ps FF | R32 | open |
| core clock, engine top, sign-off slack | setup and hold met | -56.2 ps setup at SS (821 ends); hold -7.0 ps at FF on 423 AXI input ends; shift hold met | R34 | open |
| flat timing across the tiles, every mode | met | setup -71.2 ps (func and capture, SS); hold -3.4 ps (FF) at the candidate and AXI inputs in every mode; -1.3 ps (SS) on one scan hop | R35 | open |
| router violations, tile and top | none | tile 0 (its own checker counts 878 markers at abutted SRAMs; sign-off's routing and DRC pass); top 40 markers of the router's own checker, 39 at the keep-out's north-west corner | R23, R32 | open at the top |
| setup / hold uncertainty | 20 / 5 ps | in every mode's constraints | R23 | met |
| max transition, data / clock | 120 / 60 ps | tile: sign-off electrical passes, clock slew 32.6 ps; top: 2,001 pins over at SS, all on the scan enable tree (1.275 ns at its top level) | R23, R34 | met at the tile |
| static IR drop, tile | 1% | 0.53% (48.9 mW, 30.5 of it SRAMs) | R23 | met, estimate |
| static IR drop, top | 2% | 0.33% VDD, 0.38% VSS for the top's own 17.9 mW, without the tiles' current; the run with each tile's 48.9 mW (R36) had not finished when this landed | R34 | open, estimate |
| cells, eight tiles and top | about 320,000 | 324,402 synthesized | R01 | met |
| SRAM macros | 64 | 64 | R01 | met |
| tile utilization (cells over core less macros) | 63% | 60.9% placed, 65.9% routed | R05, R23 | over by 2.9 points after repair |
| tile outline, top aspect, channels | 2:1; about 3:1, at most 12 um | 216.0 x 108.0 um; 3.0:1, 10.4 um | R05, R13 | met |
| SLVT share of cells | at most 32% | tile 17.1%, top 19.1% | R23, R32 | met |
| hold cells, share of cell area | under 7% | tile 4.98%, top 6.15% (delay cells alone 5.68%) | R23, R32 | met |
| B0 exposure, nets over 80 ps and hold ends under 10 ps | at most 4% of a tile's instances (2,092) | tile 51, top 1,780 | R23, R32 | met |
| throughput, `bench_candidates_per_kcycle` | at least 3.6 | 1.949 | R01 | open: one lane |
| bench, RTL | every run passes | 11 of 11 runs at each level | R23 | met |
| coverage, lines and branches | at least 90% | tile 99.0% and 96.7%; engine in R28 | R23 | met at the tile |
| mutants, tile | 26 of 30, 14 of 20 | 28 and 18 | R23 | met |
| gate-level simulation, tile | every run from every start | 22 of 22 | R23 | met |
| equivalence, routed netlists against RTL | proved | tile and top proved (CI on `6729d5d`) | R23, R32 | met |
| scan shift through every chain | every flop | tile: 16 chains, 8,594 flops; engine: no completed run (3,000 of 6,580 shift cycles in CI's former 30 minutes on `6729d5d`) | R17 | met at the tile |
| no control output unknown after reset | none | none | R14 | met |
| DRC, LVS, tile | clean | DRC 0 beyond the stock classes, LVS passes | R23 | met |
| top: sign-off | SIGNOFF PASS | whole run R28: 22 passed; since then crossings, constrained, clocks, sdc and exceptions pass (R33), power and ir pass without the tiles' power and slack and electrical stay open (R34); record open | R28, R33, R34 | open |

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
the tile's scan shift simulation; the top's crossings, constraints, clocks,
exceptions and port buffers at sign-off.

Open, each listed in `signoff/pending` or below: the throughput goal, which
needs two lanes; the top's setup at SS (-56.2 ps at sign-off) and hold at FF
on the AXI inputs (-7.0 ps), which the flow does not see because it picks the
port budgets' reference register over two corners where sign-off takes
three; the scan enable tree's unrepeated root net (1.275 ns of slew); 40
router markers at the keep-out's north-west corner; the top's IR drop with
each tile's power (run R36, not finished); a recorded sign-off row of the top; the B0 ECO. The project's router-marker check reads a count message of
the router's log rather than the router's report file.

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
check, the tile's scan shift simulation, sign-off's routing checks on the tile and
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
