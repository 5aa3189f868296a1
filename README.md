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
between them with the monitor keep-out at a third of the width (run R69,
drawn by `make top-route-image`).

**Status: the tile is signed off; the top is not.** The tile gives SIGNOFF
PASS in the sign-off command's whole run with `--record` (R65): setup +21.1 ps
at SS, hold +9.0 ps at FF, drc clean now that its signals route from M2
(design review CR-4). The top misses the core clock by 23.7 ps at SS in the
flow's report (R69; R53: 36.6 ps), at about 100 ends in four classes (AXI
inputs, `res_ready` into the result registers, the through-bus hop, and
column 0's taps into the tiles' inputs), and meets hold; its router leaves 85
violations, 79 of them against the north-west corner of the west through-bus
fence, 3 um below tile 4's pin edge. The sign-off command's whole run on R69 (R70) passed 17 checks (among them equivalence, bench, coverage, mutants, gate-level simulation, placement, grid, power, parasitics, corners, macros and crossings), found slack and electrical open and drc and lvs failing at that corner, and was then ended by the machine's out-of-memory killer, so the top has no recorded row. The flow as committed moves the through-bus fences 10 um from the tiles' pin edges (R74): the router is clean and sign-off's lvs and routing pass on it (R77), drc finds one marker at a router patch on M1, and setup at SS reads -34.1 ps, now nearly all at the AXI inputs. The B0 ECO meets its targets at
the tile (103 instances changed, hold met with 10 ps of uncertainty,
equivalence and scan shift pass); at the top it changed 1,296 cells (R59:
4,785) on an A0 top that still misses setup. Every miss is listed in
`signoff/pending` with its cause; RTL freeze is declared below.

## Targets and results

