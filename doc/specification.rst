Tabor-BFU specification
=======================

Tabor-BFU is the broadcast fan-out unit of a four-host DPU. It takes
broadcast and unknown-multicast frames from one 400 GbE packet pipeline and
writes a copy of each frame into the receive ring of each subscribed
function of four hosts. A slow or stopped host does not stall ingress or the
other hosts.

The block is one flat level, the module ``tabor_bfu``, in ASAP7 at 1.2 GHz
at the slow corner (SS, 0.63 V, 100 C). It contains eight fakeram7_64x256
macros. Because there is only one level, timing is signed off flat, no
timing across a hierarchy is needed, and the whole IR-drop limit belongs to
this block.

The size parameter is ``FUNCTIONS_PER_HOST`` (F below), accepted from 8 to
32. Each function owns one receive ring, so a host has F rings. The plan
sized the block at F = 16 for about 50,000 placed instances. The design as
built is larger than that estimate, so the block is built at F = 8, the
nearest size in the range, and F = 8 is the default of the top module and of
the build (section Outline).

The ports, registers and their visible behaviour are given in the Tabor-BFU
interface, which you should read first. This document describes the
structure behind them and derives the sizes and budgets. Where the design as
built departs from the plan, the reason is given where the departure is
described. What chip integration needs is collected in the Tabor-BFU
integration notes.

Units
-----

=============================  ================  ================  ============================================
Unit                           Instance          Clock region      Contents
=============================  ================  ================  ============================================
ingress writer                 ``u_ingress``     ingress gate      beat capture, metadata check, write bus
release and isolation control  ``u_admit``       buffer gate       W and R_h, lag and cut-off, admission,
                                                                   descriptor queues, drop counters
ring-credit tracker            ``u_credit0..3``  buffer gate and   credit FIFO from clk_pcie, one counter per
                                                 clk_pcie          ring
bank                           ``u_bank0..3``    buffer gate       arbiter for five requesters with same-cell
                                                                   merge, address steering, write registers at
                                                                   both macro faces, cell flags, two SRAM
                                                                   wrappers
read return                    ``u_return0..3``  buffer gate       one register of each bank's read cell,
                                                                   grants and flags, at the bank face
host reader                    ``u_host0..3``    host h gate       crossbar mux, eight-cell buffer, fetch and
                                                                   copy sides, header and beat formatting, DMA
                                                                   output and hold registers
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
payload cells, so its span is 1 + P cells. Beside its macros each bank keeps
a skip flag and a bad flag for every address (64 x 2 flip-flops), and every
read returns both flags with the cell (section Bad frames).

L_MAX is 1536 bytes. The largest Ethernet frame is 1518 bytes, which needs
1518 / 64 = 23.7 cells, rounded up to 24 cells or 1536 bytes. A 1522-byte
frame with a VLAN tag also fits. The longest span is therefore 25 cells.

Admission
~~~~~~~~~

Ingress captures each beat in a register beside the pins. Admission runs in
the cycle in which the metadata beat sits in that register, one cycle after
the beat is taken, and works from registers only. It follows the rules of
the Tabor-BFU interface, section Admission, for each host separately. W
and the end of the span are updated at the end of that cycle. u_admit keeps
a descriptor queue and R_h for each host.

The lag of host h is W - R_h. R_h is the start cell (the metadata cell) of
the oldest descriptor in the host's queue, or W when the queue is empty. A
descriptor stays in the queue until the reader pushes the last beat of its
last copy toward the port. R_h then moves to the start cell of the next
descriptor, or to W. A host with no queued and no active descriptor thus has
a lag of zero, so an idle host is not dropped or cut off for lag, however
far other hosts let W run ahead.

A host that admits at least one copy gets a descriptor:

==================  ==========  =============================================
Field               Bits        Meaning
==================  ==========  =============================================
start cell          9           metadata cell of the frame
length              11          delivered length, min(length, L_MAX)
error flag          1           length of 0 or over L_MAX, or tlast on the
                                metadata beat
admitted mask       F           one bit per admitted function
==================  ==========  =============================================

A descriptor is 21 + F bits, 29 at F = 8. The reader derives the cell count
from the length. A host that admits no copy gets no descriptor. When no host
admits a frame, the frame is not stored. No cell is written, W does not
move, and ingress takes and discards its beats. Otherwise the metadata cell
is written at W with the admitted masks, and W advances over the span as the
payload is written. Readers do not parse metadata cells.

The credit that admission takes is reserved through a register, so it
reaches the ring counter one cycle after admission. A ring with a
reservation still in flight therefore needs two credits to admit the next
frame. This happens only after a frame of one beat, whose tlast is on its
metadata beat.

A host gets one descriptor for each frame that it admits, so the count n of
the first function (Tabor-BFU interface, section DMA write stream) is the
number of descriptors pushed for that host since rst_core_n. The reader
visits the admitted functions in increasing number from the first function
and wraps at F. A stream of frames that all F functions take is sent in the
order 0 to F-1, then 1 to F-1 and 0, and so on. The first function is not
stored in the descriptor.
u_admit counts the pushes, and the reader keeps its own count, which steps
as it starts each frame. After a cut-off or disable the reader takes the
count from u_admit again, because the dropped descriptors were never started.

Each host queue holds 16 descriptors, counting the one being copied. It sits
in u_admit, so it fills while the host region sleeps. With 16 entries a host
can hold 16 frames of s cells, 16s cells in all. For frames of 16 cells and
more (897 bytes and up) this reaches the cut-off before the queue fills, so
only shorter frames can be dropped for a full queue. Covering minimum frames
of 2 cells up to the cut-off would need 124 entries, and the 16 entries
already cost 4 x 16 x 29 = 1,856 flip-flops at F = 8.

Host readers
~~~~~~~~~~~~

A reader has a fetch side and a copy side. The fetch side takes descriptors
in order and requests their payload cells in order, at most one per cycle.
It never requests a cell at or beyond the value that W had one cycle
earlier, because every cell below that value is at least in the write
registers of its bank when the request arrives. The request of the last
cell of a pass loads the next pass in the same cycle, either the first cell
of the same frame for its next copy or the first cell of the next
descriptor, so a copy or frame boundary costs no request cycle. A reader
keeps up to two requests at each bank (section Bank arbitration), so it
stops at a cell only when two of its requests already wait at that cell's
bank. The copy
side sends one DMA write per admitted function, as the Tabor-BFU interface
(section DMA write stream) describes. A write is a header beat and then two
beats per payload cell, less one when the length leaves the second half of
the last cell empty.

A read takes three cycles from the request decision to the cell being
usable, as in release 1.3. The request is registered at the bank, and the
grant is registered with the macro read and reaches the reader in the next
cycle. The bank's read return register (``u_return``) holds the cell for
that cycle, and the reader's slot takes it at the end of the cycle after
(section Read return). The first beat of a cell can leave in that cycle,
straight from the return register, so a cell whose grant the reader sees
in cycle t is usable from cycle t + 1, as a captured cell was in release
1.3. A request that waits w cycles at the head of its bank is granted 2 + w
cycles after it reaches the head, and section Bank arbitration bounds w at
5. A request that finds no other request of its reader at the bank reaches
the head as it arrives, so its grant reaches the reader at most 7 cycles
after its decision. A request issued behind another one reaches the head in
the cycle after the other one's grant.

The reader holds eight cells. Four slots take even-numbered cells and four
take odd-numbered cells, and each slot selects between the two banks of its
parity. A frame of one payload cell puts its metadata cell and its payload
cell on opposite parities, so a run of such frames brings every payload
cell to one parity, and the reader can then use only the slots of that
parity. With three slots a parity, the first cell of a frame that followed
a long frame and a one-cell frame was requested six cycles before it was
needed and missed it after a wait of five cycles (run E3 in the run record
Reader and arbitration changes). Four slots a parity keep a one-cell frame's
cell requested at least seven cycles ahead of its header. They cost 4,168
flip-flops and about 11,200 logic cells more than six slots.

