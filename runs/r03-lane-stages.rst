R03: lane stage timing
======================

The lane was synthesized alone and inside a harness with registered ports, at
the slow corner, and each stage's logic delay read by static timing of the
netlist (worst arrival less the launching flop's clock-to-output of about 80
to 85 ps, no wires). The budget is about 470 ps a stage, and 420 ps leaves room
for wires.

========================  ========================  ===================  =======================
version                   cells, flops, area        synthesis estimate   stages over 420 ps
========================  ========================  ===================  =======================
hard swish, 17 stages     36,870, 4,756, 4,136 um2  missed by 74 ps      9 (worst 565 ps, the
                                                                         accumulator add)
hard swish, 18 stages     33,028, 4,375, 3,723 um2  missed by 62 ps      D3 533, C1 522, D2 491
hard sigmoid, 18 stages   31,986, 4,448, 3,623 um2  missed by 8 ps       D1 441, D2 434, D3 445,
                                                                         W2 437, W4 424, C2 422
========================  ========================  ===================  =======================

The first version lost about 160 ps of its worst stage in fanning the
first-token flag out to sixteen 40-bit adders. The second moved the restart to
a select after the adder, shared the threshold-voltage-independent part of the
scaling shift, and converted the accumulators with eight converters over two
cycles. The hard swish still needed three multiplications in series (z times
c, times 10923, times the reciprocal's mantissa), six stages in all.

The specification's SiLU became z times the hard sigmoid
``clamp(5z/32 + 1/2, 0, 1)``, whose largest error against SiLU is 0.139
(hard swish: 0.142), with a single multiplication. That freed a stage for the
dot product's adder tree. The model, its cases and every reference were
changed with it, and the lane's unit bench passes bit-exactly on eight seeds.

Still open: six stages between 422 and 445 ps at synthesis. The placed tile
meets timing after setup repair (R05), so no further RTL change was made.
