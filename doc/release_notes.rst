Tabor-BFU release notes
=======================

Tabor-BFU, the broadcast fan-out unit of a four-host DPU, is released as
the routed layout of one commit, rebuilt from a clean checkout by ``make
signoff``. Every release keeps the outline, pins and pin order of release
1.0. Release 1.5 is the latest release and is signed off. It mends
admission in the cycles right after a cut-off or a disable, on release
1.4's layout flow. Releases 1.0 to 1.3 stay signed off. Release 1.4 was to
place each host's reader in a band beside its pins; its new layout
registers the read return and carries spare cells, but three layouts with
the bands did not route, and the layout without them misses release
targets (section Release 1.4, not released).

Figures
-------

Each column names the run that made its figures, and every slack is the
sign-off's. Release 1.3 is ECO 1 on release 1.2's database, built and
signed off by run R12.

==============================  ===================  =================  ==============  ====================  =====================  =====================
Figure                          1.0, run R5          1.1, run R7        1.2, run R8     1.3, run R12 (ECO 1)  1.4 layout, run R18    1.5, run R19
==============================  ===================  =================  ==============  ====================  =====================  =====================
random seeds losing a beat      19 of 1,000 (F = 8)  none of 7,450      RTL of 1.1      none of 7,476 (e)     none of 20,000 (f)     none of 3,000 (g)
header latency, idle block      8 cycles             9 cycles           9 cycles        9 cycles              9 cycles               9 cycles
first header, busy block        not bounded          12 cycles at most  RTL of 1.1      10 cycles at most     10 cycles at most      10 cycles at most
synthesized cells               89,236               104,772            netlist of 1.1  105,921               115,369                121,552
placed instances                111,894              131,749            130,835         133,533               148,920                159,127
cell area                       17,222.4 um2         20,531.9 um2       20,352.1 um2    20,638.9 um2          23,256.1 um2           24,404.9 um2
wire length                     1.234 m              1.441 m            1.441 m         1.490 m               1.667 m                1.710 m
setup slack                     +11.3 ps             +28.1 ps           +48.4 ps        +20.3 ps              +25.1 ps               +22.6 ps
hold slack                      +8.6 ps              +2.3 ps            +10.7 ps        +10.7 ps              +7.3 ps                +7.5 ps
func and shift hold buffers     3,908 and 244        4,172 and 227      3,379 and 217   4 and 0 added         3,605 and 193          not counted
trunk and mux at SS             109.9 ps             105.4 ps           99.1 ps         99.1 ps               97.5 ps                94.4 ps
regional gate and tree at SS    176.9 ps             227.1 ps           185.8 ps        185.8 ps              204.6 ps               208.3 ps
clk_core insertion at SS        286.8 ps             332.5 ps           284.9 ps        284.9 ps              302.1 ps               302.7 ps
skew at SS and FF               28.4, 29.0 ps        35.9, 38.4 ps      29.0, 27.6 ps   27.3, 26.7 ps         42.6, 36.0 ps          30.1, 26.8 ps
regional mean split, SS and FF  12.3, 7.5 ps         18.9, 12.6 ps      10.4, 7.1 ps    8.6, 7.1 ps           18.8, 9.7 ps           15.1, 9.1 ps
power on the workload           76.0 mW              79.9 mW            78.9 mW         79.4 mW               82.7 mW                84.1 mW
static IR drop, VDD and VSS     1.70, 1.55%          1.78, 1.55%        1.77, 1.55%     1.77, 1.55%           1.85, 1.56%            1.88, 1.65%
==============================  ===================  =================  ==============  ====================  =====================  =====================

