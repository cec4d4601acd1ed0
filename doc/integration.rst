Tabor-BFU integration notes
===========================

Tabor-BFU is handed over as one flat hard block, the module ``tabor_bfu``,
with no level below it. It is built in ASAP7 with 8 functions per host, runs
clk_core at 1.2 GHz at the slow corner (SS, 0.63 V, 100 C) and contains
eight fakeram7_64x256 macros. Because there is only one level, the block is
timed flat on its whole layout, and no flat timing across a hierarchy is
needed inside it. The behaviour at the ports and registers is specified in
the Tabor-BFU interface, and the structure, floorplan and budgets in the
Tabor-BFU specification.

The released block is release 1.5, the layout of commit b8fb257, which
the whole sign-off passed (SIGNOFF PASS) in both modes at SS, TT and FF in
run R19. The port and figure tables below were written from R19's views by
``scripts/handoff_tables.py``. You do not need the RTL to integrate the
block. Everything below is read from the views or from the sign-off of the
run named.

Outline
-------

The die is a rectangle about 1.2 high for 1 wide, frozen with the RTL at
227.880 x 272.700 um. The core is 223.560 x 268.380 um, 2.16 um inside the
die on each side, which the frozen netlist fills to 47% at the floorplan
(Tabor-BFU specification, sections Outline and RTL freeze). Coordinates in
these notes count from the lower-left corner of the die.

Hand-off views
--------------

``make views`` builds every view from the routed database into one folder,
``build/views``. It needs the sign-off run on the same layout, so
``make signoff`` runs it last. The views are built and never committed.
``MANIFEST.txt`` in the folder lists each file with its size, SHA-256, the
commit that wrote the views, the run and commit of the layout, and the
verdict of that run's sign-off. ``make views`` refuses a layout whose DEF or
GDS is not the one that the sign-off report names.

======================  ==============================================================
File                    Contents
======================  ==============================================================
``tabor_bfu.gds``       merged GDS, with the standard cells and the SRAM macros' GDS
``tabor_bfu.lef``       abstract, with pins and the occupied layers as obstructions
``tabor_bfu_SS.lib``    timing model at SS, and ``_TT`` and ``_FF`` alike
``tabor_bfu_lvs.v``     netlist with every cell, taps, end caps, fill and decap included,
                        and the VDD and VSS connections, for LVS
``tabor_bfu.v``         netlist with the logic cells and SRAMs only, without supplies,
                        for simulation
``tabor_bfu.spef``      parasitics of the routed layout, for every corner
``parasitics.txt``      which extraction the SPEF is and which RC each corner uses
``tabor_bfu_func.sdc``  func mode constraints as signed off, and ``_shift`` for shift
``tabor_bfu.odb``       routed database
``tabor_bfu.def``       routed DEF
``clock_report.rst``    clock trees at SS and FF (section Figures)
``ir_result.rst``       static IR drop, an estimate, with its map ``ir_result.png``
``worst_paths.rst``     three worst setup and hold paths of each clock, mode and corner
======================  ==============================================================

Each timing model is written in a session of its own, with the libraries of
that corner alone, because a session with several corners gives the fast
model the slow clock-to-output and hides hold at the chip level. The models
are written from the func constraints with the ``set_driving_cell`` lines
removed, so that the chip's own drivers are not counted twice, and with the
routed parasitics read before the constraints. The model writer leaves out
exceptions given with ``-through`` or ``-to``, so the model can be tighter
than the block on those paths. There is no model for shift mode, whose
budgets are given below.

ASAP7 has one set of RC rules, so SS, TT and FF use the same parasitics. The
SPEF handed over is the one that the sign-off extracted from the routed
layout and timed every corner with. The flow's own ``6_final.spef`` is not
handed over. It holds about 8% more wire capacitance than the sign-off's
extraction (231.5 pF against 213.9 pF in run R4), and nothing in the
sign-off reads it.

Ports by edge
-------------

Every pin sits on the die edge. Pins on the west and east edges are on M4,
and pins on the north and south edges are on M5. Along the west and east
edges the pins span the height of the core and are listed below from south
to north. Along the north and south edges they are listed from west to
east. Each bus runs from bit 0.

