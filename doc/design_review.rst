Tabor-BFU design review
=======================

The plan of Tabor-BFU was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults they could show. Each
finding below gives the failing case, its severity, the fix now in the
Tabor-BFU specification or the reason for none, and the test or run that
covers it. Runs of the testbench are named by their plusargs, and the model
tests by their names. A run marked planned does not exist yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lag was tested only at admission. A 1,500-byte frame taken by all 16
       functions of host 0 at lag 0 needs 16 x 49 = 784 beats, while line-rate
       frames for host 1 bring W to the frame start plus 256 near cycle 256.
       The writer then overwrites cells that later copies read, or ingress
       stalls for about 530 cycles. A host that holds dma0_tready low after
       admission fails the same way.
     - high
     - The cut-off C = 248 is tested in every cycle. It ends the copy in
       flight, drops and counts the other copies, returns their credits and
       moves R_h to W. The terminating beat rule was narrowed by R2-3.
     - +test=cutoff, that case with dma0_tready low for 2,000 cycles and
       then high, beside line-rate frames for hosts 1 to 3. Ingress never
       waits, hosts 1 to 3 lose nothing and the counters read over the
       register port match the expected values. An assertion in the RTL
       keeps the end of the written cells within 252 cells of the read
       pointer of every host with work that is not being drained.
   * - DR-2
     - All four readers fetched the metadata cell from one bank. With writer
       priority and round robin the grants fell in cycles 3, 4, 6 and 7, the
       fourth header came in cycle 10, and the wake-up of the host regions
       made it 12.
     - high
     - Admission pushes a descriptor into a queue of 16 per host in u_admit,
       and the header is built from it. As built, a header from an idle
       reader waits for the first two payload cells and comes 8 cycles after the accept (Tabor-BFU
       specification, section Latency).
     - +test=latency, header_latency_cycles from an idle block with the
       gates closed, for 64-byte and 1,500-byte frames on all hosts, with one
       and with every function.
   * - DR-3
     - Readers found frames by reading each metadata cell, three cycles a
       read. Back-to-back minimum frames, each for one function of host
       i mod 4, left each R_h a third of a cell per cycle behind W, and all
       hosts dropped after about 190 cycles with no slow host.
     - high
     - The descriptor queues of DR-2, so readers read payload cells only.
     - +test=rotation, 5,000 back-to-back minimum frames in that rotation
       and 5,000 for one function chosen at random, about 20,000 cycles, with
       no drops.
   * - DR-4
     - Back-to-back 64-byte frames for every function re-read one payload
       cell for each 3-beat copy, so four hosts asked one bank for 1.33 reads
       per cycle against 0.75 free, which gave 0.56 beats per cycle. With
       metadata reads, one function per host needed 3.67 of 4 accesses.
     - high
     - Payload-only reads, one access for requests to the same cell in a
       cycle, and a cell buffer in each reader. As built, the buffer holds
       six cells, because two leave no slack at a read latency of three
       cycles and four lost a cycle to a bank conflict at a copy boundary, and
       it keeps a frame of up to four payload cells for all of
       its copies (Tabor-BFU specification, section Host readers).
     - +test=workload, host_beats_per_cycle of 1.0 over broadcast frames of
       64 to 576 bytes, 320 included, with one and with all functions per
       host.
   * - DR-5
     - The host gate followed enable and admitted work. Clearing the enable
       of host 2 in mid-copy stopped its clock with dmaH_tvalid high, the
       write queue took the same beat every cycle, no tlast came, and R_2
       held the free pointer. A minimum frame also lost its clock after its
       last read, with three beats still owed.
     - high
     - The gate stays open while dmaH_tvalid is high or the reader holds
       work, the enable only blocks admission, and a disable takes the
       cut-off steps. Its credit handling was changed by R2-4.
     - +test=disable, the enable of host 2 cleared at random beats with its
       tready toggling, a checker that counts each beat once and one tlast
       per copy, other hosts and ingress undisturbed, credits posted while
       disabled discarded, and the next frame after re-enable intact.
   * - DR-6
     - With depth 8 and both Gray pointers at 13, rst_pcie_n alone zeroed
       the write pointer while crdH_tready stayed high. Credits sent during
       the reset were lost, and the clk_core side then saw three entries and
       applied them twice, which let copies into full rings. rst_core_n alone
       failed the other way.
     - high
     - Either reset clears the whole FIFO, both pointers stay at zero until
       both sides are out of reset, crdH_tready needs both sides out of
       reset, and the interface states what each reset does to the ring
       counters.
     - +test=resets, each reset alone in mid-traffic while credits stream to
       all hosts and a register access is in progress, then an access on the
       port in its first cycle after the reset, with counters read over the
       register port equal to the expected values.
   * - DR-7
     - A frame stating 1,518 bytes with tlast on its second payload beat was
       followed at once by the metadata of frame B in cell 3. Readers that
       delivered 24 cells sent B and later frames into the ring of A and then
       parsed payload as metadata. A stated length of 16,384 bytes claimed
       the whole buffer.
     - high
     - The span is fixed at admission from the length clamped to L_MAX,
       extra beats are discarded, W moves to the end of the span on an early
       tlast, skipped cells are sent as zeros, and every copy ends with
       dmaH_tuser. As built, a skip flag on the first skipped cell and a bad
       flag on the last cell of the span come back with the read (Tabor-BFU
       specification, section Bad frames).
     - +test=badframes, tlast 1 and 22 beats early, 1 beat late, lengths 0,
       2,000, 16,384 and 65,535, among back-to-back minimum frames, with
       ing_tready high and the neighbouring frames intact at every host. The
       model tests cover each kind of bad frame.
   * - DR-8
     - An SRAM clock tap 50 to 70 ps early at FF is 85 to 130 ps early at SS,
       because a BUFx4 stage goes from 27 to 52 ps, so the macros alone broke
       the 80 ps skew target, and reporting them apart would relax it.
       Ingress flip-flops 60 ps early left SRAM hold near -28 ps.
     - high
     - Skew counts every clk_core sink at SS and FF, an SRAM offset must fit
       inside it, SRAM inputs are launched by buffer-region registers at the
       macro faces, and hold cells there are budgeted at up to two a pin.
     - Clock report with the macro pins at both corners, which in run R4
       gives 31.0 ps of skew at SS and 21.9 ps at FF over every sink, and FF
       hold on the SRAM inputs with 5% OCV in the sign-off timing check,
       which passes in run R4.
   * - DR-9
     - Sixteen chains that each stay in one domain cannot be balanced within
       10%, because clk_reg has 40 to 90 flip-flops against a mean chain of
       about 1,000.
     - medium
     - Chains are balanced within each domain, and the clk_reg flip-flops
       join a clk_pcie chain behind a lock-up latch, which works because all
       roots run on scan_clk in shift mode.
     - The floorplan check of the placement, which finds every flip-flop
       swapped for a scan cell with its SE pin on the scan_en tree, and
       checks the chain balance in CI. The scan shift simulation shifts
       96 bits through each of the 16 chains of the routed netlist in run
       R4.
   * - DR-10
     - A count of 512 wires per bank row over the macros. The hi write bus
       crosses the macro block once, through a channel, so a row carries only
       the 256 lo read wires, about 35% of its 731 M6 tracks before straps.
     - note
     - None, because the count was wrong. The crossing is judged at global
       route.
     - Global route of the placement at F = 16, which finds 151 gcell edges
       over their adjusted capacity by 156 tracks in all, each with free
       tracks left. The tightest, at 102%, is where the middle channel meets
       the east face of the hi macros, and the overflow is mostly
       horizontal. The congestion map after the clock tree is planned.

