Host bands in the east strip
============================

The host pins stand in four bands on the east edge, host 0 northmost, but
in run R4 the placer mixes the four hosts' cells through the middle and
south of the east strip. Host 0's DMA output registers sit 98.9 um from
their pins on average and up to 181 um, and each host region's registers
spread over about 120 x 180 um, so the regional clock trees reach across
each other. Three runs fenced the hosts into their bands with the
placer's regions, each judged after detailed placement against R4's
placement. None was better, and the flow keeps R4's unfenced placement.

Why the placer mixes the hosts
------------------------------

The picture of R4's placement by unit (``r4-units-place.png``, drawn by
``make unit-picture``) shows the four host readers in thin horizontal
stripes that alternate host by host. Every bit of an SRAM's read data
feeds the reader slots of all four hosts, so the timing-driven placer puts
bit n of the four hosts side by side, next to the bank face that drives
it. Host bands instead send each read bit to four places up to 200 um
apart, and they also move each host's control logic away from u_admit,
which it talks to every cycle.

Runs
----

``flow/regions.tcl``, sourced before the first global placement, marks
each synthesized logic cell with the units whose registers it reaches
through logic alone, and fences a host's registers and the logic that
serves that host alone into an inclusive region. The figures come from the
detailed placement (``3_place.odb``) of each run, read by
``scripts/placement_metrics.tcl``, and from the flow's placement report
and global placement log. Slacks are at SS in func mode with ideal clocks.

===========================  =========  =========  ==========  ===========  ==================  ================
Run                          WNS (ps)   TNS (ps)   Routing     Wire         DMA register to     Host registers
                                                   estimate    length (m)   pin, mean / max     spread (um)
                                                   (a)         (b)          (um) (c)
===========================  =========  =========  ==========  ===========  ==================  ================
R4, no fences                -21.2      -46.0      0.99        1.13         98.9 / 181.1        125 x 221
P4, bands from the macros    -372.9     -96,182    8.94        2.01         52.6 / 129.6        105 x 67
P5, DMA registers only       -178.7     -21,153    1.00        1.16         24.2 / 73.0         125 x 229
P6, bands 50 um east         -160.8     -3,681     8.11        1.70         20.3 / 102.2        75 x 67
===========================  =========  =========  ==========  ===========  ==================  ================

(a) Congestion of the worst 1% of the placement's routing estimate, as a
multiple of the target, from the global placement log.

(b) Half-perimeter length of the signal nets.

(c) The mean of the host with the largest mean, and the largest distance
over all four hosts, each host having 291 DMA output registers.

* P4 (commit ac89e55) fenced each host's reader and credit FIFO, 4,178
  registers and about 11,700 logic cells each, into its band, from 20 um
  east of the macro block to the east edge. The placer places each region
  as a problem of its own, so the 4,400 um2 of u_admit, u_regs and the
  bank logic left outside were pushed into the channel beside the macros
  and around the block's ends. The worst paths ran from u_regs and
  u_admit, and the routing estimate reached nine times its target.
* P5 (commit 8376bd4) fenced only the 291 DMA output registers of each
  host into a 12 um strip beside its pins. The registers came within
  24 um of their pins on average, but the host's state and the read
  pointers of u_admit followed them east, and the worst path, from
  u_host0's active flag, missed by 178.7 ps. The host regions stayed as
  wide as in R4.
* P6 (commit 1c2f7ef) fenced each reader and credit FIFO into a band
  from 50 um east of the macro block, which left u_admit its column
  beside the hub. The host regions became 75 x 67 um, but the read data
  had to cross to four bands, the wire length rose by half and the
  routing estimate reached eight times its target.

What was kept
-------------

The flow keeps R4's unfenced placement, and ``flow/regions.tcl`` stays in
the repository with its hook left out of ``flow/config.mk``. The clock
margin that compact host regions were meant to give came instead from the
clock tree itself (Clock margin and hold buffers, run R5). The next thing
to try is in the RTL rather than the floorplan: a return crossbar that
registers each bank's read data once per host band at the bank face,
which the frozen RTL does not allow.
