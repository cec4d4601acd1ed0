Release 1.4 layout
==================

Release 1.4 registers each bank's read return at its face (Tabor-BFU
specification, section Read return), fences every host reader and credit
FIFO into a band beside its pins and carries spare cells. The runs below
decided the RTL change, the fences, the clock trees in the bands and the
spare cells. Placement figures are at func SS with ideal clocks, from the
flow's detailed placement report; clock figures are the balancing script's
sink latencies on the placement's estimate; setup and hold after the tree
are the flow's figures after its repair, with propagated clocks. Runs P7 to
N5 were made in scratch clones of the tree as it stood, whose changes are
all in commit c077144, except where a run names a setting that was dropped.

Return register and bench
-------------------------

Run B6 delayed the bank's grant together with the cell, so that the reader
saw every grant a cycle later. The locked bench failed ``+test=review``
in its copy-boundary case of 800 bytes: host 0 sent no beat for 4 cycles
between two copies (``BENCH FAIL host 0 sent no beat in 4 cycles from cycle
140689 while backlogged with tready high``). The case is built on the
reader's own timing, so every cycle that the reader's requests and headers
move is a lost beat there.

Run B7 is the RTL of commit a748d22. The reader sees the bank's registered
grant as in release 1.3 and counts requests and the header rule by it, the
slot takes the cell from the return register a cycle later, and a cell's
first beat may leave straight from the return register. The sign-off's
bench passed 18 of 18 entries with a header latency of 9 cycles and a busy
latency of 10, no lost cycle on any host, and the mutants at 86.7% overall
and 90.0% in control logic (``signoff run --only
lock,design,bench,coverage,mutants``).

Run D1 ran five bench entries with ``+trace_beats`` in the four-state
simulator on release 1.3's RTL (commit 31fbaa6) and on B7, and compared
the traces of every host's beats and idle cycles:

============================  ==============  ==================
Run                           Trace lines     Lines that differ
============================  ==============  ==================
+test=workload                41,771          0
+test=latency                 32,460          0
+test=review                  766,444         0
+test=random +seed=3          126,198         0
+test=boundary                131,040         0
============================  ==============  ==================

Run M1 put the sign-off's surviving control mutant 93 (``read_taken[bank]``
inverted in ``slot_queued`` of ``rtl/tabor_host.sv``) into a scratch clone
of commit d468fd1 and ran 19 bench entries with ``+trace_beats`` in the
four-state simulator on it and on the unchanged RTL (``make bench-sim
BENCH_RUN_LIST=...``): ``+test=latency``, ``+test=boundary`` alone and at
530, 560 and 1,040 bytes, ``+test=random`` with seeds 1 to 12,
``+test=workload`` and ``+test=review``. All passed on both, and their
2,227,353 trace lines were the same line for line, so no trace comparison
of these runs would catch the mutant either. The mutant stays a listed
survivor.

Run S5 swept ``+test=random`` seeds 1 to 20,000 at F = 8 in Verilator on
the RTL and bench of commit b237caa (``make bench-sweep SEEDS=1-20000
SWEEP_JOBS=6``, 1,377 s beside a sign-off run): all 20,000 passed.

Placement
---------

=====  ====================================================  =========  ===========  =============
Run    Change                                                WNS (ps)   TNS (ps)     HPWL (um)
=====  ====================================================  =========  ===========  =============
P7     bands fenced from 35 um east of the macro block       -345.5     -72,597.0    2,374,030
P8     P7, with the cells that repair adds joining the band  -308.2     -42,001.9    2,271,068
P9     P8, with the spare groups                             -258.1     -51,407.1    2,282,967
=====  ====================================================  =========  ===========  =============