The reviewers also recomputed these figures and found them sound: eight
macros of 12,449 um2 fit the outline (four rows of 46.8 um with channels in
228 um, the back-to-back pair in 72 um), 2,112 SRAM input pins, 218 ps
clock-to-output and 50 ps setup and hold in the typical-only SRAM view, the
808, 470, 433 and 393 ps budgets, the SRAM read path and the grant and
steering path within one cycle, an insertion delay of 310 to 330 ps with
LVT clock cells, gate arrivals at the hub, pin counts per edge, about 5,650
free vertical tracks in the east strip against 2,048 crossbar wires, the
14 mV IR limit, and about 54,000 placed instances at F = 16. That last
figure proved low once the RTL was synthesized, and the block is built at
F = 8 (Tabor-BFU specification, section Outline).

Second review
-------------

A second review of the plan worked the admission, lag and disable rules
through four more cases. In two of them a reference model written from the
plan agrees with the fault, and in a third the throughput figures still
pass. The fixes are therefore stated in the specification, and the model
tests check them against expected values worked by hand.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - R2-1
     - An idle host had no descriptor, so nothing moved its read pointer.
       With host 1 idle at T_1 = 128 and 150 cells of frames for host 0 only,
       W - R_1 = 150 and the next frame for host 1 was dropped, though its
       rings had credits. Without such a frame host 1 was cut off at 248. A
       lightly subscribed host lost about half of its frames.
     - high
     - The lag of a host with no queued or active descriptor is zero. R_h
       equals W for such a host and moves to the start cell of the next
       descriptor, or to W, when the copies of a frame finish (section
       Admission).
     - +test=review, model case idle_host_lag and
       test_idle_host_is_not_lagging.
   * - R2-2
     - Host 0 alone, ready, 16 functions with ample credits, 576-byte frames
       at line rate. The first frame needs 304 beats and holds R_0. Later
       frames, dropped at T_0, were still written, so W gained a cell per
       cycle and host 0 was cut off near cycle 248 with 12 copies done, the
       13th truncated and three lost, the same functions each time. With
       1,518-byte frames about five copies finished.
     - high
     - A frame that no host admits writes no cell and leaves W unchanged.
       The copy loop starts one function later for each descriptor, so
       remaining cut-offs fall on different functions (section Admission).
     - +test=review, model case unadmitted_frames and
       test_copy_order_rotates_per_frame.
   * - R2-3
     - Host 0 held tready low while its port showed the tlast beat of a
       copy, and the lag reached C. The plan followed the held beat with a
       terminating beat, which formed a new one-beat write whose header was
       undefined. With tready low for another 248 cells the terminating beat
       was itself held, and a second one followed it.
     - high
     - A terminating beat is sent only when a write has shown its header
       and not its tlast beat. A cut-off or disable at any other time adds
       no beat (section Cut-off and disable).
     - +test=review, model case held_last_beat and
       test_no_beat_after_finished_write.
   * - R2-4
     - Ring 0 of host 1 has eight buffers, and its counter and reserved
       credits total eight. The host crashes and is disabled, its reserved
       credits return, and after a reboot it posts eight credits again, so
       the counter holds 16 and a burst of 16 frames overruns the ring. No
       register cleared the counters, and both resets that reach the tracker
       are shared by all hosts.
     - high
     - Disabling a host clears its ring counters, cancels its reserved
       credits and discards credits that arrive while it is disabled. The
       host posts all of its credits after it is enabled again (section
       Cut-off and disable, and the same section of the Tabor-BFU
       interface).
     - +test=review and +test=disable, model case disable_credits and
       test_disable_discards_credits_until_enabled.

