=================
Integration notes
=================

The ODC block is a hard macro with a die of 2,759.04 x 1,844.64 um. It sits
between the pixel receiver, the panel transmitter and the frame memory
controller of the timing controller chip, in a die corner with the pad ring to
its north and east. Its port behaviour is specified in the interface
specification (ODC interface behaviour), and its design in the specification
(ODC overdrive frame compressor).


Hand-off views
==============

``make r4-views`` builds every view of the current release, 4.2, from the
final database of its routed layout and writes it to ``build/odc4/views``. The
abstract LEF and the three Liberty files of release 4.2 are also kept in
``views/`` at the top of the repository. Sign-off holds them equal to the ones
just built from the layout, so a changed layout fails sign-off until ``make
r4-views-commit`` has copied the new views there and they are committed.

Releases 1.0 to 4.1 are withdrawn and must not be integrated (section
Sign-off state). Their views stay in ``views/release_1.0/`` to
``views/release_4.1/`` for reference. Release 4.1's layout builds at commit
609f103, and the older ones at commit 9d773e4.

Release 3.1 is release 3.0's layout with its AXI4-Lite handshake registered
by a metal-only ECO, and drops into the same place. Its LEF has release 2.0's
outline, pins and pin shapes (``make r31-lef-pins``). Its Liberty views have
no arc from an input to the five handshake outputs but the clear from
``aresetn``, written as a combinational arc with fall tables alone, so the top
can time the outputs' fall at a reset (``make check-view-arcs``). Release
3.0's views give those outputs combinational arcs from ``s_axi_awvalid``,
``s_axi_wvalid`` and ``aresetn``. Each Liberty view is written from the
parasitics of its own corner.

Release 4.2 is the 125 MHz speed grade of release 4.1 with its AXI slave
mended against a fall of ``aresetn`` between ``aclk`` edges (section Sign-off
state); release 4.1 had mended release 4.0's data faults. It is a new full
layout in release 2.0's outline with the same pins, pin order, macro
placement, supply grid and spare groups, so its abstract has the same outline
and pins, and it drops into the place of releases 2.x, 3.x and 4.x (``make
r4-lef-pins``). Its Liberty views, like release 3.1's, have no arc to the
five handshake outputs but the clock's and the clear from ``aresetn``, and
each is written in a session of its own corner, so the fast view carries the
fast clock-to-output.

==============  ====================================  =======================================================
view            file                                  how it is made
==============  ====================================  =======================================================
GDS             ``odc.gds``                           copy of the final GDS, SRAM macros merged in
netlist         ``odc.v``                             copy of the final Verilog netlist, scan chains stitched
abstract LEF    ``odc.lef``                           the router's abstract, with the grid's obstructions
                                                      redrawn from the straps
Liberty         ``odc_slow.lib``, ``odc_typ.lib``,    one session a corner, from the routed netlist and its
                ``odc_fast.lib``                      parasitics in the functional mode
SPEF            ``odc.spef``                          copy of the final extraction
SDC             ``odc_func.sdc``, ``odc_shift.sdc``,  one session a mode, written after the clock tree
                ``odc_bist.sdc``
pin-order file  ``pin_order_south.txt``               from the final DEF, south edge only
==============  ====================================  =======================================================

The abstract has every signal pin with the shape and layer that the layout
gives it, Metal2 on the south edge and Metal3 on the west edge. Its only supply
pins are the twelve TopMetal2 taps, three per rail on the north edge and three
on the east edge. Metal1 to Metal5 are obstructed over the whole block. On
TopMetal1 and TopMetal2 only the grid's straps are obstructed, with the taps
cut out of them, so the core ring can reach each tap. After writing it, the
flow reads the LEF back and compares it with the layout: the same signal pin
shapes, twelve supply pins that are each a tap, and no obstruction over a tap.

Each Liberty file is written with only its own corner's libraries loaded,
because a session with several corners loaded can give the fast view the slow
corner's clock-to-output times. The constraints are those of the functional mode
without ``set_driving_cell``, which the model would otherwise count into every
arc from the clock port.

