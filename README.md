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
between them with the monitor keep-out at a third of the width (run R159,
drawn by `make top-route-image`).

**Status: release 1.0; the current design is signed off at the tile and
at the top in both revisions (SIGNOFF PASS).** Release 1.0 is the design as
committed in `6a9b593`. The commits after it mend three faults against the
interface description in the RTL, add a bench run for APB accesses round a
core reset, and change the top's layout flow: scan chains ordered by clock
leaf once the tree is built, a threshold-voltage swap and a slew swap on the
finished routes, a clock buffer for each port register that clocks too
early, and in B0 a third mending pass. The tile gives SIGNOFF PASS in A0
(whole run R149, on the current RTL) and in B0 (R136). The A0 top R159
gives SIGNOFF PASS in its whole run (R164, 29 checks passed: setup +2.2 ps
at SS, hold +8.5 ps at FF, the widest port register 8.6 ps from the mean at
SS against 34 ps, every data pin under 120 ps). The B0 top, the B0 ECO R160
on R159, gives SIGNOFF PASS in its whole run (R163, 30 checks passed: setup
+1.0 ps at SS, hold +3.1 ps at FF with the 10 ps uncertainty, every data pin
under 80 ps, frozen against R159). These results are not a release: no
release run (`signoff run --release`) was made on them. What stays open is
listed in `signoff/pending` with its cause.

## Targets and results

