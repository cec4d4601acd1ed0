Reader and arbitration changes
==============================

Release 1.0 loses a beat under bank contention in 19 of 1,000 Verilator
seeds of the random run at F = 8 (record Random seeds outside the bench
list). Two causes were named there. The arbitration does not know how close
a reader is to running dry, and a header that follows a beat is released on
its first cell on the grounds that the frame is prefetched. Runs E1 to E5
tried the three candidate changes, judged by the seed sweep first and by
their cost at synthesis, and the chosen one also at placement. The change
that was kept removes the prefetch assumption. The specification's sections
Host readers and Bank arbitration give its argument.

Runs E1 to E5 used the testbench of release 1.0 with one change, which the
interface's new busy-block bound asks for: a host counts as backlogged from
cycle 12 of each frame, not cycle 10. The committed testbench has that
change since (testbench guide, What is checked). The sweeps ran in Verilator
with ``+test=random +seed=N +period_ns=0.833``, five or six runs side by
side, on scratch copies of the RTL. Each row changes only the host reader.

Candidates
----------

Grants ordered by slack were judged by argument and not simulated. The bank
arbitration of release 1.0 already bounds every wait at 5 cycles (section
Bank arbitration). Ordering by slack cannot shorten that bound, because the
writer keeps its priority and four readers can be equally short of cells,
and its compare of four slack values would sit in the grant and steering
path, which the plan names as a risk at one cycle. The arbitration is
unchanged.

The header rule and more cells were simulated:

====  ==========================================  =================  ==========================
Run   Change to the reader                        Seeds, F = 8       Failing seeds
====  ==========================================  =================  ==========================
1.0   none                                        1 to 1,000         19 (record above)
E1    header rule: cell 1 in, cell 2 in or        1 to 1,000         3: 26, 173, 615
      waiting 5 cycles, cell 3 in or waiting
      3, cell 4 requested
E2    E1 and eight cells                          1 to 1,488         none (stopped for E4)
E3    E1 and frames of up to six cells kept       1 to 2,000         2: 1697, 1800
E4    E2 and frames of up to six cells kept       1 to 5,000         4: 1538, 2429 (rate),
                                                                     3293, 4811 (drop count)
E5    E4 and the next pass loaded by the last     1 to 5,000         2: 3293, 4811 (drop count)
      request of a pass
====  ==========================================  =================  ==========================

E1 removes the writes that paused after their header and the late first
headers of release 1.0. Its three failures are all at the copy boundary of a
frame of five cells (260 to 269 bytes), which is read again for each copy.
Its first cell shares a bank with the fifth, the reader keeps one request at
a bank, and the first cell of the next copy waited for the fifth, which had
waited five cycles. In seed 26 the fifth cell (cell 99) waited at bank 3
behind hosts 1, 2 and 3 and the writer, and the next copy's header came one
cycle late::

    probe bank3 rv=1011 grant=0010    host 1
    probe bank3 rv=1101 grant=0100    host 2
    probe bank3 rv=1001 grant=1000    host 3
    probe bank3 wp=1                  writer
    probe bank3 rv=0001 grant=0001    host 0, cell 99
    BENCH FAIL host 0 sent no beat in 1 cycles from cycle 17128 while backlogged with tready high

E3 keeps such frames, which ends that case, but fails on a run of one-cell
frames. In seed 1800 host 0 sent a 1,354-byte frame, an 11-byte frame and a
163-byte frame. The payload cells of the last three frames were all even,
because each one-cell frame puts its metadata cell on the odd slot, so the
reader had only the three even slots. The first cell of the 163-byte frame
(cell 114) could be requested only six cycles before its header, and then
waited five cycles at bank 2 behind the writer twice and hosts 1, 2 and 3.

E4 adds the fourth slot of each parity. Its two rate failures are a frame
taken one cycle after a bad frame with tlast on its metadata beat. The
reader requested the bad frame's two skipped cells first and then lost a
request cycle at the end of that pass, so the next frame's header came 13
cycles after its metadata beat (seed 1538, host 2, frame 225). E5 loads the
next pass with the last request of a pass, so a boundary costs no request
cycle, and both pass.

