Func-mode hold buffers of run R4
================================

The routed layout of run R4 holds 9,811 hold buffers from the func-mode
repair (9,051 placed with the clock tree and 760 after global routing),
against a plan that budgets hold cells at the SRAM faces only, up to two a
pin. This record, run H1, finds which paths those buffers serve, what in the
clock tree makes those paths short, and what the repair margin
(``HOLD_SLACK_MARGIN``, 20 ps) should be. No layout was rebuilt. The 5,543
buffers of the shift-mode stage are left out.

What was run
------------

``make hold-buffers HOLD_RESULTS=<R4 results>`` at commit 2ebe12a, on the
databases of R4 (commit f563ffa). It lists the func-mode buffers as those of
``6_final.odb`` less the ones new in ``4_cts.odb`` against ``4_1_cts.odb``,
follows each buffer through buffers and inverters to its flop, SRAM pin or
port (a buffer in front of logic takes the endpoint of the worst hold path
through that logic), and times the worst hold path to every endpoint in
three sessions with the func constraints:

* ``4_1_cts.odb`` at FF with parasitics estimated from the placement, as the
  repair saw them,
* ``6_final.odb`` at FF and at SS with the routed SPEF.

A buffer that reaches several endpoints (446 do) is counted with the one of
least slack. A region is the clock branch of the launch or capture
register, as the clock report walks it. Arrivals marked nominal are taken
with the derates removed. ``make hold-buffer-faults`` shows both scripts
failing on a missing SPEF, an unknown buffer, a missing endpoint row and a
wrong count (4 passed, 0 failed).

Where the buffers are
---------------------

============  =======  =========
Endpoint      Buffers  Endpoints
============  =======  =========
flop SI         6,571      4,935
flop D          1,773        618
SRAM data       1,467      1,144
SRAM addr           0          0
SRAM we/ce          0          0
output port         0          0
all             9,811      6,697
============  =======  =========

======================  =======  ============================
Launch to capture       Buffers  Endpoint kinds
======================  =======  ============================
buffer to buffer          1,866  SRAM data 1,467, flop SI 399
input port to ingress     1,587  flop D 1,587
host2 to host3              865  flop SI
host0 to host3              619  flop SI
host1 to host0              498  flop SI
host1 to host3              438  flop SI
host0 to host1              418  flop SI
host1 to host2              398  flop SI
host0 to host2              363  flop SI
ingress to buffer           325  flop SI 225, flop D 100
host2 to host0              302  flop SI
host2 to host1              268  flop SI
36 other pairs            1,864
======================  =======  ============================

By place, 5,917 buffers stand in the east strip (5,769 of them on SI pins),
2,695 within 10 um of an SRAM pin face (1,342 on SRAM data pins, 710 on
flop D and 643 on flop SI pins) and 1,199 in the west strip (976 in front
of the ingress capture registers).

Two thirds of the buffers delay scan links. The library conditions the SI
hold check on SE, but the timer keeps the check when scan_en is held low by
case analysis, so func mode times every link from a QN to the next SI, and
the shift-mode stage leaves these links to the func repair. The chains are
stitched by location within a clock domain, so in the east strip they hop
between the four host regions. 5,293 buffers sit on links between two
regions, 4,402 of them between two host regions.

The SRAM data pins take 1,467 buffers on 1,144 of their 2,048 pins, 0.7 a
pin, well inside the plan's two a pin. The address, we and ce pins need
none. The 1,587 buffers at the ingress capture registers (3.4 a register)
come from the input constraint. The minimum input delay of 0 ps counts from
the register nearest the mean clock arrival, which at FF is a host1
register at 170.7 ps with the early derate, while the ingress register sees
its clock at 212.0 ps with the late derate, and the two share no clock path
for the pessimism credit.

Clock arrivals
--------------

In ps, capture less launch. The derated column is the late capture arrival
less the early launch arrival less the common-path credit, as the hold check
uses it. The last column is the mean slack that the paths would have without
their hold buffers.

