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
between them with the monitor keep-out at a third of the width (run R122,
drawn by `make top-route-image`).

**Status: release 1.0, signed off at the tile in both revisions, not at the
top.** Release 1.0 is the design as committed in `6a9b593`; the commits after
it add a slew mending stage to the top's flow and a second round to the B0
ECO of the top, and the figures below come from them (see the next section).
The tile gives SIGNOFF PASS in A0 (release run R106, and the whole run R127)
and in B0 (R107): setup +21.1 ps at SS and hold +9.0 ps at FF in A0, +20.9 ps
and +5.9 ps with B0's 10 ps hold uncertainty, the B0 ECO changing 103 of the
tile's instances. The top (R122) gives SIGNOFF FAIL in its whole run with
`--record` (R123): 26 checks pass, among them drc, lvs, routing, ir, clocks,
sdc, equivalence and power (414.2 mW), and every electrical item passes now
that the mending stage buffers the one data pin that the routes left over 120
ps; open is setup (-8.0 ps at SS, 9 AXI read data inputs); electrical failed
only on a stale open-item row, since removed, and levels because the tile's
own run was not in the folder the check reads (made again as R127, then
R128). The B0 ECO of the top now runs two rounds and two mending passes: it
changes 1,255 instances within the tile's budget of 2,106, keeps every move
within 5 um, leaves the router clean and its netlist equivalent to the RTL,
meets hold with the 10 ps uncertainty and leaves 1 data pin over 80 ps (R117:
59), but reads -18.5 ps at SS (R126). Every miss is listed in
`signoff/pending` with its cause; RTL freeze is declared below.

## Targets and results

Figures come from the RTL and constraints as released in 1.0 and the flow as
committed in `7ed88c4` (runs R118 to R128: the tile of R108, equal to R62, the
top of R122 and its B0 ECO R126, the tile's release runs R106 and R107); rows
that name earlier runs are of the tile, whose flow has not changed since
`2aa4a5d`, or of checks not made again on R122 (R114 differs from R122 by the
one mending buffer). The run names refer to [runs/index.rst](runs/index.rst),
where each record says what was run. Figures that rest on the SRAM's
typical-only view are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| tile: sign-off | SIGNOFF PASS | SIGNOFF PASS in the release run, 29 checks pass, and in the whole run R127; row in `runs/signoff.csv` from R65 | R106, R127 | met |
| B0 tile: sign-off | SIGNOFF PASS | SIGNOFF PASS in the release run, 30 checks pass (frozen and electrical at 80 ps among them); row recorded in `runs/signoff.csv` by R101 | R107, R101 | met |
| B0 top: sign-off | SIGNOFF PASS | not run on R126; the release run on the earlier B0 top R100 found slack and electrical open (stopped after 20 checks) | R103 | open |
| core clock 680 ps, tile, sign-off slack | setup and hold met | +21.1 ps setup (SS), +9.0 ps hold (FF), every mode | R106 | met |
| top: sign-off | SIGNOFF PASS | whole run with `--record` SIGNOFF FAIL: 26 checks pass (drc, lvs, routing, ir, clocks, sdc, equiv, power among them); open: slack; failed: electrical (only the stale open-item row) and levels (no tile run where it looks); row written to `runs/signoff.csv` | R123 | open |
| core clock at SS, top, sign-off slack | setup and hold met | setup -8.0 ps at SS in func and capture, 9 of 45,252 ends, all AXI read data inputs (TNS 0.033 ns); hold met in every mode and corner (+8.1 ps) | R123 | open |
| flat timing across the tiles, every mode | met | setup -19.2 ps at SS (func, capture); hold +0.8 ps at FF, met in shift; scan inputs' checks cut in func and capture by a proof in the script | R122 | open |
| router violations, tile and top | none | 0 and 0 | R62, R122 | met |
| setup / hold uncertainty | 20 / 5 ps | in every mode's constraints | R65, R85 | met |
| max transition, data / clock | 120 / 60 ps | sign-off electrical items pass at both levels (top: 28 of 28 items, after the mending buffer on the one pin R114 had at 141.5 ps) | R106, R123 | met |
| static IR drop, tile | 1% | sign-off's ir passes at 49.4 mW | R65 | met, estimate |
| static IR drop, top | 2% | sign-off's ir passes | R123 | met, estimate |
| cells, eight tiles and top | about 320,000 | 325,071 synthesized (8 x 35,702 and 39,455) | R65 | met |
| SRAM macros | 64 | 64 | R01 | met |
| tile utilization (cells over core less macros) | 63% | 63.1% routed | R62 | met |
| tile outline | 2:1, at most 24,300 um2 | 220.32 x 110.16 um, 24,270 um2 | R62 | met |
| top outline, aspect, channels | at most 338,000 um2; about 3:1; at most 12 um | 997.1 x 330.2 um, 329,239 um2; 3.02:1; 10.4 um | R122 | met |
| SLVT share of cells | at most 32% | tile 15.4%, top 14.2% | R62, R122 | met |
| hold cells, share of cell area | under 7% | tile 5.59%, top 6.95% (HB cells or cells named hold) | R62, R122 | met |
| B0 exposure, nets over 80 ps and hold ends under 10 ps | at most 4% of a tile's instances (2,106) | tile 14, top 155 + 41 = 196 | R62, R122 | met |
| throughput, `bench_candidates_per_kcycle` | at least 1.90 | 1.949 | R65 | met |
| bench, RTL | every run passes | 14 of 14 items at the tile, 15 of 15 at the engine | R106, R123 | met |
| coverage, lines and branches | at least 90% | passes at both levels | R106, R123 | met |
| mutants | 26 of 30, 14 of 20 | pass at both levels | R106, R123 | met |
| gate-level simulation | every run from every start | 22 of 22 at both levels | R106, R123 | met |
| equivalence, routed netlists against RTL | proved | sign-off's equiv and rtl pass at both levels; both B0 netlists are proved equivalent | R106, R123, R107, R126 | met |
| scan shift through every chain | every flop | tile and B0 tile: 16 chains, 8,594 flops; engine on R114 and B0 engine on R126: 16 chains through the top and all eight tiles, 89,048 flops and 2 lockup latches, SCAN PASS | R114, R126 | met |
| no control output unknown after reset | none | none | R14 | met |
| DRC, LVS, tile and top | clean | pass at both levels | R106, R123 | met |
| B0 ECO, tile | 10 ps hold, 80 ps data slew, at most 4% changed, none moved over 5 um | 103 changed (budget 2,106), largest move 0.054 um; hold +5.9 ps at FF with 10 ps uncertainty, setup +20.9 ps; equivalence and scan pass; signed off | R107 | met |
| B0 ECO, top | the same, held to the tile's budget | two rounds and two mending passes: 1,255 changed (545 added, 705 resized, 181 moved; budget 2,106), largest move 2.16 um; router clean; equivalent to the RTL; scan shift passes; hold +2.6 ps (func) and +0.9 ps (shift) at FF with 10 ps uncertainty; setup -18.5 ps at SS (A0: -8.1); 1 pin over 80 ps (R117: 59); hold cells 6.91%, SLVT 14.08%; flat B0: setup -17.4 ps, hold -3.9 ps at FF | R126 | open |

## What is closed and what is open

RTL freeze is declared at `ce4fd8a`, the last commit that touched `rtl/`.
From there an RTL change needs a reason from a report, a review or a failing
test; none was made.

Closed: the specification, interface and design review; the reference model
and its cases; the RTL of both levels at full size with `LANES` = 1 and its
freeze; the self-checking bench, its mutants and coverage; synthesis of both
levels; floorplan, power grid, scan, placement, clock tree, routing and GDS of
both levels; the tile's sign-off in A0 and B0 (SIGNOFF PASS with their
records); the top's drc, lvs, equivalence, placement, grid, power, corners,
routing, ir and electrical in sign-off (R123); the top's row in
`runs/signoff.csv` (R123); the tile's outline and utilization; the cell mix
and B0 exposure of both levels; the throughput goal at one lane; the B0 ECO
of the tile; the B0 ECO of the top within the change budget, with its
equivalence and scan shift; the hand-off views of both revisions.

