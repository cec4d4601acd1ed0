Random seeds outside the bench list
===================================

The random run of the testbench (``+test=random +seed=N``) passes for the
three seeds in the bench list. Run S1 found that other seeds fail in two
ways. A ring credit counter reads one credit less than the bench expects, or
a host misses one beat against the one-beat-per-cycle rule. Run S2 traced
both on the frozen RTL. The credit failures, and a rotation failure of the
same origin, came from the scoreboard and are fixed there. The missed beats
come from the design and are not fixed. The RTL is not changed.

What was run
------------

All runs use the frozen RTL. The bench before the change is that of commit
6316aaa, and the bench after it is that of 7e0837c.

* The four-state simulator ran seeds 1 to 150 at F = 8, 16 and 32, the sweep
  of run S1, and the twelve runs of the bench list.
* Verilator ran seeds 1 to 1000 at F = 8, and ``signoff run --only bench``
  ran the bench list.
* To trace a failure, a second top module kept outside the repository
  printed the fetch, slot and header state of one reader, the requests and
  grants of each bank, and the write pointer in every cycle of a window. A
  third recorded every cycle that a read request waited at its bank and what
  took the bank instead.

Credit one short
----------------

In seed 103 at F = 8 (four-state), host 0 was disabled in cycle 23417.
Frame 442 (length 0, tlast on the metadata beat, functions 1, 4, 5 and 7 of
host 0) was taken four cycles later, so host 0 did not admit it. Frame 469
(length 0, every function) came after the host was enabled again but before
its new credits reached the ring counters, so host 0 dropped it. Frame 473
(length 0, functions 1, 2, 4 and 7) was admitted, and its four header-only
writes left in cycles 24102 to 24105::

    trace: cycle 23421 frame 442 taken, length 0, tlast on beat -1, mask ...b2
    trace: cycle 23868 frame 473 taken, length 0, tlast on beat -1, mask ...96
    trace: cycle 24102 host 0 complete write frame 442 function 1 length 0 from cycle 24102
    trace: cycle 24103 host 0 complete write frame 469 function 2 length 0 from cycle 24103
    BENCH FAIL CREDIT_0_1 at 0x1004 reads 22, expected 23 to 23 (cycle 25555, 21286910)

A write of length 0 carries no payload that names its frame, and the
scoreboard took the earliest frame that fitted. Frame 442 was taken before
the ``ENABLE`` write had completed, so the credit model did not count the
credit that the write used on ring 1. The other credit failures, and the
drop count of Verilator seed 656 that read one below its range, are the same
mix-up. Each involves a write without payload shown after a disable.

The Tabor-BFU interface (section Cut-off and disable) empties the host's
queue on a disable. The scoreboard now applies this as it already did after
a cut write. A write whose first beat is shown after the ``ENABLE`` write
that cleared the host's bit has completed is matched only to frames taken
after that write.

Verilator seed 424 failed the rotation check for the same reason. Host 1
sent header-only writes for functions 3, 4 and 7 of frame 342 and then
function 5 of frame 343. Frame 339 (length 0, every function), which host 1
had not admitted, fitted all four, and function 5 after 7 broke its rotated
order::

    BENCH FAIL host 1 frame 339 sent function 5 after 7 out of rotated order (first 3)

A write without payload that cannot be the next copy of the current frame in
rotated order is now matched to the earliest later frame that fits. Only
when none fits is it judged against the current frame, so the rotation check
still fails on a real out-of-order write.

Both changes only remove candidate frames or defer to a later one, and every
check compares as before. For a header-only write the frame is now the
earliest in ingress order that was taken after the last disable or cut
before the write, has the write's function subscribed and not yet taken at
the same delivered length, and keeps the rotated order of the current frame.
Writes with payload are matched as before, by their bytes. A copy of the
RTL whose reader keeps its prefetched descriptor across a drain, and so
sends a dropped frame, fails six of the twelve listed runs with the same
messages before and after the change.

Missed beats
------------

In seed 60 at F = 8 (four-state), host 0 was idle when frame 166 (122
bytes, tlast on the metadata beat, function 4 of host 0) was taken in cycle
6035. The write pointer moved over the frame's two skipped cells at once,
and frame 167 followed for hosts 0, 2 and 3 at line rate. The reader's
region woke in cycle 6038, and the reader asked for cells 484 (bank 0) and
485 (bank 1) in cycles 6039 and 6040:

=====  ==========================================  =========================
Cycle  Bank 0 (cell 484)                           Bank 1 (cell 485)
=====  ==========================================  =========================
6040   host 3 granted, host 0 waits
6041   write, host 0 waits                         host 2 granted
6042   host 0 granted                              write
6043                                               host 3 granted
6044                                               host 0 granted
=====  ==========================================  =========================

