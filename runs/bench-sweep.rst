Seed sweep of the random run
============================

The random run of the testbench (``+test=random +seed=N``) misses a beat
against the one-beat-per-cycle rule for some seeds outside the bench list,
when a host's read waits at a bank behind the writer and the other hosts
(record Random seeds outside the bench list). Those seeds were run by hand.
``make bench-sweep`` now runs a range of seeds, and ``make bench-directed``
reruns the seeds that failed, so that a change of the host reader can be
judged on them. This run shows both targets failing on the RTL of release
1.0, as they must until the misses are fixed.

How a seed is run
-----------------

The bench cannot set parameters, so the sweep copies the RTL into
``build/bench_seeds/fN`` with the default of ``FUNCTIONS_PER_HOST`` set to
F, and builds the bench once for each F. In Verilator the build is
``verilator --binary --timing`` with 8 build jobs, as the sign-off builds
it, and it is kept while its sources and command stay the same. The
four-state simulator builds and runs in one command, so every one of its
runs compiles the bench (about half a second). Each run is
``+test=random +seed=N +period_ns=0.833`` from the project root, single
threaded, with ``SWEEP_JOBS`` (8) runs side by side and a time-out of
``SWEEP_TIMEOUT`` (120 s) each.

A seed passes when it exits with 0 within its time-out and the last line of
the bench is ``BENCH PASS``, with no ``BENCH FAIL`` before it. Both
simulators print lines of their own after the bench's last line, so only the
bench's lines (``BENCH``, ``bench:``, ``FIGURE`` and ``trace:``) are read for
that. Every other outcome fails the target and is counted by kind:

=============  ===========================================================
Kind           Meaning
=============  ===========================================================
fail           a ``BENCH FAIL`` line, reported with the first ``BENCH FAIL``
               or rate failure line
crash          a non-zero exit or a signal without ``BENCH FAIL``
time-out       still running at the time-out, when its process group is
               stopped
no log         the log is missing or empty
no result      no final ``BENCH PASS``
not run        the simulator could not start, or the bench did not build
=============  ===========================================================

What was run
------------

Every run used the RTL and testbench of release 1.0, which this branch does
not change. The directed runs, the sweep of seeds 1 to 1000 at F = 8 and
the fault cases ran on commit 5996587, the other sweeps on fdfe6dd, whose
sweep script is the same. The machine
was shared with other jobs (load average 15 to 17 on 15 cores), so the wall
times are those of a loaded machine.

=====================================================================  =====  =====  ========
Command                                                                Runs   Fail   Wall
=====================================================================  =====  =====  ========
``make bench-directed``, clean build folder                            22     22     24.3 s
``make bench-directed``, Verilator bench kept                          22     22     1.2 s
``make bench-sweep SEEDS=1-1000 F=8 BENCH_SIM=verilator``              1000   19     34.1 s
``make bench-sweep SEEDS=1-150 F="8 16 32" BENCH_SIM=four-state``      450    3      52 s
``make bench-sweep SEEDS=1-1000 F="16 32" BENCH_SIM=verilator``        2000   25     200 s
``make bench-sweep SEEDS=1-5000 F=8 BENCH_SIM=verilator``              5000   89     192 s
``make bench-sweep-faults``                                            19     19     5.1 s
=====================================================================  =====  =====  ========

The clean directed run spends 23 s of its 24.3 s on the Verilator build at
F = 8. The sweep of seeds 1 to 1000 at F = 8 reused that build, and from a
clean folder it needs those 23 s more. A Verilator build at F = 16 or 32 took
29 s. One run took 0.30, 0.45 and 0.68 s on average in Verilator at F = 8,
16 and 32, and 0.74, 0.81 and 1.21 s in the four-state simulator. No run
crashed, timed out, left no log or ended without a result.

Results
-------

Seeds 1 to 1000 at F = 8 in Verilator fail for exactly the 19 seeds of the
earlier sweep, and seeds 1 to 150 in the four-state simulator for exactly
seed 60 at F = 8, 16 at F = 16 and 129 at F = 32. Every directed seed fails
with a rate failure of the kind that the record Random seeds outside the
bench list traces. Its first line is::

    bench sweep: FAIL seed 49 F=8 verilator: BENCH FAIL host 0 sent no beat in 1 cycles from cycle 8313 while backlogged with tready high (cycle 8335, 6942322)

The kinds are those of that record: a first header 11 cycles after its
metadata beat on a busy block (header), a pause inside a write (pause), and
a queued frame that starts late (frame).

