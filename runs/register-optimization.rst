Register optimization in synthesis
==================================

Synthesis keeps every register of Tabor-BFU as written, which the
specification (section Outline) counts among the reasons for the high
instance count. This record measures, at ``FUNCTIONS_PER_HOST = 8``, what
the synthesis' own register optimization would remove if it were allowed
to, and what keeping those registers costs.

What was run
------------

The frozen RTL was synthesized four times, with four threads each, with the
synthesis script of the project changed only in its register settings. The
settings of each variant are listed in the tools notes (Tools, section
Register policy). The variant kept as built reproduces the netlist of run R4
bit for bit. Each netlist was proved equal to the RTL by the equivalence
job of ``make equivalence``, read straight from synthesis.

The variant that keeps every register but lets equal registers go was also
taken through the whole flow to a routed layout (run T1), with the flow
scripts of commit 2b5529a. On T1 the instance table, the floorplan and
chain check and the rtl check of sign-off (``--only rtl``) were run, and
the timing of the routed database was read with its SPEF at SS and FF in
func mode.

Variants
--------

=============================  =========  =============  ==========  ============  ===========
Variant                        Registers  Cells, macros  Cell area   Clock miss    Equivalence
                                          aside          (um2)       estimate      with RTL
=============================  =========  =============  ==========  ============  ===========
keep all (as built)               24,047         89,236    13,688.4  17 ps         proved
keep, equal registers free        22,493         85,642    13,156.9  13 ps         proved
free, own polarity                22,497         84,382    12,641.2  7 ps          proved
free, any polarity                22,497         83,423    12,589.0  49 ps         proved
=============================  =========  =============  ==========  ============  ===========

Cell area is the standard-cell area of the synthesized netlist. The clock
miss is the synthesis' own estimate of the layout's worst path against the
833 ps clock, before any layout repair.

Registers that go
-----------------

No register is constant at F = 8, and registers that nothing reads are
removed under the present setting too, so every register that goes is
equal to another one or, in one case, its complement.

=======================================  ======  ===========  ===========  =======================================
RTL registers                            In RTL  Keep, equal  Free         Kind
                                                 free
=======================================  ======  ===========  ===========  =======================================
``u_bank[1-3].write_low[*]``             768     768          768          equal to ``u_bank0.write_low``
``u_bank[1-3].write_high[*]``            768     768          768          equal to ``u_bank0.write_high``
``u_bank[1-3].write_address[*]``         18      18           13           equal to ``u_bank0.write_address``
``u_admit.skip_cell[0]``                 1       0            1            complement of
                                                                           ``u_admit.write_cell_full[0]``
all                                      1,555   1,554        1,550
=======================================  ======  ===========  ===========  =======================================

Every bank loads its write registers from the shared write bus in every
cycle, whether or not the cell is its own, so the write registers of banks
1 to 3 always hold what bank 0's hold. Both free variants keep five of the
18 address copies. The free variants also replace ``skip_cell[0]``, which
holds the complement of ``write_cell_full[0]``, with an inverter. The free
policy removes four registers fewer than the keep policy does, and its
further 1,260 cells and 516 um2 come from logic that is mapped
differently, not from registers.

Why they are kept
-----------------

The copies of the bank write registers are the only group that matters.

* Scan. The scan swap replaces each flop that synthesis leaves by its scan
  twin, and the chains are stitched by location, so the swap needs no
  register kept. On T1 the 15 clk_core chains came out at 1,453 to 1,454
  flops, and the floorplan and chain check passed.
* Sign-off's rtl check. It passed on T1 in 412 s, with 24,041 of 24,041
  register next states proved equal to the RTL, so the check follows the
  merged registers.
* Equivalence. All four netlists were proved equal to the RTL, because the
  job compares registers without pairing them one to one.
* Floorplan. The specification places each bank's write registers at its
  own macro faces, so that every SRAM input is launched from beside its
  pin (section Clock budget). This is the one reason to keep the copies.
  On T1 bank 0's registers launch the write data of all four banks, and the
  routed layout still meets timing.

The ``skip_cell[0]`` complement is needed by nothing, and it costs one
register.

The cost of keeping the copies, from the synthesis above and from the
routed layouts of R4 and T1:

===========================================  ===========  ===========
Figure                                       R4 (keep     T1 (equal
                                             all)         free)
===========================================  ===========  ===========
registers after synthesis                    24,047       22,493
cells after synthesis, macros aside          89,236       85,642
placed instances, routed                     123,513      118,248
func-mode hold buffers                       9,811        10,022
shift-mode hold buffers                      5,543        3,537
standard-cell area, routed                   18,120.8     17,268.6
worst setup slack, SS, func                  +31.2 ps     +29.2 ps
worst hold slack, FF, func                   +11.8 ps     +8.4 ps
SRAM write inputs, worst setup slack, SS     +258.9 ps    +158.3 ps
SRAM write inputs, worst hold slack, FF      +31.7 ps     +27.1 ps
global-route overflow                        27 edges     117 edges
router DRC violations                        0            0
===========================================  ===========  ===========

The slacks are from the routed database with its SPEF, not from sign-off,
which gives R4 +35.4 ps and +10.2 ps over all corners. Keeping the copies
costs 1,554 registers, 3,594 cells and 531.5 um2 at synthesis, and 5,265
placed instances (4.3%) and 852 um2 of cell area in the routed layout. Of
those instances, the rows of banks 1 to 3 in the instance table lose 518
registers and about 530 logic cells each, and 2,006 are shift-mode hold
buffers. R4 has 2,780 of these in front of SRAM write-data pins, because
the write registers stand beside those pins, and T1 has 247, because bank
0's registers reach the other banks over long wires. T1 needs about 770
more on the paths into bank 0's write registers instead.

Recommendation
--------------

Keep every register as written for the frozen design. The register
optimization removes a single group, the write registers that the
floorplan gives each bank, and it saves 4.3% of the placed instances,
which leaves about 118,000 against the plan's 50,000. None of the checks
needs the copies, so they stay only for the floorplan's rule that every
SRAM input is launched from beside its pin.

If the instance count is reopened, take the variant that lets equal
registers go, not a free one. It keeps every other register under its RTL
name, passed the rtl check and equivalence, and met timing in T1. The free
policy removes no more registers, and its saving in logic needs checks of
its own. The specification's rule for SRAM inputs then needs to change, and
the whole sign-off must be run on the rebuilt layout, with the hold of the
SRAM inputs at FF watched most closely.

What was not checked
--------------------

The whole sign-off was not run on T1, only its rtl check. The scan shift
simulation, the clock report and the gate enables were not run on T1.
Timing was read in func mode only, at SS for setup and FF for hold. T1 is
one layout with one placement seed. The free variants were not taken
through the flow, and F = 16 and F = 32 were not measured.