The drop count failures of E4 and E5 (seeds 3293 and 4811 at F = 8, 407 and
797 at F = 16) also fail on release 1.0, and no reader change moved them.
They are traced in the record Seed sweep of the random run.

Cost
----

Synthesis of each candidate's RTL at F = 8 (the flow's synthesis, the same
script and constraints):

=====  =======  =========  =========  ===================================
Run    Cells    Registers  Area um2   Estimate of the worst path
=====  =======  =========  =========  ===================================
1.0    89,244   24,047     26,137.2   -17 ps, u_credit2 counter
E1     89,366   24,123     26,205.7   -46 ps, u_host1 take_turn to
                                      output_open
E2     104,850  28,291     28,815.7   -16 ps, u_host0 dma_tvalid
E3     90,294   24,123     26,283.8   -38 ps, u_host3 active_odd to
                                      fetch_left
E5     104,720  28,291     28,830.8   -46 ps, u_credit1 counter
=====  =======  =========  =========  ===================================

The eight cells cost 4,168 registers and about 11,200 logic cells over E3,
most of them in the slot capture and the 8-to-1 beat select of the four
readers.

The chosen change is E5. Its flow, from synthesis to GDS in release 1.0's
outline and floorplan scripts, takes about five minutes, so it was judged
by a whole layout and the sign-off's slack and electrical checks (run L1,
commit 63dc057) rather than at placement alone. Placement gave a worst slack of -81.3 ps on
ing_tready, whose register sits in the middle of the die as in release 1.0,
and -30.9 ps on the 8-to-1 beat select of host 0, against +21.4 ps for
release 1.0. The clock tree step's repair closed both (+20.7 ps against
+13.8 ps for release 1.0 at that step), so the RTL kept its select as it
is.

Sweeps of the release
---------------------

Commit 1fabbec holds the RTL of E5 and the committed testbench. These
sweeps ran on it, with
``SWEEP_JOBS=6``:

================================================================================  ======  ====  ======
Command                                                                           Runs    Fail  Wall
================================================================================  ======  ====  ======
``make bench-sweep SEEDS=1-5000 F=8 BENCH_SIM=verilator``                         5,000   0     241 s
``make bench-sweep SEEDS=1-1000 F="16 32" BENCH_SIM=verilator``                   2,000   0     222 s
``make bench-sweep SEEDS=1-150 F="8 16 32" BENCH_SIM=four-state``                 450     0     64 s
``make bench-directed``                                                           26      0     2 s
================================================================================  ======  ====  ======

Each ended with a line such as::

    bench sweep: all: 5000 runs, 5000 pass, 0 fail, 0 crash, 0 time-out, 0 no log, 0 no result, 0 not run, 241 s, PASS

The directed list holds the 19 Verilator seeds and three four-state seeds
that missed a beat on release 1.0, and the four seeds whose drop count the
old scoreboard misjudged. On release 1.0's reader the committed bench
still fails 13 of the 22 rate seeds. The other nine had only a first header
in cycle 11 on a busy block, which the 12-cycle bound now allows.

Layout trials
-------------

Run L1 gave a worst setup slack of +35.9 ps and hold of +8.0 ps over both
modes and all corners, against +11.3 and +8.6 ps for release 1.0, but failed
the electrical check::

    FAIL  electrical   12 of 13 items passed, 752 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_reg_n

Port buffering leaves some inputs out, and in release 1.0 a slew repair had
put a buffer on rst_reg_n by chance. A step after global placement now
buffers every signal input that still meets logic directly, at its pin (38
inputs in release 1.1). In run L2 (commit 1fabbec) the check failed again
on the same port, because the repair after the clock tree removed the new
buffer. The added buffers are now dont-touch (commit f608a3f), and the
electrical check passed on that layout.

L2 also made the shift-mode hold pass price clock wires on M5 as the tree
step does, after the review of release 1.0's clock and test changes
(Tabor-BFU design review, R4-1). The pass still started at -42.6 ps and
added 238 buffers, now on scan input pins of the host readers' slots.

Not checked
-----------

* Grants ordered by slack were not simulated, and a second request
  register per host and bank was not built.
* The candidates other than E5 were not placed.
* Gate-level netlists ran only the sign-off's bench list, not the sweeps.
* The four remaining cases of section Bank arbitration are not forced by
  any run.
