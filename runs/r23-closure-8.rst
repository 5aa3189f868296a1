R91 to R97: the candidate bus's stages in the top's placement
============================================================

These runs take up the top's worst setup miss of R84, at the candidate stream's
output register. The tile is R62 throughout. R91 is the flow as committed,
built from an empty build folder; R92 to R97 ran in copies of the repository
from the committed floorplan stage (R92 and R96 at 6 routing threads, the rest
at 8). Figures are the flow's own on sign-off's extraction. Class counts come
from a timing session at SS on the final layout (own script, not committed).

The flow as committed, built again (R91)
----------------------------------------

``make layout`` from an empty build folder at 8 routing threads gave R84
again, figure for figure: setup -30.0 ps at SS (TNS 0.235 ns), hold +19.7 ps
at SS and +7.4 ps at FF, 106,672 cells, 8 data pins over the 120 ps limit.
The whole top, from synthesis to GDS, took about 15 minutes.

Why the candidate ends miss (R84)
---------------------------------

The worst path starts at the slot select copy ``u_cand_in.slot_copy[1]``
(x = 227 um), fans out to 64 four-way muxes beside the candidate buffer
(x = 237 um) and then runs east through eight repeaters to the output register
``u_cand_in.bus_data[64]`` (x = 610 um)::

    u_cand_in.slot_copy[1]/QN      787.8    (clock at 736.5)
    _49384_/Y (mux output)         989.5
    rebuffer55761/Y               1405.3    (8 repeaters, 416 ps)
    u_cand_in.bus_data[64]/D      1411.3    required 1381.3, slack -30.0

