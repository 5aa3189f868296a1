R20: flat timing across the hierarchy
=====================================

``make flat-timing`` reads both routed netlists (the top of R19 and the tile of
R16), links the engine with its eight tiles, reads the top's parasitics and
the tile's under each of the eight instance paths, and times each mode at the
slow and the fast corner with propagated clocks. About 75 s for all six.

==============  ==============  ==============
mode, corner    setup WNS (ps)  hold WNS (ps)
==============  ==============  ==============
func, SS        -199.9          -46.3
func, FF        +97.6           -8.0
capture, SS     -199.9          -46.3
capture, FF     +97.6           -8.0
shift, SS       +3,697          -811.0
shift, FF       +4,263          -482.4
==============  ==============  ==============

The functional setup misses are the top's own (R19): the worst end is in the
result chain of column 2. The worst functional hold at FF is on the candidate
port registers (cand_data to port_data, -8.0 ps), which the top's own repair
did not see because it timed the tiles by their views.

In shift the worst holds are clock-domain paths from pclk flops into core flops
through their data pins (hold_wdata to err, -811 ps at SS): the two clocks are
timed as related in shift, and the top's clk tree is about 800 ps deeper than
pclk's. These data pins are not used in shift, where scan_en selects the scan
inputs, but the cell's hold check on them still counts; the shift constraints
need to bound only the scan paths across the two clocks, or the trees need
matching depth.

Not read: the paths inside the tiles at the flat level beyond the worst ends
listed, and the 4 to 6 ps by which a tile's internal hold can be worse flat
than alone.
