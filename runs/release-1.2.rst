Release 1.2 against releases 1.0 and 1.1
========================================

Run R8 rebuilt release 1.2 (commit 1b9cd05) from a clean checkout with
``make signoff SIGNOFF_ARGS=--record`` in 73 minutes at ``-j 4``. It gave
SIGNOFF PASS, 28 checks, in both modes at SS, TT and FF, with the frozen
check of release 1.0's outline and pins and the outline goal. The own
checks (8 of 8), the equivalence check (exit 0) and the views passed. The
RTL, the synthesis netlist and the placement are release 1.1's: the
netlist and ``3_place.odb`` of R8 have the same SHA-1 as R7's. Only the
clock tree stage and the stages after it changed (record Clock recovery
trials for release 1.2, trial C13).

Figures
-------

Slacks are the sign-off's, over both modes, with its extraction and 5% OCV.
Clock figures are from the own clock report on the sign-off's extraction,
without OCV derates. Hold buffers are from ``make hold-buffers`` and
``make shift-hold-buffers``, placed instances from ``make instance-table``
and power classes from ``make power-classes``, each run on the routed
databases of R5, R7 and R8.

===========================  =============  =============  =============
Figure                       1.0, R5        1.1, R7        1.2, R8
===========================  =============  =============  =============
setup slack (func SS)        +11.3 ps       +28.1 ps       +48.4 ps
hold slack, func FF          +8.6 ps        +11.6 ps       +10.7 ps
hold slack, shift FF         +8.6 ps        +2.3 ps        +10.7 ps
trunk and mux, SS            109.9 ps       105.4 ps       99.1 ps
regional gate and tree, SS   176.9 ps       227.1 ps       185.8 ps
insertion SS / FF            286.8 / 194.2  332.5 / 227.6  284.9 / 198.9
skew SS / FF                 28.4 / 29.0    35.9 / 38.4    29.0 / 27.6
regional mean split SS / FF  12.3 / 7.5     18.9 / 12.6    10.4 / 7.1
gate spread SS / FF          0.6 / 0.7      0.2 / 0.3      0.9 / 1.0
func-mode hold buffers       3,908          4,172          3,379
shift-mode hold buffers      244            227            217
placed instances             111,894        131,749        130,835
cell area (sign-off)         17,222.4 um2   20,531.9 um2   20,352.1 um2
utilization, routed          49.8%          55.3%          55.0%
wire length                  1.234 m        1.441 m        1.441 m
power on the workload        76.0 mW        79.9 mW        78.9 mW
static IR drop, VDD / VSS    1.70 / 1.55%   1.78 / 1.55%   1.77 / 1.55%
DRC violations               0              0              0
===========================  =============  =============  =============

Every target of the release is met. Insertion is 1.9 ps under release
1.0's, the trunk 0.9 ps under its 100 ps share and the skew at SS equal to
release 1.0's 29.0 ps at FF. These three margins are thin.

Power by class
--------------

In mW on the sign-off's workload. The sign-off adds 24.0 mW of assumed SRAM
power (3 mW a macro) that no instance holds, and counts a net's switching
power at its driver, so the clock network carries the switching of every
register clock pin.

====================  =====  =====  =====
Class                 R5     R7     R8
====================  =====  =====  =====
clock network         8.14   9.58   9.55
registers             19.58  21.98  21.99
SRAM macros           14.24  14.08  14.09
func hold buffers     1.26   1.28   0.71
shift hold buffers    0.03   0.01   0.06
rebuffering           3.19   3.53   3.50
repair buffers        1.87   1.79   1.66
other logic           3.69   3.61   3.38
assumed SRAM power    24.00  24.00  24.00
total                 75.98  79.87  78.94
====================  =====  =====  =====

The 0.93 mW gained over R7 is mostly in the hold buffers (0.57 mW) and the
repair buffers and logic (0.36 mW). The clock network is where release 1.1
put it. Its trees are shorter, but every gate and stage still switches at
every edge.

Hold buffers by pair
--------------------

Func mode, launch to capture, on the routed databases at FF.

=====================  =====  =====  =====
Pair                   R5     R7     R8
=====================  =====  =====  =====
buffer to buffer       2,228  2,063  1,677
input port to ingress  1,412  1,484  1,261
ingress to buffer      38     375    222
inside host regions    174    166    150
other pairs            56     84     69
all                    3,908  4,172  3,379
=====================  =====  =====  =====

The buffer-to-buffer pair is nearly all SRAM data pins. The delay cells
that the repairs may now use give each pin its 50 ps of hold with fewer
cells. The ingress-to-buffer pair fell with the buffer region's tree, whose
registers no longer see their clock 17 ps after the ingress stage's, but
it stays above release 1.0's.

Pictures
--------

.. image:: r8-clock-tree-small.png
   :alt: Clock tree of run R8: the trunk in black from the south pin to the hub, the buffer region in orange over the west strip and the north, the four host regions interleaved in the east strip

The full picture is ``r8-clock-tree.png``, written by ``make clock-picture``
on R8's routed database. R8's placement is R7's, so the unit picture of R7
(``r7-units-place.png``) is also R8's.

Causes and what changed
-----------------------

The record Clock recovery trials for release 1.2 gives the causes and the
trials. In short: the buffer region's tree took a root stage of its own on
R7's placement, and a longest tree stage of 150 um gives it three levels
again. The trunk's wide rule had never been drawn, because its width was
not in the layers' width table, and the trunk is now one stage on 0.16 um
wires. The balancing runs up to four passes with smaller sizes. The hold
delay cells are free from the clock tree on.

Weaknesses found by the review of this change (Tabor-BFU design review,
R5-1 to R5-8) and left in place:

* The sign-off's extraction prices every wire at its layer's minimum width,
  so the wide trunk shows only on the flow's extraction (92.8 ps against
  99.1 ps on the sign-off's).
* Three levels in the buffer region hold only between a longest stage of
  145 and 155 um on this placement, and no check fails on a fourth level.
* The balancing ended at its four-pass cap, with the fourth pass still
  resizing three gates.
* The delay cells also serve the other repairs (814 of the 4,409).
* Slews inside the clock trees are not checked, and the trunk's single-cut
  vias have no electromigration check, because the kit has no such rules.

Not checked
-----------

* No other placement was built with the release's clock settings.
* The review's probes ran on R8's database; no layout was built from them.
* The views and own checks of R8 are stamped ``1b9cd05-dirty``: the
  sign-off's ``--record`` writes ``runs/signoff.csv`` during the run, before
  those steps look at the checkout. That file is the only change, and it is
  committed after the run.
