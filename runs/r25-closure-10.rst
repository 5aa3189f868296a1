R118 to R128: hold cells by threshold voltage, slew mending, the top's record run
==============================================================================

This record takes up what R114 and its release run R115 left open at the top:
the AXI read data inputs (-8.1 ps at SS, 9 ends), the one data pin over the
slew limit (``load_slew79384/A``, 141.5 ps against 120 ps), the record row,
and the B0 top's misses (R117). The tile is R62 throughout. Trials ran in a
copy of the repository, from the routed stages of R114 copied in, at 8
routing threads; the flow is deterministic at a fixed thread count. Figures
are the flow's own on sign-off's extraction unless the sign-off command is
named. Path figures come from timing sessions at SS and FF on the final
layouts (own scripts, not committed).

The AXI inputs' clock, read again
---------------------------------

R24's record put the AXI registers 108 ps before the port budgets' reference
at SS and 46 ps after it at FF. Those figures are the path report's clock
network delays, which carry the derates: the reference launches late (+5%)
and the register captures early (-5%) at SS, and the other way round for
hold at FF, and the path gets no common-path credit (the report's
reconvergence line reads 0.0 on every port path, against 15 to 56 ps on
register-to-register paths). Without the derates, on R114:

=========================================  ===========  ===========
clock arrival (ps)                         SS           FF
=========================================  ===========  ===========
port budgets' reference (path report /     689          392.5
derate)
``beat_data[129]`` (path report / derate)  647          399
517 AXI input registers, mean of early     662.7        392.8
and late (min to max)                      (660 to 678) (389 to 402)
=========================================  ===========  ===========

So the AXI registers stand 26 ps (the worst, 42 ps) before the reference at
SS and at it at FF; their branch grows 1.62 to 1.69 times from FF to SS
against the reference's 1.76. The derates on about 690 ps of insertion at SS
and 390 ps at FF, with no common path, take 67 ps from every input path's
setup window at SS and 39 ps from its hold window at FF. That is most of what
the hold cells at FF and the setup at SS fight over; the branch's make-up is
the smaller part. The lever that reaches every port path is a shorter
insertion, which this record does not try.

Hold cells of a lower threshold voltage (R118 to R121)
------------------------------------------------------

The hold cells on ``beat_data[129]`` (HB2xp67, HB1xp67, HB2xp67 and a BUFx2,
all RVT) give 67 ps at FF for 171 ps at SS. From the platform's Liberty, at
mid-table, an RVT hold cell is 2.0 times as slow at SS as at FF, an LVT one
1.8 to 1.9 times and an SLVT one 1.7 times; one size up in SLVT keeps a
cell's FF delay and takes 4 to 14 ps from its SS delay (HB1xp67 RVT 35.6 /
17.9 ps, HB2xp67 SLVT 32.0 / 18.8 ps; HB2xp67 RVT 50.2 / 25.2 ps, HB3xp67
SLVT 41.7 / 24.6 ps). The recovery on the routes, which walks each setup miss
and takes back or speeds up its hold cells where hold keeps 12 ps, was given
the masters of every size and threshold voltage, picking the one that gives
the end the most setup slack:

=========================================  ========  ========  ========  ========  ========
figure                                     R114      R118      R119      R120      R121
=========================================  ========  ========  ========  ========  ========
other threshold voltages in round 1        -         all ends  all ends  none      port paths
other threshold voltages in round 2        -         all ends  all ends  all ends  all ends
hold cells resized in round 1              594       2,357     2,190     594       2,186
setup at SS (ps)                           -8.1      -6.3      -14.1     -8.2      -10.6
TNS at SS (ns)                             0.034     0.008     0.066     0.036     0.017
hold at FF (ps)                            +8.1      +6.9      +8.4      +8.1      +6.3
hold cells, share of cell area (flow)      6.5 %     6.6 %     6.6 %     6.5 %     6.6 %
=========================================  ========  ========  ========  ========  ========