The 1.5 sweep (g) is run S7, random seeds 1 to 1,000 at F = 8, 16 and 32
in Verilator on release 1.5's RTL (record Release 1.5: admission after a
cut-off), and release 1.5's hold buffers were not counted. The 1.3 sweeps
(e) ran on the patched copy (record ECO 1 bench runs), and
its hold buffer row counts only what the ECO added. The 1.4 sweep (f) is
run S5 on release 1.4's RTL (record Release 1.4 layout); release 1.4 is
not released, and its column is the layout that the tree builds.
Release 1.2 keeps the RTL and the synthesis netlist of release 1.1, so the
rows marked "RTL of 1.1" and "netlist of 1.1" hold release 1.1's figures.
The cell area and wire length of run R8 are from the record Release 1.2
against releases 1.0 and 1.1. The IR figures are estimates, because they
rest on an assumed 3 mW for each SRAM macro.

Release 1.5
-----------

Release 1.5 is the layout of commit b8fb257, built and signed off by run
R19 (``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an
empty HOME, 2 hours 38 minutes, with CI beside it for 28 of them). Its sign-off gives SIGNOFF PASS in both modes at SS,
TT and FF, with the frozen check of release 1.0's outline and pins, and
the own checks, the equivalence check and the views pass. The layout is
built from synthesis with release 1.4's floorplan, clock and repair
scripts. Against release 1.4 it changes:

* Admission after a cut-off or disable. The queue is emptied at the end of
  the cut-off's cycle, and a frame admitted in that cycle or later is
  judged by the three rules of admission against the emptied queue and
  kept (Tabor-BFU interface, section Cut-off and disable). Release 1.4
  closed admission for up to 20 cycles while it emptied the queue one
  entry a cycle, and dropped and counted every frame taken meanwhile. The
  drops are now counted in the cycle after the cut-off, by one adder a
  function over the queue and by the reader's report, so a drop counter
  can step by up to 18 in one cycle, and the refunds reach the ring
  counters at the end of the second cycle after the cut-off. The reader
  loads its next descriptor and its fetch from the new head as it aborts
  and goes on in the next cycle, and requests that it left waiting at a
  bank return into stale slots that discard their cells.
* Ring counters. A counter at 4095 that takes a refund and a full credit
  beat in one cycle stays at 4095; the wider refund had made it fall to 0.
* Testbench. ``+test=drain`` (also in ``+test=cutoff``) places a frame in
  each of 24 cycles around a cut-off with 1 and 15 descriptors queued, with
  one credit in the ring, and with a saturated ring meeting a refund and a
  full credit beat. ``+test=pause`` (also in ``+test=review``) stops
  ingress inside frames, which catches mutant 96 of the control draw. The
  scoreboard's cut rule moved by one cycle for the frame admitted in the
  cut-off's own cycle. The bench is no longer locked.
* Documents. The interface states what was open or misstated at the ports
  and registers (the resets' first edges, unlisted register bits, the
  ingress handshake after a gap, the register access bound, the credit
  delay, the beat after a shown one, the rotation over admitted frames),
  and the integration notes ask for each host's DMA write queue to be
  reset with rst_core_n.
* CI. ``make ci`` no longer runs the fault cases of the ECO scripts and of
  the patch finder, which last ran for ECO 1 at commit de1f075.

Against release 1.4's layout (run R18), setup is +22.6 ps at func SS
against +25.1 ps, hold +7.5 ps at func FF against +7.3 ps, clk_core
insertion 302.7 ps against 302.1 ps and skew 30.1 ps against 42.6 ps at
SS, power 84.1 mW against 82.7 mW, and the static IR drop 1.88% against
1.85% on VDD. The new logic of u_admit and the readers adds 6,183 cells
in synthesis (121,552 against 115,369) and 10,207 placed instances. The
mutant check catches 86.7% over all modules and 90.0% in control logic,
with the survivors of release 1.4 (mutants 93 and 102 of the control
draw). Against release 1.3 the clock insertion and skew, hold at func FF
and power are worse, for the causes that the record Release 1.4 layout
gives for the same layout flow, and every limit of the specification is
met. The record Release 1.5: admission after a cut-off gives the runs.

Release 1.4, not released
-------------------------

