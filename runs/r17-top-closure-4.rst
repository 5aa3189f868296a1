R37 to R42: the engine's scan flush, sign-off's extraction and a timing ECO
==========================================================================

These runs start from the routed top of R32 and its sign-off checks (R34).
The layout runs took 4 threads for every stage, routing included.

R37: scan shift simulation of the engine
----------------------------------------

``make scan-engine`` on the routed netlists of R32 and its tile, at the
simulator's level 0 on 4 threads, 58 minutes::

    scan: 89048 scan flops (top 20296, 8 tiles of 8594) and 2 lockup latches
    scan: 6580 shift cycles, chains up to 6260 flops
    scan: chain 0 shifts through 5573 flops (top 1269, then 538 in each tile), inverted
    ...
    scan: chain 15 shifts through 5557 flops (top 1261, then 537 in each tile), inverted
    SCAN PASS 16 chains, 89048 flops and 2 lockup latches

Every chain of the engine runs through its own flops at the top and then
through chain ``k`` of each tile in spine order, and every header word arrives
at the expected flop count. The same bench on a copy of the top netlist in
which the scan input of ``reset_column[0]`` (the first flop of a top chain) is
tied low was run as its bad-input check; its result is in R44.

R38: sign-off's extraction, the scan enable estimate and a first ECO
--------------------------------------------------------------------

Two causes behind R34's misses were found on the layout of R32.

**Extraction.** The flow timed the AXI input ``axi_rdata[317]`` at FF with
+10.9 ps of hold, sign-off with -7.0 ps. Timing the same layout in one
session with sign-off's own parasitics gave -7.05 ps, so the difference lay in
the parasitics, not in the timer or the reference register. The router's
extraction gave the clock net of ``clock_feed_1`` nearly the same resistance
and capacitance as sign-off's (1,724 against 1,736 ohm, 17.2 against 17.5 fF),
but spread evenly along 42 segments, where sign-off's lumps 6.6 fF on two
nodes, and its buffer delay came out 33.8 against 37.0 ps. OpenROAD's
extractor, run on the routed DEF with the kit's rules and via resistances,
reproduces sign-off's figures: in the flow's two-corner session the same
layout then read -56.0 ps setup and -6.6 ps hold, against sign-off's -56.2
and -7.0 ps. The top's route report, the ECO below and the final report now
read that extraction (``flow/top/extract.tcl``).

**Scan enable.** The root net of the enable's tree had no wire in the
placement estimate, so repair left it unrepeated (1.275 ns at sign-off). Case
analysis holds ``scan_en`` constant in the functional constraints, and the
estimate skips constant nets; the case was lifted after the estimate, not
before. Estimated with the case lifted, the root net read 2.2 ns at the tree's
top level, and repair buffered it. Repair of the tree had also used delay
cells as slew buffers, which the hold-cell share counted. Both are fixed in
placement.

**ECO.** A new stage repairs the recovered top on the extracted routes and
legalizes the changed cells alone; the finishing stage then routes the taken
up nets in a session of its own. Its first form let setup repair make every
move. It resized 1,821 cells (799 smaller), inserted 5,827 hold cells at the
end to lift the worst hold end from 7.8 to 8.1 ps, and estimated -44.6 ps;
the rerouted and extracted top read -97.8 ps, on a path through a cell that
repair had shrunk (``OA331x1``, 179 ps).

=====================  ==================  ==================  ====================
R38 stage              SS setup WNS/TNS    hold SS / FF        cells, hold cells
=====================  ==================  ==================  ====================
repair                 -131.8 / -113.9 ns  +15.3 / +7.5        104,273, 3.7%
global route           -250.4 / -277.6 ns  -17.7 / -38.4       104,933, 4.3%
routed, extracted      -197.9 / -193.5 ns  +17.5 / +7.8        105,528, 4.5%
recovered              -71.6 / -37.3 ns    +17.5 / +7.8        103,097, 4.1%
ECO, rerouted          -97.8 / -17.4 ns    +20.5 / +7.8        109,299, 6.4%
=====================  ==================  ==================  ====================

Figures from the route report on are timed on OpenROAD's extraction. The hold
cells fell from 6.3% to 3.7% of cell area at the repair stage, since slew
repair no longer uses them. The router left 151 markers after routing and 173
after the finishing stage, 159 of them at the keep-out's north-west corner
(x 280 to 300 um, y 180 to 220 um), where 133 had stood after routing. One
clock gate's enable pin read 557 ps of slew: placement had hung it on a leaf of
the enable's tree at x = 242 um, and the clock tree's repair later moved the
gate to x = 671 um.

