R21, R22: the top's clock tree, second and third tries
======================================================

R19 left the routed top 199.9 ps short at SS, 46.3 ps short in hold at SS,
with 17 router violations and hold cells at 7.3% of cell area. Its record named
the clock as the cause: about 1 ns of insertion on the top's registers, clock
gates far from the registers they clock, and ``test_mode`` with no buffers.

R21: gates at their registers, longer trunk hops, ``test_mode`` buffered
-----------------------------------------------------------------------

Three changes went into the clock-tree and repair stages:

* Each clock gate moves to the middle of its registers before the tree is
  built. Placement had left seven of the 49 gates beside their enable logic,
  up to 340 um from their registers (column 3's result chain gate stood in
  column 0), so their branches hung on another column's tap and the launch and
  capture clocks of the result chain shared only the first trunk hops. The
  worst path of R19 had 158 ps between its launch and capture clocks for that
  reason, and five hold buffers on top.
* The trunk hops are 150 um instead of 90 um. On the routed R19 trunk a
  BUFx12f hop cost 43 ps at SS, of which about 35 ps is the buffer's own
  delay, so fewer, longer hops reach the columns sooner.
* ``test_mode`` gets a line of BUFx6f buffers along the spine with a tap at
  each column. Case analysis holds it in every mode and repair leaves such a
  net alone; in R19 it reached the far tiles with 4.8 ns of slew.

The run took the placed top of R13 on the tile of R16 (``build/kva_engine_v2``,
8 threads for detailed routing, 662 s).

=====================  ==================  =========  ============  ==========
                       R19 (routed)        R21        R21 routed    R21 routed
                                           repaired   SS            FF
=====================  ==================  =========  ============  ==========
setup WNS / TNS        -199.9 / -145.7 ns  -154.9 /   -185.1 /      +84.2
                                           -194.7 ns  -228.9 ns
hold WNS               -46.3 (SS)          +15.8 SS,  +10.5         +3.1
                                           -16.6 FF
tile clock pins (SS)   641 to 668 ps       570 to     500 to 523
                                           585 ps
top registers, mean    975 ps              898 ps     803 ps        486 ps
router violations      17                  n/a        0
hold cells (HB*)       7.3%                5.1%       5.1%
=====================  ==================  =========  ============  ==========

Insertion fell by 170 ps, the router left no violations, hold was met at both
corners and the hold cells fell to 5.1% of cell area. The worst setup ends
changed from the result chain to the AXI read data: every one of the 40 worst
ends is ``axi_rdata`` into ``beat_data``, at -178 to -185 ps.

Diagnosis of the AXI ends, from the routed layout with extracted parasitics:

::

    clock network delay (propagated)   844.5   (reference pin, late)
    input external delay               340.0
    hold98150 .. hold86641             359.6   (six hold cells)
    clock network delay (propagated)   749.8   (beat_data[85], early)
    slack (VIOLATED)                  -185.1

At FF the same register's clock arrives 36 ps later than the reference pin's
(its branch carries about 1,000 um of trunk wire back west to the interface tap,
and wire delay does not shrink at the fast corner as the pad and tree cells
do), and the derates add 0.1 of the insertion. Hold repair therefore padded
these inputs by about 130 ps at FF, which costs 360 ps at SS, where only about
205 ps are free after the 340 ps outside budget. After routing the same ends
keep 50 ps of hold slack at FF: the placement estimate priced the trunk's wires
at M4 and M5 resistance, so the hold cells were sized for a clock that the
routed trunk no longer has.

R22: interface tap matched at both corners, on the rebuilt tile
----------------------------------------------------------------

The interface tap was padded until its registers met the column registers at
both corners, the fast gap scaled to the slow corner (``build/kva_engine_v3``).
This run also stood on the tile as rebuilt from its floorplan after the RTL
change of this session (run R23), whose views differ from R16's. The tap took
two pads and ended 0.2 ps from the column registers at SS and 17.4 ps at FF,
but the repaired top read -228.5 ps and the globally routed top -266.2 ps.

