Release 1.1 against release 1.0
===============================

Run R7 rebuilt release 1.1 (commit 8452125) from a clean checkout with
``make signoff SIGNOFF_ARGS=--record``. Release 1.0's figures are those of
run R5, its layout rebuilt from a clean checkout of commit f48ab14, the
layout of release 1.0. Both are full layouts from synthesis inside the same
outline, pins, macro placement, power grid and clock scripts. The sign-off's
frozen check held R7's pins, pin order and outline to the floorplan of
commit 5ac6eeb and found no change.

R7 was built from synthesis rather than by an ECO on R5's routed database,
because the reader change adds 4,244 registers and about 11,300 logic
cells in the four host readers (specification, section RTL freeze).

Figures
-------

Slacks are the sign-off's, over both modes, with its extraction and 5% OCV.
Clock figures are from the own clock report on the sign-off's extraction,
without derates. Instances come from ``make instance-table``, and the
Liberty figures from the views that ``make views`` wrote for each run.

=====================================  ==================  ==================
Figure                                 Release 1.0, R5     Release 1.1, R7
=====================================  ==================  ==================
synthesized cells                      89,236              104,772
registers                              24,047              28,291
placed instances                       111,894             131,749
cell area                              17,222.4 um2        20,531.9 um2
utilization after routing              49.76%              55.28%
setup slack, func SS (WNS)             +11.3 ps            +28.1 ps
TNS at SS                              0                   0
hold slack, func FF                    +10.1 ps            +11.6 ps
hold slack, shift FF                   +8.6 ps             +2.3 ps
func-mode hold buffers                 3,908               4,172
shift-mode hold buffers                244                 227
clk_core insertion, SS and FF          286.8, 194.2 ps     332.5, 227.6 ps
clk_core skew, SS and FF               28.4, 29.0 ps       35.9, 38.4 ps
regional mean split, SS and FF         12.3, 7.5 ps        18.9, 12.6 ps
gate arrival spread, SS and FF         0.6, 0.7 ps         0.2, 0.3 ps
trunk to the hub, SS                   109.9 ps            105.4 ps
static IR drop, VDD                    1.70%               1.78%
static IR drop, VSS                    1.55%               1.55%
power on the workload                  76.0 mW             79.9 mW
wire length                            1,234,267 um        1,440,851 um
vias                                   1,314,133           1,595,496
=====================================  ==================  ==================

Placed instances by class
-------------------------

``make instance-table`` on each routed database:

=====================================  ===========  ===========
Class                                  R5           R7
=====================================  ===========  ===========
registers of the units                 24,047       28,291
logic of the units                     63,905       74,864
host readers (registers and logic)     57,732       72,974
taps and end caps                      6,379        6,379
clock tree, gates and muxes            685          694
func-mode hold buffers                 3,908        4,172
shift-mode hold buffers                244          227
rebuffering                            10,071       14,221
slew, remap and port buffers           2,607        2,854
scan buffers and lock-up latch         40           37
logic that drives no load              0            2
SRAM macros                            8            8
placed instances                       111,894      131,749
=====================================  ===========  ===========

The table passes on both layouts with no miss. R7's inverter ``_109694_``
feeds only ``scan_out[2]`` through repair buffers, from the QN of the last
flop of chain 2, and is counted in that flop's unit (u_admit). R7's two
cells that drive no load, ``_109259_`` and ``_114013_``, are synthesis
inverters that the scan stitch left without a load. The Tabor-BFU
specification (section Placed instances) gives R7's table by unit.

Liberty port timing at SS
-------------------------

Each figure is the largest over the port's bits at the smallest input slew
and load of the table, in ps, from ``tabor_bfu_SS.lib`` of each run's
views.

=============  =========  ==================  ===========  ===========
Port           Clock      Figure              R5           R7
=============  =========  ==================  ===========  ===========
ing_tdata      clk_core   setup               24.4         17.0
ing_tdata      clk_core   hold                223.8        269.0
ing_tvalid     clk_core   setup               -23.4        -97.1
ing_tready     clk_core   clock to output     466.4        521.5
dma0_tdata     clk_core   clock to output     560.1        573.6
dma0_tvalid    clk_core   clock to output     446.0        514.7
dma0_tready    clk_core   setup               47.5         0.5
dma0_tready    clk_core   hold                181.3        208.7
crd0_tvalid    clk_pcie   setup               105.8        141.3
crd0_tdata     clk_pcie   setup               -22.6        39.5
crd0_tready    clk_pcie   clock to output     443.6        430.9
reg_req        clk_reg    setup               191.8        217.5
reg_rdata      clk_reg    clock to output     413.7        451.0
reg_ack        clk_reg    clock to output     352.0        431.4
=============  =========  ==================  ===========  ===========

Host 0's ports stand for the four hosts and credit port 0 for the four
credit ports. Clock to output grows with the insertion delay, which every
register that drives a port now has 30 to 50 ps more of, and the input
hold figures grow with it. Each figure stays inside its budget, which the
sign-off's port checks of R7 passed.

What changed and why
--------------------

The cells, area and wire follow from the change. The readers gained 4,244
registers and the logic of eight slots, and the added cells take about 3,300
um2 of the frozen core, so utilization after routing rose from 49.8% to
55.3%.

Setup slack rose from +11.3 to +28.1 ps. Release 1.0's worst path was a
drop counter of u_admit. In R7 the worst is a host's dmaH_tready into its
output register, at +28.4 ps, limited by the port budget. The new 8-to-1 beat select of the
readers missed by 30.9 ps at placement, and the repair after the clock tree
closed it.

Three figures are worse, and their cause was not fixed. Each stays within its limit.

* Insertion delay rose from 286.8 to 332.5 ps at SS. The tree builder
  built the buffer region's tree of 6,597 sinks one level deeper than in
  release 1.0 (four levels, 209.5 to 222.2 ps at the tree step, against
  three levels and 160.5 to 171.9 ps), and the balancing step then delays
  every other region to that target. The buffer region has the same sinks
  as before, so the deeper tree comes from where its flip-flops now sit
  among the readers' added slots beside the macros. No setting of the tree
  builder was tried.
* Func-mode hold buffers rose from 3,908 to 4,172. In the layout trial of
  commit f608a3f, which gave 4,668, the increase sat between the ingress
  stage registers and the bank write registers (348 buffers against 38),
  whose clocks arrived up to 20 ps apart at FF, and on the SRAM data pins
  (2,627 against 2,111). The balancing adds a stage only to a region 12 ps
  or more below the target, so regions can end up to that much apart. R7's
  buffers were not sorted by pair.
* Hold slack in shift mode fell from +8.6 to +2.3 ps. The regional means
  are 18.9 ps apart at SS (host 2 against the ungated branch), against
  12.3 ps in release 1.0 and a limit of 20 ps. The VDD drop rose to 1.78%
  with the added cells' power.


Later commits
-------------

The landing commit differs from 8452125 in a case added to the bench's
review run (mutant 90), one floorplan fault case, documents and records,
none of which the layout flow reads. ``signoff run --only gatesim,bench``
with the landing bench on R7's netlists passed (gatesim 24 of 24 items, in
6 minutes 51 seconds), and ``make ci`` on it caught 26 of 30 mutants and 17
of 20 in control logic, with 100% of lines and branches.

Not checked
-----------

* The views' Liberty was compared at one table point, not over the whole
  table.
* R5 and R7 were built on the same machine but not side by side, and their
  run times are not compared.
