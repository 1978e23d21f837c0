Release 2.0
===========

Release 2.0 is a new full layout of release 1.2's RTL (design ``odc2``,
``flow/release_2_0.mk``). The function, bench, outline, pins, supply taps and
grid stay as they were. The layout is timed at the sign-off command's
parasitic corners, the resets get planned trees, the spares are placed with
the floorplan, and cells and power are recovered where release 1.2's
breakdown showed them. The release commit is e408f4e, and the figures of the
closing run are from ``make signoff`` on a clean clone of it (runs table,
row 26).

Release 1.2, measured first
---------------------------

These tables come from release 1.2's closing build (commit 22fc730, its
``make signoff`` and the sign-off command's run on it), before any layout
change, by the scripts named in each heading.

Flow against sign-off, ``flow/scripts/slack_table.py``::

    mode   corner           setup, flow  setup, sign-off  difference (ps)  hold, flow  hold, sign-off  difference (ps)
    func   slow_1p08V_125C       +0.387           +0.180             -206      +0.356          +0.379              +23
    func   fast_1p32V_m40C       +1.159           +1.167               +9      +0.126          +0.120               -6
    func   typ_1p20V_25C                          +0.886                                       +0.212
    shift  slow_1p08V_125C       +3.074           +2.988              -85      +0.356          +0.379              +23
    shift  fast_1p32V_m40C       +3.968           +3.991              +23      +0.126          +0.120               -6
    shift  typ_1p20V_25C                          +3.640                                       +0.212
    bist   (as func)

The flow timed nominal parasitics and no typical corner. Its 206 ps of
optimism at the slow corner is RV-8 (design review).

Power at the typical corner on the peak workload, ``flow/scripts/power_units.py``
(mW; a cell driving a clock is clock network, a register is sequential, the
rest is logic, and leakage is inside each group):

=============  ======  =====  =========  ======  ======
unit           macros  clock  registers  logic   total
=============  ======  =====  =========  ======  ======
u_enc           2.900  6.816     18.434   5.799  33.949
u_dec           3.302  4.995     11.976   3.239  23.512
u_od            9.236  1.534      4.220   1.956  16.946
u_sm            0.001  0.311      0.746   0.039   1.097
other units     0.000  0.148      0.138   0.108   0.395
several units   0.000  0.509      0.000   0.174   0.684
all            15.439 14.314     35.514  11.316  76.583
=============  ======  =====  =========  ======  ======

Buffers and inverters by origin, ``flow/scripts/buffer_origins.py`` (19,654 of
55,953 placed cells):

===================================  =====  =====  ===========  ======  =====
origin                               clock  reset  scan enable  other   all
===================================  =====  =====  ===========  ======  =====
clock tree                            1279      0            0       0   1279
hold repair                              1      0            1    2305   2307
timing rebuffering                       0   1470         1263    4940   7673
fanout repair                            0    112           20     574    706
slew, capacitance and length repair      1    109            2     171    283
ports                                    0      1            1     361    363
ECO cells, spares, remap                 0      0            0    1418   1418
synthesis                                1      0            0    5624   5625
===================================  =====  =====  ===========  ======  =====

Reset trees, ``flow/scripts/reset_depth.py``: the core reset reached 6,717
clears through 1,597 buffers, 1 to 39 deep, with two more roots made by the
ECOs (20 and 5 clears); ``trst_n`` reached 78 TAP registers through 23
buffers, up to 10 deep; 68 buffers and inverters, up to 13 in series, stood
between tie cells and the reset pins of registers without a reset. Worst
recovery 1.815 ns (func, slow) and removal 0.238 ns (func, fast), against
1.846 and 0.238 ns in release 1.1.

What was changed, and why
-------------------------

- Parasitic corners (RV-8). The estimates take the RC values with
  capacitance x1.12 at the slow corner and x0.88 at the fast one, as sign-off
  extracts them; extraction writes a copy of the parasitics for each corner
  with that scale in its header, and the routed repair and final report time
  slow, typical and fast. The kit's min and max rule files were read too, but
  sign-off times the flow's rules with this scaling, so the flow follows it.
- Reset trees (DR-21). A high-fanout step after global placement builds a
  balanced tree of fanout 8 (section Reset distribution of the
  specification), dont_touch, with one x16 buffer at the root. Reset pins
  that timing-driven placement had tied through buffer chains go straight to
  their tie.
- Spares (DR-24). The floorplan places the 32 groups, fixed and dont_touch,
  before global placement.
