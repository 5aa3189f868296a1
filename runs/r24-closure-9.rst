R106 to R118: the top's clock at the candidate stream and column 0, release runs
===============================================================================

This record takes up the routed top's setup misses of R84 (rebuilt as R91) at
their clock, and makes the sign-off command's release runs. The tile is R62
throughout, rebuilt from an empty build folder on this machine. Trials ran in
a copy of the repository from the committed floorplan stage, at 4 or 6
routing threads; runs in the repository at 8. Figures are the flow's own on
sign-off's extraction unless the sign-off command is named. Path figures
come from timing sessions at SS and FF on the final layouts (own scripts, not
committed).

The flow as committed, built again (R108)
-----------------------------------------

``make layout`` at 8 routing threads from an empty build folder on this
machine gave R84 and R91 again, figure for figure: setup -30.0 ps at SS (TNS
0.235 ns), hold +19.7 ps at SS and +7.4 ps at FF, 106,672 cells, hold cells
6.5% of cell area.

Release runs of both tiles (R106, R107)
---------------------------------------

The sign-off command's whole run with ``--release``, in which an open item
fails, at 6 jobs, one at a time, on the tile of R108 and its B0 ECO:

* R106, ``kva_tile``: ``SIGNOFF PASS kva_tile: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults`` in 1,173 s; setup +21.1 ps at
  SS, hold +9.0 ps at FF, 7,286.7 um2 of cells, 49.4 mW;
* R107, ``kva_tile_b0``: ``SIGNOFF PASS kva_tile_b0: 30 passed; not
  applicable: antenna, rebuilt, levels, faults`` in 1,184 s; setup +20.9 ps
  at SS and hold +5.9 ps at FF with B0's 10 ps hold uncertainty, frozen and
  electrical (80 ps on data nets) among the passes.

Neither found anything open.

The candidate stream's output register (R109, R110)
---------------------------------------------------

R91's worst path (-30.0 ps) runs from the slot select copy
``u_cand_in.slot_copy[1]`` (clock at 736.5 ps) through its muxes and eight
repeaters over about 370 um to the output register ``u_cand_in.bus_data[64]``,
which stands in the east through-bus fence and is already clocked behind the
east stage's seven lag buffers (746 ps). The clock paths part at the trunk's
feed, so the derates take most of that lag back (15.7 ps of common path
credit), and the register's setup time at SS is 40.6 ps. Its own outputs reach
the spine's candidate west register with 242 ps to spare, and the paths into
it met hold at FF by 92 ps. ``bus_valid`` (-1.8 ps) has 198 ps at its
outputs.

The change clocks the registers ``u_cand_in.bus_*`` later again, by levels of
the east stage's lag buffer (BUFx12f) in front of their clock pins on each
clock net that reaches them, until each is 40 ps behind where the tree put it:
two levels, 17 buffers each, 43.3 ps at SS.

R109 (trial) added a third recovery of hold cells on the routes of the second
round, for the AXI read data inputs of R91, whose last hold cells came from the
second round's hold repair on estimates: R91's ``beat_data[245]`` missed setup
by 12.7 ps behind five hold cells with 24.9 ps of hold to spare at FF. In
R109 the recovery found 28 ends missing, none of them behind a hold cell it
could take back, and removed nothing; the flow was committed without it
(``abb62ab``) and built as R110:

=========================================  ===========  ===========
figure                                     R91          R110
=========================================  ===========  ===========
setup at SS (ps)                           -30.0        -10.5
TNS at SS (ns)                             0.235        0.076
ends under zero at SS                      27           28
hold at SS / FF (ps)                       +19.7 / +7.4 +25.9 / +8.0
cells                                      106,672      105,794
hold cells, share of cell area             6.5 %        6.4 %
pins over 80 ps (B0 exposure)              330          312
=========================================  ===========  ===========

The candidate output registers, the AXI read data inputs and the
configuration inputs of tile 4 no longer miss. What is left: column 0's
candidate tap into tile 0's candidate inputs (-10.5 ps, most of the ends),
``axi_rready`` behind the reset trunk (-5.9 ps) and tile 4's ``mb_recip[7]``
from column 0's control tap (-3.2 ps).

