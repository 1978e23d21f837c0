First sign-off run
==================

The first whole run of the sign-off command read the first routed layout (clock tree with a 0.2 ns
skew bound, Metal2 at 0.5 in global routing, the ECO stage triggered by timing alone). It took
about 70 minutes, most of it the kit's DRC with the extra rules (4,233 s).

The layout itself came through. Setup, hold, clocks, routing, antennas, DRC and LVS passed, and
sign-off's slack was within 10 ps of the flow's own on the same extraction for setup and 20 to 40 ps
below it for hold.

==========================  ============  =============
figure                      flow (final)  sign-off
==========================  ============  =============
setup, func, slow           +0.71 ns      +0.700 ns
hold, func, fast            +0.10 ns      +0.080 ns
hold, shift, fast           not timed     +0.059 ns
clock skew                  0.13 ns tree  0.205 ns
port skew                   0.10 ns shift 0.112 ns
router violations, DRC      0             0, 0
cell area (macros aside)    856,337 um2   856,337 um2
==========================  ============  =============

Report lines::

    pass   slack        setup_slack_ns 0.700442, hold_slack_ns 0.059476
    pass   drc          black boxes, not checked inside: the three SRAMs (the kit's)
    pass   lvs
    fail   electrical   slew/func/slow_1p08V_125C: 2 pins over; worst u_od/u_interp_g/level[5]$_DFF_PP0_/D
                        2.89 ns (at most 2.507)
                        capacitance/func/slow_1p08V_125C: 4 pins over; worst u_dec/u_linebuf/u_bank1/_284_/Y
                        342.6 fF (at most 300), u_od/u_table_r/rdata[0]$_DFFE_PP0P_/Q 314.5 fF (at most 300)
    fail   structure    2 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, scan_lockup_1_1
    fail   crossings    1481 crossings with no [[crossing]] entry
    fail   bench        BENCH FAIL workload cycle 17: awready 1 and wready 0 differ

Electrical. Six pins broke Liberty's slew and load limits at the slow corner once the wires were
extracted, although the estimates of the global-route stage had met them. The ECO stage ran only on
timing, so it left them. It now also runs when the extracted layout breaks a limit, and repairs with
10% of each limit in hand, and global routing repairs with 15% in hand.

Structure and crossings. The run started before the configuration listed the lockup latches, the
unused AXI address and protection bits and the crossings. Both checks passed alone afterwards.

Bench. Every testbench run stopped at its first AXI access on a check of the bench's own
(awready and wready differ), so bench, coverage, mutants, gatesim, power, ir and the two throughput
goals had nothing to judge. The power grid's drop and the power figures are therefore unmeasured,
and runs/signoff.csv could not be recorded yet.
