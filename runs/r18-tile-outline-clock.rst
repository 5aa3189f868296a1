R45 to R54: the tile's outline, its SRAM pairs and its clock tree
=================================================================

These runs rebuild the tile for three reasons: its routed utilization (65.9%
against 63%), the router's 878 markers between back-to-back SRAMs, and its
clock insertion, to which the top balances all of its registers. The tile
runs took 4 threads, 8 for detailed routing. The outline goal is the
specification's: at most 24,300 um2.

R45: outline and SRAM spacing
-----------------------------

The floorplan grew the synthesized cell area by 8% for tree, hold and repair
cells, where the routed tile of R27 had added 19.7% (taps apart). With the
measured growth the die becomes the next 2:1 step on the 2.16 um grid,
220.32 x 110.16 um (24,270 um2). Given all of the grid's rounding, the core
left the routed tile at 61.7%. A wider north margin on its own moved the die
up a step (224.64 x 112.32 um, over the goal) and was dropped. The floorplan
now sizes the core for the target and leaves the rounding in the margin along
the pin edge, which gave 63.1%.

The SRAMs of a back-to-back pair stood 0.020 um apart, because the second was
snapped up to the next site. Their obstructions fill the outline on M1 to M4,
and M4's spacing is 0.024 um (0.040 um at a line end). The pair now stands
apart by the end-of-line spacing, snapped up to the next site: 0.074 um. The
router's checker went from 878 markers to none.

R46: the register tree
----------------------

The tree builder's own cells put the registers at 338 to 351 ps at SS, nine
levels deep. The same placement was given four buffer lists, first with the
plain SRAM branch and then with the branch in SLVT:

============================  ===============  ======================
tree cells                    registers (ps)   SRAM clocks (ps)
============================  ===============  ======================
tree builder's choice         338 to 351       padded to lead by 100
BUFx24, BUFx16f, BUFx12f SL   190 to 210       225 to 231 (late)
same, LVT                     221 to 240       209 to 214 (late)
same, LVT, branch in SLVT     221 to 240       140 to 142
same, RVT, branch in SLVT     305 to 321       191 to 212
============================  ===============  ======================

The SRAM branch has five cells from the clock pin (root, middle, side buffer,
clock gate, driver) and could not lead a faster tree in RVT. The LVT tree with
an SLVT branch was taken: registers at 219.5 to 234.6 ps, SRAM clocks at 153
to 157 ps (a lead of 65 ps, under the planned 100), setup +105 ps and hold
+18.5 ps on the slow view, +11.5 ps hold on the fast view, 63.3%.

R48: the tile's sign-off on R46
-------------------------------

``signoff run signoff/kva_tile.toml --record`` failed two checks of 28::

    FAIL  ir    fail drop/VDD: 1.0489 % (at most 1), 7.34 mV at clkbuf_2_3__f__09625_ (191.43, 74.25)
    FAIL  drc   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...'
                at (184.76, 100.31) in kva_tile; stock blocks have none

Setup was +19.8 ps and hold +11.2 ps, at 48.71 mW. The drop lies where two
BUFx24 of the gated lane trees stand side by side in the pin channel of a
value SRAM pair; R27 had read 0.53%. The DRC marker is a router patch on the
pin of one AO21x1 in the port strip. Without BUFx24 in the list, a trial of
the same tile read 0.67% on VDD and 0.66% on VSS, and put the registers at
269 to 287 ps with the SRAM clocks padded to a lead of 95 ps. Its route left
one short after the repair's own routing, and extraction stopped on it
(RCX-0577), so the route stage now mends the checker's markers and routes once
more where that is not enough.

R49 to R54: the tile as built and signed off
--------------------------------------------

R49 took BUFx16f and BUFx12f in LVT for the register tree, the SLVT branch
and a core sized for an 18% growth. Its sign-off R51 passed every check
(SIGNOFF PASS, 28 checks): setup +9.9 ps at SS, hold +12.0 ps at FF, static
drop 0.62%. The project's floorplan check then found the east SRAM group
0.074 um short of the east core edge: the group's extent had counted the
pair gap behind its last SRAM. R52 places the east group from the extent of
the SRAMs alone (0.020 um short, within a site), and its sign-off R54 failed
one check of 28::

    FAIL  drc   fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...'
                at (97.06, 64.39) in kva_tile, (98.58, 56.30) in kva_tile; stock blocks have none
                note: the deck ran on 56 of the die's 276 windows; --seed draws others

The rule is the one of R48, which R51's windows happened not to hold. Four
more draws of the deck's windows on R52 (``--seed 2`` to ``5``) found 1 or 2
markers each, at three places in all. The markers are router patches on M1 at
cell pins, since the tile routes signals from M1 up. A trial of the same tile
with signals routed from M2, M1 left to the cells, passed the deck's draws 1
to 3 with 0 router violations and +107.6 ps of setup on the slow view. That
change moves the tile's layout and the top's, and the top's sign-off R55 was
already running on R52, so it waits for the next build.

=======================================  ===================  ===================
figure                                   R27 (before)         R54
=======================================  ===================  ===================
die                                      216.00 x 108.00 um   220.32 x 110.16 um
utilization, routed (project's script)   65.9%                62.6%
router markers                           878                  0
register clock at SS, mean               about 314 ps         231 ps
setup at SS / hold at FF                 +16.3 / +10.2 ps     +23.5 / +11.5 ps
static drop, VDD                         0.53%                0.99%
power                                    49.0 mW              49.0 mW
sign-off                                 PASS                 FAIL, drc (2 markers)
=======================================  ===================  ===================

The static drop rose with the stronger clock buffers and stays under the
tile's 1% share with 0.005 points to spare; R51 read 0.62% on the build
before the SRAM move, so the figure varies with the placement of the tree's
largest buffers.
