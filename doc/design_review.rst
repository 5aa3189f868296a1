Design review
=============

The plan was worked through by concrete cases before design started: normal
traffic, limits and errors, mode changes, and the timing, area and power
budgets. A second pass over the plan added the cases marked SR, and the
changes to the clock plan during closure were reviewed the same way (CR). Each
row gives
the case that failed, its severity, the change made and the test or run that
covers it. Where the covering run does not exist yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - critical
     - Two lanes and ``n`` = 512. The next microbatch starts at cycle 513
       while the own-token value of the previous one is still needed at about
       526, and its staging buffer already holds the microbatch after. At a
       user change the last tokens also pick up the new bank, length and
       reciprocal.
     - A staging buffer is refilled only from ``S + n + 24`` of the microbatch
       that used it. Every token carries its microbatch tag (buffer, bank,
       length, reciprocal, lane mask).
     - Bench run ``user_change`` (``n`` = 512, 100, 512, back to back); RTL
       assertion on staging writes.
   * - DR-2
     - major
     - One 256-bit result port cannot deliver two or three lanes by ``n + 24``
       if the lanes are read one after the other from a shared register.
     - A tile drives lane ``j`` at ``S + n + 22 + j``. Each column tap holds
       one register per lane and tile, and the result chain drains them.
     - RTL assertion on the result slots at the tile's port; bench checks
       every result.
   * - DR-3
     - major
     - A bank refill that starts only when its last microbatch ends makes each
       user take the memory latency plus 2,056 cycles, so eight candidates per
       user become fetch-bound.
     - Read requests are issued ahead with ``axi_rready`` held low until the
       bank is released, which happens when its last value read has issued.
     - Bench run ``workload`` at 150 cycles of read latency
       (``candidates_per_kcycle``); RTL assertion that no bank is written while
       it is read.
   * - DR-4
     - critical
     - ``res_ready`` low for 10 us while starts continue: any finite buffer
       overflows and results are overwritten silently.
     - A microbatch starts only with output-buffer credit for its
       ``4 * LANES`` beats. The buffer holds two microbatches.
     - Bench run ``stall``; RTL assertion on buffer overflow.
   * - DR-5
     - minor
     - Registers at every column tap and on both sides of the keep-out give 10
       cycles to the farthest SRAM write, against the 8 that the bank-full count
       assumes.
     - Two through-bus registers beyond the port register, branch registers at
       the taps. The bank-full count equals the farthest tile's latency as
       built.
     - RTL assertion from each read handshake to the farthest second-half
       write (six edges as built); placed timing of the spine (run R13).
   * - DR-6
     - critical
     - User A (``n`` = 512) then user B (``n`` = 1): B's result is ready before
       A's is gathered and overwrites it. Short histories overlap the result
       chain.
     - Starts are spaced so that two gathers are at least ``4 * LANES`` cycles
       apart.
     - Bench run ``short`` (``n`` = 1, 2, 3, 7, 33, 511, 512 mixed).
   * - DR-7
     - critical
     - ``rst_n`` alone in mid-traffic: read beats left in the interconnect are
       counted for the next user, a cut candidate rotates later heads, and
       registered handshake outputs stay high after ``rst_n`` falls.
     - ``rst_n`` also resets the AXI4 port and both streams (integration
       rule). ``cand_last`` frames candidates. The reset synchronizer gates the
       four handshake outputs at once.
     - Bench runs ``reset_core`` and ``reset_apb``; bench assertion that no
       handshake completes while ``rst_n`` is low.
   * - DR-8
     - major
     - A bias write in the middle of a microbatch mixes old and new entries
       across tokens, differently from run to run.
     - Bias writes are refused with ``apb_pslverr`` while a microbatch is in
       flight.
     - Bench run ``bias``.
   * - DR-9
     - minor
     - ``pclk`` unclocked in capture; in shift the hop from the ``pclk``
       segment into a tile chain misses hold by about 150 ps if the clocks are
       unrelated.
     - ``pclk`` is defined in every mode and related to ``clk`` in shift, with
       a lockup latch at each end of the ``pclk`` segment.
     - Sign-off timing in ``shift`` and ``capture`` at both levels (runs R27,
       R34); the scan shift simulations of the tile and of the engine.
   * - DR-10
     - critical
     - A scan flop stage at SS needs 814 ps for 600 ps of logic.
     - The stage budget is about 470 ps. The bias joins the adder tree and the
       lane latency is counted from the tile's pin.
     - Placed timing at SS within 5% of the period: tile +12.8 ps (run
       R05), top +14.1 ps (run R13).
   * - DR-11
     - major
     - The macro's Liberty charges its clock energy on every edge, so an
       ungated SRAM draws 4.1 mW against a 3 mW budget.
     - Every SRAM clock is gated by its access enable (``kva_sram``).
     - The clock gates in the tile's netlist; sign-off power: 48.9 mW for the
       tile, 30.5 mW of it in its SRAMs, an estimate on the SRAM's typical view
       (run R23).
   * - DR-12
     - major
     - B0 allows 1,440 changed instances in a 36,000-cell tile, but hold fixes
       within 5 ps of the A0 limit and nets between 80 and 120 ps all fail B0.
     - A0 repairs slew to 85 ps and hold with 8 ps of margin, and every run
       record counts the B0 exposure.
     - The B0 exposure check on both routed levels (``make b0-exposure``, in
       CI): tile 51 against a budget of 2,092 (run R23). The B0 ECO itself is
       not run yet.
   * - DR-13
     - major
     - Sign-off's ``utilisation_pct`` counts the macros and reads about 82% for
       a tile sized to 63% of the free area.
     - Utilization is defined as cell area over the core less the macros. The
       floorplan check prints both readings.
     - Floorplan check in CI, which prints both readings (61.3% and 80.9%
       on the placed tile).
   * - DR-14
     - minor
     - A history base such as 0x10040 makes every 4 KB burst cross a page.
     - The base register holds address bits 39:12 only. A write with low bits
       set is refused with ``apb_pslverr`` and ``ERR.desc_align``.
     - Bench run ``errors``.
   * - SR-1
     - critical
     - A dropped candidate or a missing ``cand_last`` shifts every later
       candidate onto the wrong user's history, since the stream carries no
       user boundary.
     - ``cand_user_last`` ends a user, also on a dropped candidate.
       ``res_user_last`` marks the user's last result. A count mismatch sets
       ``ERR.cand_count``.
     - Bench run ``errors``.
   * - SR-2
     - major
     - The top leaves reset up to four cycles before the tiles, so a query can
       be accepted while the tile behind it is still in reset.
     - The top's logic and its handshakes stay in reset until the tiles'
       delayed reset is released.
     - Bench run ``reset_core`` with a transfer offered in the first cycle
       after release; RTL assertion.
   * - SR-3
     - major
     - A descriptor with a count of 0 fills a bank that no microbatch ever
       releases.
     - A count of 0 is refused at the push like an ``n`` out of range.
     - Bench run ``errors``.
   * - SR-4
     - major
     - Candidate data reaches a near tile before a padded start and overwrites
       the query about to be used.
     - Candidate writes and starts both name the staging buffer
       (``cand_buf``, ``mb_buf``).
     - Bench runs ``short`` and ``random``; RTL assertion on staging writes.
   * - SR-5
     - major
     - A push that fails with ``apb_pslverr`` during a core reset can still be
       taken by the core after the reset, so a retry queues the user twice.
     - The core side holds its reset indication until the APB side has
       acknowledged it and withdrawn the request.
     - Bench run ``reset_apb``.
   * - SR-6
     - major
     - The top's IR-drop analysis has no current for the tiles, so the 2% check
       could pass while the SRAM load alone is 192 mW.
     - The top's power analysis gives each tile its own signed-off power,
       SRAMs included (48.9 mW), since the tile's timing view carries none.
     - Top-level IR drop in the top's sign-off. With each tile's 48.9 mW
       (409 mW in all) it reads 1.74% on VDD and 1.40% on VSS (run R42),
       against 0.33% and 0.38% for the top's own 17.9 mW alone (run R34).
   * - CR-1
     - major
     - With ``clk`` on the west edge at spine height, the trunk runs 520 um
       east to its feed point and back, and the top's registers clock about
       850 ps down the tree at SS. The port budgets count from the mean
       register clock, so the 5% derate on both clock paths takes about 10%
       of that, 85 ps, from the 320 ps window of an AXI input (R42: setup
       -46.8 ps on ``axi_rdata``).
     - ``clk`` enters on the south edge below the channel between the middle
       columns and climbs straight to the feed point; the tile's register
       tree is built from strong buffers (CR-2).
     - Runs R47 and R48: insertion at the tiles' pins and the top's
       registers at SS and FF, and the AXI inputs' slack.
   * - CR-2
     - minor
     - The tile's register tree from the tree builder's own cells reaches the
       registers at 343 ps at SS, and the top balances its registers to that.
       With strong LVT buffers it reaches them at 220 ps, and the SRAM branch,
       five cells from the clock pin, then leads the registers by 11 ps
       instead of about 100 ps. With BUFx24 in the tree, two of them in one
       SRAM channel took the tile's static drop to 1.05%.
     - The register tree is built from BUFx16f and BUFx12f in LVT and the SRAM
       branch from SLVT cells: registers at 243 to 258 ps, SRAM clocks at
       about 152 ps, padded to a lead of about 100 ps.
     - Runs R46 to R49; the tile's sign-off R54 (setup +23.5 ps, IR drop
       0.99%).
   * - CR-3
     - major
     - The interface region's clock tap hangs a trunk hop beyond column 0 and
       drives a tree over the whole west edge. Once the columns came earlier
       (CR-1), its registers clocked 36 ps after the columns at both corners,
       which moves the AXI and stream windows against the mean.
     - The column taps are held back by the interface's lag with clock pads,
       before the interface tap is padded to the columns.
     - Run R47: interface and column registers at SS and FF after the tree.
   * - CR-4
     - minor
     - The plan routes the tile's signals from M1. The router then leaves
       patches of its own on M1 at cell pins, where the deck wants each V0
       exactly as wide as its M1 (V0.M1.AUX.3): sign-off found 2 markers in
       its sampled windows (R54) while the router's checker found none.
     - Signal wires start at M2; M1 keeps the rails and the cells' pins, and
       the tile's stack still ends at M6. The floorplan check takes M1 or M2
       as the lowest signal layer and fails on M3.
     - Run R62 (0 router violations, 63.1% routed utilization) and the tile's
       sign-off R65: drc clean, SIGNOFF PASS.
   * - CR-5
     - major
     - The plan puts the through-bus's west stage in column 0 and its east
       stage in column 2, so their clock paths part at the trunk's feed
       point. The 5% derates on the parted paths, about 600 ps each at SS,
       take about 75 ps from the 378 um hop between them, which no common
       path gives back; R53 read this as 110 ps of skew between the column
       trees, but the two stages clock within 20 ps of each other nominally.
     - The east stage clocks later than the west stage by levels of strong
       buffers in front of its clock pins, 110 ps at SS; its own outputs
       had 240 ps to spare. A first build with weak buffers there left its
       clock wires at 280 ps (R66).
     - Runs R64, R66 and R67: the hop's slack and the clock slew at the
       east stage's registers.

The M7 layer runs vertically, so only M6 crosses the keep-out east to west.
With M4 and M6 in the strips beside it, about 2,190 tracks carry about 1,400
spine wires (64%).
