Tabor-BFU interface
===================

Tabor-BFU takes broadcast and unknown-multicast frames from the packet
pipeline on one 512-bit AXI4-Stream and writes one copy of each frame into
the receive ring of every subscribed function of four hosts. Each host has
its own 256-bit AXI4-Stream toward its DMA write queue and its own 64-bit
AXI4-Stream on which it returns ring credits. A request and acknowledge
register port holds the enables, thresholds and counters.

This document gives what you see at the ports and registers. The
specification gives the sizes and how they are derived. ``F`` below is the
parameter ``FUNCTIONS_PER_HOST`` (8 to 32). ``h`` is a host number (0 to 3)
and ``f`` a function number (0 to F-1).

Constants
---------

=========================  =========  =========================================
Name                       Value      Meaning
=========================  =========  =========================================
``CELLS``                  256        512-bit cells in the payload buffer
``L_MAX``                  1536       largest frame length in bytes (24 cells)
``C``                      248        cut-off lag in cells
``QUEUE_DEPTH``            16         descriptors per host
``CREDIT_MAX``             4095       largest ring credit count (12 bits)
``CREDIT_FIFO_DEPTH``      8          credit beats held per host in flight
=========================  =========  =========================================

Ports
-----

Every port is synchronous to the clock given in the table. A transfer on an
AXI4-Stream happens at a rising edge where both ``tvalid`` and ``tready`` are
high. The block follows the AXI4-Stream rules as a sender: once it raises
``tvalid`` it holds ``tvalid`` and the beat until the beat is taken.

=====================  =====  ==========  =====================================
Port                   Dir    Clock       Use
=====================  =====  ==========  =====================================
``clk_core``           in     \           main clock, 1.2 GHz
``clk_pcie``           in     \           credit clock, 1.0 GHz, asynchronous
``clk_reg``            in     \           register clock, 200 MHz, asynchronous
``scan_clk``           in     \           scan shift clock, 100 MHz
``rst_core_n``         in     async       main reset, active low
``rst_pcie_n``         in     async       credit-side reset, active low
``rst_reg_n``          in     async       register-side reset, active low
``ing_tvalid``         in     clk_core    ingress beat valid
``ing_tready``         out    clk_core    ingress beat taken
``ing_tdata[511:0]``   in     clk_core    metadata or payload beat
``ing_tkeep[63:0]``    in     clk_core    not used, the metadata length rules
``ing_tlast``          in     clk_core    last beat of a frame
``dmaH_tvalid``        out    clk_core    DMA beat valid, host H
``dmaH_tready``        in     clk_core    DMA beat taken, host H
``dmaH_tdata[255:0]``  out    clk_core    header or payload beat
``dmaH_tkeep[31:0]``   out    clk_core    byte enables
``dmaH_tlast``         out    clk_core    last beat of one DMA write
``dmaH_tuser``         out    clk_core    the write is bad or cut short
``crdH_tvalid``        in     clk_pcie    credit beat valid, host H
``crdH_tready``        out    clk_pcie    credit beat taken, host H
``crdH_tdata[63:0]``   in     clk_pcie    credit beat
``reg_req``            in     clk_reg     register request
``reg_ack``            out    clk_reg     register acknowledge
``reg_write``          in     clk_reg     1 for a write, 0 for a read
``reg_addr[15:0]``     in     clk_reg     byte address
``reg_wdata[31:0]``    in     clk_reg     write data
``reg_rdata[31:0]``    out    clk_reg     read data, valid while reg_ack is high
``scan_mode``          in     static      1 in shift mode, 0 in functional mode
``scan_en``            in     static      1 in shift mode, 0 in functional mode
``scan_in[15:0]``      in     scan_clk    scan chain inputs
``scan_out[15:0]``     out    scan_clk    scan chain outputs
=====================  =====  ==========  =====================================

H is 0 to 3. In functional mode you must hold ``scan_mode`` and ``scan_en``
low.

Ingress stream
--------------

Each frame is one metadata beat followed by its payload beats, 64 bytes a
beat, with ``ing_tlast`` on the last payload beat. The metadata beat is laid
out as follows. Bits not listed are ignored.

==============================  ============================================
Bits of ``ing_tdata``           Field
==============================  ============================================
``[15:0]``                      ``length``, payload bytes of the frame
``[64 + h*F + f]``              function ``f`` of host ``h`` subscribes
==============================  ============================================

