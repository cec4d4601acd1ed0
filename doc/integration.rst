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

Outline
-------

The die is a rectangle about 1.2 high for 1 wide, frozen with the RTL at
227.880 x 272.700 um. The core is 223.560 x 268.380 um, 2.16 um inside the
die on each side, which the frozen netlist fills to 47% at the floorplan
(Tabor-BFU specification, sections Outline and RTL freeze).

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

The block has 2,135 pins in all. The clock and reset pins are at the middle
of the south edge because the DPU clock spine arrives there.

Clocks
------

The block takes four clocks, whose periods and uncertainties are given in
the Tabor-BFU specification, section Clocks. clk_pcie (1.0 GHz) and clk_reg
(200 MHz) need no phase or frequency relation to clk_core (1.2 GHz). Every
crossing between them is synchronized inside the block and bounded by
set_max_delay of one clk_core period (833 ps). scan_clk (100 MHz) runs only
in shift mode, where scan_mode selects it at all three clock roots.

The clk_core tree has an insertion delay of at most 350 ps and a skew of
at most 80 ps over every sink, SRAM clock pins included. These figures
matter to the chip, because the port budgets below count from the mean clock
arrival at the registers of the block, which is the arrival at the pin plus
the insertion delay. ``make own-checks`` writes the clock report, with the
arrival at each regional gate and the insertion and skew of each region at
SS and FF, to ``build/own_checks/clock_report.rst``. The figures of the
latest run are in the README.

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
Resets. No port takes a transfer while the logic behind it is in reset, and
crdH_tready stays low until both the clk_pcie and the clk_core sides are out
of reset. After rst_core_n every host is disabled. Software then sets
ENABLE, and each host posts all of its ring credits. After rst_pcie_n alone
a host cannot know which of its returned credits were counted, so software
disables it, enables it again, and the host posts all of its credits.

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

====================  =========  =======  =======  ====================================
Interface             Clock      Input    Output   Time left inside the block
====================  =========  =======  =======  ====================================
ingress               clk_core   375 ps   375 ps   808 - 375 = 433 ps, first register
                                                   beside the pin
DMA write stream      clk_core   415 ps   415 ps   808 - 415 = 393 ps, last register
                                                   beside the pin
credit stream         clk_pcie   500 ps   500 ps   1000 - 30 - 500 = 470 ps
register port         clk_reg    2.0 ns   2.0 ns   5000 - 150 - 2000 = 2,850 ps
all ports, shift      scan_clk   3.0 ns   3.0 ns   10000 - 300 - 3000 = 6,700 ps
====================  =========  =======  =======  ====================================

The output budgets of ing_tready and crdH_tready are a choice of this
design, because the requirements give budgets for their inputs only. The DMA
write queues are dual-clock and across the channel, hence the large external
delay on that interface. The clock and reset pins have no port budget. The
reset pins are bounded by set_max_delay of 833 ps instead.

Constraints
-----------

Each mode has its own SDC file, ``constraints/tabor_bfu_func.sdc`` for
functional mode and ``constraints/tabor_bfu_shift.sdc`` for scan shift. The
functional constraints contain:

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
  clk_core and between clk_reg and clk_core.

The shift constraints define scan_clk at 10,000 ps with a setup uncertainty
of 300 ps, hold scan_mode and scan_en at 1, and time every port at 3.0 ns in
and out against scan_clk, with the same drivers, loads and derates. Every
exception in both files has its reason written beside it.

Both files set propagated clocks once the clock tree is built, which a flow
tells them through the Tcl variable ``clock_tree_built``. They take the mean
clock arrival from the SDC procedures that the sign-off command provides,
which they source. Before the clock tree is built the reference is the clock
itself, and after it a reference pin is added at each corner. A chip flow
without those procedures must put its own reference in their place.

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
apart from the block's 14 mV. The analysis of the block feeds each rail at
points that model the DPU bumps, on a 50 um grid for each rail, with the VDD
and VSS grids offset by 25 um. It assumes 3 mW for each SRAM macro, 24 mW
for the eight, because the macro models carry no power data. The IR result
is therefore an estimate.

Scan
----

The block is planned with 16 scan chains, stitched by location after a
first global placement. clk_core has 15 of them. The sixteenth is on
clk_pcie and also carries the clk_reg flip-flops behind a lock-up latch.
Every flip-flop is already a scan cell with its SE pin on scan_en, but the
chains are not stitched yet. Until they are, each SI pin is tied to the
output of its own flip-flop, and scan_out[15:0] is driven low.

=============  =========  ==================================================
Port           Direction  Use
=============  =========  ==================================================
scan_mode      in         1 in shift mode, where it selects scan_clk at every
                          clock root, 0 in functional mode
scan_en        in         1 in shift mode, 0 in functional mode
scan_in[i]     in         input of chain i
scan_out[i]    out        output of chain i
scan_clk       in         shift clock, 100 MHz
=============  =========  ==================================================

Hand-off views
--------------

The paths are below ``build/flow/results/asap7/tabor_bfu/base/`` unless
given.

==============================  ========================  ================================
View                            Made by                   File
==============================  ========================  ================================
RTL and testbench               the repository            ``rtl/``, ``tb/``, frozen RTL
constraints for func and shift  the repository            ``constraints/``
synthesized netlist             ``make synth``            ``build/synth/tabor_bfu.v``
routed database and DEF         ``make gds``              ``6_final.odb``, ``6_final.def``
final netlist                   ``make gds``              ``6_final.v``
GDS                             ``make gds``              ``6_final.gds``
SPEF, typical extraction        ``make gds``              ``6_final.spef``
constraints as the flow ends    ``make gds``              ``6_final.sdc``
clock report                    ``make own-checks``       ``build/own_checks/clock_report.rst``
IR result                       ``make signoff``          the sign-off's ``ir`` report
LEF abstract                    ``make views``            ``build/views/tabor_bfu.lef``
Liberty timing views            ``make views``            ``build/views/tabor_bfu_SS.lib``
                                                          and ``_TT``, ``_FF``
==============================  ========================  ================================

Each timing model is written in a session of its own corner, from the func
constraints without their port driving cells, so that the chip's own
drivers are not counted twice. All three read the one SPEF of the flow's
extraction, so they share its wire parasitics, where the sign-off extracts
each corner on its own. The model
writer leaves out exceptions given with ``-through`` or ``-to``, so the
model can be tighter than the block on those paths.

What is not done
----------------

The block is not signed off. The open items, each with its figure, are
listed in ``signoff/pending`` and in the README.
