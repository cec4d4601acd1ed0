Tabor-BFU specification
=======================

Tabor-BFU is the broadcast fan-out unit of a four-host DPU. It takes
broadcast and unknown-multicast frames from one 400 GbE packet pipeline and
writes a copy of each frame into the receive ring of each subscribed
function of four hosts. A slow or stopped host does not stall ingress or the
other hosts.

The block is one flat level, the module ``tabor_bfu``, in ASAP7 at 1.2 GHz
at the slow corner (SS, 0.63 V, 100 C). It contains eight fakeram7_64x256
macros and about 54,000 placed instances at the planned size. Because there
is only one level, timing is signed off flat, no timing across a hierarchy
is needed, and the whole IR-drop limit belongs to this block.

The size parameter is ``FUNCTIONS_PER_HOST`` (F below), 16 as planned and
accepted from 8 to 32. Each function owns one receive ring, so a host has F
rings. The ports, registers and their visible behaviour are given in the
Tabor-BFU interface, which you should read first. This document describes
the structure behind them and derives the sizes and budgets.

Units
-----

=============================  ================  ================  ============================================
Unit                           Instance          Clock region      Contents
=============================  ================  ================  ============================================
ingress writer                 ``u_ingress``     ingress gate      beat capture, metadata check, write bus
release and isolation control  ``u_admit``       buffer gate       W and R_h, lag and cut-off, admission,
                                                                   descriptor queues, written flags, free
                                                                   pointer, drop counters
ring-credit tracker            ``u_credit0..3``  buffer gate and   credit FIFO from clk_pcie, one counter per
                                                 clk_pcie          ring
bank                           ``u_bank0..3``    buffer gate       arbiter for five requesters with same-cell
                                                                   merge, address steering, write registers at
                                                                   both macro faces, two SRAM wrappers
host reader                    ``u_host0..3``    host h gate       crossbar mux, two-cell buffer, copy loop,
                                                                   header and beat formatting, DMA output
                                                                   register
register block                 ``u_regs``        clk_reg and       handshake between clk_reg and clk_core,
                                                 ungated clk_core  control registers, counter reads
clocking                       ``u_clocks``      trunk             scan clock muxes, six regional gates, gate
                                                                   enable registers, reset synchronizers
=============================  ================  ================  ============================================

Each module is in its own file. SRAMs, clock gates (ICGx cells), clock
muxes and synchronizers are instantiated only through wrappers.

Data path
---------

Buffer
~~~~~~

The payload buffer holds 256 cells of 512 bits (16 KB). Cell c is stored in
bank c mod 4 at address c div 4, so a frame written in order visits the
banks in turn. A bank is two macros at one address, lo with bits 255:0 and
hi with bits 511:256. The write pointer W and the four read pointers R_h are
9 bits wide, with the top bit as a wrap bit, and differences between them
are taken modulo 512.

A frame takes one metadata cell and then P = ceil(min(length, L_MAX) / 64)
payload cells, so its span is 1 + P cells. Each cell has a written flag,
which is clear for a cell that an early tlast skipped.

L_MAX is 1536 bytes. The largest Ethernet frame is 1518 bytes, which needs
1518 / 64 = 23.7 cells, rounded up to 24 cells or 1536 bytes. A 1522-byte
frame with a VLAN tag also fits. The longest span is therefore 25 cells.

Admission
~~~~~~~~~

Admission runs one cycle after ingress captures a metadata beat, for each
host separately, by the rules of the Tabor-BFU interface, section
Admission. It keeps a descriptor queue and R_h for each host.

The lag of host h is W - R_h. R_h is the start cell (the metadata cell) of
the oldest descriptor in the host's queue, or W when the queue is empty. A
descriptor stays in the queue until the last beat of its last copy is loaded
into the DMA output register. R_h then moves to the start cell of the next
descriptor, or to W. A host with no queued and no active descriptor thus has
a lag of zero, so an idle host is not dropped or cut off for lag, however
far other hosts let W run ahead.

A host that admits at least one copy gets a descriptor:

==================  ==========  =============================================
Field               Bits        Meaning
==================  ==========  =============================================
start cell          9           metadata cell of the frame
cell count          5           span, 1 to 25
admitted mask       F           one bit per admitted function
error flag          1           the frame is bad
first function      5           where the copy loop starts
==================  ==========  =============================================

