R19: top clock tree and routing
===============================

The placed top of R13, on the routed tile's views, went through a clock tree,
repair, global and detailed routing and fill (``make top-route``). It routes,
but does not close. Slack in ps on extracted wires at the end.

=======================  ==================  =======  ========  =======  ===========  ======
stage                    SS WNS / TNS (ns)   SS hold  FF setup  FF hold  cell area    hold
                                                                         (um2)        cells
=======================  ==================  =======  ========  =======  ===========  ======
placed (R13)             +14.1 / 0           n/a      n/a       -7.6     14,111       n/a
clock tree               -176.2 / -98.8      -159.3   +68.4     -125.8   14,064       1.1%
repair                   -142.9 / -146.5     +8.2     +64.3     -0.6     15,819       7.2%
global route             -159.2 / -174.1     -18.0    +59.3     -13.6    15,819       7.2%
routed, extracted        -199.9 / -145.7     -46.3    +81.5     +8.0     15,851       7.3%
=======================  ==================  =======  ========  =======  ===========  ======

Global routing: 2 overflowed edges at the keep-out's north-west corner in the
first pass; keeping cells 4 um clear of the keep-out brought it to 0. Detailed
routing (629 s on 8 threads) leaves 17 violations: 7 M1 corner spacings in
the spine, and 10 at the keep-out's north-west corner (4 shorts on M2, M4 and
M6, 6 end-of-line rules).

Clock tree. A repeated trunk (BUFx12f at most 90 um apart, on M6 and M7) runs
from the clk pin to the middle of the spine and out along it, with a tap at
each column for both tiles' clock pins and one for the interface. The taps are
padded so that the tile clock pins land within 20 ps of each other (641 to
668 ps at SS). The trunk costs 55 to 65 ps a hop at SS, which puts about 1 ns
of insertion on the top's registers (925 to 1,007 ps).

Diagnosis of what fails:

* The port budgets count from the mean clock arrival, with the late derate on
  the reference latency and the early one on the capturing register: at 1 ns
  of insertion that costs about 130 ps at SS, and the hold buffers that the
  fast corner then needs on the same paths break setup (axi_rdata to
  beat_data, 512 ends at about -161 ps; res_ready to res_data; cand_data to
  port_data). The long trunk is the cause; a shallower tree (an H-tree or a
  trunk of wider wires on the upper layers) is the next step.
* The hops between tiles' scan chains are timed in the functional mode, where
  the tile's clock to scan_out is about 672 ps at SS: 66 ends miss by 130 to
  230 ps.
* test_mode reaches the tiles with up to 4.8 ns of slew: it has no buffer tree,
  and repair does not buffer a port under case analysis.
* Some clock gates stand far from their registers (column 3's result chain
  gate sits in column 0), which loads the interface tap with 10,473 registers.
* 1,156 buffers on 128 nets left without a driver by the scan stitch were
  found and removed in the clock-tree stage; the stitch should not leave them.

Hold cells end at 7.3% of cell area, over the 7% target. B0 exposure: 1,422
pins over 80 ps and 137 hold endpoints under 10 ps.

Not run: sign-off of the top, the floorplan check on the routed layout, DRC,
LVS. The routed top is not yet part of CI, which takes the top through
placement only.