Release 1.4 was to be a new layout from synthesis on release 1.3's
function, with release 1.0's outline, pins and pin order, each host's
reader in a band beside its pins, the read return registered per band and
spare cells. The tree builds that layout without the bands. Run R18
(``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
8fbc5f6) gives SIGNOFF PASS on it, with the own checks, the equivalence
check and the views passing, but it is not released: the bands did not route in three attempts, and it misses the
release's clock targets (README, Targets and results). Release 1.3 stays
the latest release. Against release 1.3 the layout changes:

* RTL. ECO 1's patches are part of ``rtl/`` and ``tb/``, and each bank's
  read return is registered at its face (``u_return0..3``, 2,072
  flip-flops; Tabor-BFU specification, section Read return). Readers count
  their requests by the bank's grant as before, take the cell from the
  return register a cycle later, and may send a cell's first beat straight
  from it, so the beats at the ports equal release 1.3's cycle for cycle
  (run D1) and the header latency stays 9 cycles.
* Testbench. The bench of release 1.3, with the scoreboard fix of ECO 1,
  is the locked bench. Random seed 12107, which failed on release 1.2's
  bench, is a directed seed, and the ECO's directed runs are ``make
  bench-named``, all passing. The capacity run is not among them, because
  its hosts lose the cycles that the specification allows (section Bank
  capacity). Random seeds 1 to 20,000 at F = 8 pass (run S5).
* Spare cells. 474 groups of 16 spare cells and a tie cell stand on a 10 um
  grid, for changes in the metal layers alone (specification, section Spare
  cells; integration notes, section Spare cells and metal-only changes).
  The scan shift check leaves a spare flip-flop off the chains only while
  every input of it is tied low and no output is read.
* Floorplan. The return registers stand in a strip 8 um wide along the
  macro block's east face. The host readers are placed freely, as before:
  three layouts with the readers fenced into bands beside their pins did
  not route (runs G1 to G3, record Release 1.4 layout), and the bands stay
  open.

Against release 1.3, setup improves to +25.1 ps at func SS, and IR, DRC
and the 18 exceptions stay within their targets. These get worse, and the
record Release 1.4 layout (section Release run R18) gives each cause:
clk_core insertion 302.1 ps against 284.9 ps and skew 42.6 ps against 27.3
ps at SS, since the return registers join the buffer region's tree and the
balancing lifts every region towards its latest sinks; hold at func FF
+7.3 ps against +10.7 ps; power 82.7 mW against 79.4 mW, the clock network
10.58 mW and the registers 23.48 mW with the 2,072 return registers. The
flow now moves a cell whose routed output breaks its slew limit to a
faster threshold voltage in place, after run R17 failed the sign-off's
slew check on one delay cell by 6 ps. Mutants 93 and 102 of the control
draw survive, as release 1.3's 92 and 101 did (README, Closed and open).

Release 1.3
-----------

Release 1.3 is ECO 1 on the routed database of release 1.2, built and
signed off by run R12 (``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit de1f075, 3 hours 16 minutes). Its sign-off gives SIGNOFF PASS,
and release 1.2, rebuilt by the same run, gives SIGNOFF PASS with R8's
figures. Runs R10 and R11 had built the same patch with setup missing by
36.9 ps; the layout scripts of commit fff097e close it (record ECO 1
closure):

* The repair no longer takes the delay cells HB1xp67 to HB4xp67 as
  buffers; three of them, 154.3 ps, sat on the worst path of R11.
* The shift-mode hold step puts a delay cell in front of a new scan input
  only. It had put one at the output of a reader's slot state register,
  in front of its functional loads, on 59 of the 90 failing paths.
* Both hold steps stop at the released layout's own worst hold slack, which
  the ECO cannot change; at 12 ps they had added nine cells for nothing.
* Start cells on paths whose estimated slack stays under 30 ps take the
  SLVT master of the same footprint in place (170 cells), and the patch's
  cells may take SLVT masters. No start cell moves, and no clock cell
  changes.

