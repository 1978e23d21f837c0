=======================
ODC interface behaviour
=======================

This document gives what can be seen at every port and register of the ``odc``
block, including the outcome wherever two requests can meet on one address or
resource. The algorithm behind the bitstream, the pipeline and the memories are
in the specification (doc/spec.rst).


Ports
=====

Ports are listed in the order of the module header.

.. list-table::
   :header-rows: 1
   :widths: 34 6 7 8 45

   * - port
     - dir
     - width
     - clock
     - note
   * - ``pix_in_valid``, ``pix_in_sof``, ``pix_in_sol``
     - in
     - 1
     - clk
     -
   * - ``pix_in_data``
     - in
     - 24
     - clk
     - ``{R[23:16], G[15:8], B[7:0]}``
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_sol``
     - out
     - 1
     - clk
     -
   * - ``pix_out_data``
     - out
     - 24
     - clk
     - ``{R, G, B}``
   * - ``mem_wr_valid``
     - out
     - 1
     - clk
     -
   * - ``mem_wr_ready``
     - in
     - 1
     - clk
     -
   * - ``mem_wr_addr``
     - out
     - 20
     - clk
     - 64-bit word address
   * - ``mem_wr_data``
     - out
     - 64
     - clk
     -
   * - ``mem_rd_req_valid``
     - out
     - 1
     - clk
     -
   * - ``mem_rd_req_ready``
     - in
     - 1
     - clk
     -
   * - ``mem_rd_req_addr``
     - out
     - 20
     - clk
     - 64-bit word address
   * - ``mem_rd_valid``
     - in
     - 1
     - clk
     - responses in request order
   * - ``mem_rd_ready``
     - out
     - 1
     - clk
     -
   * - ``mem_rd_data``
     - in
     - 64
     - clk
     -
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz (8.51 ns) in release 3.1 and 125 MHz (8.0 ns)
       in release 4.0
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, both edges synchronized to ``clk``
   * - ``aclk``
     - in
     - 1
     -
     - half the core clock, 58.75 MHz in release 3.1 and 62.5 MHz in
       release 4.0, same source as ``clk``, rising edges aligned
   * - ``aresetn``
     - in
     - 1
     - aclk
     - synchronous, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
       ``s_axi_awprot[2:0]``
     -
     -
     - aclk
     - ``awprot`` is ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     -
     -
     - aclk
     -
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     -
     -
     - aclk
     -
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``,
       ``s_axi_arprot[2:0]``
     -
     -
     - aclk
     - ``arprot`` is ignored
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     -
     -
     - aclk
     -
   * - ``irq``
     - out
     - 1
     - aclk
     - level, registered
   * - ``tck``
     - in
     - 1
     -
     - 20 MHz test clock in every release, asynchronous
   * - ``trst_n``
     - in
     - 1
     -
     - asynchronous TAP reset
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     -
   * - ``tdo``
     - out
     - 1
     - tck
     - changes on the falling edge of ``tck``
   * - ``scan_mode``
     - in
     - 1
     -
     - static: every clock from ``tck``, core and AXI resets held inactive
   * - ``scan_en``
     - in
     - 1
     - tck
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - tck
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - tck
     - chain outputs, wired when the chains are stitched

In functional use ``scan_mode`` and ``scan_en`` are held at 0.


Pixel interface
===============

A pixel is transferred in every ``clk`` cycle in which ``pix_in_valid`` is 1.
There is no ready signal, and the block never stalls the input.

Every valid input pixel comes out exactly 7 cycles later: a pixel presented in
cycle c is presented on the outputs in cycle c+7, with ``pix_out_sof`` and
``pix_out_sol`` equal to its input flags. ``pix_out_valid`` is the input
``pix_in_valid`` delayed by 7 cycles, so gaps in the input reappear unchanged
at the output. This holds for overdriven pixels and for pixels in bypass, inside
and outside frames, and while BIST runs. Pixels presented while the core is in
reset are dropped, and so are pixels still in the pipeline when ``rst_n`` is
asserted.

In a cycle in which ``pix_out_valid`` is 0, ``pix_out_sof`` and ``pix_out_sol``
are 0 and ``pix_out_data`` may take any value.

Framing
-------

Width W and height H are taken from ``FRAME_WIDTH`` and ``FRAME_HEIGHT`` at
each accepted start of frame.

