R155 to R162: scan order by clock leaf, the flat run's port reference, the top's sign-off
=========================================================================================

Since the interface repairs were laid out (R130 to R151), three figures of
the routed top stood worse than before them: hold cells at 7.48% of the
top's cell area (6.95% on R122), flat timing on port paths (setup -40.4 ps,
hold -15.3 ps on R150), and sign-off's clocks check, which failed on R141
and had no verdict on R150. This record traces each to its cells and paths,
gives the changes and the new layout, and the checks on the old and the new
layouts. Every layout run was made on this machine at 8 routing threads for
the A0 top and 4 for the B0 ECO.

Where the hold cells stood (R150)
---------------------------------

Each hold cell of R150's ``final.odb`` (an HB master or an instance named
``hold*``, as ``scripts/check_cell_mix.py`` counts them) was traced forward
through further hold cells to the pins it feeds, by an odb script in a
scratch session: 16,890 cells in 10,876 strings. 8,349 of them fed scan
inputs (``SI``) alone, 6,845 of those being HB1 cells, one or two on a
link; the largest groups were the output buffer's slot registers (3,726
cells between ``u_gather.g_slot`` flops) and the fetch taps (1,819). Two
such links, timed in shift at FF, kept 46.2 and 33.4 ps of hold with their
one HB1 (19 ps), and the clock paths of their two flops parted at two
clock gates' subtrees. By stage, R150's hold repair inserted 8,185 cells
behind the tree (4_2 and 4_3) and 6,303 after detailed routing, where
routing left 0.7 ps of hold and the repair took every end to its 8 ps
margin.

