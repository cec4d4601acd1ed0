Causes in release 1.1's layout
==============================

Release 1.1 (run R7) has 264 more func-mode hold buffers, 4,150 more
rebuffering buffers and 3.9 mW more power than release 1.0 (run R5). This
record, analysis A1, finds where those come from and what the shift-mode
hold buffers of R7 serve. No layout was changed or rebuilt. Every figure
comes from the routed databases of R5 and R7 and from the power folder of
each run's sign-off, read with the scripts at commit addca93.

What was run
------------

The commands, each with ``PNR_THREADS=2`` and run on R5 and on R7:

* ``make hold-buffers HOLD_RESULTS=<results> HOLD_DIR=build/hold_r7`` (and
  ``build/hold_r5``) lists the func-mode buffers by endpoint and region pair,
  timed at FF and SS with the routed SPEF.
* ``make shift-hold-buffers SHIFT_HOLD_RESULTS=<results>
  SHIFT_HOLD_DIR=build/shift_r7`` (and ``build/shift_r5``) times the
  shift-mode buffers in shift mode at FF and SS and tables them by endpoint
  group.
* ``make power-classes POWER_TSV=<sign-off>/power/instances.tsv`` gives the
  power by class on the sign-off's workload.
* ``make rebuffer-loads REBUFFER_DB=<results>/6_final.odb`` sorts each
  rebuffer* instance by what its cone drives and what feeds it.

``make hold-buffers`` ran on R7 as it is and passed, so the script needed
no fix. Note that its subtraction of the shift-mode stage's buffers does
nothing on R5 and R7. That stage renames its buffers ``shift_hold_*``, so
``4_1_cts.odb`` and ``4_cts.odb`` list the same ``hold*`` buffers (3,268 in
R7, 3,282 in R5), and the func list is every ``hold*`` buffer of
``6_final.odb``. The 227 shift-mode buffers of R7 are not among its 4,172.

To time those buffers, the endpoint script and the name list gained a name
pattern, and the endpoint table gained the launch and capture places, the
routed wire of the path's nets and the time at which the data leaves its
start. The fault scripts show the changed and new scripts failing on bad
inputs: ``make hold-buffer-faults`` on R7 (8 passed, 0 failed),
``make power-classes-faults`` (5 passed, 0 failed) and
``make rebuffer-loads-faults`` on R7 (4 passed, 0 failed).

Func-mode hold buffers by pair
------------------------------

Counts are from each run's ``hold_buffers.rst``, with each buffer given to
the endpoint of least slack that it reaches. FF path is the nominal clock
arrival at the capture flop less that at the launch flop, averaged over
the pair's buffered endpoints. Derated adds the 5% derates and the common
path credit, as the hold check takes them. Without is the mean FF slack
that the paths would have without their buffers. Times are in ps.

======================  =====  =====  ======  =======  =======  =======  =======  =======  =======
Pair                    R5     R7     Change  FF path  FF path  Derated  Derated  Without  Without
                                              R5       R7       R5       R7       R5       R7
======================  =====  =====  ======  =======  =======  =======  =======  =======  =======
buffer to buffer        2,228  2,063  -165    0.2      -3.7     9.2      5.8      4.8      6.1
input port to ingress   1,412  1,484  +72
ingress to buffer       38     375    +337    -0.5     17.3     13.9     34.0     17.1     4.8
within host regions     174    166    -8      0.4-2.7  0.2-2.5  10-15    12-15    10-12    11
ingress to ingress      5      23     +18     0.2      8.8      10.4     20.5     10.0     14.5
input port to clk_reg   24     44     +20
input port to clk_pcie  25     0      -25
input port to hosts     1      17     +16
clk_pcie to clk_pcie    1      0      -1
all                     3,908  4,172  +264
======================  =====  =====  ======  =======  =======  =======  =======  =======  =======

The rise is the ingress to buffer pair. Its 375 buffers in R7 hold the paths
from ``u_ingress.stage_data`` to the bank write registers, and 183 of the
237 endpoints that they reach are ``u_bank3.write_low``. In R7 those
registers see their clock 16.9 ps after the ingress stage at FF (204.4
against 187.5 ps, nominal), against 1.4 ps before it in R5 (174.2 against
175.6 ps). The paths are short (10.7 um from flop to flop on average), so
without buffers they would keep 3.2 ps of slack. This follows from the
deeper buffer region tree of R7, which the release 1.1 record describes: the
buffer region's mean arrival is 10.3 ps after the ingress region at FF (201.4
against 191.1 ps), and 17 ps at these registers.

