ECO 1 closure
=============

Run X6 and its rebuilds R10 and R11 left ECO 1 (release 1.3) with one open
item: setup at func SS missed by 36.9 ps on 84 endpoints, on the readers'
slot and fetch paths (record ECO 1 on release 1.2). This record reads
those paths, names the causes, and describes the attempt that closed them,
run X7, and its setting X8, which run R12 rebuilt and signed off.

Every run below starts from release 1.2's routed database and its
sign-off extraction, in the build folder of R11's clean checkout of
591272c, whose release 1.2 layout has the same sign-off figures as R8 and
R10.

Reading the paths
-----------------

``make eco-paths`` (``scripts/eco_paths.tcl`` and ``scripts/eco_paths.py``)
times the ECO's final database on the sign-off's extraction at func SS,
with the flow's libraries, and tables the worst path of each group of
failing endpoints: its logic levels, cell and wire delay, its cells by kind
with their delay, how far its new cells were legalized from where
``apply.tcl`` wanted them (the mean of their pins), and the delay from the
launching clock pin to the last start cell before the first new cell,
against the same pins in release 1.2.

On R11's database (X6's layout) this session found 90 endpoints below
zero, worst -37.3 ps; the sign-off, with its own copies of the sequential
libraries, counts 84 and -36.9 ps. The places come from X7's record of the
same step: the patch's cells are placed and legalized before any repair,
from the same patch and database, so X6 placed them alike.

========================  ====  ==========  ======  =========  =========  ===========  ===========  ==============  =========  ===========  ==============  =================
endpoint group            ends  worst (ps)  levels  cell (ps)  wire (ps)  start cells  patch cells  repair buffers  isolation  delay cells  max moved (um)  to first new cell
========================  ====  ==========  ======  =========  =========  ===========  ===========  ==============  =========  ===========  ==============  =================
u_hostN.slot_state[][]    9     -37.3       16      791.7      11.0       9 / 410.1    4 / 196.3    1 / 31.1        0 / 0.0    3 / 154.3    0.4             82.6 / 68.7
u_hostN.fetch_cell[]      15    -33.7       19      787.1      14.1       9 / 410.1    9 / 307.5    1 / 20.8        0 / 0.0    1 / 48.7     0.7             82.6 / 68.7
u_hostN.slot_data_high[]  8     -32.7       16      763.9      17.2       9 / 410.1    5 / 233.3    1 / 31.1        0 / 0.0    2 / 89.4     1.9             82.6 / 68.7
u_hostN.slot_age[][]      15    -31.9       17      792.4      7.2        9 / 410.1    6 / 244.3    0 / 0.0         0 / 0.0    3 / 138.1    1.7             82.6 / 68.7
u_hostN.fetch_copies[]    8     -31.4       19      791.9      9.0        9 / 410.1    7 / 233.0    3 / 100.1       0 / 0.0    1 / 48.7     1.5             82.6 / 68.7
u_hostN.slot_behind[]     5     -30.7       17      794.4      6.9        9 / 410.1    6 / 236.6    0 / 0.0         0 / 0.0    3 / 147.7    0.7             82.6 / 68.7
u_bankN.queued_valid[]    3     -25.2       18      755.3      14.9       9 / 410.1    7 / 247.0    2 / 49.5        0 / 0.0    1 / 48.7     2.1             82.6 / 68.7
u_hostN.fetch_kept        1     -22.5       18      772.0      13.4       9 / 410.1    7 / 242.4    2 / 70.9        0 / 0.0    1 / 48.7     0.9             82.6 / 68.7
u_hostN.fetch_left[]      10    -22.0       18      779.6      10.0       9 / 410.1    6 / 210.4    3 / 110.4       0 / 0.0    1 / 48.7     2.5             82.6 / 68.7
u_hostN.fetch_cells_left  2     -20.2       17      769.8      8.8        9 / 410.1    6 / 229.7    2 / 81.3        0 / 0.0    1 / 48.7     1.5             82.6 / 68.7
u_bankN.request_valid[]   4     -14.5       19      727.9      26.7       5 / 195.1    10 / 372.1   3 / 75.5        1 / 28.9   1 / 56.3     1.0             203.0 / 206.9
u_hostN.fetch_index[]     5     -11.7       23      775.3      18.1       5 / 195.1    12 / 392.9   4 / 100.0       1 / 28.9   2 / 58.3     1.0             203.0 / 206.9
u_hostN.dma_tuser         1     -2.7        17      749.8      22.8       13 / 528.9   2 / 115.9    2 / 65.2        1 / 39.7   0 / 0.0      1.5             120.8 / 134.0
u_hostN.slot_bank_high[]  1     -2.5        16      773.4      7.1        9 / 410.1    5 / 223.2    1 / 50.7        0 / 0.0    2 / 89.4     2.2             82.6 / 68.7
u_hostN.hold_data[]       3     -1.7        17      702.2      53.6       13 / 474.6   2 / 107.5    2 / 84.5        0 / 0.0    1 / 35.6     1.5             99.7 / 106.5
========================  ====  ==========  ======  =========  =========  ===========  ===========  ==============  =========  ===========  ==============  =================

