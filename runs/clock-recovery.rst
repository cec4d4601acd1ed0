Clock recovery trials for release 1.2
=====================================

Release 1.1 (run R7) met timing, but its clk_core tree was 45.7 ps later
than release 1.0's at SS, and its func-mode hold buffers rose from 3,908 to
4,172. This record finds the causes on the databases of R5 and R7 and judges
each fix at the clock tree stage, on R7's own placement, before any layout
was routed. Run R8 then rebuilt release 1.2 from a clean checkout.

How the trials were run
-----------------------

Every trial starts from ``3_place.odb`` of run R7. R7's synthesis netlist is
the one that a clean checkout of release 1.2 builds (same SHA-1), and its
placement is what R8's flow reaches, so each trial is the release's clock
stage with one change. Rebuilding R7's clock stage unchanged (trial C0) gave
the same balancing log, 3,268 hold buffers and 227 shift-mode buffers as R7.

Two kinds of trial were made:

* Tree trials (Q) ran the clock preparation and the tree builder alone in a
  scratch session, with both corners and R7's constraints, and read the tree
  builder's own report of each tree (levels, latency from the gate output,
  SS, placement estimate). The session reproduced R7's and R5's tree step
  figures exactly. Its script was not kept.
* Stage trials (C) ran ``make cts`` and most also ``make gds`` with the
  flow's settings as variables. The own clock report then read the routed
  database with the flow's own SPEF, not sign-off's extraction, which put R7
  about 6 ps later. Trials C4 to C7 and C9 used scratch changes to the tree
  scripts that were not kept (a copy of the buffer region's gate, and other
  feeds of the SRAM clock pins).

Causes
------

**The buffer region's tree.** The buffer region holds 6,597 flip-flops and
the eight SRAM clock pins, and they lie on both sides of the macro block:
the bank write registers to the west, u_admit's 3,358 registers and the
write-side bank registers to the east. Its gate sits at the hub on the
block's east face. In R5 the tree builder drove four BUFx12f from the gate,
then 13 buffers and 123 leaves (three levels, 160.5 to 171.9 ps). On R7's
placement it put a single BUFx8 55 um north of the gate, with five loads,
then five buffers of fanout 1 to 3, 11 buffers and 125 leaves (four levels,
209.5 to 222.2 ps). The sinks are the same registers. What changed is
their place: 674 bank registers now sit in the macro band north and south of
the macros, against 163 in R5, because the readers' added slots took room in
the east strip. The balancing step then delayed every other region to the
buffer region's mean, so insertion rose by about the 45 ps of that level.

**The trunk.** The trunk's non-default rule asked for triple-width wires on
M6 and M7. That width is not in those layers' width table (0.032, 0.16,
0.288 um and up), and the router drew every trunk segment at the minimum
width (DRT-9973, 156 um written as taper in R7 and 158 um in R5). The
trunk's long net read 2,040 ohm and 24 fF in C3, so its wire was as slow as
a plain signal's. A second cause is the hub's load. The DC clock gates
(ICGx2p67DC to ICGx8DC) load CLK with 5.9 fF, against 2.2 fF for ICGx2 to
ICGx5, and which sizes the balancing picks moved the trunk by up to 7 ps.

**The balancing.** The six gates and the ungated root share the hub net,
so sizing one root moves the others. The two fixed passes left a branch up
to 15 ps below the target in C1 (host1 and the ungated branch), and the
ungated branch could not take a stage without passing the target.

**The hold buffers.** Run R7's 4,172 func-mode buffers were 1,998 on SRAM
data pins (buffer to buffer), 1,484 between the input ports and the ingress
registers, 375 from ingress to buffer registers and 236 on scan links inside
the host regions (``make hold-buffers`` on R7). The SRAM pins need 50 ps of
hold at every corner, and the repair placed one to two small buffers on
most of them.

Tree trials
-----------

Buffer region only, SS, placement estimate, from the gate output.

=====  ==============================================  =======  ===========================
Trial  Setting                                         Levels   Latency (ps)
=====  ==============================================  =======  ===========================
Q0     R7 as built                                     4        209.5-222.2
Q1     R5's placement as built                         3        160.5-171.9
Q2     longest stage 100 um                            4        185.0-193.8
Q3     longest stage 125 um                            5        203.4-212.6
Q4     longest stage 150 um                            3        170.0-185.9
Q5     longest stage 175 um                            4        209.5-222.2
Q6     longest stage 200 um                            4        209.5-222.2
Q7     cluster diameter 60 um                          3        176.5-186.9
Q8     cluster size 48                                 4        191.0-200.2
Q9     root buffer BUFx12f                             4        180.5-197.0
Q10    skew limit 28 ps, longest stage 150 um          3        170.0-185.9
Q11    skew limit 20 ps, longest stage 150 um          4        209.4-224.9
Q12    gate copied at the hub, east sinks on the copy  3 and 4  139.1-147.8 and 166.4-173.8
=====  ==============================================  =======  ===========================

The tree builder picks its levels itself, and the level count does not
follow the setting in order. A longest stage of 150 um was the one setting
that kept every other tree as it was (Q7 made a host tree 15 ps slower and
Q9 three of them), so it went into the stage trials. Q5 and Q6 equal Q0, so
the builder's default lies at 175 um or above.

