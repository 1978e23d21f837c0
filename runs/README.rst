Runs
====

Each row is a layout of the block at the stage it reached. Slack is in ns at the sign-off
command's figures where a sign-off run judged the layout, else the flow's own at the slow
corner (setup) and the worst corner (hold). Overflow is the global route ahead of detailed
routing, in tracks over the reserved capacity. Cell area leaves out the 1,805,069 um2 of macros.
The record says what the run decided. Rows 13 to 18 are ECO layouts of release 1.1 on row 12's
layout, and rows 19 to 21 ECO layouts of release 1.2 on row 18's; row 21 has the sign-off
command's figures. Rows 27 to 29 judge the layouts of rows 26, 21 and 11 again with release 2.1's bench, each
rebuilt from RTL to the same DEF, and row 30 runs the function checks on release 1.1's netlists
from release 1.2's closing build (row 18's layout). Rows 31 and 32 are release 3.0's layout,
row 31 judged by the sign-off command's size, electrical, slack, power, constrained, clocks and sdc
checks (its goals check needs figures of the others), and row 33 judges row 18's layout, rebuilt from RTL on a clean clone, in full. Rows 38 to 45 are release 4.0: row 38 the trial at its
clock tree, rows 39, 41 to 44 the flow's final report with the power check where one was run, row 40
judged in full by the sign-off command, and row 45 the closing run. Rows 46 to 51 are release
4.1: rows 46, 47, 49 and 50 judged by some of the sign-off command's checks, row 48 the first
closing run, which failed the electrical check, and row 51 the closing run. Rows 52 to 54 are
release 4.2: row 52 its first layout, judged by every check of the sign-off command (only rebuilt
failed, its views not yet committed), row 53 the layout of the release judged by four checks,
and row 54 the closing run. Rows 22 to 26 are full layouts of release 2.0; row 22's slack is the flow's
at global route with the slow corner's capacitance, and rows 23 to 25 were judged by six
checks of the sign-off command (size, placement, electrical, slack, clocks and power). Rows 34 to
37 are release 3.1's metal-only ECO on row 32's layout; row 34's slack is the flow's final report
and its DRC column the router's count, rows 35 to 37 have the sign-off command's figures (row 35
from size, structure, placement, antenna, grid, parasitics, electrical, slack, corners, crossings,
equiv, clocks, constrained, exceptions, sdc, frozen, macros, routing, rtl and lvs). The slack of rows 13 to 17 is the flow's final report after extraction (rows 15 and 16:
before their repair), and their DRC column is the router's count where no GDS was checked; row 18
has the sign-off command's figures. Row 19's slack is the repair stage's report after extraction,
before its repair, and its DRC column the router's count after that repair.

===  =======================  ========================  =======  =====  ======  ========  =====  =========  ====================
run  layout                   stage reached             setup    TNS    hold    overflow  DRC    cell area  record
===  =======================  ========================  =======  =====  ======  ========  =====  =========  ====================
1    placed                   detailed placement        -0.16    -0.18  -0.60   n/a       n/a    818,262
2    tree without skew bound  clock tree, no repair     -0.36           -1.95   n/a       n/a               clock_tree.rst
3    tree bounded to 0.2 ns   clock tree and repair     +0.71    0      +0.10   n/a       n/a    848,205    clock_tree.rst
4    Metal2 reserve 0.65      global route              +0.72    0      +0.10   1,363     n/a               global_route.rst
5    first routed             sign-off, whole           +0.700   0      +0.059  56        0      856,337    signoff_1.rst
6    limit margins            sign-off, four checks              0      -0.043  not kept  0                 signoff_2.rst
7    port buffers, LEF vias   sign-off, four checks     +0.404   0      +0.032  1,231     0      869,345    signoff_2.rst
8    Metal2 reserve 0.4       sign-off, whole           +0.385   0      +0.032  67        0      869,336    signoff_3.rst
9    the same, clean clone    sign-off, whole (OPEN)    +0.385   0      +0.032  67        0      869,336    signoff_4.rst
10   routed repair by mode    sign-off, four checks     +0.384   0      +0.133  67        n/a               hold_modes.rst
11   the same                 sign-off, whole (OPEN)    +0.384   0      +0.133  67        0      870,030    signoff_5.rst
12   release 1.0, clean       sign-off, whole (OPEN),   +0.384   0      +0.133  67        0      870,028    signoff_6.rst
     clone                    release bars (FAIL)