Review of the reader change
---------------------------

Release 1.1 changes the host reader (Tabor-BFU specification, section Host
readers) after random seeds lost beats under bank contention. A review
that had no part in the change read it with the requirements and the
changed sections, and worked frames through it cycle by cycle. It replaced
the bank arbiter by one that held host 0's reads for a random 0 to 5
cycles, within the claimed bound, to test the written argument apart from
the real arbitration.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The metadata cell and frames that a host does not take shift the
       banks, so a frame's first cell can share a bank with one of the last
       four cells of the host's previous frame. The one request per bank
       chains the two reads. With every wait at most 5 cycles, the held
       arbiter gave 31 late headers in 200 seeds (seed 10: cells 202, 206
       and 210 in bank 2, one cycle late), which the written argument did
       not cover.
     - medium
     - Named as the fourth remaining case in section Bank arbitration,
       with its bound of 5 cycles, and in the Tabor-BFU interface (section
       Latency and throughput). A second request register per host and
       bank would remove it and was not built.
     - Seed sweeps with the real arbiter (run record Reader and
       arbitration changes) show no such miss. No run of the bench list
       forces it.
   * - R3-2
     - The specification gave a backlog start of cycle 12, but the
       testbench still counted from cycle 10, so seeds 73, 95 and 167
       failed on the committed bench, and the sweep figures rested on a
       bench copy that was not committed.
     - medium
     - The testbench counts a host as backlogged from cycle 12 of each
       frame and keeps 10 for the idle-block latency run (testbench guide,
       What is checked).
     - ``make bench-sweep`` and ``make bench-directed`` on the committed
       bench.
   * - R3-3
     - The RTL is frozen, and the change edits it in place with more than
       4,000 registers, with no placement inside the frozen outline.
     - high
     - Release 1.1 is built again from synthesis inside release 1.0's
       outline and pins, which the sign-off's frozen check holds against
       commit 5ac6eeb (specification, section RTL freeze). Its starting
       utilization in that outline is given there.
     - The frozen check and the floorplan check of the release 1.1 run.
   * - R3-4
     - Stale text: a reader comment and the Units table still gave six and
       four cells, and the added flip-flops differed between the
       specification and the run record.
     - low
     - Corrected to eight cells and 4,168 registers.
     - Review only.