R39: the ECO without shrinking or moving cells
----------------------------------------------

The ECO was run again on R38's recovered top with slew repair first, setup
repair that neither shrinks nor moves cells nor touches the clock tree, and
hold repair last::

    figures eco_before slow: setup WNS -71.6 ps, TNS -37252.6 ps, hold worst 17.5 ps
    figures eco_estimate slow: setup WNS -24.7 ps, TNS -9736.4 ps, hold worst 23.1 ps
    figures final slow: setup WNS -83.9 ps, TNS -10160.6 ps, hold worst 18.1 ps
    figures final fast: setup WNS 125.1 ps, TNS 0.0 ps, hold worst 4.1 ps

The final report's worst end (-83.9 ps, ``u_cand_in.bus_data[114]``) stands
alone: the next is -43.6 ps, and TNS fell from 37.3 to 10.2 ns. Hold repair
inserted 5,861 hold cells to lift the worst end by 0.3 ps, since it keeps slack
in hand at ends that already meet the margin; it now repairs the ends that
miss the margin alone. The router left 203 markers, again at the keep-out's
north-west corner.

R40: a channel beside the keep-out (not kept)
---------------------------------------------

The markers stand where the west through-bus stage, fenced against the
keep-out's west edge, turns its wires round the keep-out's north-west corner.
A placement blockage 8 um wide along that edge, with the fence moved back
behind it, left global routing a track over on four gcell edges at the mouth
of the strip north of the keep-out. Keeping that mouth free as well (12 um)
moved the overflow to two edges at the keep-out's south edge (x 326 and
339 um), and the router's full 100 rounds did not remove it; its report still
named the north-west corner (x 289.6 to 291.8, y 200.6 to 202.9 um) as the
tightest area, at 137% of what detailed routing can fill. The corner's demand
is the wires themselves, not the cells beside them, and the change was taken
out. Not tried: moving the fence's through-bus registers away from the
keep-out or splitting the stage over both strips.

R41: the top with all of the above, routed
-------------------------------------------

The committed flow from the placed top of R38 on (placement and the tree are
those of R38), with the enable's loads hung on their nearest leaf before
global routing (22 loads moved), the ECO of R39 and hold repair at the ends
that miss the margin alone. Timing from the route report on is on OpenROAD's
extraction.

=====================  ==================  ==================  ====================
R41 stage              SS setup WNS/TNS    hold SS / FF        cells, delay cells
=====================  ==================  ==================  ====================
repair                 -131.8 / -113.9 ns  +15.3 / +7.5        104,273, 3.7%
global route           -264.0 / -300.5 ns  -25.2 / -52.1       104,933, 4.3%
routed, extracted      -203.9 / -205.7 ns  +16.6 / +7.5        105,547, 4.5%
recovered              -87.9 / -48.7 ns    +16.6 / +7.5        103,256, 4.1%
ECO, estimate          -50.1 / -30.0 ns    +16.6 / +8.0        103,444, 4.1%
final, extracted       -47.3 / -28.5 ns    +16.6 / +5.6        103,444, 4.1%
=====================  ==================  ==================  ====================

The recovery took out 2,291 hold cells and resized 67; the ECO changed 2,697
cells, among them 2,418 moved to another threshold voltage, 170 new slew
buffers and 18 new hold cells, and took up the wires of 3,889 nets. The last column
counts delay cells alone. The project's cell-mix check, which also counts
every cell that hold repair named, reads 7.85% of cell area against the
target of under 7%: of the 14,367 cells that hold repair named, 4,232 stand
as BUFx2 and 2,614 as BUFx4. They were already there after the repair behind
the tree (6,089 and 2,429), where the setup repair that wins back setup from
the hold cells sized them up; R32 had kept delay cells there (6.15%). SLVT
stands at 15.09% of cells (met), and the B0 exposure at 1,057 data nets over
80 ps and 535 hold ends under 10 ps, 1,592 against the limit of 2,092 (met).

The worst setup ends are the AXI read data inputs (``beat_data[135]``,
-47.3 ps). Their window between setup at SS and hold at FF is too narrow for
the clock that the interface registers get. Timed on sign-off's extraction of
R32 (``axi_rdata[320]``), the interface register clocks 21 ps before the port
budgets' reference register at SS and 29 ps after it at FF, taking each
arrival midway between its early and late value: the interface tap hangs on a
long trunk wire, whose delay barely changes between the corners, while the
reference register sits below a tree of cells and a clock gate, whose delay
scales with the corner. The hold cells that FF needs (96 ps there) then cost
234 ps at SS, 2.4 times as much. A feed of the interface tap that scales like
the reference register's branch would open the window; it was not tried.