- A frame starts at a valid pixel with ``pix_in_sof`` = 1, which must also have
  ``pix_in_sol`` = 1. The start is accepted when ``CTRL.enable`` is 1, the core
  is out of reset and BIST is not running.
- After it the block expects W x H valid pixels, with ``pix_in_sol`` = 1 on the
  first pixel of every line and on no other pixel.
- Gaps (``pix_in_valid`` = 0) may come anywhere, inside a line, between lines
  and between frames, and may be of any length, zero included.

A framing error sets ``STATUS.framing_error``. The cases are:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - input
     - outcome
   * - ``pix_in_sof`` = 1 before the frame has ended
     - a new frame starts at this pixel, and the old one ends there as if aborted
   * - ``pix_in_sof`` = 1 with ``pix_in_sol`` = 0
     - a new frame starts at this pixel
   * - ``pix_in_sol`` = 1 where no line starts, or 0 where one should
     - the frame is aborted, its remaining lines are invalid in memory, and its remaining pixels go out in bypass until the next sof, which starts a frame normally

A frame cut short by a sof or aborted at a sol is charged at the cut with the
padding of its last line and the next header word (specification, section Rate
control), so the F in the next header counts every bit that the frame left in
the rate buffer.

Valid pixels outside a frame (before the first accepted sof after a reset or
BIST, after the H-th line, or in a frame whose start was not accepted) go out in
bypass, with ``pix_out_data`` equal to ``pix_in_data``. ``pix_in_sol`` = 1 on
such a pixel is no framing error.

Overdrive and bypass
--------------------

The first frame accepted after ``rst_n`` or BIST goes out in bypass, because
it has no previous frame. A later frame is overdriven when all of these hold at
its start: the decoder has the previous frame ready, ``tables_loaded`` is 1 and
``CTRL.force_bypass`` is 0. Two more kinds of frame go out wholly in bypass,
as the first frame does, and the frame after each can be overdriven from it:

- a frame whose width or height, as taken at its start, differs from the
  previous accepted frame's, even where that frame has a pixel at the same
  place
- the first frame accepted after a valid ``pix_in_sof`` that was not accepted
  (with ``CTRL.enable`` at 0, written so or cleared by ``aresetn``), since the
  panel then shows that frame in bypass

For example, after two 990x4 frames and a write of 1173 to ``FRAME_WIDTH``,
the first 1173x4 frame goes out in bypass and the second is overdriven from
it. Neither case sets ``STATUS.starved``.

In an overdriven frame each output pixel is the interpolation of the
specification's section Overdrive, per colour, and a single pixel still goes
out in bypass when its line is invalid in memory, when a table access
displaced it, or when ``force_bypass`` is 1 or
``tables_loaded`` is 0 as it passes. Setting ``force_bypass`` therefore acts
from the next pixel. Clearing it in mid-frame brings overdrive back from the
next pixel only if the frame started overdriven.

Of a run of frames that start in bypass because ``force_bypass`` is 1, the
decoder follows every other one: from the run's first when that frame is one of
the frames above that go out wholly in bypass (the first frame after ``rst_n``
or BIST, a frame of another size, the first frame accepted after a refused
``pix_in_sof``), since the decoder restarts at it, and from the run's second
otherwise. The frame after the run is therefore overdriven from the run's last
frame when the decoder followed that frame (a run of an even number of frames
counted from its second, or of an odd number counted from its first), and goes
out in bypass otherwise; the frame after that one is overdriven.

If the decoder has no pixel ready when an overdriven frame needs one, the frame
has starved. ``STATUS.starved`` is set and the rest of the frame goes out in
bypass. The decoder restarts on the starved frame, so the next frame is
overdriven if the decoder has the starved frame ready at its start, and the one
after it is.

Small frames can starve with no late read. At the write port's minimum
bandwidth a word can wait in the rate buffer for up to 2,032 cycles (the
cap's 12,288 bits and the 3,968 bits of the stall budget at 8 bits a cycle,
specification, section Rate buffer and fullness), and the decoder cannot read a frame's first words before
they have been written. A frame whose sof follows the previous sof by fewer
than 2,032 cycles plus the read latency can therefore starve. Without blanking
that is a frame of fewer pixels (W x H), and smaller frames need blanking to
make up the time. The 1920 x 720 panel is far from this limit.


