Trial placement
===============

The first netlist of the full design was taken through floorplan, power
grid, taps, scan flop swap, global and detailed placement, and timed at the
slow corner in func mode with the scan flops, the six regional clock gates,
5% derates and the clock uncertainties in place. Clocks are ideal at this
stage. Both runs used the flow as committed in dd5f605.

Size and FUNCTIONS_PER_HOST
---------------------------

Synthesis at the slow corner, with every register kept:

==  ========  =========  ==========
F   Cells     Registers  Area (um2)
==  ========  =========  ==========
8   72,860    19,855     23,502
16  85,279    22,159     25,207
32  111,103   26,743     28,693
==  ========  =========  ==========

The count grows by about 1,600 cells for each step of F on a base of about
60,000, against the plan's 725. The base is larger than planned mainly
because each reader keeps four cells instead of two (about 1,000 flip-flops
more per host), and synthesis keeps every register. No F from 8 to 32 comes
near 50,000 placed instances, so F = 8 is the nearest and is now the default.
Run P2 holds 87,106 components, of which 5,662 are taps and end caps, so
81,444 placed cells and 8 macros.

P1: F = 16
----------

Worst setup slack -18.4 ps, TNS -155.2 ps. The worst endpoints were the DMA
output registers of host 1. dma1_tready arrives 415 ps into the cycle and
fans out through five buffer stages to about 290 output flip-flops before
their load mux. Register-to-register paths met, the worst being the write
pointer in u_admit (+19.7 ps).

Placement density was judged on one netlist before the run:

=======================================  ========  ========  ==============
Setting                                  WNS (ps)  TNS (ps)  Overflowing
                                                             gcell edges
=======================================  ========  ========  ==============
density 0.55                             -34.0     -678.6    130
density 0.60                             -17.2     -169.3    157
density 0.65 (kept)                      -6.4      -6.4      127
density 0.70                             -3.0      -3.0      207
0.65, DMA output registers fenced east   -12.1     -15.5     564
=======================================  ========  ========  ==============

Tying each scan flop's SI to its own QN, rather than to D, kept a second
endpoint off every data net: -6.4 ps against -22.4 ps on the same netlist.
Moving the ingress control pins to the middle of the west edge removed a
detour of ing_tvalid round the south end of the macro block (-36.8 ps).

P2: F = 8
---------

Core 211.572 x 254.070 um, die 215.892 x 258.390 um, 46.99% at the
floorplan and 48.7% after placement. From the placed timing report::

    worst slack max 1.1
    tns max 0.0
    u_admit.bad_cell[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  765.1  764.0    1.1 (MET)
    u_host0.dma_tdata[217]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  779.6  775.9    3.7 (MET)
    u_admit.write_pointer[6]$_SDFFE_PP0P_/D (SDFHx4_ASAP7_75t_L)  777.8  761.7   16.2 (MET)

and from the congestion estimate::

    [INFO GRT-9038] Overflow: 116 tracks on 113 gcell edges, 0 edges short of tracks.

Setup is met at placement, ahead of the target of -42 ps. Hold with ideal
clocks is -5.1 ps into an SRAM data pin, which the hold repair after the
clock tree must fix. The overflow lies on horizontal edges over the hi
macros' east faces and at the mouths of the channels.

What limits it
--------------

* The dmaH_tready load enables and the admission write pointer set the
  slack, within a few picoseconds of each other.
* The placer mixes the four hosts in the south and middle of the east strip
  instead of keeping each in its band, so host DMA registers sit up to about
  100 um from their pins. Fences need unit names on every cell, which flat
  synthesis does not keep. This stays open.
* Not run here: clock tree, routing, extraction, hold repair, DRC.

P3: F = 8 with six-cell readers
-------------------------------

The readers grew from four to six cell slots to hold one beat per cycle on
short frames (Tabor-BFU specification, section Host readers). Synthesis now
gives 89,244 cells with 24,047 registers and 26,137 um2, macros included.
The flow of 5cad6e8 also stitches the scan chains after global placement,
so the DEF of this run carries the chains.

Core 223.56 x 268.38 um, die 227.88 x 272.70 um, 49.0% after detailed
placement. From the placed timing report::

    worst slack max -36.6
    tns max -393.6
    u_host1.fetch_cells_left$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  776.7  813.3  -36.6 (VIOLATED)
    u_host1.fetch_cell[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  777.0  811.1  -34.1 (VIOLATED)
    u_host1.slot_data_high[5]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L)  763.5  797.5  -34.0 (VIOLATED)

and from the congestion estimate::

    [INFO GRT-9038] Overflow: 170 tracks on 168 gcell edges, 0 edges short of tracks.

The slack is within the target of -42 ps. The worst paths all run in the
fetch logic of host 1, from a slot's bank bit through the slot-free and
bank-busy decode (14 stages) to the fetch pointer. With six slots the decode
has three candidates per parity instead of two, and the extra level of
AND-OR logic costs about 40 ps against P2. The clock tree stage repairs
these paths: the routed run R1 meets setup at every corner.
