R141 to R154: the threshold-voltage swap, the top's sign-off, the port register clocks
======================================================================================

The routed top R134 missed setup at SS by 5.5 ps in sign-off (R140) at 11
AXI read data registers, each behind a port buffer and a string of hold
cells that the fast corner needs. Sign-off's own timing gave those ends 11
to 17 ps of hold at FF. A hold cell of a lower threshold voltage is faster
at both corners, but it gains about two to four times as much at SS as it
loses at FF, and it has the same outline and pins as the cell it replaces,
so the routes stand. This record covers the stage that does that swap, the
top's whole sign-off run on it, and the B0 ECO laid again on the new A0
top. Every run was made on this machine at 8 routing threads for the A0 top
and 4 for the B0 ECO.

The swap stage (R141)
---------------------

``flow/top/vt_swap.tcl`` runs after the top's last finishing stage
(``6_9_finish``) on its extracted routes and writes ``final``. For each end
under +3 ps at SS it tries every combinational cell of the end's worst path
one flavor faster (RVT to LVT, LVT to SLVT), keeps the swap that gains most
as long as every path through the cell keeps 10 ps of hold at FF (8 ps, the
flow's hold margin, for an end that can't reach the target otherwise), and
repeats until the end reaches the target. Clock-tree cells, registers and
the held port buffers are left alone. Two trials on a copy of R134 shaped
it: one that let clock buffers on a reset-to-output path be swapped moved
every register behind ``clkbuf_0_clock_tap_interface`` and left 424 new
ends under the target, and one with one floor of 10 ps left three AXI ends
short.

``make layout`` on the R134 databases, starting from the swap stage:

=========================  =========================  =========================
figure (flow, extracted)   R134                       R141
=========================  =========================  =========================
setup at SS                -5.5 ps, TNS -29.8 ps      -1.9 ps, TNS -1.9 ps
AXI read data ends         11 under 0 ps              every one +3.0 ps or more
hold at SS / FF            +18.7 / +6.0 ps            +18.7 / +6.0 ps
cells swapped              none                       42 (RVT to LVT)
cell area                  15,012.9 um2               15,012.9 um2
=========================  =========================  =========================

The 42 cells are 15 HB3, 9 HB1 and 7 HB2 hold cells and 11 BUFx2 and BUFx4
hold buffers on the AXI read data and candidate input paths; the worst end,
``beat_data[466]``, went from -5.5 to +10.5 ps with two swaps and keeps 12.0
ps of hold at FF. ``final.def`` and ``final.v`` are ``0a45c611...`` and
``4cd422bc...``; the stage gave the same checksums when it was run again.

The one end the flow still reads under zero is ``axi_rready`` (-1.9 ps): a
path from the core reset synchronizer through cells that are all SLVT
already and the held output buffer. The flow's port budgets take as their
reference the register nearest the mean arrival when the constraints are
read (``u_gather.g_column[2].u_chain.q[48]``, 640 ps at SS), and sign-off
takes another (``u_gather.g_slot[1].g_beat[0].g_half[0].u_half.q[115]``,
740 ps); sign-off's timing of R134 lists this output's worst setup at +80.3
ps, under its maximum delay budget. The flow's row for the routed top in
``signoff/pending`` now names that end.

The project's checks on R141: equivalence of the last netlist with the RTL
EQUIVALENT (9.7 s), router markers 0, the slack gate OPEN on its row
(-1.9 ps), B0 exposure 127 + 382 = 509 of 2,106 (PASS), SLVT 16.88%, hold
cells 7.48% (listed; the swap moves no area).

The top's whole sign-off run (R142)
-----------------------------------