In P7 every failing group started at a return register or ended at a DMA
output port or register, on chains of INVx1 rebuffers with slews over 300
ps. The repair's new buffers joined no region, and the legalizer kept them
out of the bands, so that each buffer of a host's net stood at the band's
west edge. ``flow/region_members.tcl`` puts such a cell into the band of its
loads before each legalization (P8: 6,211 cells joined). The remaining
misses at placement are the long return and bypass nets before the timing
repair of the tree stage, which closes them (run N1). In P9 every host has
all 5,255 of its registers inside its band, and its DMA output registers
stand 47.7 to 49.4 um from their pins on average (``make
placement-metrics``). The spare groups add 8,058 fixed cells, 4,320 of them
in the bands.

Clock trees in the bands
------------------------

=====  ====================================================  ====================  ============  =========  =========
Run    Trees                                                 Host sinks after      Buffer        Setup      Hold
                                                             balancing, min to     region, max   (ps)       (ps)
                                                             max (ps)              (ps)
=====  ====================================================  ====================  ============  =========  =========
N1     P8, host gates at the band centres, tree buffers      237.1 to 310.1        282.7         +0.8       +8.2
       outside the bands
N2     P9, gates at the hub, every tree buffer joins         251.1 to 327.6        299.7         -24.6      +6.5
N3     P9, leaf buffers only join                            248.5 to 324.2        299.1         -8.9       +6.3
N4     P9, tree buffers centred on their loads               269.1 to 315.3        293.4         -40.6      +11.4
N5     P9, bands lifted while the trees are built            267.9 to 273.3        278.6         -63.1      +11.7
=====  ====================================================  ====================  ============  =========  =========

N1 placed each host gate at the centre of its band on the trunk's last net.
On the placement's estimate with M6 wires, its gates' clock arrived as
follows, against 20 ps for the six gates (finding R6-1 of the design
review):

=======  =========
Gate     Arrival
=======  =========
ingress  110.7 ps
buffer   110.1 ps
host0    170.6 ps
host1    163.5 ps
host2    163.1 ps
host3    170.5 ps
=======  =========

The host gates went back to the hub. In N2 to N4 each host tree spread
over 40 to 65 ps. The tree builder keeps its new buffers out of every
region, so every level of a host tree stood at the band's west edge and the
leaves drove wires across the band's 91.56 um. Joining the leaves alone
(N3) or centring the buffers on their loads after the build (N4) left the
tree the builder had timed for other places. In N5 the bands are lifted
while the trees are built and put back, with their members, before the
next legalization, where every tree buffer inside a band that drives only
that band joins it. Each host region then spreads by 2.4 to 2.7 ps.

N5's setup miss of 63.1 ps after the tree's repair is on 12 endpoints from
``u_admit``'s queue of host 1 (at 90.6, 261.1 um, north of the macro block)
to host 1's fetch registers, and from ``u_return2`` to host 1's slots. The
release run takes the layout on through the repair of the global route.

Global route
------------

Run G1 took N5's layout into the flow's global route, which stopped with
GRT-0116 after its rip-up iterations:

.. code-block:: text

   M2   1138372   794613   69.80%   21 / 0 / 101971
   M4   1295582  1025306   79.14%   12 / 0 / 104882
   M6    969498   816582   84.23%   11 / 0 /  96829
   Total 7672456 4990412   65.04%   44 / 13 / 355689
   [WARNING GRT-9012] 35% of the die asks for more than detailed routing can fill,
   up to 239% near (135.7, 119.7) um.
   [ERROR GRT-0116] Global routing finished with congestion.

Release 1.2's placement asked for 32.0% of the same resources, with 40
tracks of overflow. The overflow is horizontal and lies along the bands'
west edge (x = 134 to 140 um), in every band. The return registers stood in
the 35 um column, so each bank's bus ran north and south in the column and
entered every band across its west edge: 2,048 wires a band against about
2,080 free horizontal tracks on M4 and M6 (Tabor-BFU specification, section
Read return), with the hosts' other signals, the gates' outputs and the
repeaters on top. The plan had counted the crossing and required the buses
to run over the bands, which nothing in the layout made them do.

