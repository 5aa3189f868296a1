Falconet-KVA interface
======================

This is what you see at the engine's ports and registers. It is written to
verify from: every rule here is checked by the testbench or named as
unchecked in the verification plan. Arithmetic and data layout are in the
specification.

Engine ports
------------

Every port is registered next to its pin. ``axi_arvalid``, ``axi_rready``,
``cand_ready`` and ``res_valid`` are gated directly by the core reset, so they
fall in the cycle ``rst_n`` falls.

AXI4 read manager (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  ==============================================
port                dir    bits   meaning
==================  =====  =====  ==============================================
``axi_arvalid``     out    1      read request valid
``axi_arready``     in     1      read request accepted
``axi_araddr``      out    40     byte address, 4 KB aligned for a full burst
``axi_arlen``       out    8      beats minus one (63, less for a user's last
                                  burst)
``axi_arsize``      out    3      always 6 (64 bytes)
``axi_arburst``     out    2      always INCR (1)
``axi_arid``        out    4      always 0
``axi_rvalid``      in     1      read data valid
``axi_rready``      out    1      read data accepted
``axi_rdata``       in     512    read data
``axi_rresp``       in     2      response; anything but OKAY is an error
``axi_rlast``       in     1      last beat of a burst
``axi_rid``         in     4      ignored (one ID is used)
==================  =====  =====  ==============================================

Read requests for a user are issued in address order, with at most eight
bursts outstanding. The reader takes up to two descriptors from the queue
ahead of their banks, so up to eight users can be accepted: two holding banks,
two fetching or waiting for a bank, and four queued. ``axi_rready`` falls one
beat early at a user's end, which costs one cycle. Data returns in order, as
AXI4 requires for one ID. The manager issues a user's requests as soon as the
previous user's requests have been issued and the reader holds fewer than two
users, even while both banks are busy, and holds ``axi_rready`` low until a
bank is free for that user. A beat with an error response is written like any
other, and sets ``ERR.axi_resp``.

Candidate stream (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ===========================================
port                   dir    bits   meaning
=====================  =====  =====  ===========================================
``cand_valid``         in     1      beat valid
``cand_ready``         out    1      beat accepted
``cand_data``          in     512    beat ``h`` of a candidate (head ``h``)
``cand_last``          in     1      the candidate's eighth beat
``cand_user_last``     in     1      with ``cand_last``: the user's last
                                     candidate
=====================  =====  =====  ===========================================

A transfer happens in a cycle with both ``cand_valid`` and ``cand_ready`` high.
Candidates belong to the users in descriptor order. Candidates may be sent
before their user's descriptor is pushed. ``cand_ready`` holds them back until
the user has a bank. A candidate is framed by counting beats from the previous
``cand_last``. If ``cand_last`` comes on any beat but the eighth, or the eighth
beat lacks it, the candidate is dropped, ``ERR.cand_frame`` is set, and beats
are discarded up to and including the next ``cand_last``. ``cand_user_last`` is
honoured on that beat even when the candidate is dropped, and ignored on a beat
without ``cand_last``. A ``cand_last`` on the first beat of a candidate drops a
one-beat candidate.

A user ends at the candidate with ``cand_user_last``. If the number of its
well-framed candidates differs from the descriptor's count, ``ERR.cand_count``
is set, and it is set as soon as a well-framed candidate beyond the count
arrives. Well-framed candidates beyond the count are discarded. Results are
returned, in order, for the well-framed candidates up to the count. A
microbatch closes when it holds ``LANES`` candidates, when the user's count is
reached, or at ``cand_user_last``. Until then its candidates wait for more.

``ERR.cand_frame`` and ``ERR.cand_count`` are set when the engine takes the
offending beat from its input buffer, where beats wait while the user has no
bank or no staging buffer is free.

Result stream (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ===========================================
port                   dir    bits   meaning
=====================  =====  =====  ===========================================
``res_valid``          out    1      beat valid
``res_ready``          in     1      beat accepted
``res_data``           out    512    beat ``m`` of a result: head ``2m`` in bits
                                     255:0, head ``2m+1`` in bits 511:256
``res_last``           out    1      the result's fourth beat
``res_user_last``      out    1      with ``res_last``: the user's last result
=====================  =====  =====  ===========================================

Within a head's 256 bits, result element ``i`` lies in bits ``16i+15:16i``,
as in the query. ``res_user_last`` marks the last result returned for the
user: the count-th, or the last well-framed candidate's if fewer came.
``res_user_last`` is 0 on the other beats. If the user's last candidate is
dropped, the result before it carries ``res_user_last`` only if its
microbatch had not started when the engine took the dropped candidate's last
beat from its input buffer, where beats wait while no staging buffer is free.
Otherwise no result carries it. A user whose candidates were all dropped
returns no result and no ``res_user_last``. ``DONE`` and ``USERS`` count a
user when its result with ``res_user_last`` is sent, or, if no result carries
it, when its bank is released, so users can complete out of order.

Results leave in candidate order. ``res_valid`` stays high and the beat
stays unchanged until ``res_ready`` is seen. A stall of any length loses
nothing, because a microbatch starts only with room for its results.

APB (``pclk``)
~~~~~~~~~~~~~~

=================  =====  =====  ================================================
port               dir    bits   meaning
=================  =====  =====  ================================================
``apb_psel``       in     1      select
``apb_penable``    in     1      access phase
``apb_pwrite``     in     1      write
``apb_paddr``      in     12     byte address
``apb_pwdata``     in     32     write data
``apb_prdata``     out    32     read data
``apb_pready``     out    1      access ends
``apb_pslverr``    out    1      access failed
``irq``            out    1      interrupt, level, in the ``pclk`` domain
=================  =====  =====  ================================================

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ================================================
port               dir    bits   meaning
=================  =====  =====  ================================================
``clk``            in     1      core clock, 680 ps
``rst_n``          in     1      core reset, active low
``pclk``           in     1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``        in     1      APB reset, active low
``test_mode``      in     1      bypasses the reset synchronizers; 0 in use
``scan_en``        in     1      scan shift enable; 0 in use
``scan_in``        in     16     scan chain inputs
``scan_out``       out    16     scan chain outputs
=================  =====  =====  ================================================

Registers
---------

Registers are 32 bits wide at word addresses. Reads of undefined bits return
0, writes to them and to read-only registers are ignored and end without
``apb_pslverr``. Reads of ``DESC_PUSH`` return 0. An address whose bits 1:0
are not 0 is undefined. An access to an undefined address completes with
``apb_pslverr`` and has no effect. ``ID`` and ``IRQ_EN`` lie in the ``pclk``
domain; every other register lies in the core domain and is reached through a handshake,
which adds wait states. An access to a core register while the core is in reset
completes with ``apb_pslverr``, and a write then has no effect.

==========  ==============  ======  ==============================================
address     name            access  fields
==========  ==============  ======  ==============================================
0x000       ``ID``          RO      [31:16] 0x4B56, [15:8] version 1, [1:0]
                                    ``LANES``
0x004       ``STATUS``      RO      [0] busy (any descriptor, bank, candidate
                                    beat, microbatch or result still held),
                                    [1] queue full, [4:2] queue level (0 to 4),
                                    [8] bank 0 owned, [9] bank 1 owned
0x008       ``ERR``         RW1C    [0] desc_align, [1] desc_range, [2] axi_resp,
                                    [3] cand_frame, [4] cand_count,
                                    [5] queue_full, [6] table_busy
0x00C       ``IRQ_EN``      RW      [6:0] enable for the ``ERR`` bits, [8] user
                                    done
0x010       ``DONE``        RW1C    [0] a user has completed
0x014       ``USERS``       RO      [15:0] users completed since reset (wraps)
0x020       ``DESC_BASE``   RW      [31:12] history base address bits 31:12
0x024       ``DESC_BASEH``  RW      [7:0] history base address bits 39:32
0x028       ``DESC_LEN``    RW      [9:0] history length ``n``
0x02C       ``DESC_COUNT``  RW      [15:0] candidate count
0x030       ``DESC_TAG``    RW      [15:0] user tag (for software; not used by
                                    the engine)
0x034       ``DESC_PUSH``   WO      any write pushes the descriptor held in
                                    0x020 to 0x030
0x800       ``BIAS``        WO      0x800 + 0x100 * head + 4 * entry: [15:0]
                                    BF16 bias entry of that head's table
==========  ==============  ======  ==============================================

``DESC_BASE`` keeps bits 31:12 only, so a base is always 4 KB aligned when it
is written there. A write of ``DESC_BASE`` with any of bits 11:0 set completes
with ``apb_pslverr``, sets ``ERR.desc_align`` and leaves the register
unchanged.

A push is rejected, with ``apb_pslverr``, when ``n`` is 0 or over 512 or the
count is 0 (``ERR.desc_range``), or when the queue holds four descriptors
(``ERR.queue_full``). A push that fails both checks sets only
``ERR.desc_range``. A rejected push queues nothing and issues no read, and
software must not send that user's candidates.

A ``BIAS`` write while a microbatch is in flight (from its start to its last
result leaving the tile) completes with ``apb_pslverr``, sets
``ERR.table_busy`` and leaves the table unchanged. Reads of ``BIAS`` return 0.

``irq`` is high while any ``ERR`` or ``DONE`` bit is set whose enable is set.
Each ``ERR`` and ``DONE`` bit is synchronized into the ``pclk`` domain on its
own, so ``irq`` follows a change of a bit within three ``pclk`` cycles.

Outcomes where requests meet
----------------------------

* A ``DESC_PUSH`` and the scheduler taking the queue's head in the same
  cycle: both happen, and the level is unchanged.
* An ``ERR`` write-one-to-clear in the cycle that the same bit is set again:
  the bit stays set.
* A ``DONE`` clear in the cycle that a user completes: ``DONE`` stays set.
* A ``BIAS`` write in the cycle that a start is decided: the write completes
  first with ``apb_pslverr`` if a microbatch is in flight at the write;
  otherwise it is applied and the start waits one cycle.
* Fetch into a bank and reads of the other bank in the same cycle: both go
  ahead, on different macros.

Resets
------

Hold ``rst_n`` low for at least two ``clk`` cycles and ``presetn`` for at
least two ``pclk`` cycles, with the clock running.

``rst_n`` low, with or without ``presetn``: the core domain returns to idle,
the descriptor queue, staged candidates, results in the output buffer, ``ERR``,
``DONE``, ``USERS`` and the ``DESC_`` registers are cleared, and banks are
released. ``axi_arvalid``, ``axi_rready``, ``cand_ready`` and ``res_valid``
fall in the same cycle. The AXI4 interconnect, the candidate source and the
result sink must be reset with ``rst_n``, as AXI4 requires, so that no read
beat or stream beat survives into the next run. The bias tables keep their
contents. The engine accepts no transfer until the tiles have left reset, at
most 12 cycles after ``rst_n`` rises. An APB access to a core register
completes with ``apb_pslverr`` if ``apb_psel`` is first sampled while ``rst_n``
is low, from one ``pclk`` cycle after it fell, and because the APB side sees
the core reset through a synchronizer, it may also do so if ``apb_psel`` is
first sampled at the first ``pclk`` edge after ``rst_n`` rises and that edge
comes within ten ``clk`` cycles of the rise. If the APB side had a request
outstanding when ``rst_n`` fell, that request is dropped, the core side holds
its reset indication until the APB side has acknowledged it and withdrawn the
request, and the access ends with ``apb_pslverr``. A push or register write
then has no effect, since the reset clears what it wrote. A ``BIAS`` write
whose request reached the core just before ``rst_n`` fell may have been
applied, because the tables keep their contents; writing the entry again is
harmless. Any other core access first sampled after ``rst_n`` rises is not
refused for the reset, and waits until the reset acknowledge has completed.

``presetn`` low alone: the APB side returns to idle and ``IRQ_EN`` clears.
The core goes on with the queued users. A handshake that the reset abandoned
is completed on the core side, and the access it carried either took effect
completely or not at all.