Open, each listed in `signoff/pending` with its figure and cause: the top's
setup at SS (-8.0 ps in sign-off, 9 AXI read data inputs behind hold cells;
the port budgets' reference and those registers are derated apart with no
common path, about 67 ps of the window at SS at the top's insertion of about
690 ps; three lines of attempts are recorded, and a shorter insertion was
not tried), flat timing (-19.2 ps); in the B0 top, setup (-18.5 ps),
1 data pin over 80 ps and flat timing (-17.4 ps, hold -3.9 ps); the bench's
own assertions of three tile rules and the delays of the clock crossings.
The top's sign-off `levels` check needs the tile's whole run in the default
folder before the top's run; R123 came before R127, and R128 runs that check
alone afterwards.

## Release 1.0

Release 1.0 is the design as committed in `6a9b593`: the RTL frozen at
`ce4fd8a`, the constraints of both revisions and the flow with its B0 ECO. It
is released from the best routed databases, because the top's setup and slew
misses stand after the attempts recorded in `runs/`. It is signed off at the
tile in A0 and B0 and is not signed off at the top. `make handoff` and
`make handoff-b0` build its views; they were last run on the layouts of
R122 and R126, which follow the later commits below.

The sign-off command's release runs (`signoff run --release`):

| level and revision | run | verdict | what it found open |
|---|---|---|---|
| `kva_tile` | R106 | SIGNOFF PASS, 29 passed | nothing |
| `kva_tile_b0` | R107 | SIGNOFF PASS, 30 passed | nothing |
| `kva_engine` | R115 | SIGNOFF FAIL, 27 passed | slack (-8.0 ps at SS, 9 ends), electrical (1 pin over 120 ps), record (row of R85) |
| `kva_engine_b0` | R103, on the earlier B0 top R100 | stopped after 20 checks | slack (-24.7 ps at SS), electrical (72 pins over 80 ps); not run on R117 or R126 |

After 1.0: `184eb72` and `48b1f3f` add the top's slew mending stage, which
closes the top's data slew (R122) without changing its timing; `7101def` and
`7ed88c4` add the B0 ECO's second round and mending passes (R126). The whole
run of the top with `--record` (R123, not `--release`) was made on R122.
These commits are not a release.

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
The last run of `.ci/run` on record passed in 24.2 minutes (1,454 s), from a
fresh clone of commit 5d245e0 with an empty build folder on this machine.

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