ECO 1 adds a queued request register behind each host's head register at
each bank and a behind bit to each reader slot (Tabor-BFU specification,
sections Host readers and Bank arbitration). The RTL and bench changes are
patches in ``eco/eco1``, which ``make eco-copy`` applies to a copy under the
build folder. The ECO starts from release 1.2's routed database and the
sign-off's extraction of it, and release 1.2's RTL, constraints and flow
scripts stay as they are.

The patch finder matches the routed netlist with the patched RTL's
synthesis by random simulation and proves every endpoint of the result
with a SAT check. The patch adds 1,965 cells and 144 registers, renames 16
registers and removes 1,061 cells. The layout of R12 then adds 233 buffers
that keep the new loads off reused nets and 1,417 repair cells (4 of them
hold buffers), resizes 170 start cells in place, moves none and reroutes
7,175 nets. The layout trials all started from release 1.2's database:

====  ===========  ============================================  ==================================
Run   Commit       Change                                        Result
====  ===========  ============================================  ==================================
X1    f54c347      endpoints rewired only                        setup -157.8 ps, 3,161 router
                                                                 violations left
X2    uncommitted  cut points, new flops on a sibling's leaf     setup -120.2 ps, hold -106.5 ps
X3    uncommitted  new flops shared over the gate's leaves       setup -202.7 ps, hold +9.6 ps
X4    42e96b0      buffers on reused nets from two new loads     setup -50.1 ps, sign-off stopped
X5    ceaaef2      buffers on reused nets from three new loads   setup -61.4 ps, SIGNOFF FAIL
X6    3043edd      proved patch, renamed registers, escaped      setup -36.9 ps, every other check
                   names                                         that it reached passed
R10   0fe76ea      X6 from a clean checkout                      setup -36.9 ps, SIGNOFF OPEN
X7    fff097e      delay cells for hold only, hold steps to the  setup +0.05 ps, frozen, clock and
                   release's own worst, SLVT swaps at 15 ps      electrical checks passed
X8    fff097e      X7 with the swaps at 30 ps                    setup +20.3 ps
R12   de1f075      X8 from a clean checkout                      setup +20.3 ps, SIGNOFF PASS
====  ===========  ============================================  ==================================

The slacks of X1 to X3 are the ECO's own estimates after repair, and the
others come from the sign-off's slack check at func SS.

X5's sign-off failed on equivalence, the gate-level bench and extraction.
Its patch held nets that matched by random simulation but not in every
state, its request valid registers kept release 1.2's names, which the
equivalence check could not pair, and bare brackets in the new registers'
names cost the extraction their pins. X6 fixed the three, and no longer
buys any slack with wrong logic. The setup miss stayed after three attempts
(X2 to X4) without moving a start cell, all with every start cell's master
kept. Reading X6's failing paths (record ECO 1 closure) showed delay cells
on them worth more than the miss, put there by the repair and by the
shift-mode hold step, and X7 with its setting X8 closed it as listed above.

The layout holds no spare cells, so a metal-only ECO is not possible on it.
The record ECO 1 on release 1.2 describes each trial, and the record ECO 1
bench runs gives the directed runs and the copy's sweeps. The directed runs
lose 1 to 3 cycles a host on release 1.2 and none on release 1.3, where
early-tlast frames stretch the bank waits past their bound.

The mutant check of the ECO's sign-off caught 26 of 30 mutants (86.7%) and
16 of 20 in control logic (80.0%) in R10. The bench patch of commit d74883a
resets the block while idle before the review run's boundary cases and adds
a boundary case with the writes a cycle later; ``make ci`` from a clean
checkout of d74883a then caught 18 of 20 in control logic (90.0%), and
mutant 92 of the new queued request logic and mutant 101 of the ingress
writer, as in release 1.2, survive (record ECO 1 on release 1.2, section
Mutants of the new logic).

Release 1.2
-----------