Stage trials
------------

Balancing target is the slowest branch's mean at SS on the placement
estimate. Hold buffers are the func-mode repair's at the tree stage plus
after global routing; shift is the shift-mode stage's. C1 and C2 stopped
after the tree stage.

=====  ================================================  ======  =============  =====
Trial  Change                                            Target  Func hold      Shift
=====  ================================================  ======  =============  =====
C0     R7's flow                                         315.8   3,268 + 904    227
C1     longest tree stage 150 um                         284.9   3,367          208
C2     C1 and one trunk stage                            271.6   3,342          194
C3     C2, balancing to a fixed point, ICGx2, BUFx2      271.6   3,468 + 742    194
C4     C3 with the buffer gate copied (default stage)    281.4   4,111 + 671    406
C5     C4 with BUFx16f trunk buffers                     281.3   3,921 + 790    515
C6     C3, SRAM clock pins on their leaf's feed net      287.3   6,418 + 713    301
C7     C3, SRAM buffers fed a level higher               278.6   1,147 + 667    108
C8     C3 with the hold delay cells HB1xp67 to HB4xp67   271.6   2,200 + 1,102  220
C9     C8 and C7                                         278.6   753 + 1,025    59
C10    C8 with plain gates built and sized (ICGx5 down)  293.5   2,410 + 1,037  255
C11    C3 with plain gates in the balancing only         271.6   3,423 + 861    242
C12    C11 with the hold delay cells                     271.6   2,271 + 995    225
C13    C8 with the trunk on 0.16 um M6 and M7 wires      269.1   2,203 + 1,176  217
=====  ================================================  ======  =============  =====

Routed trials, own clock report on the flow's SPEF (SS and FF in ps).
Insertion and skew are over every clk_core flip-flop and SRAM clock pin.

=====  =====  =========  ============  ========  ========  ====================
Trial  Trunk  Insertion  Skew SS / FF  Split SS  Split FF  Clock report
=====  =====  =========  ============  ========  ========  ====================
C3     102.8  290.1      31.0 / 27.6   12.2      7.7       pass
C4     95.9   293.5      31.2 / 24.4   5.9       9.0       pass
C5     102.1  302.7      35.5 / 29.2   14.7      17.0      pass
C6     99.6   334.6      85.4 / 73.2   22.4      14.8      fail, skew and split
C7     99.4   323.0      91.8 / 72.2   14.1      20.2      fail, skew and split
C8     102.7  288.2      27.7 / 27.3   9.8       7.1       pass
C9     100.3  321.2      90.3 / 71.3   14.5      21.8      fail, skew and split
C10    100.5  320.6      44.5 / 38.5   23.9      13.8      fail, split
C11    100.5  294.2      26.8 / 31.0   9.3       11.0      pass
C12    99.5   297.9      29.1 / 34.3   6.6       9.1       pass
C13    92.8   278.3      27.3 / 26.2   9.5       6.7       pass
=====  =====  =========  ============  ========  ========  ====================

What each trial showed
----------------------

* C1 and C2 took 44 ps off the target. The single trunk stage saved little
  by itself (C3's trunk read 102.8 ps routed, R7's 105.4 ps on sign-off's
  extraction), because the wire, not the buffers, was slow.
* C3's fixed-point balancing brought the split from 18.9 to 12.2 ps, but its
  hold buffers stayed at R7's level.
* Copying the buffer region's gate (C4, C5) gave each half a compact tree in
  the tree trial, but in the stage the east half took four levels again,
  and the chains, stitched by region before the copy existed, now crossed
  between two trees: 4,782 func and 406 shift buffers. Not kept.
* Clocking the SRAMs a level early (C7, C9) removed most SRAM hold buffers,
  and their read paths, at 107 ps of setup slack in C3, could pay for it.
  But a level higher in the tree stands far from some macros, so the pins
  spread over 46 ps and the buffer region's skew reached 91.8 ps, over the
  limit of 80 ps. Connecting the pins to the leaf's feed net without a
  buffer (C6) loaded that net and made them late. Not kept.
* Plain gates unload the hub (C10 to C12), but a plain gate drives the
  buffer region's first long wire more slowly. Built with plain gates
  (C10), that tree took four levels again, and with plain gates only after
  the tree (C11, C12) the buffer region's latest sink came 10 to 13 ps
  later than in C3. Not kept.
* The hold delay cells (C8) cut func hold buffers by 908 at the same clock.
  The platform bars every ``*xp*`` cell, these among them. They are freed
  only from the clock tree on, so the placement stays release 1.1's.
* The trunk on 0.16 um wires (C13) took 9.9 ps off the trunk and every
  region. C13 is release 1.2's flow (commit 1b9cd05).

Not run or not kept
-------------------

* No trial moved registers at placement, such as the bank registers back to
  the macro faces: every trial keeps R7's placement, and the tree fix made
  that unnecessary.
* The trials' own clock reports read the flow's SPEF. Only R8 was read on
  sign-off's extraction.
* The tree trials' session and the scratch changes of C4 to C7 and C9 are
  not in the repository. Their figures come from the logs of those sessions.