======  ================  ================  ================
corner  file              standard cells    SRAM macros
======  ================  ================  ================
slow    ``odc_slow.lib``  1.08 V, 125 C     1.08 V, 125 C
typ     ``odc_typ.lib``   1.20 V, 25 C      1.20 V, 25 C
fast    ``odc_fast.lib``  1.32 V, -40 C     1.32 V, -55 C
======  ================  ================  ================

Each Liberty file opens with a comment that lists the port budgets which the
model assumes, for example pixel inputs at 4.3 ns after the mean ``clk``
arrival at the block's registers. The model leaves out the exceptions on the
crossings between ``tck`` and the core clocks, so it can only be tighter than
the block there.

The kit's extraction rules hold a single model, so the layout has one set of
parasitics, and the one SPEF serves every corner.

Each SDC is written in a session of its own, which reads that mode's
constraints after the clock tree (``clock_tree_built`` set, clocks propagated)
on the slow corner with the extracted parasitics. Our sources compute the port
delays with a helper of the sign-off command, which ties each delay to the
register whose clock arrival is nearest the mean. The written copies keep the
numbers and those reference pins, source no other file and name no path
outside the block, and the flow checks this and reads each one back on the
layout. Sign-off chooses its reference registers afresh at each corner and may
pick another one. On the layout that the committed views come from, the
registers that it and the written SDC chose for ``clk`` are clocked within
5 ps of each other at the slow corner.

The pin-order file must equal ``flow/pin_order_south.txt``, the order fixed at
RTL freeze, or ``make views`` fails.


Placement and pins
==================

The north and east edges carry only the supply taps, and the south and west
edges the signal pins. The block uses every metal layer up to TopMetal2
(signals on Metal1 to Metal5, the grid on Metal5, TopMetal1 and TopMetal2), so
the chip routes nothing over it. The block has no supply ring of its own. The
chip's core ring runs outside it, and the die is the core plus 6.72 um on the
west and east sides and 7.56 um on the south and north.

The south-edge pins are on Metal2 at a pitch of 4.8 um, in this order from the
west end:

====================  ===========================================================  ==========================
group                 pins, in order                                               x from the west edge (um)
====================  ===========================================================  ==========================
pixel in              ``pix_in_valid``, ``pix_in_sof``, ``pix_in_sol``,             66.72 to 191.52
                      ``pix_in_data[0]`` to ``[23]``
memory write          ``mem_wr_valid``, ``mem_wr_ready``, ``mem_wr_addr[0]`` to     959.52 to 1,367.52
                      ``[19]``, ``mem_wr_data[0]`` to ``[63]``
core clock and reset  ``clk``, ``rst_n``                                            1,372.32 and 1,377.12
memory read           ``mem_rd_req_valid``, ``mem_rd_req_ready``,                   1,381.92 to 1,799.52
                      ``mem_rd_req_addr[0]`` to ``[19]``, ``mem_rd_valid``,
                      ``mem_rd_ready``, ``mem_rd_data[0]`` to ``[63]``
pixel out             ``pix_out_valid``, ``pix_out_sof``, ``pix_out_sol``,          2,567.52 to 2,692.32
                      ``pix_out_data[0]`` to ``[23]``
====================  ===========================================================  ==========================

Within each group the bits follow the order of the partner's port (the
receiver, the memory controller or the panel transmitter), so a bus leaves the
south edge as a straight bundle and reaches its partner along the chip's spine
with no two wires crossing. The groups do not interleave, so the bundles also
leave the edge side by side without crossing one another. The order was fixed
at RTL freeze and is written in the pin-order file, which is the reference for
the chip's routing. Sign-off checks that the file rebuilt from every new
layout is unchanged.

The west-edge pins are on Metal3 at a pitch of 3.36 um. From the south-west
corner upwards come the test pins (``tck``, ``trst_n``, ``tms``, ``tdi``,
``tdo``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``) from
y = 67.62 um, then ``aclk``, ``aresetn``, the five AXI4-Lite channels in the
order AW, W, B, AR, R, and ``irq`` at y = 547.68 um.


