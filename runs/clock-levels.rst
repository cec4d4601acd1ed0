Clock tree levels of release 1.0 and 1.1
=========================================

Release 1.1's clk_core insertion delay is 332.5 ps at SS
(run R7) against 286.8 ps in release 1.0 (run R5), and the buffer region
sets it. This record takes each clk_core region of both routed layouts
apart level by level, and the trunk stage by stage, to find why the buffer
region's tree grew a level and why the trunk takes more than its 100 ps.

Every figure comes from ``make clock-levels`` on the run's routed database
(6_final.odb) with the sign-off's extraction, func constraints, propagated
clocks and no OCV derates, as the project's clock report does. The
sign-off's SS.spef and FF.spef are the same file (one RC set for every
corner), so the SS and FF figures differ only in the libraries. The tables
are in build/clock_levels/{R5,R7}_{SS,FF}. A level counts the buffer stages
below the region's root (the regional gate, or clock_free_root for the
ungated branch), including the balancing stages. Arrivals are rising-edge
latencies from the clk_core pin, in ps.

The script passed on all four runs, and its fault script
(``make clock-levels-faults``) failed, as it should, a missing SPEF, a
layout whose host 1 gate is renamed and a sink whose clock is stopped::

    levels: FAIL missing input build/clock_levels_faults/missing.spef
    levels: FAIL no gate u_clocks.u_host1_gate.u_icg for region host1
    levels: FAIL no clk_core arrival at u_clocks.buffer_clock_on$_SDFF_PP1_/CLK
    3 passed, 0 failed

Regions
-------

Sinks, spread and arrivals of each region. The box is that of the sinks'
clock pins, the farthest sink and the box centre are Manhattan distances
from the root's output pin, all in um.

=======  ===  =====  =========================  ========  ======  ======  ======  =======  ======  ======  =======  ======
Region   Run  Sinks  Box (um)                   Farthest  Centre  Levels  SS min  SS mean  SS max  FF min  FF mean  FF max
=======  ===  =====  =========================  ========  ======  ======  ======  =======  ======  ======  =======  ======
ingress  R5   1,035  11.7-168.6 x 45.5-244.5    186.8     20.2    4       272.4   275.5    283.0   178.2   181.3    191.3
ingress  R7   1,035  12.6-135.3 x 28.5-241.2    184.2     27.7    4       303.9   309.5    318.3   189.2   196.1    205.7
buffer   R5   6,605  14.3-219.2 x 51.7-265.8    219.3     38.2    3       258.4   274.9    282.2   165.2   183.7    191.2
buffer   R7   6,605  15.9-224.6 x 52.8-270.4    220.1     45.6    4       301.2   312.8    332.5   194.4   205.4    227.6
host0    R5   3,890  100.4-222.8 x 35.0-252.3   236.4     68.2    3       268.1   275.5    283.8   177.9   185.8    194.2
host0    R7   4,951  80.9-223.6 x 21.5-254.2    239.0     52.3    4       301.8   306.8    314.7   191.7   196.9    206.5
host1    R5   3,890  105.7-223.9 x 35.8-207.5   176.1     78.6    4       276.8   281.9    286.8   178.6   183.3    188.5
host1    R7   4,951  86.6-224.7 x 14.7-211.3    206.2     77.8    4       300.9   306.0    310.4   199.3   204.0    208.0
host2    R5   3,890  104.8-225.5 x 31.2-201.6   190.2     83.9    3       268.5   273.6    278.3   176.1   183.3    189.2
host2    R7   4,951  83.3-224.2 x 9.6-213.2     211.8     78.7    5       313.2   317.5    321.7   200.3   206.7    212.5
host3    R5   3,890  101.8-223.8 x 25.8-202.6   208.4     84.3    3       268.8   274.0    281.4   174.0   179.5    186.5
host3    R7   4,951  88.8-224.2 x 3.9-216.9     230.4     82.1    5       302.4   306.0    310.1   195.0   199.6    203.9
ungated  R5   165    104.1-223.1 x 101.4-266.4  206.0     104.5   4       267.9   269.6    271.3   176.2   178.3    180.7
ungated  R7   165    78.5-177.2 x 135.7-269.3   182.5     87.0    6       296.6   298.6    305.2   191.7   194.1    200.1
=======  ===  =====  =========================  ========  ======  ======  ======  =======  ======  ======  =======  ======