The review also found the 5-cycle wait bound, the header rule's
thresholds, the copy-boundary bounds of the third case (3, 1 and 2 cycles
for 9, 10 and 13 cells, measured with the held arbiter), the idle latency
of 9 cycles, and the reader's control at a pass reload, a drain and an
abort sound. It did not check timing, the four-state simulator or the
early-tlast case.

Review of the release 1.0 clock and test changes
------------------------------------------------

Release 1.0 changed the clock and test structure inside the plan: SLVT
clock cells, clock gates sized from ICGx8DC down with sized balancing
stages, scan chains stitched by clock region, and the shift-mode setting
that disables the CLK to D check of the scan flops. A review that had no
part in them read them against release 1.0's routed layout and sign-off
reports.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The shift-mode hold pass timed the clock trees with the platform's
       clock wire, while the tree step prices clock wires on M5. On the
       same database the func repair ended at +12.0 ps and the shift pass
       started at -24.6 ps, with misses into the SRAM write data that the
       sign-off does not see (+16.2 ps in both modes). 212 of the 244
       shift hold buffers sat on SRAM inputs.
     - low
     - The shift pass prices clock wires on M5 too. The count did not
       fall with it: release 1.1's layout trial started the shift pass at
       -42.6 ps and added 238 buffers, now on scan input pins of the host
       reader slots. Their cause is not traced further.
     - The hold buffer count of the release 1.1 run (make instance-table).
   * - R4-2
     - The shift-mode D-check setting rests on every SE pin being on the
       scan_en tree without inversion, which was traced only on the
       detailed placement, before the tree, hold, route and finish
       repairs.
     - low
     - The own checks trace SE pins and chains on the routed DEF too.
     - The own checks and their fault case with one SE pin behind an
       inverter.
   * - R4-3
     - The interface gave scan_en as timed on scan_clk, though both modes
       hold it by case analysis, and no document gave the order of entry
       into and exit from shift, while the scan clock mux glitches if
       scan_mode changes under a running clock.
     - low
     - scan_en is marked static, and the integration notes (section Scan)
       give the order.
     - Review only.

