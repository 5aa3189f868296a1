Falconet-KVA specification
==========================

Falconet-KVA is the cached key/value history attention engine of a
generative recommendation accelerator. Each engine ranks a user's candidates
against that user's history, whose keys and values were computed once and
cached in memory. The engine holds eight head tiles (``kva_tile``, one hardened
partition placed eight times) and a top level (``kva_engine``) that fetches
histories over AXI4, takes candidates, gathers results and schedules
microbatches. It is built in ASAP7 for a 680 ps core clock (1.47 GHz) at the
slow corner (SS, 0.63 V, 100 C).

The ports and registers are specified in the interface description, which is
the document to verify from. This document gives the arithmetic, the data
layout, the internal contracts between the top and the tiles, the floorplan
and the clocking.

Operation
---------

Software pushes a user descriptor (history base address, history length ``n``
of 1 to 512 tokens, candidate count, user tag) into a four-entry queue. The AXI4
read manager fetches the user's history into the free bank of every tile. When
a bank is full, a microbatch's candidates are staged in every tile and the
output buffer has room for their results, the scheduler starts the microbatch
on all eight tiles in the same cycle. A microbatch closes when it holds
``LANES`` candidates, when the user's count is reached, or at
``cand_user_last``. Until then its candidates wait for more.

A microbatch streams the ``n`` history tokens of the bank, oldest first, and
then one more token, the lane's own candidate key and value. For every token
``t`` a lane computes

* the score ``s = q . k_t + bias[bucket(n - t)]``,
* the weight ``w = silu(s) / n``,
* and adds ``w * v_t`` to sixteen accumulators.

After the own token (``t = n``, distance 0) the accumulators are converted to
BF16 and returned. Candidates see the history and themselves, never each
other. Every microbatch takes ``n + 1`` token cycles, and the next one follows
without a gap.

Number formats
--------------

=============  ==================================================================
quantity       format
=============  ==================================================================
query          BF16 (1 sign, 8 exponent, 7 fraction bits, bias 127)
key, value     FP8 E4M3 (1 sign, 4 exponent, 3 fraction bits, bias 7)
bias entry     BF16
``1/n``        BF16, ``mb_recip``
score ``z``    signed 14-bit fixed point, 8 fraction bits, saturated
weight ``h``   signed 14-bit fixed point, 8 fraction bits
accumulator    signed 40-bit fixed point, 24 fraction bits, saturated
result         BF16
=============  ==================================================================

BF16 inputs with an exponent field of 0 (zero and subnormals) or 255
(infinities and NaN) are read as zero. Host software never sends the latter.
FP8 values keep their subnormals (exponent field 0 reads as
``0.fff * 2^-6``). The FP8 NaN codes (``S.1111.111``) are read as zero.

Dot product
~~~~~~~~~~~

Each of the 16 products and the bias form a term with an unsigned mantissa
``M``, a sign and an exponent ``E``:

==========  ======================================  ==============================
term        ``M``                                    ``E``
==========  ======================================  ==============================
product     ``{1, qf} * {ek != 0, kf}`` (12 bits)    ``eq + max(ek, 1) + 10``
bias        ``{1, bf} << 3`` (11 bits)               ``eb + 17``
zero        0                                        0
==========  ======================================  ==============================

Here ``eq``, ``qf``, ``eb`` and ``bf`` are the BF16 exponent and fraction
fields, and ``ek`` and ``kf`` the FP8 ones. A product is zero when either
operand reads as zero or its key mantissa is zero. The sign is the exclusive
OR of the operands' signs. A term's value is ``M * 2^(E - 154)``.

The terms are aligned to the largest exponent ``Emax`` of the seventeen. Each
mantissa is given four guard bits and shifted right by ``Emax - E``, dropping
the bits shifted out (``A = (M << 4) >> (Emax - E)``, and 0 for shifts of 16 or
more). The signed sum ``S`` of the seventeen aligned terms (21 bits) has the
value ``S * 2^(Emax - 158)``.

The score ``z`` is ``S * 2^(Emax - 150)`` in the 14-bit format: an arithmetic
shift right by ``150 - Emax`` (rounding toward minus infinity) or a shift left
by ``Emax - 150``, saturated to the range ``[-8192, 8191]`` (``-32.0`` to
``31.996``).

