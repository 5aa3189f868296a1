R62 to R78: the tile from M2, its sign-off, and the top's through-bus, inputs, fences and second repair round
=============================================================================================================

These runs move the tile's signals off M1, sign the tile off, and rebuild the
top on it with the fixes below. The tile's routing took 8 threads; the top's
stages ran at 8 routing threads except the trial R64a (6). Figures are the
flow's own on sign-off's extraction unless they are marked as sign-off's.
Class figures come from a single-corner timing session at SS on the final
layout and its extraction (own script, not committed: the flow's final
report gives the same worst slack).

The tile: signals from M2 (R62, R63, R65)
-----------------------------------------

Sign-off's drc of R54 found 2 markers of V0.M1.AUX.3 (each V0 as wide as its
M1) at patches that the router adds on M1 at cell pins. With signal wires from
M2 and M1 left to the rails and the cells' pins (design review CR-4):

* R62: routed utilization 63.1%, 52,662 cells, 0 router violations, setup
  +23.6 ps at SS and hold +9.6 ps at FF in the tile's own views; SLVT 15.39%,
  hold cells 5.59%; B0 exposure 14; equivalence and scan shift pass.
* R63, the whole sign-off run on R62: every check that ended passed, and drc
  failed only because ``signoff/pending`` still listed its markers ("nothing
  fails under the pending row ... remove the row"). The run was stopped, the
  row removed, and the run made again.
* R65, the whole run with ``--record``::

      PASS  drc          ...
      PASS  slack        54 of 54 items passed
      PASS  electrical   28 of 28 items passed
      PASS  routing      6 of 6 items passed
      SIGNOFF PASS kva_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      figures: ... power_mw=49.416 ... setup_slack_ns=0.021087 hold_slack_ns=0.009046

  ``runs/signoff.csv`` holds the tile's row from R65, and the top's power and
  IR analysis now give each tile its 49.42 mW.

The top: what R53 missed, read again
------------------------------------

R53 missed setup at SS by 36.6 ps. A timing session on R53's final layout
split the misses into classes (109 ends at SS, func):

=============================================  =====  =========
class                                          ends   worst (ps)
=============================================  =====  =========
AXI read data into the port registers          51     -30.2
west to east through-bus stage (candidate)     43+1   -36.6
west to east through-bus stage (fetch)         5      -29.8
``res_ready`` into the result registers        5      -7.5
top to tile inputs                             2      -3.8
=============================================  =====  =========

**Through-bus.** R53's record put the through-bus miss down to 110 ps of skew
between the column trees. That was a misreading: 687 ps is the west stage's
late arrival and 577 ps the east stage's early one. The two stages clock
within 20 ps of each other nominally, but their clock paths part at the
trunk's feed point (columns 0 and 2 hang on different arms), and the 5%
derates on about 600 ps of parted path each take about 75 ps that no common
path gives back (design review CR-5). The east stage's outputs had 243 ps of
slack or more. The fix clocks the east stage later by levels of a buffer in
front of its clock pins after the tree (``spine_east_lag``, 110 ps at SS).

**AXI inputs.** The port budgets count from a reference register, with no
common path to give back, so the derates cost about 82 ps at SS on every
input. For ``axi_rdata[122]`` the reference sat 18 ps after the capturing
register at SS and 31 ps before it at FF: the register's branch of the
interface tree is mostly wire, which does not speed up at FF. Hold at FF then
asked for 101 ps of path, five hold cells, 255 ps at SS. Of the 512 AXI ends,
most misses had 12 to 25 ps of hold slack at FF in hand.

Trials at global route (placement parasitics, R53's tile views)
---------------------------------------------------------------

Placement parasitics read the input classes about 120 ps worse than the routed
result (R53: AXI -155.7 at global route, -30.2 routed) and the through-bus
about right, so only the through-bus was judged here.

=====================================  =============  =========  ========  ==========
trial                                  through-bus    fetch      AXI       result
=====================================  =============  =========  ========  ==========
no lag (new tile)                      -103.1         -119.3     -154.2    -169.7
east stage 60 ps later                 -41.4          -37.8      -145.4    -92.9
60 ps later, interface in 3 taps       -57.2          -10.6      -144.6    -138.7
60 ps later, interface in 5 taps       -65.8          -4.0       -137.0    -149.6
=====================================  =============  =========  ========  ==========

With 5 interface taps the sub-taps were not balanced to each other (the AXI
registers clocked 92 ps before the mean at SS); balancing each to the latest
(the code kept under ``interface_taps``) brought them to +10.1 ps at SS and
-3.5 ps at FF against the mean after the tree, against +9.7 and +6.0 with one
tap. The worst through-bus path then showed that the median of the east stage
is not the number to aim at: some west registers clock 50 ps after the west
median, so the lag went to 110 ps.

Routed builds
-------------

=====  ==============================================================  ========  ========  ==========  =============  ============
run    change                                                          WNS (ps)  TNS (ns)  hold SS/FF  router viol.   B0 exposure
=====  ==============================================================  ========  ========  ==========  =============  ============
R53    before (old tile)                                               -36.6     -1.34     23.3 / 7.1  0              202 + 77
R64    east stage 110 ps later (BUFx4f), interface in 5 balanced taps  -35.8     -0.88     17.2 / 6.9  0              773 + 14
R64a   the same with one interface tap (trial, 6 routing threads)      -42.9     -0.45     15.3 / 7.1  1              809 + 287
R66    R64a and a second round of recovery, repair and routing         -24.5     -0.62     15.2 / 8.1  1              756 + 273
R67    R66 with BUFx12f lag buffers                                    -16.9     -0.25     17.4 / 8.1  66             185 + 254
R69    R67 with a mending step after each finishing stage              (below)
=====  ==============================================================  ========  ========  ==========  =============  ============

* R64: five taps raised the whole tree's insertion by about 30 ps (reference
  at 716.8 ps against 685 ps), and the AXI inputs missed by up to 35.8 ps at
  126 ends; with one tap (R64a) 5.4 ps at 20 ends. One tap stays.
* R64a: the first repair round on the routed top estimated -7.0 ps, and the
  rerouted top read -42.9 ps: the repair times the nets it touches on
  estimates, and the spine's long hops came out up to 36 ps slower routed. A
  second round of recovery, repair and routing on the first round's
  extraction followed (R66).
* R66: the east stage's lag buffers (BUFx4f) were too weak for a leaf's
  registers; the clock's slew repair behind them hung 521 repeaters on their
  wires, which read up to 280 ps at their inputs in the final report. R67
  builds the lag from BUFx12f: 9 clock wires repeated (R53: 4), 7 levels, the
  east stage at 816.5 ps against the west stage's 701.7 ps after the tree.
* R67: the second round estimated -7.1 ps and read -16.9 ps routed, TNS
  0.25 ns. The finishing stage's three router calls left 66 violations, 60 of
  them in a box of 2.2 x 6 um at (232, 208), against the west through-bus
  fence's north-west corner (231.4, 212.1); the B0 finishing stage's mending step (windows round each marker)
  now follows the rounds in both finishing stages.

R69: mending after each finishing stage
---------------------------------------

The mending step took the first round's 54 violations to 52 and the second
round's 85 to 86: it does not clear the corner. R69 reads -23.7 ps at SS (TNS
0.24 ns), hold +17.4 ps at SS and +8.1 ps at FF, 103,039 cells (SLVT 14.77%,
hold cells 5.33% of 15,101.8 um2), B0 exposure 193 nets over 80 ps and 254
hold ends under 10 ps, 8 data pins over 120 ps in the flow's report (up to
150.8 ps) and 85 router violations (23 shorts), 79 of them against the west
through-bus fence's north-west corner (231.4, 212.1). That corner stands 3 um
below tile 4's pin edge (y 215.19), where the stage's wires meet the tile's
pin escapes; the next fix is a fence that ends further from the pin edge,
which needs a rebuild from placement and was not tried here.

