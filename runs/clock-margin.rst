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