Memory interfaces
=================

Both memory ports follow the usual valid/ready rules. A transfer takes place in
a cycle where valid and ready are both 1. Once the block raises a valid it holds
it and the payload unchanged until the transfer. The controller may raise and
lower its ready signals freely.

Write port
----------

Each transfer writes one 64-bit word, ``mem_wr_data``, at ``mem_wr_addr``. A
frame's words go out in order of their index i at ``FRAME_BASEr + i``, where r
is the region of the frame (frame k uses region ``k mod 2``). The base is taken
at the start of the frame. Index 0 is the header word. A frame never writes an
index of 174,080 or more. When its stream would reach that index, or when the
rate buffer overflows, the frame's remaining words are not written and
``STATUS.overflow`` is set.

A region belongs to its latest frame from that frame's accepted sof on. Frame
k can still be in the encoder when frame k+2 starts in its region, either
because the rate buffer holds more than a frame (small frames with the write
port at its minimum bandwidth) or because frame k+1 was cut short after a few
pixels. Frame k is then stale. Its words already in the rate buffer are still
written, but the words that it has not yet packed are not, and it may end
without its header if that was not yet packed either. No status bit is set
for a stale frame, because its region already holds a newer frame and nothing
of frame k is read after frame k+2 has started.

A storm of sofs a few pixels apart that overflows the
encoder's internal queue sets ``STATUS.overflow``. The frame being written then
ends as if aborted, and a few frames after it write no word, not even a header,
until a frame starts normally again. A frame never writes another frame's codes.
The rate buffer also holds at most four frame starts. A frame that starts while
four earlier frames' headers wait there writes no word and sets
``STATUS.overflow``. At the write port's minimum bandwidth this takes frames cut
by sofs a few hundred pixels apart. The specification's section Encoder gives
the exact rules.

The controller must give the write port this bandwidth. Over any interval of n
cycles in which ``mem_wr_valid`` is never 0 for more than three cycles running,
it must accept at least ``(n - 496) / 8`` words, rounded down. Three cycles is
the longest gap that the block leaves while words wait in the rate buffer,
whose 32-bit read port refills the 64-bit output more slowly than a controller
that takes a word every cycle. So a stall lasts at most 496 cycles, and in the
long run one word is accepted every 8 cycles, which is 8 bits per pixel at one
pixel per cycle. The bound comes from the 4,096 bits of the rate buffer above the
fullness cap, less 128 bits held in registers.

Read port
---------

A request (``mem_rd_req_valid``, ``mem_rd_req_ready``) carries one word
address, and its response (``mem_rd_valid``, ``mem_rd_ready``) carries the
word in ``mem_rd_data``. Responses come in the order of the requests, one per
request. The block keeps at most 256 requests outstanding. The decoder sleeps
from a core reset until the first frame start is accepted or a BIST run
starts, and ``mem_rd_ready`` is 0 while it sleeps. Nothing can be outstanding
then, because the controller's ports toward the block are reset with it. From
then on ``mem_rd_ready`` is 1 whenever the block is out of reset and its
staging register is free, which allows one response every two cycles.

The block reads a word only after its write has been accepted on the write
port, and only the write of that word by the frame that it decodes counts.
Words of an older frame of the region that are accepted after a newer frame
has started there are never read as the newer frame's. Reads often come within
the same frame time (with no blanking, the first lines of a
region are read while the encoder is still writing its last lines). The
controller must return the written data for a read requested after the write
of that address was accepted.

Every response must arrive within 496 cycles of the cycle from which its
request counts. A request counts from the first cycle in which it was
presented, but a request presented in the second cycle after the previous
request was taken is queued behind that one and counts from the same cycle
as it. The block presents at most one request every other cycle, so a request
that ``mem_rd_req_ready`` holds back delays those queued behind it. Cycles in
which a response waits on ``mem_rd_ready`` do not count, and a response in the
496th cycle is in time. So the controller must also take
requests at the rate that the decoder reads: one that holds each request for
most of the 496 cycles misses the bound for the requests queued behind it.
The decoder's fullness can use 12,288 of the input buffer's 16,384 bits, and in
496 cycles it reads at most 496 x 8 bits more than that, so 128 bits of the
buffer remain spare. A response later than this can starve the decoder, which
then sends the rest of the frame out in bypass and sets ``STATUS.starved``.

