Clock trunk and closure
=======================

Run R3 rebuilt the layout of R2 (commit d0e51c0) from a clean build folder
and ran the whole sign-off on it with the figures recorded. Run R4 is the
same flow after the changes below (commit 9f0e999, RTL of 9e31180), rebuilt
from a clean checkout by ``make signoff``, which also ran the own checks and
the equivalence of the globally placed netlist.

R3 sign-off
-----------

R3 passed 23 checks. The failing lines were::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_clocks.u_reg_mux.u_clock_ao/A2 0.3236 ns (at most 0.32)
    OPEN  slack        32 of 36 items passed
            fail hold/func/FF: -0.00468 ns (at least 0), u_ingress.capture_data[0]$_DFF_P_/QN to u_bank1.write_low[252]$_DFF_P_/SI
            fail hold/shift/SS: -0.038586 ns (at least 0), scan_in[9] to u_host3.slot_data[5][29]$_DFFE_PP_/SI; 14 of 50213 endpoints miss
    OPEN  sdc          24 of 25 items passed
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
    OPEN  drc          3 of 5 items passed
            fail rule/M6.W.2: 472 of 'Max. vertical width of M6 : 640nm' at (110.65, 139.91) ...
            fail rule/V7.M7.EN.1: 70 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (115.86, 58.13) ...
    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught

The own clock report gave gate arrivals spread over 42.3 ps at SS against
20 ps. The tree builder had built the whole clk_core network from the pin,
placed each gate near its region and fed them from different levels of one
tree, so the buffer gate was about 35 ps ahead of the others.

Causes and fixes
----------------

* Gate arrivals. The trunk is now built by the flow's own script: the scan
  clock mux beside the clk_core pin, a BUFx12f beside the mux and two more
  up to the hub at the macro block's east face, where the six gates and
  their enable registers stand together on the trunk's last net. Trees are
  built only below the gates, on the ungated branch and on clk_pcie and
  clk_reg. A first trunk with a buffer every 50 um and no buffer beside the
  mux gave 139 ps at the gates. Without the buffer beside the mux, the mux
  drove the first 75 um itself and the gates came 11 ps later still.
* Insertion delay. With the gates at the hub the regional trees reach
  farther, and the first build had 461 ps at SS. Three causes were read from
  the latest paths. The balancing script rounded every region to the
  nearest stage and so raised the slowest, and later every other region,
  in turn (fixed target, and later no region made later than the slowest).
  The SRAM clock buffers were BUFx4 cells fed over 40 um and loaded by the
  macro's 25 fF clock pin (now BUFx12f beside the pin, fed from the leaf
  nearest to it, which took 20 ps off the latest arrival). Clock nets above
  the leaves now route on M6 and M7, and the trunk at three times the
  minimum width and twice the spacing.
* Hold in shift mode. A stage after the clock tree reads the shift
  constraints and repairs hold at SS and FF, which the func repair never saw
  because func mode holds the scan inputs at 0. With a 15 ps margin the
  scan_in[2] link still missed by 3.0 ps at SS after routing, so the margin
  is 40 ps. That version repaired the links between flops too and stopped
  at its limit of 23,443 buffers, which took the placed instances from
  118,660 to 140,859 (run at commit 48e5c79). Those links run through the
  same trees as in func mode, where the func repair already holds them, so
  the stage now leaves their hold checks out of its own session and adds
  1,000 buffers on the input ports' paths. Sign-off still times every link.
  At placement the worst shift hold went from -58.0 ps to +40.1 ps.
* Hold in func mode. The repair margin is now 20 ps instead of 10 ps.
* Slew. The three scan clock muxes now sit just inside the core above their
  pins, so the select inverter of the clk_reg mux no longer drives a wire
  across the die. scan_clk then met the muxes with no buffer, which the
  port-buffer check failed, so it has a port buffer of its own.
* DRC. The grid joined the M5 straps to the M8 mesh by a stack of vias,
  whose M6 landing took the height of the 1.6 um M8 strap, over the deck's
  640 nm. M7 straps (0.544 um) now carry the mesh down to M6.