At F = 16 the subscription mask is bits ``[127:64]``, host 0 in
``[79:64]``. Payload byte ``i`` of a beat is ``ing_tdata[8*i +: 8]``.
``ing_tkeep`` is not read: the stated length decides which bytes count.

The frame's span is ``P = ceil(min(length, L_MAX) / 64)`` payload cells. A
frame is *good* when ``1 <= length <= L_MAX`` and ``ing_tlast`` comes on
payload beat ``P - 1`` (payload beats count from 0). Every other frame is
*bad*:

* ``length = 0``: the span is empty. Beats up to the one with
  ``ing_tlast`` are discarded, including the metadata beat's own when it has
  ``ing_tlast``.
* ``length > L_MAX``: the frame is cut to ``L_MAX`` bytes.
* ``ing_tlast`` before payload beat ``P - 1`` (early), including on the
  metadata beat: the missing cells of the span are delivered as zero bytes.
* ``ing_tlast`` after payload beat ``P - 1`` (late): beats past the span are
  discarded.

In every case the next beat after ``ing_tlast`` is the next frame's metadata
beat, and the delivered length is ``min(length, L_MAX)``.

``ing_tready`` is low in reset and in every cycle that follows a cycle with
``ing_tvalid`` low. After ``ing_tvalid`` rises, a beat is taken by the fourth
clk_core edge at which ``ing_tvalid`` is high, so a gap in ``ing_tvalid``
costs up to three cycles more than its length. ``ing_tready`` then stays
high for as long as ``ing_tvalid`` is high. Ingress never waits for a host:
a slow, stopped, disabled or cut-off host does not lower ``ing_tready``.

Admission
---------

Each frame is admitted or dropped for each host separately, one cycle after
its metadata beat is taken. For host ``h``:

1. If the host is disabled, the frame is dropped for it and nothing is
   counted.
2. If the host's lag exceeds its threshold (``lag > THRESHOLD_h``), or its
   descriptor queue holds 16 descriptors, the frame is dropped for every
   subscribed function, and each one's drop counter counts it.
3. Otherwise each subscribed function with at least one credit in its ring
   counter is admitted, and one credit is taken from that counter. Each
   subscribed function without a credit is dropped and counted.

A host's lag is the number of cells between the block's write pointer and
the oldest cell that the host still needs. A host with no queued and no
active frame has a lag of zero, so an idle host is never dropped for lag.
When a host's lag reaches ``C`` the host is cut off (see below), so the
write pointer never runs over a cell that a host still needs and ingress
never waits.

A frame that no host admits is not stored. It takes no buffer space and
moves no lag.

DMA write stream
----------------

Each admitted copy is one DMA write: a header beat and then
``ceil(min(length, L_MAX) / 32)`` payload beats, with ``dmaH_tlast`` on the
last beat. A write for a frame of length 0 is the header beat alone, with
``dmaH_tlast`` and ``dmaH_tuser`` high. Payload beat ``2k`` carries bytes
``0`` to ``31`` of payload cell ``k`` and beat ``2k + 1`` bytes ``32`` to
``63``.

=============================  ===========================================
Bits of the header beat        Field
=============================  ===========================================
``[13:0]``                     delivered length in bytes, min(length, L_MAX)
``[20:16]``                    function number ``f``
all others                     zero
=============================  ===========================================

``dmaH_tkeep`` is all ones on the header beat and on every payload beat but
the last, which has its low ``n`` bits set, where ``n`` is the number of
payload bytes in that beat (1 to 32). ``dmaH_tuser`` is high only on a
``dmaH_tlast`` beat, and there only when the frame is bad or the write was
cut short.

A host's writes leave in frame order. The copies of one frame all leave
before any copy of the next frame, in a function order that rotates by one
place for each frame that the host admits. The first function is
``n mod F``, where ``n`` counts the frames that the host has admitted for at
least one function since ``rst_core_n``. The rotation keeps a repeated
cut-off from always falling on the same functions. When ``dmaH_tready`` is
high and the host has admitted work, the host sends one beat every cycle,
with no idle cycle between the writes of one frame or between frames.

Cut-off and disable
-------------------

A host is cut off when its lag reaches ``C``, in the second cycle after the
one in which ingress takes the beat that brings the lag to ``C``. The same
steps follow when software clears its enable bit:

