Clock margin and hold buffers
=============================

Run R4 met every limit, but with little room. Its clk_core insertion delay
was 343.6 ps at SS against 350 ps, the regional means were 21.5 ps apart
against the 20 ps that the specification's skew split gives them, and
15,354 of its 123,513 placed instances were hold buffers. Runs K1 to K5
changed the clock tree, the scan stitching and the repair margins, and
run R5 rebuilt the result from a clean checkout for the release. Clock
figures below are from the project's clock report on the routed database
with the flow's SPEF, without OCV derates.

Causes
------

* Insertion delay. The clock crosses about 400 um from its pin at the
  middle of the south edge to the farthest registers, and every stage on
  the way is an LVT cell. In R4 the trunk (the scan clock mux and three
  BUFx12f) took 121 ps to the hub, the ICGx4 gate 33 to 41 ps, and each
  region's tree four or five BUFx12f stages of 37 to 53 ps. Which region
  was slowest changed from run to run by up to 20 ps with the tree
  builder's clustering, so no single region was the cause.
* Split. The balancing script could only add whole stages of about 25 ps
  at SS, and added one only where a branch lagged by a stage or more, so a
  branch could stay up to 25 ps early.
* Shift-mode hold. The shift stage repaired 2,171 D-pin endpoints and 1,860
  SRAM input pins. Shift mode never loads D (scan_en holds every SE at 1),
  but the timer keeps the SDFH cells' unconditioned default check on D. The
  SRAM pins were repaired to the stage's 40 ps margin, where func mode had
  already met them at 20 ps.
* Func-mode hold. Run H1 (record Func-mode hold buffers of run R4) found
  6,571 of the 9,811 func hold buffers on SI pins, 5,293 of them on scan
  links between two clock regions, which stitching by location made
  wherever the hosts' cells interleave. It also found that 20 ps of repair
  margin is more than the 6 ps that routing moves hold at FF.

Runs
----

=====  =======  ==========================================  =========  =======  =====  ==========  ==========
Run    Commit   Change                                      Insertion  Skew     Split  Func hold   Shift hold
                                                            SS (ps)    SS (ps)  SS     buffers     buffers
=====  =======  ==========================================  =========  =======  =====  ==========  ==========
R4     f563ffa  as released before                          343.6      31.0     21.5   9,811       5,543
K1     77b0caf  D checks off in shift mode, ICGx8DC gates   358.6      37.7     24.7   uncounted   219
                trimmed by size
K2     f3a010e  BUFx16f and BUFx24 in the trees and trunk,  358.2      48.9     29.8   uncounted   254
                trees sized for M6, overshooting stages
                taken out
K3     3832908  every clock cell swapped to SLVT, R4's      283.9      40.3     33.2   uncounted   155
                buffers
K4     beccc70  chains by clock region, stages of 12 ps     306.5      28.6     14.7   3,549       223
                and sizes chosen twice, hold margin 12 ps
K5     39629f0  slews repaired to 10% under the limit       294.9      41.5     25.8   uncounted   200
K6     f52cf0a  balancing stages sized like the roots       290.3      30.7     12.5   3,841       205
K7     d28ceba  BUFx12f scan input buffers                  299.6      27.7     9.9    3,604       173
K8     fb2ab80  a drive buffer beside each scan input       285.1      30.5     15.2   3,908       244
                buffer
=====  =======  ==========================================  =========  =======  =====  ==========  ==========

* K1. With the D checks off, the shift stage added 219 buffers instead of
  5,543, and sign-off (``--only slack,electrical``) still met hold in both
  modes (+8.7 ps, worst over modes and corners). The stronger gate took
  5 to 10 ps off each region before balancing, but a balancing stage behind
  it was 37 ps and made host0 9 ps later than the target, so insertion
  rose.
* K2. BUFx24 cells load the stage ahead of them with their larger input
  pins: the trunk reached the hub at 141 ps instead of 121 ps, and the
  trees had fewer but slower stages. Nothing was gained.