* SDC. The scan outputs get a nominal 100 ps output delay in func mode, and
  the configuration a budget of [0, 0.1] ns, which the early run accepts.
* Mutants. The bench now sweeps the first skipped cell of early-tlast frames
  over every buffer cell, tests zero, one and two credits on every ring, and
  reads refetched five-cell copies right behind the writer on host 0.

Before and after
----------------

=================================  ====================  ==================
Figure                             R3                    R4
=================================  ====================  ==================
setup slack, worst corner          +46.3 ps              +35.4 ps
hold slack, worst mode and corner  -38.6 ps (shift SS)    +10.2 ps
sign-off DRC errors                542                   0
clk_reg mux input slew, SS         323.6 ps              within 320 ps
gate arrival spread, SS            42.3 ps               0.4 ps
insertion delay, SS                341.1 ps              343.6 ps
skew, SS                           33.5 ps               31.0 ps
static IR drop, VDD                1.72%                 1.71%
mutants caught                     76.7%                 86.7%
placed instances                   118,660               123,513
standard-cell area                 17,770 um2            18,121 um2
=================================  ====================  ==================

The clock figures of R3 are those of the own checks on R2, whose layout R3
rebuilt.

R4 sign-off
-----------

R4 gave SIGNOFF PASS, with every check passing in both modes at SS, TT
and FF::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=18121 wire_length_um=1.2335e+06 power_mw=76.611 period_ns=0.833
             setup_slack_ns=0.035397 hold_slack_ns=0.010234 ...
    SIGNOFF PASS tabor_bfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutation check caught 26 of 30 drawn mutants (86.7%). The survivors
hold a regional gate enable high (6 and 11), tie a gate's test pin high
(9), or stick the first stage of the clk_reg copy of the core reset (10).
None of them changes anything at the ports within the interface's timing,
and a bench that reads internal enables fails the design check, so they
stand as a known limit of a port-level bench. The static IR drop is 1.71%
on VDD and 1.57% on VSS, an estimate on 3 mW for each SRAM macro.

The own checks on the same database all passed: the clock report, the gate
enables at SS and FF, the cell mix (123,513 placed instances, no SLVT cell,
51.26% routed utilization), the scan shift through all 16 chains and the
four-state run. From the clock report, in ps:

=======  =====  =====  ============  =======  ============  =======
Region   Flops  SRAMs  SS insertion  SS skew  FF insertion  FF skew
=======  =====  =====  ============  =======  ============  =======
ingress  1035   0      335.5         11.3     202.6         16.1
buffer   6597   8      338.7         19.3     203.1         14.4
host0    3890   0      324.8         11.7     195.1         8.3
host1    3890   0      322.0         9.4      192.0         8.2
host2    3890   0      333.7         11.3     196.3         9.0
host3    3890   0      343.6         8.4      205.7         7.2
ungated  165    0      341.8         5.8      204.0         4.6
overall  23357  8      343.6         31.0     205.7         21.9
=======  =====  =====  ============  =======  ============  =======

The six gates see clk_core at 120.7 to 121.1 ps at SS. The equivalence
checker proved the globally placed netlist equal to the RTL.

What is left
------------

* The insertion delay has 6.4 ps of margin at SS. The balancing script
  leaves the regional means up to one stage apart (the host regions near
  322 ps against 343.6 ps for host 3), which is more than the 20 ps that the
  specification's skew split gives this part, while the skew over all
  sinks stays at 31.0 ps.
* The shift-mode hold stage adds 5,543 hold buffers on input and crossing
  paths, which shift mode times on one clock.
* The placed instance count stays about two and a half times the plan's.
* The earlier sighting of a host region clocked after a disable with no
  work was not seen again by a probe over five bench runs.
* The picture ``clock-closure-route.png`` was drawn by ``make picture
  PICTURE_DEF=build/flow/results/asap7/tabor_bfu/base/6_final.def`` from the
  routed DEF, which shows the cells without the wires.