The buffer region's sinks are 6,597 flip-flops and the 8 SRAM clock pins in
both runs. Its box and farthest sink hardly moved (219.3 against 220.1 um).
The hosts' trees grew as well at the tree step (CTS-0017 gives 2, 3, 3 and
3 levels for hosts 0 to 3 in R5, and 3, 3, 3 and 4 in R7), and the hosts
and the ungated branch gained further levels from the balancing step's
stages (9 in R7, 4 in R5), which delay them to the buffer region's mean.
The buffer region was the slowest branch before balancing in R7 by 39.4 ps
(315.8 against host 3's 276.4 ps in the balancing step's estimate), so it
sets the insertion delay.

Buffer region by level
----------------------

Level 0 is the gate and its output net. Wire is the routed length of the
level's output nets in the database.

===  =====  =======  ================================  ======  ======  ======  =========  ======  =======  ======  ======  =======  ======
Run  Level  Buffers  Masters                           Fanout  Fanout  Fanout  Wire (um)  SS min  SS mean  SS max  FF min  FF mean  FF max
                                                       min     mean    max
===  =====  =======  ================================  ======  ======  ======  =========  ======  =======  ======  ======  =======  ======
R5   0      1        ICGx6p67DC x1                     4       4.0     4       265.1      143.5   143.5    143.5   89.7    89.7     89.7
R5   1      4        BUFx12f x4                        2       3.2     4       434.4      188.5   199.0    206.1   120.9   132.4    139.8
R5   2      13       BUFx12f x13                       7       10.1    13      1,380.7    226.6   234.9    238.9   145.3   155.6    161.4
R5   3      131      BUFx12f x129, BUFx4 x1, BUFx8 x1  1       50.4    64      6,938.3    255.8   272.1    280.4   162.6   180.6    189.2
R7   0      1        ICGx4 x1                          1       1.0     1       63.0       132.5   132.5    132.5   85.7    85.7     85.7
R7   1      1        BUFx8 x1                          5       5.0     5       354.4      183.0   183.0    183.0   112.9   112.9    112.9
R7   2      5        BUFx12f x4, BUFx4 x1              1       2.2     3       302.2      232.5   237.7    240.4   150.9   154.9    158.6
R7   3      11       BUFx12f x11                       7       12.1    14      1,301.3    262.7   269.7    274.2   168.2   174.6    178.5
R7   4      133      BUFx12f x125, BUFx4 x2, BUFx8 x6  1       49.7    64      6,853.5    296.2   310.4    329.4   189.7   202.8    223.6
===  =====  =======  ================================  ======  ======  ======  =========  ======  =======  ======  ======  =======  ======

Every cell is SLVT. The last level holds the leaf buffers and the eight
SRAM clock buffers (the eight fanouts of 1). Fanouts of the last level in
R5 are 3 x3, 19, then 37 to 64, in R7 9, 10 x2, 14, 15, 16, 27, 34, then 39
to 64. The region's total tree wire is 9,018.5 um in R5 and 8,874.4 um in
R7.

