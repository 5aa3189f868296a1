R47 to R57: the top's clock entry, the keep-out corner and the top's cells
==========================================================================

These runs rebuild the top on the tiles of R46 to R52 with the fixes below,
each aimed at a cause that the sign-off checks of R42 showed. The top's
stages took 4 threads and its routing stages 8. Figures are the flow's own on
sign-off's extraction (OpenROAD's extractor on the routed DEF) unless they
are marked as sign-off's.

Causes and fixes
----------------

**Clock insertion.** In R42 the worst AXI input path launched from the port
budgets' reference register at 916 ps and was captured at 805 ps at SS, with
the 5% derate on both clock paths. The trunk ran from ``clk`` on the west
edge 520 um east to its feed point and back, and the top's registers were
balanced to the tiles' clock pins (590 ps) plus the tile's own insertion
(310 ps). ``clk`` now enters on the south edge below the channel between the
middle columns and climbs two hops to the feed point, and the tile's register
tree is built from strong buffers (R49). The tiles' pins now arrive at 451 to
469 ps and the top's registers at about 650 ps at SS.

**Interface against the columns.** With the columns earlier, the interface
region's tap, a trunk hop beyond column 0 with a tree over the whole west
edge, came last: its registers clocked 36 ps after the columns' at both
corners (R47, before the fix). The column taps are now held back by clock
pads until the two meet. In R53 the interface registers clock 1.2 ps after the
columns at SS and 22.4 ps after them at FF: the pads are cells, the
interface's branch is mostly wire, and the two scale differently between the
corners.

**Keep-out corner.** The west through-bus stage now stands 30 um back from the
keep-out, so its wires reach M6 before they cross it. Detailed routing left 3
violations before its mending round (R41: 486 markers after finishing, 472 of
them at the north-west corner) and none after it.

**Hold cells.** Setup repair behind the tree no longer resizes hold cells,
and hold repair has less skew to pad. The routed top's hold-cell share is
6.91% (R41: 7.85%).

**Scan enable and ports.** The ECO repairs the scan enable network on its
routed wires, with the case lifted and its hold released for that repair, and
buffers any input port that meets logic directly. In R53 both APB inputs keep
their buffers and the ECO found none to add.

**Finishing.** The first call of the router after the ECO can leave more
violations than it met (R47: 87 before, 4,375 after, all on M1); a second
call on the same database cleared them (0 in a trial), so the finishing stage
now always makes a second call. R53: 2,841 after the first call, 0 after the
second.

Runs
----

=====  ======  =====================================  ========  =========  ==========  ===========
run    tile    change                                 WNS (ps)  TNS (ns)   hold SS/FF  router viol.
=====  ======  =====================================  ========  =========  ==========  ===========
R41    R27     before                                 -47.3     -28.5      16.6 / 5.6  486
R47    R46     clock entry, west stage, hold cells    -35.4     -0.97      23.5 / 8.2  4,375
R50    R49     columns held back, second finish call  -46.0     -0.82      23.8 / 7.1  0
trial  R49     trunk hops of 100 um, pad take-back    -42.5     -1.68      22.6 / 7.6  0
R53    R52     tile's east SRAM group flush           -36.6     -1.34      23.3 / 7.1  0
=====  ======  =====================================  ========  =========  ==========  ===========

The trial with trunk hops of 100 um in place of 150 um balanced the interface
and the columns better after the tree (-5 ps at SS, +11 ps at FF) and halved
TNS at global routing, but put the keep-out's detour hop at 104 ps of slew,
and was not taken.

R53's worst ends are the candidate bus's east through-bus stage
(``u_cand_in.bus_data``, fenced at two thirds of the die), launched from the
west stage at 687 ps and captured at 577 ps::

    u_cand_in.bus_data[169]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1221.70 1258.29  -36.59 (VIOLATED)
    u_axi_reader.beat_data[122]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL) 1246.59 1278.18  -31.58 (VIOLATED)
    u_fetch_spine.u_fetch_east.q[414]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1217.09 1246.90  -29.81 (VIOLATED)