A frame of up to six payload cells is read once and kept in the buffer for
all of its copies. A longer frame is read again from its first payload cell
for each copy. Six is the largest frame that still leaves one slot of each
parity free, so that the next frame can be requested while the last copy of
a kept frame is sent. A frame of five or six cells that is read again has
its first cell in the same bank as its fifth. With one request at a bank,
as in release 1.2, the first cell of the next copy waited for the fifth to
arrive (two waits in a row, 14 cycles), which is more than the copy lasts.
Keeping these frames removes that case.

Grants from one bank come in the order of the reader's requests there.
Each slot keeps a behind bit, set when its request is issued while another
slot of the reader still waits on the same bank. A slot that is behind does
not take the next grant of that bank, which belongs to the other slot, and
its bit clears with that grant. A slot that takes a grant is marked granted
until its cell comes from the return register in the next cycle, and it is
then the only granted slot of that bank, so every return has exactly one
slot to go to. A slot behind another one may load the other's cell into its
data register, because its own return overwrites it before the cell is
used.

The header of a write waits until no cell of the copy can arrive late. Cell
i of the copy leaves 2i - 1 cycles after the header, so its grant must reach
the reader by 2i - 2 cycles after it. Cell 1 must therefore be in the buffer,
in the return register or granted, cell 2 granted or at the head of its bank
for at least 5 cycles, cell 3 granted or at the head for at least 3 cycles,
and cell 4 requested in an earlier cycle. The rule counts grants, not
returns, so the return register adds no cycle to it. Each slot counts the cycles that its request has waited
at the head of its bank, and the rule counts only the cells that the copy
has. When the header is sent, every cell of the copies before has been sent,
so none of cells 1 to 4 waits behind another request. A fifth cell or later,
j, is then requested in time. Its slot is freed by cell j - 8 at 2j - 16
cycles after the header, and the second request register of its bank by
the return of cell j - 8, which comes earlier. Requests go out one a cycle
from cell 4, which was requested before the header, so cell j is requested
by max(2j - 16, j - 5) cycles after the header. It reaches the head of its
bank by the cycle after the grant of cell j - 4 and is granted at most 5
cycles later. From cells 1 to 4, which the header rule places, it follows
step by step that the grant of cell j reaches the reader by 2j - 3 cycles
after the header, one cycle before the cell is needed. Cell 5 is the tightest, and later cells come
earlier still. The rule replaces the rule of release 1.0, which
let a header that followed a beat wait for its first cell alone on the
grounds that the frame was prefetched. A frame taken while the previous
write was still leaving was then read at the writer's heel, its second cell
had one cycle of slack, and the write paused after its header.

The output register sits beside the pins with one hold register behind it,
and dmaH_tready drives only their load enables.

Bytes of the last beat past the delivered length are not defined. The
testbench and the reference model compare only bytes whose dmaH_tkeep bit is
set.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank makes one access per cycle. The writer has fixed priority,
because ingress must not wait. Readers share the bank round robin, and every
request for the cell of the winning request is granted by the same access,
whose data all those hosts take. The arbitration and address steering reach
the macro pins in the cycle after the request registers.

Each host has two request registers per bank, a head and a queued register,
which hold its requests there in the order they were issued. A request goes
into the head when the head is free or is granted in the same cycle, and
otherwise into the queued register. Only the heads take part in the
arbitration and in the same-cell grant. When a head is granted, the queued
request moves into it at the end of that cycle and takes part from the next
one. A queued request is never granted from the queued register, even for a
cell that another host wins, so a host's returns from one bank come back in
the order of its requests. The reader issues a request only while one of
the two registers is free, which it knows from its own slots (section Host
readers). Release 1.2 had the head register alone, so its reader stopped at
a cell whose bank held any of its requests.

The grant and steering logic sees the same head registers as with one
request register. The new logic is the choice of the head's next value,
the queued address or the reader's, which the grant selects. That path ends
at the head registers and not at the macro pins (section Budgets).

A request waits at most 5 cycles at the head. In every cycle of its wait the
bank either writes or grants another reader's cell. The turn moves past each
winner, so each of the other three hosts wins at most once before the
waiting one, and a host whose queued request has just moved up comes last.
The writer writes cells in order, one a cycle at most, so without a skip it
writes a given bank at most once in any four consecutive cycles. A wait of
6 cycles would need six other accesses, and it can hold at most three reader
grants and two writes. A queued request reaches the head in the cycle after
the grant of the request ahead of it and then waits at most 5 cycles more.
It arrives at least one cycle after that head, and the two waits cannot
both be full, because a full wait needs writes of the bank in its first and
fifth cycles and the writer comes back at most once in four cycles. A
queued request therefore waits at most 9 cycles from its arrival: a full
wait of the head from the cycle before, a cycle to move up, and at most one
write and three other grants after it.

Grants ordered by each reader's slack were considered and not built. The
bound of 5 cycles holds for every head without them, and they cannot
shorten it, because the writer keeps its priority and four readers can be
equally short of cells. Their compare of four slack values would also sit
in the grant and steering path, which must reach the macro pins in one cycle
at 833 ps.

The readers keep their rate against this bound as follows, bank by bank,
for a host with dmaH_tready high.

=====================================  ========================================
Case                                   Why no reader runs dry
=====================================  ========================================
inside a copy                          the header rule and the requests after
                                       it, above, with one cycle to spare
later copies of a kept frame           its cells stay in the buffer, so no
                                       request is made
next copy of a long frame (7 cells     its first four cells are requested
and more)                              during the copy before and queue behind
                                       that copy's late cells, and are in time
                                       except in the second case below
next frame after a kept frame          the two free slots, one a parity, take
                                       its first two cells during the kept
                                       frame's copies, and cells 3 and 4 take
                                       slots that the last copy frees in its
                                       first four beats, unless the fourth
                                       case below applies
next frame queued behind a write       its cells are requested in order behind
                                       that write's cells, and its header
                                       waits only if it came within the
                                       latency bound of the Tabor-BFU
                                       interface, unless the fourth case
                                       below applies
cut-off, disable and drain             the reader stops issuing for the drain
                                       cycle, the requests already at a bank,
                                       queued ones too, are granted in order
                                       and their stale slots discard the
                                       data, and the reader starts the first
                                       frame kept in its free slots in the
                                       next cycle
rst_core_n                             the head and queued registers and all
                                       slots are cleared
=====================================  ========================================

A queued request is handled like the head at every event. At a cut-off or a
disable the drain flag stops the reader from issuing, and a queued request
moves up and is granted after the head, at most 9 cycles after it arrived.
A slot left waiting by the drain is stale until its cell returns. The
header rule and the beat rule treat a stale slot as empty, so a new frame
never takes an old frame's cell, and a new request at the same bank queues
behind the stale one like any second request. The synchronized rst_core_n
reaches every bank and reader in the same cycle, with the regional gates
held open (section Resets). It clears both
valid bits of every request register and every slot state, so a queued
request is lost with the head. In the first cycle after the reset no
request is valid, the address registers load the reader's address lines
without effect, and no reader issues, because a reader needs a descriptor
first. The behind bits and the addresses have no reset, because each is
written by the issue that makes its slot or register valid.

Four cases were left in release 1.2, each with its bound. Their status with
the queued register is as follows.

* Early tlast, unchanged. A skip moves W past cells that are never written,
  so the writer can reach the same bank again within four cycles. Each
  early tlast that falls inside a wait lengthens that wait by at most one
  cycle.
* Two reads of one bank in a row at a copy boundary, removed but for one
  length. In a long frame whose cell count leaves 1 or 2 when divided by 4,
  the first cell of the next copy shares its bank with a late cell of the
  copy. With one request register the reader's reads at that bank chained,
  each took 7 cycles from request to the next request while the copy moved
  on by 8, and the header of the next copy came up to 3 cycles late for 9
  cells, 2 for 13, and 1 for 10 and 17. With the queued register the next
  request is waiting when the late cell is granted, so each read at that
  bank takes at most 6 cycles from the last grant. The first cell of the
  next copy is then in time for every length but a frame of 9 cells whose
  last cell is half used (513 to 544 bytes), where it can come 1 cycle late
  if every read of the reader at that bank waits the full 5 cycles.
* A frame's first cell in the bank of a late cell of the previous frame,
  shortened by one cycle. The metadata cell and the frames that a host does
  not take shift the banks, so the first cell of the next frame can share a
  bank with one of the last four cells of the previous one. If that late
  cell arrives at its deadline, the first cell of the next frame now waits
  queued and reaches the head in the cycle after that grant, one cycle
  before the reader of release 1.2 could issue it. If it then waits the full
  5 cycles, the next header comes up to 4 cycles late, 3 when the last cell
  of the previous frame is full.