Reset of the memory ports
-------------------------

``rst_n`` is also the reset of the controller's ports toward the block, as an
interface reset is in AXI, so no read response and no write is outstanding
across it. From the first ``clk`` edge at which ``rst_n`` is low until it is
high again, the controller must hold ``mem_wr_ready``, ``mem_rd_req_ready`` and
``mem_rd_valid`` at 0 and must never answer a read request accepted before that
edge. The block's own ports enter reset two cycles after ``rst_n`` falls and
leave it two cycles after it rises. While in reset they hold ``mem_wr_valid``,
``mem_rd_req_valid`` and ``mem_rd_ready`` at 0. Writes accepted before the reset
may or may not reach memory, because the block reads nothing written before a
reset.


Registers
=========

AXI4-Lite slave
---------------

The slave serves one transaction at a time on ``aclk``. Every handshake
output (``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid``, ``s_axi_rvalid``) comes from a register, and no input
reaches an output in the same cycle, as the AMBA AXI protocol specification
(section Handshake process) requires of a slave. Section Resets gives what a
fall of ``aresetn`` does to a transaction at any phase.

- A write is taken when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are 1. In
  the cycle after the slave sees both valids, with no write waiting and no
  write response pending, ``s_axi_awready`` and ``s_axi_wready`` are 1
  together for one cycle, and the address, data and strobes are taken in that
  cycle. The master holds both valids until then, as the protocol requires.
- A read is taken on ``s_axi_arvalid`` in the same way: ``s_axi_arready`` is 1
  for one cycle in the cycle after the slave sees ``s_axi_arvalid``, with no
  read waiting and no read response pending.
- A write and a read can be taken in the same cycle. The write is then served
  first and the read after it, so a read of the address being written returns
  the new value, and its ``s_axi_rvalid`` comes in cycle 4.
- ``s_axi_bvalid`` and ``s_axi_rvalid`` stay 1 until the response is taken.
  While a write response waits no write is taken, and while a read response
  waits no read is taken. A write can be taken while a table write waits for
  its slot, since its response is not yet up, and it starts once that
  response has been taken. Likewise a read can be taken while a table read
  waits for its slot. It is held and served after that response has been
  taken, and after a write taken in the same cycle, so it can return a value
  written after it was taken, which AXI allows. A transaction of one channel
  can be taken while a response of the other waits.
- Address bits [1:0] are ignored. Register writes change only the bytes whose
  ``s_axi_wstrb`` bit is 1, so a bit that acts on write (W1C, ``TABLES``,
  ``BIST_CTRL``) needs its byte's strobe.
- Unmapped addresses read 0 and ignore writes. Writes to read-only registers are
  ignored, and write-only registers read 0. All these answer OKAY.
- The response is OKAY (``00``) except for the table accesses listed under
  Table windows, which can end with SLVERR (``10``).

A register write, cycle by cycle, with the master raising both valids in
cycle 0 and holding ``s_axi_bready`` at 1:

======  ==============================================  ================================================
cycle   ports                                           inside the slave
======  ==============================================  ================================================
0       ``s_axi_awvalid`` and ``s_axi_wvalid`` rise     both valids seen, the ready register loads
1       ``s_axi_awready`` and ``s_axi_wready`` are 1    address, data and strobes taken
2       valids and readies low                          the write starts, and one register decides it
3       ``s_axi_bvalid`` is 1 and is taken              the register is written as the response is taken
4       ``s_axi_bvalid`` is 0                           a new write can be seen
======  ==============================================  ================================================

