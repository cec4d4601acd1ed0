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
placed wire grew to 2.32 mm against 1.46 mm without bands (run R15), so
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