R118 picked among all masters first; R119 kept a cell's own threshold voltage
where a faster master of it holds, and took another only where none does.
R120 opened the other threshold voltages to the second round alone, R121 to
the first round's paths from input ports as well (R121's figures are before
its slew mending, below).

* R118 closed the AXI inputs but one (-0.27 ps) and left the candidate
  output register ``u_cand_in.bus_data[78]`` at -6.3 ps and the gather's
  ``res_data[265]`` at -1.1 ps; hold at FF fell to 6.9 ps, under the 8 ps
  margin, and two clock buffer inputs of column 0's tap
  (``clkbuf_4_0__f_clock_tap_0/A``) read 62.7 ps at SS in the flow's report.
* R119 changed nearly as many cells and left 8 ends from -3.1 to -14.1 ps
  (the candidate output register, tile 0's candidate inputs, tile 4's
  configuration inputs, ``cand_ready``).
* R120's first round is R114's; its second round changed 22 hold cells in
  place of 10, but the AXI ends that miss at the end do not miss yet when it
  runs: they are pushed under zero by the second round's own hold and setup
  repair and its routes. It ended as R114 (``beat_data[129]`` at -8.2 ps
  behind the same four cells).
* R121: most of the first round's 1,307 misses start at input ports, so it
  changed 2,186 cells as well.

The first round's recovery takes up the wires of every net on a changed cell
(3,462 nets in R118 against 1,389 in R114), and their new routes move the
slack of ends that the recovery never looked at by 5 to 10 ps either way.
The threshold voltage choice is right at the cell, but three builds that
used it on many cells landed on either side of R114, and the one that used
it sparingly changed nothing. It was not taken; the flow keeps R114's
recovery.

Slew mending on the finished routes (R121, R122)
------------------------------------------------

Every finished top left one to three data pins over the 120 ps limit on
nets that the second round's repair had buffered and the router led round a
crowded spot: R114's ``load_slew79384/A`` (141.6 ps) sits 61 um from its
driver on 20.9 fF of wire, enough for about 120 um. A stage after the last
routing reads the extracted routes, finds the data pins over the limit in
the timer's report (pins on clock nets left to the tree), and routes again:

* R121 let the repair of the second round (``repair_design``) work on them:
  for 2 pins it changed 10 cells, sizing four drivers down (BUFx12f to
  BUFx2 among them), and the top went from -10.6 to -53.6 ps at tile 0's
  candidate inputs.
* R122 puts one buffer (BUFx6f, LVT) halfway between the pin and its driver
  and touches nothing else. On R114's second round it buffered
  ``load_slew79384/A`` at (227.7, 206.3) um; the router left no violation and
  setup, hold and TNS stayed at R114's to the tenth of a picosecond.

The flow took R122's stage (``184eb72``, stage rules ``48b1f3f``); ``make
layout`` rebuilt the top from the second round's routing in the repository,
equal to the trial.

=========================================  ===========  ===========
figure                                     R114         R122
=========================================  ===========  ===========
setup at SS (ps)                           -8.1         -8.1
TNS at SS (ns)                             0.034        0.034
ends under zero at SS                      9            9
hold at SS / FF (ps)                       +16.8 / +8.1 +16.8 / +8.1
cells                                      106,610      106,611
cell area (um2)                            15,312.6     15,312.8
data pins over 120 ps (flow)               1            0
pins over 80 ps (B0 exposure, flow)        134          132
router violations                          0            0
=========================================  ===========  ===========

The flow's final report on R122 still lists two clock buffer inputs of
column 0's tap at 61.7 ps against the clock nets' 60 ps at SS; the same pins
read 61.7 ps on R114 in a timing session, and sign-off's electrical check on
R114 (R115) found no clock pin over its limit. They are left to the tree.

The B0 top on R122 (R124 to R126)
---------------------------------