SiLU
~~~~

SiLU is approximated as ``z`` times the hard sigmoid
``clamp(5z/32 + 1/2, 0, 1)``. Its largest error against ``z * sigmoid(z)`` is
0.139, slightly less than the 0.142 of the hard swish, and it needs one
multiplication instead of three. With

``g = clamp(((5 * z) >>> 5) + 128, 0, 256)``

(unsigned, 9 bits, 8 fraction bits) the weight before scaling is

``h = (z * g) >>> 8``

where ``>>>`` is an arithmetic shift that rounds toward minus infinity. For
``z >= 820`` the weight is ``z`` exactly and for ``z <= -819`` it is 0.
``h`` lies in ``[-103, 8191]`` and is carried in 14 bits.

Scaling and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~

``mb_recip`` is the BF16 value of ``1/n`` rounded to nearest, ties to even,
with exponent field ``er`` and fraction ``rf``. For every token

* ``W = h * {1, rf}`` (signed, 22 bits),
* ``P = W * {ev != 0, vf}`` (signed, 26 bits), with the value's sign applied,
* ``sh = er + max(ev, 1) - 128``,
* the increment is ``P << sh`` for ``sh >= 0`` and ``P >>> -sh`` (rounding
  toward minus infinity) otherwise,
* and the accumulator adds it and saturates to ``[-2^39, 2^39 - 1]``.

For ``n`` from 1 to 512, ``er`` lies between 118 and 127, so ``sh`` lies
between -9 and 14. The tile needs to handle no other exponent.

A value that reads as zero gives an increment of zero. Each accumulator adds
exactly one increment per token cycle. The accumulators start from zero with
the first token of a microbatch. Saturation is sticky only in the sense that a
saturated accumulator keeps adding from its saturated value.

Output conversion
~~~~~~~~~~~~~~~~~

An accumulator ``a`` (value ``a * 2^-24``) is converted to BF16 by rounding
its magnitude to 8 significant bits, to nearest with ties to even. Zero gives
``0x0000``. The largest magnitude, ``2^39``, gives exponent field 142, so no
result overflows.

Relative-position bias
~~~~~~~~~~~~~~~~~~~~~~

The distance of history token ``t`` is ``d = n - t`` (1 to 512); the own token
has ``d = 0``. The bucket is

* ``d`` for ``d < 32``,
* ``32 + 8 * (L - 5) + ((d >> (L - 3)) & 7)`` for ``32 <= d < 512``, where
  ``L`` is the position of the leading one of ``d``,
* 63 for ``d = 512``.

Each tile has its own 64-entry table, written through the registers. A table
is only written while no microbatch is in flight.

History record and banks
------------------------

A user's history record in memory is beat-interleaved by head. Beat ``b``
(64 bytes) holds head ``b mod 8`` and token pair ``p = b div 8``:

============  ==================
bits          content
============  ==================
127:0         key of token 2p
255:128       value of token 2p
383:256       key of token 2p+1
511:384       value of token 2p+1
============  ==================

A key or value row holds element ``i`` in bits ``8i+7:8i``. Memory byte
``64w + j`` is bits ``8j+7:8j`` of beat ``w``, as on the AXI4 read data bus. A record of ``n``
tokens is ``8 * ceil(n/2)`` beats. For odd ``n`` the last pair's second token
is never read. The history base must be 4 KB aligned, so every 64-beat burst
stays inside one 4 KB page.

Each tile holds two banks. A bank is four ``fakeram_256x128`` macros: key
even, key odd, value even and value odd, each addressed by the token pair
``t >> 1``. A beat is written in two halves on consecutive cycles: the first
half (bits 255:0) into key even and value even, the second half into key odd
and value odd. A read of token ``t`` uses the macros of parity ``t & 1``.

One bank is read by microbatches while the other fills. A bank is released
when the last value read of its user's last microbatch has issued, and the
next user's beats are then accepted into it.

Candidates
----------