The worst R69 classes: AXI inputs, ``res_ready`` into the result registers,
the through-bus hop (its worst candidate path, launched by a west register
that clocks 50 ps after the west median), and column 0's taps into the inputs
of tiles 0 and 4.

R71, R72: flat timing of R69
----------------------------

The flat timing script now cuts the scan inputs' checks in func and capture
where it proves, from the Liberty next state and the case value of each SE pin,
that SI cannot matter. Its first version (R71) cut no flop: Tcl's ``\b`` is a
backspace, not a word boundary, so no SE pin read as 0. ``script-test`` now
holds that reading to 0 on '0' and refuses '1' and 'X'. R72, with the fix:

=========  ==================  ==================
mode       SS setup / hold     FF setup / hold
=========  ==================  ==================
func       -26.5 / +25.9       +120.1 / +1.4
capture    -25.1 / +25.9       +130.2 / +1.4
shift      +4,085.9 / +17.4    +4,454.1 / +1.4
=========  ==================  ==================

The lockup latch's path into tile 0's first scan input, -63.4 ps in R56, reads
+34.4 ps in R71 before any cut. The setup misses are the top's own
(``u_core_reset.stage2`` to the ``axi_rready`` output, column 0's taps into
tiles 0 and 4, ``reset_column[0]`` to ``cand_ready``). Hold is met in every
mode at every corner (R56: -2.4 ps at FF).

R68: B0 ECO of the tile R62
---------------------------

103 instances changed (38 added, 63 resized, 2 moved, largest move 0.054 um)
against a budget of 2,106 (4% of 52,670); under the B0 constraints setup
+22.1 ps at SS and hold +4.6 ps at FF with the 10 ps uncertainty; equivalence
with the RTL EQUIVALENT; scan shift through all 16 chains (8,594
flops) SCAN PASS. No whole B0 sign-off run was made.

R70: the sign-off command's whole run on the top R69
----------------------------------------------------