A descriptor is 20 + F bits, 36 at F = 16. A host that admits no copy gets
no descriptor. When no host admits a frame, the frame is not stored. No
cell is written, W does not move, and ingress takes and discards its beats.
Otherwise the metadata cell is written at W with the admitted masks, and W
advances over the span as the payload is written. Readers do not parse
metadata cells.

The first function of a descriptor is n mod F, where n counts the
descriptors pushed for that host since rst_core_n. The reader visits the
admitted functions in increasing number from the first function and wraps at
F. A stream of frames that all F functions take is sent in the order 0 to
F-1, then 1 to F-1 and 0, and so on, so that repeated cut-offs do not always
fall on the same functions.

Each host queue holds 16 descriptors, counting the one being copied. It sits
in u_admit, so it fills while the host region sleeps. With 16 entries a host
can hold 16 frames of s cells, 16s cells in all. For frames of 16 cells and
more (897 bytes and up) this reaches the cut-off before the queue fills, so
only shorter frames can be dropped for a full queue. Covering minimum frames
of 2 cells up to the cut-off would need 124 entries, and the 16 entries
already cost 4 x 16 x 36 = 2,304 flip-flops.

Host readers
~~~~~~~~~~~~

A reader takes the head descriptor of its queue and sends one DMA write per
admitted function, as the Tabor-BFU interface (section DMA write stream)
describes. A write is a header beat and then two beats per payload cell,
less one when the length leaves the second half of the last cell empty. The
reader reads only payload cells, at most one in two cycles, and no cell at
or beyond W. A cell whose written flag is clear is sent as zeros
without a read.

The reader keeps two cells in its own buffer. A frame of one or two payload
cells is read once and served from the buffer for all of its copies. For
longer frames the buffer prefetches, which rides over bank conflicts, and
each copy reads the frame again from the first payload cell.

At each bank the writer has fixed priority, because ingress must not
wait. Readers share the bank round robin, and requests for the same cell in
the same cycle are served by one access whose data all requesting hosts
take. Requests are registered, and grant and address steering reach the
macro pins within the next cycle.

Bytes of the last beat past the delivered length are not defined. The
testbench and the reference model compare only bytes whose dmaH_tkeep bit is
set.

Bad frames
~~~~~~~~~~

The writer discards beats past the span. On an early tlast it moves W to
the end of the span and leaves the written flags of the skipped cells clear.
A length of 0 or over L_MAX sets the error flag of the descriptors at
admission. An error in the tlast position sets it before W passes the end of
the span, and because a reader does not read at or beyond W, the last beat
of each copy sees the final flag and carries dmaH_tuser. BAD_FRAMES counts
each bad frame that ingress takes, whether or not a host admits it. Ingress
does not wait on a bad frame.

Cut-off and disable
~~~~~~~~~~~~~~~~~~~

u_admit compares W - R_h with the cut-off C = 248 in every cycle, not only
at admission. When the lag of host h reaches C, the host is cut off in these
steps:

1. The beat in the DMA output register stays there until it is taken.
2. If the reader has loaded the header of a write and not yet its tlast
   beat, one terminating beat follows it, with tlast and tuser high and
   tkeep and tdata zero. At any other time no terminating beat is sent, so
   nothing ever follows a finished write or an earlier terminating beat.
3. The write cut short and all admitted copies not yet started are counted
   in their drop counters, and the credits they reserved return to their
   rings.
4. The queue is emptied, so R_h = W, and CUTOFFS_h is incremented.

A host whose tready stays low can be cut off again. Frames admitted after
the first cut-off wait behind the held beat without a header, so a second
cut-off drops them and sends no beat.

Clearing the ENABLE bit of a host takes the same steps with two
differences. Its ring counters are cleared instead of refunded, which also
cancels the reserved credits, and CUTOFFS_h is not incremented. While the
host is disabled, credits that arrive for it are discarded at its ring
counters. Apart from these steps the enable bit only blocks admission, so
the host region keeps its clock until the held beat and any terminating
beat have been taken. After rst_core_n all hosts are disabled as well. In
both cases you set the enable bit first, and the host then posts all of its
credits.

C is derived from the hazard it prevents. The writer reaches the slot of
cell R_h again when W passes R_h + 256, and it adds one cell per cycle and
cannot be stopped. The cut-off must therefore cancel the host's reads before
that, and C is 256 less the cells that can be written between the decision
and the last read it can no longer cancel, less a margin.

================================================================  ======
Step after the lag reaches C                                      Cycles
================================================================  ======
lag compare on registered W and R_h, result registered            1
cut-off flag registered at the reader, waiting request withdrawn  1
request registered before the flag is granted and steered         1
macro read at the end of that cycle                               1
pipeline depth D                                                  4
================================================================  ======

