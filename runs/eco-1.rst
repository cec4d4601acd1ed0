ECO 1 on release 1.2
====================

ECO 1 adds a queued request register behind each host's head register at
each bank and a behind bit to each reader slot (Tabor-BFU specification,
sections Host readers and Bank arbitration). The RTL and bench changes are
the patches ``eco/eco1/rtl.patch`` and ``eco/eco1/tb.patch``, which ``make
eco-copy`` applies to a copy under the build folder. The ECO works on
release 1.2's routed database (the layout of commit 1b9cd05, run R8) and on
the sign-off's extraction of it. Release 1.2's RTL, constraints and flow
scripts are unchanged.

Every layout run below (X1 to X6) started from release 1.2's routed
database and its sign-off extraction. X1 to X5 ran in a build folder that
linked R8's results, and X6 in a build folder of ``make gds`` from a clean
checkout, whose synthesized netlist (42e73304f5a1) and routed DEF
(e466d1977780) have the same SHA-1 as R8's. Run R9, ``make gds`` from a
clean checkout of commit 6567907, had also rebuilt release 1.2 with the
same SHA-1 as R8 for the synthesized netlist, the routed DEF, the routed
netlist, the placed database and the final database, in 6 minutes. So R8's
database is the one that ``make`` builds.

Finding the patch
-----------------

No tool computes a functional patch. ``scripts/eco_patch.py`` compares the
routed netlist with the patched RTL synthesized by release 1.2's script and
settings, register by register, with random simulation in 4,096-vector
sets, with scan_en and scan_mode held low and the scan outputs left out:

* Endpoints are register D pins, clock gate enables, macro inputs and
  output ports, paired by name. 1,794 of 31,617 changed, in the bank request
  registers and the readers' fetch, slot, hold and write registers, and
  there are 144 new registers (queued valid and address bits, behind bits).
* Cut points pair a changed new net with the old net that it equals while
  the new registers hold 0, and move that old net's loads to the new net,
  so that the downstream logic stays in place. 64 cut points moved 268 loads
  and took 1,298 endpoints with them. The other 496 endpoints take a copy
  of their new cone, built down to old nets of the same function.
* Old cells left without a load are removed (1,061).
* A set of fresh vectors that still finds a difference is folded into the
  matching and the patch is found again.
* Once four fresh sets find no difference, a SAT check proves each
  endpoint of the patched netlist equal to the new netlist's, with ports,
  registers, latches and SRAM outputs as free inputs, first the changed
  endpoints and then all 31,761. The cases that tell an endpoint apart lead
  the next vector set, and the patch is found again.
* The 16 request valid registers are plain flops in release 1.2 and enable
  flops in the patched synthesis, so their instance names differ. The
  layout renames them, in place.

Up to X5 the patch rested on random simulation alone (12 refinements and
four clean fresh sets), and it was wrong: the first SAT check of X6's
search found 77 changed endpoints that still differed, each only in states
that no random set had reached. One round of their cases gave a patch that
the SAT check proved over every endpoint.

=================================  ===========================  ==============================
Patch of X6                        against the routed netlist   against the synthesized netlist
=================================  ===========================  ==============================
cells added                        1,965                        1,974
registers added                    144                          144
registers renamed                  16                           16
cells removed                      1,061                        1,009
cut points, loads moved            64, 268                      52, 266
endpoints rewired                  496                          496
vector sets, of them led by cases  11, 1                        13, 3
run time                           12.5 minutes                 17.5 minutes
=================================  ===========================  ==============================

The two searches ran side by side. The patch against the synthesized
netlist is the change's own size. The ECO's goals of at most 4,120 cells
added (twice the patch) and 1,141 removed were set from the first patch,
whose synthesized form had 2,060 cells with the registers and removed 913,
after runs X1 to X4 had shown what the layout adds. The proved patch,
2,118 cells with the registers, would allow 4,236, and the goals were left
as they were set.

The layout steps
----------------

``eco/eco1/apply.tcl`` creates the new nets, cells and registers, moves the
changed pins, removes the dead cells, renames the 16 request valid
registers, places each new cell at the mean of the pins it connects to and
legalizes with every start cell locked. New registers are scan flops on a
clock leaf of their sibling's regional gate (no new clock cell), and each
goes into the chain of the nearest chained flop on its leaf, ahead of it,
so chain ends and scan ports stay. Their names carry escaped brackets, as
the released netlist's do. Unchanged nets keep the sign-off's extraction,
and the timer prices the changed ones by placement. Repair works on the new
cells and changed nets only, with every start cell and unchanged net held.
``shift_hold.tcl`` repairs shift-mode hold the same way, and ``route.tcl``
reroutes the changed nets incrementally, fills the rows and writes the
fill stage of the flow variant eco1, from which the flow writes the final
report and the GDS. The layout steps take 1.5 minutes.

