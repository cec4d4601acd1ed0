First full pass
===============

Run R1 took the placement of P3 (commit 5cad6e8, RTL of 9e31180) through
the clock trees, timing repair, routing on M2 to M7, fill and GDS, and ran
the whole sign-off on the result in both modes at SS, TT and FF. The own
checks ran on the same database.

Sign-off
--------

The run passed lock, size, design, placement, grid, LVS, macros, crossings,
equivalence, bench, RTL, coverage, parasitics, corners, power, routing,
gate-level simulation, exceptions, constrained, clocks and goals. Routing
ended with no router violations and no antenna violations. The failing lines
were::

    FAIL  structure    6 of 7 items passed
            fail unread_input: 213 unread inputs not listed under [[allow]] what = "unread_input": crd0_tdata[10], ...
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_clocks.u_reg_mux.u_clock_ao/A2 0.3273 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_clocks.u_reg_mux.u_clock_ao/A2 0.3273 ns (at most 0.32)
            fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
    FAIL  slack        31 of 36 items passed
            fail hold/func/TT: -3.7e-05 ns (at least 0), u_ingress.capture_data[0]$_DFF_P_/QN to u_bank1.write_low[252]$_DFF_P_/SI
            fail hold/func/FF: -0.004941 ns (at least 0), u_ingress.capture_data[0]$_DFF_P_/QN to u_bank1.write_low[252]$_DFF_P_/SI
            fail hold/shift/SS: -0.066104 ns (at least 0), scan_in[12] to u_host3.dma_tdata[19]$_DFFE_PP_/SI; 17 of 50213 endpoints miss
            fail hold/shift/TT: -0.051063 ns (at least 0), scan_in[0] to u_ingress.capture_data[16]$_DFF_P_/SI; 27 of 50213 endpoints miss
            fail hold/shift/FF: -0.046026 ns (at least 0), scan_in[0] to u_ingress.capture_data[16]$_DFF_P_/SI; 30 of 50213 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.2943 % (at most 2), 16.1 mV at output1419 (222.723, 110.43)
            error drop/VSS: power.sources: ['M9', 139.86, 27.16] lies on no wire of VSS
    FAIL  sdc          24 of 25 items passed
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 472 of 'Max. vertical width of M6 : 640nm' at (110.65, 139.91) ...
            fail rule/V7.M7.EN.1: 66 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (137.46, 58.13) ...
    FAIL  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught
    ERROR record       0 of 1 items passed
    figures: ... setup_slack_ns=0.045675 hold_slack_ns=-0.066104 power_mw=77.294 die_area_um2=62143 core_area_um2=59999

Causes and fixes
----------------

* Structure. The credit beat's ignored bits, the ignored register address
  and write-data bits were not listed. They are now listed with their
  reasons, and the check passes on its own.
* SDC. The scan outputs had no port budget in func mode. The sign-off
  configuration now gives them the SDC's zero delay.
* IR. The supply points were laid out for the smaller die of P2, so the
  east fifth of the core had no VDD bump and one VSS point missed its strap.
  The bump grid now covers the whole core.
* Port buffers. Timing repair took out 14 of the 16 scan input buffers.
  The stitching now marks them as not to be touched.
* Hold in shift mode. The scan inputs reach the first flop of each chain
  with little more than the port buffer, against a scan_clk tree of about
  300 ps. The hold repair of the flow runs in func mode only, so these links
  stay open. A hold repair in shift mode is still to be added.
* Hold in func mode. One scan link misses by 4.9 ps at FF after routing,
  because the repair's margin was judged on placement parasitics.
* DRC. The M6 width and V7 enclosure errors are spread over the core on the
  5.4 um pitch of the M5 and M6 straps, which points at the power grid's
  via stacks. Their cause is not yet traced.
* Slew. The clk_reg input of its scan clock mux sees 327 ps against
  320 ps. The cause is not yet traced.
* Mutants. Eight of 30 mutants survived, listed in ``tb/pending``.
* Record. No run had been recorded.

Own checks
----------

``make own-checks`` on the same database::

    own checks: FAIL  clock report
    own checks: PASS  gate enables SS
    own checks: PASS  gate enables FF
    own checks: PASS  cell mix
    own checks: PASS  scan shift
    own checks: PASS  four-state control outputs

From the clock report, in ps:

=======  =====  ====
Gate     SS     FF
=======  =====  ====
ingress  152.3  96.5
buffer   108.8  67.8
host0    143.2  87.5
host1    144.3  88.2
host2    144.1  88.0
host3    144.7  88.6
spread   43.5   28.7
=======  =====  ====

Insertion is at most 341.0 ps at SS, and skew over every region with the
SRAM clock pins is 33.1 ps at SS, both within their limits. 99.3% of the
clk_core flops are behind a regional gate. The arrivals at the six
gates spread by 43.5 ps against the limit of 20 ps, with the buffer gate
about 35 ps ahead of the others. No project script balances the gates yet,
and the cause in the built tree is not yet traced. This stays open.

The cell mix counts 112,705 standard cells and 6,379 taps and end caps, so
119,092 placed instances against the plan's 50,000, with no SLVT cells and
50.75% utilization. Every one of the 16 chains shifted 96 bits with no
error, and no control output was unknown after reset in the RTL or the
netlist.

.. image:: first-pass-route.png
   :alt: Routed Tabor-BFU with fill