Clocks
======

========  ===================  ==============================================
clock     release 4.2          what the chip must provide
========  ===================  ==============================================
``clk``   125 MHz (8.0 ns)     the core clock
``aclk``  62.5 MHz (16.0 ns)   from the same source as ``clk`` at half its
                               rate, with every rising edge aligned to a
                               rising edge of ``clk`` at the block's pins,
                               within the pin skew below
``tck``   20 MHz (50 ns)       the test clock, asynchronous to both
========  ===================  ==============================================

Memory BIST runs at the core clock, 8.0 ns. The withdrawn releases up to 3.1
ran at 117.5 MHz (``aclk`` 58.75 MHz).

The block times every path between ``clk`` and ``aclk`` as synchronous, with
one ``clk`` period, from rising edges that meet at its pins. Skew between the
two pins comes straight off the slack of those paths, so the chip's tree must
balance ``clk`` and ``aclk`` to the block's pins, not to its registers. Inside,
the two trees have different insertion delays, and that difference is already
in the block's timing. The chip's skew between the pins may take the worst
slack of those paths in each direction, over the three corners of the func
and bist modes:

=========================  ==========  ===============================================
``aclk`` at its pin        pin skew    bound by
=========================  ==========  ===============================================
later than ``clk``         0.529 ns    hold from ``clk`` to ``aclk``, fast corner
                                       (setup from ``aclk`` to ``clk``: 1.680 ns, slow)
earlier than ``clk``       0.228 ns    hold from ``aclk`` to ``clk``, fast corner
                                       (setup from ``clk`` to ``aclk``: 1.892 ns, slow)
=========================  ==========  ===============================================

The figures are the slack of release 4.2's routed layout with the flow's
extraction (``make check-reset-margin`` prints them), which already holds the
block's own 50 ps of hold uncertainty and its setup uncertainty, so the chip
must keep its skew inside them with its own margin on top. In release 3.0 most registers sit behind one of 136
bank gates inside the block. The gates change nothing at the clock pins, and
the insertion delays below include them. ``tck`` needs no relation to the other two. In the
functional modes it clocks only the TAP, and in scan mode it clocks every
flip-flop through the clock muxes.

Every port budget is timed against the clock as it arrives inside the block,
at the register nearest the mean arrival of all the clock's registers, not at
the clock pin. The table gives the insertion delay at the registers behind the
ports themselves (the first register after each input and the last before
each output), with the spread among them. A chip register on the far
side of an interface must be clocked with that delay on top of the block's
clock pin, for example about 2.2 ns later for ``clk`` at the slow corner. A
chip clock tree that treats each clock pin of the block as a sink with this
insertion delay gets it right. The Liberty views carry the same delays in
their port arcs.

.. include:: tables/port_clocks.rst

The figures come from the routed layout with its extracted parasitics, at each
corner in a session of its own, and each register counts midway between its
early and late arrival. The BIST mode uses the functional constraints, so its
rows repeat the functional ones. The shift rows cover every scan flip-flop,
since ``scan_en`` reaches them all. ``tdo`` is launched on the falling edge of
``tck``, and its register counts from that edge.


Resets
======

===========  ============  =================  ==========================================================
reset        clock         minimum low time   source
===========  ============  =================  ==========================================================
``rst_n``    ``clk``       4 ``clk`` cycles   any source, switching at any time, since both edges pass
                                              the block's own two-stage synchronizer. It must also reset
                                              the memory controller's ports toward the block.
``aresetn``  ``aclk``      2 ``aclk`` cycles  the AXI interconnect's reset, asserted at any time and
                                              released synchronously to ``aclk``
``trst_n``   none          50 ns              the chip's test controller (asynchronous, IEEE 1149.1)
===========  ============  =================  ==========================================================