* Bank capacity, unchanged. A run of frames of one payload beat (32 bytes
  or less) puts every payload cell in two banks, and a host then sends a
  frame every two cycles and reads each of those banks every four. Where
  hosts read such a run at different positions, so that their reads do not
  share a cell, four hosts and the writer need up to 1.25 accesses a cycle
  at each of those banks, and the hosts that fall behind lose rate until
  they read at one position again or the run ends. A bank makes one access
  a cycle however many requests it holds, so no request register removes
  this case. The specification of release 1.2 named the second register as
  its fix, which it is not.

The bounds of the second and third cases come from a cycle count of the
reader's requests and grants at one bank under the full wait at every read
(scripts/reader_bounds.py), which gives the figures of release 1.2 above
for one request register and those of this release for two. The count
takes every read to wait the full 5 cycles, which the writer's spacing does
not allow for two heads in a row at one bank, so its figures are upper
bounds and the true worst case can be shorter. With that spacing the one
length left in the second case (9 cells, last cell half used) also comes on
time, but that tighter count is not part of this project and the figures
above stay those of the loose count. The second,
third and fourth cases need the largest wait at every read of one host at
one bank for several reads in a row. The seed sweeps of the testbench with
the real arbitration (run record Reader and arbitration changes) show none
of the four. The directed runs of the run record ECO 1 bench runs build the
second case through the ports on both releases only with the waits at the
bank lengthened past the bound by frames whose tlast comes on the metadata
beat (the first case), because within the bound the writer's spacing keeps
two full waits in a row from happening.

Read return
~~~~~~~~~~~

Every read cell goes to the slots of all four readers. The plan puts each
reader in a band of its own beside its pins (section Host bands), where the
cell crosses up to 200 um of the east strip. In releases 1.0 to 1.3 that run
followed the macro's clock-to-output time (218 ps in its typical view, 240
ps with the 10% derate) in the same cycle. Fences for the bands then missed
setup by 160.8 ps at placement (run P6, record Host bands in the east
strip).

Each bank therefore registers its return once, at its face, in
``u_return``: the 512-bit cell, the four hosts' grants and the skip and bad
flags, 518 flip-flops a bank and 2,072 in all, on the buffer region's
clock. The macro's read cycle then ends at a register beside the macro,
and the cell has the whole next cycle (808 ps less the register's
clock-to-output time) to reach the slots of all four bands. The data
register has no reset, because a cell is used only under its grant. The
other places were counted and not taken:

* One register per band at the band's entry would hold every bank's cell
  in each band, 4 x 2,072 = 8,288 flip-flops, four times the clock load,
  and would leave the 240 ps of the macro plus the run to the farthest
  band in the read cycle, which is the path that failed in run P6.
* Both places would add a second cycle to every read and 10,360
  flip-flops, for no path that the bank-face register leaves short.

The reader sees the bank's registered grant as before, one cycle ahead of
the cell, and counts its requests and the header rule by it, so the
schedule of requests, grants and beats is that of release 1.3. The reader's
slot takes the cell from the return register a cycle after the grant,
where release 1.3 took it from the macro. So that the first beat of a cell
is not a cycle later, a payload beat may come from the return register in
the cycle in which its slot takes the cell. Only a cell's first beat can
leave in that cycle, so the bypass carries the low 256 bits of the four
banks, with the skip and bad flags, into each host's output multiplexer.
It adds 8 granted flags to each reader (32 flip-flops). Because a slot is
freed by its last beat, as before, and that beat leaves in the same cycle
as in release 1.3, each slot is held for the same cycles and a host still
reads one cell every two cycles with eight slots.

The crossbar's wires were counted again for the bands. A bank's bus of 512
bits leaves its return register at the east face of the macro block and
must reach all four bands, so each of the three band boundaries is crossed
by all four buses, 2,048 wires. Over the band strip, 91.56 um wide, M3, M5
and M7 have 2,543 + 1,907 + 1,430 = 5,880 vertical tracks, about 5,000
after the M5 straps and pin access (15%), so the buses take about 41%
there, and about 30% over the whole east strip of 126.56 um. A band is
67.1 um high, and M4 and M6 have 1,398 + 1,048 = 2,446 horizontal tracks
across its west edge, about 2,080 after straps and pin access. The 2,048
wires cannot all enter a band across that edge, so the buses must run
north and south over the bands themselves and drop into each band at its
loads. M1 and M2 serve the cells and are not counted. Nothing in the
layout made the buses do so: with the return registers in the buffer
column the buses ran in the column and entered every band across its west
edge, where global routing overflowed (run G1, record Release 1.4 layout).
Without bands, as releases 1.4 and 1.5 are built, the placer puts each
reader's slots where their inputs and outputs pull them, and the global
route of those layouts asked for 37.6% of the resources with 178 tracks
of overflow (run R18) and 38.2% with 113 tracks (run R19).

Bad frames
~~~~~~~~~~

The writer discards beats past the span. On an early tlast it moves W to the
end of the span at once. The skipped cells are never written, and only the
first of them gets a flag, the skip flag. A reader that reads a cell with
the skip flag set sends zeros from that cell to the end of the copy. The
later skipped cells are still read, but their data is not used. One flag per
frame avoids setting up to 24 flags in one cycle, which would need a range
decoder over 256 flags.

The bad flag sits on the last cell of the span. A length of 0 or over L_MAX
and a tlast on the metadata beat set the error flag of the descriptors at
admission. An error in the tlast position is known when the span is
complete, because the last beat of a span without tlast marks a late tlast.
The writer then sets the bad flag with the write of that last cell. A reader
reads a cell only after its write, so the last beat of each copy sees the
final flag and carries dmaH_tuser. A copy's last beat may therefore leave
before a late tlast arrives, and the beats up to that tlast are discarded.

BAD_FRAMES counts each bad frame that ingress takes, whether or not a host
admits it. Ingress does not wait on a bad frame.

Cut-off and disable
~~~~~~~~~~~~~~~~~~~

u_admit compares W - R_h with the cut-off C = 248 in every cycle, not only
at admission. When the lag of host h reaches C, the host is cut off, with
the steps that the Tabor-BFU interface gives in its section Cut-off and
disable.

At the edge that ends the cut-off's cycle, u_admit moves the head of the
host's queue to its tail, so the queue is empty from the next cycle on. A
frame admitted in the cut-off's own cycle is judged as for an empty queue
(it needs only the enable bit and its credits) and stays in the queue, so it
is the first frame kept. Admission in the following cycles sees only the
frames kept, and R_h follows the oldest of them.

The next cycle is the drain cycle, in which the drain flag is high. It stops
the reader's requests, empties its cells, makes it owe the terminating beat
where a write is open, and loads the reader's next descriptor and its fetch
from the new head of the queue, which the queue shows in that cycle. The
reader therefore starts the first frame kept in the cycle after the drain,
as it would start a frame admitted to an idle host. Requests already
waiting at a bank are not withdrawn. Their slots are marked stale, their
cells are discarded when they return, and the reader's other slots serve
the new frames meanwhile (section Host readers). The held beat is not
waited for. An owed terminating beat stays owed and blocks every later beat
of that host until it has been sent.

The copies that the cut-off drops are counted in the drain cycle. The
reader's active frame is the head entry, or the next entry where the reader
finishes the head in the cut-off's cycle, and its copies not yet started and
the write cut short come from the reader's report of its own registers in
the drain cycle. Every other entry is counted from its admitted mask, by
one adder a function over the 16 entries. A drop counter can therefore step
by up to 18 in one cycle: one drop at admission, up to 15 entries besides
the active frame, the active frame's copy and the write cut short. The
refunds of these copies, up to 17 for one ring, are staged through a
register and reach the ring counters at the end of the second cycle after
the cut-off's cycle. A second cut-off or disable
in the drain cycle drops every entry kept so far, because the reader has
started none of them.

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
cannot be stopped. The cut-off must therefore stop the host's reads before
that, and C is 256 less the pipeline depth D from the decision to the last
macro read that the host can still start, less a margin.

