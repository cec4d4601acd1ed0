Placed instances of run R4
==========================

The routed layout of run R4 holds 123,513 placed instances against the
plan's 50,000. That is the count of the cell-mix check: every instance of
the database except the 163,007 fill and decap cells that the flow places
after routing. Synthesis gave 89,236 cells, macros aside, so the layout
flow added about 34,000 instances.

``make instance-table`` sorts every placed instance of a database into one
row and writes ``reports/instance_table.rst`` and ``instance_table.csv`` in
the build folder. ``TABLE_DB`` names another database, and
``TABLE_EXPECTED`` a count that the rows must reach. The table fails when an
instance fits no rule, when one is not placed, when a logic cell that
drives only scan outputs is fed by anything but one scan flop, or when the
rows do not add up to the placed instances. ``make instance-table-faults``
shows each of these failures on a broken copy of the database.

Units
-----

Registers, SRAM macros and the cells that the RTL instantiates carry their
unit in their name (``u_host0.slot_data[3][17]$_DFFE_PP_``). Synthesized
logic cells (``_12345_``) carry none. Such a cell is counted in the unit
whose registers, macros, clock gates or output ports its output reaches
through logic alone. Buffers and logic that the layout flow added are passed
through on the way, so a cell keeps its unit after repair, and a cell that
repair resized stays where it was. Counting by sinks puts a cone of logic
with the registers that it feeds, which is where the RTL describes it, for
example the crossbar multiplexers with the cell buffer of the host reader.

A cell that reaches several units (2,073 in R4, the Shared column) is
counted in the unit with the most sink pins in its fanout cone. Where units
tie, the cell goes to the unit with the most source pins in its fanin cone
(570 cells), and failing that to the first tied unit in the table's order
(44 cells). The fanin rule decides for the inverters behind the ingress
write-bus registers, which feed the write registers of all four banks
alike, so they are counted in u_ingress and not in u_bank0.

=============  =========  ======  ======  =============  ==========
Unit           Registers   Logic  Shared  Register area  Logic area
=============  =========  ======  ======  =============  ==========
``u_ingress``      1,036     967     474          378.4        50.5
``u_admit``        3,365  10,172     663        1,227.1       911.7
``u_bank0``          683   1,197      32          250.8        93.9
``u_bank1``          683   1,168       1          249.2        90.8
``u_bank2``          683   1,174       3          249.2        91.4
``u_bank3``          683   1,175       2          250.7        91.3
``u_host0``        3,890  10,364     212        1,419.2     1,190.5
``u_host1``        3,890  10,719     222        1,420.4     1,215.8
``u_host2``        3,890  10,576     218        1,418.9     1,217.0
``u_host3``        3,890  10,503     210        1,420.1     1,207.2
``u_credit0``        288   1,125       6          105.1       115.3
``u_credit1``        288   1,121       7          105.2       114.2
``u_credit2``        288   1,145       7          105.1       116.6
``u_credit3``        288   1,131       6          105.3       115.9
``u_regs``           182   1,199       3           66.6       147.2
``u_clocks``          20      77       7            7.7         7.4
all units         24,047  63,813   2,073        8,778.8     6,776.7
=============  =========  ======  ======  =============  ==========

Areas are in um2. The four host readers hold 57,722 instances, 47% of the
layout, and u_admit 13,537. The clock gates and scan clock muxes of
u_clocks are counted with the clock tree below.

Layout cells
------------

The other rows come from the flow. The first column is the database after
global placement (3_3_place_gp), before timing repair and the clock tree.