The three resets may be asserted and released in any combination and in any
order, each held for at least its own minimum. ``rst_n`` takes two ``clk``
cycles to reach the core on each edge. Four ``clk`` cycles cover two full
``aclk`` cycles, which lets the AXI slave see every core reset and end a
pending table access. What each reset does alone is given in the interface
specification, section Resets. In scan mode the block holds the core and AXI
resets inactive, and the tester holds ``rst_n`` steady.

Inside the block the synchronized core reset and ``trst_n`` reach their
registers through planned buffer trees (release 2.0): every core register's
clear is 5 buffers from the synchronizer's gate and every TAP register's 4
from the ``trst_n`` port, with 5.1 ns of recovery slack at the slow corner.

``aresetn`` reaches only asynchronous clears in the AXI slave. As it falls it
clears the slave's access state, its three channel flags, the four registers
behind the five handshake outputs and ``aresetn_q``, so the slave stops at
once whatever the phase of the fall. The rest of the ``aclk`` registers
read those registers only through single flip-flops: ``in_reset`` samples
``aresetn_q`` and resets them synchronously, so the read-write registers hold
their reset values and ``irq`` is low from the second ``aclk`` edge after the
fall, and a register write or table request that meets the fall acts whole or
not at all (specification, section Reset distribution). ``aresetn_q`` loads 1 once
its clear is released, so it rises at the first ``aclk`` edge that sees the
port high. For that the release must be synchronous to ``aclk``: it must
reach ``aresetn_q`` after the removal time of the edge at which the chip's
register launched it, and every clear within the recovery time of the next
edge. The block holds its own path from the pin to the clears within one
``clk`` period, so the chip's path from its ``aclk`` register to the pin has
the other half of the ``aclk`` period, less the skew between them. Removal at
the other clears need not be timed, since at the edge where they are released
``aresetn_q`` still holds their inputs at their reset values. Releases up to
3.0 drive the handshake outputs from ``aresetn`` through logic instead (design
review, RV-13).

The 125 MHz grade keeps the minimum lengths in cycles, so ``rst_n`` must
be low for at least 32 ns (4 ``clk`` cycles), ``aresetn`` for at least 32 ns
(2 ``aclk`` cycles) and ``trst_n`` for 50 ns. The block's own path
from the ``aresetn`` pin is held to one ``clk`` period, 8.0 ns, which leaves
the chip the other 8.0 ns of the ``aclk`` period. The reset ports are timed
for hold and removal as well (design review, RV-18), with a minimum external
delay of 0 ns from the ``aclk`` edge at the pin, so the release of ``aresetn``
must not come before that edge. Only the removal at the slave's clears other than
``aresetn_q``, the first synchronizer stage of ``rst_n`` and ``trst_n`` stay
untimed for hold, each with its reason in the constraints.


Port budgets
============

Each budget is the part of the period that lies outside the block, against
the rising edge of the named clock as it arrives at the block's registers (see
Clocks). For an input, the chip's path from its launching register to the pin
may take up to the external delay after that edge. For an output, the chip's
path from the pin to its capturing register, setup included, may take up to
the external delay before the next edge. Every minimum delay is 0 ns, so an
input must not change before the edge, and a capturing register on the chip
must need no more hold than its own path from the pin provides.

=================================  ========================================  ========  ==========================
interface                          ports                                     clock     external delay
=================================  ========================================  ========  ==========================
pixel in                           ``pix_in_*``                              ``clk``   4.3 ns
pixel out                          ``pix_out_*``                             ``clk``   3.4 ns
memory write and read              ``mem_wr_*``, ``mem_rd_*``                ``clk``   3.8 ns, both directions
AXI4-Lite                          ``s_axi_*``, ``irq``                      ``aclk``  6.8 ns, both directions
TAP (func, bist)                   ``tms``, ``tdi``, ``tdo``                 ``tck``   20 ns (40% of the period)
scan pins (func, bist)             ``scan_mode``, ``scan_en``, ``scan_in``,  ``clk``   3.4 ns (40% of the period)
                                   ``scan_out``