The tree step's log (4_1_cts.log) reads the same for both runs' settings
(LPN-0154: leaves aim at 60.0 ps of slew and drive 64 pins at most), and
for the buffer region::

    R5  CTS-0016 Fanout distribution = 3:3, 19:1, 37:1, ... 62:1, 63:1, 64:3..
        CTS-0017 Max level of the clock tree: 3.
        Leaf buffers 123, path depth 3 - 3, 140 buffers
        CTS-0901 Latency 160.5 - 171.9 ps, skew 11.4 ps, largest slew at a register 51.5 ps, wire 8445 um
    R7  CTS-0016 Fanout distribution = 9:1, 10:2, 14:1, 15:1, 16:1, 27:1, ... 60:2, 64:3..
        CTS-0017 Max level of the clock tree: 4.
        Leaf buffers 125, path depth 4 - 4, 142 buffers
        CTS-0901 Latency 209.5 - 222.2 ps, skew 12.7 ps, largest slew at a register 55.7 ps, wire 8321 um

The record Release 1.1 against release 1.0 gave R7's tree-step latency as
200.7 to 208.9 ps, while R7's own log reads 209.5 to 222.2 ps. That record
now gives the log's figures.

Flip-flops against the macros
-----------------------------

The eight macros stand in two columns (lo at x 29.9 to 63.2 um with its
data pins on the west face, hi at x 63.2 to 96.4 um with its data pins on
the east face) and four bank rows from y 32.3 to 240.4 um. The gates sit at
the hub at x 100 um, y 136 um. Counts of buffer-region flip-flops by
Manhattan distance from the clock pin to the nearest macro box:

=====  =====  ======  =======  =======  =======  =====  ==============
Run    < 5    5-10    10-20    20-40    40-80    >= 80  Mean (um)
=====  =====  ======  =======  =======  =======  =====  ==============
R5     567    1,172   651      645      1,505    2,057  50.0
R7     623    1,308   723      822      1,795    1,326  43.5
=====  =====  ======  =======  =======  =======  =====  ==============

By distance to the nearest data face the R5 counts are the same and R7's
are 574, 1,198, 567, 1,032, 1,900 and 1,326. The buffer region did not lose
its place at the macro faces: 1,739 of its flip-flops were within 10 um of
a data face in R5 and 1,772 in R7. What changed is the rest of it:

