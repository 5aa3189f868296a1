R15: mutants
============

Sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught by the bench's runs.

The first run on the engine caught 22 of 30 in the full draw and passed the
control draw::

    FAIL  mutants      1 of 2 items passed, 541 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
          note: survivors were not tried for equivalence: the design has a loop or
                a cell that the prover cannot model ... $mem_v2

Four survivors had a test that could catch them, and each now has one:

====  ================================================  ==========================
#     mutant                                            caught by
====  ================================================  ==========================
0     a zero term's exponent test in the dot product    ``short``: a user whose
      stuck at 0                                        zero terms carry nonzero
                                                        raw fields, with tiny
                                                        query exponents
9     history base bit 38 stuck at 0                    ``short``: bases with
                                                        address bits 39:20 set
14    the stretched core reset removed from the         ``reset_core``: rst_n
      axi_arvalid gate                                  pulsed across one edge
                                                        while a request is held
27    a bit of the weight inverted on the positive      ``short``: n = 1 and 2
      side of the accumulator's select                  users with small values,
                                                        so BF16 keeps low bits
====  ================================================  ==========================

The last run passed at the bar: 26 of 30 and 17 of 20 at the engine, and 26 of
30 and 18 of 20 at the tile. The bench's eleven runs take 36 s of processor
time (61 s before), with pclk at 2.5 ns except in the runs that keep it at
10 ns.

The survivors left, and why no test reaches them (argued from the mutated
netlist, since the prover could not run on the design's memories):

* recip ``busy``: the mutated mux input is selected only when ``busy`` is 0,
  where it is 0 either way.
* SiLU ``gate_carry`` bit 0: the mutated AND has a constant 0 in that bit.
* ``score_shift`` constant 34 to 38: differs only for a sum of exactly -1 with
  the largest exponent at 164 or more, where both give a weight of 0.
* gather ``draining`` (two mutants): with ``LANES`` = 1 every microbatch has
  one lane and ``draining`` is never set.
* ``key_active`` stuck at 1: at ``LANES`` = 1 lane 0 is active in every
  microbatch.
* a column tap's clock-gate enable stuck at 1: the register only loads more
  often, and the tile reads it only when its valid is set.
* at the tile: three mutants of the conversion's ``b + count`` adder and one of
  the ``exponent_max <= 130`` test, not yet answered; they are within the bar
  but are weaknesses of the bench.

Not run: coverage (from RTL freeze on), gate-level simulation.