C = 256 - D - margin = 256 - 4 - 4 = 248. The margin of four cells, one turn
of the four banks, allows one more register stage on either path without a
change of C. The writer counts a cell at W two cycles before the cell
reaches its macro, which only adds to the margin.

The free pointer is the oldest R_h of the four hosts. Because R_h = W for a
host without work, the minimum needs no test of which hosts have work. W minus the free pointer
stays at or below C + D = 252 cells, which is below 256, so ingress never
waits for space.

THRESHOLD_h ranges from 0 to C. A larger value could not be reached,
because the cut-off sets the lag back to zero at C, so it is stored as 248.
At 0 a host takes a frame only when it is idle. Note that a frame admitted
at a lag of T_h still adds up to 25 cells, so above C - 25 = 223 a host's
own frames can carry it to the cut-off.

Latency
~~~~~~~

=====  ================================================================
Cycle  Step toward the first header beat
=====  ================================================================
0      metadata beat accepted (ing_tvalid and ing_tready high)
1      admission, descriptor pushed, host gate enable registered
2      metadata cell moves to the write register at the macro face, and
       the host gate passes its first edge at the end of the cycle
3      reader takes the descriptor and builds the header into the DMA
       output register
4      dmaH_tvalid high with the header beat
=====  ================================================================

Against the limit of 10 cycles this leaves six cycles of margin. The
ingress and buffer gates open together on a registered ing_tvalid, so
ing_tready stays low until the ingress region is clocked, and the count
starts at the accept.

Credits
-------

Each u_credit contains an asynchronous FIFO from clk_pcie to clk_core with
Gray pointers, and one 12-bit counter per ring on the clk_core side.
Credits are counted when they leave the FIFO, which is the point where a
disabled host discards them.

Twelve bits hold 4,095 credits, enough for a ring of 4,096 entries, which
keeps one entry empty to tell full from empty. At line rate 4,095 minimum frames for one ring arrive in
4,095 x 2 x 0.833 ns = 6.8 us, so a host can take that long to return
credits before a ring runs dry.

The FIFO is 8 entries deep. A beat taken at a clk_pcie edge frees its entry
for the writer only after the pointer round trip below, counted at the worst
phase of each crossing, with crdH_tready driven from a register.

=========================================================  ==========  =======
Step after the accept edge                                 Cycles      Time
=========================================================  ==========  =======
two-stage synchronizer into clk_core, worst phase          2 clk_core  1.7 ns
pop and Gray read pointer register                         1 clk_core  0.8 ns
two-stage synchronizer into clk_pcie, worst phase          2 clk_pcie  2.0 ns
not-full into the crdH_tready register                     1 clk_pcie  1.0 ns
next accept into the freed entry                           1 clk_pcie  1.0 ns
round trip                                                             6.5 ns
=========================================================  ==========  =======

At one beat per clk_pcie cycle up to 7 beats are in flight, and 8 is the
next power of two that Gray pointers need. Either reset clears the whole
FIFO, because rst_pcie_n and rst_core_n are each synchronized into both
domains, and both pointers stay at zero until both sides are out of reset.

Counters
--------

Drop counters, CUTOFFS_h and BAD_FRAMES are 32 bits wide. A counter steps at
most once per clk_core cycle, for length-0 frames of one beat each, so it
wraps no sooner than 2^32 x 0.833 ns = 3.6 s. Software that reads each
counter at intervals under 3 s can extend it without loss.

Clocks
------

==========  ======  =====================  ===============  ===========  ===========
Clock       Period  Source                 Relation         Setup        Hold
                                                            uncertainty  uncertainty
==========  ======  =====================  ===============  ===========  ===========
clk_core    833 ps  packet-pipeline PLL    main             25 ps        8 ps
clk_pcie    1.0 ns  host DMA engine        asynchronous     30 ps        8 ps
clk_reg     5.0 ns  management complex     asynchronous     150 ps       8 ps
scan_clk    10 ns   test controller        shift mode only  300 ps       8 ps
==========  ======  =====================  ===============  ===========  ===========

Setup uncertainty is 3% of each period. The modes are func, in which
scan_mode and scan_en are held low, and shift, in which scan_mode selects
scan_clk at each clock root and scan_en is held high.

Clock structure
~~~~~~~~~~~~~~~