The same placed top then went through R21's stages unchanged, on the same
tile, and gave the same figures to the tenth of a picosecond at both stages:
R21's padding also came to two pads on this tile. The interface change was
therefore neutral and was taken out again; the loss against R21 came with the
rebuilt tile. Its worst end is a scan hop, tile 4's ``scan_out[3]`` into tile
5's ``scan_in[3]`` at -228.5 ps: the new tile's clock-to-``scan_out`` is 682 ps
in its slow view, and the hop is timed in the functional mode although
``scan_en`` = 0 deselects every scan input there. The functional and capture
constraints now remove the hops into the tiles' scan inputs, as they already
did for the engine's own scan ports; shift times them. With that, the placed
and repaired top's worst ends are again the AXI read data (-222.7 ps) and
``res_ready`` into the result registers (-221.5 ps), both behind hold cells.

On this tile the interface registers clock 41 ps after the reference pin at
SS and 86 ps after it at FF, against 15 ps early and 36 ps late on R16's
tile, which explains the further loss: hold repair padded each input by about
145 ps at FF.

What would close the AXI ends, not yet tried: hold repair priced on the global
route's parasitics rather than the placement's, hold cells trimmed on the
routed layout where the fast corner keeps margin, and an interface branch
whose share of trunk wire matches the columns'.

R24: the top routed on the rebuilt tile, hold before setup
----------------------------------------------------------

With the scan-hop exception in place, the repaired top on the rebuilt tile
read -73.6 ps at SS, but hold repair had stopped short: 5,835 ends missed hold,
and the repair gave no padding where an end had no setup slack to spare
(RSZ-9480), which left -81.7 ps of hold at FF and -96.2 ps at SS. A hold miss
fails at any clock, so hold repair may now take setup slack
(``-allow_setup_violations``); setup repair then wins back what it can.

``make top-gds`` from synthesis (the functional constraints changed), 8
threads for detailed routing (560 s), 4 elsewhere:

====================  =================  =================  =================
stage                 SS setup WNS/TNS   hold SS / FF       cells, hold cells
====================  =================  =================  =================
clock tree            -969.7 / -55.6 ns  -141.7 / -74.2     87,429, 0.9%
repair                -165.0 / -152.3 ns +17.0 / +7.3       103,889, 3.5%
global route          -207.6 / -231.2 ns -10.5 / -27.2      103,889, 3.5%
routed, extracted     -195.0 / -204.2 ns +8.8 / +8.0        104,139, 3.5%
====================  =================  =================  =================

Hold cells are counted here as delay cells (``HB*``); with the buffers that
hold repair also inserts they take 9.41% of cell area, over the 7% target.
The router left no violations. Clock: tile pins at 514 to 531 ps at SS,
the top's registers at 792 ps on average (758 to 844 ps). The worst ends are
``res_ready`` into the result registers (``u_gather.res_data``, -195.0 ps)
and, in the path-delay group, the APB crossing into ``u_sched.cfg_head``
(-11.3 ps against the 680 ps bound). The setup misses are listed in
``signoff/pending`` under ``kva_engine-routed``.

R25: hold cells taken back on the routed top
--------------------------------------------

On R24's routed and extracted layout the AXI, result and candidate input ends
still held 35 to 78 ps of hold slack at FF, against the 8 ps margin: hold
repair had sized their cells on the placement's estimate of the clock. A new
last stage (``flow/top/recover.tcl``) walks the worst path of every setup miss
at SS and, slowest first, removes each hold cell (``hold*``, delay cells and
BUFx2) whose removal keeps every end that its input net reaches 12 ps clear of
hold at both corners (the margin and 4 ps for the estimate of a joined net,
which came out up to 3.5 ps optimistic at FF on the trial), and gains setup at
the end being mended; failing that it tries a faster hold master of no greater
width. The change is routed as an ECO on the routed database (fillers off,
incremental global route, wires of the touched nets taken up, detailed route,
fill), extracted and timed. The stage writes the final views.

On R24 (8 threads, 242 s): 4,133 hold cells removed and none resized, 2,487
nets routed again, no router violations.

=====================  =================  =================
                       R24 (routed)       R25 (recovered)
=====================  =================  =================
SS setup WNS / TNS     -195.0 / -204.2 ns -93.6 / -44.8 ns
hold SS / FF           +8.8 / +8.0        +8.8 / +8.1
cells, HB* share       104,139, 3.5%      100,006, 3.3%
B0 exposure            909 + 122          888 + 122
=====================  =================  =================

No end is under the 8 ps hold margin after extraction. The trial of the same
stage on R21's layout (4 threads, with resizing as well) went from -185.1 to
-101.4 ps. The remaining misses need the clock fixes that R21's and R22's
records list.
