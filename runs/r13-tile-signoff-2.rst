R23: the tile rebuilt and signed off again
==========================================

Two open items of R18 called for changes outside the layout:

* gatesim stopped at the first clock edge from an all-ones start, on the
  credit assertion of the scheduler: the reset synchronizers are registered, so
  for the first edges the RTL around the tile ran on its power-up state with
  its reset released. The bench now turns the design's assertions off at time
  zero and on again once both resets have been low for 20 core cycles. A guard
  inside the RTL, tried first, was refused by the design check, which counts
  an ``ifdef SYNTHESIS`` as code that tools read differently.
* rtl could not map the lane's sign, score-shift and first/last stage flags:
  written as unpacked arrays on several stage clocks, they read as memories
  with write clocks of their own. They are packed vectors now. Synthesis gives
  the same netlist, byte for byte, at both levels.

The RTL files changed, so the tile was rebuilt from its floorplan. The same
netlist and scripts did not give the same layout as R16: the routed tile has
52,308 cells against 52,061 and meets setup by 12.3 ps (flow report) against
7.1 ps. The stages were run at the thread counts the flow pins (4, and 8 for
detailed routing); the earlier layout may have been placed at another count.
A second rebuild of the routing stages alone from the same placement gave the
same files.

``signoff run signoff/kva_tile.toml -j 6`` on the rebuilt tile, 32 minutes::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed      (lines 98.96 %, branches 96.75 %)
    PASS  mutants      2 of 2 items passed      (28 of 30, 18 of 20 control)
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed      (21 of 27,230 points on random cycles)
    PASS  drc          3 of 3 items passed
    FAIL  record       14 of 16 items passed
            fail setup_slack_ns: 0.016302, recorded as 0.00232 (within 0.0136)
            fail wire_length_um: 3.7417e+05, recorded as 3.6338e+05 (within 7.27e+03)
    SIGNOFF FAIL kva_tile (not signed off): 27 passed; failed: record

Every check but record passed: the recorded figures were those of R16's
layout. ``--record --only slack,routing`` renewed them, and a further whole
run gives the verdict recorded in the run table.

=======================  ===============  ===============
figure                   R18 (R16 tile)   R23
=======================  ===============  ===============
setup slack, func SS     +2.3 ps          +16.3 ps
hold slack, FF           +12.0 ps         +10.2 ps
clock latency, skew      315 ps, 26.3 ps  291 ps, 27.9 ps
clock slew               32.1 ps          32.6 ps
IR drop                  0.66%            0.53% (3.7 mV)
power                    49.0 mW          48.9 mW (30.5 SRAMs)
placed cells             52,061           52,308
wire length              363,380 um       374,173 um
router violations        0                0
=======================  ===============  ===============

Project checks on this tile: SLVT 17.1% of cells, hold cells 4.98% of cell
area (delay cells or cells named by hold repair), B0 exposure 51 against a
budget of 2,092.

R27: the tile's further whole run
---------------------------------

``signoff run signoff/kva_tile.toml -j 4`` after the record was renewed, 42
minutes, with the top's sign-off and layout runs beside it::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS kva_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
