R06 to R13: top placement
=========================

Every run is the engine's top with eight tile abstracts, the functional SDC at
the slow corner, placement parasitics and ideal clocks. R06 ran at two lanes
on a stand-in tile abstract of 211 x 106 um; from R07 on the top stands on the
placed one-lane tile's own abstract and timing views (216 x 108 um).

R06, stand-in tile: WNS -872 ps. The worst paths ran from tile 7's scan outputs
to the west-edge scan_out pins, 900 um away, timed against the core clock in
the functional mode.

R07 (-216.2 ps, TNS -77.5 ns) showed five causes, each its own group::

    53   -216  gen_tile[*]/scan_out -> gen_tile[*]/scan_in        scan hops in func mode
    253  -179  u_sched.cand_bank -> u_cand_in.bus_data            scheduler decision on 256 enables
    427  -125  u_gather.res_data -> res_data                      port registers far from pins
    482   -89  res_ready -> u_gather.res_data                     512-bit enable from an input
      3   -83  rst_n -> u_fetch_spine.g_fetch_tap[7].first_half   reset port to every flop

Fixes: the scan outputs are not timed in the functional and capture modes (a
written false path, with their output delay kept); the candidate bus loads its
data on every cycle; the reset synchronizers' outputs come from registers and
the port passes a kept kit gate that test_mode closes.

R08 to R11 tried two kinds of placement guidance for the west interface
region: each port register held at its pin before global placement, and a
fence around each interface's logic. With one fence over the whole strip
(R08: -726.6 ps) the result registers landed far from their pins (995 ps of
slew on one net). With the registers held at their pins as well (R09:
-1388 ps) the output buffer's 8:1 select spread over 300 um. Fences by
interface (R10: -335.6 ps) were better, but the fences overfilled once
timing-driven placement inflated the cells by 69%, and legalization moved
cells up to 196 um. Meanwhile the top's RTL was restructured (a two-entry
output register slice, copies of the read pointer and of the chain control,
registered APB reads); on it, legalization after setup repair took WNS from
-362 ps before legalization to -1108 after (R11). Ordering repair after
legalization grew the top to 208,000 cells and -4,881 ps (R12), and was dropped.

R13 has the fences off and the port registers held at their pins, with the
pins spread evenly over each interface's band (placement had packed the 516
result pins into 28 um of an 86 um band):

=============================================  ========  ========  ========
group                                          R11       R13a      R13
=============================================  ========  ========  ========
u_gather.read_select -> u_gather.res_data      -802      -58       met
u_gather.res_data -> res_data pins             -365      -176      met
res_ready -> u_gather.res_data                 -225      -135      met
u_cand_in.second_half -> u_cand_in.bus_data    n/a       -121      met
tile scan_out -> next tile's scan_in           -252      -97       met
WNS (ps)                                       -1108     -176.2    +14.1
TNS (ns)                                       -202.6    -67.9     0
=============================================  ========  ========  ========

R13a had neither fences nor held registers; holding the port registers at
their pins took it to -79.2 ps, with two groups left: the candidate bus's two
data selects, each driving 256 four-way selects, and the diagonal scan hops
between tiles. The candidate input now keeps a copy of each select for every
64-bit slice, and the chains visit the tiles column by column, turning at each
(heads 0, 4, 5, 1, 2, 6, 7, 3), so that no hop runs diagonally.

R13: 104,094 placed cells (taps included), 14,111 um2 of cell area, 11.4% of
the core less the tiles and the keep-out (63.6% counting the tiles), largest
legalization move 57 um, worst hold -7.6 ps before any hold repair. The
floorplan check passes every item.

Not run: clock tree, hold repair, the fast corner, shift and capture modes,
routing. The top's slack at a tile's pins rests on the placed tile's timing
views, not yet the routed ones.