Figures come from the flow and RTL as committed in `2aa4a5d` (runs R62 to R73, R75, R76) and `bca0992` (R74, R77, R78` (runs R62 to
R73); the run names refer to [runs/index.rst](runs/index.rst), where each
record says what was run. Figures that rest on the SRAM's typical-only view
are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| tile: sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (6 not applicable), row recorded in `runs/signoff.csv` | R65 | met |
| core clock 680 ps, tile, sign-off slack | setup and hold met | +21.1 ps setup (SS), +9.0 ps hold (FF), every mode | R65 | met |
| top: sign-off | SIGNOFF PASS | R70 on R69, ended by the out-of-memory killer: 17 checks pass; slack and electrical open; drc and lvs fail at the west through-bus fence's corner (14 spacing markers, 21 shorts); routing, IR, clocks, constraints and record not reached. R77 on R74 (drc, lvs, routing only): lvs and routing pass, drc 1 marker of V0.M1.AUX.3 | R70 | open |
| core clock at SS, top, routed (flow's timing on sign-off's extraction) | setup and hold met | flow as committed: -34.1 ps (TNS -8.1 ns), 509 AXI inputs; R69: -23.7 ps (TNS -0.24 ns) at about 100 ends; hold met (+7.3 ps FF in R74) | R74, R69 | open |
| flat timing across the tiles, every mode | met | on R74: setup -31.9 ps (func, SS) on the top's own misses, hold -1.6 ps at FF at two AXI inputs; on R69: -26.5 ps, hold met; scan inputs' checks cut in func and capture by a proof in the script | R78, R72 | open |
| router violations, tile and top | none | tile 0; top 0 with the fences 10 um from the tiles (R74; R69: 85 at the west fence's corner) | R62, R74 | met |
| setup / hold uncertainty | 20 / 5 ps | in every mode's constraints | R65 | met |
| max transition, data / clock | 120 / 60 ps | tile: sign-off electrical passes; top: 8 data pins over 120 ps at SS in the flow's report (up to 150.8 ps) | R65, R69 | open at the top |
| static IR drop, tile | 1% | sign-off's ir passes at 49.4 mW | R65 | met, estimate |
| static IR drop, top | 2% | not reached in R70; power passes (R70) | R70 | not reached in R70; power passes (R70)STATE |
| cells, eight tiles and top | about 320,000 | 325,071 synthesized (8 x 35,702 and 39,455) | R65 | met |
| SRAM macros | 64 | 64 | R01 | met |
| tile utilization (cells over core less macros) | 63% | 63.1% routed | R62 | met |
| tile outline | 2:1, at most 24,300 um2 | 220.32 x 110.16 um, 24,270 um2 | R62 | met |
| top outline, aspect, channels | at most 338,000 um2; about 3:1; at most 12 um | 997.1 x 330.2 um, 329,239 um2; 3.02:1; 10.4 um | R69 | met |
| SLVT share of cells | at most 32% | tile 15.4%, top 14.8% | R62, R69 | met |
| hold cells, share of cell area | under 7% | tile 5.59%, top 5.33% | R62, R69 | met |
| B0 exposure, nets over 80 ps and hold ends under 10 ps | at most 4% of a tile's instances (2,106) | tile 14, top 193 + 254 = 447 | R62, R69 | met |
| throughput, `bench_candidates_per_kcycle` | at least 1.90 | 1.949 | R65 | met |
| bench, RTL | every run passes | 14 of 14 items at the tile, 15 of 15 at the engine | R65, R70 | met |
| coverage, lines and branches | at least 90% | passes at both levels | R65, R70 | met |
| mutants | 26 of 30, 14 of 20 | pass at both levels | R65, R70 | met |
| gate-level simulation | every run from every start | 22 of 22 at both levels | R65, R70 | met |
| equivalence, routed netlists against RTL | proved | sign-off's equiv passes at both levels; the B0 tile is proved equivalent | R65, R70, R68 | met |
| scan shift through every chain | every flop | tile and B0 tile: 16 chains, 8,594 flops; engine on R69: 16 chains through the top and all eight tiles, 89,048 flops and 2 lockup latches, SCAN PASS | R62, R68, R73 | met |
| no control output unknown after reset | none | none | R14 | met |
| DRC, LVS, tile | clean | both pass | R65 | met |
| B0 ECO, tile | 10 ps hold, 80 ps data slew, at most 4% changed, none moved over 5 um | 103 changed (budget 2,106), largest move 0.054 um; hold +4.6 ps at FF with 10 ps uncertainty, setup +22.1 ps; equivalence and scan pass; whole B0 sign-off not run | R68 | met, not signed off |
| B0 ECO, top | the same, held to the tile's budget | on R69: 1,397 changed (budget 2,106), one moved 16.5 um; hold +1.4 ps at FF with 10 ps; 119 pins over 80 ps; setup -23.9 ps at SS from the A0 miss; 194 router violations at the fence's corner | R73 | open |

## What is closed and what is open

RTL freeze is declared at `ce4fd8a`, the last commit that touched `rtl/`.
From there an RTL change needs a reason from a report, a review or a failing
test; none was made.

Closed: the specification, interface and design review; the reference model
and its cases; the RTL of both levels at full size with `LANES` = 1 and its
freeze; the self-checking bench, its mutants and coverage; synthesis of both
levels; floorplan, power grid, scan, placement, clock tree, routing and GDS of
both levels; the tile's sign-off (SIGNOFF PASS with its record); the tile's
outline and utilization; the cell mix and B0 exposure of both levels; the
throughput goal at one lane; the B0 ECO of the tile.

Open, each listed in `signoff/pending` with its figure and cause: the top's
setup at SS (-23.7 ps in the flow's report), where the derates on clock paths
of about 700 ps that part at the trunk cost every port path and the hop
between the through-bus stages about 80 ps; the AXI inputs' window, whose registers the tree now clocks 12 ps after the mean at FF (R74); one drc marker at a router patch on M1 at the top, which still routes signals from M1; 8 data pins over the slew limit at the top;
flat timing (-26.5 ps, the top's own misses); the top's B0 ECO, which cannot
keep setup met on an A0 top that misses it; the whole sign-off runs of both B0
levels; the bench's own assertions of three tile rules and the delays of the
clock crossings; and release 1.0, which is not made while the top is not
signed off. The top's sign-off record row is missing, since its whole run was ended before it could write it.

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
The last CI run on record took 26.5 minutes and failed on the model's
case checker, which read the B0 change count's small layouts as a case (they
now live in `tests/eco`); after that failure its function lane did not run
the tile's function checks. The top's layout has since gained a second round
of recovery, repair and routing (about 22 minutes for the top in all, run
R67), so a passing CI run is expected to take 30 to 35 minutes; none has been
measured yet.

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