every port but the clocks (shift)  all                                       ``tck``   20 ns (40% of the period)
=================================  ========================================  ========  ==========================

The block's side is timed with 5% on-chip variation and these uncertainties,
which the chip should use on its side too so that the two add up to a period:

=========  =============  ===========
clock      setup          hold
=========  =============  ===========
``clk``    0.25 ns        0.05 ns
``aclk``   0.5 ns         0.05 ns
``tck``    0.25 ns        0.05 ns
=========  =============  ===========

The 125 MHz grade keeps every external delay and uncertainty of these tables in
nanoseconds, since they are the neighbours' delays, so the block's side of
each functional port has 0.51 ns less at 125 MHz (1.02 ns less on
``aclk``). The one exception is the scan pins in func and bist, whose delay
is 40% of the ``clk`` period, 3.2 ns.

``tdo`` changes after the falling edge of ``tck`` and is captured by the chip
on the next rising edge. In the functional modes the scan pins carry no data,
but the last flip-flop of a chain still drives ``scan_out``, so they are timed
against ``clk``, the root of most chains.


Modes
=====

=======  =======================================================  ==========================================
mode     how to enter it                                          clocks
=======  =======================================================  ==========================================
func     ``scan_mode`` = 0 and ``scan_en`` = 0, resets released   ``clk``, ``aclk``, and ``tck`` for the TAP
shift    ``scan_mode`` = 1, set before ``tck`` starts and held    ``tck`` on every flip-flop
         for the whole test. ``scan_en`` = 1 shifts, and
         ``scan_en`` = 0 for one cycle captures.
bist     func, then a BIST start (see Memory BIST)                as func
=======  =======================================================  ==========================================

In scan mode the clock muxes put ``tck`` on both functional clock roots and
the core and AXI resets are held inactive. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``, balanced in length within 5%, with lockup
latches where a chain changes clock root, and shift at 20 MHz. In release 2.0
each chain holds 875 flip-flops (7,000 in all), with two lockup latches, so a
shift of 875 cycles fills every chain. Release 1.2 had 871, 872, 872, 884,
885, 872, 872 and 872, releases 1.0 and 1.1 871 and 872 on each, with 20 of
release 1.1's registers on no chain. The capture
cycle runs on ``tck`` through the functional logic and is timed at 20 MHz
together with the shift paths. In release 3.0 ``scan_en`` also opens the 143
clock gates, so every flip-flop shifts, and in the capture cycle each gate
follows its functional enable: a flip-flop behind a closed gate keeps the bit
that was shifted in, and the tester's expected values must come from a
simulation of the netlist that models the gates. The chains are as in
release 2.0, 875 flip-flops each. The macros are not on the chains and hold
unknown data after power-up, so a flip-flop whose input comes from a macro may
capture an unknown value. The tester must mask those bits.

The TAP follows IEEE 1149.1, with IDCODE (``0x1000_0001``), BYPASS,
MBIST_START and MBIST_STATUS, and has no boundary scan. It has its own
``trst_n``, selects IDCODE after reset and works in every mode. It can be
placed in the chip's scan path or reached through the chip's test controller.


Spare cells
===========

The block carries 32 groups of spare cells for metal-only fixes: two
inverters, two buffers, two NAND2, two NOR2, an AND-OR (``a21o``), an XOR2, a
MUX2 and a scan flip-flop with reset each, 384 cells in all, with their inputs
tied low and their outputs open (specification, section Spare cells). They
are named ``spare_NN_TYPE``, and the spare flip-flops are the only registers
outside the TAP that are on no scan chain. 24 groups lie on a 6 x 4 grid over
the core and 8 over the packer, the store manager and the BIST sequencer. In
release 2.0 the floorplan places them, fixed and dont_touch, before global
placement, and each of the 8 lies within 33 um of a cell of its unit, with 68
to 1,152 of that unit's cells within 100 um. The picture
``doc/images/reset_spares_2_0.png`` shows them with the reset trees. The map
below is release 2.0's; release 1.2's, where an ECO dropped the groups in, is
in ``doc/tables/spare_groups_1_2.rst``. Release 3.1's ECO uses 12 of them, in
groups ``spare_00`` and ``spare_06`` beside the AXI slave: two flip-flops,
two NAND2, four NOR2, the AND-OR of ``spare_00`` and three buffers
(specification, section Release 3.1 ECO). The two flip-flops used are on the
scan chains, and the 30 others stay off them.