* A beat shown on ``dmaH_tdata`` stays there until it is taken, and the
  next beat is the terminating beat if one is owed. A beat not yet shown is
  never sent.
* A terminating beat is owed when a write has shown its header beat and not
  yet its ``dmaH_tlast`` beat. It has ``dmaH_tlast`` and ``dmaH_tuser``
  high, ``dmaH_tkeep`` zero and ``dmaH_tdata`` zero. No terminating beat is
  sent at any other time, so no beat follows a finished write.
* The write cut short and every admitted copy not yet started are dropped,
  and each is counted in its function's drop counter.
* On a cut-off, the credits that those copies took return to their rings.
  They reach the ring counters at the end of the second cycle after the
  cut-off's cycle, so admission in the cut-off's cycle and in the two
  cycles after it sees the counters without them.
  On a disable, all of the host's ring counters are cleared instead.
* The host's queue is emptied and its lag becomes zero at the end of the
  cut-off's cycle, or of the cycle in which the cleared enable bit takes
  effect. Admission then goes on
  with the rules of section Admission against the empty queue. A frame
  admitted in the cut-off's own cycle is judged as for an empty queue and
  is kept.

Each cut-off adds one to ``CUTOFFS_h``. A disable is not a cut-off.

While a host is disabled, credits that arrive for it are taken and
discarded, and its ring counters stay at zero. You may set the enable bit
again at any time after clearing it. After you set it, the host must post
all of its ring credits anew, as it does after reset.

Every subscribed copy of a frame for an enabled host therefore ends in
exactly one of three ways: a complete write, a write cut short with
``dmaH_tuser`` (counted), or a drop with no beat (counted).

Credit stream
-------------

Each credit beat returns credits to one ring of its host.

==============================  ============================================
Bits of ``crdH_tdata``          Field
==============================  ============================================
``[4:0]``                       ring, the function number ``f``
``[27:16]``                     ``count``, credits returned (0 to 4095)
all others                      ignored
==============================  ============================================

A beat whose ring number is ``F`` or more is taken and ignored. A ring
counter saturates at 4095. At the rated clocks the credits reach the ring
counter 3 to 6 clk_core cycles after the clk_pcie edge that takes the beat.
``crdH_tready`` is high while the host's credit FIFO has room and both the
clk_pcie and the clk_core logic are out of reset.

Register port
-------------

