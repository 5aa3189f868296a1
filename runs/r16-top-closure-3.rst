R29 to R35: top repairs after the first whole sign-off
======================================================

The whole sign-off run of the top (R28) failed electrical, constrained,
crossings, power, ir, record and slack. These runs rebuilt both levels on a
new machine (the tile came out as before: +12.3 ps setup in the route stage's
own report) and took the top from synthesis to GDS with the fixes below, 4
threads for the placement and tree stages and 8 for routing.

R29: port buffers, the scan enable tree and a root-fed interface tap
--------------------------------------------------------------------

Placement now buffers every port with a plain buffer and gives ``scan_en`` a
root buffer and a repaired tree, held against later repairs (2,992 buffers).
The early sign-off of the placed top had failed ``constrained`` on the scan hop
from the pclk segment's exit latch into tile 0, which the cut on the tiles'
scan inputs left without a bound; the cut now leaves that pin out and the
680 ps crossing bound covers it. The interface tap was fed from the clock
root through 21 pads, padded to the column registers' average.

Routed and recovered, the top read -160.4 ps at SS. Reading the routed layout
again showed two things:

* The flow's port budgets counted from a register that clocked 50 ps before the
  mean. The reference register of ``at_mean_arrival`` is chosen when the
  constraints are read, and every stage behind the tree read them before any
  wire was annotated, so it was chosen from wire-less arrivals. The flow's
  report of the worst end::

      clock network delay (propagated)   887.0   u_gather.res_data[396] (late)
      hold83653 .. hold102243            258.1   (seven hold cells)
      clock network delay (propagated)   761.3   reference register (early)
      output external delay             -270.0
      slack (VIOLATED)                  -160.4

  Read after the parasitics, the same layout gave -168.2 ps on the same end.

* Once routed, the root-fed interface registers clocked 13 ps after the mean
  at SS and 24 ps before it at FF (interface 824.3 and 449.9 ps, all top
  registers 811.0 and 473.7 ps). The output hold at FF then needed the hold
  cells above, which cost the same outputs their setup at SS.

R30 and R31: reference after the wires, interface tap back on the arm
---------------------------------------------------------------------

Every stage behind the tree now estimates or reads the parasitics before it
reads the constraints (the route report extracts first), and flat timing reads
both levels' SPEF before its constraints. The interface tap went back to the
end of the west arm. A stage after the functional repair repairs hold in the
shift constraints.