================================================================  ======
Step after the lag reaches C                                      Cycles
================================================================  ======
lag compare on registered W and R_h, drain flag registered        1
drain flag seen at the reader, no further request issued          1
request issued before the flag granted and steered                1
macro read at the end of that cycle                               1
pipeline depth D                                                  4
================================================================  ======

C = 256 - D - margin = 256 - 4 - 4 = 248. The margin of four cells, one turn
of the four banks, allows one more register stage on either path without a
change of C. As built, the drain flag reaches the reader one cycle after the
compare, and the reader discards the data of every read that completes
after that, so every cell that reaches the port was read before the compare.
The writer also counts a cell at W two cycles before the cell reaches its
macro. Both only add to the margin.

The free pointer is the oldest R_h of the hosts with work. R_h is read only
while its host has work, and a host without work holds no cell. Because a
cut-off leaves in the queue only frames that start at W or later, the
frames admitted in and after the cut-off's cycle are covered from their
first cell, and the copies dropped hold no cell. The end of the written
cells minus the free pointer stays at or below C + D = 252 cells, which is
below 256, so ingress never waits for space. The bound holds for the end of
the written cells and not for W itself, because an early tlast moves W by
up to 24 cells over skipped cells that are never written. The next cell
that is written comes after the cut-off has acted. An assertion in u_admit
checks this bound in every cycle for every host with work.

THRESHOLD_h ranges from 0 to C. A larger value could not be reached,
because the cut-off sets the lag back to zero at C, so it is stored as 248.
At 0 a host takes a frame only when it is idle. Note that a frame admitted
at a lag of T_h still adds up to 25 cells, so above C - 25 = 223 a host's
own frames can carry it to the cut-off.

Latency
~~~~~~~

The header latency on an idle block is 9 cycles, against the plan's 4 and
the limit of 10. The difference comes from the header rule (section Host
readers), which waits for the first three payload cells and the request of
the fourth. The table follows a frame of four cells or more whose first
payload beat is taken in the cycle after the metadata beat, with the host
regions asleep at the start. Cycle 0 is the cycle in which the metadata beat
is taken.

=====  ====================================================  ================================================
Cycle  Ingress, u_admit and banks                            Host h
=====  ====================================================  ================================================
0      metadata beat taken (ing_tvalid and ing_tready        region clock stopped
       high)
1      metadata beat in the capture register, admission
       from registers, descriptor pushed and W advanced
       at the end, first payload beat taken
2      metadata cell on the write bus and into the bank      registered not-empty flag of the queue wakes
       write registers at the end, first payload beat in     the host, gate enable registered at the end
       the capture register and W advanced at the end
3      metadata cell written into its macro at the end,      gate passes its first edge at the end, where
       first payload cell into the bank write registers      the reader takes the descriptor and samples W
4      first payload cell written into its macro at the      read request decided and registered at the bank
       end                                                   at the end, descriptor made active
5      grant and macro read at the end                       second request decided
6                                                            first grant seen, third request decided
7                                                            second grant seen, fourth request decided
8                                                            third grant seen, header loaded into the
                                                             DMA output register at the end
9                                                            dmaH_tvalid high with the header beat
=====  ====================================================  ================================================

The first cell's grant, seen in cycle 6, puts the cell in the return
register in cycle 7 and in its slot at the end of that cycle, so on an idle
block the cells are in their slots before the header leaves. Only a frame
of one payload cell sends its header in the cycle in which it sees the
grant (cycle 6, header beat in cycle 7), and its payload beat then leaves
straight from the return register in cycle 7 (section Read return). The
return register therefore leaves the latency at 9 cycles, the figure of
release 1.3.

The host wakes from the registered not-empty flag of its queue, not from the
admission cycle itself. Waking a cycle earlier would not help, because the
reader can request the first payload cell no earlier than cycle 4. The
latency is the same for every host, because one read serves every host that
asks for the cell in the same cycle. A frame of one or two payload cells
needs fewer cells before its header, which then shows in cycle 7 or 8, while
a frame of three cells shows its header in cycle 9, and a frame of length 0
in cycle 6. The ingress and buffer gates open together on a registered
ing_tvalid, so ing_tready stays low until the ingress region is clocked,
and the count starts at the accept. The 9 cycles leave 1 cycle of margin
against the limit, and the bench's latency run measures 9.

On a busy block, other hosts and the writer take the banks, and the first
header of a frame for a host with no other admitted frame shows by cycle
12. The four requests are decided in cycles 4 to 7 as on an idle block, and
each waits at most 5 cycles (section Bank arbitration). Cell 1 then arrives
by cycle 11, cell 2 has been requested 5 cycles earlier by cycle 10 and cell
3 3 cycles earlier by cycle 9, so the header is loaded at the end of cycle
11. The bound takes the payload beats to follow the metadata beat without a
gap and no early tlast to fall inside the waits, as in section Bank
arbitration. The Tabor-BFU interface (section Latency and throughput)
states it, and the testbench takes a host to be backlogged from cycle 12 of
each frame that it has admitted.

Credits
-------

Each u_credit contains an asynchronous FIFO from clk_pcie to clk_core with
Gray pointers, and one 12-bit counter per ring on the clk_core side.
Credits are counted when they leave the FIFO, which is the point where a
disabled host discards them.

Twelve bits hold 4,095 credits, enough for a ring of 4,096 entries, which
keeps one entry empty to tell full from empty. At line rate 4,095 minimum
frames for one ring arrive in 4,095 x 2 x 0.833 ns = 6.8 us, so a host can
take that long to return credits before a ring runs dry.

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

Drop counters, CUTOFFS_h and BAD_FRAMES are 32 bits wide. A counter counts
at most one copy of each frame, and ingress takes at most one frame per
clk_core cycle (length-0 frames of one beat each), so it wraps no sooner
than 2^32 x 0.833 ns = 3.6 s. Software that reads each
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
and placed buffers to a hub at the middle of the east face of the macro
block. The mux sits just inside the core above its pin, with a BUFx12f
beside it, because the mux cell is too weak for a long wire. That buffer
drives the whole 148 um run to a second BUFx12f at the hub. The trunk nets
route on M6 and M7 at 0.16 um, the first width of those layers' width
table above the minimum, with 0.072 um of spacing. The router draws any
width that is not in the table at the minimum, which left the trunks of
releases 1.0 and 1.1 at minimum width (record Clock recovery trials for
release 1.2). Note that the sign-off's extraction prices every wire at the
layer's minimum width, so it reads the trunk at the resistance of a thin
wire (99.1 ps to the hub at SS in run R8, against
92.8 ps on the flow's extraction of the same layout). One stage was kept
because two stages at minimum width were slower (run R7), and two stages on
wide wires were not tried. All six regional gates (ingress, buffer and
four hosts) sit together at the hub on the last net of the trunk, so their
arrivals agree within a few picoseconds. With the bands, each host's
tree, every buffer below its gate, stands inside the host's band (section
Host bands), so the only wire of a host region outside its band is the
gate's output net across the buffer column. Without them, as in release
1.4, each host tree reaches across the others' over the east strip.

A host gate at the centre of its band was tried (run N1, record Release 1.4
layout). On the trunk's last net, 81 um east and up to 100.6 um north or
south of the hub, the host gates' clock arrived 53 to 60 ps after the
ingress and buffer gates' on the placement's estimate, against the 20 ps
of the target. A buffered spine to the band centres, balanced against the
gates at the hub, would add two stages, about 40 to 60 ps, to an insertion
delay that is held to release 1.3's 284.9 ps. The gates therefore stay at
the hub, and their trees move into the bands. An ungated branch from the hub
clocks what must run while the regions sleep: reset synchronizers, the
clk_core side of synchronizers, the gate enable registers and the clk_core
side of the register block. At least 85% of clk_core flip-flops are behind
the six gates.

The tree builder builds a tree under each gate and under the ungated
branch's hub buffer, and leaves the trunk as placed. Its longest stage is
set to 150 um. The buffer region's registers lie on both sides of the macro
block, and at the builder's default the root of that tree took a stage of
its own, one level more than the host trees. Each SRAM clock pin
then gets a BUFx12f of its own beside the pin, fed from the net above the
nearest leaf buffer of its region, so that the macro sees the same number of
stages as the flip-flops. All clock nets above the leaves route on M6 and
M7.