==============  =====  ==========================================================
Edge            Pins   Order
==============  =====  ==========================================================
west            579    ing_tdata[255:0] up to just below the middle, then
                       ing_tvalid, ing_tready and ing_tlast at the middle, level
                       with the middle channel of the macro block, then
                       ing_tdata[511:256] and ing_tkeep[63:0] up to the north end
east            1,432  four bands of equal height, host 0 northmost, each with
                       dmaH_tdata[255:0], dmaH_tkeep[31:0], dmaH_tlast,
                       dmaH_tuser, dmaH_tvalid, dmaH_tready, crdH_tready,
                       crdH_tvalid and crdH_tdata[63:0]
north           83     over the middle three fifths of the strip east of the
                       macro block: reg_req, reg_write, reg_addr[15:0],
                       reg_wdata[31:0], reg_ack and reg_rdata[31:0]
south, middle   9      at a pitch of 1.08 um with clk_core in the centre:
                       scan_mode, rst_reg_n, clk_reg, rst_pcie_n, clk_pcie,
                       clk_core, scan_clk, rst_core_n and scan_en
south, sides    32     scan_in[i] and scan_out[i] in pairs, chains 0 to 7 west of
                       the middle and 8 to 15 east of it, 10 um clear of the
                       middle
==============  =====  ==========================================================

The block has 2,135 signal pins, and VDD and VSS on the M9 straps. The clock
and reset pins are at the middle of the south edge because the DPU clock
spine arrives there.

Clocks
------

The block takes four clocks, whose periods and uncertainties are given in
the Tabor-BFU specification, section Clocks. clk_pcie (1.0 GHz) and clk_reg
(200 MHz) need no phase or frequency relation to clk_core (1.2 GHz).
scan_clk (100 MHz) runs only in shift mode, where scan_mode selects it at
all three clock roots.

clk_core runs from its pin through the scan clock mux and two buffers of a
placed trunk on wide M6 and M7 wires to a hub beside the macro block. Six regional clock gates
(ingress, buffer and four hosts) and one ungated branch start at the hub.
clk_pcie and clk_reg have their own trees from their pins. The clk_core tree
has an insertion delay of at most 350 ps and a skew of at most 80 ps over
every sink, SRAM clock pins included. These figures matter to the chip,
because the port budgets below count from the mean clock arrival at the
registers of the block, which is the arrival at the pin plus the mean
insertion delay. The measured trees are in the section Figures.

Every crossing between the clocks is synchronized inside the block and
bounded by set_max_delay of one clk_core period (833 ps), without clock
latency and without a hold check:

=========================  ===========================  ======================================
Crossing                   Scheme                       Registers
=========================  ===========================  ======================================
clk_pcie to clk_core, and  asynchronous FIFO per host,  ``u_creditH`` pointers ``write_gray``
back                       8 entries, Gray pointers     and ``read_gray``, two-flop
                           through two-flop             synchronizers, FIFO words read only
                           synchronizers                once the write pointer shows them
clk_reg to clk_core, and   four-phase request and       ``u_regs.request_level`` and
back                       acknowledge, address, data   ``ack_level`` through two-flop
                           and read data held           synchronizers
resets into each domain    two-flop synchronizer per    ``rst_core_n``, ``rst_pcie_n``,
                           domain                       ``rst_reg_n``
=========================  ===========================  ======================================

The only other path between clocks is the lock-up latch of scan chain 15,
from clk_reg to clk_pcie, which is used in shift mode only.

Resets
------

The three resets are active low, asynchronous at the pin, and synchronized
inside the block into every domain that they clear. Each must be held low
for at least 16 cycles of its own clock and of clk_core.

==============  ===============================  ================================
Reset           Domains that it clears           Shortest low time
==============  ===============================  ================================
``rst_core_n``  clk_core, with its views in      16 clk_core cycles, 13.3 ns
                clk_pcie and clk_reg
``rst_pcie_n``  clk_pcie, with its view in       16 clk_pcie cycles, 16 ns
                clk_core
``rst_reg_n``   clk_reg, with its view in        16 clk_reg cycles, 80 ns
                clk_core
==============  ===============================  ================================