A header from an idle reader waits for both cells, so it showed in cycle
6046, 11 cycles after the metadata beat, and the bench counts the host as
backlogged from cycle 6045.

Every missed beat of the sweeps looks alike. Just before it, a read of the
late host waited 2 to 5 cycles at its bank behind the writer, which has
priority, and up to three other hosts, which share the bank round robin. The
Verilator failures fall into three kinds:

=======================================  ============================  ======================
Kind                                     Longest wait, taken by        Seeds
=======================================  ============================  ======================
first header 11 cycles after its         3 cycles, the writer and two  49, 102, 483, 535,
metadata beat on a busy block            hosts, or three hosts         659, 817, 923
pause inside a write whose header        2 to 4 cycles                 251, 281, 323, 415,
followed a beat of the previous write                                  425, 682, 709, 741,
                                                                       760, 779
frame queued 19 and 64 cycles starts     4 and 5 cycles, the writer    751, 125
one and two cycles late                  once or twice and three
                                         hosts
=======================================  ============================  ======================

In the four-state sweep, seed 60 at F = 8 and seed 16 at F = 16 are of the
first kind and seed 129 at F = 32 of the second.

The first kind is outside what the Tabor-BFU interface states. Its section
Latency and throughput bounds the first header at 10 cycles from an idle
block only, and on a busy block the interface gives no bound. The bench's
backlog rule (a host is backlogged from 10 cycles after the metadata beat)
carries the idle-block figure over, so these seeds fail on a reading of the
bench, not on a stated limit.

The other two kinds break stated rules. The interface (section DMA write
stream) asks for one beat every cycle while the host has admitted work,
and the Tabor-BFU specification (section Host readers) says that a write
never pauses after its header and that six cells keep at least four cycles
of slack at every frame boundary. A header that follows a beat waits for its
first cell alone, on the grounds that the frame is prefetched. A frame taken
while the previous write is still leaving is read at the writer's heel, so
its second cell can be one cycle from being late (seed 323 lost a beat to
two waits of two cycles). At a frame boundary a bank can be taken by the
writer twice and by three hosts within five cycles, which is more than four
cycles of slack.

Three changes of the host reader were simulated on seeds 1 to 1000 in
Verilator and are not kept:

============================================  ==============================
Change                                        Seeds that fail, of 1000
============================================  ==============================
none (the frozen RTL)                         19
header waits for the first two cells after    19, pauses now 1, late headers
a beat too                                    and frame gaps 18
hosts with a write open win the bank first    574
header waits for the first four cells         999, ``header_latency_cycles``
                                              at its limit of 10
============================================  ==============================

Each trades one kind for another, so no small change of the RTL meets every
rule. A fix needs a choice between a bound for the first header on a busy
block, more cells in each reader, and a bank arbitration that serves the
reader nearest to running dry. Each of these changes the architecture.

Results
-------

===============================================  =====  ==============  ==============
Runs                                             Count  Before          After
===============================================  =====  ==============  ==============
four-state, bench list                           12     all pass        all pass
four-state, seeds 1 to 150, F = 8                150    5 fail (a)      1 fail (60)
four-state, seeds 1 to 150, F = 16               150    1 fail (16)     1 fail (16)
four-state, seeds 1 to 150, F = 32               150    3 fail (b)      1 fail (129)
Verilator, ``signoff run --only bench``          12     18 of 18 pass   18 of 18 pass
Verilator, seeds 1 to 150, F = 8                 150    4 fail (c)      3 fail
Verilator, seeds 1 to 1000, F = 8                1000   33 fail (d)     19 fail
===============================================  =====  ==============  ==============

(a) Seed 60 misses a beat, and seeds 103, 108, 142 and 150 read a credit
short.

(b) Seeds 60 and 97 read a credit short, and seed 129 misses a beat.

(c) Seeds 49, 102 and 125 miss a beat, and seed 90 reads a credit short.

(d) 19 miss a beat, 12 read a credit short, seed 656 reads a drop count
short and seed 424 fails the rotation check.

Every seed that still fails misses a beat. The model tests pass unchanged
(45 passed, one expected failure), since the model was not touched. The
mutant check of the sign-off (``--only mutants``) passes after the change,
with 26 of 30 and 17 of 20 mutants caught. Its four survivors of the 30 are
those that the testbench README lists under Known gaps.

Not checked
-----------

* Sizes other than F = 8 were not run in Verilator.
* Gate-level netlists were not run on these seeds.
* The three trial changes of the reader were not synthesized, so their cost
  in area and timing is not known.
