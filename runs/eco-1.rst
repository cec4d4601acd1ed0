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

Every layout run below (X1 to X5) started from R8's routed database and
R8's sign-off extraction, in a build folder that linked R8's results. Run
R9 is ``make gds`` from a clean checkout of commit 6567907, which rebuilt
release 1.2 with the same SHA-1 as R8 for the synthesized netlist
(42e73304f5a1), the routed DEF (e466d1977780), the routed netlist, the
placed database and the final database, in 6 minutes. So R8's database is
the one that ``make`` builds.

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
  and took 1,326 endpoints with them. The other 468 endpoints take a copy
  of their new cone, built down to old nets of the same function.
* Old cells left without a load are removed (958).
* A set of fresh vectors that still finds a difference is folded into the
  matching and the patch is found again, up to 12 times. The patch then
  passed 4 more fresh sets without a difference.

The matching rests on random simulation. Equivalence of the ECO's netlist
with the patched RTL is proved afterwards by the equivalence check.

=================================  ===========================  ==============================
Patch                              against the routed netlist   against the synthesized netlist
=================================  ===========================  ==============================
cells added                        1,907                        1,916
registers added                    144                          144
cells removed                      958                          913
cut points, loads moved            64, 268                      52, 266
endpoints rewired                  468                          468
run time                           about 5 minutes              about 4 minutes
=================================  ===========================  ==============================

The patch against the synthesized netlist, 2,060 cells with the registers,
is the change's own size. It sets the ECO's goal of at most 4,120 cells
added (twice the patch), written with its reason in the ECO's sign-off
configuration. The goals were set after runs X1 to X4 had shown what the
layout adds, because the first synthesized patch, with endpoint rewiring
only, had 4,186 cells.

The layout steps
----------------

``eco/eco1/apply.tcl`` creates the new nets, cells and registers, moves the
changed pins, removes the dead cells, places each new cell at the mean of
the pins it connects to and legalizes with every start cell locked.
New registers are scan flops on a clock leaf of their sibling's regional
gate (no new clock cell), and each goes into the chain of the nearest
chained flop on its leaf, ahead of it, so chain ends and scan ports stay.
Unchanged nets keep the sign-off's extraction, and the timer prices the
changed ones by placement. Repair works on the new cells and changed nets
only, with every start cell and unchanged net held. ``shift_hold.tcl``
repairs shift-mode hold the same way, and ``route.tcl`` reroutes the
changed nets incrementally, fills the rows and writes the fill stage of
the flow variant eco1, from which the flow writes the final report and
the GDS.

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

X5 buffers only nets with three or more new loads (224 buffers) and is the
ECO's layout. Its estimate was -37.0 ps and -408.0 ps in all, and the
router closed with no violation.

Result
------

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

The gate-level bench failed 3 of 24 runs as well. So the ECO's layout is not
equal to the patched RTL: the patch passed its own simulation on the netlist
level, and the difference was brought in by the layout steps or by a wrong
match, which is not yet traced. The 505 nets without full parasitics point
to the routing of the changed nets. Release 1.3 is therefore not made, and
the own checks, the equivalence check, the views and the picture were not
run on X5.

Not closed
----------

Three different attempts to close the ECO's setup without moving a start
cell (X2 to X4, with X5 a setting of X4) missed. The cause is the patch's
structure on the readers' issue and slot paths: the copied cones and the
cut points add two or three logic levels and long wires from reused nets
(for example from the register block's address decode to a host's slot
state) to paths that release 1.2 closed with +42 ps, and the repair may
size only the new cells. The miss stands in ``signoff/pending`` with its
figure. Closing it would need a patch that rebuilds the issue logic next to
its registers, or a repair that may resize and move start cells, which the
frozen placement excludes.

Not checked
-----------

* The goals on the frozen figures were set after runs X1 to X4.
* The patch matches nets by random simulation, and only the equivalence
  check proves the result.
* No spare cells exist in this layout, so a metal-only ECO is not possible
  on it.