=================  =======  ==========  ==========  ==========  ==========  =======
Pair               Buffers  FF nominal  FF regions  FF derated  SS regions  Without
=================  =======  ==========  ==========  ==========  ==========  =======
buffer to buffer     1,866        -2.6         0.0         4.7         0.0      8.4
host2 to host3         865        10.5        10.4        27.9        12.7     -2.9
host0 to host3         619        11.6        11.2        28.9        20.6     -3.8
host1 to host0         498         2.3         2.6        19.1         0.9      6.3
host1 to host3         438        13.9        13.8        31.2        21.5     -5.3
host0 to host1         418        -2.3        -2.6        14.4        -0.9     10.5
host1 to host2         398         3.0         3.4        19.8         8.8      5.5
host0 to host2         363         0.7         0.8        17.5         7.9      7.7
ingress to buffer      325         4.8        -0.1        21.8        -4.2      3.8
=================  =======  ==========  ==========  ==========  ==========  =======

=======  ==============  ==============
Region   FF mean (ps)    SS mean (ps)
=======  ==============  ==============
ingress  196.0           331.5
buffer   195.9           327.4
host0    191.2           319.2
host1    188.5           318.3
host2    191.9           327.1
host3    202.4           339.8
ungated  201.9           338.9
=======  ==============  ==============

A late capturing region explains part of the host links. host3 is 10 to 14
ps later than the other host regions at FF and 13 to 22 ps later at SS, and
the links into host3 carry 1,922 buffers with a mean slack of -3 to -5 ps
without them. The cause is the first stage of the host3 tree. The tree
builder placed the host3 root buffer 112 um (Manhattan) from the gate at the
hub, where the other host roots stand 35 to 73 um away, and that stage takes
33.1 ps at FF against 16.6 to 26.0 ps for host0 to host2.

The late region does not explain the rest. Links between host0, host1 and
host2 differ by -3 to +3 ps in nominal arrival, yet their derated clock term
is 14 to 20 ps, against 5 to 6 ps for links inside one region. Two sinks in
different regions share only the trunk, so the 5% derates act on about 120
ps of unshared tree on each side at FF. Those links need buffers mainly
because of the margin, as their slack without buffers (5 to 11 ps) shows.
The same holds for the SRAM data pins, whose clock is 3.3 ps earlier than
that of their write registers and which would have 7.2 ps of slack without
their buffers.

Hold margin
-----------

The repair times the propagated tree, so it already sees the skew between
regions and the derates. The margin only has to cover what changes after
the repair and what the timing model leaves out.

For the 200 register-launched endpoints of least slack at the repair (all
between 19.9 and 20.3 ps), 127 kept their path to the routed layout. Their
slack changed as follows from the placement estimate to the routed SPEF at
FF, in ps:

==========================  =====  ====  ======  ====
Part                        Least  5%    Median  Most
==========================  =====  ====  ======  ====
slack                       -3.8   -0.5  +0.3    +28.9
capture less launch clock   -3.8   -1.2  0.0     +4.0
hold check                  -2.7   -0.5  0.0     +4.0
data path                   -1.2   -0.4  +0.4    +28.8
==========================  =====  ====  ======  ====

Over all 7,776 endpoints that the repair left below 25 ps and that got no
later buffer, the slack changed by -5.7 ps at worst (-3.9 ps at the 0.1%
point, +0.9 ps median). Paths with more slack change more. The worst func
endpoint of the routed layout at FF ends at 11.8 ps in this timing (15.1 ps
in sign-off). It is a scan link from ingress into the buffer region
(``u_bank0.write_high[2]``), which had 26.6 ps at the tree step and lost
14.8 ps. No repair touched it, and a lower margin would not change it.

The SRAM has a typical-only view. The constraints derate its cell delays by
10%, but its 50 ps hold check is taken as it is (50.0 ps at every data pin
at FF), so a 10% error in the check is 5 ps that nothing covers.

