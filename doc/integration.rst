=================
Integration notes
=================

The ODC block is a hard macro of about 2,745 x 1,830 um that sits between the
pixel receiver, the panel transmitter and the frame memory controller of the
timing controller chip. These notes cover what chip integration needs to place
it, power it, clock it and bring it up. The port behaviour is specified in
doc/interface.rst, and the design in doc/spec.rst.


Hand-off views
==============

``make views`` builds every view from the final database of the routed layout
and writes it to ``build/odc/views``. The abstract LEF and the three Liberty
files are also kept in ``views/`` at the top of the repository. Sign-off holds
those copies equal to the ones just built, so a changed layout fails sign-off
until ``make views-commit`` has copied the new views there and they are
committed.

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


Placement
=========

The block is placed in a die corner with the pad ring to its north and east.
Its north and east edges carry only the supply taps, and its south and west
edges the signal pins. The block uses every metal layer up to TopMetal2 (signals
on Metal1 to Metal5, the grid on Metal5, TopMetal1 and TopMetal2), so the chip
routes nothing over it. The block has no supply ring of its own. The chip's
core ring runs outside it, and the die outline is the core plus a margin of a
few microns for the pins.

==========  ========================================================================
edge        pins
==========  ========================================================================
south       pixel in at the west end, then memory write, ``clk`` and ``rst_n`` in
            the middle, memory read, and pixel out at the east end (230 pins)
west        AXI4-Lite with ``aclk``, ``aresetn`` and ``irq``, then the test pins
north       three supply taps per rail
east        three supply taps per rail
==========  ========================================================================

The south-edge order follows the bit order of the receiver, the panel
transmitter and the memory controller, so that the spine route to them has no
crossings. It is fixed at RTL freeze and written in the pin-order file, which
is the reference for the chip's routing.


Supply
======

Each rail (VDD and VSS) enters through six TopMetal2 taps, three on the north
edge and three on the east edge, where the straps of the chip's core ring must
connect. Every tap is at least 10 um wide with a full TopVia2 array. At 1.25
times the peak workload's power (about 100 mW at peak) a tap carries about 17
to 25 mA, well under the 112 mA that a 10 um TopMetal2 strap takes at 70% of
the LEF's DC limit. The hand-off includes the current at each tap.

The block's static drop of 2% per rail at 1.25 times peak is measured from
these taps. The chip's drop up to the taps adds to it and must come out of the
chip's own share of the supply budget.


Clocks and resets
=================

``clk`` (117.5 MHz) and ``aclk`` (58.75 MHz) must come from the same source,
with every rising edge of ``aclk`` aligned to a rising edge of ``clk``. The
block times all paths between them as synchronous with one ``clk`` period, so
the chip's clock tree must balance the two to the block's pins. Any skew between
them there is taken from the margin of those paths, which the Liberty view
shows. ``tck`` (20 MHz) is asynchronous to both.

=========  ==========================================================================
reset      connection
=========  ==========================================================================
rst_n      may be asserted at any time, because the block synchronizes both edges,
           and must also reset the memory controller's ports toward the block
aresetn    the AXI interconnect's reset, synchronous to ``aclk``
trst_n     the test reset, from the chip's test controller
=========  ==========================================================================

The minimum low times and what each reset does alone are in the interface
specification, section Resets.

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


Test
====

``scan_mode`` is static and selects ``tck`` on every clock root. The eight
chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` and shift at 20 MHz with
``scan_en`` = 1. All test pins are timed at 40% of the ``tck`` period.

The block's TAP has its own ``trst_n`` and selects IDCODE after reset. It can
be placed in the chip's scan path or reached through the chip's test
controller. ``tdo`` changes on the falling edge of ``tck``.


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

Table reload
------------

When the temperature band changes, software writes the new table words during
vertical blanking, where a table access never displaces a pixel. Each access
takes some tens of core cycles, so the 768 words of a full reload fit well
within one blanking interval. ``tables_loaded`` stays 1 throughout, so a reload
that runs into a frame gives that frame a mix of old and new cells, and any
access that has to displace a pixel shows in ``DISPLACED_COUNT``.

Memory BIST
-----------

1. Write 1 to ``BIST_CTRL`` (or load MBIST_START through the TAP). Pixels keep
   flowing in bypass, and table accesses end with SLVERR until BIST has
   finished.
2. Wait for ``STATUS.bist_done`` (or its interrupt), or poll
   ``BIST_STATUS.done``. A run takes about 15,400 core cycles.
3. Read ``BIST_STATUS[13:0]``. A set bit names a failing macro, and
   ``STATUS.bist_fail`` is set if any is.
4. Clear the status bits by writing them back.
5. Reload all three tables and write 1 to ``TABLES``. BIST leaves test patterns
   in every macro and clears ``tables_loaded``, so the output stays in bypass
   until then. The first frame after BIST also goes out in bypass.

Status and interrupts
---------------------

``STATUS.overflow`` means the memory controller fell behind the write
bandwidth. The lines of that frame from the overflow on are missing in memory,
so the matching lines of the next frame go out in bypass. ``STATUS.starved`` means a read came back too late and the rest
of a frame went out in bypass. ``STATUS.framing_error`` points at the input
stream, and ``STATUS.displaced`` at a table access outside blanking. Each is
sticky until software writes 1 to it.