The scan stitch orders each chain's core flops by location after global
placement, before any clock tree exists, so consecutive flops hung on
different leaves: 12,707 of the 20,140 links crossed from one leaf net to
another in R155's tree before the new step reordered them. The rest of the
count were HB cells that placement's setup repair used as rebuffers
(2,697 in R150's ``3_place``, 947 left in its final layout) and as slew
buffers (217): the hold-cell count takes every HB cell for hold repair.

The changes (``9458bf4``)
-------------------------

* ``flow/top/scan_order.tcl``, run in the clock tree stage once the tree
  and its repeaters stand: each chain's run of core flops, with its first
  and last flop, its lockup latches and its tile hops kept in place, is
  ordered by clock leaf net, nearest first, moving to another leaf only when
  the current one is used up. The step traces the chains again afterwards
  and fails if a flop was lost. On R155's tree: links across leaves 12,707
  to 1,619, link length 86,032 to 47,911 um, 297 placement buffers on old
  links removed. (The commit message gives 12,622 to 1,662 and 85,089 to
  48,061 um, from a trial of the step on R150's tree.)
* ``flow/top/detail_place.tcl``: the HB cells are kept out of placement's
  setup repair, as they already were out of its slew repair.

The new layout (R155)
---------------------

``make top-route`` from detailed placement on, global placement kept from
R150, in a folder of its own and then taken as ``build/kva_engine``:

=============================  =========================  =========================
figure (flow, extracted)       R150                       R155
=============================  =========================  =========================
hold cells inserted, 4_2/4_3   8,185 / 963                4,065 / 677
hold cells inserted, routing   6,303                      1,572
hold cells (check)             16,890 cells, 1,123.1 um2  7,286 cells, 504.3 um2
hold-cell share                7.48% (FAIL)               3.53% (PASS)
hold cells on scan links       8,349                      1,103
cell area                      15,013.5 um2               14,267.0 um2
setup at SS                    -1.9 ps (axi_rready)       +3.0 ps
hold at SS / FF                +18.7 / +8.0 ps            +24.9 / +8.4 ps
port registers from the mean   22.5 ps SS                 11.3 ps SS, 7.5 ps FF
clock stage buffers            5 clock, 5 hold            none needed
SLVT share                     16.88%                     14.81%
router violations              0                          0
B0 exposure (check)            127 + 365 = 492            137 + 171 = 308
=============================  =========================  =========================

``final.def`` and ``final.v`` are ``2307e616...`` and ``227b85e5...``.
The whole layout took 14 minutes. The clock latencies in the integration
notes are R155's final report's: the tiles' clock pins at 383 to 401 ps at
SS, the top's registers at 658 ps on average (626 to 776 ps from the 1st to
the 99th percentile) and 390 ps at FF. The port register clock stage found
no register early by more than the window less 10 ps and changed nothing;
the threshold-voltage swap took 30 cells one flavor faster.

Equivalence of ``final.v`` with the RTL (``make equiv-engine``):
EQUIVALENT. Scan shift through every chain (``make scan-engine``): SCAN PASS, 16
chains, 89,057 flops and 2 lockup latches (80 minutes).

The flat run's port reference
-----------------------------

The engine's constraints take their port reference from ``at_mean_arrival``
in the sign-off command's ``sdc.tcl``, which ranks every register of the
session. In the engine's sign-off the tiles are macros, so that is the
engine's 20,140 registers; in flat timing it was all 88,956, the tiles'
68,816 among them, which clock earlier on average. ``scripts/flat_timing.tcl``
now prints both means:

=========  ==============================  ==============================
layout     mean at SS, engine / all        flat setup / hold, old reference
=========  ==============================  ==============================
R150       689.6 / 649.2 ps (40.4 apart)   -40.4 ps / -15.3 ps
R151 (B0)  690.7 / 650.6 ps                -11.1 ps / -19.4 ps
=========  ==============================  ==============================

The 40.4 ps between the two means on R150 is the setup that the flat run's
output paths missed by. R141's flat run (-9.4 ps) had another reference
register; the clock stage of R150 did not move the engine's mean, which is
what the figures had been read as. The script (``377ac84``) now replaces
``at_mean_arrival`` in its own session, once the constraints have sourced
``sdc.tcl``, by a ranking of the rising-edge registers outside the tile
instances through the built tree. A first version of the replacement
measured before the clocks were set propagated and picked a register from
ideal-clock arrivals; on R155 it read setup -41.3 ps on the AXI and
candidate inputs, which showed the fault, and the committed version sets
the clocks propagated first, as ``sdc.tcl`` does.

``make flat-timing`` and ``make b0-flat-timing``, six runs each (func,
shift and capture at SS and FF):

==============================  ==================  ==================  ==========
layout and reference            setup, worst        hold, worst         gate
==============================  ==================  ==================  ==========
A0 R150, old reference          -40.4 ps (func SS)  -15.3 ps (FF)       FAIL
A0 R150, engine's registers     +3.13 ps            +7.71 ps (FF)       PASS
A0 R155, engine's registers     +0.89 ps            +8.27 ps (FF)       PASS
B0 R151, old reference          -11.1 ps            -19.4 ps            FAIL
B0 R151, engine's registers     -3.14 ps (func SS)  +3.15 ps (FF)       FAIL
B0 R157, engine's registers     +1.72 ps            +2.30 ps (FF)       PASS
==============================  ==================  ==================  ==========

The gate reads ``signoff/pending``, whose flat-timing rows are removed, so
each figure above is judged against zero. On R155 the worst setup is a
tile-edge path (``g_fetch_tap[1].second_half`` into tile 1's fill
register); on B0 R151 it was ``axi_rready`` from the core reset
synchronizer. The B0 hold figures carry the 10 ps hold uncertainty.

The hold-cell count on both revisions
-------------------------------------

``scripts/check_cell_mix.py`` with the cell-mix rows removed from
``signoff/pending``: A0 R150 7.48% FAIL, A0 R155 3.53% PASS; B0 R151 7.46%
FAIL, B0 R157 3.52% PASS.

The B0 ECO on R155 (R157)
-------------------------

``make b0-top`` on R155 and the B0 tile of R136, unchanged chain:

=========================  =========================  =========================
B0 top (B0 reports)        R151 (on R150)             R157 (on R155)
=========================  =========================  =========================
setup at SS                +1.0 ps                    +3.5 ps
hold at FF, 10 ps unc.     +1.3 func, +1.4 shift      +0.7 func/capture, +3.6 shift
data pins over 80 ps       1 (86.6 ps)                4 (91.2, 81.1, 80.6, 80.6)
instances changed          926                        878 (379 added, 491 resized, 131 moved)
largest move               2.93 um                    3.07 um
hold cells / SLVT          7.46% / 16.80%             3.52% / 14.72%
router violations          0                          0
=========================  =========================  =========================

``final.def`` and ``final.v`` are ``e6d2e024...`` and ``d202a8f4...``.
Equivalence: EQUIVALENT. The B0 scan shift was run on R160 only (below).

The four pins over 80 ps lie on hops across the monitor keep-out and along
its north edge (nets of 47 to 81 um, one load each), where a halfway buffer
falls inside the placement blockage, behind drivers that are SLVT already,
so the slew swap could not help. R158 tried larger drivers
(``flow/b0/drive_size.tcl``, ``e15638c``): timed on the old routes they took
all four under the limit (91.2 to 77.8 ps, 81.1 to 77.3, 80.6 to 76.9, 80.6
to 71.6), but the finishing stage rerouted the resized drivers' nets along
the keep-out's edge with more jogs, and left three pins over the limit
(93.4, 84.1 and 82.0 ps). The step was kept out of the chain, and
``build/b0/kva_engine`` was laid again as R157 (the same figures).

The top's whole sign-off run on R155 (R156)
-------------------------------------------

The first start, at 19:45 beside the B0 ECO, stopped when the machine's
disk filled (mutants, gatesim and drc ended with "No space left on
device"); older layouts kept for comparison were deleted and the run was
started again alone at 20:02, with the scan simulations, equivalence,
flat timing and the B0 runs beside it:
``signoff run signoff/kva_engine.toml --record -j 10 --out
build/signoff/kva_engine``.

Timings and verdicts (seconds from the start)::

    PASS  slack        54 of 54 items passed, 5669 s
    FAIL  electrical   25 of 28 items passed, 5664 s
            fail slew/func/SS: 1 pins over; worst
              u_fetch_spine.g_fetch_tap[5].u_branch.q[304]$_DFF_P_/SE 0.1228 ns (at most 0.12)
            fail slew/shift/SS, slew/capture/SS: the same pin
    PASS  clocks       24 of 24 items passed, 10895 s
    PASS  routing      6 of 6 items passed, 13247 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL kva_engine (not signed off): 28 passed; failed: electrical

Passed besides: lock, size, structure, design, bench (16 of 16), coverage,
equiv, rtl, placement, gatesim (24 of 24), mutants, lvs, drc, crossings,
grid, macros, power (413.4 mW), parasitics, corners, exceptions,
constrained, sdc, ir and goals; 13,247 s in all. Setup is met at every
corner and mode (+2.2 ps at SS) and hold too (+8.5 ps at FF). The clocks
check, which failed on R141 (R142, 35.3 ps), passes: in func and capture
the widest port register stands 8.6 ps from the mean at SS against 34 ps.
The run's figure ``port_skew_ns`` (27.6 ps) is the widest over all modes,
shift's, where the window is 500 ps (``r29-top-signoff.rst``). (R152's clocks check on R150 never
finished: its run was stopped when that session ended.) The run wrote the
top's row of ``runs/signoff.csv`` (setup +0.002197 ns, hold +0.00849 ns,
14,267 um2, 413.4 mW, 2.053 m of wire), which replaces R142's.