The router leaves 486 markers, 472 of them at the keep-out's north-west corner
(x 280 to 300 um, y 180 to 220 um): 93 after routing, 7,516 after the
recovery's reroute in its own session, and 486 after the finishing stage,
whose second call did not lower the count.

R42: sign-off checks on R41
---------------------------

``signoff run signoff/kva_engine.toml --only slack,electrical,power,ir,routing
-j 4`` on R41, beside the layout runs and CI, 65 minutes to the timing checks::

    PASS  power        4 of 4 items passed
    OPEN  electrical   18 of 28 items passed
            fail slew/func/SS: 320 pins over; worst load_slew64327/A 0.2957 ns,
                 u_fetch_spine.g_fetch_tap[5].u_branch.u_gate.u_icg/SE 0.2442 ns (at most 0.12)
            fail slew/func/TT: 26 pins over
            fail slew/func/FF: 7 pins over
            fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_penable, apb_psel
    OPEN  slack        52 of 54 items passed
            fail setup/func/SS: -0.04676 ns, axi_rdata[135] to u_axi_reader.beat_data[135];
                 1092 of 45252 endpoints miss, by 26.3 ns in all

The flow's final report read -47.3 ps on the same end. Hold is met in every
mode at every corner, the AXI inputs' -7.0 ps at FF of R34 included. The slew
misses fell from 2,001 to 320 at SS; 274 of them are scan enable pins of
flops and clock gates on the leaves of the enable's tree, and the worst is a
slew buffer (``load_slew64327``, 296 ps). The leaves were repaired on their
placement estimate, and their routed wires came out slower. ``apb_psel`` and ``apb_penable`` have had
no port buffer since placement, whose port buffering leaves them out; in R32
hold cells stood at those ports and passed the check, and with hold met
without them here the gap shows. Both need a change in placement: an explicit
buffer on those two ports, and a slew margin for the enable's leaves.

Power passed with each tile's 48.9 mW (409 mW in all), and IR drop passed at
1.74% on VDD (12.2 mV of 0.7 V) and 1.40% on VSS, so the SR-6 fault is covered
by this run. Both figures rest on the tiles' signed-off power and are
estimates. The routing check, the last of the run, failed::

    FAIL  routing      4 of 37 items passed
            rules: 579 markers, 565 of them at x 270 to 300 um, y 180 to 220 um
            fail shorts: 109 shorts, net23656 to net87752 on M2 at 286.619 210.375 um, ...
            pass opens: 0 of 106788 signal nets open

Every short and all but 14 markers stand at the keep-out's north-west corner,
which the router's own count of 486 had shown. The verdict of the run::

    SIGNOFF FAIL kva_engine (not signed off): 2 passed; failed: routing; open: slack, electrical

CI from a clean clone of ``175afc7`` (``.ci/run``, 74 minutes beside this
run) passed both stages and reproduced R41's final report line for line.

R43: flat timing of R41
-----------------------

``make flat-timing`` with both levels' extraction: setup -42.3 ps at SS in
func and capture (TNS 13.2 ns), the worst on the result gather's chain from
column 1 to column 0; hold -14.6 ps at FF on the AXI read data inputs in every
mode, whose port budgets count here from a mean clock arrival that takes in the
tiles' registers; shift at SS met (+5.0 ps). The tile's own parasitics still
come from the router's extraction.

R44: scan shift simulation of R41, and the bench's bad input
------------------------------------------------------------

``make scan-engine`` on R41's netlists: SCAN PASS, 16 chains, 89,048 flops and
2 lockup latches, every chain through 1,261 to 1,269 top flops and then 537 or
538 in each tile. The bad-input run of R37 (the scan input of
``reset_column[0]`` tied low in a copy of R32's top netlist) failed as it
should::

    SCAN FAIL chain 5: its header never reached scan_out, tile 0 scan_in, ...
    SCAN FAIL the chains hold 19027 top flops, the top netlist 20296
    SCAN FAIL the chains hold 83483 flops, the netlists 89048
    ERROR: tests/scan/kva_engine_scan_tb.sv:310: SCAN FAIL: 11 problems
