ECO 1 bench runs
================

ECO 1 adds a queued request register behind each host's head register at
each bank (Tabor-BFU specification, sections Host readers and Bank
arbitration). Its bench patch adds three runs, ``+test=boundary``,
``+test=copies`` and ``+test=capacity`` (testbench guide, section Copy
boundaries). These runs used the copy that ``make eco-copy`` writes with the
bench patch of commit 231cb56. Run B1 is ``make eco-bench-directed`` and run
B4 a scan of frame lengths with it, both on commit b8db7c3; run B5 is the
same target with the bench patch of commit d74883a. Run B2 is the
copy's bench list and run B3 the seed sweeps of release 1.1 on the copy.

Copy boundaries
---------------

In a frame of 9, 10, 13 or 17 cells the first cell of a copy lies in the
bank of one of the copy's last cells. With one request register, release
1.2's reader can request the next copy's first cell only once that late
cell has returned, so a long wait of the late cell and then of the first
cell makes the next header late.

Through the ports alone, the contention of the other hosts does not bring
this out. A 5-cycle wait at a bank is three grants to other hosts and two
writes, in its first and last cycles. The host's next request reaches the
head one cycle after the grant (1.3) or two (1.2), and another 5-cycle wait
would need a write two or three cycles after the last one, but without
skipped cells the writer reaches a bank at most once in four cycles. The
bounds of release 1.2 in section Bank arbitration take every read at the
bank to wait 5 cycles, which the chained reads of a copy boundary therefore
cannot do. The copies run, which keeps every wait within the bound, lost no
beat on either release (table below). Scratch trials outside the repository
(about 56,000 runs of variants of that traffic on release 1.2 in Verilator,
with a probe inside the readers) never captured the first cell of a later
copy of a 513- to 576-byte frame later than 3 cycles before its header.

The boundary run therefore holds the bank with frames whose tlast comes on
the metadata beat, whose only write is steered into the late cell's bank by
the declared length. The writer holds the bank for 7 cycles (8 for 10
cells), writes elsewhere for 2 and holds it for 7 more. Release 1.2's first
cell of the next copy meets the second burst, while release 1.3's, queued,
is granted in the gap. These waits exceed the bound of 5 cycles, which the
specification's first case allows for early tlasts.

Run B1, ``make eco-bench-directed``, in 38 s with the two Verilator builds
and 2 s without them. Both simulators gave the same figures. Lost cycles are
the scoreboard's backlogged cycles with ``dmaH_tready`` high and no beat,
summed over the hosts, with each host's count in brackets:

=================================  ==============  =============  ========
Run                                Lost on 1.2     Lost on 1.3    Verdict
=================================  ==============  =============  ========
boundary, 560 bytes (9 cells)      4 (1 1 1 1)     0              removed
boundary, 600 bytes (10 cells)     4 (1 1 1 1)     0              removed
boundary, 800 bytes (13 cells)     12 (3 3 3 3)    0              removed
boundary, 1,040 bytes (17 cells)   12 (3 3 3 3)    0              removed
boundary, five cases in turn (B5)  32 (8 8 8 8)    0              reported
boundary, 530 bytes                8 (2 2 2 2)     0              reported
copies, 560 bytes                  0               0              reported
capacity                           664 (166 each)  376 (94 each)  reported
=================================  ==============  =============  ========

The removed runs must lose cycles on release 1.2 and none on release 1.3,
and they do. The 530-byte run is in the range of 513 to 544 bytes in which
the specification still allows a copy to start a cycle late on release
1.3. It was not late there, and the target reports it without a verdict.
So it does for the copies run and the capacity run.

