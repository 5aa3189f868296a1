Integration notes
=================

These notes are for you if you place the engine in the accelerator. The
interface description gives the behaviour at the ports; this page gives what
the chip around the engine must provide and what the engine assumes of it.

Clocks and resets
-----------------

``clk`` (680 ps) enters on the south edge on M5, 535.7 um from the west edge,
below the channel between the two middle columns where the clock trunk splits
into its arms. ``pclk`` (10 ns) enters on the south edge of the interface
region. The two are asynchronous in use and related in scan shift,
where the tester drives both at 10 ns with the same edges.

``rst_n`` resets the core domain and must also reset the AXI4 interconnect
port, the candidate source and the result sink, as AXI4 requires of a reset
that one side sees. Otherwise read beats or stream beats of the old traffic
arrive after the reset and are taken as new. ``presetn`` may be asserted alone.
Each reset is sampled by its own two-flop synchronizer. Hold ``rst_n`` low for
at least two ``clk`` cycles and ``presetn`` for at least two ``pclk`` cycles,
with the clock running. The engine accepts no transfer for at most 12 core
cycles after ``rst_n`` rises, while the reset travels to the tiles.

Hold ``test_mode`` and ``scan_en`` at 0 in use.

The clock tree inside the engine is built and balanced by the engine. On the
routed A0 layout (run R155, the flow's report on its extraction) ``clk``
reaches the tiles' clock pins at 383 to 401 ps at SS and 212 to 230 ps at FF,
and the top's registers at 658 ps on average at SS (626 to 776 ps from the
1st to the 99th percentile) and 390 ps at FF. The SoC's clock source sees one
BUFx12f input on ``clk``; the latency it must allow for at the engine's ports
is the registers' mean, from which the port budgets below count.

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the engine's own registers;
the tiles' registers are not counted. Flat timing across the tiles takes the
same reference.

==============================  ==========  ==============================
ports                           budget      against
==============================  ==========  ==============================
``axi_*``                       340 ps      ``clk``
``cand_*``, ``res_*``           270 ps      ``clk``
``apb_*``, ``irq``              4 ns        ``pclk``
``scan_*``                      3 ns        both clocks, shift only
==============================  ==========  ==============================

Every port is registered next to its pin, except the four handshake outputs
(``axi_arvalid``, ``axi_rready``, ``cand_ready``, ``res_valid``), which leave
a register through one AND gate with ``rst_n``.

Timing exceptions
-----------------

Every exception is in the constraints with its reason above it. The ones that
matter for integration:

* ``rst_n`` and ``presetn`` are bounded to 680 ps with no hold check in the
  functional mode. Each reaches only its synchronizer and, for ``rst_n``, the
  four handshake gates beside its pin. In scan shift and capture both are held
  at 1 by the tester.
* Paths between ``clk`` and ``pclk`` are bounded to 680 ps with no hold check.
  They are the APB handshake's request and acknowledge, which pass two-flop
  synchronizers, and the address, data and read data that those qualify, which
  are held stable while the request is synchronized.
* In the functional and capture modes the scan inputs and outputs are not
  timed: the inputs reach only scan inputs that ``scan_en`` = 0 deselects, and
  the outputs carry only shifted data, which the tester samples in shift.

Scan
----

Each level has 16 chains. Chain ``k`` of the top runs from ``scan_in[k]``
through the top's own flops, then through chain ``k`` of each tile column by
column from the west, turning at each column (heads 0, 4, 5, 1, 2, 6, 7, 3),
to ``scan_out[k]``. Chain 0 also carries the ``pclk`` flops between two lockup
latches. The kit's scan flop has only an inverted output, so the data inverts
at every flop.

Power
-----

The top's supply pins are its M7 straps over the whole die, fed at the
crossings of the chip's M8 rails at a 40 um pitch. The static IR-drop limit of
3% is shared as 1% inside a tile and 2% at the top. The top's analysis gives
each tile its own signed-off logic power plus 24 mW for its eight SRAMs
(3 mW each), so that the SRAM load is not left out at the top.