For about a minute shortly before 22:00, while the run was in its constraint audits,
``build/kva_engine/final.def`` and ``final.gds`` were moved aside and then
put back unchanged (hard links of the same files); the run's later checks
read them again, and the verdicts above are as it printed them.

The failing pin is on the scan enable tree. Every mode holds ``scan_en``
(and ``test_mode``) by case analysis, and the flow's timer gives a net that
a constant drives no driver slew, so the flow's mending and repairs read
this pin at 103.4 ps, wire only, and never saw it; sign-off reads it with a
switching driver at 122.8 ps. With both case analyses lifted, the flow's
timer reads 122.9 ps on R155 and finds no other pin over 120 ps; the B0 top
R157, read the same way at 80 ps, had only its four known pins.

The slew swap in both revisions (R159, R160)
--------------------------------------------

``flow/top/slew_swap.tcl`` (moved from ``flow/b0``, ``6737a35``,
``6700cb5``, ``ffd0aec``) now lifts both case analyses before it reads the
pins over the limit, takes a swapped driver's pin 2 ps under the limit where
a faster flavor allows, and is also the A0 top's last stage: ``vt_swap``
writes ``6_10_swap`` and the slew swap writes ``final`` (log ``6_10_slew``).
On R155 (R159) it took ``load_slew70489`` from BUFx12f RVT to SLVT, the
same outline and routes: the pin from 122.9 to 115.8 ps. The flow's final
figures are unchanged (+3.0 ps setup at SS, +8.4 ps hold at FF); ``final.def``
and ``final.v`` are ``b24bd4ca...`` and ``c0aa22f5...``. On R159:
equivalence EQUIVALENT; scan shift SCAN PASS (89,057 flops, 2 lockup
latches); flat timing +0.89 ps setup and +8.27 ps hold, the same as R155;
hold cells 3.53%, SLVT 14.81%.

