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

The routed engine, 997.1 x 330.2 um: the interface region on the west edge,
the eight tiles in four columns (lower row R0, upper row mirrored), the spine
between them with the monitor keep-out at a third of the width (run R84,
drawn by `make top-route-image`).

**Status: the tile is signed off; the top is not.** The tile gives SIGNOFF
PASS in the sign-off command's whole run with `--record` (R65): setup +21.1 ps
at SS, hold +9.0 ps at FF. The top, rebuilt with clock trunk hops of 100 um,
signal wires from M2 and a repair on extracted routes that prices the nets it
touches 25% above the platform's wire (R84), gives SIGNOFF OPEN in the sign-off command's whole run with `--record` (R85): 27 checks pass, among them drc and lvs (no marker now that it routes from M2), routing, ir, clocks, constraints, equivalence and power (413.9 mW); slack (-29.5 ps at SS, 27 ends) and electrical (8 data pins over 120 ps at SS) are open, and its row is in `runs/signoff.csv`.
Three attempts since R74 (-34.1 ps, TNS 8.1 ns) cut the top's setup miss
without closing it (runs R79 to R84): the AXI inputs' window is nearly closed
(worst AXI end -12.7 ps, R74: -28.1), and what is left is the repair's
estimate on long spine nets, 19 to 36 ps optimistic against their routes, and
a slot select's fan-out across the input region. The B0 ECO meets its targets
at the tile (103 instances changed, hold met with 10 ps of uncertainty,
equivalence and scan shift pass); at the top (R87) it keeps every move within
5 um and leaves the router clean, but changes 3,483 instances against the
tile's budget of 2,106 and misses setup, on an A0 top that misses it. Every
miss is listed in `signoff/pending` with its cause; RTL freeze is declared
below. Release 1.0 is not made.

## Targets and results

Figures come from the flow and RTL as committed in `2aa4a5d` (tile runs R62
to R68, engine scan R76) and `f9e3dee` (the top's runs R84 to R90; the flow
of R84 is that of `779e099`, and `f9e3dee` changes only the B0 ECO); the run
names refer to [runs/index.rst](runs/index.rst), where each record says what
was run. Figures that rest on the SRAM's typical-only view are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| tile: sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (6 not applicable), row recorded in `runs/signoff.csv` | R65 | met |
| core clock 680 ps, tile, sign-off slack | setup and hold met | +21.1 ps setup (SS), +9.0 ps hold (FF), every mode | R65 | met |
| top: sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass (drc, lvs, routing, ir, clocks, sdc, equiv, power among them); open: slack and electrical; row recorded in `runs/signoff.csv` | R85 | open |
| core clock at SS, top, sign-off slack | setup and hold met | setup -29.5 ps at SS in func and capture, 27 of 45,252 ends (TNS 0.25 ns); hold met in every mode and corner | R85 | open |
| flat timing across the tiles, every mode | met | setup -30.0 ps at SS (func, capture), the top's own miss; hold -1.2 ps at FF at two AXI inputs, met elsewhere; scan inputs' checks cut in func and capture by a proof in the script | R88 | open |
| router violations, tile and top | none | 0 and 0 | R62, R84 | met |
| setup / hold uncertainty | 20 / 5 ps | in every mode's constraints | R65, R85 | met |
| max transition, data / clock | 120 / 60 ps | tile: sign-off electrical passes; top: sign-off's electrical passes 19 of 28 items: 8 data pins over 120 ps at SS (up to 174.6 ps), 4 at TT and FF; clock nets within 60 ps | R65, R85 | open at the top |
| static IR drop, tile | 1% | sign-off's ir passes at 49.4 mW | R65 | met, estimate |
| static IR drop, top | 2% | sign-off's ir passes | R85 | met, estimate |
| cells, eight tiles and top | about 320,000 | 325,071 synthesized (8 x 35,702 and 39,455) | R65 | met |
| SRAM macros | 64 | 64 | R01 | met |
| tile utilization (cells over core less macros) | 63% | 63.1% routed | R62 | met |
| tile outline | 2:1, at most 24,300 um2 | 220.32 x 110.16 um, 24,270 um2 | R62 | met |
| top outline, aspect, channels | at most 338,000 um2; about 3:1; at most 12 um | 997.1 x 330.2 um, 329,239 um2; 3.02:1; 10.4 um | R84 | met |
| SLVT share of cells | at most 32% | tile 15.4%, top 15.6% | R62, R84 | met |
| hold cells, share of cell area | under 7% | tile 5.59%, top 6.86% (HB cells or cells named hold) | R62, R84 | met |
| B0 exposure, nets over 80 ps and hold ends under 10 ps | at most 4% of a tile's instances (2,106) | tile 14, top 262 + 19 = 281 | R62, R84 | met |
| throughput, `bench_candidates_per_kcycle` | at least 1.90 | 1.949 | R65 | met |
| bench, RTL | every run passes | 14 of 14 items at the tile, 15 of 15 at the engine | R65, R85 | met |
| coverage, lines and branches | at least 90% | passes at both levels | R65, R85 | met |
| mutants | 26 of 30, 14 of 20 | pass at both levels | R65, R85 | met |
| gate-level simulation | every run from every start | 22 of 22 at both levels | R65, R85 | met |
| equivalence, routed netlists against RTL | proved | sign-off's equiv and rtl pass at both levels; the B0 tile is proved equivalent | R65, R85, R68 | met |
| scan shift through every chain | every flop | tile and B0 tile: 16 chains, 8,594 flops; engine on R84: 16 chains through the top and all eight tiles, 89,048 flops and 2 lockup latches, SCAN PASS | R62, R68, R90 | met |
| no control output unknown after reset | none | none | R14 | met |
| DRC, LVS, tile and top | clean | pass at both levels (the top now routes from M2: no V0.M1.AUX.3 marker) | R65, R85 | met |
| B0 ECO, tile | 10 ps hold, 80 ps data slew, at most 4% changed, none moved over 5 um | 103 changed (budget 2,106), largest move 0.054 um; hold +4.6 ps at FF with 10 ps uncertainty, setup +22.1 ps; equivalence and scan pass; whole B0 sign-off not run | R68 | met, not signed off |
| B0 ECO, top | the same, held to the tile's budget | on R84: 3,483 changed (budget 2,106), largest move 4.1 um; router clean; hold +2.5 ps at FF in func and capture, -0.9 ps at three shift ends; 80 pins over 80 ps; setup -52.4 ps at SS; flat B0 hold -4.0 ps at AXI inputs (R89) | R87 | open |

