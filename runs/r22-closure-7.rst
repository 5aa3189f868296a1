R79 to R84: the top's trunk hops, signals from M2 and the repair's estimates
===========================================================================

These runs take up the top's setup miss of R74 (-34.1 ps at SS, TNS 8.1 ns,
509 AXI read data inputs). The tile is R62 throughout (signed off in R65).
Trials R79 to R81 and R83 ran in copies of the repository from a saved stage
(R79 to R81 from R74's placement, R83 from R82's first round) at 7 routing
threads (R83: 8); R82 and R84 are the flow as committed, built from the
netlist in the project's build folder at 8 routing threads. Figures are the
flow's final report on sign-off's extraction unless marked as sign-off's.
AXI window figures come from a timing session on the final layout with both
corners loaded (own script, not committed).

Why the AXI inputs missed (R74, read again)
-------------------------------------------

The worst AXI input of R74 (``axi_rdata[354]``) had five hold cells and the
port buffer between the port and its register: 250 ps at SS, 99 ps at FF. Its
register's clock, compared with the reference register that the port budget
counts from, arrived 12.6 ps early at SS and 30.6 ps late at FF (nominal,
without derates). The register hangs on the interface tap, two trunk hops of
150 um beyond column 0, whose wires gave 55 ps of the branch's delay at FF
(12.5, 14.4 and 23.4 ps on the last three hops), while the other taps are
padded with buffers. Wire delay scales less from FF to SS than cell delay, so
the branch came late at FF and early at SS: FF's hold needed the hold cells,
and SS paid for them. The same hops reached their buffers at up to 86.7 ps of
slew at SS, against the clock nets' 60 ps limit (``clock_west_1_1``,
``clock_west_interface_1``, ``clock_east_2_1`` in R74's report).

Trunk hops of 100 um (R79) and signals from M2 (R80)
----------------------------------------------------

==========================  =========  =========  =========  =========
figure                      R74        R79        R80        R81
==========================  =========  =========  =========  =========
trunk hop (um)              150        100        100        100
lowest signal layer         M1         M1         M2         M2
repair margin on routes     0          0          0          25 ps
setup at SS after routing   -166.7     -123.9     -122.8     -122.8
TNS after routing (ns)      -127.8     -61.4      -60.5      -60.5
setup at SS, final (ps)     -34.1      -7.6       -24.4      -21.7
TNS final (ns)              -8.08      -0.018     -0.196     -0.115
hold SS / FF (ps)           25.7/7.3   21.9/8.0   21.7/8.0   21.7/8.0
slew misses (data, clock)   13, 6      24, 1      0, 0       0, 0
router violations           0          0          0          0
cells                       104,840    103,443    104,680    104,799
hold cells (% of area)      6.0        5.6        5.7        5.7
==========================  =========  =========  =========  =========

* The trunk at 100 um met the clock nets' limit on its hops. Before hold
  repair, the AXI input registers stood +4.1 ps from all registers' mean at
  SS and +2.9 at FF (R74: +13.3 and +12.4); the mean went from 637 to 657 ps at
  SS. Routed (R80), the AXI registers clocked 11 ps after the mean at FF and 11
  before it at SS, and the worst AXI input read -0.12 ps (R74: -28.1): 4 of
  512 ends still miss setup with over 12 ps of hold slack at FF.
* Routing from M1 (R79) gave the best setup, but 24 data pins over the
  120 ps slew limit (up to 247.7 ps) and one clock buffer input at 62.2 ps;
  and the router's patches on M1 are where sign-off's drc found
  V0.M1.AUX.3 (R77). From M2 (R80) no slew miss was left and the misses moved
  to column 0's candidate inputs into tile 0 (-24.4 ps), long spine nets whose
  repeaters the repair on routes had sized.
* The repair on extracted routes reads the nets it touches on estimates. In
  R80 the worst end read -0.1 ps after the first round's repair and -36.1 ps
  on its new routes, 0.3 and -24.4 ps in the second round. A margin of 25 ps
  (R81) changed little: the repair already stopped near zero on those ends,
  so a margin above it asked for nothing it could give (-21.7 ps).