The review found sound the SLVT share (0.6% of cells) and its leakage
(about 4% of the block's), insertion, skew, gate arrivals and regional
means at SS and FF, the balancing stages, the gate and buffer slews, hold at
FF after the swap, that all 16 chains shift with one lock-up latch and
synchronizers kept in order, and that the D-check setting removes only the
D pin's checks in shift mode and leaves func mode untouched. It corrected
six statements in the specification, the integration notes and two flow
comments, among them the SLVT share of the fill cells and the flip-flop
count of the chains. It did not rerun either repair, simulate a mode change
or compute leakage at SS.

Release 1.2 clock recovery
--------------------------

Release 1.2 keeps release 1.1's RTL and placement and changes the clock
stage: a longest tree stage of 150 um, one trunk stage on 0.16 um wires,
balancing for up to four passes with smaller sizes, and the hold delay
cells free from the clock tree on. A review that had no part in the change
read it against the requirements, the clock sections of the specification
and the clock reports of runs R7 and R8, and probed R8's database.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - The sign-off's extraction prices every wire at its layer's minimum
       width, so it reads R8's trunk at 2,044.6 ohm against 563.9 ohm in
       the flow's extraction. At sign-off the trunk takes 99.1 ps at SS,
       0.9 ps under its share, and the wide wire's gain shows only on the
       flow's figures. The slew into the hub buffer (75 ps) is not checked.
     - medium
     - Trunk figures in the documents are the sign-off's. A stronger first
       trunk buffer or two stages on wide wires would give real margin;
       neither was tried.
     - Open. The clock report of a later run.
   * - R5-2
     - Three levels in the buffer region hold only for a longest stage of
       145 to 155 um on R8's placement (140 and 160 give four). On release
       1.0's placement 150 um gives four levels and costs 12.6 ps. The
       setting reaches every tree and deepened the clk_reg tree. No check
       fails on a fourth level.
     - medium
     - The clock report could fail on the 100 ps and 200 ps parts of the
       budget, or the buffer region's first level could be built by the
       flow. Neither is done.
     - Open. Record Clock recovery trials for release 1.2, trials Q2 to Q6.
   * - R5-3
     - The balancing stopped at its four-pass cap, not at a fixed point:
       the fourth pass still resized three gates, with no message. The
       specification said it ran until a pass changed no root.
     - medium-low
     - The specification now gives the cap and R8's result. The split is
       10.4 ps at SS and 7.1 ps at FF.
     - The clock report of run R8.
   * - R5-4
     - The delay cells serve every repair from the clock tree on, not only
       hold: 814 of R8's 4,409 are resized input port buffers and
       rebuffers. The worst data slew behind one is 247.6 ps against
       320 ps. The pattern list also frees a filler cell and is kept in
       two files.
     - medium-low
     - The specification and the flow's comment now say so. Limiting them
       to the hold repair is not done.
     - The electrical check of run R8.
   * - R5-5
     - Slews inside the clock trees are not checked, and the balancing
       sizes for latency alone: 135 to 143 ps on the ingress balancing
       stage and 130 ps on the host 1 gate (171 ps in R7).
     - low
     - Not done.
     - Open.
   * - R5-6
     - The specification, the integration notes, two flow comments and the
       clock budget text described the old trunk and sizes or claimed more
       than was shown.
     - low
     - Corrected with R8's sign-off figures.
     - Review only.
   * - R5-7
     - The trunk's vias and the hub net are single-cut and of minimum
       width, and neither the kit nor the sign-off has an electromigration
       rule for signal nets.
     - low
     - The integration notes say that signal electromigration is
       unchecked.
     - Not checkable here.
   * - R5-8
     - R8's views and own checks are stamped 1b9cd05-dirty.
     - low
     - The sign-off's record writes runs/signoff.csv during the run, before
       the views and own checks read the checkout. The record Release 1.2
       says so.
     - Review only.

The review found sound that R8's netlist and placement are release 1.1's,
that R8 rebuilds trial C13 exactly, that the router drew the trunk's wide
rule with no width warning, the hub slew (about 32 ps) and gate arrivals
(within 0.9 ps), register clock slews (53 ps or less at SS), the skew and
split at both corners, that no delay cell sits on a clock net, the scan_en
tree or a gate's enable or SE path, the gate enable paths, and the lock-up
latch on chain 15. It did not extract trial C8 at sign-off, check antenna
or electromigration, simulate a mode change, or route a longest stage of
140 or 160 um.

Release 1.3: the queued request register
----------------------------------------

Release 1.3 adds a queued request register behind each host's head at each
bank, with the reader's behind bit (Tabor-BFU specification, sections Host
readers and Bank arbitration), built as ECO 1 on release 1.2's routed
database. A review that had no part in the change read the requirements,
those sections and the RTL patch, proved properties of the patched bank in
a bounded model of its own, ran a harness of its own with the real banks and
readers for 4 x 1,000,000 cycles against three random requesters (116
drains and 296 resets, each while a request was queued) and 4 x 1,000,000
cycles with four readers, and timed release 1.2's routed views and the bank
synthesized alone. It found no fault that loses a beat or returns wrong
data.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - The cycle count of the reader takes every read at one bank to wait
       the full 5 cycles. Two full waits in a row at one bank need writes in
       the first and fifth cycle of each, and the writer reaches a bank at
       most once in four cycles, so the count's worst cases cannot happen
       and its figures for the second and third cases are too high. With
       the spacing, the 9-cell frame with a half-used last cell comes on
       time as well.
     - medium
     - The specification calls the figures upper bounds and says that the
       tighter count is not part of the project. The tighter count was not
       built.
     - Review only.
   * - E1-2
     - The specification cited a run record for directed runs of the
       second case before such runs existed.
     - medium
     - The sentence is removed. The directed runs are reported in the run
       record ECO 1 as they were made.
     - Run record ECO 1.
   * - E1-3
     - The bound of 11 cycles for a queued request cannot be reached: it
       arrives a cycle after its head at the earliest, and the two waits
       cannot both be full, so the bound is 9 (a head that waits 5 from the
       cycle before, then at most one write and three grants).
     - medium
     - The specification gives 9 cycles, at the bank and at a drain.
     - Review's bounded model and harness (longest queued wait seen: 9).
   * - E1-4
     - The budget rows for the grant paths do not match the layout. In
       release 1.2's routed views the grant and steering path reaches the
       SRAM address pins 599.7 ps after the launch clock (137.7 ps of
       slack), not the 335 ps of the table, and in the bank synthesized
       alone the grant's new load on the head address select lengthens the
       grant-to-register path by 100 to 150 ps. The table also had no row
       for the reader's issue path into the request valid bits.
     - medium
     - The budget rows now give about 660 ps after the start register's
       output, from the ECO's layout on the sign-off's extraction, with a
       row for the reader's issue into the valid bits. The grant and
       steering path has 125.4 ps to spare there, and the issue path
       misses by 25.2 ps.
     - Run X6, ``make eco-grant-paths`` (Tabor-BFU specification, section
       Budgets).
   * - E1-5
     - The cycle count started cells 1 to 3 at their banks before their
       requests were issued.
     - low
     - The count issues each of them a cycle before it reaches its bank,
       and stops on a cell that reaches its bank first. Its figures are
       unchanged.
     - scripts/reader_bounds.py.