Trials
------

X1 rewired endpoints only: 4,183 cells and 144 registers added, 3,063
removed. One reused net, ``_120207_``, took 119 loads (530 fF) and the worst
setup slack by estimate was -4,968.4 ps before repair and -157.8 ps after
it, with 3,566 repair cells. The router left 3,161 violations after five
rounds on 11,997 changed nets, and the final report stopped on 1,029 shorts
(RCX-0577).

X2 used cut points (the patch above) with each new flop on its sibling's
clock leaf. The router closed with no violation, but setup was -120.2 ps
and hold -106.5 ps after repair. Each new flop had joined its sibling's leaf,
and one such leaf's clock slew reached 420.9 ps at ``u_bank3.turn[0]``::

    420.9    0.0  414.6 ^ u_bank3.turn[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

X3 shared the new flops out over the clock leaves of the same regional gate,
at most two on a leaf (74 leaves). Hold came back to +9.6 ps, but setup was
-202.7 ps, because the patch's loads on old nets slowed paths that release
1.2 had closed (``remap28358``, a NAND2x1 with 15 loads, at 279 ps of
slew). The repair could size only the new cells and stopped after five
passes.

X4 put a buffer between each reused old net with two or more new loads
and those loads (583 buffers), set a fan-out limit of 16 for the repair of
the changed nets, and repeated the setup repair while it gained. The worst
setup slack by estimate went to -57.6 ps on 5 endpoints. Its first layout
moved 126 start cells by one site, because the repair's own legalizer
shifted neighbours of the cells it sized, and the frozen check failed on
them. The start cells now stay locked through the repair, and cells moved
became 0. The sign-off of X4 was stopped after its slack check, which gave
-50.1 ps at func SS on 190 endpoints, 2.106 ns in all.

X5 buffers only nets with three or more new loads (224 buffers). Its
estimate was -37.0 ps and -408.0 ps in all, and the router closed with no
violation. Its sign-off failed on equivalence and extraction (below).

X6 has the same layout scripts and settings with three fixes, none of them
an attempt on setup: the patch proved by the SAT check, the renamed request
valid registers, and escaped brackets in the new registers' names. Its
estimate after repair was -0.2 ps (1,743 repair cells, 233 isolation
buffers), because the wrong matches of X5 had put logic of other units on
the readers' paths. It is the ECO's layout.

Sign-off of X5
--------------

The whole sign-off of X5 (``signoff run signoff/tabor_bfu_eco1.toml`` on
the dev build of R8, 76 minutes at -j 4) gave SIGNOFF FAIL. These passed:
lock, design, bench, coverage, mutants, size, placement, structure, grid,
crossings, frozen (cells moved 0, 958 removed and the 144 new registers
excepted), LVS, macros, electrical, corners, routing, exceptions,
constrained, clocks, SDC, DRC and the goals. Hold was +10.1 ps. These
failed::

    fail SS: 505 of 130458 loaded nets have no or partial parasitics (unrouted or open?)
    fail setup/func/SS: -0.061386 ns ... u_host0.slot_state[7][0]$_DFFE_PP_/QN to u_host0.fetch_cell[1]$_DFFE_PP_/D; 79 of 58973 endpoints miss, by 1.45 ns in all
    fail registers: 301 of 28420 registers' next states differ from the synthesised netlist: u_bank0.queued_valid[1], ...
    fail macros: 56 of 2120 macro inputs differ from the synthesised netlist: u_bank3.u_sram_lo.u_macro/addr_in[0], ...

The gate-level bench failed 3 of 24 runs as well. The causes, found on a
rebuild of X5's layout in the X6 build folder:

* The patch was wrong. A comparison of X5's final netlist with the patched
  synthesis over 24 further random sets found 26 endpoints that differed in
  one vector each, and the SAT check found 89. Every one was a net of the
  routed netlist that matched a new net over 41,000 random vectors but not
  in every state.
* The 16 request valid registers kept their release 1.2 names (plain
  flops, ``$_DFF_P_``), while the patched synthesis has enable flops
  (``$_DFFE_PP_``). The equivalence check found no partner for them, and
  every register that reads them failed with it.
* The 144 new registers were created with bare brackets in their names
  (``u_bank3.queued_address[1][4]$_DFFE_PP_``), where the released
  netlist escapes them. The router's own wiring check found no open on
  those nets, but the extraction read the names from the DEF as bus bits
  and lost their pins: the 505 nets are the new registers' data, output and
  scan nets and the clock leaves they joined.

Sign-off of X6
--------------

The whole sign-off of X6 (the same command, on a build of ``make gds``
and the ECO with the scripts of commit 3043edd, at -j 4) passed every check
that it reached but setup: lock, size, placement, structure, grid, design, macros,
crossings, frozen (cells moved 0, 1,077 removed or renamed cells and the
144 new registers excepted), bench, LVS, equiv (6 of 6 items), coverage,
power, electrical, parasitics (every loaded net), corners, IR, routing, rtl
and gatesim (24 of 24). The out-of-memory killer stopped it after the
gate-level runs, 47 minutes in, once the recorded run R10 had started
beside it, before the
mutant, DRC, clock, SDC, constraint, exception, goal, fault and record
checks. Run R10 runs them all. The miss::

    fail setup/func/SS: -0.036934 ns (at least 0), u_host0.slot_state[7][0]$_DFFE_PP_/QN to u_host0.slot_state[0][0]$_DFFE_PP_/D; 84 of 58973 endpoints miss, by 1.206 ns in all

On the same layout the equivalence check of the project (``make
eco-equivalence``) proved the ECO's netlist equal to the patched RTL (exit
0), and the own checks passed: clock report, gate enables at SS and FF,
cell mix, scan shift, routed scan chains, four-state control outputs and
the gate check.