Every cell on the clock paths, from the scan clock muxes through the trunk,
the gates and the trees to the last leaf buffer, is then swapped to its
SLVT twin, which has the same footprint. These are under 1% of the placed
instances (664 cells in run R5). In run K3 the swap took 60 ps, 18%, off
the insertion delay. The flow bars SLVT from repair, but the timing repair
of the floorplan step swaps threshold voltages regardless. In run R5 the
floorplan left 762 SLVT cells, global placement five (four gates and a scan
flip-flop), and the routed layout two gates in the data paths.

Fill and decap cells are taken from all three threshold voltages. The
final layout of run R5 holds 163,294 of them, of which 109,145 are RVT,
53,328 LVT and 821 SLVT.

The gates are placed as ICGx8DC, the strongest gate of the kit, although
the RTL instantiates ICGx4. A balancing script then matches the mean
arrival of every branch to that of the slowest branch. It adds a buffer
stage at the root of a branch that lags by 12 ps or more, sized between
BUFx12f and BUFx2 for the mean closest to the target without passing it,
and takes the stage out again if every size passes it. It then sizes each
gate between ICGx8DC and ICGx2, and the ungated root between BUFx12f and
BUFx2, for the mean closest to the target without passing it. A size moves
a branch by a few picoseconds. Because the gates share the trunk's last
net, a change of size moves every branch a little, so stages and sizes are
chosen again, for up to four passes or until a pass changes no root. In
run R8 the fourth pass still resized three gates, so the result is that of
the cap, not of a fixed point. No branch is
made later than the slowest, so the insertion delay stays that of the
slowest branch. Note that the DC gates load the hub with 5.9 fF each and the
others with 2.2 fF, so the sizes chosen move the trunk by a few
picoseconds.

From the clock tree on, the repairs may use the kit's delay cells
HB1xp67 to HB4xp67, which the platform otherwise bars with every xp cell.
One delay cell replaces two or three small buffers in a hold repair. The
other repairs use them as well: in run R8, 3,595 of the 4,409 delay cells
are hold buffers, 521 are input port buffers resized by the repairs (480 of
them on ing_tdata), and 291 are rebuffers. The worst data slew behind one
is 247.6 ps against the limit of 320 ps. The stages up to placement keep
the bar, so the placement is that of release 1.1.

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
access is pending, and whenever a reader is busy, which covers a request
waiting at a bank and a cell in the return register.

clk_pcie and clk_reg have their own trees from the south pins. Every
crossing is bounded by set_max_delay of at most one clk_core period
(0.833 ns). Credits cross through the FIFOs above, and the register port
crosses by a four-phase request and acknowledge with held data.

Resets
~~~~~~

Each reset pin is asynchronous at the pin and is synchronized into every
domain that it clears. The synchronizers are two-flop chains without an
asynchronous reset, because the scan flip-flops of the kit have none, so a
reset takes effect only while its clocks run. Behind the synchronizer,
flip-flops reset synchronously. rst_core_n clears the clk_core logic and
both sides of the credit FIFOs, rst_pcie_n clears the credit FIFOs, and
rst_reg_n clears the clk_reg side of the register port. The gate enables are
held high during a reset, so the regions see the reset edges. What each
reset alone does at the ports and registers is given in the Tabor-BFU
interface, section Resets.

Clock budget
~~~~~~~~~~~~

Insertion delay of clk_core is at most 350 ps:

==================================  ======  ==================  ==================  ==================
Part                                Budget  Run R5 (1.0), SS    Run R7 (1.1), SS    Run R8 (1.2), SS
==================================  ======  ==================  ==================  ==================
trunk and scan clock mux            100 ps  109.9 ps            105.4 ps            99.1 ps
regional gate and tree              200 ps  176.9 ps, latest    227.1 ps, latest    185.8 ps, latest
margin                              50 ps   63.2 ps             17.5 ps             65.1 ps
insertion delay                     350 ps  286.8 ps            332.5 ps            284.9 ps
==================================  ======  ==================  ==================  ==================

The clock pin is at the middle of the south edge and the hub at the middle
of the core, 148 um away, so the trunk takes nearly all of its share. In
release 1.1 the buffer region's tree was one level deeper and took more
than its share. Release 1.2 builds that tree with three levels again, and
its trunk is one stage on wide wires (section Clock structure), which
leaves a margin of 65.1 ps (record Release 1.2 against releases 1.0 and
1.1).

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

The balancing script closes the split between regional latencies to about
10 ps at SS (10.4 ps in run R8, 7.1 ps at FF). The project's clock report checks the
split between the regional means against its 20 ps at SS and at FF.

A tree stage is nearly twice as slow at SS as at FF (a BUFx4 stage is
27 ps at FF and 52 ps at SS), so an intended offset at the SRAM clock pins
must fit inside the 40 ps regional spread at both corners, and a whole stage
does not. Every SRAM input is launched by a buffer-region register at its
macro face. The 50 ps hold of the macros on their 2,112 input pins is met by
hold cells placed there, budgeted at up to two a pin (4,224 cells). Clock
cells are SLVT, which leaves the insertion budget its margin (section Clock
structure).

The enable path of a gate starts at a register on the ungated branch, whose
clock arrives with the full insertion delay, and ends at the gate, whose
clock arrives at the end of the trunk. It therefore loses the gate and the
regional tree and has 833 - 25 - 25 - 175 = 608 ps, less the setup of the
gate.

Floorplan
---------

Outline
~~~~~~~

The outline is sized from the synthesized netlist, and has been fixed since
RTL freeze (section RTL freeze). The sizing adds the area of the standard
cells, with each flip-flop counted at the size of its scan twin, to the area
of the macros, divides the sum by a utilization of 47%, and takes a core
with height over width 1.2. The width is snapped to whole site pairs (0.108
um), which keeps the core edge on the M1 track grid, and the height to whole
rows (0.270 um). The die adds 2.16 um (8 rows) on each side.

Placed instances
~~~~~~~~~~~~~~~~

The customer's estimate for the block is about 50,000 placed instances.
Release 1.2's layout holds 130,835 at F = 8, the smallest size (run R8),
not counting 167,762 fill and decap cells. Release 1.1's held 131,749 (run
R7) and release 1.0's 111,894 (run R5). The table sorts every instance of
R8 into a class. It is written by
``make instance-table`` from the routed database, which attributes a
synthesized logic cell to the unit whose registers, macros or output ports
it reaches through logic alone, and a cell that reaches several units to
the unit it feeds most. A cell that drives nothing but scan outputs is
counted in the unit of the one scan flop whose QN feeds it, and the script
fails on such a cell with any other input. R7 and R8 hold one such cell
(``_109694_``). Synthesis put it on the QN of ``u_admit``'s queue length
flop at the end of chain 2, for the flop's true output. The timing repair
with the clock tree moved its logic load to a new inverter and made it the
first half of an inverter pair to ``scan_out[2]``, so it now carries only
that flop's state.

============  =========  =========  ==========
Unit          Registers      Logic  Area (um2)
============  =========  =========  ==========
u_ingress         1,036        954       428.5
u_admit           3,365      9,996     2,155.7
u_bank0             683      1,219       341.8
u_bank1             683      1,211       341.1
u_bank2             683      1,217       342.2
u_bank3             683      1,217       341.3
u_host0           4,951     13,338     3,356.4
u_host1           4,951     13,112     3,343.0
u_host2           4,951     13,377     3,357.2
u_host3           4,951     13,275     3,349.6
u_credit0           288      1,120       220.4
u_credit1           288      1,098       219.2
u_credit2           288      1,115       220.3
u_credit3           288      1,114       220.6
u_regs              182      1,208       214.8
u_clocks             20         75        14.1
all units        28,291     74,646    18,466.2
============  =========  =========  ==========

