R28: first whole sign-off of the top
====================================

``signoff run signoff/kva_engine.toml -j 6`` on the recovered top of R25 and
the tile of R23, 163 minutes with other runs beside it. The tile's whole run
(R27) had passed, so the levels check passed. Verdict::

    PASS  lock size design structure bench coverage rtl equiv gatesim mutants
          lvs placement grid parasitics corners drc macros exceptions clocks
          sdc routing levels
    FAIL  crossings    7 of 11 items passed
    FAIL  electrical   18 of 28 items passed
            fail slew/func/SS: 2557 pins over; worst load_slew104249/A 0.4164 ns,
                 u_gather...u_half.q[249]$_DFF_P_/SE 0.4147 ns (at most 0.12)
            fail port_buffers: apb_penable, apb_psel, presetn, scan_in[0], scan_in[1]
    FAIL  slack        47 of 54 items passed
            fail setup/func/SS: -0.11124 ns, res_ready to u_gather.res_data[84];
                 1142 of 45251 endpoints miss
            fail hold/func/FF: -0.003737 ns, fetch_west_valid to
                 g_fetch_tap[1].branch_pair[0]; 1 endpoint
            fail hold/shift/SS: -0.108 ns, scan_in[1] to u_gather.res_data[12]/SI
    FAIL  constrained  pclk to clk: no bound on the paths to gen_tile[0].u_tile/scan_in[0]
    FAIL  power        the workload runs pclk at 2.5 ns, func signs it off at 10 ns
    ERROR ir           the workload's power is not known
    ERROR record       runs/signoff.csv has no row for kva_engine
    OPEN  goals        bench_candidates_per_kcycle 1.949 (listed)
    SIGNOFF FAIL kva_engine (not signed off): 22 passed

Diagnosis and what each miss needs:

* slack: the setup misses are those of R25 and R26, seen through the port
  budgets; the shift hold misses are the scan-input paths that the flow's
  functional-mode repair does not see. Both need the clock and repair work
  listed in R21 to R25.
* electrical: the scan enable's tree, held constant by case analysis, was not
  buffered for slew at the top (the flow's own slew report skips constant
  nets); it needs a buffered line like ``test_mode``'s. Five ports meet logic
  without a buffer.
* crossings and constrained: the configuration has been amended with the
  crossings this run found; the lockup hop needs its bound in the functional
  and capture constraints. Not run again.
* power and ir: the workload bench must run ``pclk`` at the signed-off 10 ns
  (``power.workload``), so the top's IR drop with each tile's power (SR-6) is
  still not computed.
* record: a ``--record`` run of the top is still to be made.

Every miss stands in ``signoff/pending`` under ``kva_engine:CHECK:*``.