Figures come from the RTL, constraints and flow as committed in `ffd0aec`
(runs R155 to R164: the A0 top R155 and R159, its B0 ECO R160,
the tile of R129, which equals R62); rows that name earlier runs are of
checks not made again on these layouts. Sign-off's whole runs judged the A0
top R159 (R164) and the B0 top R160 (R163); R156 judged R155, which differs
from R159 by one buffer's threshold voltage. The run names refer to [runs/index.rst](runs/index.rst), where each
record says what was run. Figures that rest on the SRAM's typical-only view
are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| tile: sign-off | SIGNOFF PASS | SIGNOFF PASS in the whole run, 29 checks pass, on the current RTL; release run R106 | R149, R106 | met |
| B0 tile: sign-off | SIGNOFF PASS | SIGNOFF PASS in the whole run, 30 checks pass (frozen and electrical at 80 ps among them); release run R107 | R136, R107 | met |
| top: sign-off | SIGNOFF PASS | SIGNOFF PASS in the whole run on R159, 29 checks pass (R155 had failed electrical in R156 on one scan enable pin at 122.8 ps) | R164 | met |
| B0 top: sign-off | SIGNOFF PASS | SIGNOFF PASS in the whole run on R160, 30 checks pass (frozen against R159, electrical at 80 ps among them) | R163 | met |
| core clock 680 ps, tile, sign-off slack | setup and hold met | +21.1 ps setup (SS), +9.0 ps hold (FF), every mode | R149 | met |
| core clock at SS, top, sign-off slack | setup and hold met | A0 R159: +2.2 ps setup at SS, +8.5 ps hold at FF, every mode; B0 R160: +1.0 ps setup at SS, +3.1 ps hold at FF with 10 ps uncertainty | R164, R163 | met |
| port registers' clock spread, top | within 5% of the period (34 ps) | sign-off's clocks check passes on R159 and R160 (24 of 24 items): widest port register 8.6 and 8.8 ps from the mean at SS in func and capture (the flow's own reading 11.3 ps, before the last routes); shift's 27.6 ps, on the first register of scan chain 15, is held to shift's 500 ps | R164, R163 | met |
| flat timing across the tiles, every mode | met | A0 R159: setup +0.89 ps at SS, hold +8.27 ps at FF; B0 R160: setup +2.77 ps, hold +3.08 ps with 10 ps uncertainty; port budgets from the engine's registers' mean | R159, R160 | met |
| router violations, tile and top | none | 0 and 0 (sign-off's routing passes on R159 and R160) | R62, R164, R163 | met |
| setup / hold uncertainty | 20 / 5 ps | in every mode's constraints | R65, R85 | met |
| max transition, data / clock | 120 / 60 ps | top R159: 28 of 28 electrical items (worst a scan enable pin at 115.8 ps; 122.8 ps on R155); B0 R160: 28 of 28 at 80 ps (worst 79.7 ps) | R164, R163 | met |
| static IR drop, tile | 1% | sign-off's ir passes at 49.4 mW | R149 | met, estimate |
| static IR drop, top | 2% | sign-off's ir passes at 413.4 mW, 1.87% on R159 and R160 | R164, R163 | met, estimate |
| cells, eight tiles and top | about 320,000 | 325,241 synthesized (8 x 35,702 and 39,625) | R130 | met |
| SRAM macros | 64 | 64 | R01 | met |
| tile utilization (cells over core less macros) | 63% | 63.1% routed | R62 | met |
| tile outline | 2:1, at most 24,300 um2 | 220.32 x 110.16 um, 24,270 um2 | R62 | met |
| top outline, aspect, channels | at most 338,000 um2; about 3:1; at most 12 um | 997.1 x 330.2 um, 329,239 um2; 3.02:1; 10.4 um | R134 | met |
| SLVT share of cells | at most 32% | tile 15.4%, top 14.8% | R149, R159 | met |
| hold cells, share of cell area | under 7% | tile 5.59%, top 3.53% in A0 and 3.52% in B0 (HB cells or cells named hold) | R149, R159, R160 | met |
| B0 exposure, nets over 80 ps and hold ends under 10 ps | at most 4% of a tile's instances (2,106) | tile 12 + 2 = 14, top 137 + 171 = 308 (R155) | R129, R155 | met |
| throughput, `bench_candidates_per_kcycle` | at least 1.90 | 1.949 | R164 | met |
| bench, RTL | every run passes | 14 of 14 items at the tile; 16 of 16 at the engine | R149, R164 | met |
| coverage, lines and branches | at least 90% | passes at both levels | R149, R164 | met |
| mutants | 26 of 30, 14 of 20 | pass at both levels; four survivors at the engine, argued unobservable at one lane and the specified clocks | R149, R164 | met |
| gate-level simulation | every run from every start | 22 of 22 at the tile, 24 of 24 at the engine | R149, R164 | met |
| equivalence, routed netlists against RTL | proved | sign-off's equiv and rtl pass at both levels and revisions (R149, R136, R164, R163); equivalence proves the A0 top R159 and the B0 netlists of R160 | R164, R163, R159, R160 | met |
| scan shift through every chain | every flop | tile: 16 chains, 8,594 flops; engine R155 and R159, B0 engine R160: 16 chains, 89,057 flops and 2 lockup latches, SCAN PASS | R145, R159, R160 | met |
| no control output unknown after reset | none | none (four-state check on the new RTL) | R135 | met |
| DRC, LVS, tile and top | clean | both pass at the tile (R149), at the A0 top on R159 (R164) and at the B0 top on R160 (R163) | R149, R164, R163 | met |
| B0 ECO, tile | 10 ps hold, 80 ps data slew, at most 4% changed, none moved over 5 um | 103 changed (budget 2,106), largest move 0.054 um; equivalence and scan pass; signed off | R136 | met |
| B0 ECO, top | the same, held to the tile's budget | 876 changed (379 added, 489 resized, 130 moved; budget 2,106), largest move 3.07 um; router clean; equivalent to the RTL; setup +1.9 ps at SS; hold +0.4 ps (func, capture) and +3.9 ps (shift) at FF with 10 ps uncertainty; no data pin over 80 ps; hold cells 3.52%, SLVT 14.71%; signed off (R163: setup +1.0 ps, hold +3.1 ps, worst data pin 79.7 ps) | R160, R163 | met |

## What is closed and what is open

RTL freeze was declared at `ce4fd8a`. Three faults against the interface
description were found after it, each with a failing test, and mended in
`9266cf7`, `67cbe75` and `77850a8`; the tests that show them are in the
bench (`67c9539`, `d78771f`, `ec7fcf0`). A probe of APB accesses round a
core reset found no fault: the interface description now states the window
in which the APB side still sees the reset, and the bench's `reset_window`
run checks it (`0cd134e`, `3413729`).

Closed: the specification, interface and design review; the reference model
and its cases; the RTL of both levels at full size with `LANES` = 1; the
self-checking bench, its mutants and coverage; synthesis of both levels;
floorplan, power grid, scan, placement, clock tree, routing and GDS of both
levels; sign-off of the tile and the top in A0 and B0 (SIGNOFF PASS: R149,
R136, R164 on the A0 top R159, R163 on the B0 top R160), with the top's
clocks check among them; the hold-cell share in both revisions (3.53% and 3.52%, from 7.48% and 7.46%);
flat timing across the tiles in both revisions, with the port budgets taken
from the engine's own registers as the integration notes define them; the
tile's outline and utilization; the SLVT share and B0 exposure of both
levels; the throughput goal at one lane; the B0 ECO of the tile; the B0 ECO
of the top within the change budget, its slew limit, equivalence and flat
timing, signed off in R163; the hand-off views of both revisions (rebuilt on R159 and R160).

Open, each listed in `signoff/pending` with its cause: the bench's own
assertions of three tile rules and the delays of the clock crossings. No
release run of the sign-off command has been made on the current design.

## Release 1.0

Release 1.0 is the design as committed in `6a9b593`: the RTL frozen at
`ce4fd8a`, the constraints of both revisions and the flow with its B0 ECO. It
is released from the best routed databases, because the top's setup and slew
misses stood after the attempts recorded in `runs/`. It is signed off at the
tile in A0 and B0 and is not signed off at the top. `make handoff` and
`make handoff-b0` build the views of the design as it stands; they were last
run on the layouts of R159 and R160, which follow the later commits below.

The sign-off command's release runs (`signoff run --release`), all on 1.0:

| level and revision | run | verdict | what it found open |
|---|---|---|---|
| `kva_tile` | R106 | SIGNOFF PASS, 29 passed | nothing |
| `kva_tile_b0` | R107 | SIGNOFF PASS, 30 passed | nothing |
| `kva_engine` | R115 | SIGNOFF FAIL, 27 passed | slack (-8.0 ps at SS, 9 ends), electrical (1 pin over 120 ps), record (row of R85) |
| `kva_engine_b0` | R103, on the earlier B0 top R100 | stopped after 20 checks | slack (-24.7 ps at SS), electrical (72 pins over 80 ps) |

After 1.0: `184eb72` and `48b1f3f` add the top's slew mending stage (R122);
`7101def` and `7ed88c4` add the B0 ECO's second round and mending passes
(R126); `9266cf7` to `ec7fcf0` mend the three interface faults in the RTL
and add their tests, `9f16e17` holds the slack gate to each row's figure,
and `8bd361e` fences the through-bus stages by name (R134, R137);
`bba75f9` and `af366f6` add the top's threshold-voltage swap (R141),
`523451e` and `48893a1` the B0 top's third mending pass and slew swap
(R144), `0cd134e` and `3413729` the APB reset window's bench run and text,
and `5de927d` and `c105a01` the port register clock stage (R150, R151);
`9458bf4` orders the scan chains by clock leaf and keeps the HB cells out of
placement's setup repair, `377ac84` takes the flat run's port budgets from
the engine's own registers, `411e032` states that in the integration notes
(R155), `6737a35`, `ffd0aec` and `6700cb5` make the slew swap the last stage
of both tops with the scan enable tree judged switching (R159), and
`eb84ea6` lets the mending stage buffer a held scan enable net (R160).
`e15638c` adds a B0 driver sizing step that R158 tried; it is not in the
make chain, and its header says how to run it. These commits are not a
release.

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
The last run of `.ci/run` on record passed in 27.9 minutes (1,671 s), from a
fresh clone of commit ffd0aec with an empty build folder on this machine,
while a sign-off run of the top and a scan simulation were going on beside it
(R162).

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