A release run of the top was started on R110 at 10 jobs and stopped after
2,529 s, when R114 was ready; by then lock, size, structure, design, bench,
coverage, rtl, equiv, gatesim, crossings, mutants, lvs, placement and drc had
passed. The B0 ECO as committed on R110 changed 1,421 instances and read
-33.7 ps at SS after routing (a chain register of the result gather, the
fetch east stage), against -7.2 ps on its estimate.

Column 0's tap on column 0's clock (R111 to R114)
-------------------------------------------------

Column 0's candidate tap (256 registers behind one clock gate) and control
tap (57) stand at x = 371 to 402 um, a column east of their tiles' pins (tile
0 spans 79 to 300 um), beside the keep-out's north-east corner. The tree hangs
each sink on the clock tap of the column where it stands, so these took
column 1's clock: their clock path and tile 0's part at the west arm's first
hop (``clock_west_1_2``), and the derates on the rest of both (about 530 ps)
left 25.8 ps of common path credit. Their inputs, from the spine's candidate
and control registers at x = 414 to 622 um, had 81 and 285 ps to spare, their
outputs -10.5 and -3.2 ps. Column 3's taps stand a column west of their tiles
in the same way, with 40.7 and 50.4 ps to spare at their outputs.

The change hangs a column's control and candidate tap on that column's clock
tap, wherever the placement put it:

=========================================  ===========  ===========  ===========  ===========
figure                                     R110         R111 (0, 3)  R112 (0)     R113 (0, +
                                                                                  recovery)
=========================================  ===========  ===========  ===========  ===========
setup at SS (ps)                           -10.5        -6.8         -8.1         -8.1
TNS at SS (ns)                             0.076        0.0068       0.034        0.028
ends under zero at SS                      28           2            9            9
hold at FF (ps)                            +8.0         +7.8         +8.1         +8.1
cells                                      105,794      107,679      106,610      106,610
hold cells, share of cell area             6.4 %        7.4 %        6.5 %        6.5 %
tiles' clock pins at SS (ps)               404 to 430   451 to 465   404 to 424   404 to 424
=========================================  ===========  ===========  ===========  ===========

With both columns (R111) the paths from the spine's registers into the two
taps crossed branches: the hold cells driving their inputs went from 63 to
439 at column 3 and from 39 to 246 at column 0 (cells driving their data
and scan pins directly), the tiles' clock pins came 40 ps later (the cause was
not read), and the top's hold-cell share went over its 7% limit. Column 0 alone (R112) keeps the share at 6.5% and leaves 9 ends,
all AXI read data inputs. R113 added the third recovery again: it resized two
hold cells, took TNS from 34 to 28 ps and left the worst end as it was, and
was not taken. The flow with column 0 alone was committed (``57f0404``) and
built as R114, equal to R112 figure for figure.

What is left at the AXI inputs (R114)
-------------------------------------

