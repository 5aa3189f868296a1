R18: whole sign-off of the tile
===============================

``signoff run signoff/kva_tile.toml`` on the routed tile of R16, with its GDS,
took about 24 minutes on 8 cores. Verdict::

    FAIL  structure  fail unread_input: 7 unread inputs not listed under [[allow]] ...
    ERROR rtl        error run: read_slang: these cells are in no Liberty file and no
                     [[macro]]: $mem_v2; read_verilog: ... kva_cand_stage.sv:3: ERROR:
                     syntax error, unexpected TOK_IMPORT
    FAIL  gatesim    0 of 22: fail synth/test=workload: fails from ones: %Error:
                     kva_sched.sv:440: Assertion failed in kva_engine_tb.dut.u_sched
    ERROR record     error run: runs/signoff.csv has no row for kva_tile
    SIGNOFF FAIL kva_tile (not signed off): 24 passed; failed: gatesim, rtl, structure, record

Passed: lock, design, bench, coverage, mutants, size, equiv, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions. Main figures:

=======================  =========================
figure                   value
=======================  =========================
setup slack              +2.3 ps (func, SS)
hold slack               +12.0 ps (FF)
clock skew, latency      26.3 ps, 315 ps
clock slew               32.1 ps
IR drop                  0.66% (4.6 mV), limit 1%
power                    49.0 mW, 30.5 of it SRAMs
router violations        0
DRC beyond stock         0 (49 of 242 windows)
placed cells             52,061
cell area                7,223 um2
=======================  =========================

Figures through the SRAMs rest on its typical-only view and are estimates.

Causes and what followed:

* structure: seven inputs that the one-lane tile does not read (test_mode,
  mb_lanes[2:1], mb_recip[15:12]); they are now listed under ``[[allow]]``
  with their reasons.
* rtl: the check cannot read the RTL: one front end stops at a package
  import in a module header, the other leaves the arrays that the RTL writes
  by index as memories, which it cannot model. Open.
* gatesim: from an all-ones start the engine's RTL around the tile runs one
  clock edge on its all-ones state before the registered reset synchronizer
  passes the reset on, and the scheduler's credit assertion judges that
  state. The netlist is not the cause. Open; the assertions need to hold off
  until the reset has reached them.
* record: the run table had no recorded row. A run with ``--record`` follows.

A second whole run with ``--record``, after the unread inputs were listed,
took 34 minutes on 6 cores::

    PASS  structure    7 of 7 items passed
    ...
    FAIL  record       0 of 1 items passed
    SIGNOFF FAIL kva_tile (not signed off): 25 passed; failed: record; open: gatesim, rtl

It wrote ``runs/signoff.csv``; its own record check had found no row when it
started. The next whole run checks the figures against that row.

A third whole run, without ``--record``, held the figures to that row: every
figure lay within its margin, and the record check failed only on the open
item that had listed the missing row, which no longer failed::

    FAIL  record       16 of 17 items passed
          fail pending/*: nothing fails under the pending row kva_tile:record: remove the row
    SIGNOFF FAIL kva_tile (not signed off): 25 passed; failed: record; open: gatesim, rtl

The row is removed. With it gone, every check that fails is on the pending
list (gatesim and rtl), which sign-off reports as SIGNOFF OPEN; that verdict
itself was not produced by a run.