The clocks must run while a reset is low. The synchronizers have no
asynchronous reset, and every flip-flop behind them resets synchronously,
so a reset with its clocks stopped does nothing. At power-up you hold all
three resets low together, with every clock running, for at least 80 ns.

The resets need no order. Each may be asserted alone at any time, also in
traffic, and what it does then is given in the Tabor-BFU interface, section
Resets. Reset or flush the clk_core side of each host's DMA write queue
with rst_core_n, because the queue would otherwise read the next header as
payload of the write that the reset abandoned. After rst_core_n every host
is disabled. Software then sets ENABLE, and each host posts all of its ring
credits. After rst_pcie_n alone a host cannot know which of its returned
credits were counted, so software disables it, enables it again, and the
host posts all of its credits.

Port budgets
------------

Every input is driven by BUFx4_ASAP7_75t_R and every output is loaded with
10 fF. The external delays count from the mean clock arrival at the
registers of the block, so an input delay of 375 ps lets the chip use 375 ps
after the clock edge as it reaches those registers on average. The block
keeps the period less the setup uncertainty less the external delay. The
minimum delay of every port is 0 ps against the same reference, so data may
change as soon as the clock reaches the registers of the block, and the
block meets hold from there.

====================  =========  =====  =======  =======  ====================================
Interface             Clock      Mode   Input    Output   Time left inside the block
====================  =========  =====  =======  =======  ====================================
ingress               clk_core   func   375 ps   375 ps   808 - 375 = 433 ps, first register
                                                          beside the pin
DMA write stream      clk_core   func   415 ps   415 ps   808 - 415 = 393 ps, last register
                                                          beside the pin
credit stream         clk_pcie   func   500 ps   500 ps   1000 - 30 - 500 = 470 ps
register port         clk_reg    func   2.0 ns   2.0 ns   5000 - 150 - 2000 = 2,850 ps
scan outputs          clk_core,  func            100 ps   nominal, nothing samples them
                      clk_pcie
every port            scan_clk   shift  3.0 ns   3.0 ns   10000 - 300 - 3000 = 6,700 ps
====================  =========  =====  =======  =======  ====================================

The output budgets of ing_tready and crdH_tready are a choice of this
design, because the requirements give budgets for their inputs only. The DMA
write queues are dual-clock and across the channel, hence the large external
delay on that interface. In func mode every scan output shows the last
flip-flop of its chain, and chain 15 ends on clk_pcie. The clock and reset
pins have no port budget. The reset pins are bounded by set_max_delay of
833 ps instead.

The SS timing model states the same ports against the clock pin. The table
below sets its figures beside the budgets, at 20 ps of clock and data slew
and a 10 fF load. For an input, the latest arrival after the clock edge at
the pin is the mean clock arrival plus the input delay by the budget, and
the period less the model's worst setup by the model. For an output, the
budget asks for data by the period plus the mean clock arrival less the
output delay, and the model states its latest clock-to-output. The model's
setup times carry the clock uncertainty of the constraints but not their
OCV derates, so on inputs it is looser than the sign-off. Where the two
disagree the budget holds, because the sign-off timed the block against it.

.. ports: begin

.. Written by scripts/handoff_tables.py from the views of an unnamed run of commit b8fb257.

These figures come from the views of an unnamed run of commit b8fb257.

=================  ===  ====  ========  ======  ================  ===========  ===============  ======================
Interface          Dir  Pins  Clock     Budget  Latest by budget  Model setup  Latest by model  Model hold or earliest
=================  ===  ====  ========  ======  ================  ===========  ===============  ======================
ingress            in   578   clk_core  375     663               40           793              hold 243
ingress            out  1     clk_core  375     746                            487              earliest 449
DMA write streams  in   4     clk_core  415     703               63           770              hold 207
DMA write streams  out  1164  clk_core  415     706                            588              earliest 363
credit streams     in   260   clk_pcie  500     736               175          825              hold 168
credit streams     out  4     clk_pcie  500     736                            604              earliest 408
register port      in   50    clk_reg   2000    2190              186          4814             hold 128
register port      out  33    clk_reg   2000    3190                           494              earliest 395
scan outputs       out  16    clk_core  100     1021                           717              earliest 433
=================  ===  ====  ========  ======  ================  ===========  ===============  ======================