* K3. SLVT took 60 ps off the insertion delay, 18% of it, with 645 cells.
  The ungated branch stayed 30 ps early, because the balancing script still
  waited for a 25 ps lag before adding a stage.
* K4. The balancing script now adds a stage at a lag of 12 ps, takes it out
  again if it overshoots, and chooses stages and gate sizes twice. The
  split fell to 14.7 ps at SS and 8.4 ps at FF. Stitching the chains region
  by region and the 12 ps margin took the func hold buffers from 9,811 to
  3,549, and the placed instances from 123,513 to 111,779. Sign-off met
  setup (+29.9 ps) and hold (+3.8 ps, ing_tdata[447] at FF, an input with
  a zero minimum delay), but one scan link read 320.2 ps of slew at SS
  against 320 ps.
* K5. The slew margin alone did not reach the failing net. Its tree came
  out with the ungated branch 18 ps early, where a BUFx4 stage would have
  passed the target by 9 ps and was taken out, so the split failed at
  25.8 ps.
* K6. Each balancing stage is now sized between BUFx12f and BUFx3, like the
  ungated root, for the mean closest to the target. The split fell to
  12.5 ps. Sign-off met setup (+36.9 ps) and hold (+9.3 ps), but the link
  from scan_in[3] read 351.7 ps of slew: the chain's first flop stood
  248 um from its pin, because the chains now follow the clock regions, and
  repair leaves the scan port buffer (a BUFx2, kept from removal) and its
  net alone.
* K7. The scan input buffers are BUFx12f. The slew was mended, but the
  strong buffer made the path from scan_in[7] so fast that it missed hold
  by 14.3 ps in shift mode at SS, and repair could not add a delay to the
  port buffer's net either.
* K8. The port buffer is a BUFx2 again, and a second buffer beside it, which
  repair may size and buffer, drives the chain. Sign-off
  (``--only slack,electrical``) passed: setup +11.3 ps at SS (a drop
  counter of u_admit), hold +8.6 ps (scan_in[6] in shift mode at FF), no
  slew over its limit. The flow of K8 is the one that run R5 rebuilt.

The tree builder's result moves by up to 20 ps a region from one placement
to the next (the pre-balance means of K3 and K4 differ by that much with
the same clock settings), which the balancing absorbs but the insertion
delay does not.

Run R5
------

Run R5 rebuilt the flow of K8 from a clean checkout of commit f48ab14 with
``make signoff SIGNOFF_ARGS=--record``. Its layout is the same as K8's, to
the instance. The sign-off gave SIGNOFF PASS, 28 checks, both modes at SS,
TT and FF, with the outline goal. The own checks passed on the sign-off's
extraction. The equivalence step of that commit stopped (exit 3) because the
globally placed netlist holds two SLVT logic cells that its library list
left out. Commit 5ac6eeb adds the SLVT libraries, and the checker then
proved R5's netlist equal to the RTL (exit 0). Run R6 rebuilt commit
5ac6eeb from a clean checkout with ``make signoff SIGNOFF_ARGS=--release``:
SIGNOFF PASS under the release bars, 29 checks, the record check finding
its 18 figures equal to R5's, the own checks, the equivalence check and the
views all passing. Every own fault script (own checks 12 cases, hand-off
10, instance table 3, unit picture 4, hold tables 4, placement figures 2)
failed each broken input on R5's layout, as it should.

=================================  =============  =============
Figure                             R4             R5
=================================  =============  =============
insertion delay, SS / FF           343.6 / 205.7  286.8 / 194.2
skew, SS / FF                      31.0 / 21.9    28.4 / 29.0
regional split, SS / FF            21.5 / 13.9    12.3 / 7.5
gate arrival spread, SS            0.4            0.6
trunk, pin to hub, SS              121.0          109.9
setup slack, worst corner          +35.4          +11.3
hold slack, both modes             +10.2          +8.6
func-mode hold buffers             9,811          3,908
shift-mode hold buffers            5,543          244
placed instances                   123,513        111,894
SLVT share of cells                0%             0.6%
static IR drop, VDD / VSS          1.71% / 1.57%  1.70% / 1.55%
power at TT                        76.6 mW        76.0 mW
=================================  =============  =============