The flow as committed (R82) and the repair's wire price (R83, R84)
-------------------------------------------------------------------

Commit ``1d4ba5b`` put trunk hops of 100 um, signals from M2 and the 25 ps
margin into the flow. Built from the netlist (R82), placement differed from
R80's, because the floorplan's routing layers (now M2) are kept in the
database and the placer's routing estimates read them:

=====================================  =========  =========  =========
figure                                 R82        R83        R84
=====================================  =========  =========  =========
wire price of touched nets             1.0        1.25 (2nd  1.25
                                                  round)
setup at SS after routing (ps)         -130.9     -130.9     -130.9
after the first round (ps)             -39.0      -39.0      -21.5
second round: estimate / routed (ps)   -2.2/-34.0 -4.9/-23.5 -0.1/-30.0
TNS final (ns)                         -0.164     -0.190     -0.235
data slew misses                       19         2          8
hold SS / FF (ps)                      17.9/6.0   19.8/7.4   19.7/7.4
cells                                  106,676    106,693    106,672
hold cells (% of area)                 6.5        6.5        6.5
=====================================  =========  =========  =========

Pricing the touched nets' wires 25% above the platform's signal wire
(commit after ``1d4ba5b``) narrowed the gap between the repair's estimate and
the new routes from 32 to 19 ps in R83 and left fewer slew misses. Built from
the netlist (R84), the first round came out at -21.5 ps and the second round
made the worst end worse (-30.0 ps). The misses of R84 at SS:

* candidate stream inputs ``u_cand_in.bus_data``: up to -30.0 ps. The path
  starts at a slot select register (``u_cand_in.slot_copy``) and runs through
  the input mux and a chain of repeaters across the input region (about
  350 ps at SS);
* AXI read data inputs: up to -12.7 ps;
* two configuration inputs of tile 4 (``cfg_data``): up to -14.7 ps.

Hold is met (+19.7 ps SS, +7.4 ps FF); 2 ends sit under the 8 ps repair
margin at FF. The router leaves no violation. 8 data pins exceed the 120 ps
slew limit at SS, up to 174.6 ps (``load_slew69721``, ``max_length102579``,
``rebuffer30114`` and a fetch tap register's D pin).

Three attempts on the top's setup since R74, each at a cause read from the
paths: the clock trunk's composition (R79, R80), the repair's margin (R81) and
the repair's wire price (R83, R84). Each cut the miss (R74 -34.1 ps, TNS
8.1 ns; R84 -30.0 ps, TNS 0.24 ns, about 20 ends), none closed it. What is
left is the repair's estimate on long spine nets, 19 to 36 ps optimistic
against their routes, and the slot select's fan-out across the input region.

Sign-off of the top on R84 (R85)
--------------------------------