A register access is a four-phase handshake on clk_reg. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` set, and hold
them until ``reg_ack`` rises. The block performs the access and raises
``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
You then lower ``reg_req``, and the block lowers ``reg_ack``. You raise
``reg_req`` again only after ``reg_ack`` is low. At the rated clocks
``reg_ack`` rises at most six clk_reg cycles after ``reg_req`` rises and
falls at most six clk_reg cycles after ``reg_req`` falls.

Addresses are byte addresses of 32-bit registers, and ``reg_addr[1:0]`` is
ignored. A read of an unused address returns zero. A write to an unused
address or to a read-only register changes nothing.

=======================  ======  =====  ==================================
Address                  Access  Reset  Register
=======================  ======  =====  ==================================
``0x0000``               RO      \      ``CONFIG``: [5:0] F, [11:8] hosts
                                        (4), [24:16] buffer cells (256)
``0x0004``               RW      0      ``ENABLE``: bit h enables host h
``0x0008``               RO      0      ``BAD_FRAMES``: bad frames taken
``0x000C``               WO      \      ``CLEAR``: bit h clears host h's
                                        drop counters and ``CUTOFFS_h``,
                                        bit 4 clears ``BAD_FRAMES``; reads
                                        zero
``0x0010 + 4h``          RW      248    ``THRESHOLD_h``: [8:0] lag
                                        threshold; a value over 248 is
                                        stored as 248
``0x0020 + 4h``          RO      0      ``CUTOFFS_h``: cut-offs of host h
``0x1000+0x100h+4f``     RO      0      ``CREDIT_h_f``: [11:0] credits in
                                        ring f of host h
``0x2000+0x100h+4f``     RO      0      ``DROPS_h_f``: copies for ring f
                                        of host h dropped or cut short
=======================  ======  =====  ==================================

Bits that a register does not list read as zero and are ignored by a
write. ``CREDIT_h_f`` and ``DROPS_h_f`` exist for ``f < F``. Counters are
32 bits wide, wrap at 2^32 and are cleared only through ``CLEAR`` or by
``rst_core_n``.

Requests that meet
------------------

Where two events meet on one register, counter, ring or bank in one cycle,
the outcome is as follows.

==========================================  ==================================
Events in one cycle                         Outcome
==========================================  ==================================
counter read and counter increment          the read returns the value before
                                            the increment
counter clear and counter increment         the counter holds that cycle's
                                            increment afterwards
credit return and admission on one ring     admission sees the count before
                                            the return, and both apply
credit return, cut-off refund and           all apply to the count before the
admission on one ring                       cycle, and the sum is held to 0
                                            to 4095
credit arrival on a disabled host           the credit is discarded
admission and cut-off of one host           the frame is judged as for an
                                            empty queue and is kept
write of ``ENABLE`` or ``THRESHOLD_h``      order free: a frame whose metadata
while a frame is admitted                   beat is taken between ``reg_req``
                                            rising and ``reg_ack`` rising sees
                                            the old or the new value; later
                                            frames see the new one
write and reads at one bank                 the write goes first, reads wait
reads of one cell by several hosts          one access serves every host
                                            that asked
==========================================  ==================================

Bank order is not visible at the ports. A host's writes are never reordered
by it, and ingress never waits on it.

Resets
------

Each reset is active low and may be asserted at any time. Hold it low for
at least 16 cycles of its own clock and of clk_core, with those clocks
running, because every flip-flop resets synchronously. A reset acts within
four edges of each of its clocks after it falls, and a port can still take a
transfer until then. From then until a few cycles after it rises, no port
behind it takes a transfer: ``ing_tready``, every ``dmaH_tvalid`` and
``reg_ack`` are low while the clk_core logic is in reset, every
``crdH_tready`` is low while either the clk_core or the clk_pcie logic is in
reset, and ``reg_ack`` is low while the clk_reg logic is in reset.

===============  ============================================================
Reset            Effect when asserted alone
===============  ============================================================
``rst_core_n``   Clears everything on clk_core: the buffer, every queue and
                 reader, every register to its reset value (all hosts
                 disabled), every counter, and both sides of every credit
                 FIFO. A frame or DMA write in progress is abandoned with no
                 further beat. The first beat that ingress takes after the
                 reset is read as a metadata beat. A register access whose
                 ``reg_req`` is still high when the reset ends is performed
                 after it, even if it was performed before, so a write sets
                 the register anew and a read returns the value after the
                 reset.
``rst_pcie_n``   Clears every credit FIFO, both sides. Credits taken but not
                 yet counted are lost. Ring counters, registers and DMA
                 writes are not touched.
``rst_reg_n``    Clears the clk_reg side of the register port: ``reg_ack``
                 and ``reg_rdata`` go low. Registers and counters are not
                 touched. A write that had reached the clk_core side is
                 done, and a request still held high after the reset is
                 performed again.
===============  ============================================================

After ``rst_pcie_n`` alone, a host may not know which of its returned
credits were counted. Disable it, enable it again and post all of its
credits, as after a disable.

Latency and throughput
----------------------

From an idle block, with every regional clock stopped, a metadata beat taken
in cycle 0 gives the first header beat on ``dmaH_tvalid`` of every
subscribed host by cycle 10. On a busy block, where other hosts are sending,
the header of a frame shows by cycle 12, or right after the host's previous
write where that write ends later. Both bounds take the payload beats to
follow the metadata beat without a gap. When ``ing_tvalid`` falls inside a
frame, a host can reach a cell that is not yet written, and its write then
waits for that cell, so the write pauses as well.

A host is backlogged from cycle 12 of each frame that it has admitted
until it has sent the frame's last write. A backlogged host sends one beat
every cycle that its ``dmaH_tready`` is high.

A frame whose ``ing_tlast`` comes early can delay a host by up to one cycle,
because the write pointer skips its missing cells and the buffer's writer
can then take one bank twice within four cycles. When every read of a host
at one bank waits the longest, the next copy of a frame of 513 to 544 bytes
can start one cycle late, and the header of the next frame up to four
cycles late. A run of frames of 32 bytes or less that the hosts read at
different places in the buffer can hold a host below one beat a cycle,
because the hosts and ingress then ask more of a bank than one access a
cycle. The block bounds none of these cases further. In release 1.2 the
next copy of a frame of 513 to 608, 769 to 832 or 1,025 to 1,088 bytes
could start up to three cycles late, and the next frame's header up to
five.