A register read runs the same way, with ``s_axi_arready`` in cycle 1 and
``s_axi_rvalid`` with the data in cycle 3. Each transfer takes one ``aclk``
cycle more than in the releases before 3.1, whose readies followed the valids
in the same cycle. A table access waits for its slot as well.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 11 58

   * - address
     - name
     - access
     - reset
     - fields and side effects
   * - 0x000
     - ID
     - RO
     - 0x0DC0_0100
     - constant
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ``enable``: frames are accepted while 1, checked at each sof.
       [1] ``force_bypass``: every pixel goes out in bypass while 1.
   * - 0x008
     - STATUS
     - W1C, RO
     - 0
     - Sticky bits, set by events in the core, cleared by writing 1:
       [0] ``overflow``, [1] ``starved``, [2] ``framing_error``,
       [3] ``displaced``, [4] ``bist_done``, [5] ``bist_fail`` (set at the
       end of a BIST run with any failing macro). Read only: [8] ``bist_busy``,
       [9] ``tables_loaded``. Cleared by ``rst_n``, not by ``aresetn``.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [5:0] mask for STATUS[5:0]
   * - 0x010
     - FRAME_WIDTH
     - RW
     - 1920
     - [10:0] pixels per line, a multiple of 3 from 480 to 1920, taken at each
       accepted sof
   * - 0x014
     - FRAME_HEIGHT
     - RW
     - 720
     - [9:0] lines per frame, 1 to 720, taken at each accepted sof
   * - 0x018
     - FRAME_BASE0
     - RW
     - 0x00000
     - [19:0] word address of region 0, taken at the start of a frame in it
   * - 0x01C
     - FRAME_BASE1
     - RW
     - 0x2A800
     - [19:0] word address of region 1
   * - 0x020
     - DISPLACED_COUNT
     - RO
     - 0
     - [15:0] pixels displaced by table accesses, saturating at 0xFFFF,
       cleared by ``rst_n``
   * - 0x024
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] frames accepted since ``rst_n``, wrapping at 16 bits
   * - 0x028
     - TABLES
     - W
     -
     - writing 1 to [0] sets ``tables_loaded``
   * - 0x02C
     - BIST_CTRL
     - W
     -
     - writing 1 to [0] starts memory BIST
   * - 0x030
     - BIST_STATUS
     - RO
     - 0
     - [13:0] fail per macro, [16] done, [17] busy
   * - 0x400 to 0x7FF
     - TABLE_R
     - RW
     -
     - table word ``addr[9:2]`` of the red table
   * - 0x800 to 0xBFF
     - TABLE_G
     - RW
     -
     - green table
   * - 0xC00 to 0xFFF
     - TABLE_B
     - RW
     -
     - blue table

Register bits not listed read 0. The RW registers live in the ``aclk`` domain
and are reset by ``aresetn``. STATUS, ``tables_loaded``, the counters and BIST
status live in the core and are reset by ``rst_n``. Software must keep each
region inside the 20-bit word space (base + 174,080 at most 2^20) and the two
regions apart. Width and height outside the ranges above are not supported.

``tables_loaded`` is cleared by ``rst_n`` and by the start of a BIST run, and
set only by writing ``TABLES``. While it is 0 every frame goes out in bypass.
Software writes ``TABLES`` after a complete reload of all three tables.

The macro index of ``BIST_STATUS`` is 0 to 3 for the encoder's line-buffer
banks, 4 for the rate buffer, 5 to 8 for the decoder's banks, 9 for the input
buffer, 10 to 12 for the tables R, G and B, and 13 for the pointer table.

Table windows
-------------

Each table is 256 words. Word ``{i[3:0], j[3:0]}`` holds the four corners of
cell (i, j): T(i, j) in bits [7:0], T(i, j+1) in [15:8], T(i+1, j) in [23:16]
and T(i+1, j+1) in [31:24]. A write takes the ``s_axi_wstrb`` byte lanes as the
macro's bit mask, so single corners can be written. A read returns the word.
Table contents are not reset.

The table has one port, which the pixels use as well. An access takes the first
cycle, within 16 core cycles of its request, in which the table's address stage
holds no pixel that needs the table. If none comes, it takes the 17th cycle
anyway, and the pixel there goes out in bypass. That pixel sets
``STATUS.displaced`` and counts in ``DISPLACED_COUNT``. In a frame in bypass,
in blanking and outside frames every cycle is free, so an access displaces
nothing there.

An access ends with SLVERR, and a write may or may not have been done, when:

- ``rst_n`` is asserted while the access is pending, or the core is in reset
  when it is made
- BIST is running

Interrupt
---------

``irq`` is ``OR(STATUS[5:0] & IRQ_ENABLE[5:0])``, registered on ``aclk``. It
follows a change of STATUS or IRQ_ENABLE at the next ``aclk`` edge, and stays
high until software clears the status bits or masks them. ``aresetn`` clears
IRQ_ENABLE, so it also drops ``irq``.


