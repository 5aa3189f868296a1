R58 to R61: the B0 ECO of the tile and the top
==============================================

B0 tightens the hold uncertainty to 10 ps at SS and FF and the data-net
transition to 80 ps; every other target stands. The ECO is a script on each
level's routed A0 database (``make b0-tile b0-views b0-top``), which ``make``
rebuilds from the frozen RTL and A0 scripts. It repairs slew on data nets to
80 ps, including the scan enable network with its case lifted, repairs setup
without moving or shrinking cells, then repairs hold at the ends that miss it
alone. Clock nets, macros, pins and the power grid are held, unchanged cells
are locked around legalization, and the touched nets are routed again. The
tile's views are written anew from the B0 tile, one corner a session, and the
top's ECO reads them. No RTL or test change was needed, so ``eco/`` holds no
patch. The runs took 4 threads.

The A0 databases are the tile of R52 and the top of R53. "Before" is the A0
layout timed under the B0 constraints (``make b0-before``); both columns are
timed on OpenROAD's extraction of the routed DEF, as sign-off extracts.

R58: the tile
-------------

================================  ==============  ==============
figure                            A0 (R52)        B0 (R58)
================================  ==============  ==============
instances added                                   49
instances resized                                 73
instances moved                                   1
changed, against 4% (1,986)                       122: pass
largest move                                      0.432 um
hold-cell share of cell area      3.55%           3.54%
SLVT share of cells               19.61%          19.62%
WNS / TNS at SS                   +23.4 ps / 0    +23.4 ps / 0
worst hold at SS / FF             +21.3 / +6.1    +21.3 / +5.5
data nets over 80 ps              71              0
================================  ==============  ==============

Hold slacks include the 10 ps uncertainty. The A0 tile already met B0 hold at
both corners, so the ECO's work on the tile is the slew repair. The B0
exposure check on the A0 tile had counted 38 nets over 80 ps at SS (the
project's own exposure script, which times the final DEF under the A0 constraints); the
ECO found 71 under the B0 constraints' own limit, which also covers the nets
that case analysis holds constant, and changed 122 instances for them.

Sign-off's slack, electrical, frozen, clocks and sdc checks on the B0 tile
pass (``signoff run signoff/kva_tile_b0.toml --only ...``): setup +23.5 ps at
SS, hold +6.5 ps at FF, worst data-net slew 72.9 ps against 80 ps, and the
frozen logic, ports, clock tree, pins, pin order and outline unchanged since
the A0 DEF.

R59: the top
------------

The top's ECO starts from R53, which misses A0 setup by 36.6 ps, and reads the
B0 tile's views. It repaired 4,448 cells on the extracted routes and took up
the wires of 4,850 nets, which the finishing stage routed again::

    finish: 320 violations after round 1
    finish: 1376 violations after round 2
    finish: 266 violations after round 3
    finish: 266 violations after round 4
    finish: 266 violations after mending

All 266 lie within 20 um of the north-west corner of the west through-bus
stage's fence (x 220 to 240 um, y 200 to 220 um), where the ECO's buffers
crowd the fenced registers. The second call, which made the count worse, ends
the loop no longer; the stage now routes up to four times and then mends.

================================  =====================  =====================
figure                            A0 (R53)               B0 (R59)
================================  =====================  =====================
instances added                                          1,429
instances resized                                        3,019
instances moved                                          1,334
changed, against the tile's 4%                           4,785 of 1,986: fail
largest move                                             18.8 um (over 5 um)
hold-cell share of cell area      6.91%                  6.89%
SLVT share of cells               16.33%                 16.07%
WNS / TNS at SS                   -36.3 ps / -1.33 ns    -32.4 ps / -0.66 ns
worst hold at SS / FF             +18.3 / -0.3 ps        +18.3 / -4.1 ps
pins over 80 ps (60 on clocks)    380                    96
router violations                 0                      266
================================  =====================  =====================

The A0 record's B0 exposure count for the top was 405 (203 nets over 80 ps
and 202 hold ends under 10 ps); the ECO touched 4,785 instances, most of them
in setup repair of the A0 miss and in the slew repair of the scan enable
network, which exposure counts as nets, not cells. The top's B0 is not met:
its setup stays short by the A0 miss, its hold at FF misses by 4.1 ps at 9
ends after the reroute, 96 pins stay over 80 ps, and it leaves 266 router
violations. The moves over 5 um are legalization of resized cells in the
crowded fence; the rule binds the tile, and the project holds the top to the
same budget.

R60 and R61: checks of the B0 netlists
--------------------------------------

=========================================  =================================
check                                      result
=========================================  =================================
equivalence, B0 tile netlist against RTL   EQUIVALENT (exit 0)
scan shift, B0 tile                        SCAN PASS, 16 chains, 8,594 flops
sign-off slack, electrical, frozen,        pass at the tile
clocks, sdc (B0 tile)
equivalence, B0 top netlist                EQUIVALENT (exit 0)
scan shift, B0 engine                      not run on R59 (about 66 minutes)
flat timing of the B0 engine, all eight    setup -59.0 ps (SS), hold -11.4 ps
tiles under the B0 constraints             (FF), see below
whole sign-off of either B0 level          not run
=========================================  =================================

The B0 engine's scan shift passed on an earlier B0 netlist (the ECO on the
routed top of R41, SCAN PASS through 16 chains, 89,048 flops and 2 lockup
latches), which is not the database above.

Flat timing of the B0 engine (``make b0-flat-timing``, R61) reads the B0 top
and its eight B0 tiles, each tile's parasitics under its instance, with the
B0 constraints of each mode. Setup misses by 59.0 ps at SS in func and
capture on one path, from the scan lockup latch at the end of the pclk segment
into the first scan flop of tile 0, whose scan input the functional modes time
because the scan flop's model checks it whatever its enable holds; A0's flat
timing has the same path. Hold misses at FF at five AXI read data inputs of the
top (-11.4 ps at worst), and every other end, the eight tiles' included, has at
least +10.4 ps, so the tile's B0 fixes hold in all eight placements.