The review found sound the head and queued registers in every case of
valid, grant and issue, that a queued request never takes part in a grant,
the same-cell grant too, the wait bound of 5 at the head (proved), the
behind bit and the return that each slot takes, the wait count held at 1
behind another request, that none of cells 1 to 4 waits behind another
request at a header, that a drain waits for queued requests and leaves no
stale behind bit, and the first cycle after a reset. Its harness caught four
planted faults of the new logic. It did not see a reader try a third request
at a bank, so that guard rests on reading, and it did not model the clock
gates, the reset synchronizers, early tlast, the cell flags or F other than
8, or time the ECO's database.

Release 1.4 review
------------------

Release 1.4 registers each bank's read return at its face, fences the host
readers into bands along the east edge and adds spare cells. The changed
plan was reviewed by one reviewer who had only the requirements and the
plan.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - With each host gate at the centre of its band on the trunk's last
       net, that net runs 81 um east and up to 100.6 um north or south of
       the hub. At the minimum width that the sign-off prices, the far host
       gates' clock arrives 30 to 58 ps after the hub gates', against the
       20 ps target, and the insertion delay loses most of its margin.
     - high
     - The host gates stay at the hub with the ingress and buffer gates,
       and each host's tree moves into its band. Run N1 measured the gates
       at the band centres at 53 to 60 ps after the hub gates on the
       placement's estimate.
     - Run N1, and the clock report of the release run.
   * - R6-2
     - The budget table still held the SRAM-to-host path that run P6 had
       missed by 160.8 ps, and had no row for the new register's paths,
       the longest of which, the bypass from bank 0's face to host 3's
       output registers, runs about 340 um.
     - high
     - Three rows replace it: SRAM to the return register, return register
       to the slots, and return register through the bypass to the DMA
       output and hold registers. The bypass's bank select and the beat
       multiplexer's selects come from registers.
     - Setup at func SS after the clock tree's repair (runs N1 to N5) and
       in the sign-off of the release run.
   * - R6-3
     - A band starts at 61% and the spare groups and taps inside it add
       about 2 points, which leaves little room under the density of 0.65
       for the repair buffers that join the band.
     - medium
     - None in the plan. The legalizer places every band's cells, and the
       routed layout is judged by its overflow and DRC.
     - Detailed placement and global route of the release run.
   * - R6-4
     - A repeater on a bus that serves several bands joins no band, so the
       legalizer keeps it in the 35 um column, whose vertical tracks
       (about 1,900 after straps) are fewer than the 2,048 bus wires.
     - medium
     - None in the plan. The buses' repeaters stand where the placer puts
       them, in the column or in the channel of its loads, and the global
       route's congestion decides. Run G3 then let such a repeater join
       the band of most of its loads (``flow/region_members.tcl``): the
       repeaters piled up at the nearest band edges, and the placement's
       routing estimate still overflowed by 579,343 tracks.
     - Runs G2 and G3 (record Release 1.4 layout); the release is built
       without bands.
   * - R6-5
     - The latency paragraph placed the first payload beat in cycle 10
       from the return register. The first cell is in its slot at the end
       of cycle 7, and only a frame of one cell sends its payload beat
       from the return register.
     - low
     - The paragraph is corrected.
     - +test=latency (9 cycles), and run D1, whose traces of the port beats
       equal those of release 1.3 cycle for cycle.
   * - R6-6
     - A grid at multiples of 10 um would leave the top rows 8.1 to 8.4 um
       from a group, over the script's limit, and a group at the band's
       west edge straddles it.
     - low
     - The grid is centred on the core and the script measures the
       distance (7.55 um), failing over 8 um. A straddling group belongs to
       no band and stays where it is, because it is FIXED.
     - ``flow/spare_cells.tcl`` and its fault cases.
   * - R6-7
     - The four bands of 67.095 um end in the middle of rows.
     - low
     - The bands end on row edges: 249, 248, 248 and 249 rows from north
       to south, each spanning its host's pins.
     - ``make placement-metrics`` band boxes.
   * - R6-8
     - The buffer gate's rule did not name a waiting request or a return
       in flight.
     - note
     - Both are covered: a reader's busy flag, which wakes the buffer
       region, holds while any slot waits for a grant or a return.
     - ``make gate-check``.