Run B5 is ``make eco-bench-directed`` on commit 092acf0 (68 s, with the
two Verilator benches already built by an earlier start of the target on
the same copy), whose list adds the boundary run
without ``+length``: the four cases in turn, each after the one before,
and then the frame of 13 cells again with every write one cycle later
(testbench guide, section Copy boundaries). Both simulators gave the table's
other rows again with the same figures. In the whole run each host lost 1,
1, 3 and 3 cycles in the four cases on release 1.2 and none in the fifth,
and nothing on release 1.3. The fifth case loses no cycle on either
release; why release 1.2 does not lose there was not traced. On release
1.3 the late cell is granted before the first burst because the reader
reuses a slot in the cycle of its last beat. The case is there for
release 1.3's slot reuse, which a reader that waits a cycle more fails
(mutant 108 of the ECO's mutant draw, record ECO 1 on release 1.2), and is
reported without a verdict.

Run B4 scanned the boundary run over lengths in Verilator, with the same
target and a list of reported runs. Lost cycles of each host:

=====================================  ======  ======
Length (bytes)                         1.2     1.3
=====================================  ======  ======
449, 609, 768, 1024, 1536              0       0
513, 544                               2       0
545, 576, 577, 608, 1089               1       0
769, 800, 1025, 1056                   3       0
801, 832, 833, 1057, 1088              2       0
=====================================  ======  ======

Frames of 14 and 18 cells (833 and 1,089 bytes) also lose on release 1.2
here, because the waits are longer than the bound that the specification's
ranges assume.

Bank capacity
-------------

A host fetches up to eight cells ahead, one cell a frame in a run of
one-beat frames, and queues at most 16 frames, so a host fetches cells of
its own only from 9 to 16 frames behind the writer. The capacity run puts
three hosts 10, 12 and 14 frames behind it with 5, 6 and 7 copies of a
four-beat frame. Every host then lost 166 cycles on release 1.2 and 94 on
release 1.3 (run B1), as the specification expects for this case, which the
queued register does not remove.

Bench list and latency
----------------------

Run B2 ran the copy's 14 bench entries, the 12 of design.json and the two of
``eco/eco1/bench_runs.txt``. All passed in the four-state simulator
(``make eco-bench-sim``, 6.9 s) and in Verilator with ``+period_ns=0.833``
(5.5 s for all 14). The latency run gave ``FIGURE header_latency_cycles 9``
on an idle block, against the limit of 10. The copies run gave ``FIGURE
busy_header_latency_cycles 10``, the latest first header of its 64 long
frames, each taken while the other hosts were sending, against the
busy-block bound of 12.

Seed sweeps
-----------

Run B3 ran the sweeps of release 1.1 on the copy, with ``SWEEP_DESIGN`` set
to its design.json and 8 runs side by side:

=================================================  =====  ====  ======
Arguments of ``make bench-sweep``                  Runs   Fail  Wall
=================================================  =====  ====  ======
``SEEDS=1-5000 F=8 BENCH_SIM=verilator``           5,000  0     225 s
``SEEDS=1-1000 F="16 32" BENCH_SIM=verilator``     2,000  0     212 s
``SEEDS=1-150 F="8 16 32" BENCH_SIM=four-state``   450    0     53 s
``make bench-directed`` instead                    26     0     2 s
=================================================  =====  ====  ======

Each ended with ``PASS``, for example::

    bench sweep: all: 5000 runs, 5000 pass, 0 fail, 0 crash, 0 time-out, 0 no log, 0 no result, 0 not run, 225 s, PASS

The 7,476 runs took 8 minutes 12 seconds in all.

Not checked
-----------

* The directed runs ran at F = 8 only, and not on a netlist.
* The copy's bench had 14 entries, and the sign-off takes at most twelve.
  The sign-off's design check, run alone on a configuration that names the
  copy's design.json, failed with::

      fail bench/runs: 14 runs (at most 12)

  The bench patch now runs the boundary and copies cases at the end of the
  review run, whose watchdog went from 200,000 to 300,000 cycles, and the
  copy keeps the 12 entries of design.json. The review run then took
  183,184 cycles and passed in the four-state simulator. Runs B2 and B3
  used the copy before that change.
* The boundary run finds the late cell's request from the reader's timing
  on an idle block. If that timing changes, the bursts miss the bank and
  both releases pass. The target then fails on the 1.2 expectation, which
  is the only guard.
* The one-cycle case of release 1.3 (513 to 544 bytes with every wait of 5
  cycles) was not built, for the reason above.