Bitstream
=========

The bitstream is what goes out on ``mem_wr_data`` and comes back on
``mem_rd_data``. The specification's section Algorithm gives how each value is
computed, and this section gives where it lies.

A frame is a sequence of 64-bit words at index 0, 1, 2 and on in its region:

- Word 0 is the header. Bits [13:0] hold the fullness F in force at the frame's
  first group (0 to 12,288), and bits [63:14] are 0.
- Line 0 starts at word 1, and every later line starts on the word after the
  previous line's last word.
- Within a line the group codes follow each other without gaps, filling each
  word from bit 63 down.
- After the last group of a line, zeros pad the line to the end of its word (0
  to 63 bits).

For example, a 1920-pixel line whose 640 groups take 15,410 bits ends 50 bits
into its 241st word, so 14 zero bits pad it and the line occupies 241 words.

Each group code starts with its mode bit.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - mode
     - field
     - width
   * - block prediction
     - mode bit ``1``
     - 1
   * -
     - vector v
     - VBITS (3 for up to 8 vectors, 4 for 9 or 10)
   * -
     - for Y, then Co, then Cg: size s
     - 4
   * -
     - for the same component: q0, q1, q2
     - s bits each, two's complement
   * - midpoint
     - mode bit ``0``
     - 1
   * -
     - for Y, then Co, then Cg: q0, q1, q2
     - 8 - qp bits for Y, 9 - qp for Co and Cg, unsigned