======================================  ================  =======  ===========
Cells                                   Global placement   Routed  Routed area
======================================  ================  =======  ===========
unit registers and logic, as above                88,570   87,860     15,555.5
SRAM macros                                            8        8     12,448.8
taps and end caps                                  6,379    6,379        186.0
tree builder buffers (``clkbuf*``)                     0      617        141.0
trunk, hub and balancing buffers                       0        6          1.1
SRAM clock buffers                                     0        8          2.1
regional clock gates                                   6        6          1.8
scan clock muxes and port buffer                       6        7          0.7
func-mode hold buffers                                 0    9,811        816.9
shift-mode hold buffers                                0    5,543        440.7
rebuffering (``rebuffer*``)                       10,718   10,355        909.6
slew repair (``load_slew*``)                           0      327         33.5
remapped logic (``remap*``)                            0      785         83.6
port buffers (``input*``, ``output*``)             1,783    1,768        131.6
scan port buffers and lock-up latch                   33       33          2.6
logic that drives no load                              4        0          0.0
other                                                  0        0          0.0
placed instances                                 107,507  123,513     30,755.6
======================================  ================  =======  ===========

The routed layout has no cells of load splitting, long-wire or
wire-length repair. The four cells without a load after global placement
are inverters that rebuffering left behind, and the repair with the clock
tree removes them.

The hold buffers make up 15,354 instances, 12% of the layout. The func-mode
repair added 9,051 with the clock tree and 760 after global routing. The
shift-mode stage added 5,543. In R4 that stage named its buffers ``hold*``
as the func repair does, so ``make instance-table`` lists the hold buffers
that are new in ``4_cts.odb`` against ``4_1_cts.odb``, the tree before that
stage, and the count agrees with the stage's own log. A layout whose shift
stage names its buffers ``shift_hold*`` needs no such list. Setup and
electrical repair adds 13,235 instances, taps and end caps 6,379, and the
clock tree 644 with its gates and muxes.

The standard-cell area of the routed layout, without taps and macros, is
18,120.8 um2, the 18,121 um2 of the runs table.

Placement by unit
-----------------

``make unit-picture`` draws a placed layout with every unit in its own
colour. It runs the instance table on ``PICTURE_DB``, by default the detailed
placement ``3_place.odb`` of the build folder, with ``TABLE_PLACES`` and
``TABLE_OUTLINE`` set, so that the table also writes each placed instance
with its unit and box, and the die and core. ``scripts/unit_picture.py``
then draws these files into ``unit_picture/tabor_bfu_units.png`` of the
build folder and a small copy, so the colours follow exactly the rules of the Units section above.

Hold buffers, repair and port buffers, scan cells and taps are grey,
because the table counts them in rows of their own and not in a unit. The
clock gates and scan clock muxes of u_clocks are black, as is the clock
tree of a layout that has one. Each SRAM macro is outlined and tinted with
the colour of its bank. The picture fails on a missing input, on an
instance outside the die or in a unit without a colour, and when its
instance file does not hold the table's count. ``make unit-picture-faults``
shows each of these failures on a broken copy of the instance file. The
picture holds no unit to its region of the floorplan.

.. image:: r4-units-place.png
   :alt: Detailed placement of run R4 with each unit in its own colour

``r4-units-place.png`` and ``r4-units-place-small.png`` were drawn by
``make unit-picture`` from ``3_place.odb`` of run R4, whose table holds
107,863 placed instances. Their PNG text names the generator and the
database. The ingress strip, the bank logic at the macro faces and u_regs
at the north end of the east strip lie where the floorplan puts them.
The others do not. The cells of u_admit lie in the north of the east strip
(80% of them between y = 191 and 257 um) and not beside the clock hub at
the middle of the macro block. The four credit FIFOs lie beside u_admit and
not at the east edge of their bands. The four host readers do not keep to
their bands, as the Tabor-BFU specification, section Placement, already
states for an earlier netlist, and their registers are interleaved over the
east strip:

=========  ===========================  ================
Unit       Registers, 10% to 90% of y   Median y
=========  ===========================  ================
u_host0    53 to 186 um                 116 um
u_host1    53 to 180 um                 117 um
u_host2    48 to 162 um                 105 um
u_host3    34 to 160 um                 94 um
=========  ===========================  ================

The core spans y from 2.2 to 270.5 um, so each band is about 67 um high.