.. include:: tables/spare_groups.rst

Memory BIST
===========

BIST runs March C- on all 14 macros at the core clock, in three groups one
after the other. Group A is the encoder's line buffer and rate buffer, group B
the decoder's line buffer and input buffer, and group C the three tables and
the pointer table. A run takes about 15,400 ``clk`` cycles (131 us). Pixels
keep flowing in bypass with the usual latency while it runs.

A run from software goes as follows:

1. Write 1 to ``BIST_CTRL[0]`` with its byte strobe set. Table accesses end
   with SLVERR from then until BIST has finished, and a second start is
   ignored.
2. Wait for ``STATUS.bist_done`` (or its interrupt, with
   ``IRQ_ENABLE[4]`` set), or poll ``BIST_STATUS.done``.
3. Read ``BIST_STATUS[13:0]``. A set bit names a failing macro, and
   ``STATUS.bist_fail`` is set if any is.
4. Clear ``STATUS.bist_done`` and ``STATUS.bist_fail`` by writing 1 to them.
5. Reload all three tables and write 1 to ``TABLES``. BIST leaves test
   patterns in every macro and clears ``tables_loaded``, so the output stays
   in bypass until then, and the first frame after that goes out in bypass as
   well.

A tester without AXI access can run BIST through the TAP instead. It loads
MBIST_START (``0011``) and updates the data register with bit 0 = 1, then
loads MBIST_STATUS (``0010``) and shifts out 16 bits until ``done`` is 1. Each
such update sends one start request, a pulse one ``tck`` period long that
crosses into the core through a two-stage synchronizer. A request that arrives
while ``rst_n`` holds the core in reset or while BIST runs is dropped, so a
tester that sees no ``busy`` within a few captures simply repeats the update.
No TAP reset is needed in between.

=========================  ==========================================  ==================================================
register                   bits                                        meaning
=========================  ==========================================  ==================================================
``BIST_STATUS`` (0x030)    [13:0] fail, [16] done, [17] busy           fail bits per macro, final when done is 1
``STATUS`` (0x008)         [4] ``bist_done``, [5] ``bist_fail``        sticky until written with 1, cleared by ``rst_n``
``STATUS`` (0x008)         [8] ``bist_busy``, [9] ``tables_loaded``    read only
TAP data register          ``{done, busy, fail[13:0]}``                MBIST_STATUS, captured in Capture-DR
=========================  ==========================================  ==================================================

The fail bits are numbered 0 to 3 for the encoder's line-buffer banks, 4 for
the rate buffer, 5 to 8 for the decoder's banks, 9 for the input buffer, 10 to
12 for the tables R, G and B, and 13 for the pointer table. ``done`` rises a
cycle after the fail bits settle, so a reader that sees ``done`` also sees the
final fail bits.


Supply
======

Each rail (VDD and VSS) enters through six TopMetal2 taps at the die edge,
three on the north edge and three on the east edge, where the straps of the
chip's core ring must connect. Each tap must be met by a strap at least as
wide as the tap that covers its whole shape. A TopMetal2 strap 10 um wide
carries 112 mA at 70% of the LEF's DC limit, far more than any tap needs here.

The peak workload is the testbench's workload run, full-motion random-noise
frames of 1920-pixel lines with no blanking, taken over the frames in which
both the encoder and the decoder run. The sign-off command turns its activity
on the final netlist, with extracted parasitics, into the power of every
instance at the typical corner, with the macros' power from their Liberty
models. We then solve the grid with that power, fed at the twelve taps, and
scale currents and drops by 1.25.

