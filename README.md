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
between them with the monitor keep-out at a third of the width (run R134,
drawn by `make top-route-image`).

**Status: release 1.0, signed off at the tile in both revisions, not at the
top; the design has changed since.** Release 1.0 is the design as committed
in `6a9b593`. The commits after it mend three faults against the interface
description in the RTL (the result-slot assertions after a short core reset,
the 14 cycles of read data lost at a user's end, `ERR.cand_count` set late),
find the top's through-bus stages by name in placement, and hold the slack
gate to each open item's figure; the figures below come from them. The tile
gives SIGNOFF PASS in A0 (whole run R129, on the tile rebuilt with the
mended assertions) and in B0 (R136): setup +21.1 ps at SS and hold +9.0 ps
at FF in A0, the B0 ECO changing 103 of the tile's instances. The top (R134)
misses setup by 5.5 ps at SS at the AXI read data inputs and `axi_rready`
and meets hold (+6.0 ps at FF); its whole sign-off run (R138) was killed by
the machine's memory limit after 12 checks had passed, and the run of every
check but the function checks and drc (R140) found slack open on its listed
row (-5.5 ps at SS, 11 of 45,270 ends, hold met everywhere) and 13 checks
passing, electrical among them, with 10 checks still running when this was
written. The B0 ECO of
the top (R137) changes 916 instances within the tile's budget of 2,106,
keeps every move within 5 um, leaves its netlists equivalent to the RTL,
meets hold with the 10 ps uncertainty and leaves 1 data pin over 80 ps, and
misses setup by 5.7 ps at SS; its sign-off checks (R139, stopped so that
R140 could run alone) had passed lock, size, structure, equiv, rtl, frozen,
lvs and crossings. Hold cells are 7.48% of the top's cell area
in A0 and 7.46% in B0, over the 7% target. Every miss is listed in
`signoff/pending` with its cause.

## Targets and results

Figures come from the RTL, constraints and flow as committed in `8bd361e`
(runs R129 to R141: the tile rebuilt here, equal to R62, the top of R134 and
its B0 ECO R137); rows that name earlier runs are of the tile, whose flow and
netlist have not changed since R62, or of checks not made again on R134. The
run names refer to [runs/index.rst](runs/index.rst), where each record says
what was run. Figures that rest on the SRAM's typical-only view are
estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| tile: sign-off | SIGNOFF PASS | SIGNOFF PASS in the whole run, 29 checks pass, on the tile rebuilt with the mended assertions; release run R106 | R129, R106 | met |
| B0 tile: sign-off | SIGNOFF PASS | SIGNOFF PASS in the whole run, 30 checks pass (frozen and electrical at 80 ps among them); release run R107 | R136, R107 | met |
| B0 top: sign-off | SIGNOFF PASS | on R137, every check but the function checks and drc, stopped at grid: lock, size, structure, equiv, rtl, frozen, lvs and crossings pass | R139 | open |
| core clock 680 ps, tile, sign-off slack | setup and hold met | +21.1 ps setup (SS), +9.0 ps hold (FF), every mode | R129 | met |
| top: sign-off | SIGNOFF PASS | whole run with `--record` killed by the machine's memory limit during drc, after 12 checks had passed (bench, gatesim, mutants, equiv, rtl among them); every check but the function checks and drc, with `--record`: slack open, 13 checks pass (lvs, grid, electrical, equiv, rtl among them), routing, power, ir, clocks, sdc and the rest still running when recorded, so `runs/signoff.csv` keeps R123's row | R138, R140 | open |
| core clock at SS, top, sign-off slack | setup and hold met | setup -5.5 ps at SS in func and capture, 11 of 45,270 ends (AXI read data inputs and `axi_rready`, TNS 0.028 ns); hold met in every mode and corner | R140 | open |
| flat timing across the tiles, every mode | met | setup -9.4 ps at SS (func: core reset to `axi_rready`), hold -12.5 ps at SS and -17.2 ps at FF on port paths, whose flat reference stands 23 ps before the top's; register to register paths meet setup (+3.1 ps) and hold (+15.8 ps at FF); scan inputs' checks cut in func and capture by a proof in the script | R134 | open |
| router violations, tile and top | none | 0 and 0 | R62, R134 | met |
| setup / hold uncertainty | 20 / 5 ps | in every mode's constraints | R65, R85 | met |
| max transition, data / clock | 120 / 60 ps | sign-off's electrical items pass at both levels (top: 28 of 28) | R129, R140 | met |
| static IR drop, tile | 1% | sign-off's ir passes at 49.4 mW | R129 | met, estimate |
| static IR drop, top | 2% | sign-off's ir on R134 still running when recorded (R123 on R122 passed) | R140 | open |
| cells, eight tiles and top | about 320,000 | 325,241 synthesized (8 x 35,702 and 39,625) | R130 | met |
| SRAM macros | 64 | 64 | R01 | met |
| tile utilization (cells over core less macros) | 63% | 63.1% routed | R62 | met |
| tile outline | 2:1, at most 24,300 um2 | 220.32 x 110.16 um, 24,270 um2 | R62 | met |
| top outline, aspect, channels | at most 338,000 um2; about 3:1; at most 12 um | 997.1 x 330.2 um, 329,239 um2; 3.02:1; 10.4 um | R134 | met |
| SLVT share of cells | at most 32% | tile 15.4%, top 16.9% | R129, R134 | met |
| hold cells, share of cell area | under 7% | tile 5.59%, top 7.48% (HB cells or cells named hold) | R129, R134 | open |
| B0 exposure, nets over 80 ps and hold ends under 10 ps | at most 4% of a tile's instances (2,106) | tile 12 + 2 = 14, top 127 + 374 = 501 | R129, R134 | met |
| throughput, `bench_candidates_per_kcycle` | at least 1.90 | 1.949 | R135 | met |
| bench, RTL | every run passes | 14 of 14 items at the tile, 15 of 15 at the engine, with the tests of the three faults | R129, R135 | met |
| coverage, lines and branches | at least 90% | passes at both levels | R129, R135 | met |
| mutants | 26 of 30, 14 of 20 | pass at both levels; four survivors at the engine, argued unobservable at one lane and the specified clocks | R129, R135 | met |
| gate-level simulation | every run from every start | 22 of 22 at both levels | R129, R138 | met |
| equivalence, routed netlists against RTL | proved | sign-off's equiv and rtl pass at both levels; equivalence proves the A0 top and both B0 netlists | R129, R140, R137 | met |
| scan shift through every chain | every flop | tile and B0 tile: 16 chains, 8,594 flops; B0 engine on R137: 16 chains through the top and all eight tiles, 89,057 flops and 2 lockup latches, SCAN PASS; the A0 engine's simulation on R134 was started too late to finish in this round | R137 | open |
| no control output unknown after reset | none | none (four-state check on the new RTL) | R135 | met |
| DRC, LVS, tile and top | clean | tile: both pass; top: lvs passes, drc not run on R134 (R123 on R122 passed) | R129, R140 | open |
| B0 ECO, tile | 10 ps hold, 80 ps data slew, at most 4% changed, none moved over 5 um | 103 changed (budget 2,106), largest move 0.054 um; equivalence and scan pass; signed off | R136 | met |
| B0 ECO, top | the same, held to the tile's budget | 916 changed (363 added, 541 resized, 150 moved; budget 2,106), largest move 2.26 um; router clean; equivalent to the RTL; hold +2.0 ps (func) and +1.5 ps (shift) at FF with 10 ps uncertainty; setup -5.7 ps at SS (A0: -5.5); 1 pin over 80 ps; hold cells 7.46%, SLVT 16.80%; flat B0: setup -9.1 ps, hold -17.3 ps on port paths | R137 | open |
## What is closed and what is open

RTL freeze was declared at `ce4fd8a`. Three faults against the interface
description were found after it, each with a failing test, and mended in
`9266cf7`, `67cbe75` and `77850a8`; the tests that show them are in the
bench (`67c9539`, `d78771f`, `ec7fcf0`). Both revisions were laid out again
on the new RTL; the B0 ECO's scripts did not change.

Closed: the specification, interface and design review; the reference model
and its cases; the RTL of both levels at full size with `LANES` = 1; the
self-checking bench, its mutants and coverage; synthesis of both levels;
floorplan, power grid, scan, placement, clock tree, routing and GDS of both
levels; the tile's sign-off in A0 and B0 (SIGNOFF PASS); the top's size, structure, equiv, rtl, placement, lvs, grid, crossings,
macros, electrical, parasitics and corners in sign-off (R140), and its bench, gatesim, crossings and mutants (R138); the
tile's outline and utilization; the SLVT share and B0 exposure of both
levels; the throughput goal at one lane; the B0 ECO of the tile; the B0 ECO
of the top within the change budget, with its equivalence and scan shift; the hand-off
views of both revisions (rebuilt on R134 and R137).

Open, each listed in `signoff/pending` with its figure and cause: the top's
setup at SS (-5.5 ps in the flow, AXI read data inputs behind hold cells and
`axi_rready`; the port budgets' reference and those registers are derated
apart with no common path, about 67 ps of the window at SS at the top's
insertion of about 690 ps; a shorter insertion was not tried); hold cells at
7.48% of the top's cell area in A0 and 7.46% in B0, against under 7%; flat
timing on port paths (A0: setup -9.4 ps, hold -17.2 ps; B0: setup -9.1 ps,
hold -17.3 ps); in the B0 top, setup (-5.7 ps) and 1 data pin over 80 ps;
the bench's own assertions of three tile rules and the delays of the clock
crossings. Not run on R134 and R137: the top's drc in sign-off, the B0 top's
function checks and gatesim in sign-off, and the A0 engine's scan shift
simulation. The bench's reset test waits 20 cycles before a core register
access after `rst_n`; a draft that made the access at once saw
`apb_pslverr`, which the interface does not state, and that was not looked
into.

## Release 1.0

Release 1.0 is the design as committed in `6a9b593`: the RTL frozen at
`ce4fd8a`, the constraints of both revisions and the flow with its B0 ECO. It
is released from the best routed databases, because the top's setup and slew
misses stood after the attempts recorded in `runs/`. It is signed off at the
tile in A0 and B0 and is not signed off at the top. `make handoff` and
`make handoff-b0` build the views of the design as it stands; they were last
run on the layouts of R134 and R137, which follow the later commits below.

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
and `8bd361e` fences the through-bus stages by name (R134, R137). These
commits are not a release.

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
The last run of `.ci/run` on record passed in 30.5 minutes (1,827 s), from a
fresh clone of commit be17331 with an empty build folder on this machine,
while a sign-off run of the top was going on beside it.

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