``axi_rdata[129]`` to ``u_axi_reader.beat_data[129]`` misses by 8.1 ps at SS
behind its port buffer and four hold cells (171 ps at SS, 67 ps at FF), with
20.6 ps of hold to spare at FF. The port budgets count from the mean clock
arrival over all registers, of which the tiles hold about 69,000 of 89,000;
the reference clocks at 723 ps at SS and 373 ps at FF, and the AXI registers
at 615 and 419 ps: 108 ps before it at SS and 46 ps after it at FF. Their
clock arrival grows 1.47 times from FF to SS and the reference's 1.94 times,
so their branch holds more wire, whose delay changes little between the
corners. Hold at FF then needs the hold cells, which cost setup at SS about
2.5 times what they give at FF. The recovery
takes a hold cell back only where hold keeps 12 ps (the margin of 8 ps and
4 ps for the estimate's error); here a swap would leave about 12.6 ps on the
estimate and was refused. Closing this needs the interface registers' branch
built of the same share of cells against wire as the branches that set the
mean; that was not tried in this record.

Release run of the top (R115)
-----------------------------

``signoff run signoff/kva_engine.toml --release`` at 10 jobs on R114 and the
tile of R108, 9,253 s::

    FAIL  electrical   19 of 28 items passed, 4229 s
            fail slew/func/SS: 1 pins over; worst load_slew79384/A 0.1415 ns (at most 0.12)
            (the same pin in every mode: 135.3 ps at TT, 133.1 ps at FF)
    FAIL  slack        52 of 54 items passed, 4231 s
            fail setup/func/SS: -0.00796 ns (at least 0), axi_rdata[129] to
              u_axi_reader.beat_data[129]$_DFF_P_/D; 9 of 45252 endpoints miss, by 0.03252 ns in all
            fail setup/capture/SS: the same
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: -0.00796, recorded as -0.029527 (within 0.0136)
    SIGNOFF FAIL kva_engine (not signed off): 27 passed; failed: slack, electrical, record;
      not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, structure, design, bench, coverage, rtl, equiv, gatesim,
mutants, lvs, crossings, placement, drc, grid, macros, power (414.2 mW),
parasitics, corners, constrained, clocks, exceptions, sdc, ir, routing,
levels and goals; hold is met in every mode and corner (+8.1 ps). What the
release finds open: setup at SS (-8.0 ps, 9 AXI read data inputs; R85:
-29.5 ps, 27 ends), one data pin over 120 ps (R85: 8), and the record, since
``runs/signoff.csv`` holds the top's row of R85 and the slack has moved by
more than the check's tolerance; a ``--record`` run on this layout was not
made.

The project's own checks on R114 (``make signoff-checks``): floorplan, the
slack gates (the top's -8.1 ps open and listed), router markers (0 at both
levels), equivalence of both last netlists (EQUIVALENT), the four-state reset
check (XCHECK PASS), scan shift (tile 16 chains, 8,594 flops; engine 16
chains, 89,048 flops and 2 lockup latches: SCAN PASS), cell mix (top SLVT
14.23%, hold cells 6.95% of cell area counting HB masters or cells named
hold; tile 15.39% and 5.59%) and B0 exposure (157 nets over 80 ps and 41 hold
ends under 10 ps: 198 against 2,106) pass. Flat timing of the engine with its
eight tiles: setup -19.1 ps at SS in func and capture, hold +0.8 ps at FF
and met in shift; the worst flat paths were not read.

B0 of the top on R114 (R116, R117)
----------------------------------

On R114 the B0 ECO as committed before (R116) changed 1,027 cells in its own
count and read -8.1 ps at SS on its estimate, but -27.8 ps after routing
(TNS 0.10 ns, 16 ends, worst ``gen_tile[4].u_tile/cfg_data[8]``, a net the
slew repair rebuffered), with 71 data pins over 80 ps. The A0 top's ECO
prices the nets it touches 25% above the platform's wire for the same reason
(R82, R83); the B0 ECO now does the same (``6a9b593``, R117):

=========================================  ===========  ===========  ===========
figure                                     A0 (R114)    B0 R116      B0 R117
=========================================  ===========  ===========  ===========
instances changed (budget 2,106)           -            1,027 (own)  1,032
added / resized / moved                    -            -            424 / 604 / 155
largest move (limit 5 um)                  -            -            2.16 um
router violations                          0            0            0
setup at SS, func (ps)                     -8.1         -27.8        -15.1
TNS at SS, func (ns)                       0.034        0.103        0.083
hold at FF, func / shift (ps)              +8.1 (A0)    +2.3 / -     +2.6 / +0.9
data pins over 80 ps                       134          71           59
hold cells, share of cell area             6.95 %       -            6.92 %
SLVT share of cells                        14.23 %      -            14.11 %
=========================================  ===========  ===========  ===========

Hold at FF is with B0's 10 ps uncertainty (A0 column: A0's 5 ps). The A0
record's B0 exposure was 198 (157 nets over 80 ps, 41 hold ends); the ECO
touched 1,032 instances, 985 of them in its slew repair. R117's checks
(``make b0-checks``): changes PASS at both levels (tile 103, top 1,032),
cell mix PASS, both B0 netlists EQUIVALENT, scan shift SCAN PASS through the
B0 tile and the B0 engine (89,048 flops, 2 lockup latches), flat timing of
the B0 engine with its eight B0 tiles: setup -18.2 ps at SS, hold -3.1 ps at
FF in func, capture and shift (+0.7 ps at SS). Open in B0: setup -15.1 ps at
SS (the ECO's rerouted nets at tile 4's configuration inputs and the result
gather's chain come out slower than its estimate even at the higher price),
59 data pins over 80 ps, and the flat misses. A second ECO round on the B0
routes, as the A0 top has, is the next step; it was not written. The B0
top's release run was not made on R117 (R103 was on R100).