The B0 ECO as committed (one round on the A0 routes, priced 25% up) ran on
R122 with the mending stage after its routing:

* R124a: the mending stage as first written counted the B0 exposure in its
  own stage figures, which set the data limit to 80 ps and back to the A0
  limit of 120 ps, and so read only the one pin over 120 ps (130.7 ps) of
  the 64 over 80 ps. Setup -17.5 ps at SS (TNS 0.049 ns, 12 ends), 63 data
  pins over 80 ps in the B0 report.
* R124b: the stage reads the misses before its figures, and a driver whose
  own output is over the limit (``load_slew66558/Y``) is buffered with all
  its loads. 61 buffers; the B0 report then found 12 pins over 80 ps, on
  the new halves and on nets the router led round them, and setup fell to
  -28.7 ps (TNS 0.092 ns): a buffer halfway along a net that was slow for
  its load, not for its wire, adds delay where setup was already short.
* R125: a second ECO round on the first round's extracted routes, as the A0
  top has, then one mending pass. The first round read -8.1 ps at SS on its
  estimates and -18.2 ps routed; the second round (266 cells) read -7.7 ps
  and -16.2 ps routed. Mending buffered 38 pins (34 buffers): -15.8 ps
  (TNS 0.081 ns, 19 ends), 9 pins over 80 ps.
* R126: both rounds keep 10 ps in hand at the ends they repair (ends under
  10 ps and under their A0 slack), and the mending runs twice, each pass
  routed. The first pass buffered 37 pins, the second 2.

=========================================  ===========  ===========  ===========  ===========
figure                                     R117 (R114)  R124a        R125         R126
=========================================  ===========  ===========  ===========  ===========
ECO rounds / mending passes                1 / 0        1 / 1        2 / 1        2 / 2
setup at SS, func (ps)                     -15.1        -17.5        -15.8        -18.5
TNS at SS, func (ns)                       0.083        0.049        0.081        0.085
ends under zero at SS                      18           12           19           18
hold at FF, func / shift (ps, 10 ps unc.)  +2.6 / +0.9  +2.3 / +0.8  +2.3 / +0.8  +2.6 / +0.9
data pins over 80 ps (B0 report)           59           63           9            1
instances changed (budget 2,106)           1,032        -            -            1,255
added / resized / moved                    424/604/155  -            -            545/705/181
largest move (limit 5 um)                  2.16 um      -            -            2.16 um
hold cells, share of cell area             6.92 %       -            -            6.91 %
SLVT share of cells                        14.11 %      -            -            14.08 %
=========================================  ===========  ===========  ===========  ===========

R126's worst ends are tile 4's configuration and reciprocal inputs from
column 0's control tap and the result gather's chain, as in R117; each round
of repair reads about 9 ps better on its estimates than its routes give, and
the A0 top's own AXI misses (-8.1 ps) are not the B0 ECO's to repair. The
second round and the two mending passes were taken (``7101def``, stage rules
``7ed88c4``): they bring the data pins over 80 ps from 59 to 1 for 3.4 ps of
worst setup against R117; setup at SS stays open in B0.

The top's whole run with ``--record`` (R123)
--------------------------------------------