13   ECO plan 1, 185          sign-off, whole, stopped  +0.387   0      +0.137  n/a       n/a               eco_1_1.rst
     registers                (equiv fails)
14   ECO plan 2, 246          sign-off, eleven checks   +0.386   0      +0.063  n/a       n/a               eco_1_1.rst
     registers                (equiv fails)
15   ECO plan 3, 1,023        ECO repair, not routed    -1.925   n/a    +0.095  n/a       56                eco_1_1.rst
     registers                clean
16   ECO plan 4, whole cones  ECO edit, routed;         -4.801   n/a    +0.040  n/a       0                 eco_1_1.rst
     copied                   repair stopped
17   ECO plan 5, changed      sign-off, whole but DRC   +0.387   0      +0.124  n/a       0                 eco_1_1.rst
     pins proved              (3 checks fail)
18   release 1.1, clean       sign-off, whole (OPEN),   +0.376   0      +0.111  n/a       0      876,684    eco_1_1.rst
     clone                    release bars (FAIL)
19   ECO 1.2, new cells at    ECO repair, route not     -2.204   -50.8  +0.130  n/a       8,474             eco_1_2.rst
     their registers          closed, stopped
20   ECO 1.2, new cells       sign-off, 24 checks       +0.180   0      +0.120  n/a       0      892,090    eco_1_2.rst
     placed globally          (frozen list fails)
21   release 1.2, clean       sign-off, whole (OPEN),   +0.180   0      +0.120  n/a       0      892,090    eco_1_2.rst
     clone                    release bars (FAIL)
22   release 2.0, medium      global route              +0.56    0      +0.10   not kept  n/a               release_2_0.rst
     synthesis, x16 trees
23   high-effort synthesis,   sign-off, six checks      +0.645   0      +0.102  17        n/a    877,487    release_2_0.rst
     x2 to x8 clock trees
24   hold margins 0.05 and    sign-off, six checks      +0.640   0      +0.048  17        n/a    867,826    release_2_0.rst
     0.06
25   reset root buffers,      sign-off, six checks      +0.642   0      +0.058  20        n/a    866,394    release_2_0.rst
     ties
26   release 2.0, clean       sign-off, whole (OPEN),   +0.642   0      +0.058  20        0      866,394    release_2_0.rst
     clone                    release bars (FAIL)
27   release 2.1: row 26's    sign-off, whole (OPEN),   +0.642   0      +0.058  20        0      866,394    release_2_1.rst
     layout rebuilt, new      release bars (FAIL)
     bench
28   release 1.2 rebuilt,     sign-off, whole (PASS),   +0.180   0      +0.120  n/a       0      892,090    release_2_1.rst
     new bench                release bars (PASS)
29   release 1.0 rebuilt,     sign-off, whole (PASS),   +0.384   0      +0.133  67        0      870,030    release_2_1.rst
     new bench                release bars (PASS)
30   release 1.1, new bench   sign-off, six function    n/a      n/a    n/a     n/a       n/a               release_2_1.rst
                              checks (pass)
31   release 3.0, first       sign-off, eight checks    +0.550   0      +0.076  27        n/a    801,101    release_3_0.rst
     layout, bank gates       (goals not judged)
32   release 3.0, clean       sign-off, whole (PASS),   +0.550   0      +0.076  27        0      801,101    release_3_0.rst
     clone                    release bars (PASS)