All 256 output registers stood in the east through-bus fence (644 to 685 um).
The placement script took the through-bus stages as the second and third
register from the ports. That holds for the fetch beat (port register, then
the spine's west and east registers), but the candidate bus has two registers
of its own first (the two-slot buffer and the output register). Its buffer
went into the west fence and its output register into the east fence, so the
slot select's muxes drove a 370 um wire in one cycle. The spine's own west
and east registers of the candidate and control bus were left free and stood
beside the output register at 600 to 650 um. The same placement put column
0's control tap a column east of its tiles (x = 350 to 400 um, where the
tiles' control and candidate pins are at 144 to 190 um), on the path of the
two configuration misses at tile 4, and column 3's a column west of its
tiles (600 to 650 um).

Placement attempts (R92 to R97)
-------------------------------

===========================================  ==========  =========  ==========================================
run and change                               final WNS   TNS (ns)   outcome
===========================================  ==========  =========  ==========================================
R91, flow as committed                       -30.0       0.235      27 ends: candidate, AXI inputs, tile 4
R92, stages by the spine's register names    -29.5       1.86       no candidate miss; 234 ends at the
(buffer and output register free)                                   interface: result outputs, the res_ready
                                                                    fan-out, AXI outputs
R93, R92 and every column tap fenced         stopped     -          fetch taps are one per tile, not per
                                                                    column: -171 ps at placement
R94, R92 and the control taps fenced         stopped     -          result chain -171 ps at placement
R95, buffer and output register in the west  stopped     -          round 1 routed -78.3 ps, TNS 5.2 ns:
fence with the spine's west stage                                   417 AXI inputs, fetch east stage
R96, output register alone in the west       stopped     -          routed -151.8 ps, TNS 124 ns
fence
R97, west fence as R84, east fence the       stopped     -          round 1 estimate -59.8 ps, TNS 9.9 ns:
spine's east registers, output register                             gather enable and result inputs
free
===========================================  ==========  =========  ==========================================

R92, the only trial that reached the end of the flow, cleared every candidate
end, but left more ends at the interface. It put the buffer's 1,028 registers
and the output register beside the candidate pins (x under 40 um) and the
candidate bus's west register in the west fence: before hold repair the
AXI input registers stood within 2.3 ps of all registers' mean at both corners
(R84: 5.3 and 8.4 ps), yet after routing the result outputs, whose budgets
count from that mean, missed by up to 29.5 ps (the worst behind two hold
cells), and the ``res_ready`` input's fan-out to 512 output registers by
25.3 ps. With the buffer, the output register and the spine's west stage in
the west fence (2,122 registers, R95), 417 AXI input ends and the fetch east
stage missed after the first round; the fence's congestion was not read.
R93 fenced the fetch taps by column number, but they are numbered by tile,
so the taps of tiles 4 to 7 were left out and clocked as late as 1,057 ps;
with the control taps alone fenced (R94), the result chain's inputs missed
by 171 ps at placement. Neither cause was taken further.

The runs stopped early were stopped once their first repair round or their
placement came out well behind R84 at the same point (R84 after the first
round: -21.5 ps, TNS 0.12 ns). None was better than R84, so the flow keeps
R84's placement and the top's setup miss stays open with the cause above.
The next step is R92's placement, whose candidate ends are met, with the
interface taken up again: its misses are port paths whose budgets count from
the mean clock arrival, at the result outputs, the ``res_ready`` fan-out and
the AXI outputs, and they need the interface tree and its hold cells read
again for that placement. It was not run.

Both tiles' sign-off on the rebuilt layouts (R98, R101)
-------------------------------------------------------

The tile of R91 (equal to R62) and its B0 ECO, rebuilt here from an empty
build folder, were run through the sign-off command whole:

* R98, ``kva_tile`` at 6 jobs: SIGNOFF PASS, 29 checks pass, setup +21.1 ps at
  SS and hold +9.0 ps at FF, the figures of R65; it took 1,596 s.
* R101, ``kva_tile_b0`` at 8 jobs with ``--record``: SIGNOFF PASS, 29 checks
  pass, frozen among them (6 of 6 items), electrical 28 of 28 against the
  80 ps data limit, setup +20.9 ps at SS and hold +5.9 ps at FF with the 10 ps
  uncertainty. A first run without ``--record`` failed only in record
  ("runs/signoff.csv has no row for kva_tile_b0"); the record run wrote the
  B0 tile's row into ``runs/signoff.csv``::

      SIGNOFF PASS kva_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The B0 tile ECO changes 103 instances (38 added, 63 resized, 2 moved, largest
move 0.054 um), as in R68.

B0 of the top: setup repair held to what the ECO breaks (R99, R100)
-------------------------------------------------------------------

R99 is the B0 top ECO as committed before this change, on R91: it gave R87
again (3,394 cells new or resized in the ECO's own count, setup -52.4 ps at
SS, 80 data pins over 80 ps). With a count after each step:

==============================  ===========  ===========
cells new or resized, after     R99          R100
==============================  ===========  ===========
slew repair (80 ps)             1,236        1,236
setup repair                    3,392        1,759
hold repair (10 ps)             3,394        1,761
take-back setup repair          3,394        1,763
==============================  ===========  ===========

The setup repair worked on every end under zero, the A0 top's own 27 misses
among them, and took 2,156 cells to do it, after which the routed result was
worse than A0 (-52.4 ps). From R100 the ECO notes each end's A0 slack first
and repairs setup only on the worst paths into the ends that its own edits
left under zero and under their A0 slack (79 after the slew repair, 682 cells
on their paths; 13 after the hold repair, 111 cells), with every other cell
and net held for that repair.

=========================================  ===========  ===========  ===========
figure                                     A0 (R91)     B0 R99       B0 R100
=========================================  ===========  ===========  ===========
instances changed (budget 2,106)           -            3,483 (R87)  1,787
added / resized / moved                    -            -            685 / 1,078 / 287
largest move (limit 5 um)                  -            4.1 (R87)    4.9 um
router violations                          0            0            0
setup at SS, func (ps)                     -30.0        -52.4        -24.7
TNS at SS, func (ns)                       0.235        0.355        0.184
hold at FF, func and capture (ps)          +7.4 (A0)    +2.5         +2.5
hold at FF, shift (ps)                     -            -0.9         -1.5 (8 ends)
data pins over 80 ps                       330          80           72
hold cells, share of cell area             6.86 %       -            6.81 %
SLVT share of cells                        15.6 %       -            15.4 %
=========================================  ===========  ===========  ===========

Hold at FF is judged with B0's 10 ps uncertainty; the A0 column's hold is the
flow's report with A0's 5 ps. The A0 record's B0 exposure was 330 pins over
80 ps and 20 hold ends under 10 ps; the ECO touched 1,787 instances to repair
them, of which 1,236 went to the slew repair of the long spine nets. Still
open in B0:

* setup -24.7 ps at SS, 26 ends, the A0 top's own misses (A0: -30.0 ps);
* hold -1.5 ps at FF in shift at 8 AXI read data registers' data pins, whose
  port budget in shift is counted from the shift mode's mean clock arrival;
  the ECO repairs hold under the functional constraints alone;
* 72 data pins over 80 ps. The worst, 172 ps at ``load_slew69721/A`` as in A0
  (174 ps against 120 ps), is a net of the fetch beat's west register that
  crosses the keep-out to column 1's branch register; the A0 ECO's first round
  rerouted it round the keep-out (74 ps after routing, 174 ps after the round).

B0 checks on R100 (R102)
------------------------

``make b0-checks`` on R100 and the B0 tile:

* changes: tile 103 and top 1,787 instances against 2,106, largest moves
  0.054 and 4.864 um: PASS at both levels;
* cell mix: the B0 top's hold cells 6.81% of cell area (limit under 7%), SLVT
  15.42% of cells: PASS;
* equivalence of both B0 netlists with the RTL: EQUIVALENT (exit 0) at both
  levels;
* flat timing of the B0 engine with all eight B0 tiles under the B0
  constraints (R89: -60.7 ps): setup -46.3 ps at SS in func and capture (TNS
  0.28 ns); hold -4.0 ps at FF at the same AXI read data registers in every
  mode, +14.5 ps in shift at SS. The report lists five paths for each group;
  among them the worst setup paths are the top's handshake outputs
  (``cand_ready`` -46.3 ps, ``axi_rready`` -40.8 ps, ``axi_arvalid``
  -17.7 ps), the candidate output register (-13.1 ps) and one boundary path
  from column 0's candidate tap into tile 0's input stage (-24.6 ps); paths
  inside a tile were not listed among them, and the full list of ends was not
  read;
* scan shift through the B0 tile and the B0 engine with all eight B0 tiles::

      SCAN PASS 16 chains, 8594 flops
      scan: chain 15 shifts through 5557 flops (top 1261, then 537 in each tile), inverted
      SCAN PASS 16 chains, 89048 flops and 2 lockup latches

A wider slew margin in the B0 top (R104, stopped)
-------------------------------------------------

Of R100's 72 data pins over 80 ps, most are on nets that the ECO rerouted and
that came out longer than the repair's estimate (20 misses on the estimate,
72 routed). A trial in a copy of the repository raised the top's slew margin
from 10% to 20%: the slew repair alone then changed 4,891 cells (R100: 1,236)
and the ECO 6,296, three times the budget, for 19 misses on the estimate. It
was stopped before routing; the margin stays at 10%.