A candidate arrives as eight 512-bit beats. Beat ``h`` carries head ``h``: the
query as 16 BF16 values in bits 255:0 (element ``i`` in bits ``16i+15:16i``),
the candidate's own key in bits 383:256 and its own value in bits 511:384.
``cand_last`` marks the eighth beat, and ``cand_user_last`` on that beat marks
the user's last candidate.

Top to tile contracts
---------------------

Times in this section are cycles at the tile's pins. Every tile input is
registered at the tile's boundary, and every output comes from a register.

==============  ============================================  ===================
port            meaning                                       rule
==============  ============================================  ===================
``fetch_*``     one half beat: bank, pair address, half       at most one per
                and 256 bits                                  cycle
``cand_*``      one half of a candidate's head row, for       only into a free
                buffer ``cand_buf``, lane ``cand_lane``       buffer
``mb_*``        start of a microbatch on buffer ``mb_buf``    see below
``cfg_*``       a bias-table write                            never in flight
``res_*``       a lane's result                               fixed latency
==============  ============================================  ===================

A microbatch that starts with ``mb_start`` high in cycle ``S`` reads bank
``mb_bank`` for ``mb_len = n`` tokens and uses staging buffer ``mb_buf`` for
the lanes in ``mb_lanes``. The tile drives lane ``j``'s result on ``res_*``
in cycle ``S + n + 22 + j`` for each lane whose ``mb_lanes`` bit is set, and
nothing in the other slots. The last lane is therefore out by ``n + 24`` at
every ``LANES`` from 1 to 3.

The top keeps these rules, and the tile relies on them:

* The next start is at ``S + n + 1`` or later.
* Two microbatches' first results are at least ``4 * LANES`` cycles apart.
* Staging buffer ``b`` used by a microbatch started at ``S`` is rewritten from
  ``S + n + 24`` on, never earlier. So a buffer is refilled only after its own
  token has been used.
* A bank is written only while no microbatch reads it.
* The bias table is written only while no microbatch is in flight, that is
  between the last result of the last microbatch and the next start.

Every token carries a microbatch tag down the lane pipeline (buffer, length,
reciprocal, lane mask), so the tokens of two microbatches can share the
pipeline.

Top datapath
------------

A fetch beat goes from the AXI4 port register onto the through-bus, whose
west register feeds columns 0 and 1 and whose east register feeds columns 2
and 3. A branch register at each column sends the beat to its tile as two
halves on consecutive cycles, and the tile registers each half and writes it
into its SRAMs. The second half reaches the farthest tile's SRAMs at the sixth
clock edge after the read handshake (the fifth for columns 0 and 1), so the
scheduler calls a bank full six cycles after its last beat's handshake.

Starts, candidate halves and bias writes share one path to the tiles: a
register in the scheduler, the west through-bus register, then a pad register
for the near columns or the east register for the far ones, and the column
tap. Every tile sees ``mb_start`` in the same cycle, three cycles after the
scheduler decides the start.

Results are captured from all eight tiles in the same cycle, lane by lane,
into a holding register for each lane at each column tap. The westward chain
drains them into the output buffer, which sends four beats per candidate, beat
``m`` holding heads ``2m`` (bits 255:0) and ``2m + 1`` (bits 511:256). The
output buffer holds two microbatches of beats, and a microbatch starts only
with credit for its ``4 * LANES`` beats.

Timing
------

The core clock is 680 ps. A stage holds about 470 ps of logic and wire after a
scan flop's clock-to-output and setup, 5% derate and 20 ps of setup
uncertainty::

    680 - 20 - (115 + 33) * 1.05 - 10 (hold and slew allowance) ~ 470 ps

Clocks and resets
-----------------

``clk`` is the core clock and ``pclk`` the APB clock (10 ns), asynchronous to
each other. ``rst_n`` resets the core domain, the AXI4 port and both streams;
``presetn`` resets the APB domain. Each reset has its own two-flop
synchronizer, bypassed while ``test_mode`` is high, whose output comes from a
register, so the reset port reaches no logic but the synchronizer across the
die. The four handshake outputs (``axi_arvalid``, ``axi_rready``,
``cand_ready``, ``res_valid``) are gated by ``rst_n`` itself as well, so they
fall in the cycle ``rst_n`` falls although the logic behind them enters reset
two edges later.