==================================  ==============================================  ============
Cause                               R4 figure                                       Margin
==================================  ==============================================  ============
placement estimate to routed SPEF   -5.7 ps worst on endpoints held by the repair,  6 ps
                                    -3.9 ps at the 0.1% point
skew between regions at FF          timed by the repair, and moves by -3.8 to       0 ps
                                    +4.0 ps with routing (within the line above)
SRAM typical-only view              10% of the 50 ps hold check                     5 ps, SRAM
                                                                                    pins only
==================================  ==============================================  ============

A margin of 20 ps is too large. Flop endpoints need about 6 ps. A margin
of 12 ps doubles that, and would leave the endpoints that the repair holds
at about 6 ps after routing at worst, while the worst endpoint of R4 stays
at 11.8 ps. SRAM data pins need 5 ps more,
which a 10% late derate of the SRAM's hold check in the func constraints
gives at those pins alone, instead of raising the margin everywhere.

Estimated buffer counts
-----------------------

Each endpoint is given whole buffers of the delay that its own buffers have
now (16.9 ps median at FF), enough to bring its slack without buffers up to
the margin. The estimate gives 8,901 buffers at 20 ps against the 9,811
placed, so it reads low by about 10%.

================================================================  =======
Case                                                              Buffers
================================================================  =======
margin 20 ps (as built)                                             8,901
margin 12 ps                                                        5,932
margin 12 ps, SRAM hold check 10% larger                            6,060
margin 10 ps                                                        4,962
margin 20 ps, host3 tree 11 ps earlier at FF                        8,111
margin 20 ps, SRAM clocks 10 ps earlier at FF                       8,612
margin 20 ps, ingress tree 10 ps earlier at FF                      8,671
margin 20 ps, scan links within one region                          6,163
margin 12 ps, host3 tree 11 ps earlier at FF                        5,812
margin 12 ps, SRAM clocks 10 ps earlier at FF                       5,084
margin 12 ps, scan links within one region                          2,486
margin 12 ps, host3 and SRAM clocks earlier, links in one region    1,875
================================================================  =======

Recommended changes
-------------------

* Place the root buffer of each regional tree beside its gate at the hub,
  as the trunk buffers are placed, and let the tree builder start below it.
  That takes about 11 ps off host3 at FF (about 21 ps at SS) and brings it
  to the other host regions, saving about 800 buffers at 20 ps. It also
  lowers the insertion delay, which host3 sets at 343.6 ps at SS, to that
  of the next latest branch once the balancing script runs again.
* Feed each SRAM clock buffer so that the macro clock comes about 10 ps
  earlier than its write registers at FF (about 19 ps at SS), inside the
  40 ps regional spread at both corners. That saves about 300 buffers at 20
  ps and about 850 at 12 ps, and the SRAM read path gains the same time.
  Write setup has the room (grant and steering leave 473 ps at SS).
* Stitch each scan chain within one clock region. That is a scan change,
  not a clock change, but it is the largest single saving, about 2,700
  buffers at 20 ps.
* Making the ingress tree earlier saves little (about 230 buffers), because
  what the input ports gain the ingress to buffer links lose. The 1,587
  buffers at the ingress inputs come from the zero minimum input delay
  counted from a register of another region. A minimum input delay that
  reflects the packet pipeline's own clock-to-output must be agreed with
  chip integration before it can replace them.
* Lower ``HOLD_SLACK_MARGIN`` to 12 ps and derate the SRAM hold check by
  10%. The func repair also holds the scan links that shift mode uses, and
  the shift-mode worst hold slack (10.2 ps at FF in R4 sign-off) can drop
  with the margin, so the change must be judged on a rebuilt layout in both
  modes.

What was not checked
--------------------

No layout was rebuilt with any of these changes, so the counts above are
estimates. The parasitics of global routing, which the second repair pass
uses, were not compared with the SPEF. Shift mode and TT were not timed.
Every endpoint with a hold buffer has at least as much slack at SS as at
FF, so SS decides none of them.