Hold in scan shift in the B0 top (R105, stopped)
------------------------------------------------

The ECO repairs hold under the functional constraints, and R100's 8 shift
misses are at AXI read data registers, whose port budget in shift counts from
the shift mode's mean clock arrival. A trial in a copy read the B0 shift
constraints over the functional ones at the end of the ECO session and
repaired hold again: the repair found no end to mend (1,763 cells before and
after), so the shift misses do not show under constraints read that way. It
was stopped before routing. A stage of its own on the shift constraints
alone, after the functional ECO and before routing, is the next step.

Release run of the B0 top (R103)
--------------------------------

The sign-off command's ``--release`` run, in which nothing may be open, was
made on the B0 top; the tiles' release runs, started after it, were cut off
with the machine and were made again in the next record (R106, R107).

R103, ``kva_engine_b0`` with ``--release`` on R100 and the B0 tile, at 8
jobs. A first start was stopped after 12 minutes, because the B0 top's GDS had
not been written when it began; the run below started after it was. It was stopped after
5,503 s, with 20 of its checks ended, so that the tiles' release runs could
be made before the landing; ir, power, exceptions, clocks, constrained, sdc,
routing, macros, levels and goals had not ended and are not judged here::

    PASS  frozen       6 of 6 items passed, 714 s
    PASS  lvs          7 of 7 items passed, 2842 s
    PASS  drc          3 of 3 items passed, 4518 s
    FAIL  electrical   19 of 28 items passed, 5318 s
            fail slew/func/SS: 72 pins over; worst load_slew69721/A 0.1722 ns (at most 0.08), ...
            fail slew/func/TT: 23 pins over; ...
            fail slew/func/FF: 17 pins over; ...
    FAIL  slack        52 of 54 items passed, 5321 s
            fail setup/func/SS: -0.024716 ns (at least 0), u_fetch_spine.g_control_tap[0].u_cand_tap.q[240]$_DFF_P_/QN
              to gen_tile[0].u_tile/cand_data[240]; 28 of 45252 endpoints miss, by 0.2032 ns in all
            fail setup/capture/SS: the same
    PASS  grid         7 of 7 items passed, 5503 s

Passed besides: lock, size, structure, design, bench, equiv, coverage, rtl,
placement, gatesim, crossings, mutants, parasitics and corners. What it found
open is the B0 top's setup at SS (-24.7 ps, 28 ends) and its data slew
(72 pins over 80 ps at SS, 23 at TT, 17 at FF) in every mode; hold passed in
every mode and corner. In shift at FF the AXI register that the flow's own
report reads at -1.5 ps (``u_axi_reader.beat_data[253]``) reads +3.4 ps in
the command's timing (its ``timing/shift/FF/hold.rpt``), on the command's
own extraction. The A0 top's release run was not made on this layout: its
whole run takes over three hours here, and its whole run R85 on the same
layout found slack and electrical open, which a release does not accept. It
was made on the next top (next record).
