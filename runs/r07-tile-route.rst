R16: tile clock tree, repair and routing
========================================

The placed tile of R05 went through the clock tree, repair, global and
detailed routing, fill and the GDS merge (``make tile-gds``). Figures are the
flow's own, per stage; slack in ps.

==================  ======================  ===============  =========  ========  =====  ======  ============
stage               SS WNS / TNS / hold     FF WNS / hold    cell area  util.     hold   SLVT    B0 exposure
                                                             (um2)                cells
==================  ======================  ===============  =========  ========  =====  ======  ============
placed (R05)        +12.8 / 0 / n/a         n/a              6,690      60.9%     n/a    11.0%   n/a
clock tree          -66.1 / -4,657 / -43.1  +103.7 / -34.1   6,740      61.4%     0%     10.3%   1,923
repair              +0.8 / 0 / +13.0        +119.9 / +8.0    6,941      63.2%     2.5%   16.6%   86
global route        +3.1 / 0 / +15.6        +118.7 / +8.2    7,192      65.5%     5.4%   21.7%   37
routed, extracted   +7.1 / 0 / +25.8        +128.1 / +12.0   7,223      65.8%     6.0%   20.6%   50
==================  ======================  ===============  =========  ========  =====  ======  ============

Utilization is the plan's measure (83.1% counting the SRAMs); hold cells are a
share of cell area, SLVT a share of cells. B0 exposure counts pins over 80 ps
of transition and hold endpoints under 10 ps of slack, against a budget of
2,232 changes (4% of 55,803 instances).

Clock tree. The tree is built on M5 wires with a 50 ps sink slew and a 25 ps
skew bound (567 buffers). The eight SRAM clock gates are taken off the tree and
fed by a branch of their own from the clock port: the wrapper's ICGx1 drove
the macro clock pin at 385 ps of slew, so each gate became ICGx2 with a
BUFx12f at the macro. Routed and extracted, the SRAM clocks arrive at 224 to
232 ps against a register mean of 315 ps, 82 to 90 ps ahead rather than the
planned 100. Register insertion at SS is 315 ps with 27.4 ps of spread; at FF
177 ps with 15.6 ps.

Repair. Placement had put hold cells (HB*) on 1,687 port-net cells; they are
swapped to BUFx2 and barred from slew and setup repair. The scan enable tree
was the last electrical miss (679 pins at up to 456 ps): case analysis hid it
from repair and setup repair had shrunk it to INVxp33 cells. It now gets a
BUFx12f at the port, a repair with scan_en switching, and dont_touch.

Routing. Global routing: no overflow, 23% average use, 5.4% of the die above
what detailed routing can fill, up to 122% between the SRAM pairs near the
south edge. Detailed routing takes about a minute on 8 threads, 363,378 um of
wire. The router's own checker still reports 878 markers (2 of them M4 spacing
from the router), all on the lines where two SRAMs stand back to back 0.02 um
apart; sign-off's routing and drc checks pass the layout (drc sampled 49 of
242 windows). A wider gap or exact abutment of the backs is the fix.

The routed netlist proves equal to the RTL (scan_en and test_mode held at 0),
and the scan shift simulation passes on it (R17). Not checked: the 4% B0
budget in all eight placements, a full-die DRC beyond sign-off's sampled
windows.