The clk_core trunk runs from its pin at mid-south through the scan clock mux
and hand-placed buffers on M7 (double width and spacing) to a hub at the
middle of the east face of the macro block. All six regional gates
(ingress, buffer and four hosts) sit together at the hub on the last net of
the trunk, so their arrivals agree within a few picoseconds. An ungated
branch from the hub clocks what must run while the regions sleep: reset
synchronizers, the clk_core side of synchronizers, the gate enable registers
and the clk_core side of the register block. At least 85% of clk_core
flip-flops are behind the six gates.

Each gate enable comes from a register on the ungated branch, placed beside
its gate, with no logic after it. Enables are held high during any reset, so
that synchronous resets always take effect, and the test pin of each gate
is driven by scan_mode.

A host gate opens when its queue holds a descriptor. It stays open while
dmaH_tvalid is high or the reader holds a request, a cell, a copy in progress
or an owed terminating beat. It must not close under a waiting beat, because
dmaH_tready is seen only through a register and the beat would be taken
twice. A host that is down or out of credits gets no descriptor, so its
region idles once its last beat is taken. The buffer gate opens whenever a
cell is held, a beat is in flight, a credit update waits or a register
access is pending.

clk_pcie and clk_reg have their own trees from the south pins. Every
crossing is bounded by set_max_delay of at most one clk_core period
(0.833 ns). Credits cross through the FIFOs above, and the register port
crosses by a four-phase request and acknowledge with held data.

Resets
~~~~~~

Each reset pin is asynchronous at the pin and is synchronized into every
domain that it clears. Behind the synchronizer, flip-flops reset
synchronously. rst_core_n clears the clk_core logic and both sides of the
credit FIFOs, rst_pcie_n clears the credit FIFOs, and rst_reg_n clears the
clk_reg side of the register port. The gate enables are held high during a
reset, so the regions see the reset edges. What each reset alone does at the
ports and registers is given in the Tabor-BFU interface, section Resets.

Clock budget
~~~~~~~~~~~~

Insertion delay of clk_core is at most 350 ps:

==================================  ======
Part                                Budget
==================================  ======
trunk and scan clock mux            100 ps
regional gate                       25 ps
regional tree                       175 ps
margin                              50 ps
insertion delay                     350 ps
==================================  ======

Skew is at most 80 ps over every clk_core sink, flip-flops and SRAM clock
pins alike, at SS and at FF. In the statistical skew model of Jiang and
Horiguchi [1]_ the delays of two clock paths are correlated through their
shared branches, and only the unshared branches add to their skew. Two sinks
in one region share the trunk and the gate. Two sinks in different regions
share only the trunk, because the gates sit together on its last net. The
budget is split over the unshared parts:

======================================  ======  ==================================
Part                                    Budget  Held by
======================================  ======  ==================================
gate arrivals                           20 ps   gates placed together at the hub
regional latencies                      20 ps   balancing script after the tree
spread inside a region                  40 ps   tree builder under each gate
two sinks in different regions          80 ps   sum of the three
======================================  ======  ==================================

A tree stage is nearly twice as slow at SS as at FF (a BUFx4 stage is
27 ps at FF and 52 ps at SS), so an intended offset at the SRAM clock pins
must fit inside the 40 ps regional spread at both corners, and a whole stage
does not. Every SRAM input is launched by a buffer-region register at its
macro face. The 50 ps hold of the macros on their 2,112 input pins is met by
hold cells placed there, budgeted at up to two a pin (4,224 cells). Clock
cells are LVT, which the insertion budget needs.

The enable path of a gate starts at a register on the ungated branch, whose
clock arrives with the full insertion delay, and ends at the gate, whose
clock arrives at the end of the trunk. It therefore loses the gate and the
regional tree and has 833 - 25 - 25 - 175 = 608 ps, less the setup of the
gate.

Floorplan
---------

Outline
~~~~~~~

The outline is sized at F = 16 for 47% utilization, counting standard
cells and macros over the core, with height over width 1.2.

The eight macros are 8 x 33.25 x 46.8 = 12,449 um2. The instance count is
about 42,400 + 725 F, because each unit of F adds 4 x (32 + 12) counter bits
and 4 x 16 descriptor mask bits, 240 flip-flops with their incrementers and
read muxes. At F = 16 that is about 54,000. The mean instance area comes
from an estimate of the flip-flops:

===============================================  ===========
Structure                                        Flip-flops
===============================================  ===========
host cell buffers, 4 x 1,024                     4,096
DMA output registers, 4 x 290                    1,160
SRAM write registers, 8 x 264                    2,112
ingress capture and write bus, 2 x 580           1,160
descriptor queues, 4 x 16 x 36                   2,304
drop and credit counters, 64 x 44                2,816
control, pointers, credit FIFOs and registers    1,350
total                                            about 15,000
===============================================  ===========

