Runs
====

Each row is one run of the flow that decided something. Slacks are at the
slow corner (SS) in func mode, in ps, from ideal clocks until a clock tree
exists. Overflow is the global-route estimate taken at placement. Area is the
standard-cell area from the flow's design-area report, without the eight
SRAM macros (12,449 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - P1 (F = 16)
     - dd5f605
     - detailed placement
     - -18.4
     - -155.2
     - not run
     - 156 tracks on 151 edges
     - not run
     - 14,683 um2 at the floorplan
   * - P2 (F = 8)
     - dd5f605
     - detailed placement
     - +1.1
     - 0.0
     - -5.1 (a)
     - 116 tracks on 113 edges
     - not run
     - 13,645 um2
   * - P3 (F = 8, six-cell readers)
     - 5cad6e8
     - detailed placement
     - -36.6
     - -393.6
     - not run
     - 170 tracks on 168 edges
     - not run
     - 16,679 um2 (b)
   * - R1 (F = 8)
     - 5cad6e8
     - GDS, whole sign-off
     - +45.7 (c)
     - 0.0
     - -4.9 func FF, -66.1 shift SS
     - 0 after routing
     - 0 router, 538 sign-off
     - 17,816 um2
   * - R3 (R2 rebuilt)
     - d0e51c0
     - GDS, whole sign-off
     - +46.3 (c)
     - 0.0
     - -4.7 func FF, -38.6 shift SS
     - 0 after routing
     - 0 router, 542 sign-off
     - 17,770 um2
   * - R4 (clock trunk)
     - f563ffa
     - GDS, whole sign-off
     - +35.4 (c)
     - 0.0
     - +10.2, both modes
     - 0 after routing
     - 0 router, 0 sign-off
     - 18,121 um2
   * - K1 (D checks off in shift, strong gates)
     - 77b0caf
     - GDS, slack and electrical of sign-off
     - +49.5 (i)
     - 0.0
     - +8.7 (i)
     - 0 after routing
     - 0 router, not run
     - 18,025 um2
   * - K2 (stronger tree and trunk buffers)
     - f3a010e
     - GDS, slack and electrical of sign-off
     - not run
     - 0.0
     - not run
     - 0 after routing
     - 0 router, not run
     - 17,982 um2
   * - K3 (SLVT clock cells)
     - 3832908
     - GDS, slack and electrical of sign-off
     - not run (j)
     - 0.0
     - not run (j)
     - 0 after routing
     - 0 router, not run
     - 17,596 um2
   * - K4 (chains by region, margin 12 ps)
     - beccc70
     - GDS, slack and electrical of sign-off
     - +29.9 (i)
     - 0.0
     - +3.8 (i)
     - 0 after routing
     - 0 router, not run
     - 17,193 um2
   * - K5 (slew margin)
     - 39629f0
     - GDS, slack and electrical of sign-off
     - not run (j)
     - 0.0
     - not run (j)
     - 0 after routing
     - 0 router, not run
     - 17,413 um2
   * - K6 (sized balancing stages)
     - f52cf0a
     - GDS, slack and electrical of sign-off
     - +36.9 (i)
     - 0.0
     - +9.3 (i)
     - 0 after routing
     - 0 router, not run
     - 17,232 um2
   * - K7 (BUFx12f scan input buffers)
     - d28ceba
     - GDS, slack and electrical of sign-off
     - +24.0 (i)
     - 0.0
     - -14.3 shift SS (i)
     - 0 after routing
     - 0 router, not run
     - 17,171 um2
   * - K8 (scan input drive buffers)
     - fb2ab80
     - GDS, slack and electrical of sign-off
     - +11.3 (i)
     - 0.0
     - +8.6 (i)
     - 0 after routing
     - 0 router, not run
     - 17,222 um2
   * - R5 (release rebuild of K8)
     - f48ab14
     - GDS, whole sign-off
     - +11.3 (c)
     - 0.0
     - +8.6, both modes
     - 0 after routing
     - 0 router, 0 sign-off
     - 17,222 um2
   * - R6 (release run of R5's flow)
     - 5ac6eeb
     - GDS, whole sign-off with ``--release``
     - +11.3 (c)
     - 0.0
     - +8.6, both modes
     - 0 after routing
     - 0 router, 0 sign-off
     - 17,222 um2
   * - P4 (host bands from the macros)
     - ac89e55
     - detailed placement
     - -372.9
     - -96,182
     - not run
     - estimate 8.9 times the target (g)
     - not run
     - not measured
   * - P5 (DMA registers beside the pins)
     - 8376bd4
     - detailed placement
     - -178.7
     - -21,153
     - not run
     - estimate 1.0 times the target (g)
     - not run
     - not measured
   * - P6 (host bands 50 um east)
     - 1c2f7ef
     - detailed placement
     - -160.8
     - -3,681
     - not run
     - estimate 8.1 times the target (g)
     - not run
     - not measured
   * - S1 (host gate sighting)
     - 1f3db67
     - RTL simulation (d)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - H1 (hold buffers of R4)
     - 2ebe12a, layout of R4
     - timing of the routed layout (f)
     - not run
     - not run
     - +11.8 func FF (e)
     - not run
     - not run
     - 18,121 um2 (R4)
   * - S2 (random seeds)
     - 7e0837c
     - RTL simulation (h)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - T1 (F = 8, equal registers free)
     - 2b5529a, variant netlist
     - GDS, rtl check of sign-off
     - +29.2 (e)
     - 0.0
     - +8.4 func FF (e)
     - 0 after routing
     - 0 router, not run
     - 17,269 um2

   * - E1 to E5 (reader candidates)
     - scratch copies of 3bf45e1
     - RTL simulation (k)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 26,205.7 to 28,830.8 um2 at synthesis
   * - W1 (sweeps of release 1.1)
     - 1fabbec
     - RTL simulation (l)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - L1 (reader change, first layout)
     - 63dc057
     - GDS, slack and electrical of sign-off
     - +35.9 (i)
     - 0.0
     - +8.0 shift FF
     - 0 after routing
     - 0 router, not run
     - not measured
   * - L2 (port buffers after placement)
     - 1fabbec
     - GDS, slack and electrical of sign-off
     - +35.6 (i)
     - 0.0
     - +10.8 func FF
     - 0 after routing
     - 0 router, not run
     - not measured
   * - L3 (dont-touch port buffers, whole sign-off)
     - f608a3f
     - GDS, whole sign-off (m)
     - +48.3 (c)
     - 0.0
     - +6.2 func FF
     - 0 after routing
     - 0 router, 0 sign-off
     - 20,617 um2
   * - R7 (release 1.1 rebuild)
     - 8452125
     - GDS, whole sign-off, SIGNOFF PASS
     - +28.1 (c)
     - 0.0
     - +2.3 shift FF
     - 0 after routing
     - 0 router, 0 sign-off
     - 20,532 um2

   * - C0 to C13 (clock recovery trials)
     - 1b9cd05 and scratch settings, placement of R7
     - clock tree stage, most to GDS (n)
     - +18.5 to +39.4 (n)
     - not run
     - not run
     - 0 after routing
     - 0 router, not run
     - not measured
   * - R8 (release 1.2)
     - 1b9cd05
     - GDS, whole sign-off, SIGNOFF PASS
     - +48.4 (c)
     - 0.0
     - +10.7, both modes
     - 0 after routing
     - 0 router, 0 sign-off
     - 20,352 um2
   * - R9 (release 1.2 rebuilt)
     - 6567907
     - GDS, flow only
     - same database as R8
     - 
     - 
     - 
     - 
     - same SHA-1 as R8
   * - X1 (ECO 1)
     - f54c347
     - GDS, router not closed
     - -157.8 (o)
     - not read
     - not read
     - 12,770 on changed nets
     - 3,161 router
     - not read
   * - X2 (ECO 1)
     - uncommitted (q)
     - repaired patch, routed
     - -120.2 (o)
     - not read
     - -106.5 (o)
     - not read
     - 0 router
     - not read
   * - X3 (ECO 1)
     - uncommitted (q)
     - repaired patch
     - -202.7 (o)
     - -183,063.4 (o)
     - +9.6 (o)
     - not run
     - not run
     - not read
   * - X4 (ECO 1)
     - 42e96b0
     - GDS, sign-off stopped after its slack check
     - -50.1 (p)
     - -2,106
     - not read
     - not read
     - 0 router
     - not read
   * - X5 (ECO 1)
     - ceaaef2
     - GDS, whole sign-off, SIGNOFF FAIL
     - -61.4 (p)
     - -1,450
     - +10.1
     - not read
     - 0 sign-off, 505 nets without full parasitics (r)
     - 20,666 um2
   * - X6 (ECO 1)
     - 3043edd
     - GDS, sign-off to gatesim (s)
     - -36.9 (p)
     - -1,206
     - not read
     - not read
     - 0 router
     - not read
   * - R10 (release 1.2)
     - 0fe76ea
     - GDS, whole sign-off, SIGNOFF PASS
     - +48.4 (p)
     - 0.0
     - +10.7, both modes
     - not read
     - 0 router, 0 sign-off
     - 20,352 um2
   * - R10 (ECO 1, release 1.3)
     - 0fe76ea
     - GDS, whole sign-off, SIGNOFF OPEN (t)
     - -36.9 (p)
     - -1,206
     - +10.7, both modes
     - not read
     - 0 router, 0 sign-off
     - 20,653 um2
   * - R11 (releases 1.2 and 1.3)
     - 591272c
     - GDS, whole sign-off of both, PASS and OPEN (t)
     - -36.9 (p) for ECO 1
     - -1,206
     - not read
     - not read
     - not read
     - not read
   * - S3 (random seeds to 20,000)
     - 092acf0
     - RTL simulation (u)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - X7 (ECO 1, SLVT swaps at 15 ps)
     - fff097e (v)
     - GDS, sign-off's frozen, slack, clock and electrical checks
     - +0.05 (p)
     - 0.0
     - +9.5, both modes
     - not read
     - 0 router
     - not read
   * - X8 (ECO 1, SLVT swaps at 30 ps)
     - fff097e
     - GDS, sign-off's frozen and slack checks
     - +20.3 (p)
     - 0.0
     - +10.7, both modes
     - not read
     - 0 router
     - not read
   * - S4 (ECO copy, seeds to 20,000)
     - de1f075 (w)
     - RTL simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R12 (releases 1.2 and 1.3)
     - de1f075
     - GDS, whole sign-off of both, SIGNOFF PASS twice
     - +20.3 (p) for ECO 1, +48.4 for 1.2
     - 0.0
     - +10.7, both modes
     - not read
     - 0 router, 0 sign-off
     - 20,638.9 um2 (ECO 1)
   * - B6 (return register, grant delayed)
     - uncommitted (x)
     - RTL, locked bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - B7 (return register)
     - a748d22
     - RTL, sign-off's lock to mutant checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - D1 (beat traces, B7 against release 1.3)
     - a748d22 and 31fbaa6
     - RTL, five bench entries
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - P7 (bands)
     - uncommitted (y)
     - detailed placement
     - -345.5
     - -72,597.0
     - not run
     - not read
     - not run
     - not read
   * - P8 (bands, repair cells join)
     - uncommitted (y)
     - detailed placement
     - -308.2
     - -42,001.9
     - not run
     - not read
     - not run
     - not read
   * - P9 (bands, spare cells)
     - uncommitted (y)
     - detailed placement
     - -258.1
     - -51,407.1
     - not run
     - not read
     - not run
     - not read
   * - N1 to N5 (host trees in the bands)
     - uncommitted (y)
     - clock tree and its repair
     - +0.8 to -63.1 (z)
     - not read
     - +6.3 to +11.7 (z)
     - not read
     - not run
     - not read
   * - G1 (bands, N5's layout)
     - uncommitted (y)
     - global route, GRT-0116
     - not read
     - not read
     - not read
     - 278,477 tracks; 355,689 at global route
     - not run
     - not read
   * - G2 (return spine in the bands)
     - d62f10d (HOST_BANDS=1)
     - global route, GRT-0116
     - not read
     - not read
     - not read
     - 605,823 tracks; 650,722 at global route
     - not run
     - not read
   * - G3 (repeaters in their main band)
     - 2392ce0 (HOST_BANDS=1)
     - detailed placement
     - -459.4
     - -212,957.5
     - not run
     - 579,343 tracks
     - not run
     - not read
   * - R13 (no bands, return registers free)
     - d62f10d
     - clock tree, stopped (j)
     - -229.7
     - not read
     - not run
     - 126 tracks
     - not run
     - not read
   * - R14 (return registers at the bank faces)
     - d151c7a
     - GDS; sign-off stopped by a machine restart
     - +20.5 (aa)
     - 0.0 (aa)
     - not read
     - 158 tracks
     - 0 router
     - not read
   * - M1 (mutant 93 in beat traces)
     - a176643 (scratch mutant)
     - RTL, 19 bench entries
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - S5 (random seeds to 20,000)
     - b237caa
     - RTL simulation, all 20,000 pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R15 (release run)
     - 2392ce0
     - GDS, sign-off stopped by the out-of-memory killer; own checks failed on the spare flip-flops
     - +21.1 (n)
     - 0.0
     - not read
     - 158 tracks
     - 0 router
     - not read
   * - R16 (release run)
     - 2392ce0
     - stopped in its sign-off (j)
     - not read
     - not read
     - not read
     - 158 tracks
     - not read
     - not read
   * - R17 (release run)
     - b237caa
     - GDS, whole sign-off, SIGNOFF FAIL on one slew
     - +25.1 (p)
     - 0.0
     - +7.3, func FF
     - 158 tracks
     - 0 router, 0 sign-off
     - 23,256 um2
   * - R18 (release 1.4 layout)
     - 8fbc5f6
     - GDS, whole sign-off, SIGNOFF PASS
     - +25.1 (p)
     - 0.0
     - +7.3, func FF
     - 158 tracks
     - 0 router, 0 sign-off
     - 23,256.1 um2
   * - B8 (drain case on release 1.4's RTL)
     - 864736d bench, 13a1a2d RTL
     - RTL, ``+test=drain`` fails at k = 1
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - S6 (random seeds at F = 8, 16, 32)
     - 14ca7fc
     - RTL simulation, all 3,000 pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - S7 (random seeds on release 1.5)
     - e99a0f7
     - RTL simulation, all 3,000 pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - M2 (mutants on the new RTL)
     - 14ca7fc
     - sign-off lock to mutants, mutant 96 survives
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R19 (release 1.5)
     - b8fb257
     - GDS, whole sign-off, SIGNOFF PASS
     - +22.6 (p)
     - 0.0
     - +7.5, func FF
     - 130 tracks
     - 0 router, 0 sign-off
     - 24,404.9 um2

(a) Hold with ideal clocks into an SRAM data pin, before any hold repair.

(b) Movable area after detailed placement, with the scan flops swapped in.

(c) Worst setup slack over func and shift at SS, TT and FF with propagated
clocks and extracted parasitics, from the sign-off run.

(d) The testbench of that commit on the frozen RTL, ``+test=random +seed=2``
and a sweep of seeds, sizes and periods. The sighting did not reproduce.

(e) Worst slack in func mode, setup at SS and hold at FF, read from the
routed database with its SPEF, not from sign-off. R4 gives +31.2 ps and
+11.8 ps there.

(f) Hold paths of the 9,811 func-mode hold buffers, at FF on the tree
database with estimated parasitics and at FF and SS on the routed database
with its SPEF. No layout was rebuilt.

(g) Congestion of the worst 1% of the global placement's routing estimate,
as a multiple of its target; R4's placement gives 0.99. The record Host
bands in the east strip compares the three.

(h) The testbench of that commit on the frozen RTL, random seeds 1 to 150 at
F = 8, 16 and 32 in the four-state simulator and 1 to 1000 at F = 8 in
Verilator. Two scoreboard faults are fixed, and 19 seeds in Verilator and
three in the four-state simulator still miss a beat.

(i) Worst slack over func and shift at SS, TT and FF from
``signoff run --only slack,electrical`` on the routed layout. K4 and K6
failed electrical on one scan link's slew, K7 failed hold.

(j) Stopped before it ended, because the next run had taken its place.

(k) The random run in Verilator, seeds 1 to 5,000 at F = 8, on the host
reader candidates of the record Reader and arbitration changes, each also
synthesized.

(l) The committed testbench on release 1.1's RTL: Verilator seeds 1 to
5,000 at F = 8 and 1 to 1,000 at F = 16 and 32, four-state seeds 1 to 150
at F = 8, 16 and 32, and the directed seeds. None failed.

(m) Every check passed but the mutants, 24 of 30 with the bench of that
commit. The own checks, equivalence and views passed.

(o) Worst slack in func mode at SS by the ECO's own estimate after its
repair: the sign-off's extraction for unchanged nets and placement for the
changed ones.

(p) From the sign-off's slack check at func SS.

(q) Edits of the ECO's layout scripts between commits f54c347 and 42e96b0,
which were not committed as they ran; the record ECO 1 on release 1.2
describes each.

(r) The routing was complete. The 144 new registers had bare brackets in
their names, and extraction from the DEF lost their pins.

(s) Every check that it reached passed but setup; the out-of-memory killer
stopped it after the gate-level runs, with run R10 beside it.

(t) The setup miss is the one open item, listed in ``signoff/pending``.
Run R10 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout.

(u) Release 1.2's RTL in Verilator, random seeds 5,001 to 20,000 at F = 8.
Seed 12107 fails on a scoreboard fault of the locked bench; no design fault
was found.

(v) X7 ran with the goal of 15 ps that commit fff097e sets to 30 ps; its
other scripts and settings are those of fff097e.

(w) The ECO copy of the tree of commit de1f075, with the scoreboard fix of
the ECO's bench patch; all 20,000 seeds passed.

(x) A scratch edit of commit a748d22's parent that delayed the bank's grant
with the cell; the record Release 1.4 layout gives its failing case.

(y) Scratch clones of the tree, whose changes are all in commit c077144 but
settings that the record names as dropped.

(z) Setup and hold in func mode at SS and FF after the clock tree's repair,
from the flow's report on the placement's estimate: setup +0.8 in N1 and
-63.1 in N5, hold +6.3 in N3 to +11.7 in N5. The record gives each run.

(aa) Setup at func SS after the global route's repair, from the flow's
report; the sign-off of R14 did not end.

(n) Worst setup slack in func mode at SS from the flow's own final report
on the flow's extraction, not from sign-off, for the routed trials; the
record gives each trial's clock and hold figures.

The records:

* `Trial placement <trial-placement.rst>`_ (P1, P2, P3)
* `First full pass <first-pass.rst>`_ (R1)
* `Clock trunk and closure <clock-closure.rst>`_ (R3, R4)
* `Host gate after a disable <host-gate-sighting.rst>`_ (S1)
* `Host bands in the east strip <floorplan-bands.rst>`_ (P4 to P6)
* `Random seeds outside the bench list <bench-seeds.rst>`_ (S2)
* `Placed instances of run R4 <instance-count.rst>`_ (R4)
* `Register optimization in synthesis <register-optimization.rst>`_ (T1)
* `Func-mode hold buffers of run R4 <hold-buffers.rst>`_ (H1)
* `Clock margin and hold buffers <clock-margin.rst>`_ (K1 to K8, R5, R6)
* `Seed sweep of the random run <bench-sweep.rst>`_ (the sweep targets on release 1.0)
* `Reader and arbitration changes <reader-arbitration.rst>`_ (E1 to E5, W1, L1, L2)
* `Release 1.1 against release 1.0 <release-1.1.rst>`_ (L3, R7 against R5)
* `Causes in release 1.1's layout <causes-1.1.rst>`_ (A1, on R5 and R7)
* `Clock tree levels of release 1.0 and 1.1 <clock-levels.rst>`_ (A2, on R5 and R7)
* `Clock recovery trials for release 1.2 <clock-recovery.rst>`_ (Q0 to Q12, C0 to C13)
* `Release 1.2 against releases 1.0 and 1.1 <release-1.2.rst>`_ (R8 against R5 and R7)
* `ECO 1 bench runs <eco1-bench.rst>`_ (B1 to B5)
* `ECO 1 on release 1.2 <eco-1.rst>`_ (R9, X1 to X6, R10, R11)
* `Random seeds 5,001 to 20,000 <random-seeds-20000.rst>`_ (S3, S4)
* `ECO 1 closure <eco-1-closure.rst>`_ (X7, X8, R12)
* `Release 1.4 layout <release-1.4.rst>`_ (B6, B7, D1, M1, S5, P7 to P9, N1 to N5, G1 to G3, R13 to R18)
* `Release 1.5: admission after a cut-off <release-1.5.rst>`_ (B8, S6, S7, M2, R19)
