R01: cell count and the choice of LANES
=======================================

The engine was synthesized at each value of the sizing parameter, with the
finished lane (hard-sigmoid SiLU, 18 stages) and the slow-corner libraries, the
tile alone and the top with the tile as a black box (``make syn-lanes``).

======  ===========  ==========  ===========  ============  =====================
LANES   tile cells   top cells   engine       tile SLVT     synthesis's estimate
======  ===========  ==========  ===========  ============  =====================
1       35,887       37,306      324,402      13.0%         tile met by 12 ps,
                                                            top missed by 40 ps
2       67,641       47,814      588,942      17.6%         tile met by 2 ps,
                                                            top missed by 34 ps
3       98,384       55,964      843,036      18.0%         tile met by 2 ps,
                                                            top missed by 38 ps
======  ===========  ==========  ===========  ============  =====================

The engine count is eight tiles plus the top. One lane comes nearest the
planned 320,000 cells (1.4% over), and its tile (35,887 cells, 8,594 flops)
matches the planned 36,000 cells and about 9,000 flops. Two lanes would nearly
double the engine. ``LANES`` is therefore 1.

The cost is throughput. A microbatch takes ``n + 1`` cycles whatever the lane
count, so one lane completes one candidate per 513 cycles at ``n`` = 512. The
workload run of the bench measures 1.949 candidates per 1,000 cycles, against
3.6 in the specification's limits, which assumes the planned two lanes. The
goal is listed as open in ``signoff/pending``.

The first synthesis, with the first lane (hard swish, 17 stages), counted a
tile of 43,335 cells at one lane and 75,627 at two, and a top of 37,330 and
47,782. The lane rework of R03 took about 3,000 cells out of each lane.

Not checked here: the counts after placement, which add taps, port buffers and
repair (the placed tile holds 44,741 cells besides its 3,742 taps and macros).