Release 1.2 is the layout of commit 1b9cd05, run R8. Run R8 rebuilt it from
a clean checkout with ``make signoff SIGNOFF_ARGS=--record`` in 73 minutes.
Its sign-off gave SIGNOFF PASS in both modes at SS, TT and FF, with the
outline goal and the frozen check of release 1.0's outline and pins, and
the own checks, the equivalence check and the views passed on it. Later
commits bring the documents and records up to date and correct three
comments of the flow's settings. None of them changes what the flow builds,
and run R9 rebuilt the same layout from commit 6567907.

Release 1.2 keeps release 1.1's RTL, synthesis netlist and placement (same
SHA-1) and builds the clock stage again. The record Clock recovery trials
for release 1.2 finds the causes of release 1.1's slower clock on the
databases of runs R5 and R7, and judges each fix at the clock tree stage on
R7's placement (trials C0 to C13, failed ones too):

* The buffer region's registers lie on both sides of the macro block, and on
  release 1.1's placement the tree builder gave that tree a root stage of
  its own. A longest tree stage of 150 um gives it three levels again.
* The trunk's wide wires had never been drawn, because their width was not
  in the layers' width table. The trunk is now one stage on 0.16 um wires.
* The balancing runs up to four passes with smaller gate and root sizes.
* The repairs may use the kit's delay cells from the clock tree on, so the
  50 ps hold of the SRAM inputs takes fewer cells.

The record Release 1.2 against releases 1.0 and 1.1 compares the three
layouts, with the clock budget by part, power by class and hold buffers by
pair.

.. image:: ../runs/r8-clock-tree-small.png
   :alt: Clock tree of run R8 by region: the trunk from the south pin to the hub, the buffer region west and north, the host regions in the east strip

Release 1.2 closed these:

* every part of the clock budget is within its share,
* insertion, skew and the regional split are within release 1.0's figures,
* hold slack and hold buffers are recovered,
* power and placed instances are below release 1.1's,
* the table of placed instances has no miss, with a rule for the inverter
  that carries chain 2's last flop to ``scan_out[2]``,
* the analysis has new scripts, each with a fault script (``make
  clock-levels``, ``make power-classes``, ``make rebuffer-loads``, ``make
  shift-hold-buffers`` and ``make clock-picture``).

These stay open or noted (Tabor-BFU design review, R5-1 to R5-8):

* Three margins are thin. Insertion is 1.9 ps under release 1.0's, the trunk
  0.9 ps under its share, and the skew at SS equal to its target.
* The sign-off's extraction prices the trunk's wide wires at the minimum
  width, so their gain shows only on the flow's extraction.
* Three levels in the buffer region hold only for a longest stage of about
  145 to 155 um on this placement, and no check fails on a fourth level.
* The balancing ended at its four-pass cap, not at a fixed point.
* The delay cells also serve the other repairs. Slews inside the clock
  trees and electromigration of the trunk are not checked.
* One cell that drives no load stays (two in release 1.1). The scan stitch
  leaves it, and removing it there would change the placement that this
  release keeps.
* The pending rows ``host_bands`` and ``host_gate_after_disable`` and the
  four bounded host-rate cases stay as in release 1.1.

Release 1.1
-----------

Release 1.1 is the layout of commit 8452125, run R7. Later commits add a
case to the bench's review run, mend one floorplan fault case and bring the
documents and records up to date. The layout flow reads none of these, and
the sign-off's bench and gate-level runs with the added case passed on R7's
netlists (record Release 1.1 against release 1.0, section Later commits).

Release 1.1 fixes a host that lost a beat under bank contention. In release
1.0 a DMA write's header that followed a beat was released on its first
cell, on the grounds that the frame was prefetched. Random seeds of the
testbench then lost one or two beats when a read waited at its bank (19 of
1,000 Verilator seeds at F = 8). Now a header waits until no cell of its
copy can arrive late, judged by the age of each cell's request against the
bank's wait bound of 5 cycles. Each reader holds eight cells instead of six,
frames of up to six cells are kept for all copies, and the last request of
a pass loads the next pass. The bank arbitration is unchanged. The
Tabor-BFU specification (sections Host readers and Bank arbitration) gives
the argument, and the record Reader and arbitration changes gives the
candidates and the sweeps.