The B0 ECO on R159 (R160) first stopped in its first mending pass: the ECO's
scan enable repair had left the same pin at 101.8 ps against 80, and the
pass refused to buffer a net under dont_touch. The mending stage
(``eb84ea6``) now lets such a held net go for its buffer and holds the net,
the buffer and its new net again; the A0 top's mending met no held net. With
that, R160:

=========================  =========================  =========================
B0 top (B0 reports)        R157 (on R155)             R160 (on R159)
=========================  =========================  =========================
setup at SS                +3.5 ps                    +1.9 ps
hold at FF, 10 ps unc.     +0.7 / +3.6 ps             +0.4 func and capture / +3.9 shift
data pins over 80 ps       4 (91.2 ps worst)          none, with scan_en switching too
instances changed          878                        876 (379 added, 489 resized, 130 moved)
largest move               3.07 um                    3.07 um
hold cells / SLVT          3.52% / 14.72%             3.52% / 14.71%
flat timing                +1.72 / +2.30 ps           +2.77 / +3.08 ps
=========================  =========================  =========================

``final.def`` and ``final.v`` are ``edad1384...`` and ``fc558918...``.
Equivalence: EQUIVALENT. Scan shift (``make b0-scan``): SCAN PASS, 16 chains,
89,057 flops and 2 lockup latches.

Sign-off's electrical and slack on R159 (R161)
----------------------------------------------

``signoff run signoff/kva_engine.toml --only electrical,slack -j 4 --out
build/signoff/kva_engine.r159``, beside CI and the B0 scan simulation:

    PASS  electrical   28 of 28 items passed, 3728 s
    PASS  slack        54 of 54 items passed, 3731 s
    SIGNOFF PARTIAL kva_engine (not signed off): 2 passed

The scan enable pin reads 115.8 ps against 120 in the run's own slew report
(func at SS), and no pin is over its limit in any mode or corner. Setup
+2.2 ps at SS and hold +8.5 ps at FF, as on R155. 3,731 s in all.

Not run
-------

* A whole sign-off run on R159: only its electrical and slack checks ran
  (R161). R156's other checks judged R155, which differs from R159 by one
  buffer's threshold voltage; drc and lvs were not run on R159's GDS, whose
  one changed cell has the same outline and pins.
* Any sign-off run of the B0 top. The machine holds one top run at a time
  (R156 took 3 h 41 min) and its disk about two; the first start of R156
  was lost to a full disk.
* A whole run at the tile: the tile did not change, and R149 stands.
* The B0 driver sizing step of R158 is not in the chain; the pins it aimed
  at are gone in R160, where the B0 ECO starts from R159.
* The flow's own port spread (11.3 ps at SS on R155) was not compared
  with sign-off's here; ``r29-top-signoff.rst`` compares them.
* The hold cells left on scan links (1,103 on R155) and the B0 exposure's
  count of the scan enable tree (a net that a constant drives, 122.8 ps on
  R155, counted as held constant) were not worked on further.