- Synthesis at high effort. Medium effort left an inverter on most enable
  multiplexers (7,169 inverters); high effort gives 38,685 logic cells
  against 40,034 on the same RTL.
- Clock trees of x2 to x8 buffers with edges up to 0.15 ns at the slow
  corner. Release 1.2's tree had 438 x8 and 75 x16 buffers at 65 ps edges
  (typical) where 150 ps are allowed. In a placed trial the clock group fell
  from 16.8 to 12.6 mW by the estimate; a tree of x2 and x4 only reached 3.5
  ns of latency and 393 ps of skew and was dropped.
- Hold margins of 0.05 ns before routing and 0.06 ns in the routed repair, in
  place of 0.1 and 0.12, since the routed timing now agrees with sign-off.

Layouts
-------

============================  ===============  ========  =======  ========  ======  =========
layout (runs table row)       stage            setup     hold     power     cells   note
============================  ===============  ========  =======  ========  ======  =========
22 first, medium synthesis    global route     +0.56     +0.10                      flow, slow x1.12
23 high effort, x2-x8 tree    6 checks         +0.645    +0.102   72.55 mW  38,685  3,199 hold cells
24 hold margins 0.05/0.06     6 checks         +0.640    +0.048   72.38 mW  38,685  2,116 hold cells
25 reset root buffer, ties    6 checks         +0.642    +0.058   72.34 mW  38,685  2,047 hold cells
26 closing, clean clone       whole            +0.642    +0.058   72.34 mW  38,685
============================  ===============  ========  =======  ========  ======  =========

Rows 23 to 25 were judged by the sign-off command's size, placement,
electrical, slack, clocks and power checks. Row 24 put sign-off's worst hold
on the shift mode's port paths (+0.048 ns, ``mem_rd_req_ready``), which the
flow saw 28 to 52 ps better; row 25 changed only the reset trees and ties and
came out at +0.058 ns.

Release 2.0, closing run
------------------------

Flow against sign-off::

    mode   corner           setup, flow  setup, sign-off  difference (ps)  hold, flow  hold, sign-off  difference (ps)
    func   slow_1p08V_125C       +0.637           +0.642               +5      +0.252          +0.252               +0
    func   fast_1p32V_m40C       +1.267           +1.268               +1      +0.079          +0.079               -1
    func   typ_1p20V_25C         +1.044           +1.046               +2      +0.145          +0.144               -1
    shift  slow_1p08V_125C       +3.046           +3.188             +142      +0.252          +0.252               +0
    shift  fast_1p32V_m40C       +3.995           +4.067              +71      +0.079          +0.058              -21
    shift  typ_1p20V_25C         +3.647           +3.745              +97      +0.145          +0.132              -13
    bist   (as func)

In func and bist the flow is within 5 ps of sign-off for setup and 1 ps for
hold. Shift's setup gaps are all on ``trst_n``'s recovery into the TAP, a
path from a port: its input delay counts from the mean ``tck`` arrival, which
the flow's session of nine scenes puts at 2.969 ns and sign-off's session of
shift at the slow corner at 2.824 ns. The hold gaps in shift, within 40 ps,
are port paths of the same kind.

Power (mW):

=============  ======  =====  =========  ======  ======
unit           macros  clock  registers  logic   total
=============  ======  =====  =========  ======  ======
u_enc           2.897  5.017     18.219   5.516  31.649
u_dec           3.301  3.784     11.855   3.179  22.118
u_od            9.223  1.063      4.097   2.221  16.604
u_sm            0.001  0.279      0.739   0.043   1.062
other units     0.000  0.176      0.143   0.100   0.419
several units   0.000  0.341      0.000   0.150   0.491
all            15.422 10.660     35.053  11.209  72.344
=============  ======  =====  =========  ======  ======

The clock network fell by 3.65 mW, and nearly all of the saving is in the
units' trees. The registers fell by 0.46 mW with the clock edges. Logic is
about as before: fewer hold and rebuffering cells, and 2,900 rebuffering cells
still on high-fanout nets.

Buffers and inverters by origin (16,147 of 52,684 placed cells):

===================================  =====  =====  ===========  ======  =====
origin                               clock  reset  scan enable  other   all
===================================  =====  =====  ===========  ======  =====
clock tree                            1213      0            0       0   1213
planned reset tree                       0    979            0       0    979
hold repair                              1      0            0    2046   2047
timing rebuffering                       3      2         1250    5203   6458
fanout repair                            0      0            9     506    515
slew, capacitance and length repair      1      0            0     184    185
ports                                    0      1            1     360    362
spares, remap                            0      0            0     329    329
synthesis                                1      0            0    4058   4059
===================================  =====  =====  ===========  ======  =====

