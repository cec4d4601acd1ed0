Release 1.5: admission after a cut-off
======================================

Release 1.5 mends admission in the cycles right after a cut-off or a
disable. Release 1.4's u_admit closed a host's admission while it emptied
the host's queue, one entry a cycle for up to 20 cycles, so a frame whose
lag, queue and credits passed the three rules of admission (Tabor-BFU
interface, section Admission) was still dropped and counted. The runs below
found the cause, decided the new drain and its reader restart, and built
and signed off the new layout. The RTL is that of commit a061989, with
the bench of commit 5bcccc4.

Failing case
------------

Run B8 is ``+test=drain`` of commit 864736d on release 1.4's RTL (commit
13a1a2d), in the four-state simulator. Host 0 holds the header of a
1,536-byte frame A under a low ready, with A alone or 14 frames of 64 bytes
queued behind it, frames for host 1 bring the lag of host 0 to C, and a
64-byte frame X for function 0 of host 0 follows k cycles later. X must be
admitted for every k. The run stops at the first episode:

.. code-block:: text

   bench: drain: 1 queued, k = 1: host 0 sent 2 beats, 1 cut and 0 complete writes, CUTOFFS_0 1, DROPS_0_0 2, CREDIT_0_0 3000
   BENCH FAIL drain: 1 queued, k = 1: host 0 did not deliver X (frame 10) after its cut-off

A copy of the bench that logs each episode and goes on showed X dropped
for k = 1 to 6 with one descriptor queued and for k = 1 to 20 with 15, the
length of the drain, and admitted with the right counters from k = 8 and
k = 24.

Drain and restart
-----------------

The first mend kept the sequential drain and let admission judge the host
by the frames admitted since the cut-off. Random seeds 1 and 2 of the bench
then failed the busy header bound of 12 cycles by up to 7 cycles (``host 3
sent no beat in 7 cycles from cycle 1894 while backlogged``): a frame kept
by the cut-off waited for the whole drain before its reader took it. These
steps closed the gap, on the same two seeds and then on seed 280 at F = 8:

=====================================================  ==========  ==========
Reader restart                                         Seeds 1, 2  Seed 280
=====================================================  ==========  ==========
after the sequential drain                             7 cycles    not run
queue emptied in one edge, drops counted by mask       2 cycles    not run
reader reports in the abort cycle, drain of one cycle  1 cycle     not run
next descriptor and fetch loaded in the drain cycle    1 cycle     not run
stale slots                                            none        2 cycles
copy side restarts at the fetch side's turn            none        none
=====================================================  ==========  ==========

The table gives the worst header late against the busy bound. A trace of
host 3 in seed 2 showed the cause of the last cycle: the reader waited
three cycles for a request that it had issued before the abort, which still
waited at its bank. With stale slots those requests return into slots that
discard their cells, and the reader goes on in its other slots. In seed 280
the first cells of the kept frame then went to slot turn 0, behind a stale
slot, until the copy side restarted at the fetch side's turn.
The mend is commit 99863c7 (Tabor-BFU specification, section Cut-off and
disable).

Bench and random seeds
----------------------

With the new RTL, 22 of 900 random seeds (1 to 300 at F = 8, 16 and 32, in
Verilator) failed on a write that matched no admitted copy. Each was a
frame taken two cycles before a cut write's header was shown and admitted
in the cut-off's own cycle, which the new rule keeps and the scoreboard's
cut rule ruled out. The rule moved by one cycle (commit 864736d), and all
22 seeds then passed.

Run S6 is ``make bench-sweep SEEDS=1-1000 F="8 16 32"`` on the tree of
commit 14ca7fc in Verilator: all 3,000 runs passed. Run S7 is the same
sweep on commit e99a0f7, whose RTL and bench are release 1.5's (commit
b8fb257): all 3,000 runs passed in 654 s.

Run M2 is the sign-off's mutant check (``signoff run --only
lock,design,bench,coverage,mutants``) on commit 14ca7fc. Every other check
passed, and the mutants caught 86.7% over all modules and 85.0% in control
logic. New survivor 96 holds ``u_host2.beat_full`` at 1 in
``send_payload``; no case made a payload beat due before its cell. The
pause case of commit c64ad7d stops ingress inside a frame, after which the
mutant fails ``+test=review``, and the check catches 90.0% in control logic.