``signoff run signoff/kva_engine.toml --record -j 10 --out
build/signoff/kva_engine`` on R141 and the tile of R129, with the B0 ECO, the scan simulations and
flat timing running beside it, 12,958 s::

    PASS  slack        54 of 54 items passed, 5440 s
    PASS  drc          3 of 3 items passed, 3116 s
    PASS  routing      6 of 6 items passed, 12958 s
    FAIL  clocks       22 of 24 items passed, 9803 s
            fail port_skew/func/SS/clk: 0.035346 ns (at most 0.034),
              reset_trunk[1]$_DFF_P_/CLK at 0.6542, mean 0.6896; 5 of 1605
              port registers over
            fail port_skew/capture/SS/clk: the same
    FAIL  levels       0 of 1 items passed, 0 s
            fail kva_tile: build/signoff/kva_tile/report.json says PASS, but
              changed since: rtl/top/kva_axi_reader.sv, rtl/top/kva_sched.sv
    SIGNOFF FAIL kva_engine (not signed off): 27 passed; failed: clocks, levels

Setup is met at every corner and mode (+2.96 ps at SS, at
``beat_data[91]``) and hold too (+6.07 ps at FF). Passed besides: lock,
size, design, structure, bench (15 of 15), coverage, equiv, rtl, gatesim,
mutants, lvs, crossings, placement, grid, electrical (28 of 28), parasitics,
corners, macros, power (413.4 mW), exceptions, constrained, sdc, ir and
goals. The run wrote the top's row of ``runs/signoff.csv`` (setup +0.00296
ns, hold +0.00606 ns, 15,013 um2, 413.4 mW, 2.088 m of wire), which
replaces R123's.

Clocks: the registers on port paths must clock within 5% of the period (34
ps) of their mean. The five registers of the reset trunk (``reset_trunk``,
``core_released``, ``reset_column[0]``) drive the core reset that gates
``axi_rready``, ``axi_arvalid`` and ``cand_ready``, so they are port
registers, and they hang on two leaves of column 0's clock tap beside them,
which clock 35.3 ps before the mean at SS. R134 has the same clock tree, so
R140 would have found the same had it reached the check; R123 passed it on
R122. Levels: the tile's last whole run (R129) was made before the reader
and scheduler changes of ``77850a8`` and ``67cbe75``, two files of which are
in the tile's sign-off view of the RTL, so it no longer counts.

The B0 ECO on R141 (R143, R144)
-------------------------------

``make b0-top`` on the new A0 top ran the ECO's two rounds and two mending
passes as before (R143). Before the swap stage the top read -18.3 ps at SS
at a tile's candidate input (``gen_tile[1].u_tile/cand_data[117]``), behind
a buffer that the ECO had added; the swap brought it to +6.4 ps with two
cells. The second mending pass's routes, though, left 4 data pins over 80
ps, two of them at 110 ps on nets round the spot in the spine where the
pass had put its buffers (x 330 to 395 um, y 180 to 205 um). A third
mending pass (R144) buffered those four, and its routes left two others at
83.2 and 82.6 ps. The slew swap stage (``flow/b0/slew_swap.tcl``) takes
such a pin's driver one flavor faster: ``load_slew69304`` (LVT to SLVT) and
``rebuffer71748`` (RVT to LVT) bring them to 75.3 and 73.9 ps.

=========================  =========================  =========================
B0 top (B0 reports)        R137 (on R134)             R144 (on R141)
=========================  =========================  =========================
setup at SS                -5.7 ps, 13 ends           +2.8 ps
hold at FF, 10 ps unc.     +2.0 func, +1.5 shift      +0.9 func, +1.3 shift
data pins over 80 ps       1                          0
changed instances          916 (budget 2,106)         916 (budget 2,106)
largest move               2.26 um                    2.64 um
hold cells / SLVT          7.46% / 16.80%             7.46% / 16.80%
=========================  =========================  =========================

The flow's own multi-corner reading of R144 keeps ``axi_rready`` at -3.6
ps, on the same port reference as in A0. The B0 engine's netlist is
EQUIVALENT to the RTL, and the B0 tile (unchanged since R136) too.

On R144 the B0 engine's scan shift simulation passed (R146: ``SCAN PASS 16
chains, 89057 flops and 2 lockup latches``, 77 minutes), as did the A0
engine's on R141 (R145, the same figures). Flat timing (R147) gave the A0
engine R141 the figures of R134 (setup -9.4 ps at SS on ``axi_rready``, hold
-12.5 ps at SS and -17.2 ps at FF on port paths) and the B0 engine R144
setup -12.2 ps at SS on ``axi_rready``, hold -20.7 ps at SS (``res_ready``
to the output buffer) and -19.6 ps at FF (AXI read data), against -9.2 and
-17.3 ps on R137; the rows in ``signoff/pending`` carry the new figures.

