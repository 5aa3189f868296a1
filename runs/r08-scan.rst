R17: scan shift simulation of the tile
======================================

``make scan-tile`` simulates the routed tile netlist with the kit's cell
models in the four-state simulator, scan_en high and a 10 ns clock. It
flushes every chain with zeros, times a single one through each chain, then
shifts 1,200 cycles of random data and compares every output bit with the
input delayed by the chain's length. The sum of the lengths must equal the
number of scan flops in the netlist.

::

    scan: chain 0 shifts through 538 flops
    scan: chain 2 shifts through 537 flops, inverted
    ...
    SCAN PASS 16 chains, 8594 flops

The chains invert at every flop (the kit's scan flop has only QN), so the 538-
flop chains come out true and the 537-flop ones inverted. It takes about 3
minutes.

Getting there took three fixes to the simulation, not the design. The kit's
models take their inputs through delayed_* nets that only their timing checks
drive, so without timing checks every flop read unknown: the simulation's
copy of the models ties each to its pin, the data pins 10 ps late so that a
flop takes its neighbour's old value at a shared edge (in the two-state
simulator the race stayed, so the check runs in the four-state one). The
placed netlist named the scan enable's buffers like their nets, which one
simulator refuses; the copy renames the instances, and the flow now renames
the nets. The first version of the bench compared every delay for every chain
and declared its loop variables static, so its match flag never reset: it
failed on a good netlist, and the present version was written instead.

Seen failing: the first version above on every chain; the present version on
the placed netlist while the models were left undriven (all 16 chains, none
arriving). Not run: the engine's chains through all eight tiles.