.. ports: end

Times in the table are in ps. The input pin counts leave out the clock,
reset and scan pins, whose ports have no budget in func mode.

Constraints
-----------

Each mode has its own SDC file, ``tabor_bfu_func.sdc`` for functional mode
and ``tabor_bfu_shift.sdc`` for scan shift, as signed off. The functional
constraints contain:

* clk_core, clk_pcie and clk_reg on their pins, at 833, 1,000 and 5,000 ps,
  with a setup uncertainty of 3% of the period and a hold uncertainty of
  8 ps,
* case analysis that holds scan_mode, scan_en, scan_clk and scan_in at 0,
* the port drivers and loads, and derates of 5% early and late on cells and
  nets, with 10% on the SRAM macros, which have a typical view only,
* the input and output delays of each interface against the mean arrival of
  its clock,
* set_max_delay of 833 ps, without clock latency and without a hold check,
  from the three reset pins and in each direction between clk_pcie and
  clk_core and between clk_reg and clk_core, and from clk_reg to clk_pcie
  for the lock-up latch.

The shift constraints define scan_clk at 10,000 ps with a setup uncertainty
of 300 ps, hold scan_mode and scan_en at 1, and time every port at 3.0 ns in
and out against scan_clk, with the same drivers, loads and derates. Every
exception in both files has its reason written beside it.

Both files set propagated clocks once the clock tree is built, which a flow
tells them through the Tcl variable ``clock_tree_built``. They take the mean
clock arrival from the SDC procedures that the sign-off command provides,
which they source from ``/opt/signoff/sdc.tcl``. Before the clock tree is
built the reference is the clock itself, and after it a reference pin is
added at each corner. Read the SPEF before the SDC, because the reference
pin is picked by its clock arrival. A chip flow without those procedures
must put its own reference in their place, such as the mean arrival of the
section Figures.

Supply and power grid
---------------------

The block has one supply, VDD and VSS, and no power domains. Its block pins
are the straps of the M9 mesh, 1.6 um wide, with each net at a pitch of
10.8 um across the whole block. Signals inside the block use M1 to M7 only,
and M8 and M9 carry the mesh. The grid below M9 is described in the
Tabor-BFU specification, section Power grid and IR analysis.

Static IR drop inside the block is at most 2% of 0.7 V, 14 mV per rail, at
the typical corner, measured from the M9 pins. The drop of the chip grid
and bumps up to those pins adds to it, so the chip must budget its own share
apart from the block's 14 mV. The analysis of the block feeds each rail only
at points that model the DPU bumps, on a 50 um grid for each rail with the
VSS grid offset by 25 um in x, each on the nearest M9 strap of its rail:

======  ================================  ================================  ======
Rail    x (um)                            y (um)                            Points
======  ================================  ================================  ======
VDD     10.26, 64.26, 118.26, 161.46,     27.16, 77.16, 127.16, 177.16,     25
        215.46                            227.16
VSS     37.26, 91.26, 134.46, 188.46      27.16, 77.16, 127.16, 177.16,     20
                                          227.16
======  ================================  ================================  ======

The power that the drop rests on comes from the sign-off's power check on
the testbench's sustained workload run on the routed netlist, at the
typical corner. The SRAM macros are fakeram models without measured power,
so each macro is assumed to draw 3 mW on top of what its model states. The
IR result is therefore an estimate. Its figures are in the section Figures,
and ``runs/ir-map.png`` shows the drop of run R7 across the die, VDD on the
left and VSS on the right, drawn by ``scripts/ir_result.py`` from the
terminal voltages of the sign-off's IR check. Each panel is headed by its
rail and worst drop. The colour runs from no drop (blue) to the limit
(red), which is 2% of the 0.7 V supply or 14 mV, and the scale below the
panels is labelled in percent of the supply. White squares are the supply
points and the magenta cross is the worst terminal.

Scan
----