The requirement is a static drop of at most 2% of the supply per rail at 1.25
times that power. The chip's drop up to the taps adds to the block's own, so
the chip's grid may take only what the block leaves. The generated table gives,
for each tap, its place, shape and current, and that remaining share.

.. include:: tables/power_taps.rst

.. figure:: images/ir_vdd.png
   :width: 100%

   VDD static drop at 1.25 times the peak workload's power, generated by make
   power-handoff. The power, commit and layout are in the picture.

.. figure:: images/ir_vss.png
   :width: 100%

   VSS static drop, as above.

.. figure:: images/em_vdd.png
   :width: 100%

   VDD current density as a share of 70% of the LEF's DC limit, the largest in
   each 10 um square, with the current at each tap. Generated by make
   power-handoff.

.. figure:: images/em_vss.png
   :width: 100%

   VSS current density and tap currents, as above.

Most of the current enters at the east taps, because the densest logic lies in
the south and those taps are the nearest to it. The worst drop of each rail
lies in the south-west, farthest from every tap.

Memory BIST draws more than the workload, because a macro under test is
accessed on every port in every cycle while the workload run reaches each
line-buffer bank only every fourth cycle. The BIST rows are estimates, in
which each macro of the group draws its Liberty access energy every cycle and
every other instance keeps its workload power. The chip should plan the taps
for the larger of the two loads.


Memory controller
=================

The memory controller has four obligations toward the block, each given
exactly in the interface specification, section Memory interfaces:

- It answers read requests in order.
- It returns the written data for a read requested after the write of that
  address was accepted.
- It keeps the write bandwidth and the read latency within the stated bounds.
- It takes ``rst_n`` as the reset of its ports toward the block and drops
  every unanswered read there.

The frame regions at ``FRAME_BASE0`` and ``FRAME_BASE1`` must be memory that no
other client writes.


Timing generator
================

The block delays every pixel by exactly 7 ``clk`` cycles and never stalls, so
the timing generator next to it delays its sync signals by a fixed 7 cycles.
``pix_out_sof`` and ``pix_out_sol`` come out with each pixel and can be used to
check the alignment.


Software
========

Bring-up
--------

1. Release ``aresetn`` and ``rst_n``, in either order.
2. Program ``FRAME_WIDTH`` and ``FRAME_HEIGHT`` if the panel differs from 1920
   x 720, and ``FRAME_BASE0`` and ``FRAME_BASE1`` if the default regions do not
   suit the memory map. Each region needs 174,080 words.
3. Set ``IRQ_ENABLE`` for the status bits that should raise ``irq``.
4. Write all 256 words of ``TABLE_R``, ``TABLE_G`` and ``TABLE_B`` for the
   current temperature band.
5. Write 1 to ``TABLES``.
6. Write 1 to ``CTRL.enable``.

The first frame after this goes out in bypass, because there is no previous
frame, and the frames after it are overdriven. The same sequence from step 4
applies after every ``rst_n``, since ``rst_n`` clears ``tables_loaded``.

Later, a new ``FRAME_WIDTH`` or ``FRAME_HEIGHT`` between frames, or frames sent
while ``CTRL.enable`` is 0, cost one more frame in bypass. The first frame
accepted after either goes out in bypass and the next is overdriven again
(interface specification, section Overdrive and bypass).

Table reload
------------

When the temperature band changes, software writes the new table words during
vertical blanking, where a table access never displaces a pixel. Each access
takes some tens of core cycles, so the 768 words of a full reload fit well
within one blanking interval. ``tables_loaded`` stays 1 throughout, so a reload
that runs into a frame gives that frame a mix of old and new cells, and any
access that has to displace a pixel shows in ``DISPLACED_COUNT``.

Status and interrupts
---------------------