===============================  ================  ========================
Figure                           Release 1.2 (R8)  ECO 1 (X6)
===============================  ================  ========================
setup slack, func SS             +48.4 ps          -36.9 ps
cells added, removed, moved      none              4,105, 1,077, 0
nets rerouted                    none              7,529
hold buffers added, func, shift  none              5, 4
clk_core insertion, SS and FF    284.9, 198.9 ps   285.0, 199.0 ps
clk_core skew, SS and FF         29.0, 27.6 ps     27.4, 26.7 ps
regional gate spread, SS and FF  0.9, 1.0 ps       0.8, 1.0 ps
regional mean split, SS and FF   10.4, 7.1 ps      8.8, 7.2 ps
clk_core flops behind a gate     99.4%             99.4% (27,580 of 27,745)
===============================  ================  ========================

The clock figures come from the own clock report on each sign-off's
extraction. Hold, power, IR drop and the DRC count of the ECO are those of
run R10 (below), whose layout is X6's rebuilt from a clean checkout.

Run R10
-------

Run R10 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 0fe76ea, 2 hours 49 minutes in all. It rebuilt release 1.2 with the
same SHA-1 as R8 for the synthesized netlist and the routed DEF, and
release 1.2's sign-off gave SIGNOFF PASS with R8's figures. It then built
ECO 1 again, with the same patch and layout as X6 (1,965 cells, 1,743
repair cells, cells added 4,105, removed 1,077, moved 0, 7,529 nets
rerouted), and the ECO's sign-off gave::

    SIGNOFF OPEN tabor_bfu_eco1 (not signed off): 27 passed; open: slack

The one open item is the setup miss of -36.9 ps at func SS, listed in
``signoff/pending``. Hold is +10.7 ps (func and shift FF), power on the
workload 79.4 mW against 78.9 mW, static IR drop 1.77% on VDD and 1.55% on
VSS, DRC 0, mutants 26 of 30 over all modules and 16 of 20 in control
logic. The own checks passed, the project's equivalence check proved the
ECO's netlist equal to the patched RTL, and ``make eco-grant-paths`` gave
the worst paths of the Tabor-BFU specification, section Budgets. The views
stopped twice on faults of their scripts with an ECO configuration (the
start layout's DEF among the report's inputs, and the power sources in an
included file), and were written again from commit 4ce7fb1 on R10's
layout. The lock check was not applicable in the clone, which has no
locked copies beside it, and ``make ci`` runs it.

R10's mutant check caught 16 of the 20 control mutants; two of its four
survivors, mutants 92 and 102, were in the new queued request logic. The
section Mutants of the new logic below gives what was done about them.

.. image:: r10-eco1-cells.png
   :alt: Run R10's layout with ECO 1's 4,089 new cells in red, most of them in one cluster in the north half of the core

The picture is written by ``make eco-picture`` (``scripts/eco_picture.py``).

Mutants of the new logic
------------------------

The bench patch of commit d74883a changes two things in the ECO copy's
bench (testbench guide, section Copy boundaries). The review run, which
also runs the boundary and copies cases because the sign-off takes at most
12 bench entries, now resets the block with rst_core_n while idle before
the boundary cases, and the boundary run ends with the frame of 13 cells
again with every write one cycle later.

* Mutant 102 (``!queued_valid[host]`` stuck at 1 in the logic of
  ``u_bank2.queued_address``: the queued address follows the reader while
  it waits). ``+test=boundary`` alone always caught it, because host 1's
  write then matches no admitted copy. In the review run the bench placed
  the boundary cases' writes by counting cells from the start of the run,
  and some of the review's frames had taken no space in the buffer, so the
  writes missed the late cell's bank. With the reset the write pointer is
  at zero and the count holds; the review run now catches it.