The block has 16 scan chains of SDFH flip-flops, stitched by clock region
and location, and all run on scan_clk in shift mode. Chains 0 to 14 share
the clk_core flip-flops equally. Chain 15 holds the clk_reg flip-flops, the
lock-up latch ``scan_lockup_15`` (DLLx1, open while clk_reg is low) and
then the clk_pcie flip-flops. The SDFH cells drive QN only, so each
flip-flop inverts, and a chain's output is inverted or in phase with its
input as its length is odd or even. The lengths below are those of release
1.1 (run R7), and ``scan_chains.tsv`` gives them for every build.

=========  ========  ===========================================  ============
Chains     Clock     Length in run R7                             Output
=========  ========  ===========================================  ============
0 to 14    clk_core  1,840 flip-flops, 1,841 on chain 7           in phase,
                                                                  inverted on
                                                                  chain 7
15         clk_reg,  66 clk_reg flip-flops, the lock-up latch,    in phase
           clk_pcie  then 624 clk_pcie flip-flops
=========  ========  ===========================================  ============

=============  =========  ==================================================
Port           Direction  Use
=============  =========  ==================================================
scan_mode      in         1 in shift mode, where it selects scan_clk at every
                          clock root and opens every regional clock gate, 0
                          in functional mode
scan_en        in         1 in shift mode, 0 in functional mode
scan_in[i]     in         input of chain i
scan_out[i]    out        output of chain i
scan_clk       in         shift clock, 100 MHz
=============  =========  ==================================================

In shift mode you hold scan_mode and scan_en high and clock scan_clk, which
the block's three clock roots all take. A shift through every chain is
simulated on the routed netlist by ``make own-checks``. The chain order of
each flip-flop is in ``scan_chains.tsv`` of the flow's results.

Each clock root selects its clock with a single AO22 cell, which glitches
or cuts a pulse short if scan_mode changes while either of its clocks is
high. You must therefore change scan_mode only while every clock is
stopped low. To enter scan shift:

#. Stop clk_core, clk_pcie and clk_reg low.
#. Raise scan_mode and scan_en.
#. Clock scan_clk.

To leave scan shift:

#. Stop scan_clk low.
#. Lower scan_en and scan_mode.
#. Start clk_core, clk_pcie and clk_reg.
#. Reset the block as at power-up (section Resets), with all three resets
   low together for at least 80 ns.

The reset is needed because shift leaves every flip-flop and the SRAM
contents arbitrary.

SRAM timing view
----------------

The eight fakeram7_64x256 macros have a Liberty view at the typical corner
only, which the sign-off reads at every corner with a 10% derate, twice that
of the cells. Every path that starts or ends at an SRAM pin therefore rests
on an estimate, and so do the block's timing models where such a path
reaches a port. No SRAM pin lies on a port path of this block: every SRAM
input is launched and every output captured by a register inside the
block.

Figures
-------

The figures below come from the views of the run named in them. The clock
figures are rising-edge arrivals from the clock pin without OCV derates,
from ``clock_report.rst``. Insertion is the latest arrival, skew the latest
less the earliest over every sink, and the mean arrival is the reference of
the port budgets.

.. figures: begin

.. Written by scripts/handoff_tables.py from the views of an unnamed run of commit b8fb257.

These figures come from the views of an unnamed run of commit b8fb257.

==============================  =================================================  =============
Figure                          Value                                              Limit
==============================  =================================================  =============
clk_core trunk, pin to hub      94.4 ps at SS, 65.1 ps at FF                       100 ps budget
clk_core gate arrival spread    0.3 ps at SS, 0.4 ps at FF                         20 ps
clk_core insertion delay        302.7 ps at SS, 204.1 ps at FF                     350 ps
clk_core skew, every sink       30.1 ps at SS, 26.8 ps at FF                       80 ps
clk_core mean arrival           287.8 ps at SS, 189.3 ps at FF
SRAM clock pins, latest         284.8 ps at SS, 192.1 ps at FF
clk_pcie insertion, skew        238.6 and 5.8 ps at SS, 165.6 and 6.0 ps at FF
clk_reg insertion, skew         199.8 and 12.5 ps at SS, 140.4 and 9.5 ps at FF
scan_clk insertion, skew        324.9 and 115.6 ps at SS, 217.4 and 73.1 ps at FF
clk_core tree in the SS model   266.1 to 313.4 ps, minimum period 801.4 ps
static IR drop, VDD (estimate)  13.2 mV (1.88%) at (79.8, 55.7) um                 14 mV
static IR drop, VSS (estimate)  11.6 mV (1.65%) at (27.0, 211.7) um                14 mV
power for the IR analysis       84.1 mW at TT, SRAMs 37.9 mW (8 x 3 mW assumed)
==============================  =================================================  =============