As SDFHx1 cells (1.350 x 0.270 um) these take 15,000 x 0.365 = 5,470 um2.
The other 39,000 instances are small logic, buffers and hold cells at about
0.06 um2 each (a NAND2xp5 is 0.058 um2, a BUFx2 0.073 um2), 2,340 um2. The
mean is 7,810 / 54,000 = 0.145 um2.

=============================================  ================  ==============
Quantity                                       Estimate          Measured
=============================================  ================  ==============
placed instances at F = 16                     54,000            not yet
mean instance area                             0.145 um2         not yet
standard-cell area (54,000 x 0.145)            7,830 um2         not yet
macro area                                     12,449 um2        12,449 um2
core area, (7,830 + 12,449) / 0.47             43,150 um2        not yet
core width, sqrt(43,150 / 1.2)                 189.6 um          not yet
core, rounded                                  190 x 228 um      not yet
die, 2.16 um (8 rows) on each side             194.3 x 232.3 um  not yet
=============================================  ================  ==============

This table is provisional. The measured column is filled in from the first
synthesis, and the outline is then sized again by the same steps. At
190 x 228 um (43,320 um2) the estimate gives 46.8% utilization. The same
outline gives 44.9% at F = 8 (48,200 instances) and 50.7% at F = 32 (65,600
instances). The floorplan snaps the core width to whole site pairs
(0.108 um), which keeps the core edge on the M1 track grid, and the height
to whole rows (0.270 um).

Regions
~~~~~~~

======================  =======================================================
Region                  Placement
======================  =======================================================
ingress                 west strip about 25 um wide, input pins in bit order
                        along the west edge
macro block             x from 25 to 97 um, four bank rows with bank 0 north and
                        channels of 6 to 8 um between rows, lo macro in R0 with
                        its pins facing west, hi macro in MY with its pins
                        facing east, back to back
buffer logic            against the macro faces, with write registers, steering
                        and hold cells for lo on the west face and for hi on the
                        east face, and u_admit beside the hub
hosts and crossbar      east strip about 90 um wide, four bands with host 0
                        north, credit FIFOs at the east edge of each band
register block          north end of the east strip, under the register pins
clock hub               middle of the east face of the macro block, fed from
                        the south clock pins
======================  =======================================================

The back-to-back pair is 2 x 33.25 = 66.5 um wide in a 72 um block, which
leaves 2.75 um of pin access on each face. Four rows of 46.8 um with three
channels of 7 um take 208.2 um of the 228 um core height.

Ingress pins are on the west edge. Host ports and credit ports are on the
east edge in the band of their host, host 0 northmost. The register port is
on the north edge. Clock and reset pins are at mid-south, where the DPU
clock spine arrives, and the scan pins are on the south edge.

Routing
~~~~~~~

Signals use M1 to M7 only, and M8 and M9 carry power. Write data for lo
enters the lo write registers on the west face directly from the west strip.
The hi half crosses the macro block once, through a channel, to the hi write
registers on the east face. Read data from the lo macros crosses the macro
block on M6, 256 wires in each bank row against 46.8 / 0.064 = 731 M6
tracks, which is 35% before the straps.

The crossbar carries four 512-bit buses north and south in the east strip,
2,048 wires across its middle. Over 90 um, M3, M5 and M7 have
2,500 + 1,875 + 1,406 = 5,781 vertical tracks, and about 4,900 remain after
the M5 straps and pin access (an estimate of 15%), so the buses take about
42%. Judge this at global route with the congestion map before you change
the floorplan.

Power grid and IR analysis
--------------------------

The grid has M1 and M2 rails, M5 and M6 straps, and a mesh on M8 and M9.
Macros are joined by M5 straps over their M4 pins. Static IR drop is at most
2% of 0.7 V, 14 mV per rail, at the typical corner.

The analysis feeds each rail where the DPU bumps would be, not over all
straps. Each rail has bumps on a 50 um square grid, and the two grids are
offset by 25 um in x. Measured from the lower-left corner of the core:

======  ===================================  =========================  ======
Rail    x (um)                               y (um)                     Points
======  ===================================  =========================  ======
VDD     12.5, 62.5, 112.5, 162.5             25, 75, 125, 175, 225      20
VSS     37.5, 87.5, 137.5, 187.5             25, 75, 125, 175, 225      20
======  ===================================  =========================  ======