The sign-off command's whole run on R84 with ``--record``, at 10 jobs,
with R86 to R90 run beside it::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 95 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  bench        15 of 15 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  rtl          6 of 6 items passed, 200 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      22 of 22 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 1039 s
    PASS  grid         7 of 7 items passed, 2824 s
    PASS  lvs          7 of 7 items passed, 3172 s
    PASS  drc          3 of 3 items passed, 3520 s
    PASS  macros       7 of 7 items passed, 3975 s
    PASS  placement    4 of 4 items passed, 5122 s
    PASS  parasitics   3 of 3 items passed, 5476 s
    OPEN  electrical   19 of 28 items passed, 5476 s
    OPEN  slack        52 of 54 items passed, 5482 s
    PASS  corners      14 of 14 items passed, 5482 s
    PASS  power        4 of 4 items passed, 5727 s
    PASS  crossings    11 of 11 items passed, 7542 s
    PASS  ir           2 of 2 items passed, 10406 s
    PASS  exceptions   3 of 3 items passed, 11751 s
    PASS  clocks       24 of 24 items passed, 11752 s
    PASS  constrained  26 of 26 items passed, 11752 s
    PASS  sdc          33 of 33 items passed, 11755 s
    PASS  routing      6 of 6 items passed, 12635 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kva_engine (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

    figures: ... power_mw=413.92 ... setup_slack_ns=-0.029527 hold_slack_ns=0.007313

  slack: setup -29.5 ps at SS in func and capture (``u_cand_in.slot_copy[1]``
  to ``u_cand_in.bus_data[64]``), 27 of 45,252 ends, 0.248 ns in all; hold met.
  electrical: 8 data pins over 120 ps at SS (``load_slew69721/A`` 174.6 ps,
  ``max_length102579/A`` 167.4 ps), 4 at TT and FF. Both stand in
  ``signoff/pending``; ``runs/signoff.csv`` now holds the top's row from this
  run.

B0 of the top on R84 (R86, R87)
-------------------------------

The B0 ECO on the routed top R84, with the B0 tile of R68 (unchanged, on the
A0 tile R62):

=====================================  ===========  ===========  ===========
figure                                 A0 (R84)     B0 R86       B0 R87
=====================================  ===========  ===========  ===========
instances added / resized / moved      -            967/2428/840 967/2427/839
instances changed (budget 2,106)       -            3,484        3,483
largest move (limit 5 um)              -            5.93 um      4.13 um
router violations                      0            0            0
setup at SS, func (ps)                 -30.0        -59.6        -52.4
TNS at SS, func (ns)                   -0.235       -0.377       -0.355
hold at FF, func and capture (ps)      +7.4         +2.5         +2.5
hold at FF, shift (ps)                 -            -0.9         -0.9
data pins over 80 ps (B0 report)       -            79           80
=====================================  ===========  ===========  ===========

Hold at FF is judged with B0's 10 ps uncertainty; A0's column is the flow's
report with A0's 5 ps. R86 moved one buffer (``rebuffer46113``, sized up from
BUFx6f to BUFx12f at the west edge) 5.9 um: the legalization had moved
nothing (its displacement was 0), so the move was repair's own placement of
the wider cell. From R87 such a cell takes back its A0 master and place
(one cell), and the legalization is bounded at 4 um along the rows and 2 um
across them, since it bounds x and y alike. The count is over the budget
because the ECO also repairs setup and the 80 ps limit on an A0 top that
misses setup and has long repeated spine nets; the A0 record's B0 exposure
for R84 was 281 (262 nets over 80 ps and 19 hold ends under 10 ps), against
3,483 instances touched. The B0 top's equivalence, scan shift and sign-off
were not run on R87.

Flat timing (R88, R89)
----------------------

Flat timing of the engine with its eight tiles, one session a mode and
corner (``make flat-timing`` and ``make b0-flat-timing``):

====================  ==================  ==================
figure                A0, R84 (R88)       B0, R87 (R89)
====================  ==================  ==================
setup at SS, func     -30.0 ps            -60.7 ps
TNS at SS, func       -0.19 ns            -0.79 ns
hold at FF            -1.2 ps (2 AXI)     -4.0 ps (AXI)
hold at SS            +33.0 ps            +25.6 ps
====================  ==================  ==================

The A0 setup miss is the top's own (``u_cand_in.slot_copy`` into
``bus_data``). The hold misses are at AXI read data inputs, whose budgets
count in flat timing from a mean that takes in the tiles' registers; the top's
own timing meets hold there (+7.4 ps at FF). The scan inputs' checks are cut
in func and capture at all 89,048 scan flops by the script's proof.

Scan shift of the engine on R84 (R90)
-------------------------------------

``make scan-engine`` on R84's netlists (run beside R85 under a 14 GB memory
limit)::

    scan: chain 15 shifts through 5557 flops (top 1261, then 537 in each tile), inverted
    SCAN PASS 16 chains, 89048 flops and 2 lockup latches
