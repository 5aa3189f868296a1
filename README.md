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
between them with the monitor keep-out at a third of the width (run R53,
drawn by `make top-route-image`).

**Status: not signed off.** Both levels are routed at full size and have a
GDS. The tile passes every sign-off check but drc, where the deck's
sampled windows find 2 markers of one rule at router patches on M1 (R54); the
build before it passed every check (R51), and a tested fix waits for the next
build. The top misses the core clock by 36.3 ps at SS at sign-off (R55; R42:
46.8 ps), between the two through-bus stages of the candidate bus, which the
column trees clock 110 ps apart, and meets hold in every mode and corner; one
pin is 1.2 ps over the slew limit; power, static IR drop, clocks and port
skew, constraints and LVS pass, and the whole run's routing and DRC checks had
not ended when these figures were written. Both routed levels are clean
in the router's own checker (R41: 878 and 486 markers), the tile meets its
utilization and outline goals, and the top's hold-cell share is under 7%. The
B0 ECO meets its targets at the tile (122 instances changed, no data net over
80 ps, hold met with 10 ps in all eight placements) and not at the top (4,785
changes, 266 router violations, hold -4.1 ps at FF). Every miss is listed in
`signoff/pending` with its cause; RTL freeze is declared below.

## Targets and results

Figures come from the flow and RTL as committed in `6c0cd95` (runs R52 to
R61); the run names refer to [runs/index.rst](runs/index.rst), where each
record says what was run. Figures that rest on the SRAM's typical-only view
are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| tile: sign-off | SIGNOFF PASS | 27 of 28 checks pass; drc fails on 2 markers of one rule (V0.M1.AUX.3) in the 56 windows that the deck samples; the build before it (R49) passed every check (R51) | R54, R51 | open |
| core clock 680 ps, tile, sign-off slack | setup and hold met | +23.5 ps setup (SS), +11.5 ps hold (FF), every mode | R54 | met |
| top: sign-off | SIGNOFF PASS | whole run R55 with --record: 23 checks pass (among them equivalence, RTL, bench, coverage, crossings, gate-level simulation, mutants, power, IR, placement, grid, macros, parasitics, corners, clocks, constraints, exceptions, SDC and LVS); slack and electrical open; routing, DRC and the checks after them had not ended when written | R55 | open |
| core clock at SS, top, routed (flow's timing on sign-off's extraction) | setup and hold met | -36.6 ps setup (TNS -1.34 ns) on the spine's through-bus stages, AXI inputs -31.6 ps; hold +23.3 ps SS, +7.1 ps FF | R53 | open |
| core clock, top, sign-off slack | setup and hold met | -36.3 ps setup at SS in func and capture (142 ends, TNS 1.35 ns), from the west to the east through-bus stage; hold met in every mode at every corner (R42: -46.8 ps, 1,092 ends) | R55 | open |
| flat timing across the tiles, every mode | met | setup -63.4 ps (func and capture, SS) from a scan lockup latch into tile 0's scan input, -36.6 ps on the spine; hold -2.4 ps (FF); shift at SS met | R56 | open |
| router violations, tile and top | none | tile 0, top 0 (R41: 878 and 486) | R52, R53 | met |
| setup / hold uncertainty | 20 / 5 ps | in every mode's constraints | R54 | met |
| max transition, data / clock | 120 / 60 ps | tile: sign-off electrical passes, clock slew 35.2 ps; top: 1 pin over at SS (121.2 ps; R42: 320), port buffers pass; the trunk's hop inputs read 82 to 89 ps in the flow's report | R54, R55, R53 | open at the top |
| static IR drop, tile | 1% | 0.99% at 49.0 mW, 30.6 of it SRAMs (R51 on the build before: 0.62%) | R54 | met, estimate |
| static IR drop, top | 2% | sign-off passes; 1.85% VDD, 1.73% VSS read from its voltage maps, each tile drawing 49.0 mW | R55 | met, estimate |
| cells, eight tiles and top | about 320,000 | 325,071 synthesized (8 x 35,702 and 39,455) | R54 | met |
| SRAM macros | 64 | 64 | R01 | met |
| tile utilization (cells over core less macros) | 63% | 62.6% routed (R41: 65.9%) | R52 | met |
| tile outline | 2:1, at most 24,300 um2 | 220.32 x 110.16 um, 24,270 um2 | R52 | met |
| top outline, aspect, channels | at most 338,000 um2; about 3:1; at most 12 um | 997.1 x 330.2 um, 329,239 um2; 3.02:1; 10.4 um | R53 | met |
| SLVT share of cells | at most 32% | tile 19.6%, top 16.3% | R52, R53 | met |
| hold cells, share of cell area | under 7% | tile 3.55%, top 6.91% (R41: 7.85%) | R52, R53 | met |
| B0 exposure, nets over 80 ps and hold ends under 10 ps | at most 4% of a tile's instances (1,986) | tile 38, top 405 | R52, R53 | met |
| throughput, `bench_candidates_per_kcycle` | at least 1.90 | 1.949 | R54 | met |
| bench, RTL | every run passes | 14 of 14 items at the tile | R54 | met |
| coverage, lines and branches | at least 90% | tile 99.0% and 96.7% | R54 | met |
| mutants, tile | 26 of 30, 14 of 20 | 93.3% and 90.0% | R54 | met |
| gate-level simulation, tile | every run from every start | 22 of 22 | R54 | met |
| equivalence, routed netlists against RTL | proved | tile and top proved (A0), and both B0 netlists | R53, R59 | met |
| scan shift through every chain | every flop | tile: 16 chains, 8,594 flops; engine: 16 chains through the top and all eight tiles, 89,048 flops and 2 lockup latches; B0 tile passes, B0 engine not run on the final B0 top | R57, R60 | met for A0 |
| no control output unknown after reset | none | none | R14 | met |
| DRC, LVS, tile | clean | LVS passes; DRC 2 markers of V0.M1.AUX.3 in the sampled windows (R54), none in R51 | R54 | open |
| B0 ECO, tile | 10 ps hold, 80 ps data slew, at most 4% changed, none moved over 5 um | 122 changed (budget 1,986), largest move 0.43 um, 0 nets over 80 ps, hold +5.5 ps at FF; sign-off's slack, electrical, frozen, clocks and sdc pass; whole run not made | R58, R60 | met, not signed off |
| B0 ECO, top | the same, held to the tile's budget | 4,785 changed, largest move 18.8 um, 96 pins over 80 ps, hold -4.1 ps at FF, setup -32.4 ps at SS, 266 router violations | R59 | open |
| B0 flat timing, eight B0 tiles | met | hold -11.4 ps at five AXI inputs, every tile end at least +10.4 ps; setup -59.0 ps on the lockup latch's scan path | R61 | open |