.. figures: end

The clk_core trunk takes 94.4 ps at SS of its 100 ps share of the insertion
budget of the Tabor-BFU specification, section Clock budget. The sign-off's
extraction prices the trunk's 0.16 um wires at the minimum width, so this
figure leaves out their lower resistance. The trunk's vias and the hub net
are single-cut and of minimum width, and electromigration of signal and
clock nets is not checked, because the kit has no such rules.

The worst paths of each clock, mode and corner are in ``worst_paths.rst``.
They are timed by the router's timer with the same constraints and
parasitics, so their slacks can differ from the sign-off's by a few ps
(28.4 ps against 28.1 ps for the worst setup path at SS in run R7, both
from a host's dmaH_tready into its output register). The sign-off's slacks are the binding ones.

What is not signed off
----------------------

The sign-off passed on run R19, and these parts stand outside it or rest on
an estimate:

* SRAM timing and power rest on the typical-only view and the assumed 3 mW,
  so the SRAM paths and the IR result are estimates.
* ASAP7 has no LVS deck. The sign-off traced the metal and vias of the GDS
  to the cells' pins and extracted no devices, with the SRAMs taken as
  their LEF pins.
* The rule deck ran on 129 of the die's 644 windows, and ASAP7 has no
  antenna rules.
* The crossing check is structural. Gray coding and the stability of held
  data are covered by the testbench, not by the sign-off.
* The sign-off's own comparison of the RTL with the netlist rests, for 99
  of its 96,140 compare points (the drop counts of a cut-off in u_admit),
  on 20,000 random cycles and not on a proof. The project's equivalence
  check, run by ``make signoff``, proves the final netlist equal to the
  RTL (exit 0 in R19).
* The timing models, the LEF abstract and both netlists are written from
  the signed-off database but are not themselves checked by the sign-off.
  The timing models have no shift mode.
* The layout holds 159,127 placed instances against the first estimate of
  about 50,000. The Tabor-BFU specification, section Outline, gives the
  causes.
* A host sends one beat a cycle under bank contention in every seed of the
  testbench's sweeps. The Tabor-BFU interface (section Latency and
  throughput) names the cases that the block does not bound: an early
  tlast, copies and frames behind a fully loaded bank, and runs of frames
  of 32 bytes or less read at different places.
* The host readers are not kept in bands beside their pins. They are
  interleaved bit by bit through the east strip, which the placer chose
  for the return crossbar.

Rebuilding
----------

``make signoff`` rebuilds the layout from a clean checkout, runs the whole
sign-off, the own checks and the equivalence check, and then writes the
views. On a layout and sign-off run that already exist, ``make views``
writes them alone, for example::

    make views FLOW_RESULTS=RUN/flow/results/asap7/tabor_bfu/base \
        SIGNOFF_DIR=RUN/signoff/full VIEW_RUN=R7 VIEW_LAYOUT_COMMIT=8452125 \
        -o RUN/flow/results/asap7/tabor_bfu/base/6_final.gds

``VIEW_RUN`` and ``VIEW_LAYOUT_COMMIT`` name the run and the commit of its
layout in every report and in the manifest, and ``-o`` keeps make from
rebuilding the layout. To refresh the two tables of these notes from a new
views folder, run::

    python3 scripts/handoff_tables.py --views build/views

and copy the views' ``ir_result.png`` to ``runs/ir-map.png``.
``make handoff-faults`` runs each hand-off script on a broken input, which
must fail.

ECOs
----

ECO 1 (release 1.3) changed the bank arbitration on release 1.2's routed
database. Release 1.4 took its RTL and bench into ``rtl/`` and ``tb/``,
so ECO 1's own patches and configuration are gone from the tree, and
release 1.3 is rebuilt from commit de1f075. Release 1.5 is built from
synthesis and needs no ECO. The layout scripts of an ECO stay in ``eco/``
for a later one and last ran for ECO 1 at commit de1f075. Neither ``make
ci`` nor ``make signoff`` runs them. The targets take the ECO's name from
``ECO_NAME`` (``eco2`` by default):

