Release 4.1
===========

Release 4.1 is release 4.0's 125 MHz grade with five defects of the RTL
mended, laid out anew with release 4.0's flow in release 2.0's outline, pins,
macros, grid and spare groups (design ``odc4``). Releases 1.0 to 4.0 are
withdrawn, since their RTL carries the same defects. The figures below come
from the layouts built in the working tree and the sign-off command's checks
on them (runs table, rows 46 to 48); the closing run on a clean clone of the
release commit, row 49, built the same final layout.

Sources
-------

Release 4.0 built its RTL, bench, model and unit benches by patching release
3.0's RTL and release 1.0's bench with the patches of releases 1.1, 1.2 and
3.1. Those copies are now committed in ``rtl3/``, ``tb/``, ``model/`` and
``tests/unit/``, so the release builds from committed files. The bench passed
all twelve runs on the folded sources before any mend. The withdrawn
releases' patches no longer apply on top of them, and their make targets stop
with the commit at which they run, 9d773e4.

Mends
-----

Each mend has a test that fails on release 4.0's RTL and passes on release
4.1's (verification plan, section Checks seen failing):

==============================  ==========================================  ========================
defect                          change                                      test
==============================  ==========================================  ========================
TAP start request held across   every Update-DR of MBIST_START with bit 0   tap run
``rst_n``                       = 1 sends a pulse one ``tck`` period long
cut frame's padding and next    a cut is charged like a frame end, while    frames and overflow runs
header not charged to F         the abort is in the quantize stage
size change overdriven from     such a frame goes out in bypass and the     frames run
the wrong pixels                decoder restarts at it
first frame after a refused     a refused sof is remembered until the next  regs run
sof overdriven from an older    accepted one, which goes out in bypass
frame
half a transaction started by   ``aresetn`` reaches only the clears of the  ``make check-reset-reach``
a fall of ``aresetn``           slave's state, flags, handshake registers
                                and ``aresetn_q``
==============================  ==========================================  ========================

The first failing line of each on release 4.0's RTL::

    BENCH FAIL tap cycle 5770: start after a request raised in rst_n: BIST not busy 2131 cycles after a TAP start (MBIST_STATUS 0000)
    BENCH FAIL frames cycle 66661: frame 1 of 265 pixels: header at 2a800 is 0000000000001472, its own F is 5344
    BENCH FAIL frames cycle 74271: frame 24 pixel 0 (line 0 x 0): out 76fd35, model 5adb60, in 5adb60, bypass expected
    BENCH FAIL regs cycle 719237: frame 7 pixel 0 (line 0 x 0): out 892003, model 683707, in 683707, bypass expected
    reset reach aresetn: FAIL, the port reaches 53 pins that are not clears

No port-level run can fail on the fifth, since a zero-delay simulation sees
the fall at every register at once; the reset reach check walks the netlist
from the port instead, and passes on release 4.1's synthesized and routed
netlists with the ten clears alone.

On the long case of the cut frames, 1920x720 noise frames each cut 1,427
pixels into the third line with the write port stalling 496 cycles and then
taking one word every 8 cycles, release 4.0's RTL set ``STATUS.overflow`` in
the 51st frame, and release 4.1's ran 200 frames without it (a scratch bench
outside the repository). The table access takes one ``aclk`` cycle more on
the AXI side, so the reload run's displaced pixel comes 19 core cycles after
its request instead of 17.

Constraints
-----------

``aresetn`` now reaches only clears. Removal from it is timed at
``aresetn_q``, which decides the release edge, and untimed at the slave's
other nine clears, with the reason in ``flow/release_4.0/func.sdc``. The
sign-off command's constrained check refused ``trst_n`` in shift mode once its
removal was cut (a port timed for setup with its hold cut and no bound of its
own), so the shift file of the grade, ``flow/release_4.0/shift.sdc``, counts
it from the ``tck`` edge and bounds it to one core period, as func does. The
reset margin check saw -2.167 ns of removal from ``trst_n`` in shift mode on
release 4.0's layout before that.