Reset trees: the core reset reaches its 6,742 clears through 966 buffers,
every one at depth 5, from the one synchronizer gate; ``trst_n`` reaches its
78 registers through 14 buffers at depth 4; no buffer stands between a tie
and a reset pin. Recovery and removal, worst per mode (ns):

=====  ========  ========  =======  =======  =============================
mode   recovery  removal   1.2      1.1      note
=====  ========  ========  =======  =======  =============================
func   5.104     0.497     1.815,   1.846,   core reset, slow and fast
                           0.238    0.238
shift  3.188     0.332     2.988,   3.199,   ``trst_n``, slow and fast
                           0.327    0.243
=====  ========  ========  =======  =======  =============================

Other figures of the closing run:

==============================  ==============  ==============
figure                          release 1.2     release 2.0
==============================  ==============  ==============
logic cells, synthesis          40,023          38,685
placed cells (sign-off)         55,953          52,684
cell area (um2)                 892,090         866,394
utilization (sign-off)          53.69%          53.18%
static IR drop, VDD / VSS       0.45% / 0.43%   0.42% / 0.40%
EM, worst supply wire (of 70%)  36%, 52% BIST   27%, 50% BIST
DRC markers, LVS                0, passes       0, passes
scan chains                     871 to 885      8 x 875
clock edge at registers (typ)   65 ps           96 ps
port skew                       0.148 ns        0.170 ns
wire length (um)                3,628,185       3,646,093
==============================  ==============  ==============

The drop and the sign-off figures are the sign-off command's; the EM figures
come from the own grid check at 1.25 times the workload's power (72.3 mW) and
each BIST group's estimated power.

The worst setup path is a port-to-port bound of the AXI slave, and the worst
path between registers is an SRAM read into its capture flip-flop (func,
slow corner, sign-off's report)::

    Startpoint: aresetn (input port clocked by aclk)
    Endpoint: s_axi_awready (output port clocked by aclk)
         1   22.8320    0.0597    0.0306    0.0306 ^ aresetn (in)
         2   19.2734    0.0796    0.1548    0.2945 ^ _1513_/X (sg13g2_or2_2)
         1   11.2954    0.1120    0.2882    0.8250 ^ _1518_/X (sg13g2_and4_1)
         1   20.9747    0.0372    0.1159    1.0669 ^ output13721/X (sg13g2_buf_8)
                                  8.5100    8.5100   max_delay
                                 -6.8000    1.7100   output external delay
                                            0.6421   slack (MET)

    0.6542 u_enc/u_linebuf/u_bank1/u_ram -> u_enc/u_linebuf/u_bank1/b_rdata[15]

The worst hold is +0.058 ns at the fast corner in shift, from ``scan_en`` to
``u_enc/u_framing/s1_data[17]``, a port path.

Targets
-------

Power is 72.34 mW against the target of 73.5 mW: met. Cells are 38,685 by
the sign-off command's figure, and 39,069 with the 384 spare cells, against
the target of 39,000: missed by 69, and listed in ``signoff/pending``. Three
attempts went at the cause, the enable multiplexers:

- High synthesis effort maps them with fewer inverters: 40,034 to 38,685.
- Clock gates in place of the multiplexers: synthesis takes no register
  enable for a gate ("no enable can be taken"), with the register policy
  that keeps every register of the RTL and without it.
- An area goal, maximum effort, four tries, more forms and four other seeds
  each kept the medium-effort netlist (40,034), which the mapper's estimate
  rates better.

Verdicts
--------

``make signoff`` on the clean clone of e408f4e took 84 minutes (65 of them in
the DRC deck), and every own check passed. Its verdict, then that of
``signoff run signoff/odc2.toml --release`` on the same build::

    SIGNOFF OPEN odc2 (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL odc2 (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, levels, faults

The release run's record check found all 21 figures within 2% of
``runs/signoff.csv``, which the first run wrote.

Not checked
-----------

- The spare sites for the packer, store manager and BIST sequencer are fixed
  coordinates from the floorplan. Release 2.0's placement put each group
  within 33 um of a cell of its unit, which was measured once, not by a check.
- The scan-enable nets keep their repair-built trees (1,260 buffers).
- The per-corner copies of the parasitics scale capacitance only, as sign-off
  does; the kit's min and max rule files, which also scale resistance, are
  not used.