===========================================================  =========  ==========
Other class                                                  Instances  Area (um2)
===========================================================  =========  ==========
logic that drives no load                                            1         0.0
SRAM macros                                                          8    12,448.8
taps and end caps                                                6,379       186.0
tree builder buffers (``clkbuf*``)                                 657       169.3
trunk buffers (``clock_trunk_buffer*``)                              2         0.5
ungated branch root at the hub (clock_free_root)                     1         0.1
balancing buffers (``clock_balance*``)                               4         0.5
SRAM clock buffers (``*_clock_buffer``)                              8         2.1
regional clock gates                                                 6         3.0
scan clock muxes and their select inverters                          6         0.6
scan clock port buffer                                               1         0.1
func-mode hold buffers (``hold*``)                               3,379       229.3
shift-mode hold buffers                                            217        13.1
rebuffering (``rebuffer*``)                                     14,235     1,210.5
slew (``load_slew*``)                                              235        23.6
remapped logic (``remap*``)                                        991       109.1
input port buffers (``input*``)                                    591        36.4
input port buffers added after placement (``port_buffer*``)         26         2.3
output port buffers (``output*``)                                1,114        82.4
scan port and drive buffers                                         36         2.7
lock-up latches                                                      1         0.2
placed instances                                               130,835    32,986.9
===========================================================  =========  ==========

The cells that drive no load (two in R7, one in R8) are synthesis inverters. After the
timing-driven global placement, the only load of each was the SI pin that
the scan swap connects to every flop's own QN until the chains are
stitched, and the stitch moved that pin.

The plan is corrected to about 132,000 placed instances at F = 8. The
count follows from the design, not from the layout:

* Reader slots. Each host reader holds eight cells of 512 bits, four for
  even and four for odd cells (section Host readers), so the four readers
  hold 16,384 slot flip-flops. The plan counted two cells a reader.
* Return crossbar. Every slot loads from the read data of the two banks of
  its parity, lo and hi, and every host output chooses among the eight
  slots, which takes about 13,300 logic cells per host. The four host
  readers are 72,906 instances in run R8, more than half of the placed instances.
* Write registers. Each bank keeps its own copy of the 512-bit write data
  at its macro faces (2,048 flip-flops for the four banks), because every SRAM input is
  launched by a register beside its pin (section Budgets). Synthesis' own
  register optimization would merge the copies, and nothing else: at F = 8
  it removes 1,554 equal registers, 3,594 cells and 531.5 um2 of release
  1.0's synthesized netlist (run T1), and about 5,300 placed instances, and
  no register is constant or unread. The setting that keeps them costs that
  much, and it stays, for the rule above.
* Admission. The descriptor queues, the drop counters and the cut-off
  logic of u_admit take 13,361 cells in run R8.
* Layout. Taps and end caps, repair and hold buffers and the clock tree add
  28,594 instances to the 103,155 of the units. Most of the repair
  is rebuffering of the crossbar and host output nets for setup.

Earlier counts, for reference: the first synthesis at F = 16 gave 75,013
cells with 20,604 registers, and the four-cell readers gave about
60,000 + 1,600 F cells. With six-cell readers F = 8 gave 89,236 cells
with 24,047 registers, and with eight-cell readers it gives 104,780 cells
with 28,291 registers. No F from 8 to 32 comes near 50,000, so F = 8 is the
default of the top module and of the build.

Macro block
~~~~~~~~~~~

The eight macros form four bank rows in the macro block, which spans x = 25
to 97 um from the west edge of the core, with bank 0 north. In each row the
lo macro is placed in R0 with its pins facing west and the hi macro in MY
with its pins facing east, back to back. The pair is 2 x 33.25 = 66.5 um
wide, and a halo of 2.75 um on each pin face fills the rest of the 72 um.

The rows are 46.8 um high at a pitch of 53.8 um, which leaves channels of
7.0 um. Each macro has a halo of 3.5 um to the north and south, half a
channel, and a hard placement blockage covers each channel. The channels
therefore keep no cells and stay open for the hi write bus. The four rows
and three channels take 208.2 um and are centred in the core height, with
each row on the M4 track pitch (0.048 um) so that the macro pins land on
tracks. At F = 16 the rows start at y = 191.1, 137.3, 83.5 and 29.7 um for
banks 0 to 3.

Regions
~~~~~~~

======================  =======================================================
Region                  Placement
======================  =======================================================
ingress                 west strip about 25 um wide, input pins in bit order
                        along the west edge
macro block             x from 25 to 97 um, as above
buffer logic            against the macro faces, with write registers, steering
                        and hold cells for lo on the west face and for hi on the
                        east face, and u_admit beside the hub
hosts and crossbar      east strip, the rest of the core east of the macro
                        block, with the four readers interleaved bit by bit
                        (section Placement)
register block          north end of the east strip, under the register pins
clock hub               middle of the east face of the macro block, fed from
                        the south clock pins
======================  =======================================================

Only the macros, their halos and the channel blockages are fixed. The other
regions describe where the data flow puts the logic, and the placer is free
to move it (section Placement).

Host bands
~~~~~~~~~~

The plan puts each host's reader and credit FIFO in a band beside its pins,
which the flow builds with ``HOST_BANDS=1``. Release 1.4's layouts with the
bands overflowed global routing (section Placement), so the release is
built without them, and this section describes the bands as the flow draws
them for the next attempt. A buffer column, x from 97 to 132 um (the 35 um
east of the macro block), holds u_admit, the bank logic, u_regs and the
gates at the hub, and the bands fill the strip from 132 um to the east
edge of the core.

Each band spans the height of its host's pins. The DMA and credit pins of
host h occupy one quarter of the east edge (host 0 from y = 203.5 to 270.4
um, host 3 from 2.3 to 69.2 um), so the four bands are equal, a quarter of
the core's 268.38 um each, with their boundaries in the gaps between the
hosts' pin groups. A band is 91.56 um wide and holds 6,143 um2. The host's
reader and credit FIFO took 3,570 um2 in run R8 (section Placed instances)
and the bypass of the return register adds about 200 um2, so a band starts
at 61% standard-cell utilization, under the placement density of 0.65. The
buffer column holds 9,394 um2 for u_admit (2,156 um2), the bank logic
(1,366 um2), the return registers (about 760 um2) and u_regs (215 um2), 48%
before repair. In the second layout with bands the return registers stand
instead in a spine 6 um wide down the middle of the bands
(``RETURN_SPINE_WIDTH``), which splits each band into a west and an east
box. A narrower column left u_admit and the bank logic no room in
run P4, and a wider one left the bands too dense in run P6.

``flow/regions.tcl`` draws the bands from the core's outline and the macro
block's east edge and makes each an odb region, to which it adds the
host's registers, its credit FIFO's registers and the logic cells that
serve that host alone. The repairs and the tree builder add cells that join
no region, and the legalizer keeps a cell out of a region that it does not
belong to. ``flow/region_members.tcl`` therefore runs before every
legalization of the placement, clock tree and routing stages, and puts each
cell outside the regions whose loads all lie in one band (a host's DMA and
credit output ports count as in its band) into that band, moving it inside
if it stands outside. The tree builder also keeps its buffers out of every
region, so that a host's tree would line its band's west edge. The bands
are therefore lifted while the trees are built and put back, with their
members, before the next legalization, where each tree buffer that stands
inside a band and drives only that band joins it. The trunk, the gates and
their enable registers stay outside.

The pins follow the data flow. Ingress is on the west edge, with the low
half of ing_tdata south of the middle, the controls at the middle, level
with the middle channel, and the high half and ing_tkeep north of it. The
host ports and credit ports are on the east edge in the band of their host,
host 0 northmost. The register port is on the north edge over the middle of
the east strip. Clocks, resets, scan_mode and scan_en are at the middle of
the south edge, with clk_core in the centre, and the scan chain pins are in
pairs along the rest of the south edge. West and east pins are on M4, and
north and south pins on M5. The order and the count of each edge are given
in the Tabor-BFU integration notes, section Ports by edge.

Routing
~~~~~~~

Signals use M1 to M7 only, and M8 and M9 carry power. Write data for lo
enters the lo write registers on the west face directly from the west strip.
The hi half crosses the macro block once, through a channel, to the hi write
registers on the east face. Read data from the lo macros crosses the macro
block on M6, 256 wires in each bank row against 46.8 / 0.064 = 731 M6
tracks, which is 35% before the straps.