## What is closed and what is open

RTL freeze is declared at `ce4fd8a`, the last commit that touched `rtl/`.
From there an RTL change needs a reason from a report, a review or a failing
test; none was made.

Closed: the specification, interface and design review; the reference model
and its cases; the RTL of both levels at full size with `LANES` = 1 and its
freeze; the self-checking bench, its mutants and coverage; synthesis of both
levels; floorplan, power grid, scan, placement, clock tree, routing and GDS of
both levels; the tile's timing and electrical sign-off; the tile's outline and
utilization; router-clean layouts at both levels; the cell mix and B0 exposure
of both levels; the throughput goal at one lane.

Open, each listed in `signoff/pending` with its figure and cause: the top's
setup at SS (-36.3 ps at sign-off) between the candidate bus's two
through-bus stages, whose column trees clock them 110 ps apart, with the AXI
inputs up to 31.6 ps short in the flow's report; one pin 1.2 ps over the slew
limit at sign-off, and the clock trunk's hop inputs at 82 to 89 ps in the
flow's report against 60 ps for clock nets; flat timing (-63.4 ps on a scan
input pin that the functional modes time, -36.6 ps on the spine, hold -2.4 ps
at FF); the tile's drc markers at router patches on M1, whose fix (signals
from M2) passed a trial and waits for the next build; the top's B0 ECO and its
flat timing; the whole sign-off runs of both B0 levels; the bench's own
assertions of three tile rules and the delays of the clock crossings; a
measured CI time under the 30-minute aim (about 40 minutes expected); and
release 1.0, which is not made while the top is not signed off. The top's cell
growth (39,455 synthesized, 106,228 routed) is broken down in run R53's record:
most of it is buffers that timing-driven placement keeps from its repair, and
a trial without that repair did not get past the scan stitch.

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
The top's layout took 16 minutes (run R53) and the tile's 5, so sign-off's
function checks, about 36 minutes at 3 jobs, now set the time: a CI run is
expected to take about 40 minutes, which no run has measured yet. The last
measured CI run, before the lanes and the faster routing, took 74 minutes.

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