Started with ``--record`` and 10 jobs at 14:31. At 82 minutes, with its routing check still running, the machine's out-of-memory killer ended it (the sign-off process held 20 GB while another sign-off run, R77, a scan shift simulation and two flat timing sessions shared the machine's 47 GB). Routing, IR, clocks, constraints, exceptions, SDC and record were not reached, and ``runs/signoff.csv`` has no row for the top. Excerpt of its summary as far as it
had run when this record was written (the run's last line)::

    PASS  lock, size, design, structure, bench, coverage, equiv, rtl,
          gatesim, mutants, placement, grid, power, parasitics, corners,
          macros, crossings
    FAIL  drc          3 of 6 items passed, 3928 s
    FAIL  lvs          6 of 7 items passed, 3980 s
            fail shorts: 21 shorts: _30342_ to net67225, _30343_ to net58936, ...
    OPEN  electrical   19 of 28 items passed, 4850 s
    OPEN  slack        52 of 54 items passed, 4856 s
            fail setup/func/SS: -0.023718 ns ..., u_fetch_spine.g_control_tap[0].tap_control[14]$_DFF_P_/QN
            to gen_tile[4].u_tile/cfg_data[14]; 44 of 45252 endpoints miss

The drc and lvs failures lie at the west through-bus fence's north-west corner,
where the router left its violations: M4.S.2 (8), M6.S.2 (4) and V5.S.1-2-3
(2) at (232.1 to 233.96, 210.70 to 213.65), and 21 shorts between signal nets.
Slack: -23.7 ps at SS in func and capture, 44 and 40 of about 45,250 ends,
the worst from column 0's control tap into tile 4's ``cfg_data[14]``; hold met.

R74: the fences 10 um from the tiles' pin edges
-----------------------------------------------

The fences of both through-bus stages now end 5 um beyond the keep-out's
height (y 125.1 to 205.1), 10 um short of the tiles' pin edges (R69: 3 um).
Built from R69's scan stage in a folder of its own with the committed scripts
and 8 routing threads:

* the router's checker: 20 violations after the first finishing stage's
  first call, 0 after its second, 0 after the second round;
* setup -34.1 ps at SS, TNS 8.08 ns; hold +25.7 ps SS, +7.3 ps FF;
  104,840 cells, hold cells 6.0% of 15,164 um2 (flow's count); B0 exposure
  154 + 13; 19 slew misses in the flow's report;
* by class: through-bus +11.3 ps (R69: -14.2), its fetch half +20.7, west
  stage's inputs +128.2, ``res_ready`` -11.9 ps at 44 ends, and the AXI inputs
  -28.1 ps at 509 of 512 ends (R69: -5.4 ps at 19). After the tree the AXI
  input registers clocked 12.4 ps after the registers' mean at FF (R69: 6.0
  ps) and 13.3 ps after it at SS; hold repair at FF then put five or six hold
  cells on each input (``axi_rdata[354]``: 250 ps at SS).

The fence change is kept for its clean routing. The AXI inputs' window, which
depends on where the tree puts their registers against the mean at each
corner, is the next fix: their branch's composition (the trial of R64 moved it
the right way after the tree but raised the whole insertion) or a hold repair
that stops at the margin on these ends.

R77: sign-off's drc, lvs and routing checks on R74
--------------------------------------------------

``signoff run --only drc,lvs,routing`` on R74, in that build's own folder::

    PASS  lvs          7 of 7 items passed, 1007 s
    FAIL  routing      6 of 7 items passed, 2269 s
            fail pending/*: nothing fails under the pending row kva_engine:routing:*: remove the row
    FAIL  drc          3 of 4 items passed, 3606 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (217.11, 203.71)

Routing passes its own items (the failure is the stale pending row of R69, now
removed); the corner's spacing markers and shorts are gone; one drc marker of
the rule that the tile cleared by routing signals from M2 (CR-4) remains at the
top, which still routes from M1.

R76, R78: scan shift of R69 and flat timing of R74
--------------------------------------------------

``make scan-engine`` on R69's netlists: SCAN PASS, 16 chains, 89,048 flops and
2 lockup latches. Flat timing of R74 (R78), the same script as R72: setup
-31.9 ps at SS in func and -24.7 ps in capture on the top's own misses; hold
-1.6 ps at FF at two AXI read data inputs in every mode; shift met at SS.

R73: B0 ECO of the top R69, and R75: B0 flat timing
---------------------------------------------------

On the routed top R69 and the B0 tile R68: 1,397 instances changed (473
added, 823 resized, 341 moved) against 2,106, one moved 16.5 um against the 5
um limit (R59: 4,785 changed, 18.8 um); under the B0 constraints setup -23.9
ps at SS (the A0 miss), hold +1.4 ps at FF with the 10 ps uncertainty, 119
pins over 80 ps; the finishing stage left 194 router violations, 192 of them
at the west fence's corner as in A0. Flat timing of the B0 engine with all
eight B0 tiles (R75): setup -23.8 ps at SS in func and capture; hold -4.4 ps
at FF in every mode at five AXI read data inputs, whose budgets count in flat
timing from a mean that takes in the tiles' registers. Equivalence, scan shift
and the whole B0 sign-off were not run on R73.