The review of the change (Tabor-BFU design review, section Release 1.5
review) found two faults in the credit path. The refund of a cut-off
reaches the ring counters two cycles after it, which the interface now
states and the drain case tests with one credit in the ring. A saturated
ring that took a refund and a 4095-credit beat in one cycle fell to 0,
which commit a061989 mends and the drain case's saturation case tests: on
the credit unit before it the case fails with ``CREDIT_0_0 reads 0 after
the refund, expected 4095``.

Release run R19
---------------

Run R19 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit b8fb257 with an empty HOME, in a folder where the locked limits are
compared. It took 2 hours 38 minutes at 4 threads, with CI running beside
it for 28 minutes. Its sign-off line and the make line:

.. code-block:: text

   SIGNOFF PASS tabor_bfu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: 8 passed, 0 failed
   equivalence: exit 0
   views: PASS build/views
   signoff: every step passed, with the verdict above

An earlier start of the same run on commit 396995b was stopped after 8
minutes, because CI beside it showed that the regional gate check no longer
compiled: the check binds to each reader's ``aborting`` flag, which the
one-cycle drain had removed. Commit b8fb257 names that flag again, for the
reader's requests left waiting by an abort.

The views, the own clock report and the IR result are stamped with commit
b8fb257. ``runs/signoff.csv`` holds R19's figures in the rows of
``tabor_bfu``. The flow's figures: synthesis 121,560 cells, placement HPWL
1,473,010 um, a routing estimate of 38.36% with 130 tracks of overflow at
placement, global route 38.17% with 113 tracks, no violation after
detailed routing, and the routed slew step found no pin over its limit.
The sign-off's comparison of the RTL with the netlist notes that 99 of its
96,140 compare points, the drop counts of a cut-off in u_admit, rest on
20,000 random cycles and not on a proof; the project's equivalence check
proved the final netlist equal to the RTL.

Against release 1.4's layout and release 1.3, every slack from the
sign-off and the clock figures from the own clock report on the sign-off's
extraction:

===================================  =====================  =====================  =====================
Figure                               Release 1.3 (R12)      Release 1.4 (R18)      Release 1.5 (R19)
===================================  =====================  =====================  =====================
setup slack, func SS                 +20.3 ps               +25.1 ps               +22.6 ps
hold slack, func and shift FF        +10.7 ps               +7.3, +11.7 ps         +7.5, +9.2 ps
clk_core insertion, SS and FF        284.9, 199.0 ps        302.1, 205.4 ps        302.7, 204.1 ps
clk_core skew, SS and FF             27.3, 26.7 ps          42.6, 36.0 ps          30.1, 26.8 ps
regional mean split, SS and FF       8.6, 7.1 ps            18.8, 9.7 ps           15.1, 9.1 ps
gate spread, SS                      0.8 ps                 0.8 ps                 0.3 ps
power on the workload                79.4 mW                82.7 mW                84.1 mW
clock network power                  not made               10.58 mW               10.52 mW
static IR drop, VDD and VSS          1.77, 1.55%            1.85, 1.56%            1.88, 1.65%
DRC violations                       0                      0                      0
exceptions                           18                     18                     18
placed instances                     133,533                148,920                159,127
cell area                            20,638.9 um2           23,256.1 um2           24,404.9 um2
wire length                          1.490 m                1.667 m                1.710 m
SLVT share of cells                  2.0%                   0.7% (984 cells)       0.6% (1,014 cells)
mutants, all and control             86.7, 90.0%            86.7, 90.0%            86.7, 90.0%
===================================  =====================  =====================  =====================

R19's clock power is the sign-off's clock figure (``clock_power_mw``) and
R18's the class table of ``make power-classes``, which was not run on R19.
The skew at SS improves by 12.5 ps over R18 on the same layout scripts.
The buffer region's sinks now spread over 27.1 ps at SS against R18's 39.3
ps, and the host regions end at 289.5 to 301.5 ps; the run was not studied
further, and the cause of the change is not traced. The insertion, the
hold at func FF and the power stay worse than release 1.3's, as in R18.
The mutant check's survivors are 7, 10, 11 and 12 over all modules and 93
and 102 in control logic (README, Closed and open).

Not done on R19: ``make power-classes``, ``make timing-correlation``, the
routed slew step's fault cases, the own checks' fault cases and a probe of
the slews that no library limit covers.