Each feed point is placed on the M9 strap of its rail nearest to the bump,
at the bump's y. The macros are fakeram models with no power data, so each
is assumed to draw 3 mW (24 mW for the eight). The IR result is therefore an
estimate.

Test
----

The block has 16 scan chains of SDFH flip-flops, stitched by location.
Chains stay within one clock domain and are balanced within 10% among the
chains of that domain. With about 15,000 clk_core flip-flops against about
600 on clk_pcie, clk_core gets 15 chains and clk_pcie one. The few
clk_reg flip-flops join the clk_pcie chain behind a lock-up latch (DLLx1),
which shift mode allows because all roots then run on scan_clk. ASAP7
scan flip-flops have no asynchronous reset, so each flip-flop resets
synchronously behind the reset synchronizer of its domain.

The self-checking testbench prints three figures, which the sign-off limits
hold:

==============================  =========  ===============================================
Figure                          Required   Measured as
==============================  =========  ===============================================
``ingress_beats_per_cycle``     1.0        accepted beats over the cycles of the
                                           sustained workload while ing_tvalid is high
``host_beats_per_cycle``        1.0        lowest over the four hosts of DMA beats over
                                           the cycles in which that host is backlogged and
                                           its tready is high
``header_latency_cycles``       at most    worst over subscribed hosts, from the accept
                                10         of a metadata beat on an idle block to the
                                           cycle with the header beat's tvalid high
==============================  =========  ===============================================

The sustained workload mixes broadcast frames from 64 to 576 bytes (320
bytes included), with one function and with all functions subscribed on
each host.

Budgets
-------

Every port is driven by BUFx4_ASAP7_75t_R and loaded with 10 fF. Budgets
count from the mean clock arrival at the registers, and the time left is
the period less setup uncertainty less the external delay.

====================  =========  =======  =======  =====================================
Interface             Clock      Input    Output   Time left inside the block
====================  =========  =======  =======  =====================================
ingress               clk_core   375 ps   375 ps   808 - 375 = 433 ps, first register
                                                   beside the pin
DMA write stream      clk_core   415 ps   415 ps   808 - 415 = 393 ps, last register
                                                   beside the pin
credit stream         clk_pcie   500 ps   500 ps   1000 - 30 - 500 = 470 ps
register port         clk_reg    2.0 ns   2.0 ns   5000 - 150 - 2000 = 2850 ps
all ports, shift      scan_clk   3.0 ns   3.0 ns   10000 - 300 - 3000 = 6700 ps
====================  =========  =======  =======  =====================================

The output budgets of ing_tready and crdH_tready are a choice of this
design, because the requirements give their inputs only. The DMA write
queues are dual-clock and across the channel, hence the large external
delay on that interface.

========================  =========================================================
Internal path at SS       Budget against 833 - 25 = 808 ps
========================  =========================================================
SRAM read to host         clock-to-output 218 ps plus 10% derate of the typical-only
capture                   view (240 ps), 200 ps of wire, 40 ps of mux and 30 ps of
                          setup, 510 ps in all, 298 ps to spare
grant and steering        after the request register, 100 ps of arbitration and
                          same-cell compare, 60 ps of mux, 120 ps of wire and 55 ps
                          of SRAM setup, 335 ps in all, 473 ps for clock-to-output,
                          hold cells and skew
SRAM input hold at FF     50 ps plus 8 ps uncertainty and OCV, from the hold cells at
                          the macro faces
gate enable               608 ps, derived above
========================  =========================================================

The SRAM figures rest on a typical-only model and are estimates. SLVT cells
are at most 25% of cells and LVT is unrestricted. Utilization, insertion
delay, skew per region, gate arrivals, the gated share of flip-flops, the
SLVT share, the placed instance count and the scan chains are measured by
the scripts of this project, because the figures of the sign-off command
count the bounding box and the registers of one level. Everything else is
signed off by the sign-off command.

RTL freeze
----------

The RTL is not frozen, and neither is the outline. Until the first
synthesis the outline above rests on estimated counts. At RTL freeze it is
sized again from the measured area, fixed, and added to the sign-off limits
of the block.

References
----------

.. [1] X. Jiang and S. Horiguchi, statistical skew modeling for general
   clock distribution networks, as presented in L. M. Santana Gallego,
   *Investigation and simulation of the clock skew in modern integrated
   circuits*, Appendix 3 (Clock Skew Model), section 2.