Cells are given as count / delay in ps on the worst path. "Delay cells" are
the delay cells HB1xp67 to HB4xp67 on the path, whichever step put them
there. The last column is the delay in ps from the launching clock pin to
the last start cell's output before the first new cell, in the ECO and in
release 1.2. Eleven of the 15 worst paths start at one register,
u_host0.slot_state[7][0], whose worst path is::

    u_host0.slot_state[7][0]/QN    SDFHx1 L     82.60   (68.7 in release 1.2)
    eco1_shift_hold_2              HB1xp67 R    48.72   shift-mode hold step
    rebuffer14645 ... _176755_     8 start cells
    eco1_c221                      AND4x2 L     53.59   patch
    eco1_repair_1719               HB1xp67 L    40.67   setup repair
    eco1_c597, eco1_c598           AND2x2, AND3x2       patch
    eco1_repair_1467               BUFx2 L      31.10   setup repair
    eco1_repair_1468               HB1xp67 L    64.87   setup repair
    eco1_c1187                     AO32x2 L     64.83   patch
    u_host0.slot_state[0][0]/D                  slack -37.30

Which part of the miss each cause takes, on these paths:

* Delay cells: 154.3 ps on the worst path, four times the miss, and 35.6
  to 154.3 ps on the worst path of every group but one. Two steps put them
  there. The slew and setup repair took HB1xp67 as a buffer
  (``eco1_repair_1719`` and ``eco1_repair_1468``, 40.7 and 64.9 ps).
  The shift-mode hold step inserted ``eco1_shift_hold_2`` at the output of
  u_host0.slot_state[7][0]: the hold repair puts its buffer at the driver
  and moves the other loads behind it, and shift mode, with its 10 ns scan
  clock, does not time the functional loads that it delayed. That buffer
  sits on 59 of the 90 failing paths. Neither hold step gained anything:
  both worked at a margin of 12 ps towards an endpoint of the release's
  own logic, u_bank2.write_high[225]/SI, whose hold slack stayed at
  10.7 ps, and added five and four cells.
* Loads that the patch put on start cells: 13.9 ps on
  u_host0.slot_state[7][0]'s clock-to-output (82.6 against 68.7 ps),
  which drives a patch cell and the delay cell besides its old loads.
  Where the patch took loads off a start cell the start part is faster
  than in release 1.2 (203.0 against 206.9 ps).
* Isolation buffers: none on the ten worst groups; 28.9 to 39.7 ps on the
  request valid, fetch index and DMA user paths, which miss by 14.5 ps or
  less.
* The patch's added levels: 2 to 12 patch cells, 107.5 to 392.9 ps, on
  paths that release 1.2 closed with its worst slack of +48.4 ps.