Hand-off views
--------------

Both revisions are delivered as the same set of files. ``make handoff``
copies the views of the A0 layouts into ``build/handoff/a0/kva_tile`` and
``build/handoff/a0/kva_engine``. ``make handoff-b0`` copies those of the B0
ECO, from ``build/b0/kva_tile`` and ``build/b0/kva_engine``, into
``build/handoff/b0``. Neither target builds a layout, so you must build the
layouts first (``make layout`` for A0). A missing view fails the target and
leaves the previous hand-off folder as it was.

Each folder is named after its level (``kva_tile`` or ``kva_engine``, LEVEL
below) and holds these files:

========================  ======  ===============================================
file                      level   content
========================  ======  ===============================================
``LEVEL.gds``             each    layout, the engine's with the tile's merged in
``kva_tile.lef``          tile    abstract
``kva_tile_slow.lib``     tile    timing view at the slow corner
``kva_tile_typical.lib``  tile    timing view at the typical corner
``kva_tile_fast.lib``     tile    timing view at the fast corner
``LEVEL.v``               each    netlist as routed, with scan stitched (the
                                  engine's instantiates ``kva_tile`` eight times)
``LEVEL.spef``            each    parasitics extracted from the routed layout of
                                  that level alone
``LEVEL_MODE.sdc``        each    constraints of one mode (``func``, ``shift`` or
                                  ``capture``)
``manifest.txt``          each    name, size in bytes, SHA-256 and source of
                                  every file in the folder
========================  ======  ===============================================

The B0 constraints carry the 10 ps hold uncertainty and the 80 ps limit on
data transitions. Each B0 file has the A0 file of its mode written in where
the source tree reads it, so it needs no other file of the project, and it
keeps the name of its A0 counterpart. The constraints of both revisions take
the port budgets from the mean clock arrival through the procedures in the
sign-off command's ``sdc.tcl``, which they source from its installed place,
so your timing tool needs that file. To time across the tiles, read the
engine's SPEF and then the tile's SPEF under each of the eight tile
instances.

The tile's Liberty views are each written in a session with that corner alone
and from constraints without a driving cell, so the views carry no driver
delay. The SRAM model has only a typical view, so every timing figure through
an SRAM is an estimate with a 10% derate.

Revisions
---------

A0 is the layout that the flow builds. B0 is a timing-only ECO on the routed
A0 tile and top for the fast-corner correlation and the revised transition
limit: it is timed with 10 ps of hold uncertainty and an 80 ps limit on data
transitions, and it adds, resizes or moves standard cells (103 instances in
the tile, 1,255 at the top in run R126, none moved more than 5 um) and
reroutes their nets. The outlines, pins, SRAMs, power grid and clock tree are those of A0,
the B0 tile's abstract equals the A0 tile's, and both netlists are equivalent
to the same RTL. A chip built around A0 therefore takes B0 without a change
to its floorplan or routing; only the timing views, netlists, SPEF and GDS
are replaced.

Open misses
-----------

What the engine does not yet meet, as of run R122 and its whole sign-off run
R123 (each stands with its cause in the project's list of open items):

* A0 setup at SS: -8.0 ps in sign-off (TNS 0.033 ns, 9 ends), all at AXI read
  data inputs, whose registers need hold cells at FF that cost setup at SS;
  the port budgets' reference and those registers are derated apart with no
  common path. Flat timing across the eight tiles gives -19.2 ps of setup at
  SS, and hold is met at every corner (+0.8 ps at FF).
* B0 (run R126): setup -18.5 ps at SS (18 ends), 1 data pin over 80 ps;
  hold met with the 10 ps uncertainty; the ECO changes 1,255 instances,
  within the tile's budget of 2,106, and its netlist is equivalent to the
  RTL. Flat timing of B0 gives -17.4 ps of setup at SS and -3.9 ps of hold at
  FF, at the AXI read data inputs.
