Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with placement parasitics and ideal clocks unless the
record says otherwise; hold is at the same corner before any hold repair.
Area is standard-cell area without the macros. Overflow and DRC stay blank
until a level is routed. Every figure that rests on the SRAM's typical-only
view is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 8 12 9 9 9 7 6 10 22

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - R01
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r01-cell-count.rst``
   * - R02
     - tile
     - placement
     - -162.1
     - -17.7
     - 
     - 
     - 
     - 12,670
     - ``r02-tile-placement.rst``
   * - R03
     - lane
     - synthesis
     - -74
     - 
     - 
     - 
     - 
     - 4,136
     - ``r03-lane-stages.rst``
   * - R04
     - tile
     - placement
     - -110.6
     - -2.34
     - 
     - 
     - 
     - 6,761
     - ``r02-tile-placement.rst``
   * - R05
     - tile
     - placement
     - +12.8
     - 0
     - 
     - 
     - 
     - 6,690
     - ``r02-tile-placement.rst``
   * - R06
     - engine
     - placement
     - -872
     - -286
     - +10.5
     - 
     - 
     - 17,447
     - ``r04-top-placement.rst``
   * - R07
     - engine
     - placement
     - -216.2
     - -77.5
     - -3.4
     - 
     - 
     - 14,060
     - ``r04-top-placement.rst``
   * - R08
     - engine
     - placement
     - -726.6
     - -12.4
     - -3.5
     - 
     - 
     - 13,938
     - ``r04-top-placement.rst``
   * - R09
     - engine
     - placement
     - -1388
     - -17.1
     - -7.6
     - 
     - 
     - 14,280
     - ``r04-top-placement.rst``
   * - R10
     - engine
     - placement
     - -335.6
     - -45.5
     - -7.6
     - 
     - 
     - 14,668
     - ``r04-top-placement.rst``
   * - R11
     - engine
     - placement
     - -1107.9
     - -202.6
     - -7.5
     - 
     - 
     - 15,186
     - ``r04-top-placement.rst``
   * - R12
     - engine
     - placement
     - -4881
     - -1434
     - -7.6
     - 
     - 
     - 24,010
     - ``r04-top-placement.rst``
   * - R13a
     - engine
     - placement
     - -176.2
     - -67.9
     - +4.1
     - 
     - 
     - 14,492
     - ``r04-top-placement.rst``
   * - R13
     - engine
     - placement
     - +14.1
     - 0
     - -7.6
     - 
     - 
     - 14,111
     - ``r04-top-placement.rst``
   * - R14
     - engine
     - RTL, four-state
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r05-reset-xcheck.rst``
   * - R15
     - both
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r06-mutants.rst``
   * - R16
     - tile
     - routed
     - +7.1
     - 0
     - +12.0 (FF)
     - 0
     - 2 router
     - 7,223
     - ``r07-tile-route.rst``
   * - R17
     - tile
     - scan simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r08-scan.rst``
   * - R18
     - tile
     - sign-off
     - +2.3
     - 0
     - +12.0 (FF)
     - 
     - 0
     - 7,223
     - ``r09-tile-signoff.rst``
   * - R19
     - engine
     - routed
     - -199.9
     - -145.7
     - -46.3 (SS)
     - 0
     - 17
     - 15,851
     - ``r10-top-route.rst``
   * - R20
     - engine
     - flat timing
     - -199.9
     - -163.1
     - -811 (shift)
     - 
     - 
     - 
     - ``r11-flat-timing.rst``
   * - R21
     - engine
     - routed (trial)
     - -185.1
     - -228.9
     - +3.1 (FF)
     - 0
     - 0
     - 14,566
     - ``r12-top-clock.rst``
   * - R22
     - engine
     - global route (trial, stopped)
     - -266.2
     - -326.4
     - -24.5 (FF)
     - 0
     - 
     - 14,748
     - ``r12-top-clock.rst``
   * - R23
     - tile
     - rebuilt, sign-off
     - +16.3
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 7,236
     - ``r13-tile-signoff-2.rst``
   * - R24
     - engine
     - routed
     - -195.0
     - -204.2
     - +8.0 (FF)
     - 0
     - 0
     - 15,234
     - ``r12-top-clock.rst``
   * - R25
     - engine
     - routed, hold cells recovered
     - -93.6
     - -44.8
     - +8.1 (FF)
     - 0
     - 0
     - 14,935
     - ``r12-top-clock.rst``
   * - R26
     - engine
     - flat timing
     - -110.2
     - -61.9
     - -106.9 (shift)
     - 
     - 
     - 
     - ``r14-flat-timing-2.rst``
   * - R27
     - tile
     - sign-off, SIGNOFF PASS
     - +16.3
     - 0
     - +10.2 (FF)
     - 
     - 0
     - 7,236
     - ``r13-tile-signoff-2.rst``
   * - R28
     - engine
     - sign-off, SIGNOFF FAIL
     - -111.2
     - -64.6
     - -108 (shift)
     - 
     - 0
     - 14,935
     - ``r15-top-signoff.rst``
   * - R29
     - engine
     - routed, recovered, interface tap fed from the root
     - -160.4
     - -39.0
     - -89.2 (SS)
     - 0
     - 0
     - 15,341
     - ``r16-top-closure-3.rst``
   * - R30
     - engine
     - routed, scan hops into the tiles timed
     - -592.4
     - -267.0
     - -18.1 (SS)
     - 0
     - 55
     - 14,906
     - ``r16-top-closure-3.rst``
   * - R31
     - engine
     - routed, recovered
     - -154.1
     - -67.2
     - -18.1 (SS)
     - 0
     - 20
     - 14,751
     - ``r16-top-closure-3.rst``
   * - R32
     - engine
     - routed, recovered, finished
     - -69.4
     - -24.2
     - -1.3 (SS)
     - 0
     - 40
     - 15,095
     - ``r16-top-closure-3.rst``
   * - R33
     - engine
     - sign-off checks on R31, SIGNOFF FAIL
     - -146.5
     - -60.0
     - -4.7 (FF)
     - 
     - 
     - 14,751
     - ``r16-top-closure-3.rst``
   * - R34
     - engine
     - sign-off checks on R32, open
     - -56.2
     - -12.1
     - -7.0 (FF)
     - 
     - 40
     - 15,095
     - ``r16-top-closure-3.rst``
   * - R35
     - engine
     - flat timing on R32
     - -71.2
     - -24.8
     - -3.4 (FF)
     - 
     - 
     - 
     - ``r16-top-closure-3.rst``
   * - R36
     - engine
     - sign-off power and IR drop with the tiles' power, not finished
     - 
     - 
     - 
     - 
     - 
     - 15,095
     - ``r16-top-closure-3.rst``
   * - R37
     - engine
     - scan shift simulation on R32, SCAN PASS
     - 
     - 
     - 
     - 
     - 
     - 15,095
     - ``r17-top-closure-4.rst``
   * - R38
     - engine
     - routed, enable tree on real estimates, sign-off's extraction, first ECO
     - -97.8
     - -17.4
     - +7.8 (FF)
     - 0
     - 173
     - 15,529
     - ``r17-top-closure-4.rst``
   * - R39
     - engine
     - ECO without shrinking or moving cells, on R38
     - -83.9
     - -10.2
     - +4.1 (FF)
     - 0
     - 203
     - 15,706
     - ``r17-top-closure-4.rst``
   * - R40
     - engine
     - channel beside the keep-out, stopped at global route
     - 
     - 
     - 
     - 2 edges
     - 
     - 
     - ``r17-top-closure-4.rst``
   * - R41
     - engine
     - routed, recovered, ECO, finished
     - -47.3
     - -28.5
     - +5.6 (FF)
     - 0
     - 486
     - 15,188
     - ``r17-top-closure-4.rst``
   * - R42
     - engine
     - sign-off checks on R41, open
     - -46.8
     - -26.3
     - met
     - 
     - 
     - 15,188
     - ``r17-top-closure-4.rst``
   * - R43
     - engine
     - flat timing on R41
     - -42.3
     - -13.2
     - -14.6 (FF)
     - 
     - 
     - 
     - ``r17-top-closure-4.rst``
   * - R44
     - engine
     - scan shift simulation on R41, SCAN PASS
     - 
     - 
     - 
     - 
     - 
     - 15,188
     - ``r17-top-closure-4.rst``
   * - R45
     - tile
     - outline 220.32 x 110.16 um, SRAM pairs 0.074 um apart, routed
     - 
     - 
     - 
     - 0
     - 0
     - 7,364
     - ``r18-tile-outline-clock.rst``
   * - R46
     - tile
     - register tree of strong LVT buffers, SLVT SRAM branch, routed
     - +105
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 7,158
     - ``r18-tile-outline-clock.rst``
   * - R47
     - engine
     - clock entry on the south edge, west stage off the keep-out, routed
     - -35.4
     - -0.97
     - +8.2 (FF)
     - 0
     - 4,375
     - 15,269
     - ``r19-top-closure-5.rst``
   * - R48
     - tile
     - sign-off on R46, FAIL (ir 1.05%, drc 1 marker)
     - +19.8
     - 0
     - +11.2 (FF)
     - 
     - 
     - 7,049
     - ``r18-tile-outline-clock.rst``
   * - R49
     - tile
     - tree without BUFx24, route mending, routed
     - +101.5
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 7,351
     - ``r18-tile-outline-clock.rst``
   * - R50
     - engine
     - columns held back to the interface, second finishing call, routed
     - -46.0
     - -0.82
     - +7.1 (FF)
     - 0
     - 0
     - 15,363
     - ``r19-top-closure-5.rst``
   * - R51
     - tile
     - sign-off on R49, SIGNOFF PASS
     - +9.9
     - 0
     - +12.0 (FF)
     - 
     - 0
     - 7,242
     - ``r18-tile-outline-clock.rst``
   * - R52
     - tile
     - east SRAM group flush with the core, routed
     - +111.3
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 7,079
     - ``r18-tile-outline-clock.rst``
   * - R53
     - engine
     - routed on R52, recovered, ECO, finished
     - -36.6
     - -1.34
     - +7.1 (FF)
     - 0
     - 0
     - 15,208
     - ``r19-top-closure-5.rst``
   * - R54
     - tile
     - sign-off on R52, FAIL (drc 2 markers)
     - +23.5
     - 0
     - +11.5 (FF)
     - 
     - 
     - 7,079
     - ``r18-tile-outline-clock.rst``
   * - R55
     - engine
     - sign-off whole run on R53, slack and electrical open, routing and DRC not ended when written
     - -36.3
     - -1.35
     - met
     - 
     - 0
     - 15,208
     - ``r19-top-closure-5.rst``
   * - R56
     - engine
     - flat timing on R53
     - -63.4
     - 
     - -2.4 (FF)
     - 
     - 
     - 
     - ``r19-top-closure-5.rst``
   * - R57
     - both
     - scan shift simulation on R52 and R53, SCAN PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r19-top-closure-5.rst``
   * - R58
     - tile
     - B0 ECO on R52
     - +23.4
     - 0
     - +5.5 (FF)
     - 
     - 0
     - 7,083
     - ``r20-b0-eco.rst``
   * - R59
     - engine
     - B0 ECO on R53
     - -32.4
     - -0.66
     - -4.1 (FF)
     - 
     - 266
     - 15,466
     - ``r20-b0-eco.rst``
   * - R60
     - tile
     - B0 sign-off checks (slack, electrical, frozen, clocks, sdc), pass
     - +23.5
     - 0
     - +6.5 (FF)
     - 
     - 
     - 7,083
     - ``r20-b0-eco.rst``
   * - R61
     - engine
     - B0 flat timing, equivalence and tile scan
     - -59.0
     - 
     - -11.4 (FF)
     - 
     - 
     - 
     - ``r20-b0-eco.rst``
   * - R62
     - tile
     - routed, signals from M2 up
     - +23.6
     - 0
     - +9.6 (FF)
     - 
     - 0
     - 7,287
     - ``r21-closure-6.rst``
   * - R63
     - tile
     - sign-off whole run on R62, stopped: drc failed only on its stale pending row
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r21-closure-6.rst``
   * - R64
     - engine
     - east stage lagged 110 ps (BUFx4f), interface in 5 padded taps, routed
     - -35.8
     - -0.88
     - +6.9 (FF)
     - 
     - 0
     - 
     - ``r21-closure-6.rst``
   * - R64a
     - engine
     - trial: R64 with one interface tap, 6 routing threads
     - -42.9
     - -0.45
     - +7.1 (FF)
     - 
     - 1
     - 
     - ``r21-closure-6.rst``
   * - R65
     - tile
     - sign-off whole run on R62 with --record: SIGNOFF PASS
     - +21.1
     - 0
     - +9.0 (FF)
     - 
     - 0
     - 7,287
     - ``r21-closure-6.rst``
   * - R66
     - engine
     - R64a with a second recovery, repair and routing round
     - -24.5
     - -0.62
     - +8.1 (FF)
     - 
     - 1
     - 
     - ``r21-closure-6.rst``
   * - R67
     - engine
     - R66 with BUFx12f lag buffers
     - -16.9
     - -0.25
     - +8.1 (FF)
     - 
     - 66
     - 15,102
     - ``r21-closure-6.rst``
   * - R68
     - tile
     - B0 ECO on R62: 103 changed, equivalence and scan pass
     - +22.1
     - 0
     - +4.6 (FF, B0)
     - 
     - 
     - 
     - ``r21-closure-6.rst``
   * - R69
     - engine
     - R67 with a mending step after each finishing stage
     - -23.7
     - -0.24
     - +8.1 (FF)
     - 
     - 85
     - 15,102
     - ``r21-closure-6.rst``
   * - R70
     - engine
     - sign-off whole run on R69 with --record, ended by the out-of-memory killer: drc and lvs fail at the fence corner
     - -23.7
     - 
     - met
     - 
     - fail
     - 
     - ``r21-closure-6.rst``
   * - R71
     - engine
     - flat timing on R69, scan-input cut not applied (regexp fault)
     - -26.5
     - 
     - +1.4 (FF)
     - 
     - 
     - 
     - ``r21-closure-6.rst``
   * - R72
     - engine
     - flat timing on R69, scan-input cut applied
     - -26.5
     - 
     - +1.4 (FF)
     - 
     - 
     - 
     - ``r21-closure-6.rst``
   * - R73
     - engine
     - B0 ECO on R69: 1,397 changed, one moved 16.5 um, 194 router violations
     - -23.9
     - -0.33
     - +1.4 (FF, B0)
     - 
     - 194
     - 
     - ``r21-closure-6.rst``
   * - R74
     - engine
     - fences 10 um from the tiles' pin edges
     - -34.1
     - -8.08
     - +7.3 (FF)
     - 
     - 0
     - 15,164
     - ``r21-closure-6.rst``
   * - R75
     - engine
     - B0 flat timing on R73
     - -23.8
     - 
     - -4.4 (FF, B0)
     - 
     - 
     - 
     - ``r21-closure-6.rst``
   * - R76
     - engine
     - scan shift simulation on R69: SCAN PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r21-closure-6.rst``
   * - R77
     - engine
     - sign-off drc, lvs, routing on R74: lvs and routing pass, drc 1 marker
     - 
     - 
     - 
     - 
     - 1
     - 
     - ``r21-closure-6.rst``
   * - R78
     - engine
     - flat timing on R74
     - -31.9
     - -1.54
     - -1.6 (FF)
     - 
     - 
     - 
     - ``r21-closure-6.rst``
   * - R79
     - engine
     - routed, trunk hops 100 um, signals from M1 (trial from R74's placement)
     - -7.6
     - -0.018
     - +8.0 (FF)
     - 
     - 0
     - 15,050
     - ``r22-closure-7.rst``
   * - R80
     - engine
     - routed, trunk hops 100 um, signals from M2 (trial)
     - -24.4
     - -0.196
     - +8.0 (FF)
     - 
     - 0
     - 15,171
     - ``r22-closure-7.rst``
   * - R81
     - engine
     - R80 with a 25 ps margin in the repair on routes (trial)
     - -21.7
     - -0.115
     - +8.0 (FF)
     - 
     - 0
     - 15,207
     - ``r22-closure-7.rst``
   * - R82
     - engine
     - routed, flow as committed in 1d4ba5b
     - -34.0
     - -0.164
     - +6.0 (FF)
     - 
     - 0
     - 15,323
     - ``r22-closure-7.rst``
   * - R83
     - engine
     - R82's second round with touched nets priced 1.25 times (trial)
     - -23.5
     - -0.190
     - +7.4 (FF)
     - 
     - 0
     - 15,319
     - ``r22-closure-7.rst``
   * - R84
     - engine
     - routed, flow as committed (touched nets priced 1.25 times)
     - -30.0
     - -0.235
     - +7.4 (FF)
     - 
     - 0
     - 15,321
     - ``r22-closure-7.rst``
   * - R85
     - engine
     - sign-off whole run on R84, --record: SIGNOFF OPEN (slack, electrical open)
     - -29.5
     - -0.248
     - +7.3 (FF)
     - 
     - 0
     - 15,321
     - ``r22-closure-7.rst``
   * - R86
     - engine
     - B0 ECO on R84: one move 5.9 um
     - -59.6
     - -0.377
     - +2.5 (FF)
     - 
     - 0
     - 
     - ``r22-closure-7.rst``
   * - R87
     - engine
     - B0 ECO on R84, moves within 5 um
     - -52.4
     - -0.355
     - +2.5 (FF)
     - 
     - 0
     - 
     - ``r22-closure-7.rst``
   * - R88
     - engine
     - flat timing on R84
     - -30.0
     - -0.19
     - -1.2 (FF)
     - 
     - 
     - 
     - ``r22-closure-7.rst``
   * - R89
     - engine
     - B0 flat timing on R87
     - -60.7
     - -0.79
     - -4.0 (FF)
     - 
     - 
     - 
     - ``r22-closure-7.rst``
   * - R90
     - engine
     - scan shift simulation on R84: SCAN PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r22-closure-7.rst``
   * - R91
     - engine
     - routed, flow as committed, rebuilt from an empty build folder (equal to R84)
     - -30.0
     - -0.235
     - +7.4 (FF)
     - 
     - 0
     - 15,321
     - ``r23-closure-8.rst``
   * - R92
     - engine
     - routed trial: through-bus stages by the spine's register names
     - -29.5
     - -1.86
     - +8.9 (FF)
     - 
     - 
     - 14,867
     - ``r23-closure-8.rst``
   * - R93
     - engine
     - placement trial: R92 and every column tap fenced (stopped)
     - -171.2
     - 
     - 
     - 
     - 
     - 
     - ``r23-closure-8.rst``
   * - R94
     - engine
     - placement trial: R92 and the control taps fenced (stopped)
     - -171.2
     - 
     - 
     - 
     - 
     - 
     - ``r23-closure-8.rst``
   * - R95
     - engine
     - routed trial: candidate buffer and output register in the west fence (stopped after one round)
     - -78.3
     - -5.24
     - 
     - 
     - 
     - 
     - ``r23-closure-8.rst``
   * - R96
     - engine
     - routed trial: candidate output register in the west fence (stopped)
     - -151.8
     - -124.5
     - 
     - 
     - 
     - 
     - ``r23-closure-8.rst``
   * - R97
     - engine
     - routed trial: east fence by register names, output register free (stopped after one round's estimate)
     - -59.8
     - -9.86
     - 
     - 
     - 
     - 
     - ``r23-closure-8.rst``
   * - R98
     - tile
     - sign-off whole run on the rebuild: SIGNOFF PASS
     - +21.1
     - 0
     - +9.0 (FF)
     - 
     - 
     - 
     - ``r23-closure-8.rst``
   * - R99
     - engine
     - B0 ECO as committed before, on R91 (equal to R87)
     - -52.4
     - -0.355
     - +2.5 (FF, B0)
     - 
     - 0
     - 
     - ``r23-closure-8.rst``
   * - R100
     - engine
     - B0 ECO, setup repair held to the ends it degrades: 1,787 changed
     - -24.7
     - -0.184
     - +2.5 (FF, B0)
     - 
     - 0
     - 15,433
     - ``r23-closure-8.rst``
   * - R101
     - tile
     - B0 sign-off whole run, --record: SIGNOFF PASS
     - +20.9
     - 0
     - +5.9 (FF, B0)
     - 
     - 
     - 
     - ``r23-closure-8.rst``
   * - R102
     - engine
     - B0 checks on R100: changes, cell mix, equivalence, flat timing, scan
     - -46.3 (flat)
     - -0.28
     - -4.0 (FF, flat)
     - 
     - 
     - 
     - ``r23-closure-8.rst``
   * - R103
     - engine
     - B0 top release run on R100, stopped after 20 checks: slack and electrical fail
     - -24.7
     - -0.184
     - 
     - 
     - 0
     - 
     - ``r23-closure-8.rst``
   * - R104
     - engine
     - B0 top trial: slew margin 20% (6,296 changes; stopped)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r23-closure-8.rst``
   * - R105
     - engine
     - B0 top trial: hold repair under the shift constraints (nothing to repair; stopped)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r23-closure-8.rst``
   * - R106
     - tile
     - release run: SIGNOFF PASS
     - +21.1
     - 0
     - +9.0 (FF)
     - 
     - 
     - 
     - ``r24-closure-9.rst``
   * - R107
     - tile
     - B0 release run: SIGNOFF PASS
     - +20.9
     - 0
     - +5.9 (FF, B0)
     - 
     - 
     - 
     - ``r24-closure-9.rst``
   * - R108
     - engine
     - flow of ff40a36 rebuilt on this machine (equal to R91)
     - -30.0
     - -0.235
     - +7.4 (FF)
     - 
     - 0
     - 15,321
     - ``r24-closure-9.rst``
   * - R109
     - engine
     - trial: candidate output registers 43 ps later, third recovery (removed nothing)
     - -10.5
     - -0.076
     - +8.0 (FF)
     - 
     - 0
     - 15,208
     - ``r24-closure-9.rst``
   * - R110
     - engine
     - candidate output registers 43 ps later (abb62ab)
     - -10.5
     - -0.076
     - +8.0 (FF)
     - 
     - 0
     - 15,208
     - ``r24-closure-9.rst``
   * - R111
     - engine
     - trial: column 0 and 3 taps on their own column's clock (hold cells 7.4%)
     - -6.8
     - -0.007
     - +7.8 (FF)
     - 
     - 0
     - 15,350
     - ``r24-closure-9.rst``
   * - R112
     - engine
     - trial: column 0's tap on column 0's clock
     - -8.1
     - -0.034
     - +8.1 (FF)
     - 
     - 0
     - 15,313
     - ``r24-closure-9.rst``
   * - R113
     - engine
     - trial: R112 and a third recovery (2 cells resized)
     - -8.1
     - -0.028
     - +8.1 (FF)
     - 
     - 0
     - 15,313
     - ``r24-closure-9.rst``
   * - R114
     - engine
     - column 0's tap on column 0's clock (57f0404)
     - -8.1
     - -0.034
     - +8.1 (FF)
     - 
     - 0
     - 15,313
     - ``r24-closure-9.rst``
   * - R115
     - engine
     - release run on R114: SIGNOFF FAIL, slack -8.0 ps (9 ends), 1 slew pin, record
     - -8.0
     - -0.033
     - +8.1 (FF)
     - 
     - 
     - 
     - ``r24-closure-9.rst``
   * - R116
     - engine
     - B0 ECO as committed before, on R114: 1,027 cells new or resized
     - -27.8
     - -0.103
     - +2.3 (FF, B0)
     - 
     - 0
     - 
     - ``r24-closure-9.rst``
   * - R117
     - engine
     - B0 ECO with touched nets priced 25% up (6a9b593): 1,032 changed
     - -15.1
     - -0.083
     - +0.9 (FF, B0, shift)
     - 
     - 0
     - 15,366
     - ``r24-closure-9.rst``
   * - R118
     - engine
     - trial: recovery picks hold masters of any threshold voltage, both rounds (2,357 resized)
     - -6.3
     - -0.008
     - +6.9 (FF)
     - 
     - 0
     - 15,358
     - ``r25-closure-10.rst``
   * - R119
     - engine
     - trial: own threshold voltage first, others where none holds (2,190 resized)
     - -14.1
     - -0.066
     - +8.4 (FF)
     - 
     - 0
     - 15,283
     - ``r25-closure-10.rst``
   * - R120
     - engine
     - trial: other threshold voltages in the second round only
     - -8.2
     - -0.036
     - +8.1 (FF)
     - 
     - 0
     - 15,313
     - ``r25-closure-10.rst``
   * - R121
     - engine
     - trial: other threshold voltages on port paths in round 1; slew mending by repair (-53.6 after it)
     - -10.6
     - -0.017
     - +6.3 (FF)
     - 
     - 0
     - 15,284
     - ``r25-closure-10.rst``
   * - R122
     - engine
     - slew mending stage: one buffer halfway along each data net over the limit (184eb72)
     - -8.1
     - -0.034
     - +8.1 (FF)
     - 
     - 0
     - 15,313
     - ``r25-closure-10.rst``
   * - R123
     - engine
     - whole run with --record on R122: SIGNOFF FAIL (electrical: stale row; levels); slack open
     - -8.0
     - -0.033
     - +8.1 (FF)
     - 
     - 
     - 15,313
     - ``r25-closure-10.rst``
   * - R124
     - engine
     - B0 ECO on R122 with mending (R124a: as first written; R124b: drivers and B0 limit)
     - -28.7
     - -0.092
     - +2.5 (FF, B0)
     - 
     - 0
     - 
     - ``r25-closure-10.rst``
   * - R125
     - engine
     - B0: second ECO round on the first round's routes, one mending pass
     - -15.8
     - -0.081
     - +2.3 (FF, B0)
     - 
     - 0
     - 
     - ``r25-closure-10.rst``
   * - R126
     - engine
     - B0: two rounds with 10 ps in hand, two mending passes (7101def): 1 pin over 80 ps
     - -18.5
     - -0.085
     - +0.9 (FF, B0, shift)
     - 
     - 0
     - 15,383
     - ``r25-closure-10.rst``
   * - R127
     - tile
     - whole run in the default folder: SIGNOFF PASS, 29 passed
     - +21.1
     - 0
     - +9.0 (FF)
     - 
     - 
     - 7,287
     - ``r25-closure-10.rst``
   * - R128
     - engine
     - --only levels on R122 after R127: PASS (partial run)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r25-closure-10.rst``
   * - R129
     - tile
     - whole run in the default folder on the tile rebuilt with the mended assertions: SIGNOFF PASS, 29 passed
     - +21.1
     - 0
     - +9.0 (FF)
     - 
     - 0
     - 7,287
     - ``r26-interface-faults.rst``
   * - R130
     - engine
     - layout on the RTL that mends the three interface faults, flow unchanged
     - -13.1
     - -0.038
     - +7.8 (FF)
     - 
     - 0
     - 15,516
     - ``r26-interface-faults.rst``
   * - R131
     - engine
     - trial: each column's control tap fenced under its pins; stopped after the first ECO round
     - -199.5 (after the tree)
     - 
     - 
     - 
     - 
     - 
     - ``r26-interface-faults.rst``
   * - R132
     - engine
     - B0 ECO on R130: 440 hold misses at column 0's tap, candidate bus -59.8 ps
     - -59.8
     - -0.788
     - -21.7 (FF, B0)
     - 
     - 0
     - 
     - ``r26-interface-faults.rst``
   * - R133
     - engine
     - trial: the outer columns' taps fenced
     - -37.1
     - -0.274
     - +8.9 (FF)
     - 
     - 0
     - 15,463
     - ``r26-interface-faults.rst``
   * - R134
     - engine
     - through-bus stages found by name, control bus fenced with them (8bd361e)
     - -5.5
     - -0.030
     - +6.0 (FF)
     - 
     - 0
     - 15,013
     - ``r26-interface-faults.rst``
   * - R135
     - engine
     - sign-off's function checks on the new RTL and bench: 5 passed (partial run)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r26-interface-faults.rst``
   * - R136
     - tile
     - B0 tile's whole run: SIGNOFF PASS, 30 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r26-interface-faults.rst``
   * - R137
     - engine
     - B0 ECO on R134: 916 changed, 1 pin over 80 ps
     - -5.7
     - -0.035
     - +1.5 (FF, B0, shift)
     - 
     - 0
     - 15,061
     - ``r26-interface-faults.rst``
   * - R138
     - engine
     - whole run with --record on R134: killed by the kernel for memory during drc, 12 checks passed before it, no verdict
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r26-interface-faults.rst``
   * - R139
     - engine
     - B0 top on R137 beside R138, every check but function and drc: 8 passed, stopped at grid
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r26-interface-faults.rst``
   * - R140
     - engine
     - on R134 with --record, every check but the function checks and drc, alone: slack open (-5.5 ps, 11 ends), 13 passed, 10 still running when recorded
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r26-interface-faults.rst``
   * - R141
     - engine
     - threshold-voltage swap on R134's finished routes: 42 hold cells to LVT; flow setup -1.9 ps (axi_rready only)
     - -1.9
     - -0.002
     - +6.0 (FF)
     - 
     - 0
     - 15,013
     - ``r27-vt-swap.rst``
   * - R142
     - engine
     - whole sign-off run with --record on R141: SIGNOFF FAIL, 27 passed; clocks (port skew 35.3 ps > 34 ps) and levels failed; slack +2.96 / +6.07 ps
     - +3.0
     - 0
     - +6.1 (FF)
     - 
     - 0
     - 15,013
     - ``r27-vt-swap.rst``
   * - R143
     - engine
     - B0 ECO on R141, two mending passes: 4 pins over 80 ps left
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``r27-vt-swap.rst``
   * - R144
     - engine
     - B0 ECO on R141 with a third mending pass and the slew swap: setup +2.8 ps, hold +0.9 ps (FF, 10 ps unc.), 0 pins over 80 ps, 916 changed
     - +2.8
     - 0
     - +0.9 (FF, B0)
     - 
     - 0
     - 15,061
     - ``r27-vt-swap.rst``
   * - R145
     - engine
     - scan shift of the A0 engine R141: SCAN PASS, 89,057 flops
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r27-vt-swap.rst``
   * - R146
     - engine
     - scan shift of the B0 engine R144: SCAN PASS, 89,057 flops
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r27-vt-swap.rst``
   * - R147
     - engine
     - flat timing of R141 (as R134) and of the B0 engine R144 (setup -12.2 ps, hold -20.7 ps on port paths)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r27-vt-swap.rst``
   * - R148
     - engine
     - B0 top sign-off on R144, started twice beside other runs: both stopped by the memory guard
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r27-vt-swap.rst``
   * - R149
     - tile
     - whole sign-off run on the current RTL: SIGNOFF PASS, 29 passed
     - +21.1
     - 0
     - +9.0 (FF)
     - 
     - 0
     - 7,287
     - ``r27-vt-swap.rst``
   * - R150
     - engine
     - port register clock stage on R141's flow: 5 clock buffers, 5 hold buffers; port spread 22.5 ps by the flow's reading; flow setup -1.9 ps
     - -1.9
     - -0.002
     - +8.0 (FF)
     - 
     - 0
     - 15,014
     - ``r27-vt-swap.rst``
   * - R151
     - engine
     - B0 ECO on R150: setup +1.0 ps, hold +1.3 ps (FF, 10 ps unc.), 1 pin over 80 ps, 926 changed
     - +1.0
     - 0
     - +1.3 (FF, B0)
     - 
     - 0
     - 15,063
     - ``r27-vt-swap.rst``
   * - R152
     - engine
     - sign-off clocks, slack and electrical on R150: slack and electrical pass, clocks running when recorded
     - +3.1
     - 0
     - +7.7 (FF)
     - 
     - 
     - 
     - ``r27-vt-swap.rst``
   * - R153
     - engine
     - scan shift of R150 and of the B0 engine R151: SCAN PASS, 89,057 flops each
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r27-vt-swap.rst``
   * - R154
     - engine
     - bench with the reset window run (--only bench): 16 of 16 items
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r27-vt-swap.rst``
   * - R155
     - engine
     - layout from detailed placement: scan chains by clock leaf, HB cells out of placement's setup repair; hold cells 3.53%
     - +3.0
     - 0
     - +8.4 (FF)
     - 
     - 0
     - 14,267
     - ``r28-scan-order.rst``
   * - R156
     - engine
     - whole sign-off on R155: SIGNOFF FAIL, 28 passed (slack, clocks, drc, lvs, routing among them), electrical failed on one scan enable pin at 122.8 ps
     - +2.2
     - 0
     - +8.5 (FF)
     - 
     - 0
     - 14,267
     - ``r28-scan-order.rst``
   * - R157
     - engine
     - B0 ECO on R155: setup +3.5 ps, hold +0.7 ps (FF, 10 ps unc.), 4 pins over 80 ps, 878 changed
     - +3.5
     - 0
     - +0.7 (FF)
     - 
     - 0
     - 14,316
     - ``r28-scan-order.rst``
   * - R158
     - engine
     - B0 trial: larger drivers for R157's four pins; rerouting left three over (93.4 ps worst); not adopted
     - +3.5
     - 0
     - +0.7 (FF)
     - 
     - 0
     - 
     - ``r28-scan-order.rst``
   * - R159
     - engine
     - slew swap with scan_en switching on R155: one enable buffer RVT to SLVT, 122.9 to 115.8 ps; flat timing, equivalence and scan pass
     - +3.0
     - 0
     - +8.4 (FF)
     - 
     - 0
     - 14,267
     - ``r28-scan-order.rst``
   * - R160
     - engine
     - B0 ECO on R159: setup +1.9 ps, hold +0.4 ps (FF, 10 ps unc.), no pin over 80 ps, 876 changed
     - +1.9
     - 0
     - +0.4 (FF)
     - 
     - 0
     - 14,315
     - ``r28-scan-order.rst``
   * - R161
     - engine
     - sign-off electrical and slack on R159 (--only): electrical 28 of 28, slack 54 of 54
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r28-scan-order.rst``
   * - R162
     - both
     - CI (.ci/run) from a fresh clone of ffd0aec: make ci passed in 1,671 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r28-scan-order.rst``
   * - R163
     - engine
     - whole sign-off of the B0 top R160 with --record: SIGNOFF PASS, 30 passed; setup +0.99 ps at SS, hold +3.14 ps at FF (10 ps unc.)
     - +1.0
     - 0
     - +3.1 (FF)
     - 
     - 0
     - 14,315
     - ``r29-top-signoff.rst``
   * - R164
     - engine
     - whole sign-off of the A0 top R159 with --record: SIGNOFF PASS, 29 passed; setup +2.20 ps at SS, hold +8.50 ps at FF
     - +2.2
     - 0
     - +8.5 (FF)
     - 
     - 0
     - 14,267
     - ``r29-top-signoff.rst``