* Wire of displaced new cells: none to speak of. The 2,342 patch cells
  were legalized a mean 0.8 um from where they were wanted (median 0.5,
  90% within 1.9, at most 6.9 um), at most 2.5 um on these paths, and the
  paths' whole wire delay is 7 to 27 ps (53.6 ps on hold_data). The
  cluster north of the host strip in the picture of R10 is where the pins
  of the patch's cones are, not where legalization pushed the cells.

The delay cells alone exceed the miss on every group that misses by more
than 1.8 ps. The attempt therefore starts with them, and adds the swap of
start cells to a faster master for the levels that the patch added.

Attempt X7
----------

X7 changes the ECO's layout scripts (``eco/eco1/apply.tcl``,
``eco/eco1/shift_hold.tcl`` and ``eco/eco1/settings.mk``) in four ways,
each aimed at a cause above:

* The delay cells HB1xp67 to HB4xp67 are kept out of the slew and setup
  repair and serve hold only.
* The func-mode hold repair works to the smaller of its margin (12 ps) and
  the released layout's own worst hold slack less 1 ps (9.7 ps), since the
  ECO cannot change the release's paths.
* The shift-mode hold step puts a delay cell in front of a new scan input
  alone, on a net of its own, and only for scan inputs on the ECO's changed
  nets; it no longer calls the repair that buffers at the driver.
* After the setup repair, every cell on a path whose estimated slack stays
  below a goal (15 ps in X7) takes the SLVT master of the same footprint in
  place: ``swapMaster`` with the cell's place, orientation and pins kept.
  Start cells are held from the repair, so this is the only change made to
  them. Clock cells are not on a data path's points and stay as they are. A
  swapped register's output net joins the changed nets, so that the
  shift-mode hold step may delay a scan input that it drives. The patch's
  own cells may also take SLVT masters in the repair, which the release's
  flow keeps for its clock tree.

``apply.tcl`` also writes ``new_cell_places.tsv`` (where each new cell was
wanted and where it was legalized) and ``resized_cells.tsv`` (each start
cell swapped, with both masters).

Its ECO log::

    eco: setup round 1, worst slack 1.0, gained 416.1
    eco: SLVT round 1, 11 endpoints below 15.0 ps, 85 cells swapped, worst slack 15.3
    eco: 63 start cells and 22 patch cells swapped to SLVT in place
    eco: hold margin 9.7 ps
    eco: 1417 repair cells added
    eco shift hold: round 1, 3 endpoints below the margin, 0 scan inputs delayed, 3 not the ECO's

``signoff run signoff/tabor_bfu_eco1.toml --only
slack,frozen,clocks,electrical,goals --out build/signoff/x7`` (45 minutes):
frozen 7 of 7 (cells moved 0, 63 resized), electrical 13 of 13, clocks 16
of 16, slack 36 of 37, with setup met at func SS by +0.05 ps and hold
+9.5 ps at FF. The failing item was the pending row, which the check
asks to remove once nothing fails under it. The goals could not be judged
in a run with ``--only``, whose bench figures are missing. The worst path
was u_host1.fetch_cell[1] to u_host1.fetch_left[1], whose start cells
still had their LVT masters: the ECO's estimate had put it above the goal
of 15 ps, 15 ps above the sign-off's figure.

Setting X8
----------

X8 is X7 with the goal at 30 ps, twice the estimate's error seen in X7,
and no other change. It is a setting of X7, not a further attempt::

    eco: SLVT round 1, 36 endpoints below 30.0 ps, 224 cells swapped, worst slack 36.9
    eco: 170 start cells and 54 patch cells swapped to SLVT in place