Inside a tile the register tree is built from strong LVT buffers and reaches
the registers about 250 ps after the tile's clock pin at SS. The SRAM clocks
come from a branch of their own off the clock pin, built from SLVT cells
behind each SRAM's clock gate, and are padded to lead the registers by about
100 ps, so read data reaches its first register early in the cycle. At the
top, ``clk`` enters on the south edge below the channel between the two middle
columns, climbs to the spine and runs along it in two arms, with a tap at each
column for both tiles' clock pins and the spine registers below it. The trees
below the column taps are balanced against the tiles' insertion from their
timing views. The interface region's registers hang on a tap at the west end
of the spine, and the column taps are padded so that the interface region and
the columns clock together, since the port budgets count from the mean clock
arrival of both.

The core reset reaches the tiles through a pipeline of equal depth to every
column (4 cycles). The top's own logic and its port handshakes are held in
reset until the tiles' delayed reset has been released, so no port accepts a
transfer while a tile is still in reset.

Floorplan
---------

The tile is a 2:1 rectangle with its ports on the long edge that faces the
spine. The key macros stand in two facing pairs along the west short edge and
the value macros along the east short edge, and the lanes run between them.
Utilization is standard-cell area (taps, tree and repair buffers included)
over the core area less the macros, with a target of 63%.

.. figure:: images/kva_tile_place.png

   The placed tile of run R52, 220.32 x 110.16 um: key SRAMs on the west
   short edge, value SRAMs on the east, lanes between them and the port
   strip along the north edge (drawn by ``make tile-image``).

The top is about 3:1. An interface region on the west edge holds the AXI4
reader, candidate input, output buffer, scheduler and APB registers, with the
AXI4 and stream pins on the west edge and the APB pins on the south edge. The
tiles stand in four columns in two rows, the lower row R0 and the upper row
mirrored (MX), with channels of at most 12 um. A 70 x 70 um keep-out for the
thermal and process monitor is centred in the spine at one third of the die
width from the west edge.

Sizes
~~~~~

The tile's outline is derived from the synthesized netlist. Its cell area
with scan flops is grown by 18% for the clock tree, hold, scan-enable and
repair cells, which is what the routed tile added (run R49), taps are added,
the sum is divided by the 63% target and the eight SRAMs
(8 x 16.72 x 84 um = 11,236 um2) are added. At one lane this gives a core of
about 22,750 um2. The die is the next 2:1 step on a 2.16 um grid that holds
it, 220.32 x 110.16 um, and the core keeps the size that the target gives, so
the rounding is left in the margin along the pin edge (3.78 um). The SRAMs
stand flush with the south core edge, 84 um tall, which leaves a strip of
about 20 um along the north edge for the port registers. Back-to-back SRAMs
stand 0.074 um apart, the next site step past M4's end-of-line spacing,
because their obstructions fill their outlines on M1 to M4.

The top's height is two tiles, a 100 um spine and 5 um margins, rounded to
whole rows: 330.2 um. Its width is 3.02 times that, 997.1 um, which keeps the
interface region about 80 um wide beside the wider tile. The four columns
stand at a pitch of 230.688 um (220.32 um of tile and a 10.4 um channel,
rounded to the common 0.432 um grid of sites and M5 tracks) from the east
edge, which leaves an interface region of 79.5 um on the west. The keep-out's
centre lies at 332.4 um from the west edge, a third of the width.

Cell mix and B0 exposure
~~~~~~~~~~~~~~~~~~~~~~~~

At each level at most 32% of the standard cells are SLVT cells, and hold cells
take under 7% of the standard-cell area. A hold cell is a delay cell (``HB*``)
or any cell that hold repair inserted (an instance named ``hold*``, which
includes plain buffers). Taps and fillers count in neither figure, and macros
are left out.

The B0 revision tightens hold uncertainty to 10 ps and the data transition
limit to 80 ps, and may change at most 4% of a tile's instances (standard
cells and macros, taps and fillers left out). Every routed A0 layout is
therefore given its B0 exposure: the data nets whose transition is over 80 ps
at SS, nets that case analysis holds constant included, plus the endpoints
whose hold slack at FF is under 10 ps. Both levels are held to the tile's
budget.
