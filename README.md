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
between them with the monitor keep-out at a third of the width (run R41,
drawn by `make top-route-image`).

**Status: not signed off.** Both levels are routed at full size and have a
GDS. The tile is signed off (SIGNOFF PASS, run R27). The top misses the core
clock by 46.8 ps at the slow corner at sign-off (run R42), on the AXI read data
inputs, and meets hold in every mode and at every corner; its electrical
and routing checks, the router's markers at the keep-out's north-west corner, the hold-cell
share and a recorded sign-off row stay open, each listed in
`signoff/pending`. The flow now times the routed top on the same extraction as
sign-off, and its figures agree with sign-off's to half a picosecond (-47.3
against -46.8 ps). The engine's scan shift simulation passes through all 16
chains and 89,048 flops (runs R37 and R44). RTL freeze is declared below.
A clean clone of `175afc7` ran `.ci/run` in 74 minutes beside the sign-off
run and reproduced run R41 to the tenth of a picosecond.

## Targets and results

Figures of the top come from the flow and RTL as committed in `6266990` (tile figures from R23 and R27 on the same tile sources); the run names
refer to [runs/index.rst](runs/index.rst), where each record says what was
run. Figures that rest on the SRAM's typical-only view are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock 680 ps, tile, sign-off slack | setup and hold met | +16.3 ps setup (SS), +10.2 ps hold (FF) | R23 | met |
| core clock at SS, engine top, routed (flow's timing on sign-off's extraction) | setup and hold met | -47.3 ps setup (TNS -28.5 ns); hold +16.6 ps SS, +5.6 ps FF | R41 | open |
| core clock, engine top, sign-off slack | setup and hold met | -46.8 ps setup at SS in func and capture (1,092 ends, TNS 26.3 ns, the worst on the AXI read data inputs); hold met in every mode at every corner | R42 | open |
| flat timing across the tiles, every mode | met | setup -42.3 ps (func and capture, SS, TNS 13.2 ns); hold -14.6 ps (FF) at the AXI inputs in every mode, whose budgets count here from a mean that takes in the tiles' registers; shift at SS met | R43 | open |
| router violations, tile and top | none | tile 0 (its own checker counts 878 markers at abutted SRAMs; sign-off's routing and DRC pass); top 486 markers of the router's own checker, 472 at the keep-out's north-west corner (R32 had 40); sign-off's routing check 579 markers and 109 shorts, nearly all at that corner | R23, R41, R42 | open at the top |
| setup / hold uncertainty | 20 / 5 ps | in every mode's constraints | R23 | met |
| max transition, data / clock | 120 / 60 ps | tile: sign-off electrical passes, clock slew 32.6 ps; top: 320 pins over at SS (26 at TT, 7 at FF), nearly all on the scan enable network's leaves, worst 296 ps (R34: 2,001, worst 1.275 ns) | R23, R42 | met at the tile |
| static IR drop, tile | 1% | 0.53% (48.9 mW, 30.5 of it SRAMs) | R23 | met, estimate |
| static IR drop, top | 2% | 1.74% VDD, 1.40% VSS at 409 mW, each tile with its own 48.9 mW | R42 | met, estimate |
| cells, eight tiles and top | about 320,000 | 324,402 synthesized | R01 | met |
| SRAM macros | 64 | 64 | R01 | met |
| tile utilization (cells over core less macros) | 63% | 60.9% placed, 65.9% routed | R05, R23 | over by 2.9 points after repair |
| tile outline, top aspect, channels | 2:1; about 3:1, at most 12 um | 216.0 x 108.0 um; 3.0:1, 10.4 um | R05, R13 | met |
| SLVT share of cells | at most 32% | tile 17.1%, top 15.1% | R23, R41 | met |
| hold cells, share of cell area | under 7% | tile 4.98%, top 7.85% (delay cells alone 4.06%; R32 had 6.15%) | R23, R41 | open at the top |
| B0 exposure, nets over 80 ps and hold ends under 10 ps | at most 4% of a tile's instances (2,092) | tile 51, top 1,592 | R23, R41 | met |
| throughput, `bench_candidates_per_kcycle` | at least 3.6 | 1.949 | R01 | open: one lane |
| bench, RTL | every run passes | 11 of 11 runs at each level | R23 | met |
| coverage, lines and branches | at least 90% | tile 99.0% and 96.7%; engine in R28 | R23 | met at the tile |
| mutants, tile | 26 of 30, 14 of 20 | 28 and 18 | R23 | met |
| gate-level simulation, tile | every run from every start | 22 of 22 | R23 | met |
| equivalence, routed netlists against RTL | proved | tile and top proved (CI from a clean clone of `175afc7`) | R23, R41 | met |
| scan shift through every chain | every flop | tile: 16 chains, 8,594 flops; engine: 16 chains through the top and all eight tiles, 89,048 flops and 2 lockup latches | R17, R37, R44 | met |
| no control output unknown after reset | none | none | R14 | met |
| DRC, LVS, tile | clean | DRC 0 beyond the stock classes, LVS passes | R23 | met |
| top: sign-off | SIGNOFF PASS | whole run R28: 22 passed; since then crossings, constrained, clocks, sdc and exceptions pass (R33); on R41 power and ir pass with the tiles' power, slack and electrical stay open (R42); record open | R28, R33, R42 | open |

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
the floorplan, SLVT and B0 exposure checks; the four-state reset check; the
scan shift simulations of the tile and of the engine; the top's crossings,
constraints, clocks and exceptions at sign-off (R33), its hold in every mode
and corner and its power at sign-off (R42).

Open, each listed in `signoff/pending` or below: the throughput goal, which
needs two lanes; the top's setup at SS (-46.8 ps at sign-off), whose worst ends
are the AXI read data inputs: the interface registers clock before the port
budgets' reference register at SS and after it at FF, so the hold cells that
FF needs take the setup window at SS (run R41); 320 pins over the slew limit,
nearly all on the scan enable network's leaves; `apb_psel` and `apb_penable`,
which placement leaves without a port buffer; 486 router markers at the
keep-out's north-west corner, where the west through-bus stage turns its wires
round the keep-out; the hold-cell share of the top (7.85%), which the setup
repair behind the tree raised by sizing hold cells up to buffers; a recorded
sign-off row of the top; sign-off's routing check, which finds 579 markers and
109 shorts at the same corner (R42); the B0 ECO. The project's router-marker check reads a
count message of the router's log rather than the router's report file.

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