## What is closed and what is open

RTL freeze is declared at `ce4fd8a`, the last commit that touched `rtl/`.
From there an RTL change needs a reason from a report, a review or a failing
test; none was made.

Closed: the specification, interface and design review; the reference model
and its cases; the RTL of both levels at full size with `LANES` = 1 and its
freeze; the self-checking bench, its mutants and coverage; synthesis of both
levels; floorplan, power grid, scan, placement, clock tree, routing and GDS of
both levels; the tile's sign-off (SIGNOFF PASS with its record); the top's
drc, lvs, equivalence, placement, grid, power and corners in sign-off (R85);
the tile's outline and utilization; the cell mix and B0 exposure of both
levels; the throughput goal at one lane; the B0 ECO of the tile.

Open, each listed in `signoff/pending` with its figure and cause: the top's
setup at SS (-29.5 ps in sign-off, 27 ends), at candidate stream inputs behind
a shared slot select, AXI read data inputs and two configuration inputs of
tile 4; 8 data pins over the slew limit at the top; flat timing (-30.0 ps, the
top's own miss, and -1.2 ps of hold at FF at two AXI inputs); the top's B0
ECO, which changes more than the tile's budget and cannot keep setup met on
an A0 top that misses it; the whole sign-off runs of both B0 levels; the
bench's own assertions of three tile rules and the delays of the clock
crossings; and release 1.0, which is not made while the top is not signed
off.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst),
the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`, default
`/opt/orfs/flow`), KLayout, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`:

    make -k -j 6 --output-sync=target ci

It runs the model's checks, the unit benches, sign-off's lock, design, bench,
coverage and mutants checks at both levels, both levels from RTL to GDS
through detailed routing, the floorplan checks, the slack and router-marker
gates of both routed levels, the equivalence of both levels' last netlists
with their RTL, early sign-off on both placed layouts, the four-state reset
check, the tile's scan shift simulation, sign-off's routing checks on the tile
and the cell-mix and B0 exposure checks. It fails on any miss that
`signoff/pending` does not list. CI runs these in three lanes side by side,
each taking its steps in turn, so that at most 15 threads run at once: the
layout (8), the checks that read it (4) and sign-off's function checks (3).
The last CI run on record passed in 29.3 minutes (1,758 s), on commit
44b3e83, the first passing run with the top's second round of recovery,
repair and routing.

`make signoff` builds both levels from the sources to GDS, runs the sign-off
command's whole run at the tile and then at the top, and then the project's
own checks, flat timing among them. `make handoff` and `make handoff-b0` copy
each revision's views (GDS, LEF, Liberty, netlist, SPEF, SDC by mode) into
`build/handoff/` with a manifest. Other targets: `make cases` regenerates the
bench cases from the reference model, `make layout` builds both levels to GDS,
and `make xcheck`, `make early`, `make flat-timing`, `make check-floorplan`,
`make cell-mix` and `make b0-exposure` run single checks. Build output goes to
`build/`.

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `kva_pkg.sv` holds `LANES` |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | top-level bench, cases, unit benches, the four-state and scan checks |
| `constraints/` | SDC by level and mode, A0 and B0 |
| `flow/` | layout stages of the tile and the top, and the B0 ECO |
| `scripts/` | the project's own layout and timing checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `tools/` | everything that names the team's tools |
| `runs/` | run table and records |