R30 dropped the cut on the tiles' scan inputs altogether, since early sign-off
had said that a clk-only form of it matched no path. The routed top then timed
every scan hop into the tiles at 680 ps (-592.4 ps, tile 0's ``scan_in[15]``),
and the cut came back with tile 0's ``scan_in[0]`` left out. R31 is the same
build with that constraint; its stages before routing gave the same figures to
the tenth of a picosecond.

=====================  ==================  ==================  ====================
R31 stage              SS setup WNS/TNS    hold SS / FF        cells, delay cells
=====================  ==================  ==================  ====================
repair                 -150.4 / -136.4 ns  +13.5 / +7.0        100,930, 6.9%
shift hold repair      (shift) met         +13.5 / +8.1        102,213, 7.5%
global route           -304.2 / -347.4 ns  -7.7 / -38.5        102,213, 7.5%
routed, extracted      -246.1 / -248.1 ns  -18.1 / -3.8        102,264, 7.5%
recovered, extracted   -154.1 / -67.2 ns   -18.1 / -3.8        100,518, 6.3%
=====================  ==================  ==================  ====================

Shift hold at the scan inputs went from -131.7 ps (SS) and -99.3 ps (FF) to
+13.5 and +8.1 ps on placement parasitics. The router's own checker left 55
markers after routing and 20 after the recovery's reroute, 17 of them at the
keep-out's north-west corner (x 287 to 289 um, y 204 to 211 um), where R25
had none.

With the reference right, the inputs' hold at FF and their setup at SS can
no longer be traded by the clock alone. On ``axi_rdata[103]`` the reference
register's late arrival at SS is 866.1 ps against 757.4 ps early at the
capture register, with no common clock path credited for a port, and at FF
457.2 ps early against 527.6 ps late: the capture register sits 28 ps before
the reference at SS and 21 ps after it at FF, and the derates take about 80 ps
at SS and 50 ps at FF. Hold at FF needs about 83 ps on the input path, which
costs about 200 ps at SS against the 197 ps that setup leaves.

The worst end, ``res_ready`` into the result registers (-154.1 ps), has its
port buffer sized up to a 144 ps delay cell by hold repair. The recovery stage
took back only cells named as hold cells, so it never saw it.

R32: held port buffers, a scan enable tree by location, a finishing route
-------------------------------------------------------------------------

Sign-off of R31 (run R33, ``--only slack,electrical,constrained,crossings,
clocks,sdc,exceptions``, 110 minutes, most of it in exceptions) passed crossings, constrained, clocks, sdc and exceptions. It
still failed electrical and slack::

    fail slew/func/SS: 2157 pins over; worst u_gather.g_column[3].u_chain.u_gate.u_icg/SE 0.904 ns
    fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_penable, apb_psel
    fail setup/func/SS: -0.14648 ns, res_ready to u_gather.res_data[237]; 775 of 45252 endpoints miss
    fail hold/func/FF: -0.004692 ns, axi_rdata[38] to u_axi_reader.beat_data[38]; 272 endpoints miss
    fail hold/func/SS: -0.009746 ns, control_west[31] to control_west[53]/SI; 1 endpoint

The scan enable tree that repair had built put leaf buffers 190 um from their
loads (``rebuffer1481`` at x = 225 um driving SE pins at x = 388 to 422 um).
Setup repair had taken out the buffers of ``apb_psel`` and ``apb_penable``,
and hold repair had sized the ``res_ready`` buffer up to a 144 ps delay cell.
Sign-off picks its reference register over SS, TT and FF (a column-0 spine
register here), the flow over SS and FF, which explains most of the 272 FF
hold misses on the AXI inputs that the flow did not see.

Placement now holds the port buffers and builds the scan enable tree by
location: the enable's loads come off the 1,028 buffers that synthesis put
behind the port, and a tree of 476, 40 and 5 buffers (24 loads within 30 um,
each level up three times as far) is repaired with the enable switching and
held.

The recovery's reroute of this layout ended with 3,124 router violations on
M1, and each further call in the same session ended on 2,236. Read into a
fresh session, with the constraints left out until the routes were done, one
call took it to 40. A finishing stage now does that, fills, writes the final
views, extracts and reads the constraints last.

=====================  ==================  ==================  ====================
R32 stage              SS setup WNS/TNS    hold SS / FF        cells, delay cells
=====================  ==================  ==================  ====================
repair                 -127.2 / -99.3 ns   +19.2 / +6.3        100,748, 6.3%
shift hold repair      (shift) met         +20.2 / +8.1        101,867, 6.8%
global route           -218.7 / -238.5 ns  -23.0 / -21.1       101,867, 6.8%
routed, extracted      -212.9 / -214.3 ns  -1.3 / +2.8         101,867, 6.8%
recovered, finished    -69.4 / -24.2 ns    -1.3 / +2.8         100,447, 5.7%
=====================  ==================  ==================  ====================

The router's checker leaves 40 markers, 39 of them at the keep-out's
north-west corner (x 280 to 290 um, y 200 to 220 um). The project's cell-mix
check reads 19.13% SLVT and 6.15% of cell area in hold cells (delay cells
and cells named by hold repair), under the 7% target for the first time.

R34 and R35: sign-off checks and flat timing of R32
---------------------------------------------------

``signoff run signoff/kva_engine.toml --only slack,electrical,power,ir,routing
-j 4`` on R32 (run R34), 60 minutes to the timing checks::

    OPEN  electrical   19 of 28 items passed
            fail slew/func/SS: 2001 pins over; worst scan_en_tree_2_3/A 1.275 ns
    OPEN  slack        49 of 54 items passed
            fail setup/func/SS: -0.056175 ns, u_fetch_spine.g_control_tap[0].u_cand_tap.q[116]
                 to gen_tile[0].u_tile/cand_data[116]; 821 of 45252 endpoints miss, by 12.07 ns in all
            fail hold/func/FF: -0.007041 ns, axi_rdata[317] to u_axi_reader.beat_data[317];
                 423 of 45241 endpoints miss, by 0.8558 ns in all

Against R28 the setup miss fell from 111.2 to 56.2 ps and its ends from
1,142 to 821; hold at SS and the shift hold at the scan inputs are met, and
every port has a buffer. The scan enable tree's leaves are now within their
limits, but its root buffer drives the five top-level buffers across the die
on one net (1.275 ns at their inputs), which the tree's repair did not
repeat. The hold misses at FF are on the AXI inputs, timed from sign-off's
reference register, which the flow, timing two corners, does not pick.

The project's checks on R32: cell mix 19.13% SLVT and 6.15% hold cells (both
met); B0 exposure 1,453 nets over 80 ps (worst the scan enable root net) and
327 hold ends under 10 ps, 1,780 against the limit of 2,092 (met). Flat timing
of the engine with its eight tiles (run R35) reads -71.2 ps setup at SS in func
and capture (TNS 24.8 ns), hold -3.4 ps at FF on candidate and AXI inputs in
every mode, whose budgets count there from a mean that takes in the tiles'
registers, and -1.3 ps at SS on one scan hop; the shift hold at the scan
inputs, -106.9 ps in R26, is met.

Not done in this series: a whole sign-off run of the top (the checks above
took 60 to 110 minutes each, and the whole run of R28 163), a ``--record``
run, and the repeat of the scan enable root net.

R34 went on to power and IR drop. With the workload's pclk at 10 ns the power
check passed on the top's own 17.9 mW, and IR drop read 0.33% on VDD and 0.38%
on VSS. Its note says that each tile counted only with what its Liberty view
states, which is nothing, so the design-review fault SR-6 was still open in
the run. The configuration now gives each tile its own signed-off 48.9 mW
(run R27), and ``--only power,ir`` was started again as run R36, which had not
finished when these records were written.