``signoff run ... --only slack,frozen --out build/signoff/x8``: frozen 7 of
7 (cells resized 170, moved 0), setup met at func SS by +20.3 ps, hold
+10.7 ps at FF, and slack's one failing item again the pending row. The
commit fff097e removes that row and adds a goal on cells_resized (at most
252, four times X7's first run) to the ECO's configuration.

X8's worst path at func SS is no longer the patch's. It runs from
u_host3.slot_state[5][1] to u_admit.g_host[3].read_pointer[8] through
release cells only, and is 46.5 ps slower than in release 1.2: the flop's
clock-to-output gained 9.3 ps and rebuffer14719 20.8 ps from the patch's
loads, and the launching clock leaf 6.8 ps from the new flops on it::

    start cell                      release 1.2   X8
    u_host3.slot_state[5][1]/QN       110.3       119.6
    rebuffer14719/Y                    18.5        39.3
    _152052_/Y                         47.9        58.9
    data path, clock pin to D         668.0       714.5
    slack                                         +20.3

Against X6
----------

==================================  ======================  ======================  ======================
Figure                              X6 (R10, R11)           X7                      X8 (R12)
==================================  ======================  ======================  ======================
setup slack, func SS                -36.9 ps                +0.05 ps                +20.3 ps
hold slack, func and shift FF       +10.7 ps                +9.5 ps                 +10.7 ps
hold buffers added, func and shift  5, 4                    4, 0                    4, 0
cells added, removed, moved         4,105, 1,077, 0         3,775, 1,077, 0         3,775, 1,077, 0
start cells resized                 0                       63                      170
nets rerouted                       7,529                   7,152                   7,175
SLVT share of cells                 0.5% (690 cells)        not run                 2.0% (2,594 cells)
clk_core insertion, SS and FF       285.0, 199.0 ps         not run                 284.9, 199.0 ps
clk_core skew, SS and FF            27.4, 26.7 ps           not run                 27.3, 26.7 ps
regional gate spread, SS and FF     0.8, 1.0 ps             not run                 0.8, 1.0 ps
regional mean split, SS and FF      8.8, 7.2 ps             not run                 8.6, 7.1 ps
power on the workload               79.4 mW                 not run                 79.4 mW
leakage power                       1.10 mW                 not run                 1.13 mW
static IR drop, VDD and VSS         1.77%, 1.55%            not run                 1.77%, 1.55%
DRC violations                      0                       0 router, not signed    0
==================================  ======================  ======================  ======================

X6's figures are R11's sign-off and R10's own checks. X7's are from its
sign-off run with ``--only`` and its layout logs. X8's are run R12's,
whose layout is X8 rebuilt from a clean checkout.

The SLVT share rose from 0.5% to 2.0% because the patch's cells and their
repair may now take SLVT masters (2,594 SLVT cells of 127,146), and the
170 start cells; leakage rose from 1.10 to 1.13 mW at TT.

Run R12
-------

Run R12 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit de1f075 with an empty HOME, 3 hours 16 minutes in all::

    SIGNOFF PASS tabor_bfu: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tabor_bfu_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    signoff: every step passed, each configuration with the verdict above

Release 1.2 gave R8's figures again (setup +48.4 ps, hold +10.7 ps,
78.94 mW). ECO 1 was built with the same patch as X6 (1,965 cells, 144
registers, 1,061 removed) and the layout of X8 (1,417 repair cells, 170
start cells resized, none moved, 7,175 nets rerouted), and its own
checks, the project's equivalence check, the views, the picture and the
grant path report passed on its database; the clock report names commit
de1f075. The lock check does not apply in a clone without the locked
copies beside it, and ``make ci`` runs it. The run wrote the ECO's new
figures to ``runs/signoff.csv`` (setup 0.02033 ns, cell area 20,638.9 um2,
power 79.4157 mW, wire length 1.4903 m); release 1.2's rows did not change.

.. image:: r12-eco1-cells.png
   :alt: Run R12's layout with ECO 1's new cells marked

Not done
--------

* The table above comes from ``scripts/eco_paths.tcl`` and
  ``scripts/eco_paths.py`` run by hand on R11's database, before the make
  target existed. ``make eco-paths`` was not run on R12's database; X8's
  paths after the change come from its sign-off's setup report.
* No stronger drive was tried for a start cell, and no patch was
  restructured: the swaps of X8 closed the paths with the first kind of
  attempt, so the second and third were not needed.
* The estimate of the ECO's own session runs about 15 ps above the
  sign-off's slack; its cause (the sign-off's own copies of the sequential
  libraries and its extraction of the rerouted nets) was not traced.