The B0 top's sign-off (R148) was started twice beside other runs, and the
project's memory guard stopped it both times, once with the A0 top's run in
its routing check (R148a, after design, size and structure had passed) and
once beside the A0 top's new layout and the tile's run (R148b, ``--only``
the layout and timing checks, after lock, size, structure, equiv and rtl
had passed). The B0 top has no sign-off run of its slack, electrical or
layout checks on R144.

The port register clocks (R150, R152)
-------------------------------------

``flow/top/port_clock.tcl`` runs on the last mending stage, before the
finish. It finds the registers on port paths of ``clk`` (the ends of paths
from the inputs and the starts of paths to the outputs: 1,605, as sign-off
counts them), takes each one's arrival halfway between its early and late
arrival at each corner (654.2 ps for ``reset_trunk[1]`` at SS, as sign-off
reads it), and gives each register that clocks earlier than the window less
10 ps a BUFx2 SLVT clock buffer beside it; hold is then repaired behind
them. Its mean over the port registers reads 695.5 ps at SS, 6 ps over
sign-off's 689.6, so it puts the trunk at -41.2 ps where sign-off has -35.3.

Two trials on a copy of R141 came first. Moving the five registers onto
the interface tap's leaves, the nearest ones that clock near the mean, made
them 33 to 37 ps later: the port spread fell to 19.8 ps, but the outputs
that the core reset gates lost that much setup in the flow (``axi_rready``
-55.7 ps) and the scan inputs of the moved registers needed hold buffers. A
first version also picked a leaf behind a clock gate, which would have
clocked the reset trunk only while that gate was open; the stage now keeps
to leaves that buffers alone join to ``clk``.

``make layout`` from the new stage on (R150):

=========================  =========================  =========================
figure (flow, extracted)   R141                       R150
=========================  =========================  =========================
reset trunk from the mean  -41.2 ps SS, -28.3 ps FF   -22.6 ps SS, -17.8 ps FF
widest port register       41.2 ps                    22.5 ps SS, 17.7 ps FF
setup at SS                -1.9 ps (axi_rready)       -1.9 ps (axi_rready)
hold at FF                 +6.0 ps                    +8.0 ps
cells added / resized      none                       10 / 7
cells swapped (Vt)         42                         51
router violations          0                          0
=========================  =========================  =========================

The stage added the five clock buffers and five hold buffers and resized
seven cells; the swap stage after it took 51 cells to LVT. ``final.def``
and ``final.v`` are ``7bd207cc...`` and ``769bc1ce...``. Equivalence of the
netlist with the RTL: EQUIVALENT. Hold cells 7.48%, SLVT 16.88%. B0
exposure 127 nets over 80 ps and 365 hold ends under 10 ps, 492 of 2,106
(PASS).

Sign-off's own reading of the clock stage's work is R152: ``signoff run
signoff/kva_engine.toml --only clocks,slack,electrical -j 4 --out
build/signoff/kva_engine.r150`` on R150, started alone beside the scan
simulations::

    PASS  electrical   28 of 28 items passed, 3526 s
    PASS  slack        54 of 54 items passed, 3529 s

Setup +3.1 ps at SS and hold +7.7 ps at FF in every mode, from the run's
timing reports. The clocks check, which waits for the constraint audits,
was still running when this record was written; its result goes in the
next record.

The tile's whole run (R149)
---------------------------

``signoff run signoff/kva_tile.toml -j 6`` in the default folder, on the
tile of R129 and the current RTL: ``SIGNOFF PASS kva_tile: 29 passed``,
record passing against the tile's row (16 of 16 figures). The top's levels
check reads this run.

The B0 ECO on R150 (R151)
-------------------------

``make b0-top`` on R150 (the B0 tile unchanged):

=========================  =========================  =========================
B0 top (B0 reports)        R144 (on R141)             R151 (on R150)
=========================  =========================  =========================
setup at SS                +2.8 ps                    +1.0 ps
hold at FF, 10 ps unc.     +0.9 func, +1.3 shift      +1.3 func, +1.4 shift
data pins over 80 ps       0                          1 (86.6 ps)
changed instances          916                        926 (364 added, 551
                                                      resized, 158 moved)