Run G2 put the return registers in a fenced spine 6 um wide down the
middle of the bands (``RETURN_SPINE_WIDTH``), so that each bus would start
inside the bands and only the macros' read data would cross the bands'
west edge, at its own bank row. The placement's routing estimate asked for
more than G1's (an overflow of 605,823 tracks against 278,477), and the
global route stopped again with GRT-0116:

.. code-block:: text

   Total 7672201 4891413   63.76%   66 / 10 / 650722
   [WARNING GRT-9012] 33% of the die asks for more than detailed routing can fill,
   up to 303% near (135.7, 119.7) um.

The worst place is the same as in G1, the bands' west edge at the middle
of the core beside the hub. A trace of the nets that the congestion report
names there, made in a scratch session on G2's database (its script is
not in the repository), found them to be the return buses again: the
repair's repeaters on a bus that serves several bands joined no band, so
the legalizer kept them in the column west of the bands (finding R6-4 of
the design review), and each bus ran from the spine out to the column and
back into the bands.

Run G3 is G2 with the rule of commit 2392ce0: a repeater whose loads lie
in several bands joins the band that holds most of them. Its placement
(``make place HOST_BANDS=1``, rebuilt from that commit with the same
figures as the first run) gave:

=====================================  ==============  ===============
Figure at detailed placement           G2              G3
=====================================  ==============  ===============
cells that joined a band               not recorded    15,263
WNS at func SS, ideal clocks (ps)      not recorded    -459.4
TNS (ps)                               not recorded    -212,957.5
HPWL (um)                              not recorded    2,320,374
routing estimate, usage                not recorded    63.14%
routing estimate, overflow (tracks)    605,823         579,343
worst place of the estimate            (135.7, 119.7)  (149.3, 60.4),
                                                       373%
=====================================  ==============  ===============

.. code-block:: text

   M2   1137090   768871   67.62%   47 /  0 / 175203
   M4   1295582  1014417   78.30%   23 /  0 / 175119
   M6    969498   792501   81.74%   16 /  0 / 153276
   Total 7671174 4843449   63.14%   86 / 13 / 579343
   [INFO GRT-9011] Tightest area (149.3, 60.4) (151.6, 62.7) um: 373% of
   what detailed routing can fill; 30.3% of the die is above 100%.

.. image:: g3-units-place.png
   :alt: Placement of run G3 by unit: four host bands from north to south east of the column, the return register spine down their middle, repair cells in grey piled at the bands' west edges

The picture is ``make unit-picture`` on G3's detailed placement. The
overflow moved but did not fall. The nets through the worst gcells
(a scratch trace of the congestion report's first entries) are again
return-bus nets, now from the spine (x = 177 to 183 um) west to repeaters
that the rule put into host 3's band: the legalizer moves a joining cell
to the nearest point inside its band, so the repeaters that came from the
middle of the core piled up along band 3's north-west corner (x = 136 to
153 um, y = 63 to 65 um), and so did the slot logic that they drive. The
placed wire grew to 2.32 m against 1.46 m without bands (run R18), so
the bands ask for about 60% more wire than the core routes without them,
and no placement of the repeaters takes that back: each bank's 512 bits go
to four bands that lie one above the other over the whole height of the
core.

