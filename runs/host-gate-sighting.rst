Host gate after a disable
=========================

A host region should idle once its host is disabled and its last beat has
been taken. An earlier look inside the testbench, in ``+test=random
+seed=2``, saw a host region stay clocked for hundreds of cycles after a
disable with no queued work, with the drain flag of ``u_admit`` held. Run S1
tried to reproduce that and to find its cause.

What was run
------------

The testbench of commit 1f3db67, the last one before 4e774e9, was run on the
frozen RTL (``rtl/`` as of 9e31180) in the four-state simulator with
``+test=random +seed=2``. A second top module beside the bench, kept outside
the repository, watched these signals of each host in every clk_core cycle
and dumped the disable windows to VCD:

==========================  ================================================
Signal                      Meaning
==========================  ================================================
``u_regs.host_enable[h]``   the host's bit of ``ENABLE``
``u_admit.drain[h]``        the drain flag (``draining`` in ``g_host[h]``)
``g_host[h].work``          the host's queue holds a descriptor
``u_clocks.host_clock_on``  the registered enable of the host's gate
``dmaH_*``                  tvalid, tready, tlast and tuser of the host
==========================  ================================================

The same run was repeated in Verilator, and with the benches of 1107c18 and
d0e51c0 (the bench when the sighting was recorded).

The run is the same on every committed bench. From 1107c18 to 4e774e9 and
later, the random run's task, the scoreboard, the bench package and the RTL
are unchanged, and 4e774e9 only adds a step to ``+test=review``. With the
watcher attached, the logs of ``+test=random +seed=2`` from the four benches
are identical.

Trace
-----

Seed 2 disables a host 11 times. No episode holds a ready low, because every
host is in the high or the random ready pattern. Host 3 is disabled at cycle
961 with an empty queue. The drain runs for six cycles, and the gate enable
falls two cycles after the drain flag:

=====  ======  =====  ====  =====  ======  ======
Cycle  Enable  Drain  Work  Gate   tvalid  tready
=====  ======  =====  ====  =====  ======  ======
960    1       0      0     0      0       1
961    0       0      0     0      0       1
962    0       1      0     0      0       1
963    0       1      0     1      0       1
967    0       1      0     1      0       1
968    0       0      0     1      0       1
969    0       0      0     1      0       1
970    0       0      0     0      0       1
=====  ======  =====  ====  =====  ======  ======

Over the 11 disables of seed 2 the drain flag is high for 5 to 17 cycles and
the gate is open for 7 to 20 cycles (22 in Verilator). A drain lasts longer
only when the queue holds descriptors, because it pops one a cycle.

Long gates after a disable do occur in other seeds, and only under a held
beat. In seed 3, host 1 is disabled at cycle 7846 with ``dma1_tready`` held
low. Its drain ends after 20 cycles, and the gate then stays open with the
drain flag low until the host is enabled again 174 cycles later, because
``dma1_tvalid`` is high and the beat is not taken. The specification
(section Cut-off and disable) requires this.

Sweep
-----

.. list-table::
   :header-rows: 1

   * - Runs of the 1f3db67 bench
     - Count
     - Result
   * - Seeds 1 to 24 and the nine named runs
     - 33
     - all pass
   * - Seeds 1 to 4, ``disable`` and ``review``, at F = 8, 16, 24 and 32,
       each at clk_core periods of 0.7, 0.833 and 1.0 ns
     - 72
     - all pass
   * - Seeds 1 to 150 at F = 8, 16 and 32
     - 450
     - 441 pass, 9 fail (below)
   * - Verilator, seeds 1 to 40, ``disable`` and ``review``
     - 42
     - all pass

These runs held 4,121 falls of an ``ENABLE`` bit. The drain flag was never high for more than
20 cycles. Of the 317 gates still open 150 cycles after a disable, every one
held a beat with its ready low (296 the cut write's own beat with the
terminating beat owed behind it, 21 the terminating beat). No gate stayed
open for more than 100 cycles with an empty queue, a low drain flag and no
beat waiting on its ready.

Verdict
-------

The sighting does not reproduce. Neither a fault of the design nor a fault
of the old bench can be shown, and the RTL is not changed. In seed 2 no
host is given the low ready pattern, so a held terminating beat cannot
explain it, and the drain flag stays high longer than 20 cycles in none of
the runs above. The watcher that made the first sighting is not kept, so its
signals and sampling cannot be checked. The item stays in
``signoff/pending``.

If you see a host gate open long after a disable, look at the drain flag and
at the host's tvalid and tready first. A high tvalid under a low tready is
the held beat that the specification asks for. A drain flag high for more
than about 20 cycles, or a gate open with neither, would be the sighting.

Failed and unchecked
--------------------

* Random seeds outside the bench's list can fail. In the four-state
  simulator nine of the 450 above fail, with the same result on the current
  bench, and Verilator fails seeds 49, 90, 102 and 125 of seeds 1 to 150 at
  F = 8. Seeds 103, 108, 142 and 150 at F = 8 and 60 and 97 at F = 32 read
  one credit fewer than expected on one ring. In seed 103 the four
  header-only writes of frame 473 (length 0, tlast on the metadata beat,
  functions 1, 2, 4 and 7 of host 0) are matched by the scoreboard to the
  older frames 442 and 469, which host 0 never delivered. Frame 442 was
  taken before the disable that cleared the rings, so the model does not
  count the credit that frame 473 used. This points at the scoreboard, not
  at the ring counters. Seeds 60 at F = 8, 16 at F = 16 and 129 at F = 32
  fail the one-beat-per-cycle rule by one cycle. In seed 60 the late header
  belongs to a frame with tlast on its metadata beat, which line-rate frames
  follow at once. The other two are not traced.
* Gate-level netlists were not run with the watcher.