The crossbar carries four 512-bit buses north and south in the east strip,
2,048 wires across its middle. Over the 90 um of the plan, M3, M5 and M7
have 2,500 + 1,875 + 1,406 = 5,781 vertical tracks, and about 4,900 remain
after the M5 straps and pin access (an estimate of 15%), so the buses take
about 42%. The strip as built is wider, which only adds tracks.

Placement
~~~~~~~~~

Placement is timing-driven and routability-driven at a density of 0.65. On
one netlist at F = 16, densities from 0.55 to 0.70 gave the following, and
0.65 has the fewest overflowing gcell edges at a WNS within 4 ps of the best:

=======  ==========  ===========  =========================
Density  WNS         TNS          Overflowing gcell edges
=======  ==========  ===========  =========================
0.55     -34.0 ps    -678.6 ps    130
0.60     -17.2 ps    -169.3 ps    157
0.65     -6.4 ps     -6.4 ps      127
0.70     -3.0 ps     -3.0 ps      207
=======  ==========  ===========  =========================

The placement of the netlist with every register kept, at F = 16, has a WNS
of -18.4 ps and a TNS of -155.2 ps at SS in func mode. The failing paths
start at the dmaH_tready inputs, whose budget leaves 393 ps inside the
block. Each fans out through a buffer tree of five stages to the load
enables of about 290 output flip-flops, ahead of an OA332 multiplexer.
Internal paths meet, the tightest being u_admit.write_pointer[8] at +19.7 ps
and u_admit.bad_cell at +24.7 ps.

A global route after placement finds 151 gcell edges over their adjusted
capacity, by 156 tracks in all, and every one of them still has free tracks.
The tightest is at 102%, at (101.5, 133.4) um, where the middle channel
meets the east face of the hi macros. The overflow is mostly horizontal.

Left to itself, the placer does not keep the hosts in their bands. Every
bit of a read cell feeds the reader slots of all four hosts, so the
timing-driven placer puts bit n of the four hosts side by side near the
bank face that drives it, and in releases 1.0 to 1.3 the four readers lay
in thin alternating stripes through the middle and south of the east
strip. Fences for the bands were tried three ways on release 1.0's RTL
(runs P4 to P6, record Host bands in the east strip), and the worst setup
path at placement went from -21.2 ps to between -160.8 and -372.9 ps,
because the macro's read cycle then had to reach four places up to 200 um
apart. Release 1.4 registers the read cell at the bank face (section Read
return) and fenced each host into its band. Every host then had all of
its registers inside its band (``make placement-metrics``), and the clock
trees closed inside the bands, but global routing overflowed by 355,689
tracks along the bands' west edge, where every bank's bus entered every
band (run G1). The layout with the return registers in a spine inside the
bands asked for more still (run G2), and so did the one in which each
repeater of a bus joined the band of most of its loads (run G3, record
Release 1.4 layout): with the bands the placed wire grows by about 60%,
because each bank's 512 bits reach four bands that lie one above the other
over the core's height. The layout after release 1.3 therefore places the
hosts freely, as releases 1.0 to 1.3 did, and the bands stay open.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a later functional change can be
made in the metal layers alone. A spare group is a row of 16 spare cells with one
tie-low cell in its middle. Its mix follows ECO 1 on release 1.2, whose
patch and new registers came to 2,109 cells: 1,078 AO and OA cells, 458
inverters (580 with the repair's), 304 AND and OR cells, 95 AOI, OAI, NAND and NOR cells, 30 XOR
and majority cells and 144 flip-flops. Shared over 14 places this gives 7
AO or OA cells, 3 inverters, 2 AND or OR cells, 1 OAI cell and 1 flip-flop,
and the XOR and majority cells round to none. Two buffers are added,
because the patch's isolation step used one buffer for every eight patch
cells. Each kind takes its most used master and drive:

================================  =======  ====================================
Master                            Count    Use in ECO 1's patch
================================  =======  ====================================
AO32x1                            3        451 cells
AO21x1, OA33x2, AO33x2, AO221x1   1 each   198, 77, 69 and 61 cells
AND2x2, OR3x1                     1 each   the AND and OR cells
OAI21x1                           1        a NAND2 or NOR2 once tied
INVx1                             3        545 of 580 inverters were x1
BUFx3                             2        71% of the patch's buffers
SDFHx1                            1        all 144 registers were x1
TIELOx1                           1        ties every input of the group
================================  =======  ====================================

A group is 17 cells with the tie cell, 6.97 um long and 1.88 um2.
``flow/spare_cells.tcl`` lays a 10 um grid centred on the core, moves each
point to the nearest free row sites clear of the macros, their halos, the
channels, taps and end caps, and marks the group there FIXED before global
placement, so that the placer works round it. A grid point on a macro or a
channel is moved beside it or dropped. The script samples the rows every
micron and fails when a point lies more than 8 um from the nearest group.
A grid alone would give 7.1 um (10 / sqrt 2). The shifts at the macros and
the core's edge give 7.55 um on the floorplan of release 1.4 (run P7), with
474 groups, 8,058 cells and 891.5 um2, 1.5% of the core. With the bands, a group that lies
wholly inside a host band belongs to that band's region (section Host bands),
and one that straddles a band's edge belongs to none, which the legalizer
allows because the group is FIXED. Without bands, as in release 1.4, every
group stands alone.

Every input of a spare cell, the flip-flop's clock, scan enable and scan
input among them, is tied low, and every output is left open. A tied clock
adds no load to the clock tree and no clock power. The spare flip-flops
are in no scan chain (``flow/scan_stitch.tcl`` passes them over), so a
change that uses one gives an unscanned register unless it also restitches
a chain. The spares drive nothing, so the equivalence check of the
netlist against the RTL does not see them, and the instance table counts
them as a class of their own.

A metal-only change may rewire M1 to M7 and their vias. The cells and
their places, the spare groups included, the power grid and the pins stay
as they are. ECO 1's patch spread over about 90 x 92 um, which holds about
83 groups (83 flip-flops and about 1,245 logic cells) against the 144
flip-flops and 1,965 logic cells that it needed, so the spares serve a
change of about half that size in one place.

Power grid and IR analysis
--------------------------

The grid is drawn over the whole core:

======  ================================================  ========  ========
Layer   Use                                               Width     Pitch
======  ================================================  ========  ========
M1, M2  rails along every row                             0.018 um  0.27 um
M5      straps, also joining the SRAM supply pins on M4   0.12 um   5.4 um
M6      straps                                            0.288 um  5.4 um
M8      mesh, each strap between two pairs of M6 straps   1.6 um    10.8 um
M9      mesh, with the block pins                         1.6 um    10.8 um
======  ================================================  ========  ========

The M8 straps lie in the gaps between M6 pairs, so that the M5 to M8 vias
pass through M6 where no strap of the other net lies. The cuts above M6 are
spaced by hand, at 0.078 um from M5 to M8 and 0.114 um from M8 to M9,
because the generated via arrays break the via spacing of the rule deck
there. The macro halos keep the rails off the macro pin faces.

Tap cells, which also serve as end caps, are placed every 25 um, and the
rows are cut at the macro halos. At F = 16 the placement has 2,320 taps and
1,950 end caps.

Static IR drop is at most 2% of 0.7 V, 14 mV per rail, at the typical
corner. The analysis feeds each rail where the DPU bumps would be, not over
all straps. Each rail has bumps on a 50 um square grid, and the two grids are
offset by 25 um in x. Every bump inside the core is used. Measured from the
lower-left corner of the core, the frozen core (223.560 um wide and
268.380 um high) has these points:

======  ===================================  =========================  ======
Rail    x (um)                               y (um)                     Points
======  ===================================  =========================  ======
VDD     12.5, 62.5, 112.5, 162.5, 212.5      25, 75, 125, 175, 225      25
VSS     37.5, 87.5, 137.5, 187.5             25, 75, 125, 175, 225      20
======  ===================================  =========================  ======

Each feed point is placed on the M9 strap of its rail nearest to the bump,
at the bump's y. The macros are fakeram models with no power data, so each
is assumed to draw 3 mW (24 mW for the eight). The IR result is therefore an
estimate.

Test
----

The block has 16 scan chains of SDFH flip-flops, stitched by clock region
and location. Chains 0 to 14 hold clk_core flip-flops only and are balanced
within 10% of each other. The clk_core flip-flops are taken
region by region (ingress, buffer, ungated, host 0 to 3), in vertical
stripes inside each region, and cut into chains of equal length, so that a
chain passes from one regional tree to another only where its count runs
over. A link between two regions is timed across two unshared trees and
needs hold cells, and stitching by location alone put about 5,300 of them on
such links (run H1). clk_core holds nearly every flip-flop, so it gets
every chain but the last, and chain i ends where the running count reaches
(i + 1)/15 of the clk_core flip-flops. The chains then differ by a
flip-flop or two, because a synchronizer's two stages are never split. In
release 1.0 (run R5) 23,357 clk_core flip-flops gave chains of 1,556 to
1,558. Chain 15 holds the few clk_reg flip-flops and then, behind a
lock-up latch (DLLx1), the clk_pcie flip-flops, which shift mode allows
because all roots then run on scan_clk. In run R5 these were 66 clk_reg
and 624 clk_pcie flip-flops.
ASAP7 scan flip-flops have no asynchronous reset, so each flip-flop resets
synchronously behind the reset synchronizer of its domain.

After the floorplan each DFFHQN flip-flop is replaced by the SDFH cell of
the same drive and threshold voltage, its scan twin. Both drive QN only, so
the swap keeps the polarity. DFFHQx4 has no twin and is not used. At F = 16 the swap replaced 22,159 flip-flops and added 1,615 um2.
Every SE pin is on scan_en, through a buffer tree that repair builds.

In shift mode scan_en holds every SE pin at 1 by case analysis, so a scan
flip-flop loads SI and never D. The Liberty of the SDFH cells conditions
the checks of D on !SE, but also gives D an unconditioned default check,
which the timer keeps under any case analysis. The shift constraints
therefore switch off the CLK to D checks of the SDFH cells, and SI,
scan_in and scan_out stay timed. The exception rests on two facts: the
cell's next state is SI whenever SE is 1, and every SE pin is reached from
scan_en with no inversion. The floorplan check traces this on every
placement, and the own checks trace it again, with the chains, on the
routed layout. Without it the shift-mode hold repair added 5,543
buffers, most of them on the ing_* and dmaH/crdH input paths, where they
cost func setup.

Until the chains are stitched, after a first global placement, each SI pin
is tied to the QN of its own flip-flop, and the RTL drives scan_out low.
That tie stands in for the short hop from the previous flip-flop of a chain
and leaves the data nets without a second load. Tying SI to D instead gave a
WNS of -22.4 ps and a TNS of -688.8 ps, against -6.4 ps and -6.4 ps on the
same netlist.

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

The port budgets, and the time that each leaves inside the block, are given
in the Tabor-BFU integration notes, section Port budgets. The internal paths
are budgeted as follows:

==========================  =========================================================
Internal path at SS         Budget against 833 - 25 = 808 ps
==========================  =========================================================
SRAM read to the return     clock-to-output 218 ps plus 10% derate of the typical-only
register                    view (240 ps), about 75 ps of wire across the macro row
                            from the lo face, and 30 ps of setup, about 345 ps, 460 ps
                            to spare
return register to the      770 ps after the register's output for up to 200 um of
reader slots                wire and repeaters from the bank face to the farthest
                            band, the slot's bank select and load enable, and setup
return register to the DMA  770 ps after the register's output for up to 340 um from
output and hold registers   the bank face to the far band's pins (bank 0 to host 3),
                            the bank select of the low half and the beat multiplexer,
                            whose selects all come from registers
grant and steering          660 ps after the start register's output (833 ps less
                            25 ps of uncertainty, the clock-to-output delay and the
                            SRAM setup, with the launch and capture latencies) for
                            arbitration, same-cell compare, address mux, wire and
                            the hold cells at the macro faces