Three attempts at the bands on release 1.4's RTL have now missed, each at
global route or at its estimate: G1 with the return registers in the
column (355,689 tracks of overflow at global route, the best of the
three), G2 with the return registers in a spine inside the bands (605,823
in the placement's estimate, 650,722 at global route) and G3 with the
repeaters in the band of most of their loads (579,343 in the estimate). G3
was judged at placement and not taken into global route. The bands stay
open.

Release run without bands
-------------------------

Run R13 was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit d62f10d, which places the hosts freely. Its placement asked for
37.3% of the routing resources with 126 tracks of overflow, but the 2,072
return registers spread over the whole core with the readers (x from 22.6
to 209.0 um), and the buffer region's tree took a fourth level: its sinks
came at 322.5 to 347.6 ps before balancing, against 252.2 to 280.6 ps in
N5, and every region was balanced up to about 342 ps, against the 284.9 ps
of release 1.3. R13 was stopped in routing. Run R14 fences the return
registers into a strip 8 um wide along the macro block's east face
(``RETURN_FACE_WIDTH``, commit d151c7a).

Runs R14 to R17 were the same command on later commits, each from a clean
clone with an empty HOME:

=====  ========  ==========================================================
Run    Commit    What it decided
=====  ========  ==========================================================
R14    d151c7a   The layout routed: +20.5 ps of setup after the global
                 route's repair and no violation after detailed routing.
                 The machine restarted during the sign-off, which did not
                 end.
R15    2392ce0   The same layout (the flow repeats to the last figure). Its
                 sign-off was stopped by the out-of-memory killer after the
                 lvs check, while a second sign-off ran beside it, and the
                 own checks failed on the scan shift check: the 474 spare
                 flip-flops are on no chain, as the specification places
                 them. Commit bf4ce8d passes a spare flip-flop off the
                 chains only while all its inputs are tied low and no
                 output is read. R15's clone had no locked limits beside
                 it, so its lock check was not applicable; R17 and R18 ran
                 where the lock is compared.
R16    2392ce0   Stopped in its sign-off once R15 had shown the scan fault.
R17    b237caa   SIGNOFF FAIL on one check, electrical: ``slew/func/SS: 1
                 pins over; worst hold44892/Y 0.3261 ns (at most 0.32)``,
                 the same in shift mode. Every other check passed (28), and
                 so did the own checks (8 of 8), the equivalence check and
                 the views.
=====  ========  ==========================================================

R17's slew: hold44892 is an HB1xp67 delay cell of the func hold repair
west of the macro block (24, 164 um), which drives 72 um of routed wire,
14.1 fF, to the data pin ``wd_in[139]`` of bank 1's hi macro on its east
face. Its hold path has 190 ps of slack at SS on that extraction. On the
flow's own extraction of
the routed wires it and three cells beside it (hold44893 to hold44895)
were 328 to 337 ps, over the library's 320 ps; the repairs had judged them
on estimated wires before routing. Commit 8fbc5f6 adds a step after
detailed routing (``flow/route_slew.tcl``) that extracts the routed wires
and moves each cell that drives a pin over its limit to the faster
threshold voltage of its footprint in place (``make route-slew-faults``
shows it stopping where it cannot). In R18 it moved those four cells from
RVT to LVT, after which no pin was over its limit on the flow's
extraction; no cell and no wire moved.

Release run R18
---------------

Run R18 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 8fbc5f6 with an empty HOME, in a folder where the locked limits are
compared. The flow took 8 minutes to the GDS, the whole run 1 hour 29
minutes at 4 threads, with CI beside it for part of the time. Its sign-off line and the make line:

.. code-block:: text

   SIGNOFF PASS tabor_bfu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: 8 passed, 0 failed
   equivalence: exit 0
   views: PASS build/views
   signoff: every step passed, with the verdict above

The views, the own clock report and the IR result are stamped with commit
8fbc5f6, without changes. ``runs/signoff.csv`` holds R18's figures in the
rows of ``tabor_bfu``; the rows of ``tabor_bfu_eco1`` are release 1.3's
from run R12. The flow's figures up to detailed routing equal R14's, R15's
and R17's: placement HPWL 1,456,791 um, WNS -245.9 ps and TNS -26,374.5 ps
with ideal clocks, a routing estimate of 38.02% with 158 tracks of
overflow; global route 37.63% with 178 tracks; no violation after detailed
routing.

Against release 1.3, every slack from the sign-off and the clock figures
from the own clock report on the sign-off's extraction:

===================================  =====================  =====================  ==================
Figure                               Release 1.3 (R12)      R18                    Release target
===================================  =====================  =====================  ==================
setup slack, func SS                 +20.3 ps               +25.1 ps               at least +20 ps
hold slack, func and shift           +10.7 ps (FF)          +7.3 ps func FF,       at least +8 ps
                                                            +11.7 ps shift FF
clk_core insertion, SS               284.9 ps               302.1 ps               at most 284.9 ps
clk_core skew, SS and FF             27.3, 26.7 ps          42.6, 36.0 ps          at most 29.0 ps
regional mean split, SS and FF       8.6, 7.1 ps            18.8, 9.7 ps           within 20 ps
gate spread, SS                      0.8 ps                 0.8 ps                 within 20 ps
power on the workload                79.4 mW                82.7 mW                clock part lower
static IR drop, VDD and VSS          1.77, 1.55%            1.85, 1.56%            at most 2%
DRC violations                       0                      0                      0
exceptions                           18                     18                     at most 18
placed instances                     133,533                148,920
cell area                            20,638.9 um2           23,256.1 um2
wire length                          1.490 m                1.667 m
SLVT share of cells                  2.0%                   0.7% (984 cells)       at most 25%
===================================  =====================  =====================  ==================

Setup, IR, DRC and the exceptions meet the release's targets. These miss:

* Insertion and skew. The buffer region's tree now clocks 8,781 sinks with
  the 2,072 return registers in the strip at the macro block's east face,
  and its sinks spread from 259.5 ps (bank 0's hi macro) to 298.8 ps (bank
  2's write registers west of the macro block, at x = 24 um), 39.3 ps. The
  balancing then raises the other regions towards the buffer region's
  latest sinks: the host regions end at 292.4 to 298.1 ps, since each host
  tree reaches over the whole east strip and, as the picture of R18 shows,
  south of the macro block. The ungated branch's 165 sinks end at 302.1
  ps, which is the insertion. The flow's balancing, on the placement's
  estimate, had put every region's mean within 272.6 to 281.0 ps and the
  buffer region's latest at 292.0 ps; routed and extracted, the host
  regions' means came 8.9 to 12.6 ps later and the ungated branch's 24.4
  ps later, the ingress and buffer regions' within 2.4 ps. Within the specification's own limits (350 ps
  insertion, 80 ps skew, 20 ps between regional means) all of it passes.
* Hold at func FF, +7.3 ps against the 8 ps target, on the clk_pcie path
  from the input ``crd0_tdata[16]`` into ``u_credit0.entry_count`` (the
  flow's own figure +8.2 ps, table below). The flow
  repairs hold to a margin of 12 ps on its own estimate.
* Power. The clock network takes 10.58 mW against release 1.2's 9.55 mW
  (run R8; release 1.3's by-class table was not made, and ECO 1 added 144
  registers to release 1.2's trees): the return registers add 2,072 clock
  pins, 7% of the clk_core flip-flops, and every region's tree ends later
  (above). The
  registers rise from 21.99 to 23.48 mW with the same 2,072 flip-flops,
  and rebuffering, repair buffers and other logic from 8.54 to 9.99 mW.
  The SRAM macros take 13.87 mW
  against 14.09. The 474 spare groups add 0.001 mW of leakage.

Power by class, on the sign-off's workload (``make power-classes`` on R18's
sign-off):

   ==================  =========  ========  =========  =======  =====
   Class               Instances  Internal  Switching  Leakage  Total
   ==================  =========  ========  =========  =======  =====
   clock network       821        3.46      7.09       0.036    10.58
   registers           30,540     22.64     0.83       0.011    23.48
   SRAM macros         8          12.72     0.11       1.031    13.87
   func hold buffers   3,605      0.27      0.45       0.000    0.72
   shift hold buffers  193        0.01      0.04       0.000    0.05
   rebuffering         19,949     0.55      3.43       0.015    3.99
   repair buffers      3,636      0.39      1.78       0.003    2.17
   other logic         82,118     1.28      2.53       0.023    3.83
   spare cells         8,058      0.00      0.00       0.001    0.00
   taps and fill       178,053    0.00      0.00       0.000    0.00
   logic, all          109,501    2.50      8.23       0.041    10.77
   assumed SRAM power                                           24.00
   sign-off total                 41.32     16.26      1.120    82.70
   ==================  =========  ========  =========  =======  =====

Correlation
-----------

``make timing-correlation`` on R18's routed database and sign-off, worst
slack of each path group in ps (``Flow``: the flow's own SPEF; ``Own on SO
SPEF``: the same timer and constraints on the sign-off's SPEF of the
corner; ``Sign-off``: the sign-off's own path reports):

   ============  ======  ======  =========  ===============  =========  ==========
   Path group    Check   Corner  Flow       Own on SO SPEF   Sign-off   Flow - SO
   ============  ======  ======  =========  ===============  =========  ==========
   clk_core      setup   SS      +23.26     +24.80           +25.10     -1.84
   clk_pcie      setup   SS      +59.37     +57.90           +55.50     +3.87
   clk_reg       setup   SS      +2224.78   +2226.14         +2229.20   -4.42
   path_delay    setup   SS      +345.14    +353.87          +354.50    -9.36
   worst         setup   SS      +23.26     +24.80           +25.14     -1.88
   clk_core      hold    SS      +33.19     +32.82           +32.80     +0.39
   clk_pcie      hold    SS      +39.58     +36.48           +36.70     +2.88
   clk_reg       hold    SS      +50.81     +48.86           +47.40     +3.41
   worst         hold    SS      +33.19     +32.82           +32.77     +0.42
   clk_core      setup   FF      +176.40    +172.76          +183.50    -7.10
   clk_pcie      setup   FF      +222.11    +220.36          +218.60    +3.51
   clk_reg       setup   FF      +2290.04   +2290.98         +2292.80   -2.76
   path_delay    setup   FF      +600.80    +603.67          +604.00    -3.20
   worst         setup   FF      +176.40    +172.76          +183.55    -7.15
   clk_core      hold    FF      +11.81     +11.67           +11.70     +0.11
   clk_pcie      hold    FF      +8.21      +6.49            +7.30      +0.91
   clk_reg       hold    FF      +12.07     +11.20           +10.70     +1.37
   worst         hold    FF      +8.21      +6.49            +7.28      +0.93
   ============  ======  ======  =========  ===============  =========  ==========

The differences over 5 ps:

* path_delay setup at SS (-9.4 ps): 8.7 ps of it is the extraction, the
  flow's SPEF being slower on that path; the group has 345 ps of slack.
* clk_core setup at FF (-7.1 ps): on the same SPEF the own session's worst
  is the output port ``dma0_tdata[100]`` at 172.8 ps, the sign-off's an
  input path into ``u_host0.dma_tdata[34]`` at 183.5 ps. The port budgets
  are referenced to the register whose clock arrives nearest the mean; at
  FF the own session takes ``u_host3.hold_data[26]`` (199.9 ps) and the
  sign-off ``u_host3.slot_data[2][173]`` (198.0 ps), which accounts for
  1.9 ps in the other direction. The rest, about 9 ps on the output-port
  paths, was not traced.

The flow's own final report (``6_finish.rpt``) gives a worst setup slack
of +21.05 ps at SS, on ``dma0_tdata[183]``, against the own session's
+23.26 ps on the same SPEF. Its constraints are the flow's written
``6_final.sdc``, which fixes each port budget's reference pin where the
tree stage found it (``u_admit.g_host[1].queue_length[12][8]``, whose
clock arrives at 273.4 ps on the routed SPEF), while the sign-off and the
own sessions pick the reference on the routed database
(``u_host1.dma_tdata[123]``, 296.1 ps at SS). ECO 1's estimate, 15 ps
above the sign-off, was not on this database and is not traced here.