largest move               2.64 um                    2.93 um
hold cells / SLVT          7.46% / 16.80%             7.46% / 16.80%
=========================  =========================  =========================

The third mending pass buffered the four pins that the second left (82 to
88 ps), and its routes left one other, ``rebuffer24691/A`` at 86.6 ps,
driven by an SLVT buffer over a long wire, which the slew swap can't help.
The change count, equivalence (EQUIVALENT) and cell mix were run on R151;
its scan shift simulation (R153) passed, as did the A0 engine's on R150:
``SCAN PASS 16 chains, 89057 flops and 2 lockup latches`` in both. Flat
timing of R151: setup -11.1 ps at SS in func and -4.0 ps in capture, hold
-19.4 ps at SS and -19.0 ps at FF, all on port paths, with the rows in
``signoff/pending`` carrying these figures. Flat timing of R150 gave setup
-40.4 ps at SS (``axi_rready`` from the core reset synchronizer, the reset
trunk to ``axi_arvalid``, ``res_data`` and ``axi_araddr``), where R141 gave
-9.4 ps, while the flow's timing of the top itself did not move; the flat
run's port budgets count from the register nearest the mean over the tiles'
registers too, and which register that is on R150 was not traced.

The APB access window after a core reset (R154)
-----------------------------------------------

The interface description said that a core register access during the core
reset ends with ``apb_pslverr`` and that one after ``rst_n`` rises waits for
the reset acknowledge; a draft test had seen ``apb_pslverr`` on an access
in the first ``pclk`` cycles after a 2-cycle reset. A probe outside the
bench swept 1,824 accesses (reads and writes of ``DESC_LEN``) over resets
of 2, 8 and 40 ``clk`` cycles, at ``pclk`` 2.5 and 10 ns and eight phases.
No access hung, returned wrong data or lost a write. The core's reset is
released after the seventh ``clk`` edge after ``rst_n`` rises, its
indication falls at the eighth (5.44 ns), and the APB side reads it
through a two-flop synchronizer at the edge where it first samples
``apb_psel``. So an access first sampled up to about 5.4 ns after the rise
is refused, which at 10 ns ``pclk`` is the first edge after the rise about
half the time. The reset section of the interface description now states
that window, and the bench's new ``reset_window`` run sweeps
the first ``pclk`` edge after the rise over one cycle in 1 ns steps for
resets of 2, 8, 40 and 45 cycles (40 accesses): refused while ``rst_n`` is
low, served with the right value more than ten ``clk`` cycles after the
rise, never hung. It failed, as it should, with the window tightened by a
cycle (10 errors) and on a copy of the RTL that never raises the reset
indication. ``signoff run signoff/kva_engine.toml --only bench -j 4`` on those commits
(R154): ``PASS bench 16 of 16 items passed``; R142 ran the bench before
them (15 of 15).

Weaknesses the probe found and the bench does not cover: the bench's APB
driver sets its signals on the ``pclk`` edge, so in the simulator each
access is sampled one edge earlier than its code reads; an access that the
core had served just before ``rst_n`` fell completes without
``apb_pslverr``, which the text's "a request outstanding when rst_n fell"
leaves open, and the run accepts either outcome there; the run allows
refusals up to ten ``clk`` cycles after the rise where the design stops at
eight; BIAS writes round a reset and other ``pclk`` periods are not swept.

Not run
-------

* The top's whole sign-off run on R150, and sign-off's clocks check on it
  (R152, running when this was written).
* Any sign-off run of the B0 top's layout and timing checks (R148 stopped
  twice by the memory guard). The machine's 47 GB hold one top run at a
  time: R142's main process held 19.7 GB and its routing check's windows
  9.5 GB more.
* A fourth mending pass for the B0 top's last pin over 80 ps.
* The hold-cell share, 7.48% in A0 and 7.46% in B0, was not worked on.
* CI was not run on this machine after these commits; the last run on
  record passed on ``be17331``.
