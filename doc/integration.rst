Integration notes
=================

These notes are for you if you place the engine in the accelerator. The
interface description gives the behaviour at the ports; this page gives what
the chip around the engine must provide and what the engine assumes of it.

Clocks and resets
-----------------

``clk`` (680 ps) enters on the west edge at spine height and ``pclk`` (10 ns)
on the south edge. The two are asynchronous in use and related in scan shift,
where the tester drives both at 10 ns with the same edges.

``rst_n`` resets the core domain and must also reset the AXI4 interconnect
port, the candidate source and the result sink, as AXI4 requires of a reset
that one side sees. Otherwise read beats or stream beats of the old traffic
arrive after the reset and are taken as new. ``presetn`` may be asserted alone.
Both resets may be asserted at any time; each is released through its own
two-flop synchronizer. The engine accepts no transfer for at most 12 core
cycles after ``rst_n`` rises, while the reset travels to the tiles.

Hold ``test_mode`` and ``scan_en`` at 0 in use.

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the port registers.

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

The tile is delivered as an abstract LEF and one Liberty view per corner
(slow, typical, fast), each written in a session with that corner alone and
from constraints without a driving cell, so the views carry no driver delay.
The SRAM model has only a typical view, so every timing figure through an SRAM
is an estimate with a 10% derate.