.. list-table::
   :header-rows: 1

   * - Seed
     - F
     - Simulator
     - Kind
     - First failure line, after ``BENCH FAIL``
   * - 49
     - 8
     - Verilator
     - header
     - host 0 sent no beat in 1 cycles from cycle 8313 (cycle 8335)
   * - 102
     - 8
     - Verilator
     - header
     - host 3 sent no beat in 1 cycles from cycle 4779 (cycle 4825)
   * - 125
     - 8
     - Verilator
     - frame
     - host 3 sent no beat in 1 cycles from cycle 14318 (cycle 14350)
   * - 251
     - 8
     - Verilator
     - pause
     - host 3 sent no beat in 2 cycles from cycle 19553 (cycle 19567)
   * - 281
     - 8
     - Verilator
     - pause
     - host 3 sent no beat in 1 cycles from cycle 3974 (cycle 3997)
   * - 323
     - 8
     - Verilator
     - pause
     - host 1 sent no beat in 1 cycles from cycle 1305 (cycle 1351)
   * - 415
     - 8
     - Verilator
     - pause
     - host 1 sent no beat in 1 cycles from cycle 4219 (cycle 4224)
   * - 425
     - 8
     - Verilator
     - pause
     - host 0 sent no beat in 1 cycles from cycle 20882 (cycle 20883)
   * - 483
     - 8
     - Verilator
     - header
     - host 3 sent no beat in 1 cycles from cycle 16758 (cycle 16771)
   * - 535
     - 8
     - Verilator
     - header
     - host 0 sent no beat in 1 cycles from cycle 3636 (cycle 3643)
   * - 659
     - 8
     - Verilator
     - header
     - host 2 sent no beat in 1 cycles from cycle 19302 (cycle 19307)
   * - 682
     - 8
     - Verilator
     - pause
     - host 3 sent no beat in 1 cycles from cycle 3029 (cycle 3054)
   * - 709
     - 8
     - Verilator
     - pause
     - host 3 sent no beat in 1 cycles from cycle 8736 (cycle 8743)
   * - 741
     - 8
     - Verilator
     - pause
     - host 3 sent no beat in 1 cycles from cycle 16979 (cycle 17017)
   * - 751
     - 8
     - Verilator
     - frame
     - host 2 sent no beat in 2 cycles from cycle 23723 (cycle 23735)
   * - 760
     - 8
     - Verilator
     - pause
     - host 1 sent no beat in 1 cycles from cycle 7424 (cycle 7427)
   * - 779
     - 8
     - Verilator
     - pause
     - host 1 sent no beat in 1 cycles from cycle 10400 (cycle 10410)
   * - 817
     - 8
     - Verilator
     - header
     - host 3 sent no beat in 1 cycles from cycle 1509 (cycle 1518)
   * - 923
     - 8
     - Verilator
     - header
     - host 1 sent no beat in 1 cycles from cycle 22255 (cycle 22262)
   * - 60
     - 8
     - four-state
     - header
     - host 0 sent no beat in 1 cycles from cycle 6045 (cycle 6054)
   * - 16
     - 16
     - four-state
     - header
     - host 0 sent no beat in 1 cycles from cycle 1558 (cycle 1585)
   * - 129
     - 32
     - four-state
     - pause
     - host 1 sent no beat in 1 cycles from cycle 58747 (cycle 58761)

Each line ends ``while backlogged with tready high``, which the table leaves
out. Seed 60 is backlogged from cycle 6045, as in the earlier trace.

The wider sweeps found more seeds. Seeds 1 to 5000 at F = 8 in Verilator
fail 89 times: 87 miss a beat and two read a drop counter short. Seeds 1 to
1000 in Verilator fail 17 times at F = 16 and 8 times at F = 32, all missed
beats except two drop counters at F = 16. The four drop counter failures
were a new kind::

    bench sweep: FAIL seed 407 F=16 verilator: BENCH FAIL DROPS_2_12 at 0x2230 reads 0, expected 1 to 1 (cycle 9474, 7891910)
    bench sweep: FAIL seed 797 F=16 verilator: BENCH FAIL DROPS_0_6 at 0x2018 reads 35, expected 36 to 37 (cycle 27019, 22506910)
    bench sweep: FAIL seed 3293 F=8 verilator: BENCH FAIL DROPS_0_3 at 0x200c reads 11, expected 12 to 14 (cycle 6131, 5106910)
    bench sweep: FAIL seed 4811 F=8 verilator: BENCH FAIL DROPS_1_0 at 0x2100 reads 12, expected 13 to 13 (cycle 17878, 14891910)

They were traced afterwards, and the scoreboard was at fault. In each, a
length-0 frame was taken while the ``ENABLE`` write that enabled the host
again was in flight, which the interface leaves free. The block did not
admit it, and a later length-0 frame for the same function was admitted. The
one header-only write fitted both, and the scoreboard took the earlier
frame, which raised the drop counter's lower bound by one. In seed 3293 ring
3 of host 0 got 8 drain drops and 3 admission drops, the 11 that the
register read. The scoreboard now matches a write only to a frame whose ring
had a credit in its credit model when the frame was taken, and a header-only
write that also fits a frame taken with the host enabled no longer raises the
lower bound (testbench guide, What is checked). The four seeds then pass on
release 1.0's RTL, and copies of the RTL that lose one drop count still fail.
They are in the directed list.

The missed beats at F = 16 fail seeds 222, 254, 358, 441, 478, 515, 581,
619, 635, 641, 651, 710, 866, 900 and 920, and at F = 32 seeds 33, 264, 303,
745, 748, 764, 775 and 916. None of these is in the directed list.

Fault cases
-----------

``make bench-sweep-faults`` runs seed 1 at F = 8 in the four-state
simulator, which passes, and then 19 broken cases, each of which must fail
with its own message. The cases are a real run past a time-out of 0.05 s, a
stand-in simulator that is killed, exits 3, prints nothing, deletes its own
log, stops before ``BENCH PASS``, prints a bench line after it or prints
``BENCH FAIL`` before it, a simulator that does not exist or is not set, a
Verilator that fails to build, and unreadable seed ranges, sizes, simulator
names and run lists. All 19 failed as they should.

Not run
-------

* The directed target fails on release 1.0 by design. It joined ``make ci``
  with the reader change of release 1.1 (record Reader and arbitration
  changes), on which every listed seed passes.
* The missed beats at F = 16 and 32 in Verilator were not traced on release
  1.0, and the directed list does not hold them.
* The four-state simulator was not run past seed 150, and Verilator not past
  seed 1000 at F = 16 and 32.
* Periods other than 0.833 ns, and gate-level netlists, were not run.