R4's clock figures are from the flow's SPEF, R5's from the sign-off's
extraction, as ``make signoff`` now runs the own checks. Times are in ps.
The insertion margin is 63.2 ps at SS against the 25 ps asked for.

Worst paths
~~~~~~~~~~~

``make views`` writes the three worst setup and hold paths of each clock,
mode and corner to ``worst_paths.rst`` in the views folder, with the
report lines of each. Their slacks, in ps, from the router's timer on the
sign-off's extraction (sign-off's own figures differ by up to 3 ps):

======  ========  ======  =================  ==================  ==========================================
Mode    Clock     Corner  Setup              Hold                Limited by
======  ========  ======  =================  ==================  ==========================================
func    clk_core  SS      11.2, 13.2, 15.1   31.8, 32.0, 33.9    setup: a 32-bit drop counter of u_admit
                                                                 (18 cells, 45.8 ps of skew against it),
                                                                 then dma2_tready's port budget. Hold:
                                                                 skew between a bank and u_admit, and
                                                                 inside host 1
func    clk_core  FF      187.5, 190.5,      10.8, 11.3, 11.5    hold: skew of 24 to 27 ps inside host 1
                          191.4                                  and the banks, after repair to 12 ps
func    clk_pcie  SS      89.3, 91.6, 94.8   40.6, 41.0, 41.2    the crdH_tvalid and crdH_tdata port
                                                                 budgets
func    clk_pcie  FF      259.0, 261.2,      9.9, 9.9, 10.4      hold: crd0_tdata[4] with a zero minimum
                          264.2                                  input delay
func    clk_reg   SS      602.8, 613.8,      53.4, 54.6, 55.4    setup: the 833 ps bound of the register
                          616.2                                  port crossing; hold: reg_addr's budget
func    clk_reg   FF      725.1, 728.6,      11.3, 11.4, 12.1    hold: reg_addr with a zero minimum
                          730.6                                  input delay
shift   scan_clk  SS      4,574, 4,592,      31.8, 32.0, 33.9    setup: the lock-up latch's half cycle;
                          6,251                                  hold: the same links as in func mode
shift   scan_clk  FF      4,636, 4,647,      5.8, 8.0, 8.2       hold: reg_ack and reg_rdata against the
                          6,463                                  zero minimum output delay
======  ========  ======  =================  ==================  ==========================================

The worst path of the block, at func SS::

    Startpoint: u_admit.g_drop[16].value[9]$_SDFFE_PP0P_
    Endpoint: u_admit.g_drop[16].value[30]$_SDFFE_PP0P_
                    39.0    3.2  291.2 ^ u_admit.g_drop[16].value[9]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
         5    4.6   75.1  122.6  413.8 v u_admit.g_drop[16].value[9]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
         4    2.6   39.1   59.7  618.6 v _105275_/Y (OR3x1_ASAP7_75t_R)
         4    2.7   39.8   66.2  685.2 v _105278_/Y (OR3x1_ASAP7_75t_R)
                    14.9    0.0 1046.5 v u_admit.g_drop[16].value[30]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                    30.8    2.0 1078.4 ^ u_admit.g_drop[16].value[30]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                          -25.0 1053.4   clock uncertainty
                           22.3 1075.7   clock reconvergence pessimism
                          -18.0 1057.7   library setup time
                                  11.2   slack (MET)

What would be tried next, in order: keep each drop counter's bits on one
leaf of the buffer region's tree (the counter's launch and capture clocks
are 45.8 ps apart with derates, which is all of its loss against R4);
give the dmaH_tready inputs a stronger input buffer and fewer fanout
stages to the 290 output registers; and agree realistic minimum input and
output delays with chip integration for crdH_tdata, reg_addr and the
register port outputs, which the zero minimum delays make the tightest
hold checks at FF.