The column trees clock the two through-bus stages 110 ps apart, against the
hop of 378 um between them. Balancing consecutive spine stages, or giving the
east stage the later clock, is the next fix. The AXI inputs now miss by at
most 31.6 ps (R41: 47.3). The trunk's hop inputs read 82 to 89 ps of slew at
SS in the flow's report (R41: 75 to 81), over the 60 ps clock target; sign-off
judges them against the data limit.

The top's cells
---------------

``scripts/cell_breakdown.py`` sorts every standard cell of the routed DEF by
the name that a stage gives it, and by its net where a repair buffer sits on
the clock, scan enable or test mode network. On R53 (106,228 cells,
15,208.4 um2; synthesis 39,455 cells, 7,679.1 um2):

=============================  =======  ========
class                          cells    um2
=============================  =======  ========
synthesized flops (scan)       20,296   7,444.8
synthesized logic and buffers  18,506   1,478.7
placement and setup buffers    36,366   3,463.0
hold cells                     14,572   969.9
slew and load repeaters        9,684    945.1
clock tree, leaves and trunk   1,813    450.9
scan enable tree and repair    2,901    271.3
port buffers                   1,716    125.1
clock gates                    49       34.3
other (ties, lockups, rebuilt  325      25.3
logic, test mode line)
=============================  =======  ========

Taps (18,087 cells, 527.4 um2) and fill are counted apart. Most of the growth
is the buffers that timing-driven global placement keeps from its own repair:
44,522 in R41, of which setup repair later took out about 10,000. No cell of
R53 drives nothing or is undriven; 4 port buffers serve unused ports, and 36
buffers drive a single like cell within 5 um and are the only candidates for
removal that the script names. A trial placement without the placer's repair
(``-keep_resize_below_overflow 0``) was stopped after 15 minutes in the scan
stitch that follows it, without a result.

R55: sign-off's whole run on R53
--------------------------------

``signoff run signoff/kva_engine.toml --record`` on the routed top of R53 and
the tile of R52, each tile drawing its signed-off 49.0 mW::

    OPEN  slack        52 of 54 items passed
          fail setup/func/SS: -0.036267 ns (at least 0), u_cand_in.slot_copy[2]$_DFFE_PP_/QN
          to u_cand_in.bus_data[169]$_DFF_P_/D; 142 of 45252 endpoints miss, by 1.347 ns in all
    OPEN  electrical   25 of 28 items passed
          fail slew/func/SS: 1 pins over; worst rebuffer43909/A 0.1212 ns (at most 0.12)

Sign-off's setup figure agrees with the flow's final report to 0.3 ps. Hold
is met in every mode at every corner, both APB inputs keep their port buffers,
and the port-buffer item passes. Power and static IR drop pass (1.85% on VDD
and 1.73% on VSS, read from the run's voltage maps, each tile drawing 49.0 mW),
and so do the lock, design, equivalence, RTL, bench, coverage, crossings,
gate-level simulation, mutants, placement, grid, macros, parasitics, corners,
clocks, constrained, exceptions, sdc and lvs checks. The routing and DRC checks, and those that follow them, had
not ended when this record was written; the top's row in ``runs/signoff.csv``
waits for the run's end.

R56: flat timing on R53
-----------------------

``make flat-timing`` reads the top and its eight tiles with each tile's
parasitics under its instance. Setup misses by 63.4 ps at SS in func and
capture on one path, from the scan lockup latch at the end of the pclk
segment into the first scan flop of tile 0. Its scan input is only selected
while ``scan_en`` is high, which shift times at 10 ns, but the scan flop's
model checks it whatever its enable holds, so the functional modes time it
too. The spine's through-bus path follows at -36.6 ps, as at the top. Hold
misses by 2.4 ps at FF in every mode; shift at SS is met.

R57: scan shift simulations
---------------------------

``make scan-tile scan-engine`` on the routed netlists of R52 and R53::

    SCAN PASS 16 chains, 8594 flops
    SCAN PASS 16 chains, 89048 flops and 2 lockup latches

Both levels' last netlists are proved equal to their RTL (``make equiv-tile
equiv-engine``, EQUIVALENT, exit 0).

Left open
---------

The top's setup at SS (the spine stages above), the trunk slews against 60 ps,
and flat timing (R56) stay listed in ``signoff/pending``. Sign-off's whole run
on R53 is R55.