The SRAM data pins took 113 fewer buffers (2,111 to 1,998) because their
clock now comes 3.9 ps before their write registers at FF (201.5 against
205.4 ps), where in R5 it came 0.1 ps after. Scan links in the buffer region
took 52 fewer. The input ports into ingress took 72 more on 18 more
endpoints (465 to 483), with the same mean slack without buffers (-12.5 ps)
in both runs. Every host region link now stays inside its own region, as in
R5, and needs 10 to 15 ps of derated clock term.

Shift-mode hold buffers
-----------------------

From ``make shift-hold-buffers``, timed with the shift constraints (every
root on scan_clk) and the routed SPEF. Clock arrivals are nominal at FF.
Data start is the time that the data leaves its start point: after the
clock to output delay at a flop, and at a port the early arrival of the
reference register that the input delay counts from. Times in ps,
distances in um.

=========================  =========  =========  ======  =======  ==========  =====  ===========  =====
Endpoints                  Buffers    Endpoints  Launch  Capture  Data start  Check  Without      Path
                           R5 / R7    R5 / R7    R7      R7       R5 / R7     R7     R5 / R7      R7
=========================  =========  =========  ======  =======  ==========  =====  ===========  =====
register ports (a)         27 / 96    24 / 33    141.5            172 / 169   0      1.5 / -22.9  41.0
SRAM data pins (b)         185 / 90   185 / 90   220.6   216.9    210 / 251   50.0   22.3 / 25.3  42.2
first flops of chains (c)  32 / 39    9 / 11             203-221  171 / 201   10     -32..-15 /   39-86
                                                                                     -30..-6
crd1_tready port           0 / 1      0 / 1      152.8            200         0      15.5         94.8
SRAM address pin           0 / 1      0 / 1      213.1   211.2    236         50.0   24.2         41.0
all                        244 / 227  218 / 136
=========================  =========  =========  ======  =======  ==========  =====  ===========  =====

The register ports (a) are ``reg_rdata`` and ``reg_ack``, launched by
``u_regs`` flops on clk_reg. The SRAM data pins (b) are launched by the bank
write registers, and the first flops of chains (c) are SI pins fed by
``scan_in`` ports. Path is the distance from the start to the endpoint.

Only 32 of R7's 227 buffers sit on scan inputs of the host readers: 24 on
seven ``slot_data`` flops, 4 on ``u_host2.hold_data[60]`` and 4 on
``u_host3.dma_tdata[21]``. Each of these is the first flop of a chain,
fed by ``scan_in[5]`` and ``scan_in[7]`` to ``scan_in[14]``. No scan link
between two flops has a shift-mode buffer, because the shift stage leaves
those links to the func repair. For example, ``u_host2.slot_data[5][330]``
(host2) takes ``scan_in[11]`` over 16.9 um of wire through five buffers.
Its clock arrives at 221.9 ps nominal, late in the latest region (host2, mean
217.9 ps), and the minimum input delay of 0 ps counts from the register
nearest the mean arrival, whose early arrival is 201.1 ps. The port is no
clock path, so no common path credit applies. The SI hold check of 9.8 ps
and the 8 ps uncertainty then leave -35 ps without the buffers, and the
stage repairs scan inputs to a 40 ps margin. The other first flops differ in
the same way: a later capture region needs more buffers.

The largest group in R7 is the register port. The 33 ports ``reg_rdata``
and ``reg_ack`` are launched by ``u_regs`` flops on clk_reg's root, which
in shift mode takes scan_clk at 141.6 ps at FF, while the output delay counts
from the mean register arrival of about 211 ps. In R5 the two were 35 ps
apart (145.4 against about 180 ps) and in R7 they are 70 ps apart, because
the clk_core tree grew by about 30 ps (insertion 194.2 to 227.6 ps at FF)
and clk_reg's did not. The paths without buffers went from +1.5 to -22.9
ps, so each port now takes about three buffers where it took one.

The SRAM data pins took 90 buffers in R7 against 185 in R5. Their clock
comes 3.7 ps before the write registers at FF, where in R5 it came 5.2 ps
after, and the SRAM's 50 ps hold check with a short path (42.2 um) leaves
25.3 ps without the buffers in the routed layout. That is more than the
stage's 12 ps margin, so the stage's own placement estimate (clock wires
priced on M5) saw less slack than the routing gives. That estimate was not
reproduced here.