* Mutant 108 (stuck at 0 on the early slot reuse in the logic of
  ``u_host3.fetch_slot_free``, which is release 1.2's logic). A reader may
  reuse a slot in the cycle in which its last beat leaves (Tabor-BFU
  specification, section Host readers). In the 13-cell case with the writes
  a cycle later, the late cell is granted before the first burst only if
  it is requested in that cycle; host 3 loses 4 cycles with the mutant. The
  case was found by a scratch sweep of the boundary case's length, the
  writes' shift and the bursts' lengths outside the repository.

The ECO configuration's lock, design, bench, coverage and mutant checks on
the patched copy, run alone on d74883a's tree (``signoff run
signoff/tabor_bfu_eco1.toml --only lock,design,bench,coverage,mutants``,
3 minutes 9 seconds), and ``make ci`` from a clean checkout of d74883a
gave the same figures: mutants 26 of 30 over all modules (86.7%, survivors
6, 9, 10 and 11) and 18 of 20 in control logic (90.0%, survivors 92 and
101), against 16 of 20 in R10. Lost cycles 0, header latency 9 cycles,
busy header latency 10 cycles.

``make eco-bench-directed`` on commit 092acf0 (run B5) tables the whole
boundary run as well (record ECO 1 bench runs): the fifth case loses no
cycle on either release, so it guards release 1.3's slot reuse and is not a
case that the change removes.

Run R11, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 591272c (2 hours 53 minutes, on a machine whose build folder had
been emptied), rebuilt release 1.2 and ECO 1. Release 1.2 gave SIGNOFF PASS
(28 checks), and ECO 1 SIGNOFF OPEN with 27 checks passed and the same
setup miss as R10 (-36.9 ps at func SS, 84 endpoints, 1.206 ns in all).
Its mutant check gave 86.7% and 90.0% in control logic, as ``make ci``
did. Only the sign-off verdicts, the slack and mutant items and the ECO's
log lines were read from R11.

Two control mutants survive:

* Mutant 92 (``!read_grant[bank]`` stuck at 1 in the logic of
  ``u_host3.slot_queued``) is in the new logic. A slot then counts as
  queued in the cycle of its own grant, so a third request of the host to
  that bank is issued a cycle later, and the wait count of the slot behind
  starts a cycle later. Neither delay was seen to reach a host's beats. By
  the Tabor-BFU specification (section Host readers), the second request
  register at a bank is free again when cell j - 8 returns, before the slot
  of cell j is free, and when a header is sent none of cells 1 to 4 of its
  frame waits behind another request of the same host, so neither delay is
  on the path that the bench counts. That is an argument, not a proof. A
  scratch search outside the repository ran about 28,000 variants of the
  boundary case on host 3 (8 to 18 cells, writes 6 cycles early to 6 late,
  the bank held from the first to the fourth cell before the late one,
  bursts of 2 to 9 and 1 to 8 cycles, with one or two free cycles between
  them) on the patched RTL and on the mutant, and none told them apart;
  random seeds 4 to 123 at F = 8 did not either. With the sign-off's mutant
bench of ``make ci`` on d74883a, mutant 92 also passed the copies run at
every length from 449 to 1,536 bytes, and random seeds 124 to 10,000 at
F = 8 but 8292 and 8983, which fail in the same way without the mutant
(record Random seeds 5,001 to 20,000). No test catches it.
* Mutant 101 (``span_last`` stuck at 0 in ``!span_last`` of the ingress
  writer) is in release 1.2's logic and survives there as well. It sets a
  skip flag on the next cell that that cell's write clears before any
  read (testbench guide, section Ingress skip mutant).

Not closed, then closed
-----------------------

Three different attempts to close the ECO's setup without moving a start
cell (X2 to X4, with X5 a setting of X4) missed, and X6, which fixed the
patch and the names but not the timing, missed by 36.9 ps. All of them
repaired with every start cell locked and kept every start cell's master.
The record ECO 1 closure reads X6's failing paths: delay cells that the
repair and the shift-mode hold step put on them take more than the miss,
and the attempt that followed (X7, with its setting X8) kept the delay
cells to hold and swapped start cells on the failing cones to SLVT masters
of the same footprint in place. Run R12 rebuilt it from a clean checkout
and signed both configurations off (record ECO 1 closure).

Not checked
-----------

* The goals on the frozen figures were set after runs X1 to X4, from the
  first patch, and were not set again from the proved one.
* The SAT check proves the patch on the netlist level only. The layout's
  netlist is proved by the sign-off's equivalence check and by the
  project's own (``make eco-equivalence``).
* No spare cells exist in this layout, so a metal-only ECO is not possible
  on it.