The reviewer found sound the flip-flop counts (518 a bank, 2,072 in all,
8,288 and 10,360 for the other places), the track counts, the band and
column areas, the latency table from cycle 6 to 8, the granted-slot rule,
the setup and hold of the SRAM into the return register, the enable path
with its register beside the gate, the spare mix and area, and the data
register without reset.


Release 1.5 review
------------------

Release 1.5 changes how a cut-off or disable empties a host's queue
(Tabor-BFU specification, section Cut-off and disable). The queue is
emptied in one edge, admission goes on by its three rules from the
cut-off's own cycle, the drops are counted in the next cycle, and the
reader restarts from the frames kept with its waiting requests marked
stale. One reviewer, who had no part in the change, had the requirements,
the interface, the specification and the RTL change, and worked the cases
cycle by cycle in simulation.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - Ring 0 of host 0 holds one credit, which frame A takes. After the
       cut-off a 64-byte frame X for that ring is dropped when its
       admission falls in the cut-off's cycle or the two cycles after it,
       because the refund of A's copy reaches the ring counter only at the
       end of the second cycle after the cut-off. The interface did not
       say so.
     - medium
     - The interface states when the refunds reach the ring counters and
       that admission before then sees the counters without them.
     - The refund case of ``+test=drain``.
   * - R7-2
     - A ring counter saturated at 4095 that takes a 4095-credit beat and
       a refund in the same cycle sums to 8,192 or more, which set the
       bit that the clamp read as the sign, so the counter fell to 0 and
       the next copy was dropped.
     - medium
     - The sum is one bit wider and the clamp saturates on any carry above
       4095.
     - The saturation case of ``+test=drain``.
   * - R7-3
     - The specification gave a drop counter's largest step as 19. The
       16 entries include the active frame, so the largest step is 18 and
       the largest refund 17.
     - note
     - The text says 18 and 17. The 5-bit widths hold both.
     - Reading.
   * - R7-4
     - The specification said that R_h = W for a host without work. After
       a cut-off that keeps no frame, W - R_h read 249 to 251 with an
       empty queue. Every use of the lag is gated by the host's work.
     - note
     - The text says that R_h is read only while its host has work.
     - The lag assertion in u_admit, in every bench run.

The reviewer found sound the count of every dropped copy in these cases:
the reader finishing the head in the cut-off's cycle, a frame admitted in
that cycle, with 16 entries queued too, a header held under a low ready, a
write cut short whose function also has a copy not started, kept frames in
the middle of their copies, frames of length 0, a second cut-off or a
disable in the drain cycle, and a disable that cancels later refunds. It
also found sound the reader's restart from the queue's head, the stale
slots, the copy side's turn, a new request behind a stale one at a bank,
the function rotation over the frames pushed in the cut-off's cycle and
C's derivation. Its simulations were the bench's cutoff, disable,
registers and review runs, random seeds 1 to 2,000, a stress case of
repeated cut-offs under bank load over 1,700 seeds, and disables placed 0
to 14 cycles from a cut-off. A clear of the counters in the cycles around
a cut-off was not tried.