33   release 1.1, clean       sign-off, whole (PASS),   +0.376   0      +0.111  n/a       0      876,684    release_3_0.rst
     clone, whole run         release bars (PASS)
34   release 3.1 ECO, scan    ECO routed, final timing  +0.680   0      -0.008  n/a       0      801,101    release_3_1.rst
     enable from tree top     (router's count)
35   release 3.1 ECO, spare   sign-off, 20 checks       +0.674   0      +0.066  n/a       0      801,101    release_3_1.rst
     buffers for shift hold   (pass)
36   row 35, release 3.0's    sign-off, whole (FAIL:    +0.674   0      +0.066  n/a       0      801,101    release_3_1.rst
     bench                    mutants, record)
37   release 3.1, clean       sign-off, whole (PASS),   +0.674   0      +0.066  n/a       0      801,101    release_3_1.rst
     clone                    release bars (PASS)
38   release 4.0 trial,       clock tree, no negative   +0.340   0      +0.05   n/a       n/a               release_4_0.rst
     release 3.0's flow       path
39   4.0, copies for 32       routed, flow's report     +0.322   0      +0.052  not kept  0                 release_4_0.rst
     pins / 300 um
40   4.0, every subtree       sign-off, whole (FAIL:    +0.371   0      +0.053  not kept  0      827,410    release_4_0.rst
     built ahead              goals, record)
41   4.0, probe tree, 32      sign-off, power check     +0.304   0      +0.097  not kept  0                 release_4_0.rst
     pins / 300 um            (62.62 mW)
42   4.0, probe, 48 / 400,    sign-off, power check     +0.369   0      +0.075  not kept  0                 release_4_0.rst
     x16 and x8 cells         (61.93 mW)
43   4.0, probe, 48 / 500     sign-off, power check     +0.146   0      +0.056  not kept  0                 release_4_0.rst
                              (62.08 mW)
44   4.0, probe margin        sign-off, power check     +0.233   0      +0.125  not kept  0                 release_4_0.rst
     0.05 ns, final settings  (60.56 mW)
45   release 4.0, clean       sign-off, whole (PASS),   +0.235   0      +0.106  not kept  0      808,040    release_4_0.rst
     clone of 9d773e4         release bars (PASS)
46   4.1, one probe round     sign-off, slack and       +0.309   0      +0.056  not kept  0                 release_4_1.rst
                              constrained checks
47   4.1, four probe rounds   sign-off, power check     +0.272   0      +0.036  not kept  0                 release_4_1.rst
                              (61.205 mW)
48   4.1, clean clone of      sign-off, whole (FAIL:    +0.272   0      +0.036  not kept  0                 release_4_1.rst
     f9e800d                  electrical)
49   4.1, probe margin        sign-off, power check     +0.228   0      +0.037  not kept  0                 release_4_1.rst
     0.08 ns                  (61.537 mW)
50   4.1, final settings      sign-off, power check     +0.284   0      +0.115  not kept  0                 release_4_1.rst
                              (61.125 mW)
51   release 4.1, clean       sign-off, whole (PASS),   +0.284   0      +0.115  not kept  0      815,166    release_4_1.rst
     clone of 2d0dec0         release bars (PASS)
52   4.2, ``aresetn_q`` on    sign-off, whole (FAIL:    +0.278   0      +0.130  not kept  0      816,030    release_4_2.rst
     the gated clock          rebuilt)
53   4.2, ``aresetn_q`` on    sign-off, four checks     +0.364   0      +0.054  not kept                    release_4_2.rst
     the ungated clock        (61.164 mW)
54   release 4.2, clean       sign-off, whole (PASS),   +0.364   0      +0.054  not kept  0      809,861    release_4_2.rst
     clone of 6645138         release bars (PASS)
===  =======================  ========================  =======  =====  ======  ========  =====  =========  ====================