The layout was built again from synthesis inside release 1.0's outline,
pins and pin order, with the same floorplan, power grid and clock scripts.
The change adds 4,244 registers to the host readers, too many for a patch
on the routed database. The record Release 1.1 against release 1.0 compares
the two layouts.

Release 1.1 closed these:

* the one-beat-per-cycle rule under bank contention, with every seed
  passing in Verilator (1 to 5,000 at F = 8, 1 to 1,000 at F = 16 and 32)
  and in the four-state simulator (1 to 150 at F = 8, 16 and 32), and the
  failing seeds of release 1.0 as directed runs in ``make ci``,
* the scoreboard's drop count matching of header-only writes,
* a bound of 12 cycles for the first header on a busy block (Tabor-BFU
  interface, section Latency and throughput),
* an own gate check that catches the three clock gate mutants that the
  sign-off's bench cannot see,
* a buffer on every signal input port,
* the frozen check of release 1.0's outline and pins,
* the findings of the reviews of this change and of release 1.0's clock and
  test changes (Tabor-BFU design review).

Two misses were left open. Each stands with its figure in
``signoff/pending``, outside the sign-off's verdict.

``host_gate_after_disable``
    An earlier look inside the bench saw a host region stay clocked after
    its host was disabled with no work. Run S1 did not reproduce it over 597
    runs of the bench of that time, and the first sighting is not explained.
    Nothing at the ports was wrong.

``host_bands``
    The host readers are not in bands beside their pins. Three fences were
    each worse than none (runs P4 to P6). The best missed setup by 160.8 ps
    at placement, against 21.2 ps unfenced, because every SRAM read bit
    feeds all four hosts.

These were noted and not fixed:

* Four cases of host rate are bounded in the specification (section Bank
  arbitration) but not removed. They are an early tlast, two reads of one
  bank in a row at a copy boundary or a frame boundary under a full load of
  one bank, and runs of frames of 32 bytes or less read at different
  places. No seed of the sweeps meets them.
* The clock of release 1.1 is slower and tighter than that of release 1.0,
  though every limit holds. Insertion is 332.5 ps at SS against 286.8 ps,
  the regional means are 18.9 ps apart (host 2 against the ungated branch)
  against a limit of 20 ps, and hold slack is +2.3 ps against +8.6 ps. The
  tree builder built the buffer region's tree one level deeper than before,
  and the balancing step delays every other region towards it, leaving each
  up to its 12 ps stage threshold short (record Release 1.1 against release
  1.0). Release 1.2 fixes this cause.
* Mutant 105 of the host readers, and mutants 101 and 109, survive the
  bench. The testbench guide (section Surviving mutants) gives the reason.

Release 1.0
-----------

Release 1.0 is the layout of commit 5ac6eeb, with its documents in commit
3bf45e1. Run R6 rebuilt commit 5ac6eeb from a clean checkout with ``make
signoff SIGNOFF_ARGS=--release``, which runs ``signoff run
signoff/tabor_bfu.toml --release``. It gave SIGNOFF PASS under the release
bars, 29 checks, and its record check found all 18 figures equal to those
of run R5, the routed layout of commit f48ab14 rebuilt from a clean
checkout. Commit 3bf45e1 differs from 5ac6eeb in documents, the pending
list, one fault script and the library list of the flow checks, none of
which the layout flow or the sign-off reads.

The outline, pins and pin order of release 1.0 are kept by every later
release. ``make release-start`` rebuilds release 1.0's floorplan from commit
5ac6eeb for the sign-off's frozen check, and ``make signoff`` builds it
first.