==========================  ==============================================================
Target                      What it does
==========================  ==============================================================
``make eco-copy``           applies ``eco/ECO_NAME/*.patch`` to a copy of ``rtl/`` and
                            ``tb/`` under ``build/ECO_NAME/src`` with its own design.json,
                            and fails when the folder holds no patch
``make eco-synth``          synthesizes the copy with the release's script and settings
``make eco-patch``          finds the patch against the routed netlist, and against the
                            synthesized one for the change's own size
``make eco-layout``         applies the patch to the routed database with the sign-off's
                            extraction, repairs, routes and writes a flow variant of the
                            ECO's name
``make eco-signoff``        signs off ``signoff/tabor_bfu_ECO_NAME.toml``
``make eco-own-checks``     runs the own checks on the ECO's database and extraction
``make eco-equivalence``    proves the ECO's netlist equal to the patched RTL
``make eco-views``          writes the hand-off views of the ECO
``make eco-picture``        draws the layout with the ECO's cells marked
``make eco-grant-paths``    reports the worst grant and steering paths of the ECO at SS
``make eco-paths``          tables the worst failing setup path of each endpoint group at
                            func SS, with its cells by kind and its start cells' delay
                            against the release
==========================  ==============================================================

The patch finder matches the nets of the routed netlist with those of the
patched RTL's synthesis by random simulation, and then proves every endpoint
of the patched netlist equal to the synthesis with a SAT solver, with ports,
registers, latches and SRAM outputs as free inputs. It needs the Python
package python-sat. The layout step (``eco/apply.tcl``) holds every start
cell and every unchanged net from the repair, keeps the delay cells for
hold, stops its hold repair at the released layout's own worst hold, and
swaps start cells on paths short of ``ECO_VT_SLACK`` (``eco/settings.mk``)
to the SLVT master of the same footprint in place. Shift-mode hold
(``eco/shift_hold.tcl``) delays a new scan input alone. An ECO's sign-off
configuration includes the same limits and adds a frozen check whose start
is the released routed DEF, with the new and removed cells listed as
exceptions (``scripts/eco_frozen_except.py``).

Spare cells and metal-only changes
----------------------------------

Release 1.4 carries 474 spare groups on a 10 um grid, each a row of 16
spare cells and a tie-low cell (Tabor-BFU specification, section Spare
cells). Every point of the rows is within 8 um of a group. Their instances
are named ``spare_cCCrRR_KIND_N`` by grid column and row, with the tie
cell's net ``spare_cCCrRR_low_0``:

=========================  =====  ==============================================
Cell                       Count  Pins as released
=========================  =====  ==============================================
SDFHx1_ASAP7_75t_R         1      CLK, D, SE and SI tied low, QN open, in no
                                  scan chain (the scan shift check passes it
                                  off the chains only so)
AO32x1, AO21x1, AO33x2,    7      inputs tied low, output open
OA33x2, AO221x1
AND2x2, OR3x1, OAI21x1     3      inputs tied low, output open
INVx1                      3      input tied low, output open
BUFx3                      2      input tied low, output open
TIELOx1_ASAP7_75t_R        1      drives every input of the group
=========================  =====  ==============================================

A metal-only change disconnects the spare inputs that it needs from the
tie net and connects them, and the outputs, to the logic that it changes.
It may change the wires and vias of M1 to M7. The cells and their places,
the spare groups, the power grid, the pins and the base layers stay as they
are, so the change needs new masks for the metal layers alone. A spare
flip-flop that is used needs its clock pin on a leaf net of its region's
tree and its SE pin on scan_en, and it then joins no scan chain unless the
change restitches one. A change of about half ECO 1's size fits in one
place (the specification gives the arithmetic). The flow's scripts for such
a change are not written: ``eco/route.tcl`` reroutes only the nets that an
ECO changes, which is the routing step such a change needs, but the patch
finder places new cells and does not yet map a patch onto the spare
groups.

Make targets
------------

Besides ``make ci`` and ``make signoff``, which the README describes, the
Makefile has these targets:

===================================  ================================================
Target                               What it does
===================================  ================================================
``make bench-sim``                   runs every bench entry in the four-state
                                     simulator
``make bench-sweep``                 runs ``+test=random`` for every seed of
                                     ``SEEDS`` (``1-1000``) at ``F`` functions per
                                     host (8, 16 or 32) in ``BENCH_SIM``
                                     (``verilator`` or ``four-state``), on the RTL
                                     and bench of ``SWEEP_DESIGN``
                                     (``design.json``)
``make bench-directed``              reruns the random seeds of
                                     ``tests/cases/bench_seeds/directed.txt``,
                                     which miss a beat on release 1.0
``make bench-sweep-faults``          runs the sweep on broken runs and inputs, each
                                     of which must fail
``make bench-named``                 runs the named runs of the queued bank request
                                     (``tests/cases/bench_runs/named.txt``) in the
                                     four-state simulator
``make eco-bench-sim``               runs every bench entry of an ECO's copy in the
                                     four-state simulator
``make synth``                       synthesizes the RTL
``make place``                       runs the flow to detailed placement
``make gds``                         runs every stage to the routed GDS
``make views``                       writes the hand-off views of the routed layout
                                     and its sign-off into ``build/views``, as the
                                     Tabor-BFU integration notes, section Hand-off
                                     views, describe
``make signoff``                     runs the whole sign-off, the own checks and the
                                     equivalence check on a rebuilt layout, then
                                     writes the views (``SIGNOFF_ARGS=--record``
                                     records the figures in ``runs/signoff.csv``)
``make release-start``               rebuilds the floorplan of release 1.0 from its
                                     commit into ``build/release-1.0``, for the
                                     sign-off's frozen check (``make signoff`` builds
                                     it first)
``make own-checks``                  runs the clock report, gate enables, cell mix,
                                     scan shift, the scan enable and chain trace of
                                     the routed DEF, the four-state simulation and
                                     the gate check
``make own-check-faults``            runs the own checks on broken inputs, each of
                                     which must fail
``make gate-check``                  runs four bench entries with a checker bound to
                                     the regional clock gates, which fails a region
                                     clocked while it must idle and a test pin high
                                     in func mode
``make gate-check-faults``           runs the gate check on three RTL copies with a
                                     gate fault each, each of which must fail
``make handoff-faults``              runs the hand-off scripts on broken inputs, each
                                     of which must fail
``make picture``                     draws the placement
``make instance-table``              sorts every placed instance of the routed layout
                                     into units, clock tree, repair and scan cells
                                     (``TABLE_DB`` names another database)
``make instance-table-faults``       runs the instance table on broken databases,
                                     each of which must fail
``make unit-picture``                draws the placement with every unit in its own
                                     colour (``PICTURE_DB`` names another database)
``make unit-picture-faults``         runs the picture on broken inputs, each of which
                                     must fail
``make hold-buffers``                sorts the func-mode hold buffers by endpoint and
                                     clock region (``HOLD_RESULTS`` names another
                                     layout)
``make hold-buffer-faults``          runs the hold tables on broken inputs, each of
                                     which must fail
``make placement-metrics``           prints the wire length, the DMA register to pin
                                     distances, each region's reach and, for a layout
                                     built with ``HOST_BANDS=1``, each host's share
                                     of registers and clock leaf buffers inside its
                                     band (``METRICS_DB``), and fails when a host has
                                     less than ``BAND_SHARE_MIN`` percent (95) of its
                                     registers in its band or the bands are missing
``make placement-metrics-faults``    runs the placement figures on broken databases,
                                     each of which must fail
``make spare-cell-faults``           runs the spare cell script on broken settings
                                     and floorplans, each of which must fail
``make timing-correlation``          tables the worst setup and hold slack of each
                                     path group at func SS and FF on the routed
                                     database, with the flow's SPEF and with the
                                     sign-off's, beside the sign-off's path reports
``make timing-correlation-faults``   runs the correlation table on broken sessions
                                     and inputs, each of which must fail
===================================  ================================================
