R02, R04, R05: tile placement
=============================

R02 was the first placement of the tile, at two lanes with the first lane
design, on an outline of 259.2 x 129.6 um sized from that netlist. Placed WNS
was -162.1 ps and TNS -17.7 ns (func SDC, slow corner). The worst paths ran from
the lane's held weight through a buffer tree of fan-out 16 into the
accumulators' multipliers in the same stage::

    g_lane[0].u_lane.u_wacc.weight_held[10] -> g_element[10].product[*]   -162 to -158 ps

The diagnosis was in the RTL: several lane stages held 490 to 565 ps of logic
against about 470 (R03). The lane was reworked and ``LANES`` set to 1 (R01).

R04 placed the one-lane tile on an outline of 216.0 x 108.0 um (the plan's
estimate was 211 x 106). Utilization was 61.6% of the core less the macros
(81.0% counting the macros). With repair of slew and capacitance only, WNS was
-110.6 ps and TNS -2.34 ns. The worst path was in the dot product's second
stage, where the largest exponent fans out to seventeen distance subtractors::

    g_lane[0].u_lane.u_dot.group_max[4][1] -> g_lane[0].u_lane.u_dot.far[0]    -110.6
    (two load_slew buffers of 76 ps each on the fan-out net)

R05 added setup repair after legalization (``repair_timing -setup``) to the
detailed-placement stage. It removed 2,521 buffers, inserted 1,385, resized
28,448 cells (17,699 of them a threshold-voltage swap) and rebuilt 431 small
cones.

============================  ========  ========
figure                        R04       R05
============================  ========  ========
WNS (ps)                      -110.6    +12.8
TNS (ns)                      -2.34     0
cell area (um2)               6,761     6,690
utilization, plan's measure   61.6%     60.9%
utilization, macros counted   81.0%     80.7%
SLVT share of cells           n/a       11.0%
============================  ========  ========

The placed netlist (scan stitched and repaired) proves equal to the RTL in the
equivalence check, with scan_en and test_mode held at 0. The floorplan check
passes every item; on its first run against R05 it reported chain 9 broken
and 460 flops on no chain, because it did not follow scan chains through the
clock inverters (CKINVDCx16) that repair had put on a shared flop output. The
chain was whole; the check now follows those inverters.

Not yet run: clock tree, hold repair, the fast corner, the shift and capture
modes, routing.

B0 exposure is not counted yet: it needs the routed tile's slews and hold
slacks.