Power by class
--------------

From ``make power-classes`` on each sign-off's ``power/instances.tsv``, in
mW, on the sign-off's workload at TT. The switching power of a net is
counted at the cell that drives it. The clock network therefore carries the
switching of the nets into every register clock pin, and the registers
carry only their own internal clock and data power.

===================  ======  ======  ======  ===========  ===========
Class                R5      R7      Change  Leakage R5   Leakage R7
===================  ======  ======  ======  ===========  ===========
clock network        8.14    9.58    +1.44   0.028        0.034
registers            19.58   21.98   +2.40   0.008        0.009
SRAM macros          14.24   14.08   -0.16   1.031        1.031
func hold buffers    1.26    1.28    +0.02   0.000        0.000
shift hold buffers   0.03    0.01    -0.02   0.000        0.000
rebuffering          3.19    3.53    +0.34   0.005        0.009
repair buffers       1.87    1.79    -0.08   0.001        0.001
other logic          3.69    3.61    -0.08   0.010        0.014
assumed SRAM power   24.00   24.00   0
sign-off total       75.98   79.87   +3.89   1.082        1.099
===================  ======  ======  ======  ===========  ===========

The classes add up to the sign-off's internal, switching and leakage
figures. The instance rows total 51.98 mW (R5) and 55.87 mW (R7), exactly
24.00 mW below the sign-off's total in both runs. The gap is the assumed
SRAM power of the limits file (3 mW for each of the eight macros), which
the sign-off adds to the macros' Liberty power and which no row holds. The
script checks that sum. The clock network, registers and logic match the
sign-off's clock, sequential and combinational figures. Of the 3.89 mW
rise, 3.84 mW is the clock network and the registers, which follow the
4,244 added reader registers. The rebuffering adds 0.34 mW, mostly as
switching (2.76 to 3.06 mW).

Rebuffering by load and source
------------------------------

From ``make rebuffer-loads``. A buffer's loads are the units, SRAM pins and
ports that its fanout cone reaches through buffers and logic, and its source
is what its fanin cone reaches. The counts below add up rows of the script's
classes: one host reader is ``u_host0`` to ``u_host3``, bank registers
include ``several bank registers``, and SRAM read data is the four
``u_bankN SRAM read data`` rows.

=====================================  ======  ======  ======
Load                                   R5      R7      Change
=====================================  ======  ======  ======
one host reader                        5,673   8,451   +2,778
several host readers                   922     1,594   +672
host readers with another unit         229     289     +60
host output ports (dmaN)               25      103     +78
scan enable tree (SE pins)             1,102   1,267   +165
bank registers                         974     1,046   +72
SRAM address, control and data pins    35      28      -7
u_admit                                371     468     +97
other                                  740     975     +235
all                                    10,071  14,221  +4,150
=====================================  ======  ======  ======

=====================================  ======  ======  ======
Source                                 R5      R7      Change
=====================================  ======  ======  ======
own host reader registers              3,369   5,496   +2,127
bank read return and host registers    2,004   2,791   +787
SRAM read data                         908     1,564   +656
scan_en port                           1,099   1,264   +165
u_ingress                              981     992     +11
u_admit                                395     443     +48
other                                  1,315   1,671   +356
all                                    10,071  14,221  +4,150
=====================================  ======  ======  ======

3,450 of the 4,150 added buffers drive the host readers. The largest rise
(+1,905) is inside one reader, from its own registers to its own registers,
which is the logic of the eight slots and the beat select. The read return
adds 1,436: 780 between the bank registers and the reader slots, and 656
from the SRAM read data pins into several readers (694 from bank 0 alone).
The scan enable tree grows with the added flops (+165). R7 has 100 buffers
from ``u_host0`` into the ``dma0`` ports, against 25 in R5.

Not checked
-----------

* No change was tried on any layout, so no cause above was confirmed by a
  rebuild.
* The shift-mode stage's own timing (placement estimate with clock wires on
  M5) was not reproduced, so why the SRAM data pins took buffers that the
  routed layout would not need is inferred, not shown.
* The func pairs were timed at FF and SS only. TT and the sign-off's own
  extraction were not used for hold.
* A source or load reached through logic of several units is counted
  under the families it reaches, not shared out by pins.
* The power table rests on the sign-off's activity and the SRAM's
  typical-only view with the assumed macro power, so its SRAM figures are
  estimates.
