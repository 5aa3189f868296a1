R163 and R164: the top's whole sign-off in B0 and A0
=====================================================

The layouts are those of ``r28-scan-order.rst``: the A0 top R159 and the B0
ECO on it, R160. Neither changed here. ``final.def`` and ``final.v`` read
``b24bd4ca...`` and ``c0aa22f5...`` in A0 and ``edad1384...`` and
``fc558918...`` in B0 (md5) before each run. The tiles' sign-off runs that
the top's configurations read are R149 (A0) and R136 (B0). Each top run was
made alone, at ``-j 10``, with nothing else running beside it.

The B0 top's whole sign-off (R163)
----------------------------------

``signoff run signoff/kva_engine_b0.toml -D b0=build/b0 -D
a0=build/kva_engine --record -j 10 --out build/signoff/kva_engine_b0``,
started at 04:18:

Verdicts as the run printed them (seconds from the start; notes shortened)::

    PASS  lock, size, design, structure, bench (16 of 16), coverage, equiv, rtl
    PASS  crossings    11 of 11 items passed, 505 s
    PASS  frozen       6 of 6 items passed, 616 s
    PASS  gatesim      24 of 24 items passed, 718 s
    PASS  placement, grid, macros, mutants
    PASS  lvs          7 of 7 items passed, 3171 s
    PASS  drc          3 of 3 items passed, 3952 s
            note: the deck ran on 680 of the die's 3400 windows; --seed draws others
    PASS  power        4 of 4 items passed, 4247 s
    PASS  electrical   28 of 28 items passed, 6361 s
    PASS  slack        54 of 54 items passed, 6368 s
    PASS  parasitics, corners
    PASS  ir           2 of 2 items passed, 10044 s
    PASS  exceptions   3 of 3 items passed, 11312 s
    PASS  clocks       24 of 24 items passed, 11312 s
    PASS  constrained, sdc (33 of 33)
    PASS  routing      6 of 6 items passed, 12346 s
    PASS  levels, goals
    N/A   antenna, rebuilt, faults, record
    SIGNOFF PASS kva_engine_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

3 h 26 min in all (``real 206m13s``). This is the B0 top's first whole
sign-off run; R103 (on the earlier B0 top R100) and R148 stopped before
their verdicts.

=================================  ==========================================
figure (report.json of R163)       value
=================================  ==========================================
setup at SS, every mode            +0.99 ps (func and capture)
hold at FF, 10 ps uncertainty      +3.14 ps (every mode); +9.3 ps TT, +19.9 ps SS
worst data pin slew                79.74 ps against 80 (func, SS)
frozen against the A0 top R159     6 of 6; 379 added, 0 removed, 489 resized,
                                   130 moved, 3,760 nets rerouted
port registers from the mean       8.8 ps at SS (func, 1,605 registers, mean
                                   658.8 ps); shift 27.5 to 27.9 ps (500 ps window)
clock slew, widest                 30.5 ps at TT (60 ps limit)
power, workload                    413.4 mW (395.4 mW of it the tiles'
                                   signed-off figure); IR drop 1.87%
cell area, top                     14,315.3 um2
router violations, drc             0, 0 (306,464 markers in rules that stock
                                   blocks break too, not judged)
=================================  ==========================================

The flow's own reports on R160 gave +1.9 ps setup and +0.4 ps hold (func)
and +3.9 ps (shift) at FF; sign-off reads +1.0 and +3.1 ps. The run wrote the
B0 top's rows of ``runs/signoff.csv``.

The tiles' timing views, one corner a session
---------------------------------------------

A partition's timing view written with several corners loaded gets the
slow corner's clock-to-output in its fast view, which hides hold misses at
the top. The tile's views are written by ``flow/tile/6_views.tcl``, one
corner a session (``VIEW_CORNER``), from constraints without the driving
cell. Read in the views as built: ``res_valid``'s clock-to-output at the
smallest load is 348.2 ps in the slow view, 255.0 ps in the typical and
202.4 ps in the fast (A0); 347.4, 255.0 and 202.8 ps in B0. Each view has
its own corner's delays, and nothing was changed.

Port registers: the flow's spread and sign-off's port skew
----------------------------------------------------------

The earlier records gave sign-off's port skew on R155 as 27.6 ps against
34 ps, and left it unreconciled with the flow's 11.3 ps. R156's report
gives one item a mode, corner and clock. In func and capture, where the
window is 5% of 680 ps, the widest of the 1,605 port registers stands
8.6 ps from the mean at SS (mean 658.3 ps), 7.6 ps at TT and 7.4 ps at FF.
The port clock stage of the flow found the same 1,605 registers on its own
parasitics before the last finishing stage: mean 661.5 ps and widest 11.3
ps at SS, 393.0 and 7.5 ps at FF (sign-off: 390.3 and 7.4 ps). The 27.6 ps
is the run's figure ``port_skew_ns``, the widest over every mode: in shift
the clock has 10 ns, the window is 500 ps, and the widest register is
``u_gather.g_column[3].u_chain.q[7]``, the first register of scan chain 15
(fed from ``scan_in[15]``), 27.0 to 27.6 ps before the mean. The README and
``r28-scan-order.rst`` now say so.

The A0 top's whole sign-off (R164)
----------------------------------

``signoff run signoff/kva_engine.toml --record -j 10 --out
build/signoff/kva_engine``, on R159, started at 07:42 when R163 ended::

    PASS  lock, size, design, structure, bench (16 of 16), coverage, equiv, rtl
    PASS  gatesim      24 of 24 items passed, 619 s
    PASS  mutants      2 of 2 items passed, 1219 s
    PASS  power        4 of 4 items passed, 2713 s
    PASS  placement, grid
    PASS  drc          3 of 3 items passed, 4124 s
            note: the deck ran on 680 of the die's 3400 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 4714 s
    PASS  macros, crossings (11 of 11)
    PASS  electrical   28 of 28 items passed, 6520 s
    PASS  parasitics, corners
    PASS  slack        54 of 54 items passed, 6529 s
    PASS  exceptions   3 of 3 items passed, 11453 s
    PASS  clocks       24 of 24 items passed, 11454 s
    PASS  constrained, sdc (33 of 33)
    PASS  ir           2 of 2 items passed, 12008 s
    PASS  routing      6 of 6 items passed, 12858 s
    PASS  levels, goals
    N/A   frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kva_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3 h 35 min in all (``real 214m43s``). Setup +2.20 ps at SS and hold
+8.50 ps at FF, every mode, as R156 read R155; the scan enable pin that
failed R156 reads 115.8 ps against 120 ps (func, SS) and is the worst data
pin. The widest port register stands 8.6 ps from the mean at SS (func and
capture, 1,605 registers), 7.4 ps at FF; shift's widest is 27.6 ps against
500 ps. Clock slew 30.9 ps at TT; power 413.4 mW; IR drop 1.87%; cell area
14,267.0 um2; drc and routing 0 (303,606 markers in rules that stock blocks
break too, not judged). The run's ``--record`` left ``runs/signoff.csv``
as R156 had written it: every figure that it records is the same.

Not run
-------

* No layout, ECO or flow script changed, so no layout stage, equivalence,
  scan shift or flat timing run was repeated; their figures are those of
  ``r28-scan-order.rst``.
* The tile's sign-off runs (R149, R136) were not repeated: the tiles did not
  change.
* R163's and R164's drc ran on the deck's 680 windows of 3,400 that its
  default seed draws; no other seed was run.