Vector v runs from 0 to ``BP_VECTORS`` - 1. Vector 0 predicts from the
previous group in the same line, and vector v from 1 up from the line above
shifted by ``v - 1 - ((BP_VECTORS - 2) >> 1)`` pixels (-2 to +2 with the block's 6 vectors).
A size of 0 means the component's three values are 0 and are not sent. A block
prediction code is ``1 + VBITS + 12 + 3 x (s_Y + s_Co + s_Cg)`` bits, and a
midpoint code ``79 - 9 x qp`` bits, with qp from 0 to 7.

Example
-------

Take a group in a noisy frame where F = 11,000, so qp = 7. The pixels are RGB
(200, 30, 90), (15, 240, 60) and (130, 130, 250), which in YCoCg are
(87, 110, -115), (138, -45, 203) and (160, -120, -60). A block prediction code
is never shorter than 16 bits, so at qp 7 every group is coded in midpoint mode:

==========  ===============  ==============  ==========
component   values           q               bits
==========  ===============  ==============  ==========
mode                                         ``0``
Y           87, 138, 160     0, 1, 1         ``0 1 1``
Co + 256    366, 211, 136    2, 1, 1         ``10 01 01``
Cg + 256    141, 459, 196    1, 3, 1         ``01 11 01``
==========  ===============  ==============  ==========

The code is ``0011100101011101``, 16 bits. If it is the first group of a line,
the line's first word begins with ``0x395D`` in bits [63:48]. F becomes
11,000 + 16 - 24 = 10,992. The decoder reconstructs Y as 64, 192, 192, Co as
64, -64, -64 and Cg as -64, 192, -64.


Contention and ordering
=======================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests that meet
     - outcome
   * - pixel and software access on one table
     - The pixel has the table. The access waits up to 16 cycles and then displaces one pixel into bypass.
   * - two software accesses
     - The slave serves one transaction at a time.
   * - AXI write and read in the same cycle
     - The write is served first.
   * - AXI read taken while a held write waits for its write response to be taken
     - The read is served first, and the write after the response has been taken. A read taken in the cycle in which that response is taken is served after the write.
   * - event and W1C clear of one STATUS bit in the same cycle
     - The event wins and the bit stays 1.
   * - ``TABLES`` write and BIST start in the same cycle, or ``TABLES`` written while BIST runs
     - BIST wins and ``tables_loaded`` stays 0.
   * - encoder write and decoder read on the pointer table in the same cycle
     - The write goes first and the read a cycle later, so the read sees the written entry.
   * - BIST start from ``BIST_CTRL`` and from the TAP together
     - One run.
   * - BIST start while BIST runs
     - Ignored.
   * - memory read of a word and its write
     - The block reads a word only after its write has been accepted, and the controller returns the written data.
   * - sof of frame k+2 while frame k of the same region is still in the encoder or on the write port
     - The region belongs to frame k+2 from its sof. Frame k writes no more words than it has packed and sends no more line or frame reports, and its words still on the write port are not counted or read as frame k+2's (section Write port).
   * - BIST start and a read of the BIST status
     - The fail bits clear one cycle after ``done`` falls (section Reading the BIST status).

Starting BIST affects the function as follows. The output goes to bypass, the
encoder and decoder stop, and the frame state is cleared (fullness back to 64,
frame numbering from 0, no region holds a frame to decode). ``tables_loaded``
is cleared and table accesses end with SLVERR until BIST has finished. Pixels
keep flowing in bypass at the usual latency. After BIST the macros hold test
patterns, so software must reload the tables and write ``TABLES`` before frames
are overdriven again.


Resets
======

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - reset
     - minimum low time
     - effect when asserted alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The core enters reset two cycles after ``rst_n`` falls and leaves it two
       cycles after it rises, counted from the first ``clk`` edge that samples
       the new level. A change of ``rst_n`` between edges c and c+1 clears the
       pipeline from edge c+2, and after a release between edges d and d+1 the
       first pixel taken is sampled at edge d+3. Pixels in flight are lost and ``pix_out_valid``
       is 0. Both memory ports go quiet (section Reset of the memory ports).
       STATUS, the counters, ``tables_loaded`` and BIST status are cleared, and
       a running BIST stops. The fullness returns to 64 and frame numbering
       restarts, so the first frame accepted after release is written to
       region 0 and goes out in bypass. A pending table access ends with
       SLVERR. A write to ``TABLES`` or ``BIST_CTRL`` while the core is in reset
       answers OKAY and does nothing, so no run follows the reset and
       ``tables_loaded`` stays 0. The ``aclk`` registers, the AXI slave and the
       TAP go on working, and the SRAM contents are kept.
   * - ``aresetn``
     - 2 ``aclk`` cycles
     - ``aresetn`` may fall at any time and must rise synchronously to
       ``aclk``. The five handshake outputs (``s_axi_awready``,
       ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
       ``s_axi_rvalid``) are cleared as it falls, so they are 0 from the first
       cycle of the reset, whatever the phase of the fall. The slave drops
       any transaction in progress, including a write taken but not yet
       started, and no transaction starts from the fall on. A transaction
       whose start meets the fall either acts whole or not at all. The RW
       registers return to their reset values and ``irq`` falls within the
       first two ``aclk`` edges of the reset. The frame in progress completes,
       because enable, width, height and bases are taken at its start. Later
       frames go out in bypass until software sets ``CTRL.enable`` again, and if a sof came in the
       meantime, so does the first frame accepted after it (section Overdrive
       and bypass). A table access in progress
       is either done or dropped inside the core, and gets no response. At
       the first ``aclk`` edge with ``aresetn`` high the slave is still in
       reset, so no output rises at that edge even with the valids held high,
       and valids seen in the cycle after that edge are served as usual.
   * - ``trst_n``
     - 50 ns
     - The TAP goes to Test-Logic-Reset with IDCODE selected and ends a BIST
       start request in progress. It never starts or stops BIST.

Four ``clk`` cycles of ``rst_n`` are two full ``aclk`` cycles, so the AXI slave
always sees a core reset and can end a pending table access. The minimum
lengths are counted in cycles, so they are the same in every speed grade: in
release 3.1 the first two are 34.04 ns, and in release 4.0, at 125 MHz, both
are 32 ns. Any combination of the three resets is allowed, in any order and
at any time, with each held for at least its own minimum. After every reset the first access in the first cycle
after release is served normally.

In scan mode (``scan_mode`` at 1) ``aresetn`` neither clears the handshake
registers nor holds the slave in reset, so the tester reaches them through the
scan chains alone.


Test access port
================

The TAP follows IEEE 1149.1 and has no boundary scan. The instruction register
is 4 bits and captures ``0001``.

============  ====  ==============  =============================================================
instruction   code  data register   use
============  ====  ==============  =============================================================
IDCODE        0001  32 bits         ``0x1000_0001``, selected after Test-Logic-Reset
MBIST_STATUS  0010  16 bits         ``{done, busy, fail[13:0]}``, captured in Capture-DR
MBIST_START   0011  1 bit           captures 0, and Update-DR with bit 0 = 1 sends a start request
BYPASS        1111  1 bit           also every unused code
============  ====  ==============  =============================================================

Every Update-DR of MBIST_START with bit 0 = 1 sends a new start request, a
pulse one ``tck`` period long, and an update with bit 0 = 0 sends nothing.
BIST starts on the pulse's rising edge as seen in the core. A request that
reaches the core while it is in reset, while ``rst_n`` is being released or
while BIST runs starts nothing and is gone, so the next update works as usual
without a TAP reset. The pulse spans more than six core cycles at the 20 MHz
test clock, and ``tck`` must stay slower than half the core clock. The status
reaches ``tck`` through a two-stage synchronizer (section Reading the BIST
status).

In scan mode (``scan_mode`` = 1) every flip-flop but the TAP's runs on
``tck``. ``scan_en`` = 1 shifts the eight chains from ``scan_in`` to
``scan_out``, and ``scan_en`` = 0 gives a capture cycle. The TAP keeps working
in every mode.

Reading the BIST status
-----------------------

The BIST status is ``done``, ``busy`` and one fail bit per macro. Software sees
it in ``BIST_STATUS`` and the TAP in MBIST_STATUS. The bits change on these
core clock edges:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - event
     - edge e
     - edge e + 1
   * - BIST start
     - ``done`` falls and ``busy`` rises
     - the fail bits clear
   * - end of a run
     - the fail bits take the run's result
     - ``busy`` falls and ``done`` rises
   * - ``rst_n`` asserted
     - ``done``, ``busy`` and the fail bits clear together
     -

So the fail bits change only while ``done`` is 0, except at a core reset. A run
lasts 15,391 core cycles (131 us) from its start to the fall of ``busy``.
``STATUS.bist_done``, and ``STATUS.bist_fail`` when a macro failed, is set one
cycle after ``done`` rises.

``BIST_STATUS`` is read on ``aclk``, which is synchronous to the core clock, so
every read returns the bits of one core cycle. A read with ``done`` = 1 holds
the final fail bits of the last run. In the first cycle of a run a read returns
``busy`` = 1 and ``done`` = 0 with the previous run's fail bits, which mean
nothing while ``done`` is 0.

The TAP samples each bit through its own two-stage synchronizer, and the
constraints keep the skew of these paths below one core cycle. Bits that change
on the same core edge can therefore be captured on either side of it, in one
capture at most, while bits one edge apart are always captured in order. Around
a start or the end of a run a capture can show ``done`` and ``busy`` both 1 or
both 0, but a capture with ``done`` = 1 always holds the final fail bits of a
run. A core reset clears ``done`` and the fail bits on one edge, so a capture
taken just as the reset acts can show ``done`` = 1 with some fail bits already
cleared, which looks like a pass.

A poller of MBIST_STATUS must:

1. after raising the start request, wait for a capture with ``done`` = 0,
   because ``busy`` = 1 can still come with the previous run's ``done``,
2. then wait for a capture with ``done`` = 1 and ``busy`` = 0, and take the
   fail bits of that capture,
3. where a core reset can come while it polls, capture once more and take the
   result only if both captures agree.

A poller that captures more often than once per run time sees ``done`` = 0 in
step 1. Software follows steps 1 and 2 with ``BIST_STATUS``, where one read is
enough, or clears ``STATUS.bist_done`` before the start and waits for it.

A run in which macros fail ends as a passing run does, with ``done`` = 1 and
``busy`` = 0, and sets the fail bits of exactly those macros, in
``BIST_STATUS`` and in MBIST_STATUS alike. ``STATUS.bist_fail`` is set with
``STATUS.bist_done`` and raises ``irq`` while IRQ_ENABLE[5] is 1. After a
failing run the block is in the same state as after a passing one:
``tables_loaded`` is 0, the frame state is cleared and the tables answer
software again. The fail bits hold until the next start, so a later run in
which every macro passes ends with all fourteen at 0.

The top-level testbench makes a macro fail by holding one of its read bits
stuck at the macro's pins through a run. The ordering of the fail bits against
``done``, across a start after a failed run and around a core reset, is tested
in the memory BIST unit bench.