The reset margin check read -0.272 ns of removal at ``aresetn_q`` at the fast
corner in its first version, which read the constraints before marking the
tree as built, so that ``aresetn``'s budget counted from the clock's edge
rather than its mean arrival at the registers. With the tree marked, as in
the flow and the sign-off command, the same path has +0.250 ns.

Clock tree
----------

The new RTL moved the banks of the overdrive unit and the encoder, and a
single probe tree no longer found every gate that the final tree leaves near
its bound. The probe now runs in rounds, each building the gates chosen so far
ahead of the tree builder. Each idea was judged on the routed layout with
``make r4-gate-leads-check``, and the promising ones by the sign-off command's
power and electrical checks:

============================================  =====  ======================================  ================
layout                                        built  largest routed lead                     sign-off
============================================  =====  ======================================  ================
one round, margin 0.05 ns (release 4.0's)     6      0.801 ns, ``u_od/u_clock_gate``         not run
                                                     ``/u_icg_clone7``
two rounds                                    7      0.751 ns, ``u_enc/u_group/u_gate_       not run
                                                     decide/u_icg``
four rounds (first closing run, f9e800d)      9      0.668 ns                                61.205 mW; fanout
                                                                                             9 at clone7's root
leaf groups widened to eight at most          10     0.747 ns, clone7                        not run
two roots for clone7's nine leaves            10     0.840 ns, clone7                        not run
leaf groups held to eight by halving          7      0.716 ns, ``u_od/u_table_b/u_gate_      not run
                                                     rdata/u_icg``
the same, margin 0.06 ns                      19     0.831 ns, clone7                        not run
the same, margin 0.08 ns                      43     0.692 ns                                61.537 mW, over
                                                                                             the goal
margin 0.05 ns, tables' read-data gates       14     0.744 ns, clone7                        61.125 mW, pass
always built (release 4.1)
the same, and clone7 always built             15     0.748 ns, clone7                        not run
============================================  =====  ======================================  ================

The first closing run on f9e800d failed the sign-off command's electrical
check alone: the root buffer of clone7's subtree drove nine leaves, one over
the kit's fanout limit, because the bank's 25 clock pins lie around the three
table macros and the 150 um leaf span cut them into nine groups. The leaf
groups are now held to eight by halving the budget with each cut. That bank
stays the hard one: its registers are far apart, so a subtree built ahead
has long wires from the root to its leaves, and the tree builder's own
subtree leads by 0.66 to 0.80 ns depending on the clusters around it. The
tables' read-data gates rose by 0.1 ns from the probe to the routed layout,
beside their macros, so they are always built ahead. A margin that met every
lead cost more power than the goal allows, so release 4.1 keeps the 0.05 ns
margin, and clone7 leads by 0.744 ns, 0.044 ns over the bound, with 2.659 ns
of gating setup slack (listed as open). Every port-driven gate leads by no
more than in release 3.0.

The final tree, from ``make r4-gate-timing``, ``make r4-gate-leads-routed``
and ``make r4-hold-origins`` at the slow corner in func mode, against release
4.0's closing build:

====================================  ===================  ===================
figure                                release 4.0          release 4.1
====================================  ===================  ===================
gates (bank, unit)                    369 (281, 88)        350 (262, 88)
gate subtrees built ahead             4                    14
lead over the bank, largest           0.698 ns             0.744 ns
registers on bank gates, clk          2.172 to 2.828 ns    2.302 to 2.828 ns
skew of bank registers, clk           0.427 ns             0.284 ns
``aclk`` registers                    1.618 to 1.835 ns    1.254 to 1.476 ns
gating setup, worst                   +0.463 ns            +0.444 ns
gating hold, worst (fast)             +0.226 ns            +0.286 ns
hold buffers (SRAM inputs)            3,096 (1,642)        3,433 (1,822)
hold buffers to register data         454                  473
====================================  ===================  ===================

The worst gating setup is ``pix_in_valid`` into
``u_enc/u_pack/u_gate_sweep_line`` as before, and the worst gating hold is the
new ``strobe_write`` register into the slave's unit gate. The skew across the
bank registers fell back near release 3.0's 0.269 ns, while the routed repair
put 180 more hold buffers on the SRAM inputs, where the macros' hold time
follows the input slew.

Reset margin and the clocks' pin skew
-------------------------------------

``make check-reset-margin`` on the routed netlist with the flow's extraction
(ns; shift mode holds the core and AXI clears by case analysis and leaves
``trst_n``'s removal untimed):

=====  ======  ===============  ===============
mode   corner  recovery         removal
=====  ======  ===============  ===============
func   slow    +4.511           +0.662
func   typ     +5.656           +0.393
func   fast    +6.302           +0.251
shift  slow    +6.854           none timed
shift  typ     +7.284           none timed
shift  fast    +7.523           none timed
bist   all     as func          as func
=====  ======  ===============  ===============

Recovery is timed at 6,832 of the 7,109 clear pins in func and bist, and
removal at 6,745 (the rest are the untimed removals above, and spares and
registers whose clear is tied). The worst removal is at ``aresetn_q`` from
``aresetn``, 11 ps over the floor of 0.24 ns at the fast corner; the worst
recovery is a core clear from the synchronizer (``u_od/u_table_b/rdata[29]``).
The same runs give the worst slack between ``clk`` and ``aclk``: setup
1.172 ns (slow) and hold 0.697 ns (fast) from ``clk`` to ``aclk``, setup
1.181 ns (slow) and hold 0.247 ns (fast) from ``aclk`` to ``clk``. So
``aclk`` may reach its pin up to 0.697 ns after ``clk`` and up to 0.247 ns
before it, as the integration notes give.

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of the release commit
2d0dec0 (runs table, row 51) built release 4.1 from RTL to its views in
70 min 31 s, and the sign-off command passed it (SIGNOFF PASS odc4: 30
passed), at the release bars too (``--release``: SIGNOFF PASS odc4: 31
passed): 61.125 mW (clock network 10.39, registers 24.45, logic 9.89, macros
16.40) against the goal of 61.3 mW, 30,327 cells with the spares, 52.16%
utilization, 0.355% static drop (4.27 mV). Worst slack by mode and corner,
the sign-off command's figures (ns):

=====  ======  =======  ======  ======  =======  ======
mode   setup                    hold
-----  -----------------------  -----------------------
       slow    typical  fast    slow    typical  fast
=====  ======  =======  ======  ======  =======  ======
func   +0.284  +1.636   +2.300  +0.348  +0.203   +0.115
shift  +4.168  +4.396   +4.538  +0.348  +0.203   +0.115
bist   +0.284  +1.636   +2.300  +0.348  +0.203   +0.115
=====  ======  =======  ======  ======  =======  ======

The worst setup path is an SRAM read, ``u_enc/u_linebuf/u_bank3/u_ram`` into
``b_rdata[12]``, the grade's floor as in release 4.0. The worst hold is a
decoder staging register into the input buffer's data pins
(``u_dec/u_fetch/staging[48]`` to ``u_dec/u_inbuf/u_ram/A_DIN[16]``) at the
fast corner. Clock skew by the command's figure is 0.423 ns, latency
3.001 ns, clock slew 93 ps.

The project's own checks passed but three: the scan capture check (of 350
gates 349 seen with the enable high and 337 holding a changed input, its
solver and the gate-level simulation disagreeing on copies of gates, as in
release 4.0), the scan shift faults, whose good netlist is the failing one,
and the gate-lead check on ``u_od/u_clock_gate/u_icg_clone7`` (0.744 ns).
The reset margin and reset reach checks, with their failing cases, the port
paths, view arcs, the routed equivalence with the copies folded, the LEF
pins, the MBIST unit bench and the mutant proofs passed. Mutants: 29 of 30
and 17 of 20 caught; 17, 98 and 106 survive, and 95 is proved to change no
output by ``make mutant-proofs-r4``.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 2d0dec0 in
11 min 36 s, beside the closing run, and on f9e800d in 10 min 29 s.

Not checked: no port-level simulation shows the ``aresetn`` fault (the
reset reach check stands in), the missing-sol path of the cut charge is not
compared with a coder, dynamic drop is not analysed, and the BIST groups'
supply figures are estimates.
