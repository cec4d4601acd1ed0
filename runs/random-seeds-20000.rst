Random seeds 5,001 to 20,000
============================

Run S3 ran the random run of the testbench (``+test=random +seed=N``,
F = 8, ``+period_ns=0.833``, Verilator) past the seeds of release 1.1's
sweeps, which end at 5,000. It found one scoreboard fault, in the bench
that the lock holds, and no design fault. The fault is not fixed, because
the bench is held fixed, and it is listed in the README as open.

What was run
------------

* Release 1.2's RTL with the ECO copy's bench (the Verilator build of
  ``make eco-bench-directed`` on commit 092acf0, whose random run and
  scoreboard are those of the locked bench), seeds 5,001 to 20,000: 14,999
  passed and seed 12107 failed::

      BENCH FAIL CREDIT_0_1 at 0x1004 reads 53, expected 54 to 54 (cycle 5093, 4241910)

* Release 1.2's RTL with the locked bench, built in Verilator outside the
  repository: seed 12107 fails in the same way.
* The sign-off's mutant bench of ``make ci`` on commit d74883a (a model of
  the synthesized RTL, with the mutant selected by a plusarg), for both
  configurations, with the mutant plusarg that the sign-off's own runs of
  the design without a mutant give: seeds 8292 and 8983 fail with a
  ring credit counter one below the bench's figure (``CREDIT_1_6`` and
  ``CREDIT_2_0``). That build draws other traffic from the same seed, so
  its seed numbers do not carry over to the RTL build. These two were not
  traced.

Cause
-----

A copy of the scoreboard kept outside the repository printed every credit
event of host 0, ring 1 in seed 12107. Host 0 was disabled, and the
``ENABLE`` write was noted as complete in cycle 3226. Frame 108 (length 0,
tlast on the metadata beat, functions 1, 2 and 4 to 7 of host 0) was taken
in that same cycle. A disable empties the host's queue (Tabor-BFU
interface, section Cut-off and disable), so no copy of frame 108 can leave
after it. Frame 147 (length 0, every function of host 0) was taken in
cycle 3640, after the host was enabled again with new credits, and its
header-only write for function 1 left in cycle 3646. The scoreboard matched
that write to frame 108::

    trace: cycle 3226 frame 108 taken, length 0, tlast on beat -1, mask ...f6
    trace: cycle 3640 frame 147 taken, length 0, tlast on beat -1, mask ...ff
    trace: cycle 3646 host 0 complete write frame 108 function 1 length 0 from cycle 3646

Frame 108 was taken no later than the disable, so the credit model did not
count the credit that the write used, and read one more than the design.
This is the mix-up of run S2 (record Random seeds outside the bench list),
whose fix matches a header-only write shown after a disable only to frames
taken after the ``ENABLE`` write. The scoreboard compares the frame's cycle
with the disable's by ``<`` (``accept_cycle < flushed_before``), so a frame
taken in the cycle in which the write is noted as complete is still a
candidate.

With ``<=`` in that comparison, in the copy kept outside the repository,
seed 12107 passes, Verilator seeds 1 to 20,000 all pass, and the nine named
runs of the bench list pass (its other three are random seeds 1 to 3). The comparison also serves the cut-off case,
where the bound is two cycles before the cut write's start; no run showed
a change there.

The ECO copy's bench (run S4)
-----------------------------

The ECO's bench patch (``eco/eco1/tb.patch``, commit de1f075) makes the
comparison ``<=`` in the ECO copy's scoreboard, with a note in the copy's
testbench guide; release 1.2's bench stays as it is. ``make
eco-bench-seeds`` runs the seeds of ``eco/eco1/bench_seeds.txt`` (seed
12107 at F = 8 in Verilator) on release 1.2's RTL and bench, where each
must fail, and on the ECO copy, where each must pass; ``make ci`` runs it.
On the tree of de1f075 seed 12107 failed on release 1.2's bench with the
line above and passed on the copy. Given a list with seed 1, which passes
on both, the target failed, as it should.

Run S4 swept random seeds 1 to 20,000 at F = 8 in Verilator on the ECO
copy with that patch (``make bench-sweep SWEEP_DESIGN=build/eco1/src/design.json
SEEDS=1-20000``, 6 runs at a time, 1,408 s): all 20,000 passed.

Not done
--------

* The bench that the lock holds is not changed, so seed 12107 still fails
  on release 1.2's bench; release 1.2 keeps that bench as it was signed
  off.
* The two failing seeds of the mutant bench were not traced; they are taken
  to be the same fault only because they fail the same check by one credit.
* The four-state simulator was not run past seed 150.