``STATUS.overflow`` means the memory controller fell behind the write
bandwidth, or frame starts came too close together: a storm of sofs a few
pixels apart, or a fifth frame start while four earlier frames' headers wait in
the rate buffer, which at the write port's minimum bandwidth takes frames cut a
few hundred pixels apart. The lines of that frame from the overflow on are
missing in memory, so the matching lines of the next frame go out in bypass.
``STATUS.starved`` means a read came back too late, or frames came too close
together for the rate buffer's backlog (sofs less than 2,032 cycles plus the
read latency apart at the write port's minimum bandwidth, interface
specification, section Overdrive and bypass), and the rest of a frame went out
in bypass.
``STATUS.framing_error`` points at the input stream, and ``STATUS.displaced``
at a table access outside blanking. Each is sticky until software writes 1 to
it.


Sign-off state
==============

Release 4.2, whose views these notes describe, is signed off by the sign-off
command: its whole run gives SIGNOFF PASS, at the release bars too, with both
goals met (30,672 cells with the spares against 35,000, and 61.164 mW
against 61.3 mW). Two of the project's own checks fail and stand in
``signoff/pending``: the scan capture check, on copies of gates, and the
gate-lead check, on one gate 5 ps over its bound (README, section Status).

Every earlier release is withdrawn and must not be integrated:

==================  ==============================================================
release             why it is withdrawn
==================  ==============================================================
4.1 (``odc4``)      A fall of ``aresetn`` just before an ``aclk`` edge can leave
                    ``CTRL``, ``IRQ_ENABLE`` or a ``FRAME_`` register partly
                    written for one ``aclk`` cycle, so a frame can start with a
                    mixed base, width or height, and ``irq`` can pulse.
4.0 (``odc4``)      A TAP start request held across ``rst_n`` blocks every later
                    start from the TAP. A frame cut short leaves its padding and
                    the next header uncharged to the fullness, so the rate buffer
                    can overflow inside the write port's bound. A frame whose size
                    differs from the previous frame's, or the first after a
                    refused sof, is overdriven from the wrong previous pixels. A
                    fall of ``aresetn`` can start half a transaction.
3.1, 3.0            The same RTL faults as release 4.0 (release 3.0's slave also
                    has paths from input to output ports through logic).
2.1, 1.2            The same faults, in release 1.x's RTL.
1.1, 1.0            The same faults, and those of DR-16 and DR-20: frames can be
                    overdriven from words of another frame after cut frames.
==================  ==============================================================

Some figures in these notes are not judged by the sign-off command at all:

- The BIST rows of the supply tables are estimates from the SRAM Liberty
  models, since the bench's BIST run gives no activity to the power analysis.
  The command judges the drop at the workload's power only.
- The electromigration figures and the tap currents come from our own solution
  of the grid. On the release 1.0 layout its VDD drop at the workload's power
  is the command's 5.35 mV.
- The port clock table uses the flow's extraction. From release 2.0 on that is one
  copy of the parasitics for each corner, scaled as the command scales them;
  up to release 1.2 it was one SPEF for both corners, and the command's
  port-skew figures differed by a few tens of picoseconds. On the release 1.0
  layout the command puts the mean ``clk`` arrival at the port registers at
  the slow corner at 2.099 ns, against 2.076 ns from the flow's extraction.
- Dynamic drop was not analysed.


Refreshing the figures
======================

The generated tables and pictures come from the release 4.2 layout and the
instance powers of its closing sign-off run (release 2.0's spare map stands,
since release 4.2 places the spare groups as release 2.0 does). The commit
and the DEF's checksum are in each caption. After a change of the layout, and
a sign-off run on it that writes the instance powers, one call rebuilds every
one of them::

    make r4-handoff

which runs ``make power-handoff port-clocks`` on release 4.2's build. ``make
r4-image`` draws release 4.2's routed block and its clock gates, copies
included, with their banks.

``power-handoff`` writes ``images/ir_vdd.png``, ``ir_vss.png``, ``em_vdd.png``,
``em_vss.png`` and ``tables/power_taps.rst``, and ``port-clocks`` writes
``tables/port_clocks.rst``. Both read the layout from ``$(BUILD)`` (the
routed database, DEF and SPEF). The grid step stops unless the instance powers
name exactly the layout's instances and cells. The four grid solves take about
a quarter of an hour.