grant to the request        660 ps after the start register's output, for the
registers                   arbitration, the grant's load on the head and queued
                            address selects, mux and wire
reader issue into the       660 ps after the reader's slot and fetch registers, for
request valid bits          the issue decision, the bank select and the head and
                            queued valid logic
SRAM input hold at FF       50 ps plus 8 ps uncertainty and OCV, from the hold cells at
                            the macro faces
gate enable                 608 ps, derived above
==========================  =========================================================

ECO 1's layout (run X6, ``make eco-grant-paths`` on the sign-off's SS
extraction) gives these worst paths, each counted from its start register's
output:

============================  ========  =========  =============================
Endpoints                     Path      Slack      Start register
============================  ========  =========  =============================
SRAM address and enable pins  536.1 ps  +125.4 ps  u_bank3.turn[0]
head request address          631.8 ps  +29.2 ps   u_bank0.request_address[2][0]
queued request address        643.6 ps  +17.4 ps   u_bank3.request_address[2][1]
read grant                    639.7 ps  +17.1 ps   u_bank0.request_address[2][0]
head request valid            688.0 ps  -14.5 ps   u_host1.fetch_cell[1]
queued request valid          687.6 ps  -25.2 ps   u_host0.slot_state[7][0]
============================  ========  =========  =============================

The grant and steering path reaches the SRAM pins in one cycle with 125 ps
to spare. The reader's issue path into the valid bits misses its budget in
ECO 1, because the patch adds logic levels and wire to a path that release
1.2 closed with about 40 ps to spare, and the frozen placement keeps every
cell of the reader in its place.

Hold is repaired after the tree to a margin of 12 ps at SS and FF, in both
modes. The repair times the built tree with propagated clocks and the
derates of the constraints, so the skew between regions that talk to each
other is already in the slack that it repairs and needs no margin of its
own. What the repair cannot see is the change from the placement's parasitic
estimate to the routed extraction, which moved hold by at most 6 ps at FF
over the 7,776 endpoints within 25 ps of a miss in run H1, and the SRAM's
typical-only hold check, whose 10% is 5 ps. Their sum of 11 ps is rounded
up to 12 ps. The scan_in ports get 40 ps in shift mode, because their wires
from the south edge change most in routing. The earlier margin of 20 ps
bought about 3,000 buffers that no check needed (run H1).

The SRAM figures rest on a typical-only model and are estimates. SLVT cells
are at most 25% of cells and LVT is unrestricted. Utilization, insertion
delay, skew per region, gate arrivals, the gated share of flip-flops, the
SLVT share, the placed instance count and the scan chains are measured by
the scripts of this project, because the figures of the sign-off command
count the bounding box and the registers of one level. Everything else is
signed off by the sign-off command.

RTL freeze
----------

The RTL of release 1.0 was frozen at commit 9e31180, its last change, and
the outline is frozen with it. At F = 8 the frozen netlist holds 15,750.9
um2 of standard cells, each flip-flop counted at the size of its scan twin,
and 12,448.8 um2 of macros. At 47% utilization and a height over width of
1.2 that gives the outline below, which the flow settings now fix
(``FLOORPLAN_CORE_SIZE``) instead of sizing it on every run. The floorplan
step still prints the core that the netlist would give, so that a change of
area is seen.

=======  ======================
Outline  Size
=======  ======================
core     223.560 x 268.380 um
die      227.880 x 272.700 um
=======  ======================

After freeze an RTL change needs a reason from a report, a review or a
failing test. A small one is made as an ECO: a patch that the build applies
to a copy of the RTL, with the frozen RTL and scripts left as they are.

Release 1.1 changes the host reader (section Host readers) because random
seeds of the testbench lost beats under bank contention on release 1.0. The
change adds 4,244 registers and about 11,300 logic cells to the four
readers, which is too much for a patch on the routed database, since no
tool computes a functional patch and every new register's fan-in would be
copied by hand. Release 1.1 is therefore built again from synthesis, inside
release 1.0's outline, pins and pin order. Release 1.0's RTL and scripts
stay at commit 5ac6eeb, from which ``make release-start`` rebuilds its
floorplan, and the sign-off's frozen check holds release 1.1's layout to
that outline and those pins. Release 1.1's netlist fills 52.0% of the
frozen core at the floorplan and 55.3% after routing (run R7), against the
47% at which release 1.0 sized it.

References
----------

.. [1] X. Jiang and S. Horiguchi, statistical skew modeling for general
   clock distribution networks, as presented in L. M. Santana Gallego,
   *Investigation and simulation of the clock skew in modern integrated
   circuits*, Appendix 3 (Clock Skew Model), section 2.