``signoff run signoff/kva_engine.toml --record -j 10 --out
build/signoff/kva_engine`` on R122 and the tile of R108, 9,771 s::

    FAIL  electrical   28 of 29 items passed, 5143 s
            fail pending/*: nothing fails under the pending row kva_engine:electrical:*: remove the row
    OPEN  slack        52 of 54 items passed, 5146 s
            fail setup/func/SS: -0.00796 ns (at least 0), axi_rdata[129] to
              u_axi_reader.beat_data[129]$_DFF_P_/D; 9 of 45252 endpoints miss, by 0.03253 ns in all
            fail setup/capture/SS: the same
    FAIL  levels       0 of 1 items passed, 0 s
            fail kva_tile: no run of its own has judged this GDS; see 'signoff help levels'
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kva_engine (not signed off): 26 passed; failed: electrical, levels;
      open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every electrical item passes now: no data pin over 120 ps and no clock pin
over 60 ps in any mode or corner; the check failed only on the open-item row
that the mending stage made stale, which was removed. ``levels`` looks for
the tile's own run under ``build/signoff``; the tile's last whole run on
this machine was its release run with its own ``--out``
(``build/signoff/release/kva_tile``, R106), so no run stood where the check
looks. The tile's whole run was made again with the default folder (R127,
below). Passed: lock, size, structure, design, bench, coverage, equiv, rtl,
gatesim, mutants, lvs, grid, placement, drc, macros, power (414.2 mW),
crossings, parasitics, corners, clocks, constrained, exceptions, sdc, ir,
routing and goals; hold is met in every mode and corner (+8.1 ps). The run
wrote the top's row of ``runs/signoff.csv`` (setup -0.00796 ns, hold
+0.008086 ns, 15,312.8 um2, 414.2 mW, 2.265 m of wire), which replaces R85's.

``make layout`` after the mending stage's last change (``7101def``) rebuilt
the top from its mending stage; ``final.def`` and ``final.v`` have the same
checksums as the layout R123 judged.

The tile's whole run and the levels check (R127, R128)
------------------------------------------------------

``signoff run signoff/kva_tile.toml -j 6`` in the default folder on the tile
of R108: ``SIGNOFF PASS kva_tile: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, record passing against the tile's row
(setup +21.1 ps, hold +9.0 ps, 7,286.7 um2, 49.4 mW). After it,
``signoff run signoff/kva_engine.toml --only levels --out
build/signoff/kva_engine.levels`` on R122: ``PASS levels 1 of 1 items
passed`` (SIGNOFF PARTIAL, as any ``--only`` run is). A whole run of the top
after R127 was not made in this record.

The project's own checks on R122 and R126
-----------------------------------------

On R122 (``make flat-timing check-slack check-markers cell-mix
b0-exposure``): flat timing of the engine with its eight tiles, setup -19.2
ps at SS in func and capture, hold +0.8 ps at FF and met in shift (listed);
the routed top's slack gate -8.1 ps (listed); router markers 0 at both
levels; cell mix top SLVT 14.23% and hold cells 6.95%, tile 15.39% and 5.59%
(PASS); B0 exposure tile 12 + 2 = 14, top 155 + 41 = 196 (PASS). The scan
shift of the A0 engine and the A0 equivalence scripts were not run again on
R122 (last on R114, which differs by the one mending buffer); sign-off's
equiv and rtl passed on R122 in R123.

On R126, built first in the trial copy from the repository's A0 layout R122
and then again by ``make b0-top`` in the repository with the same figures
(``make b0-checks`` ran on the trial build): change count PASS at both
levels (tile 103, top 1,255), cell mix PASS (top SLVT 14.08%, hold cells
6.91%), the B0 engine's netlist EQUIVALENT, scan shift SCAN PASS through the
B0 tile (8,594 flops) and the B0 engine (89,048 flops, 2 lockup latches),
flat timing of the B0 engine: setup -17.4 ps at SS in func and capture, hold
-3.9 ps at FF in func, capture and shift at the AXI read data inputs (listed).
In flat timing the port budgets count from the mean over the tiles'
registers as well, which the top's own timing with the tile's views does not
see.

``make handoff`` and ``make handoff-b0`` copied the views of R122 and R126
with their manifests. The B0 top's sign-off run was not made on R126.

Next steps
----------

* A shorter clock insertion at the top: at about 690 ps at SS the derates
  take 67 ps from every input path's window and 39 ps of hold at FF; the
  tiles' clock pins stand at 404 to 424 ps at SS, and the column taps are
  padded to the interface tap at the far west end.
* B0: the ECO's estimates read about 9 ps better than its routes in each
  round; a mending buffer of a faster cell where setup is short.