* R7 has 508 buffer-region flip-flops above the macro block (x 29.9 to
  96.4 um, y above bank 0's top at 240.4 um), where R5 had none. Above
  y = 240 um there are 2,071 of them against 989 in R5.
* East of x = 160 um there are 1,644 against 2,624 in R5. The hosts, with
  1,061 more flip-flops each, fill that area, and 293 host flip-flops sit
  below bank 3, where R5 had none.
* The region's centroid moved from (132.2, 194.7) um to (121.6, 205.7) um,
  its median from (144.3, 206.4) to (123.0, 221.8), and the box centre from
  38.2 to 45.6 um from the gate.

SRAM clock buffers
------------------

Each is a BUFx12f beside the macro's clock pin, fed from the net above the
nearest leaf (section Clock structure of the specification). The distance
is from the feeding buffer to the SRAM buffer, at SS.

=========  ========================  =========  ==========  ========  =====  ========================  =========  ==========  ========  =====
Macro      R5 feed                   Distance   Slew at A   Pin SS    Pin    R7 feed                   Distance   Slew at A   Pin SS    Pin
                                     (um)       (ps)                  FF                               (um)       (ps)                  FF
=========  ========================  =========  ==========  ========  =====  ========================  =========  ==========  ========  =====
bank0 lo   clkbuf_4_4__f             36.7       49.7        274.7     182.9  clkbuf_3_2__f             8.3        55.2        301.2     194.4
bank0 hi   clkbuf_4_6__f             46.8       50.0        277.0     187.6  clkbuf_3_3__f             28.2       57.7        309.4     202.4
bank1 lo   clkbuf_4_4__f             24.7       51.3        276.3     184.5  clkbuf_3_2__f             69.7       73.0        312.6     206.8
bank1 hi   clkbuf_4_3__f             18.8       63.9        274.1     180.3  clkbuf_3_4__f             55.8       80.9        323.2     210.2
bank2 lo   clkbuf_4_2__f             11.3       58.5        268.1     173.4  clkbuf_3_1__f             7.8        57.7        311.5     203.7
bank2 hi   clkbuf_4_1__f             22.1       57.2        273.4     179.3  clkbuf_3_4__f             12.1       67.1        313.6     199.5
bank3 lo   clkbuf_4_0__f             2.7        44.1        258.4     165.2  clkbuf_3_0__f             11.6       53.9        306.6     201.2
bank3 hi   clkbuf_4_0__f             76.0       54.5        269.5     176.7  clkbuf_3_0__f             84.1       96.3        330.4     225.4
=========  ========================  =========  ==========  ========  =====  ========================  =========  ==========  ========  =====

The SRAM pins span 258.4 to 277.0 ps at SS in R5 and 301.2 to 330.4 ps in
R7. In R7 bank 3 hi's buffer hangs 84.1 um down a net driven from the
west side (clkbuf_3_0__f at x 26.5 um), with 27.4 ps of wire before it and
96.3 ps of slew at its input, over the tree's 60 ps limit, and its pin is
2 ps short of the region's latest sink. The SRAM buffers add no level of
their own. They stand at the leaf level of both runs.

Trunk
-----

The trunk runs from the clk_core pin at (115.5, 0) um up x = 115 um and
west to the hub at (100, 136) um. Stage delay is the arrival at the stage's
output less that at the previous stage's output, so it holds the wire
before the stage as well as the cell. The mux row gives R5's figures, and
R7's are within 0.1 ps. Layers are the routed lengths of the output net,
leaving out M2 and layers with under 1 um.

===  ====================  =======  ==============  ====  ===============  =====  ========  ========  ===========  =======  ========  =======  =======  ========  =======
Run  Stage                 Master   At (um)         Wire  Layers (um)      Loads  Pin cap   Wire cap  Wire before  SS cell  SS stage  SS slew  FF cell  FF stage  FF slew
                                                    (um)                          (fF, SS)  (fF)      (ps, SS)
===  ====================  =======  ==============  ====  ===============  =====  ========  ========  ===========  =======  ========  =======  =======  ========  =======
R5   core mux              AO22x2   115.50, 2.56    3.8   M7 1.2 M6 2.4    1      2.34      0.49      1.7          24.6     26.2      21.1     14.9     15.8      12.5
R5   clock_trunk_buffer_0  BUFx12f  113.76, 3.65    74.8  M7 73.3 M6 1.3   1      2.34      10.07     0.6          18.3     18.9      17.0     10.6     11.3      8.1
R5   clock_trunk_buffer_1  BUFx12f  113.27, 77.08   74.7  M7 60.0 M6 14.5  1      2.34      13.71     7.6          19.9     27.5      22.0     12.0     19.6      11.1
R5   clock_trunk_buffer_2  BUFx12f  100.04, 137.29  9.1   M3 1.5 M4 7.2    7      24.96     1.80      9.8          27.5     37.4      30.9     17.1     26.8      20.5
R7   core mux              AO22x2   115.50, 2.56    3.8   M7 1.2 M6 2.4    1      2.34      0.48      1.7          24.5     26.2      21.0     14.8     15.7      12.4
R7   clock_trunk_buffer_0  BUFx12f  113.76, 3.65    74.7  M7 73.3 M6 1.3   1      2.34      10.89     0.6          18.2     18.7      17.8     10.5     11.2      8.0
R7   clock_trunk_buffer_1  BUFx12f  113.33, 77.08   73.6  M7 59.2 M6 14.2  1      2.34      12.13     8.6          20.1     28.7      20.2     12.2     20.7      9.8
R7   clock_trunk_buffer_2  BUFx12f  100.04, 136.49  8.8   M4 4.4 M3 2.1    7      13.74     1.66      8.8          23.0     31.8      20.0     14.5     23.2      13.1
===  ====================  =======  ==============  ====  ===============  =====  ========  ========  ===========  =======  ========  =======  =======  ========  =======

The hub (clock_trunk_2) reaches 109.9 ps at SS and 73.4 ps at FF in R5,
and 105.4 ps and 70.9 ps in R7. Its seven loads are the six gates' CLK pins
and clock_free_root, which make 24.96 of its 26.76 fF at SS in R5 (93.3%)
and 13.74 of 15.40 fF in R7 (89.2%). The slew at the far end of the two
long nets is 29 to 37 ps at SS against 17 to 22 ps at their drivers.

Cause
-----

The buffer region's fourth level is a root buffer. In R7 the tree builder
put clkbuf_0__030346_ (BUFx8) at (103.3, 191.6) um, 59 um north of the gate,
which drives it over 63 um, and it drives 354 um of wire to the five
buffers of the next level, one of which (a BUFx4 of fanout 1) only passes
the clock on. In R5 the gate drove the four first-level buffers itself over
265 um. Below that the two trees match: 4 or 5 branch buffers, then 13 or
11, then 131 or 133 leaves with a mean fanout of 50, and almost the same
wire. The root buffer costs about 50 ps at SS (from the gate's output at
132.5 ps to its own at 183.0 ps): R7 reaches its third level at 269.7 ps
mean, where R5 reaches its leaves at 272.1 ps, and the sinks'
mean rose by 37.9 ps (274.9 to 312.8) and their latest by 50.3 ps (282.2
to 332.5). At FF the mean rose by 21.7 ps and the latest by 36.4 ps.

The sinks are the same, and the box and farthest sink barely moved, so the
spread alone does not explain the root buffer. The buffer region's
flip-flops kept their place at the macros' data faces. What moved is the
rest of the region: pushed from the east by the hosts' 4,244 added
flip-flops, it went north and west, with 508 flip-flops newly above the
macro block. Its centroid moved 11 um north and 11 um west, and its median
y moved 15 um north. The first-level branch that serves the north-west (at
(66.6, 244.2) um in R7) has no counterpart in R5. It is likely that the
root point of the tree moved north with the sinks, far enough that the
builder buffered the gate's drive to it, but the log gives no reason for
the root buffer, and this was not tested by a run of the tree step.

The trunk takes 105.4 ps in R7 and 109.9 ps in R5 at SS for about 160 um
of routed wire, because four cells stand on it in series and its wire is
thin. The cells account for 85.8 ps in R7 (the scan clock mux alone is 24.5
ps, and each BUFx12f 18 to 23 ps), and the wire for 19.7 ps, 8.6 and 8.8 ps
of it on the two 74 um nets. Those nets carry the clock_trunk rule (M6 and
M7 at 0.096 um width), but the database holds every M6 and M7 shape of the
trunk nets at 0.032 um, the minimum width, in both runs, and R5's DEF marks
those segments TAPER, so the extraction sees thin wire (clock_trunk_1 in R5 has 1,132 ohm in its
resistors and 13.7 fF). The last stage drives the hub, whose load is almost
all gate pins. The balancing step's gate sizes therefore set the trunk's
end: R5's ICGx6p67DC and two ICGx5p33DC gates (5.94 fF CLK pins) took the
hub to 26.76 fF and that stage to 37.4 ps, while R7's smaller gates left
15.40 fF and 31.8 ps. These 5.6 ps are more than the whole 4.5 ps by
which R5's trunk is slower, since R7's second buffer stage is 1.2 ps
slower. The specification's 100 ps share for the trunk is missed in both
releases.

Not checked
-----------

* No run of the tree step was made, so neither the cause of the root
  buffer nor any setting that would remove it was tried.
* The trunk's rule was read from the database and the DEF, not from the
  router's own log, so why the router tapered the wire is not known. A
  trunk at the rule's width was not extracted or timed.
* Only func mode was walked. Shift mode and clk_pcie and clk_reg were not.
* The SS and FF figures share one extraction, so the RC corners were not
  varied.
