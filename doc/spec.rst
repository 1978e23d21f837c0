=================================
ODC overdrive frame compressor
=================================

The ODC block overdrives the pixel stream of a 1920x720, 60 Hz automotive LCD
panel. Liquid crystal responds slowly in the cold, so each colour level is
pushed past its target by an amount that depends on the level the same pixel
had in the previous frame. To know that level the block keeps the previous
frame in the external frame memory, compressed to an average of 8 bits per
pixel.

Every core cycle one RGB888 pixel of the current frame comes in and one
overdriven pixel goes out, 7 cycles later. The encoder compresses the incoming
pixel and the store manager writes the compressed frame to memory as 64-bit
words. At the same time the decoder reads the previous frame back, decompresses
it a few pixels ahead of the input, and the overdrive unit looks both the
previous and the current level up in a 17x17 table per colour. The core clock
is 117.5 MHz (8.51 ns), against the panel's 99 MHz pixel clock, so blanking is
not needed for throughput.

The process is IHP SG13G2. The block holds 14 SRAM macros and, in release
2.0, 38,685 logic cells after synthesis (buffers and ties aside). The first plan of 31,000 cells was
corrected after trial synthesis, as section Units explains.


Data flow
=========

A pixel takes two paths through the block.

The direct path runs from the input registers in the encoder to the overdrive
unit, where the current level meets the decoded previous level and the tables.
This path is fixed at 7 cycles and never stalls.

The compression path runs from the encoder through its rate buffer and the
store manager to memory, and from memory through the decoder's input buffer and
its 16-pixel output FIFO back to the overdrive unit. This path absorbs memory
stalls in the two buffers. The decoder runs ahead of the input, so the FIFO
already holds the previous frame's pixel when the current one reaches the
overdrive unit.

A frame is a bitstream of three-pixel groups. The encoder converts each pixel
to YCoCg-R, predicts the group from the reconstructed line above or from the
group to its left, quantizes the residuals with a step chosen by rate control,
and falls back to a midpoint code where prediction would cost more bits. The
decoder holds its own copy of the reconstructed line above and repeats every
decision from the bitstream alone.


Units
=====

The sizing parameter is ``BP_VECTORS``, the number of block-prediction
candidates per group (8 planned, 6 to 10 allowed). It is set once, after the
first synthesis, to the value whose cell count (logic cells, buffers and ties
aside) comes nearest the first plan of 31,000. That value is 6 (39,496 cells,
against 41,243 with 8, in the run record "Sizing the block-prediction
search"), so the offsets above run from -2 to +2. The bitstream's vector field
follows it, so the reference model takes it as a parameter too.

No value of ``BP_VECTORS`` comes near 31,000, so the table below is the
corrected plan. Its counts are those of the flow's synthesis at
``BP_VECTORS`` = 6 (logic cells, registers included, buffers and ties aside),
and the first budget stands beside each for comparison. The excess is in the
two codecs, whose search, group engines and packer are larger than first
estimated. The BIST collars sit in the SRAM wrappers, so their cells count in
the unit that holds each macro, and the first budget of the memory BIST unit
included them. The specification's limits give 62,000 cells, twice the first
plan, as the ceiling, with a size ratio of 1 so that the sign-off size check
holds the netlist to that figure itself. The block is also within 1.5 times
the first plan (46,500 cells).

.. list-table::
   :header-rows: 1
   :widths: 10 10 44 16 10 10

   * - unit
     - instance
     - job
     - macros
     - first budget
     - cells
   * - encoder
     - ``u_enc``
     - pixel input registers, framing, colour transform, search over
       ``BP_VECTORS`` candidates, midpoint fallback, quantizer, rate control,
       reconstruction, group coder and 64-bit packer
     - 4 line-buffer banks, rate buffer
     - 12,500
     - 18,826
   * - decoder
     - ``u_dec``
     - read prefetch, parser, mirrored rate control and prediction,
       reconstruction, inverse transform, 16-pixel output FIFO
     - 4 line-buffer banks, input buffer
     - 8,000
     - 12,661
   * - overdrive
     - ``u_od``
     - transit register, bilinear interpolation per colour, bypass, output
       registers, software table slot
     - 3 tables
     - 2,000
     - 3,394
   * - store manager
     - ``u_sm``
     - write stream, frame regions, line start pointers
     - pointer table
     - 2,500
     - 2,688
   * - registers
     - ``u_regs``
     - AXI4-Lite slave, control and status, table access handshake, interrupt
     -
     - 2,000
     - 1,287
   * - memory BIST
     - ``u_mbist``
     - March C- sequencer (one collar per macro sits in the SRAM wrappers)
     -
     - 3,300
     - 257
   * - test and clocks
     - ``u_tap``, ``u_clkrst``
     - IEEE 1149.1 TAP, clock muxes, reset synchronizers, scan-mode forcing
     -
     - 700
     - 248
   * - top level
     - ``odc``
     - glue logic between the units
     -
     - 0
     - 180
   * - total
     -
     -
     - 14
     - 31,000
     - 39,541

On top of these counts we reserve room for up to 2,800 delay cells on the macro
inputs (section Hold into the macros).

Units talk over the signals below, all in the core clock domain. The register
values are ``aclk`` flip-flops that the core logic reads directly, which is
safe because the two clocks are synchronous.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - from, to
     - signals
   * - ``u_enc`` to ``u_od``
     - the pixel after the input registers (``s1_valid``, ``s1_sof``,
       ``s1_sol``, ``s1_data``) with ``s1_in_frame`` and ``s1_frame_tag[1:0]``,
       and the size of the last accepted frame (``frame_start_width``,
       ``frame_start_height``)
   * - ``u_enc`` to ``u_sm``
     - word stream (``wr_valid``, ``wr_ready``, ``wr_data[63:0]``,
       ``wr_first`` for the header word, ``wr_region``), and pulses
       ``frame_start`` (region, tag, width, height), ``frame_end`` (region,
       total words), ``line_done`` (region, line, valid, start word) and
       ``header_queued`` (a header word entered the rate buffer)
   * - ``u_sm`` to ``u_dec``
     - per region: tag, live, lines written, words accepted by memory, done,
       total words, width, height and base, and a pointer read port
       (``ptr_req``, ``ptr_region``, ``ptr_line`` answered by ``ptr_ack``,
       ``ptr_valid``, ``ptr_start``)
   * - ``u_dec`` and ``u_od``
     - the FIFO head (``fifo_valid``, ``fifo_first``, ``fifo_tag``,
       ``fifo_ok``, ``fifo_data``), popped by ``od_pop``, and back to the
       decoder ``od_frame_sof`` with its tag, ``od_frame_restart`` and
       ``od_starved``
   * - ``u_regs`` to units
     - ``ctrl_enable``, ``ctrl_force_bypass``, frame width and height, both
       frame bases
   * - ``u_regs`` and ``u_od``
     - four-phase table request (``tbl_req`` held until ``tbl_ack``) with
       ``tbl_we``, ``tbl_sel``, ``tbl_index``, ``tbl_wdata``, ``tbl_wmask``,
       answered with ``tbl_rdata`` and ``tbl_err``
   * - units to ``u_regs``
     - event pulses (overflow, starved, framing, displaced) and the frame count
   * - ``u_mbist`` and all
     - BIST broadcast, ``bist_hold`` (units idle, frame state and
       ``tables_loaded`` cleared), ``bist_busy``, ``bist_done``,
       ``bist_fail[13:0]``


Pipeline and timing
===================

SRAM read paths
---------------

The SRAMs set the shape of every pipeline. The period is 8.51 ns, and with
0.25 ns of setup uncertainty a path has 8.26 ns. At the slow corner (1.08 V,
125 C) the macros' clock-to-data times and the same with the 5% derate are:

================================  ===============  ===========  ==========
macro                             clock to data    with derate  left
================================  ===============  ===========  ==========
RM_IHPSG13_2P_512x32_c2_bm_bist   6.6 to 6.9 ns    7.20 ns      1.06 ns
RM_IHPSG13_1P_512x64_c2_bm_bist   6.4 to 6.7 ns    7.07 ns      1.19 ns
RM_IHPSG13_1P_256x32_c2_bm_bist   5.1 to 5.4 ns    5.71 ns      2.55 ns
================================  ===============  ===========  ==========

About 1 ns is left for the capture flip-flop's setup and the wire, so every
macro's read data goes straight into a flip-flop placed at its pins, with no
logic in between, and nothing else is done in that cycle. The wrappers do this
for both functional and BIST reads. Seen from a unit, an address presented in
cycle n is sampled by the macro at the end of cycle n, and the read data is in
the wrapper's capture register in cycle n+2.

Hold into the macros
--------------------

The macro inputs need up to 1.03 ns of hold at the slow corner and 0.40 ns at
the fast one, at the slews we expect. A scan flip-flop and one
``sg13g2_dlygate4sd3_1`` give about 1.06 ns at slow after derate, so we keep
room beside the pins for one or two delay cells on each of the roughly 1,400
timed macro inputs (up to 2,800 cells).

Pixel latency
-------------

The pixel path is 7 cycles, against the limit of 9. A pixel sampled by the
input registers at edge 1 is driven on the outputs after edge 7.

====  ===========================================================================
edge  stage
====  ===========================================================================
1     input registers at the pins (in ``u_enc``)
2     transit register beside the tables, which also forms the table address
      from the previous (decoded) level and the current level
3     the tables sample the address
4     read data captured at the table pins
5     first interpolation stage (horizontal, ``top`` and ``bot``)
6     second interpolation stage (vertical and rounding)
7     bypass mux and output registers
====  ===========================================================================

The transit register takes the decoded pixel from the FIFO head at edge 2, so
the FIFO must already hold it when the current pixel arrives. The timing
generator next to the block delays its sync signals by the same 7 cycles.

Groups and the two loops
------------------------

The encoder works on three-pixel groups, 640 per 1920-pixel line. Pixels are
gathered into a group, and the group is then processed in parallel, one group
every three cycles at most. Two loops must close within one group:

- Rate control takes the group's coded length, updates the fullness and gives
  the quantizer step for the next group.
- Reconstruction gives the pixels that the next group may predict from on the
  left (candidate 0).

Each loop is three register stages (quantize, measure and decide, update), so
group g+1 enters its quantize stage in the cycle after group g has updated both
the fullness and the left reference. A cut frame (section Rate control) is
charged while its abort is in the quantize stage, because the next frame's first
group can enter quantize, and its header leave, in the cycle after. Neither
loop may have a path longer than one cycle at the slow corner. The search runs
on original pixels one group ahead, so it sits outside both loops.

The midpoint mode bounds a group's code at 79 bits, and block prediction is
chosen only when shorter. 79 bits in three cycles is less than one 32-bit word
a cycle, so the rate and input buffers keep up with one pixel per cycle.

Line-buffer banking
-------------------

A line is 1920 pixels and a bank holds 512 words, so each line buffer is four
two-port banks. Pixel x of a line lives in bank ``x mod 4`` at word
``x div 4``, and a bank uses 480 of its 512 words. Each word holds one
reconstructed pixel as ``{6'b0, Cg[8:0], Co[8:0], Y[7:0]}``.

The three pixels of a group always fall in three different banks, so one write
cycle on port A stores a whole group. Reads use port B, one pixel per cycle,
and run ahead of the current position into a small flip-flop window that holds
the candidates. Each bank is therefore read and written about every fourth
cycle. The buffer is one line deep. A read of x in line y-1 always happens
before the write of x in line y, and the window keeps the two ports off the same
address in the same cycle.

Rate buffer and fullness
------------------------

Rate control works on a model fullness F, the coded bits (line padding and the
header word included) less 8 bits per pixel, floored at 0 and capped at 12,288
bits. The encoder and the decoder compute F alike from the bitstream alone, so
a memory stall never moves the quantizer.

The rate buffer and the input buffer each hold 16,384 bits (512 x 32). The cap
leaves 4,096 bits of each for the memory. We keep 128 bits of that for the
registers around the macros, so 3,968 bits remain, which is 496 cycles at 8 bits
a cycle. On the write side this is the longest stall that ``mem_wr`` may
impose. On the read side it is the longest read latency that the prefetcher can
hide. The section Memory interfaces of the interface specification turns both
into rules for the memory controller.

Frame region size
-----------------

A full frame has 1,382,400 pixels, which is 11,059,200 bits or 172,800 words at
8 bits per pixel. Because padding and the header are charged to F, the lines of
a frame can exceed that only by the cap, 12,288 bits or 192 words. With the
header word a frame is therefore at most 172,993 words. A region is 174,080
words (``0x2A800``, 170 x 1,024), which leaves 1,087 words to spare, and two
regions fit the 20-bit word address. A word index of 174,080 or more counts as
an overflow and is not written.

Port budgets
------------

============================  ==============  =========  ==============================
interface                     external delay  clock      left inside the block
============================  ==============  =========  ==============================
pixel in                      4.3 ns          ``clk``    3.96 ns to the input registers
pixel out                     3.4 ns          ``clk``    4.86 ns from the output registers
memory write and read         3.8 ns          ``clk``    4.46 ns
AXI4-Lite and ``irq``         6.8 ns          ``aclk``   9.72 ns
TAP pins (func, bist)         20 ns           ``tck``    29.75 ns
scan pins (func, bist)        3.4 ns          ``clk``    4.86 ns
every port (shift)            20 ns           ``tck``    29.75 ns
============================  ==============  =========  ==============================

Setup uncertainty is 0.25 ns on ``clk`` and 0.5 ns on ``aclk``, and hold
uncertainty is 50 ps. The test-pin delay is 40% of the period of the clock it
is timed against. In the functional modes the scan pins are timed against
``clk``, because the last flip-flop of a chain still drives ``scan_out`` and most
chains end on ``clk`` registers.
Every port is registered directly at its pins.


Algorithm
=========

The model in ``model/`` and the RTL follow this section bit for bit.
``VBITS`` is 3 for ``BP_VECTORS`` up to 8 and 4 above.

Colour transform
----------------

Each pixel is converted from R, G, B (0 to 255) to YCoCg-R::

   Co = R - B
   t  = B + (Co >>> 1)
   Cg = G - t
   Y  = t + (Cg >>> 1)

``>>>`` is an arithmetic shift. Y is 0 to 255 (8 bits), Co and Cg are -255 to
255 (9-bit two's complement). The decoder inverts it and clamps each colour to
0 to 255::

   t = Y - (Cg >>> 1)
   G = Cg + t
   B = t - (Co >>> 1)
   R = B + Co

============  ====  ====  ====  ========
component     lo    hi    N     midpoint
============  ====  ====  ====  ========
Y             0     255   8     128
Co, Cg        -255  255   9     0
============  ====  ====  ====  ========

Geometry
--------

The frame width W (a multiple of 3, 480 to 1920) and height H (1 to 720) are
taken from the registers at each accepted start of frame and hold for that
frame. Group g covers pixels ``x = 3g + i`` for ``i = 0, 1, 2``. For line 0 the
reconstructed line above reads as the midpoint (128, 0, 0) at every x.

Candidates and search
---------------------

Candidate v = 0 predicts from the left. Its prediction ``P_i`` is the
reconstructed pixel ``R(y, 3g-3+i)`` of the previous group in the same line,
or the midpoint for g = 0.

Candidates v = 1 to ``BP_VECTORS``-1 predict from the line above with the
offset ``d_v = v - 1 - ((BP_VECTORS - 2) >> 1)``, so ``P_i = R(y-1,
clamp(3g+i+d_v, 0, W-1))``. With 6 candidates the offsets run from -2 to +2
(and with 8 from -3 to +3).

The search runs one group ahead and does not wait for reconstruction. For each
candidate it sums ``|O - S|`` over the three pixels and three components, where
O is the original pixel. S is the original previous group ``O(y, 3g-3+i)`` for
v = 0 (the midpoint for g = 0) and the candidate's prediction P from the
reconstructed line above for the others. The candidate with the smallest sum
wins, and a tie goes to the lowest v.

Quantizer
---------

The step is ``qp = min(7, floor(F / 1536))``, taken from F as it stands after
the previous group.

Block prediction
----------------

With the chosen vector v and its prediction P, each component of each pixel is
coded as::

   r = O - P
   h = (1 << qp) >> 1
   q = sign(r) * ((|r| + h) >> qp)
   R = clamp(P + q * 2^qp, lo, hi)

A value q needs w(q) bits in two's complement, with w(0) = w(-1) = 1,
w(1) = w(-2) = 2, w(2) = 3 and so on. The size of component c is
``s_c = 0`` when its three q are all 0, and the largest ``w(q_i)`` otherwise
(0 to 11). The group's length is::

   len_BP = 1 + VBITS + 12 + 3 * (s_Y + s_Co + s_Cg)

Midpoint
--------

The midpoint mode codes each value directly at the reduced precision::

   Y:      q = Y >> qp                 (8 - qp bits)
           R = (q << qp) + h
   Co, Cg: q = (C + 256) >> qp         (9 - qp bits)
           R = clamp((q << qp) + h - 256, -255, 255)

   len_MPP = 79 - 9 * qp

Mode choice
-----------

Block prediction is used when ``len_BP < len_MPP``, and the midpoint mode
otherwise, so no group is longer than 79 bits. The reconstructed group of the
chosen mode is written to the line buffer and is the left reference of the next
group.

Group code
----------

Fields go out most significant bit first, in this order:

=====  ===========================================================================
mode   fields
=====  ===========================================================================
BP     ``1``, v (VBITS), then for Y, Co, Cg in turn: ``s_c`` (4 bits) followed
       by ``q_c0``, ``q_c1``, ``q_c2`` (``s_c`` bits each, two's complement)
MPP    ``0``, then for Y, Co, Cg in turn: ``q_c0``, ``q_c1``, ``q_c2``
       (``N_c - qp`` bits each, unsigned)
=====  ===========================================================================

Rate control
------------

F lives in 0 to 12,288, and encoder and decoder update it alike:

==========================  ===========================================
event                       update
==========================  ===========================================
after each group            ``F = min(12288, max(0, F + len - 24))``
line end, padding p bits    ``F = min(12288, F + p)``
frame end                   ``F = min(12288, F + 64)``
cut, padding p bits         ``F = min(12288, F + p + 64)``
rst_n or BIST               ``F = 64``
==========================  ===========================================

The frame-end charge pays for the next frame's header word, and the reset value
pays for the first one. F is carried across frames and never reset at a frame
boundary. A frame that is cut short (a sof before its end, or a misplaced or
missing sol) pays at the cut what a line end and a frame end would have paid:
the padding p from its last coded group to the next 64-bit boundary, and the
next header word. p is charged whether or not the packer writes the cut word,
and it is 0 when the cut falls before the first group of a line. For example, a
line cut 1,427 pixels in has 475 groups coded (the last two pixels are not), and
if they end 40 bits into a word the cut charges 24 + 64 bits. The next header
carries F with the charge, so the decoder, which loads F from every header,
never depends on the previous frame being complete.

The constants come from the buffers. The step 1536 spreads the seven steps over
the lower 10,752 bits. At qp 7 the midpoint code is 16 bits, 8 less than the
24-bit average, so F falls again long before the 12,288-bit cap.

Line padding
------------

At the end of each line the packer pads with p zeros (0 to 63) up to the next
64-bit boundary, so the next line starts on a new word. Neither side loses a
cycle at a line or frame boundary, and the decoder can start any line from its
pointer.

Frame layout in memory
----------------------

Frame k goes to region ``k mod 2``, at ``FRAME_BASE0`` or ``FRAME_BASE1``.
Word addresses are 64-bit words, and the address of word index i is
``base + i``.

=========  ======================================================================
index      content
=========  ======================================================================
0          header word: bits [13:0] hold F at the frame's first group, bits
           [63:14] are 0
1          first word of line 0
2 and up   rest of line 0, then line 1 from the next word, and so on
=========  ======================================================================

Bits fill each 64-bit word from bit 63 down. Towards the rate buffer a 64-bit
word is two 32-bit words, upper half first.

Pointer table
-------------

The pointer table (``u_sm.u_ptr``, 512x64) holds, for both regions, each line's
start word and a valid bit. An entry is 21 bits, ``{valid, start_word[19:0]}``,
where the start word is the word index within the region. Line L of region r
sits at address ``r * 256 + L div 3`` in field ``f = L mod 3``, bits
``[21f+20 : 21f]``, and is written with a bit mask. A region uses 240 words,
so 480 of the 512 are used.

The encoder writes the entry of every line of every frame. Valid is 1 once the
whole line is in the rate buffer without overflow. It is 0 for the line in which
an overflow happened and for every later line of that frame. The table is not
reset, so region state in ``u_sm`` (below) decides which entries are read at
all.

Worked example
--------------

Take group 10 (x = 30 to 32) of a line with F = 2,000, so qp = 1 and h = 1.
The search has chosen v = 3, which with 6 candidates is the offset 0, straight
above.

=========  ==============  ===============  ===============  =============
pixel      original RGB    original YCoCg   prediction       q (Y, Co, Cg)
=========  ==============  ===============  ===============  =============
x = 30     120, 100, 80    100, 40, 0       99, 38, 1        1, 1, -1
x = 31     122, 101, 82    101, 40, -1      100, 40, -1      1, 0, 0
x = 32     125, 103, 83    103, 42, -1      103, 40, -2      0, 1, 1
=========  ==============  ===============  ===============  =============

Each component needs 2 bits (Y has q of 1, 1, 0, Co 1, 0, 1 and Cg -1, 0, 1),
so ``len_BP = 1 + 3 + 12 + 3 * 6 = 34`` against ``len_MPP = 79 - 9 = 70``, and
block prediction is chosen. The code is::

   1 011  0010 01 01 00  0010 01 00 01  0010 11 00 01

The reconstruction is Y = 101, 102, 103, Co = 40, 40, 42 and Cg = -1, -1, 0,
and F becomes 2,000 + 34 - 24 = 2,010. If this is the first group of a line,
the 34 bits are bits [63:30] of the line's first word.


Overdrive
=========

Each colour has its own 17x17 table T(i, j), where i indexes the previous level
and j the current level in steps of 16. The table is stored as 256 words, one
per cell, so one read gives all four corners of the cell a pixel falls in:

===========  ==============
byte         corner
===========  ==============
0 [7:0]      T(i, j)
1 [15:8]     T(i, j+1)
2 [23:16]    T(i+1, j)
3 [31:24]    T(i+1, j+1)
===========  ==============

With ``prev`` the decoded level of the previous frame and ``cur`` the current
level, the word is read at address ``{prev[7:4], cur[7:4]}``, and with
``a = prev[3:0]`` and ``b = cur[3:0]``::

   top = T00 * (16 - b) + T01 * b
   bot = T10 * (16 - b) + T11 * b
   out = (top * (16 - a) + bot * a + 128) >> 8

For example, take prev = 90 (``0x5A``) and cur = 200 (``0xC8``). The word is at
``0x5C``, a = 10 and b = 8. If its corners are T(5,12) = 214, T(5,13) = 231,
T(6,12) = 211 and T(6,13) = 228, then top = 3,560, bot = 3,512 and
out = (3,560 * 6 + 3,512 * 10 + 128) >> 8 = 221. The level rises from 90 to
200, and the panel is driven at 221 for this frame.

A pixel goes out in bypass (out = cur) when any of these holds:

- ``CTRL.force_bypass`` is 1, or ``tables_loaded`` is 0
- the previous frame is not decodable, differs in size, or is not what the
  panel showed last (section Decoder)
- the FIFO entry is not a decoded pixel (``fifo_ok`` = 0)
- the frame has starved
- a software table access displaced the pixel
- the pixel lies outside a frame, or BIST is running


Frame sequence
==============

Encoder
-------

A frame starts at a valid pixel with sof = 1 and sol = 1, and then has W x H
valid pixels with sol = 1 on the first pixel of each line. The interface
specification, section Pixel interface, gives what happens when the input
breaks these rules. In short, a sof always starts a new frame, and a misplaced
sol aborts the current frame, whose remaining lines are marked invalid.

A sof is accepted only when ``CTRL.enable`` is 1, the core is out of reset and
BIST is not running. Frame number k counts accepted frames from 0 after rst_n or
BIST, and its low two bits are the frame tag. Valid pixels outside a frame
(before the first accepted sof, after H lines, or in a frame not accepted) go
out in bypass.

At an accepted sof the encoder sends ``frame_start`` to the store manager,
writes the header word, then the lines. After each line it reports the line's
start word and valid bit, and after the last line the frame's total words.

The sof reaches the store manager at once, but the frame's codes reach the
packer eleven cycles later and its words reach memory only after the rate
buffer, which can hold more than a whole small frame. So frame k can still be
in the packer, or its words on the way to memory, when frame k+2 starts in the
same region. Two things cause this: a short frame k+1 (a sof a few pixels after
the previous one, even after a frame that completed normally), and small frames
with the write port at its minimum bandwidth. From the sof of frame k+2 on, the
region belongs to frame k+2, and frame k is stale. The packer counts, per
region, the frame starts that have passed the input registers but not yet
reached it. A frame whose region has such a start waiting is stale, so the
packer sends none of its line or frame reports and ends its sweep of invalid
lines, and it drops the words that it has not yet written to the rate buffer,
the header included. This covers a start that arrives before the abort marker
of the frame in between, and one in the same cycle as a report. A report
already on its way to the store manager when the start arrives is dropped
there.

The packer's item queue holds four items and overflows only in a storm of sofs
a few pixels apart. A lost item sets ``STATUS.overflow`` and the packer treats
the loss as follows:

- The frame that it is on is cut as at an abort. Lines already complete stay
  valid, and the rest are reported invalid unless the region already holds a
  later frame.
- It drops every item up to the first frame start that reached the queue after
  the lost item, the four items queued ahead of the loss included. A frame
  whose start is dropped or lost gets no header, no words and no reports.
- A lost start keeps older frames' reports out of its region, just as a start on
  its way does, until the packer resumes.
- The frame of the first start after the loss is packed normally.

So every frame's words hold its own codes only. For example, take a storm in
which frames 5 and 6 are queued and the start of frame 7 is lost. Frame 4 is
cut, frames 5 to 7 write nothing, and frame 8 is packed whole. The decoder
waits on a frame without a header until the second sof after it, so the two
frames after a dropped frame go out in bypass, and the third can be overdriven
again.

The rate buffer holds one frame start mark for each of at most four frames. A
frame that starts while four earlier frames' headers wait there finds no free
mark. It writes no word, not even its header, and sets ``STATUS.overflow``. At
the write port's minimum bandwidth this takes frames cut by sofs a few hundred
pixels apart, since each frame's words then wait in the rate buffer for longer
than such a frame lasts.

Releases 1.0 and 1.1 behave as before. A start queued ahead of a lost one
clears the loss, so the packer can append a later frame's codes to an earlier
frame and report them as valid lines. When a lost start follows a complete
frame, its groups leave the accumulator short of a word boundary, and the
packer stalls at the next start until rst_n or BIST.

Store manager
-------------

The store manager writes the word stream to ``base + index`` of the frame's
region and keeps, per region, the state that tells the decoder what it may read:
tag, live (a frame has started there since rst_n or BIST), lines whose pointer
entry is written, words accepted by ``mem_wr``, done (frame end seen), total
words, width, height and base. rst_n and BIST clear it.

A region counts only its own frame's words, from that frame's header on.
Headers of older frames can still be in the rate buffer or the write stream at
a frame start, so the store manager counts the headers between the rate
buffer and memory (``header_queued`` from the packer, less the headers that
``mem_wr`` accepts). At a start the region takes that count and skips as many
headers before it counts its own, and until then it counts no word. Because
the packer queues no header for a stale frame, the first header queued after
the start is the frame's own. A frame that loses its header to an overflow or
an abort leaves its region's count at 0, which matches its total of 0 words.
At most four headers wait in the rate buffer, one per frame start mark, and six
more fit in the stream registers, so the counts are four bits wide.

The pointer table has one port, shared by the encoder's writes and the
decoder's reads. When both come in the same cycle the write goes first and the
read waits one cycle, so a read never returns an entry older than a write that
came with it.

Decoder
-------

The decoder decodes frame fd while input frame fd+1 comes in, with fd = 0 after
reset. It starts frame fd once the region ``fd mod 2`` is live with tag
``fd[1:0]``. It reads the header word (loading F) and then the lines. It starts
line L only once ``region_lines > L``, reads pointer entry L and checks that the
start word equals its own word position. It never reads a word at or beyond
the region's words accepted so far. This lets the decoder prefetch and decode
the first lines of a region while the encoder is still finishing it, which
matters when there is no blanking between frames.

The prefetcher owns ``mem_rd_req`` and ``mem_rd``. It runs ahead of the parser,
frame after frame, with its own frame counter. Its outstanding requests never
exceed the free space of the input buffer (256 64-bit words), so ``mem_rd_ready``
is 1 whenever the block is out of reset and the 64-bit staging register is
free. The buffer takes 32 bits a cycle, so that is at most one response every
two cycles.

The decoder pushes exactly W x H entries per frame into the FIFO, entry 0
marked first and tagged with ``fd[1:0]``. Lines whose pointer entry is invalid,
and the rest of that frame, give entries with ``fifo_ok`` = 0, and the parser
discards the frame's remaining words.

At an accepted sof of frame k, the overdrive unit overdrives the frame only if
all of these hold:

- the FIFO head is a first entry tagged ``(k-1)[1:0]``
- the width and height taken at this sof equal those of frame k-1
- every sof since frame k-1's was accepted
- ``tables_loaded`` is 1 and ``force_bypass`` is 0

Otherwise the whole frame goes out in bypass. Frame 0 after any reset of the
core therefore goes out in bypass. A frame of another size than frame k-1 goes
out in bypass as a whole, rather than only at the pixels that frame k-1 lacks,
which keeps the decision at the sof. A refused sof means that the panel last
showed that frame's pixels in bypass and not frame k-1. In both cases the
overdrive unit sends ``od_frame_restart`` with ``od_frame_sof``, and the
decoder restarts at frame k as after an abort, so frame k+1 can be overdriven
from frame k. The overdrive unit takes the size of frame k-1 from the
encoder's framing, which keeps the size of every accepted frame from its sof
to the next.

For example, two frames of 990x4 are followed by a write of 1173 to
``FRAME_WIDTH`` and two frames of 1173x4. The first 1173-wide frame goes out in
bypass and the second is overdriven from it, with no starvation. Or frames A
and B are accepted, frame C comes while ``CTRL.enable`` is 0 and goes out in
bypass, and frames D and E follow with ``CTRL.enable`` at 1 again. D goes out
in bypass and E is overdriven from D. A sof that ``aresetn`` leaves refused,
by clearing ``CTRL.enable``, counts the same.

Overflow and starvation
-----------------------

If the rate buffer overflows, or a word index reaches the region size, the
encoder drops the frame's remaining words, marks that line and every later line
invalid and sets ``STATUS.overflow``. The next frame starts normally.

If the FIFO is empty when an overdriven frame needs a pixel, the frame has
starved. ``STATUS.starved`` is set, the rest of the frame goes out in bypass and
the decoder aborts, flushing its FIFO, its input buffer and its outstanding
reads. It also aborts when, at an accepted sof of frame k, it is still on a
frame older than k-1. After an abort fd = k, so the decoder restarts on the
starved frame k. Frame k+1 is overdriven if the decoder has frame k ready at its
start, and frame k+2 is.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 28 8 16 28

   * - use
     - instance
     - macro
     - ports
     - access at peak
   * - encoder line above
     - ``u_enc.u_linebuf.u_bank0`` to ``u_bank3``
     - 2P
     - A writes, B reads
     - each bank about every fourth cycle
   * - encoder rate buffer
     - ``u_enc.u_ratebuf``
     - 2P
     - A writes, B reads
     - one word per 4 cycles on average
   * - decoder line above
     - ``u_dec.u_linebuf.u_bank0`` to ``u_bank3``
     - 2P
     - A writes, B reads
     - as the encoder's
   * - decoder input buffer
     - ``u_dec.u_inbuf``
     - 2P
     - A writes, B reads
     - one word per 4 cycles on average
   * - overdrive tables R, G, B
     - ``u_od.u_table_r``, ``u_od.u_table_g``, ``u_od.u_table_b``
     - 256
     - one
     - every pixel, and software in free slots
   * - line start pointers
     - ``u_sm.u_ptr``
     - 512
     - one
     - a few accesses per line

2P is ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (10 instances), 256 is
``RM_IHPSG13_1P_256x32_c2_bm_bist`` (3) and 512 is
``RM_IHPSG13_1P_512x64_c2_bm_bist`` (1). The macro inside every wrapper is
named ``u_ram``. The wrappers (``sram_2p_512x32``, ``sram_1p_256x32``,
``sram_1p_512x64``) tie ``A_DLY`` and ``B_DLY`` to 1, hold the BIST collar and
the read-data capture registers, and are the only place a macro is
instantiated.

With this organization only the tables are read every cycle under the peak
workload. The rest see one access in two to four cycles, and the power grid is
sized for more (section Power grid).

Table access from software
--------------------------

A software access to a table takes a cycle in which the transit register holds
no pixel that needs the tables. After a bounded wait it takes a cycle anyway
and sends the pixel there out in bypass (interface specification, section Table
windows). Software reloads the tables in vertical blanking, where no pixel is
displaced.


Clocks, resets and modes
========================

=========  ===========  ===================  ======================================================
clock      port         period               domain
=========  ===========  ===================  ======================================================
clk        ``clk``      8.51 ns (117.5 MHz)  everything but the AXI slave and the TAP
aclk       ``aclk``     17.02 ns             AXI slave and registers, timed as synchronous to clk
tck        ``tck``      50 ns (20 MHz)       the TAP in every mode, and every flip-flop in scan mode
=========  ===========  ===================  ======================================================

``aclk`` comes from the same source as ``clk`` at half its rate, with rising
edges aligned, so the paths between them are timed with one ``clk`` period.
``tck`` is asynchronous. In scan mode the clock muxes ``u_clkrst.u_clk_mux``
and ``u_clkrst.u_aclk_mux`` put ``tck`` on both functional roots. Each unit
has one clock gate (``u_clock_gate``, an ``sg13g2_slgcp_1`` in a wrapper) at
its top, whose test enable is ``scan_en``. From release 3.0 on, register banks
have gates of their own as well (section Clock gating).

The only crossings are between ``tck`` and the core clock (the BIST start
request and status, through ``odc_sync`` with two stages) and the reset
releases.

Resets
------

=========  ======  ========================================================  ====================
reset      domain  kind                                                      minimum low time
=========  ======  ========================================================  ====================
rst_n      clk     both edges pass a two-stage synchronizer                  4 clk cycles
aresetn    aclk    clears the AXI slave at once, released synchronously      2 aclk cycles
trst_n     tck     asynchronous (IEEE 1149.1)                                50 ns
=========  ======  ========================================================  ====================

Assertion of ``rst_n`` passes the synchronizer as well as its release. The
synchronized reset then drives the asynchronous clears of the core flip-flops,
so it only ever changes just after a clock edge and never inside a macro's hold
window. Recovery and removal of those clears are timed. The core stays in reset
for as many cycles as ``rst_n`` was low. Four cycles cover two full ``aclk``
cycles, so the register slave always sees the core reset and can end a pending
table access.

What each reset does alone:

- ``rst_n`` clears the core. Pixels in flight are lost and ``pix_out_valid``
  is 0. F returns to 64, the frame number to 0, and both regions are no longer
  live, so the first frame after release goes out in bypass. The sticky status
  bits, ``DISPLACED_COUNT``, ``FRAME_COUNT``, the BIST status and
  ``tables_loaded`` are cleared. A pending table access ends with SLVERR. The
  SRAM contents are kept. ``rst_n`` also resets the memory controller's ports
  toward the block, so nothing is outstanding across it. The ``aclk``
  registers keep their values.
- ``aresetn`` returns the AXI slave and the ``aclk`` registers to their reset
  values and drops ``irq``. Its fall clears the slave's state and its five
  handshake outputs at once, so they are 0 from the first cycle of the reset
  and no held transaction starts from the fall on. The frame in progress
  completes, because width, height and enable are sampled at sof. Later frames
  go out in bypass until software sets ``CTRL.enable`` again, and if a sof came
  in the meantime, so does the first frame accepted after it (section Decoder).
- ``trst_n`` puts the TAP in Test-Logic-Reset with ``IDCODE`` selected and
  ends a start request in progress. It never starts or stops a BIST run.

Reset distribution
~~~~~~~~~~~~~~~~~~

The synchronized core reset leaves ``u_clkrst`` at one gate
(``stage1 || scan_mode``) and clears about 6,700 flip-flops. From release 2.0
on it reaches them through a planned buffer tree, built right after global
placement and before any repair. The clears are split by location into groups
of at most eight, the kit's fanout limit, each group gets a buffer at its
centre, and the buffers are grouped the same way until at most eight remain
on the gate's net. Every clear is then the same number of levels from the
gate: four for the 6,742 clears of release 2.0. The tree's cells and nets are
dont_touch, so no later repair rebuffers them, and the buffer size follows the
span of each group's loads. ``trst_n`` gets the same tree below its port
buffer (two levels for 78 TAP registers). ``aresetn`` needs no tree. It
passes one gate that holds it inactive in scan mode (``aresetn || scan_mode``)
and reaches nothing but the asynchronous clears of ten flip-flops of the AXI
slave: ``aresetn_q``, the two bits of ``state``, ``aw_full``, ``w_full``,
``ar_full`` and the four handshake registers (``write_ready_q``,
``read_ready_q``, ``bvalid`` and ``rvalid``). So the slave stops as the port
falls, and its start logic reads only these registers. ``make
check-reset-reach`` walks the layout's netlist from the port and fails on any
pin it reaches other than a clear.
``aresetn_q`` loads 1 once its clear is released, on the ungated ``aclk``,
which keeps its clock early enough for the removal floor below. Recovery at the ten
clears is held to one core period from the ``aclk`` edge. Removal is timed at
``aresetn_q`` alone: at the ``aclk`` edge where the clears are released,
``aresetn_q`` still holds the slave in reset through ``bus_up``, so the other
nine load their reset values on either side of the edge. The resets run
checks this at the ports with the valids held high across the release.

The ten cleared registers change as the port falls, at any phase of
``aclk``, so no other register may read them except through a single
flip-flop, which takes either the state before the fall or the state after
it. Each of these decides one thing:

- ``in_reset``, on the ungated ``aclk``, samples ``!bus_up`` and resets every
  other ``aclk`` register of the slave synchronously: at the first ``aclk``
  edge after the fall it rises, and at the second the read-write registers
  (``CTRL``, ``IRQ_ENABLE``, ``FRAME_*``) hold their reset values and ``irq``
  falls. A fall that meets the first edge is seen at the next one.
- ``register_write`` decides a register write in the cycle the write starts.
  In the next cycle the held address and data select the read-write register
  and its value, and drive the W1C, ``TABLES`` and ``BIST_CTRL`` strobes to
  the core. The register loads at the end of that cycle, the edge at which a
  master with ``s_axi_bready`` at 1 takes the response, and a read served in
  that cycle returns the new value. No handshake can reload the held address
  and data while ``register_write`` is 1, so a write whose start meets the
  fall loads every bit of its register, or none, and the strobes act whole or
  not at all. The gates of the read-write registers open on ``in_reset`` or
  ``register_write`` alone.
- ``table_busy`` is set as the request banks (``tbl_index``, ``tbl_wdata``
  and the rest) load, and falls as the table access ends. The banks load only
  while it is 0, and ``tbl_req`` rises only while it is 1, one ``aclk`` cycle
  after the banks, so the core never sees a request with banks that a fall
  caught half loaded. ``tbl_req`` falls only at an ``aclk`` edge, because it
  reaches the table macros' enables within the core. A table access therefore
  takes one ``aclk`` cycle more on the AXI side than the handshake alone would
  need.

The cleared state also reaches, between edges, banks that nothing reads until
a later load has filled them whole: the channel banks (read only while their
cleared full flags are 1), the read data and the response codes (seen only
with ``s_axi_rvalid`` or ``s_axi_bvalid``, which the fall clears), and the
request banks behind ``table_busy``. ``make check-cleared-reach`` walks the
layout's netlist from the ten registers through logic, and through any clock
gate whose enable it reaches, and fails on any register that is neither
cleared nor named with its reason in
``flow/checks/reset_reach/aresetn_allowed.txt``.

A register's reset pin may be at most 6 buffers or inverters from its root,
the gate or the port. That bound is the core tree's four levels and two more
for the port buffer and for slew repair on the root net, which is not dont_touch.
``make check-reset-depth`` checks it on the routed netlist. Release 1.2, whose
reset was built by repair as placement went, reached its registers through up
to 39 buffers.

Recovery and removal of the clears are timed in every mode at every corner,
but for the removal that the constraints leave untimed with a written reason
(``trst_n``'s clears, and the slave's clears other than ``aresetn_q``) and for
the clears that case analysis holds in shift mode. Each timed check must keep
at least the margin of release 1.1, 1.85 ns of recovery and 0.24 ns of removal
slack (release 1.2 had 1.815 and 0.238 ns). ``make check-reset-margin``
measures both on the routed netlist and fails under the floor.

Modes
-----

=======  ====================================  ==========================================
mode     settings                              clocks
=======  ====================================  ==========================================
func     ``scan_mode`` = 0                     clk, aclk, and tck for the TAP
shift    ``scan_mode`` = 1, ``scan_en`` free   every flip-flop on tck, shift and capture
bist     func with BIST running                as func
=======  ====================================  ==========================================

In scan mode the core and AXI resets are held inactive and the muxes put
``tck`` on both roots. The shift mode leaves ``scan_en`` free, so that its
setup and hold checks at every corner cover the capture cycle, which launches
and captures on the muxed ``tck`` through the functional logic, as well as the
shift paths.


Test
====

Scan
----

Every flip-flop except the TAP's own is a scan flip-flop (``sg13g2_sdfrbpq_1``)
on one of eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``), balanced in
length within 5%. The chains are stitched by location after the first global
placement and grouped by clock root, with a lockup latch where a chain changes
root. Until then ``scan_out`` is tied to 0 in the RTL. Shift runs at 20 MHz.
Spare flip-flops (named ``spare_NN_*``, pattern ``^spare_[0-9]+_``) are the
only other registers off the chains, with their inputs tied and no clock, kept
for metal-only fixes.

A functional ECO makes every register that it adds a scan flip-flop and
stitches it into the chain of its nearest chained flip-flop, between that
flip-flop and its successor, both of the same clock root. No chain then
changes root or ends at a new place, so no lockup latch is added. Release 1.2
does this for the 20 registers that release 1.1 added as plain flip-flops and
for its own 5, and its chains hold 871, 872, 872, 884, 885, 872, 872 and 872
flip-flops (7,000 in all, 1.6% apart). Release 2.0, a full layout, swaps and
stitches all 7,000 as release 1.0 did, on eight chains of 875 with two lockup
latches.

In shift mode the TAP's registers and the port registers behind the clock muxes
share ``tck``, and port registers must arrive within 1 ns of their mean. The
``tck`` branch to the TAP is therefore balanced to the insertion delay of the
muxed trees.

TAP
---

The TAP follows IEEE 1149.1, with IDCODE, BYPASS and two instructions for the
memory BIST (MBIST_START and MBIST_STATUS), and has no boundary scan. The
interface specification, section Test access port, gives the codes and data
registers.

The start request crosses from ``tck`` to the core through a two-stage
synchronizer. Every Update-DR of MBIST_START with bit 0 = 1 raises it for one
``tck`` period, which the synchronizer sees whole as long as ``tck`` is slower
than half the core clock. The sequencer starts on a rising edge of the
synchronized request. After ``rst_n`` it first learns the request's level, so
a pulse that spans the release starts no run. A request that finds the core in
reset or BIST busy is simply gone, and a TAP reset can only cut a pulse short,
never start a run. The status goes the other way
through a synchronizer too. ``done`` rises a cycle after the fail bits settle,
and at the next start the fail bits clear a cycle after ``done`` falls, so a
reader that sees ``done`` also sees the final fail bits of a run. A core reset
clears both on one edge. The interface specification, section Reading the BIST
status, gives what a poller must do.

Memory BIST
-----------

``u_mbist`` runs March C- (10 operations per address) on the macros in three
groups, one after the other:

=====  ======================================
group  macros
=====  ======================================
A      encoder line buffer and rate buffer
B      decoder line buffer and input buffer
C      tables and pointer table
=====  ======================================

Testing one group at a time keeps BIST power below the functional peak. The
sequencer broadcasts one operation per cycle (address, read or write, data
background), and each collar registers it beside its macro and compares the
read data locally two cycles after the read, so only a few wires cross the die.
Two-port macros are written on port A and read on port B. The 256-word tables
ignore addresses of 256 and above. A group takes 5,120 operation cycles, and a
whole run about 15,400 core cycles (131 us).

A macro's ``BIST_EN`` must not change within one cycle of a read or write.
Starting BIST therefore first forces bypass on the pixel output, stops the
encoder and decoder, clears the frame state and ``tables_loaded``, and holds
every macro idle for two cycles on each side of each ``BIST_EN`` change. Pixels
keep flowing in bypass with the usual latency. While BIST runs, table accesses
from software end with SLVERR and a second start is ignored.

BIST can be started from ``BIST_CTRL`` or from the TAP. At the end ``busy``
falls, ``done`` rises, and the fail bits show each macro that failed. BIST
leaves test patterns in every macro, so ``tables_loaded`` keeps the output in
bypass until software has reloaded the tables and written ``TABLES``.


Floorplan
=========

The core is a rectangle of about 1.5:1, sized for 53% utilization counted as
standard cells plus macros over the core area. The macros take 1.81 mm2
(10 x 0.151, 3 x 0.049 and 1 x 0.150 mm2) and the cells about 0.85 mm2 after
repair, so the core is 2.66 / 0.53 = 5.02 mm2, about 2,745 x 1,830 um. The
block has no supply ring of its own, because the chip's core ring lies outside
it, so the die is the core plus a few microns for pins. The outline is fixed at
RTL freeze from the routed cell area of the first full pass.

The macros block Metal1 to Metal4 and have their pins on one long edge (south in
R0). Metal5 runs horizontally and is the only layer over a macro, so a signal
can cross a macro only east to west on Metal5, and the layout keeps such
crossings few.

Macro placement follows the data flow:

- The encoder's five two-port macros stand in a column on the west edge and the
  decoder's five on the east edge, from the north edge down. A two-port macro
  is 685.5 x 219.8 um, so a column is about 706 um wide with halos and about
  1,100 um of macro height, which leaves the south third of the core free
  under each column.
- In each column, pairs face each other across a pin channel (R0 above, MX
  below), and the lowest macro faces south. Every channel opens toward the
  center, so pin escapes run east or west on Metal3 and Metal5 and never cross
  a macro.
- The three tables sit south of center toward the east end, pins down over the
  overdrive logic and the pixel outputs.
- The pointer table sits in the middle beside the store manager and the memory
  ports.
- The registers, TAP and BIST sequencer sit in the south-west corner below the
  encoder column, next to the west-edge pins.

Every macro keeps a 10 um halo. Only R0 and MX are used, because the macros'
supply pins run upright on Metal4 and the Metal5 straps must cross them.

============  ======================================================================
edge          pins
============  ======================================================================
south         pixel in (west end), memory write, ``clk`` and ``rst_n`` (middle),
              memory read, pixel out (east end), 230 pins in the order fixed in the
              pin-order file
west          AXI4-Lite with ``aclk``, ``aresetn`` and ``irq`` (115 pins), test
              pins (23 pins)
north, east   supply taps only
============  ======================================================================


Spare cells
===========

From release 1.2 on, the block carries spare cells so that a later fix can
be made in the metal layers alone. They are placed in 32 groups of 12 cells,
384 in all, with 128 tie cells (0.9% of the 43,245 other logic cells of
release 1.2's layout, buffers, ties and fill aside):

==========================  =====  ===============================
cell                        count  name in the group
==========================  =====  ===============================
``sg13g2_inv_1``            2      ``inv_0``, ``inv_1``
``sg13g2_buf_1``            2      ``buf_0``, ``buf_1``
``sg13g2_nand2_1``          2      ``nand2_0``, ``nand2_1``
``sg13g2_nor2_1``           2      ``nor2_0``, ``nor2_1``
``sg13g2_a21o_1`` (AND-OR)  1      ``ao21_0``
``sg13g2_xor2_1``           1      ``xor2_0``
``sg13g2_mux2_1``           1      ``mux2_0``
``sg13g2_sdfrbpq_1``        1      ``flop_0``
==========================  =====  ===============================

A cell is named ``spare_NN_TYPE``, where NN is the group (``spare_07_nand2_1``).
Every input is tied low by the group's four ``sg13g2_tielo`` cells
(``spare_NN_tie_0`` to ``_3``, at most eight loads each), and every output is
open. So a spare flip-flop is held in reset with its clock at 0. A fix
disconnects the pins that it needs from their tie net and connects them to its
own nets, and a flip-flop used so also needs a clock leaf, the reset and a
place on a scan chain.

From release 2.0 on the groups are placed by the floorplan, after the power
grid and before global placement. Each group is one line of its 16 cells
(spares, then ties) on the nearest stretch of row with room for it, and every
cell is fixed and dont_touch, the flip-flop too, so placement and repair work
round them and the clock tree builder leaves the tied clock pin alone. 24
groups stand on a grid of 6 columns by 4 rows over the core. The rows are cut
round the macros and their halos, so no group lands on one. 8 more stand where
the packer, the store manager and the BIST sequencer lie in the floorplan,
which is where the ECOs of releases 1.1 and 1.2 landed: three at (730, 470),
(955, 446) and (1084, 621) um, three at (1050, 376), (1296, 376) and
(1592, 671) um and two at (1230, 627) and (1325, 792) um. In release 1.2 an
ECO dropped them in after routing, and the flip-flop was left free of
dont_touch. The integration notes give the map.

Release 3.1 ECO
===============

Release 3.1 registers the AXI4-Lite handshake (interface specification,
section AXI4-Lite slave) as a fix to a block that has gone to mask: every
cell of release 3.0 keeps its place, fill and spares included, and only
wires and vias on Metal1 to Metal5 change. The change in ``regs_axi`` was
planned against the spare cells before it was written. It needs two
flip-flops, the readies, and five gates. The two response valids already
come from registers, so they only move onto their port chains and take the
clear. Each handshake output was driven through a port chain of two
inverters and the port buffer. The ECO moves the first inverter's input from
the old logic to the register, so the chain still drives the port, and the
old logic becomes the register's input. Two more spare gates add ``bus_up``
to ``start_write`` and ``start_read``, and one input of the cell that clears
``bvalid`` moves to a tie net, so that ``bvalid`` is cleared by ``bready``
alone, as for ``rvalid``. Three gates of release 3.0 are left driving
nothing: the two NOR gates that combined the valids with ``bus_up`` and the
one that gave the old write handshake to the channel registers.

The stage (``flow/scripts/eco_metal.tcl`` with the edits in
``eco/release_3.1/handshake.tcl``) works on release 3.0's final database and
finds everything it adds by query. A function takes the spare group nearest
in sum to the cells that it connects and with all the cells it needs still
free: ``spare_00`` for the write side and ``spare_06`` for the read side. A
spare flip-flop takes the clear of the four registers (``aresetn ||
scan_mode``, the gate that feeds ``aresetn_q``), the leaf of the slave's
clock tree that has room and lies nearest, and a place on the chain of its
nearest scan flip-flop of the ``aclk`` root, between that flip-flop and the
next one. Every scan-enable net near the slave already carries eight loads,
the fanout limit, so each flip-flop takes a net higher in the tree through a
spare buffer of its group. Straight from the top of the tree the write
flip-flop missed shift hold by 8 ps at the slow corner. For the same reason
``s_axi_arvalid`` reaches the read side through the group's other buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - flip-flop
     - clock leaf
     - scan enable and chain place
   * - ``spare_00_flop_0`` (``write_ready_q``)
     - ``clknet_leaf_0_u_regs__042_``, 2 loads before the ECO and 4 after,
       driver 114 um away
     - ``scan_enable_tree_5_0_n`` (the top of the tree, 2 loads to 3) through
       ``spare_00_buf_0``; after ``aresetn_q``, before ``w_full``
   * - ``spare_06_flop_0`` (``read_ready_q``)
     - ``clknet_leaf_0_u_regs__042_``, driver 390 um away
     - the output of ``spare_00_buf_0`` through ``spare_06_buf_1``; after
       ``rvalid``, before ``ar_full``

Shift hold at the fast corner is 0.101 ns at ``spare_00_flop_0/SCE`` and
0.160 ns at ``spare_06_flop_0/SCE``, and 0.049 and 0.040 ns at their D
inputs (``make r31-eco-timing``). Recovery of the four clears has 7.68 ns of
slack at the slow corner. The changed nets are routed again by the global
router's incremental mode and the detailed router on Metal2 to Metal5. The
sign-off command's ``frozen`` check holds the cells, their places, the fill,
the pins, the pin order, the outline and the grid's TopVia1, TopMetal1,
TopVia2 and TopMetal2 to release 3.0's.

The spare cells used, with their distance to the nearest register of the
slave, and every net that gains or loses a pin:

.. include:: tables/eco_3_1.rst

Power grid
==========

Supply enters on TopMetal2 only, at three taps per rail on the north edge and
three on the east edge, where the chip's core ring straps enter. The grid runs:

- Metal1 rails along the standard-cell rows
- Metal5 straps over the macros, limited to the band over each macro's supply
  pins
- TopMetal1 straps upright
- TopMetal2 straps across

The densest logic lies in the south-west, farthest from the taps, so the
TopMetal straps are widest there.

The static drop must stay within 2% of the supply per rail at 1.25 times the
peak workload's power, which is 1.6% (19.2 mV at 1.2 V) at the workload's own
power, the figure that sign-off measures. Every supply wire and via must stay
under 70% of the technology LEF's DC current limit at 1.25 times that power.
This is the block's share of the chip's drop, measured from its taps.

At about 100 mW the block draws about 83 mA per rail, 104 mA at 1.25 times.
Over six taps that is about 17 mA per tap, and up to 25 mA where the sharing is
uneven. A TopMetal2 tap 10 um wide carries 160 mA at the LEF's 16 mA/um, or
112 mA at 70%, so each tap is at least 10 um wide with a full TopVia2 array.

The power workload is the testbench's sustained run of full-motion
random-noise frames of 1920-pixel lines with blanking removed, over the frames
in which both the encoder and the decoder run. That run accesses each
line-buffer bank every fourth cycle, about 32 mW of macro power. A macro under
BIST, or under the requirements' description of the peak, is accessed every
cycle, about 109 mW for all fourteen. The straps and vias over each macro are
therefore sized for one access per port per cycle, and the drop and
electromigration scripts also run on the BIST workload's power.


Cells and power
===============

Release 2.0 is a new layout of release 1.2's function, and it has to be
smaller and use less power than release 1.2. Its sign-off configuration holds
it to the two targets below as goals.

=============  ====================================================  ===========  ==========
target         figure                                                release 1.2  bound
=============  ====================================================  ===========  ==========
cells          logic cells of the synthesis netlist by the sign-off  40,407       39,000
               size check (buffers and ties aside), plus the 384
               spare cells that the layout adds
power          typical corner, peak workload, sign-off power check   76.6 mW      73.5 mW
=============  ====================================================  ===========  ==========

The targets come from release 1.2's breakdown (run record "Release 2.0"):

- Macros take 15.4 mW, set by the accesses that the function makes.
- Registers take 35.5 mW, mostly in their clock pins. Only the seven clock
  gates of the RTL hold any of the 7,078 registers still, and synthesis takes
  no enable of a register for a gate under the register policy that keeps
  every register of the RTL, so this group stays.
- The clock network takes 14.3 mW. Its 1,279 tree cells include 438 x8 and
  75 x16 buffers, and their edges at the registers are 65 ps at the typical
  corner where 150 ps are allowed. A tree of x2 to x8 buffers with edges of up
  to 150 ps at the slow corner drew about a quarter less in a placed trial,
  which is about 3 mW here.
- Logic takes 11.3 mW. 2,307 hold buffers and 7,673 rebuffering cells sit in
  it, and synthesis at medium effort left 7,169 inverters, one on most enable
  multiplexers. Fewer of each gives a few tenths of a milliwatt.

So the power target is 76.6 mW less about 3 mW, 73.5 mW. The cell target is
the 39,000 that the release plan asks for, 3.5% under release 1.2. Synthesis
at high effort maps the enable multiplexers without most of those inverters,
which accounts for nearly all of that. Neither target is reached by a looser
limit or margin: timing, hold, electrical limits and the bench stay as for
release 1.2.

Clock gating
============

Release 3.0 has release 1.2's function, and its registers are clocked only in
the cycles in which they load. Up to release 2.x each unit has one gate that
is open whenever the unit has any work, so on the peak workload every one of
the 7,078 functional registers is clocked every cycle, and a register that
loads once a group, a line or a frame holds its value through a recirculating
multiplexer. Registers drew 35.1 mW of release 2.0's 72.3 mW, mostly in their
clock pins, and the multiplexers cost release 2.0 its cell target.

Banks and gates
---------------

Registers of one module that share a load condition form a bank. Every bank of
8 bits or more has its own ``odc_clock_gate`` (``u_gate_<bank>``), clocked from
the unit's root clock, so no register is more than one gate from its root
clock mux. The gate's enable is the unit gate's enable AND the bank's whole
load condition, including any synchronous reset or clear that writes the
bank, and its test enable is ``scan_en``. The bank's registers then load
unconditionally on the gated clock, so they need no multiplexer, and each
register loads in exactly the cycles in which it loads in release 1.2. Each
bank keeps its asynchronous reset.

Note that the unit enable must stay in every bank's enable. After a BIST run
the decoder sleeps with ``mem_rd_ready`` high, and release 1.2 holds
``staging`` because the decoder's clock is stopped. A gate on
``mem_rd_ready`` alone would reload it every cycle.

=====================  =====  ======  =============================================
registers              bits   share   where
=====================  =====  ======  =============================================
behind a bank gate     5,671  80.1%   136 gates, listed below
on a unit gate         1,324  18.7%   banks under 8 bits, and registers that load
                                      in every cycle in which the unit is awake
ungated                86     1.2%    the TAP (78), the core reset synchronizer and
                                      the BIST request synchronizer (8)
=====================  =====  ======  =============================================

Registers that load whenever their unit is awake (the pipeline stages of the
overdrive path, the decoder's bit window, the valid and start tokens) stay on
the unit gate, since a bank gate would open in the same cycles. No register
moves from its unit gate to the free clock. A register may only do so where
the unit's enable covers every change that it makes, and none of the
candidates gains anything by it. The decoder's ``running`` is the case that
must stay (DR-27): it loads 1 every cycle, and on the free clock it would rise
one edge after reset, so ``mem_rd_ready`` would be high while the decoder
sleeps. The synchronizers, the reset synchronizer and the TAP stay ungated.
The AXI slave's banks have gates on ``aclk``, and the SRAM macros keep their
unit's gated clock.

The table below lists each gate with its bank and the share of clock cycles in
which it is open on the peak workload, counted in simulation of release 3.0's
RTL over the power window of the workload run. Since every gate's enable is
the unit enable AND the bank's load condition of release 1.2, the shares are
release 1.2's (and release 2.0's) load activity. Registers of one bank are
named once where a bank holds an array. Release 4.2's AXI slave differs: it
adds a gate for ``CTRL`` and ``IRQ_ENABLE``, and the gates of the read-write
registers open on ``in_reset`` or ``register_write`` alone (section Reset
distribution).

.. include:: tables/clock_gates.rst

Enable timing
-------------

``sg13g2_slgcp_1`` is a latch that is open while its clock is low, and its
output is the clock AND the latched enable. Its enable is timed by the gating
check, a setup to the next rising edge at the gate's clock pin, less the clock
uncertainty and OCV. The gate's clock leads its bank by the gate and the tree
below it, about 0.45 to 0.7 ns, and the port budgets count from the mean clock
arrival at the registers, so that lead comes off an enable that starts at a
port. Most enables come from registers and have the period less that lead.
Where a load condition contains input ports, the enable comes from those ports
in the same cycle, since a registered copy would act a cycle late (DR-29).
The worst such enables and their budgets at the slow corner are:

==========================  =============================  ===========  =======================
enable from                 gates                          port delay   budget for its logic
==========================  =============================  ===========  =======================
``pix_in_valid``            every encoder gate, through    4.3 ns       8.51 - 4.3 - 0.25 -
                            the encoder's unit enable                   0.7 = 3.26 ns
``mem_wr_ready``            the store manager's write      3.8 ns       8.51 - 3.8 - 0.25 -
                            port bank (87 bits)                         0.7 = 3.76 ns
AXI handshake               the AXI slave's write channel  6.8 ns       17.02 - 6.8 - 0.5 -
(``s_axi_awvalid``,         and read address banks                      0.7 = 9.02 ns
``s_axi_wvalid``,
``s_axi_arvalid``)
==========================  =============================  ===========  =======================

The flow reports the gating slack of every gate in each mode and corner, and
sign-off holds it with setup and hold.

Test
----

Every gate's test enable is ``scan_en``, so every gate is open in shift, and
in the capture cycle each follows its functional enable. A register behind a
closed gate then holds its shifted value, and the scan check requires exactly
that. ``scan_en`` now drives about 7,150 scan inputs and gate test pins. It
gets a planned tree of fanout 8 like the reset trees, built after global
placement and before any repair, in place of release 2.0's 1,260
repair-built buffers.

Cells, area and power
---------------------

Release 3.0's sign-off configuration holds it to the two goals below.

=============  ====================================================  ===========  ==========
target         figure                                                release 2.0  bound
=============  ====================================================  ===========  ==========
cells          logic cells of the synthesis netlist by the sign-off  39,069       35,000
               size check (buffers and ties aside), plus the 384
               spare cells that the layout adds
power          typical corner, peak workload, sign-off power check   72.3 mW      57.6 mW
=============  ====================================================  ===========  ==========

The power bound is the estimate below plus 1 mW, since that is lower than
the 70.0 mW that the release plan allows.

Cells. Each of the 5,671 bits behind a bank gate loses its recirculating
multiplexer, one cell each, and 136 gates come in. From release 2.0's 38,685
logic cells that gives about 33,150, or 33,534 with the spares.

The first synthesis of release 3.0 gave 29,994 logic cells, 3,156 fewer than
that estimate. By kind, against release 2.0's synthesis:

=========================  ===========  ===========  ==========
kind                       release 2.0  release 3.0  change
=========================  ===========  ===========  ==========
registers                  7,078        7,078        0
clock gates                7            143          +136
and-or compound gates      14,669       9,610        -5,059
inverters                  4,603        2,816        -1,787
multiplexer cells          4            5            +1
other logic                12,324       10,342       -1,982
logic cells                38,685       29,994       -8,691
buffers (not counted)      3,485        2,220        -1,265
=========================  ===========  ===========  ==========

The estimate took one cell off for each gated bit, and synthesis took off
about one and a half. It had built most enable multiplexers as and-or gates
with an inverter on the select, so the inverters went with them, and where a
bank's next value was already a choice (a clear against a load, a shift
against a write), the hold arm had made that choice wider. The corrected
figure is the synthesized one, 29,994 logic cells, or 30,378 with the spares.

Area and utilization. The core (5,023,130 um2) and the macros
(1,805,069 um2) are release 2.0's. Synthesis gives 584,883 um2 of standard
cells, 84,802 um2 less than release 2.0's 669,685 um2. With the layout adding
what it added to release 2.0 (scan flops, trees, repair, spares, taps), the
placed cells come to about 781,600 um2 and the utilization to about 51.5%,
inside the project's band of 53% within 2 points but near its floor. The die
area is locked, so a utilization under the band would be listed, never filled
with logic.

Power. The estimate starts from release 2.0's figures by unit and group and
changes only what the gates change, with these values from release 2.0's
closing run at the typical corner:

- A register clocked every cycle with its data held draws about 3.8 uW, the
  least that any register of the encoder or decoder drew.
- The clock network drew 10.66 mW for 7,124 sinks (registers and macros), or
  1.5 uW a sink that is clocked every cycle.
- A gate draws about 1.7 uW while closed (the BIST gate, closed through the
  workload) and 5.1 uW while open (the encoder's gate).

Each bank bit that its gate closes for a share of the cycles saves that share
of its clock pin and of its place in the clock network, and each gate adds its
own draw and one sink. The logic group is kept at release 2.0's figure, since
the saving of the multiplexers that go is not estimated. The estimate by unit
and group is the second table above, 56.6 mW against release 2.0's 72.3 mW:
registers 23.4 mW, clock network 6.6 mW, logic 11.2 mW and macros 15.4 mW.

Release 4.0
===========

Release 4.0 is a faster speed grade of release 3.1's function. The core clock
runs at 125 MHz (8.0 ns) and the AXI clock at half that, 62.5 MHz (16.0 ns),
from the same source and synchronous as before. The test clock stays at
20 MHz, and BIST runs at the core clock. At one pixel per cycle the block
then serves panels up to 1920x720 at 75 Hz, whose pixel clock is
99 MHz x 75/60 = 123.75 MHz.

Release 4.0 is a new full layout in release 2.0's outline, with the same pins,
pin order, macro placement, supply grid and spare groups, so it drops into the
place of releases 2.x and 3.x. Every other target keeps its margin. The port
budgets stay in nanoseconds, since they are the neighbours' delays, the pixel
path stays at 7 cycles (56 ns), and IR drop and electromigration are judged at
1.25 times the new peak. Release 4.0 starts from release 3.1's RTL. Where the
trial below calls for an RTL change, the changed RTL stands beside release
3.1's in a directory of its own. Its overdrive decision differs from release
3.1's at a change of frame size and after a refused sof (section Decoder).

Clocks and modes
----------------

=========  ===========  ====================  ====================
clock      port         release 4.0           release 3.1
=========  ===========  ====================  ====================
clk        ``clk``      8.0 ns (125 MHz)      8.51 ns (117.5 MHz)
aclk       ``aclk``     16.0 ns (62.5 MHz)    17.02 ns (58.75 MHz)
tck        ``tck``      50 ns (20 MHz)        50 ns (20 MHz)
=========  ===========  ====================  ====================

The modes are those of section Clocks, resets and modes: func, shift with
every flip-flop on ``tck`` at 20 MHz, and bist, which is func with BIST
running on ``clk`` at 8.0 ns. The uncertainties and the derate do not change:
0.25 ns of setup uncertainty on ``clk`` and ``tck``, 0.5 ns on ``aclk``,
50 ps of hold uncertainty and 5% OCV.

Timing budget at 8.0 ns
-----------------------

A path between two ``clk`` registers has 8.0 - 0.25 = 7.75 ns, 0.51 ns less
than at 117.5 MHz. Every path of release 3.0 with less than 0.51 ns of slack
would be negative at 8.0 ns if it were laid out alike.

SRAM read paths at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are read from the macros' slow Liberty models (1.08 V,
125 C). The clock-to-data range covers every entry of the read-data arcs,
rising and falling, over the tables' clock slews of 8 to 595 ps and loads of
0.8 to 64 fF. The derated figure is the worst entry times 1.05.

================================  ===============  ===========  =================
macro                             clock to data    with derate  left of 7.75 ns
================================  ===============  ===========  =================
RM_IHPSG13_2P_512x32_c2_bm_bist   6.45 to 6.86 ns  7.21 ns      0.54 ns
RM_IHPSG13_1P_512x64_c2_bm_bist   6.31 to 6.73 ns  7.06 ns      0.69 ns
RM_IHPSG13_1P_256x32_c2_bm_bist   5.02 to 5.44 ns  5.71 ns      2.04 ns
================================  ===============  ===========  =================

What is left must cover the capture flip-flop's setup, its wire from the
macro pin and any offset between the macro's clock and the capture
register's. Release 3.0's worst path of this kind, into the capture register
of ``u_enc/u_linebuf/u_bank0``, had +0.674 ns at 8.51 ns (run record
"Release 3.0"), so as laid out it would have about +0.16 ns at 8.0 ns.

The macros cannot be made faster, so these paths are the floor of the grade,
and the layout spends its freedom on them first. The capture flip-flops stay
at the macro pins with no logic in between. Where the trial finds one short,
its clock may arrive later than the macro's by what the paths that it
launches can give, and every such offset is reported. A later capture clock
takes from the hold margin at the capture register, which is large: at the
fast corner the read data comes no earlier than 1.84 ns after the macro's
clock (1.75 ns with the early derate).

Port budgets at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~

The external delays are those of section Port budgets. Only the scan pins
in the functional modes change, since their delay is 40% of the ``clk``
period.

============================  ==============  =========  ==============================
interface                     external delay  clock      left inside the block
============================  ==============  =========  ==============================
pixel in                      4.3 ns          ``clk``    3.45 ns to the input registers
pixel out                     3.4 ns          ``clk``    4.35 ns from the output registers
memory write and read         3.8 ns          ``clk``    3.95 ns
AXI4-Lite and ``irq``         6.8 ns          ``aclk``   8.70 ns
TAP pins (func, bist)         20 ns           ``tck``    29.75 ns
scan pins (func, bist)        3.2 ns          ``clk``    4.55 ns
every port (shift)            20 ns           ``tck``    29.75 ns
============================  ==============  =========  ==============================

Enable timing at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

The gating check is timed as in section Enable timing, and the gate's lead
over its bank, at most 0.7 ns, comes off an enable that starts at a port.
The worst port-driven enables and their budgets at the slow corner are:

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 24 12

   * - enable from
     - gates
     - port delay
     - budget for its logic
     - at 8.51 ns
   * - ``pix_in_valid``
     - every encoder gate, through the encoder's unit enable
     - 4.3 ns
     - 8.0 - 4.3 - 0.25 - 0.7 = 2.75 ns
     - 3.26 ns
   * - ``mem_wr_ready``
     - the store manager's write port bank (87 bits)
     - 3.8 ns
     - 8.0 - 3.8 - 0.25 - 0.7 = 3.25 ns
     - 3.76 ns
   * - AXI handshake (``s_axi_awvalid``, ``s_axi_wvalid``,
       ``s_axi_arvalid``)
     - the AXI slave's write channel and read address banks
     - 6.8 ns
     - 16.0 - 6.8 - 0.5 - 0.7 = 8.00 ns
     - 9.02 ns

Release 3.0's worst gating check, from ``pix_in_valid`` into
``u_enc/u_pack/u_gate_line``, had +0.796 ns at the slow corner (run record
"Release 3.0"). Its path takes 2.46 ns of the 3.26 ns budget, so on release
3.0's tree it would have about +0.29 ns at 8.0 ns. A tree that gives such a
gate a larger lead than release 3.0 did takes the difference straight off
that slack, and an enable registered to gain time would act a cycle late
(DR-29). Section Clock tree at 8.0 ns keeps these gates' leads.

Paths between clk and aclk
~~~~~~~~~~~~~~~~~~~~~~~~~~

``aclk`` is ``clk`` divided by two at the source, with rising edges aligned,
so every second ``clk`` edge falls between two ``aclk`` edges. Setup between
the two clocks is timed on the tightest pair of edges:

==========  ==========  ========================================  ==========================  ===========
from        to          launch edge                               capture edge                setup time
==========  ==========  ========================================  ==========================  ===========
``clk``     ``aclk``    the ``clk`` edge between two ``aclk``     the next ``aclk`` edge      8.0 ns
                        edges (8.0 ns)                            (16.0 ns)
``aclk``    ``clk``     an ``aclk`` edge (0 ns)                   the next ``clk`` edge       8.0 ns
                                                                  (8.0 ns)
``aclk``    ``aclk``    an ``aclk`` edge (0 ns)                   the next ``aclk`` edge      16.0 ns
==========  ==========  ========================================  ==========================  ===========

So every path between ``clk`` and ``aclk`` has one ``clk`` period, 8.0 ns,
and loses 0.51 ns against release 3.1, while paths within ``aclk`` lose
1.02 ns. Hold pairs the aligned edges, as before. These paths carry every
signal between the register slave and the core, for example the register
values that the core logic reads directly. The crossings between ``tck`` and
the core clocks are held to one core period, 8.0 ns, with no hold check, and
the BIST status bundle to half a ``clk`` period, 4.0 ns.

Resets at 8.0 ns
~~~~~~~~~~~~~~~~

The minimum reset lengths are counted in cycles and do not change. ``rst_n``
must be low for 4 ``clk`` cycles (32 ns), ``aresetn`` for 2 ``aclk`` cycles
(32 ns) and ``trst_n`` for 50 ns. Since ``aclk`` is still ``clk``
divided by two, four ``clk`` cycles still cover two full ``aclk`` cycles, so
the register slave always sees a core reset and can end a pending table
access.

Recovery of the core reset's clears is timed to the next ``clk`` edge, so it
loses 0.51 ns. Release 2.0's worst, 5.104 ns at 8.51 ns (run record
"Release 2.0"), would be about 4.59 ns on the same tree, against the floor of
1.85 ns in section Reset distribution. The clears of the AXI slave's four
handshake registers are held to one core period from the ``aclk`` edge, now
8.0 ns. Their recovery slack of 7.677 ns in release 3.1 (run record
"Release 3.1") would be about 7.17 ns.

Clock tree at 8.0 ns
--------------------

In release 3.0 the gates' clock pins arrive between 1.268 and 2.307 ns at the
slow corner and their banks' registers between 2.307 and 2.818 ns (run record
"Release 3.0"), and the gate-to-bank trees take up that spread unevenly. Hold
repair put in 2,960 buffers, 913 more than in release 2.0, on paths between
registers behind different gates (RV-15). At 8.0 ns that skew costs setup as
well.

We keep every gate's subtree shallow rather than deepen the short subtrees to
match the deep ones. A common depth for every gate would give each a lead of
1.04 ns or more over its bank, where 0.7 ns is allowed, and the gating check
from ``pix_in_valid`` would then fail at every encoder gate by 0.05 to
0.30 ns in func and bist, and the store manager's write port gate from
``mem_wr_ready`` likewise (DR-36). The tree is built to these rules:

- A bank of more than 48 clock pins, or wider than 500 um (half the perimeter
  of its box), is cut at its median along the longer side until every part
  fits, and each part past the first gets a copy of the gate on the same
  clock, enable and test enable, placed in the middle of its part. A gate
  whose enable starts at an input port and whose bank holds 48 registers or
  fewer gets a copy for every eight registers, so that its subtree is one
  buffer.
- No gate leads its registers by more than 0.7 ns at the slow corner, and a
  gate whose enable contains an input port (every encoder gate through
  ``pix_in_valid``, the store manager's write port gates through
  ``mem_wr_ready``, the AXI slave's gates through the handshake and
  ``aresetn``) keeps its lead at or under its lead in release 3.0. The lead
  is the latest arrival at the gate's registers less the arrival at its
  clock pin.
- Trees are built in rounds before the final one. The first only finds the
  gates that it leaves within 0.05 ns of their bound, and for those the clock
  tree stage builds the subtree ahead of the tree builder: an x16 buffer
  beside the gate and, past eight clock pins or 150 um, an x8 leaf buffer in
  the middle of each of at most eight groups (the kit's fanout limit on the
  root), cut at the median along the longer side. The tree builder then
  balances the clock up to the gates' clock pins and leaves those subtrees
  alone. That moves its clusters for the other gates, so each later round
  builds the gates chosen so far and adds those that it leaves within the
  margin, until a round adds none or four have run. The tables' read-data
  gates are always built ahead, because routing near their macros added
  0.1 ns to their leads. In release 4.1, 14 subtrees were built ahead, and
  in release 4.2, 22.
- A scan lockup latch sits by the flip-flop whose clock it takes, so that it
  stays inside that gate's subtree (one latch 830 um away put 0.1 ns on a
  copy's lead).

Smaller parts would shorten the leads further, but every gate's clock pin and
the tree leaf that feeds it switch in every cycle: with parts of 32 pins and
300 um (558 gates) the block took 62.6 mW in the power check, against 60.6 mW
with the parts above (364 gates). Building every subtree ahead of the tree
builder, with x8 and x4 cells, kept every lead under 0.69 ns but took
65.1 mW, so only the gates that need it get one. On release 4.1's RTL a
margin of 0.08 ns for every gate met the bound with 43 subtrees but took
61.54 mW, over the power goal, and the 0.05 ns margin leaves one copy of the
overdrive unit's gate, whose 25 registers lie around the three table macros,
0.044 ns over the bound (run record "Release 4.1"). On release 4.2's RTL it
leaves the store manager's ``u_sm/u_pointers/u_gate_ptr_start`` 0.005 ns over
(run record "Release 4.2").

The trial reports every gate's lead and the gating slack of the port-driven
gates on the new tree before the full layout is judged, and the routed
layout reports them again (``make r4-gate-leads`` and
``make r4-gate-leads-routed``; ``make r4-gate-leads-check`` judges the routed
leads against release 3.0's, committed as generated in
``flow/release_4.0/gate_leads_release_3_0.txt``). The flow reports the
latency and skew of every class of clock pin in each mode and corner, as for
release 3.0. Hold buffers are counted by origin against release 3.0's 2,960.
The delay cells on the roughly 1,400 timed macro inputs are counted apart,
since those inputs need up to 1.03 ns of hold at the slow corner at either
speed.

Constraints of release 4.0
--------------------------

Release 4.0 has its own func and bist constraint files, and nothing under
``flow/sdc/`` changes. The files there are inputs of releases 1.0 to 3.1,
whose synthesis and views must rebuild byte-identical, and their bist file
sources the func file with ``clk`` at 8.51 ns. A release 4.0 built as release
3.1 was would time its bist mode at 8.51 ns against limits of 8.0 ns
(DR-37).

=======  ================================  ==========================================================
mode     file                              contents
=======  ================================  ==========================================================
func     ``flow/release_4.0/func.sdc``     release 3.1's func constraints with ``clk`` at 8.0 ns and
                                           ``aclk`` at 16.0 ns, and hold timed from the reset ports
                                           but for the three cases below
bist     ``flow/release_4.0/bist.sdc``     sources the func file above
shift    ``flow/release_4.0/shift.sdc``    sources release 3.0's shift file, since ``tck`` stays at
                                           50 ns, and times ``trst_n`` as the func file does
=======  ================================  ==========================================================

The func and bist modes also read the BIST status bundle's bound
(``eco/sdc/status_bundle.sdc``), which takes half the ``clk`` period from the
clock itself.

Up to release 3.1 the func constraints cut every hold check from ``rst_n``,
``aresetn`` and ``trst_n``. That also removed the hold check from ``aresetn``
into ``aresetn_q``, an ordinary input from the master's ``aclk`` register
that could leave ``aresetn_q`` metastable as the whole slave leaves reset
(RV-18). Release 4.0 times hold and removal from the reset ports, which for
``aresetn`` means removal at the clear of ``aresetn_q``, and keeps a hold
false path only where a reason stands:

.. list-table::
   :header-rows: 1
   :widths: 10 32 58

   * - from
     - to
     - reason
   * - ``rst_n``
     - the first stage of the core reset synchronizer
       (``u_clkrst/u_rst_sync/stage0``), its only load
     - ``rst_n`` is asynchronous to ``clk``, so that stage may go metastable
       by design and the second stage resolves it. A hold race there moves
       the reset by one cycle.
   * - ``trst_n``
     - the clears of the TAP's registers, its only loads
     - The TAP's asynchronous reset (IEEE 1149.1) is released with ``tms``
       high, where the controller stays in Test-Logic-Reset and its
       registers keep their reset values, so a register that leaves its
       clear one edge early or late loads the same.
   * - ``aresetn``
     - the clears of the AXI slave's flip-flops other than ``aresetn_q``
       (removal)
     - At the ``aclk`` edge where a clear is released, ``aresetn_q`` still
       holds the slave in reset, so those registers load their reset values
       on either side of that edge. The resets run checks this at the ports
       with the valids held high across the release.

Trial at 8.0 ns
---------------

The trial (``make r4-trial``, design ``odc4_trial``) is release 3.1's RTL
synthesized at 8.0 ns and laid out with release 3.0's flow through the clock
tree, with scan flip-flops, lockup latches, the 143 gates, OCV and
uncertainty in. Synthesis gave 29,753 logic cells with 7,080 registers. Its
own estimate of the layout missed 8.0 ns by 0.38 ns in the reconstruction
loop (``u_enc/u_search/grp_left`` into ``u_enc/u_group/q_mag``), but
timing-driven placement and repair closed it. No path is negative, placed
with ideal clocks (worst +0.409 ns) or behind the clock tree (worst
+0.340 ns), so placed timing is well within 5% of the period.

Setup endpoints within 0.8 ns of failing behind the trial's clock tree, at
the slow corner in func mode (``make r4-trial``, report
``build/odc4_trial/4_1_cts/path_classes.rst``):

==============  =====  =========  ========  ==========  ===========================================
class           unit   endpoints  negative  worst (ns)  fixed by
==============  =====  =========  ========  ==========  ===========================================
SRAM capture    u_enc  160        0         +0.340      layout: capture registers at the macro pins
SRAM capture    u_dec  160        0         +0.388      layout, as above
SRAM capture    u_sm   64         0         +0.415      layout, as above
loops           u_enc  30         0         +0.642      layout (placement and repair)
gating checks   u_enc  7          0         +0.491      layout: the clock tree rules above
ports           u_dec  1          0         +0.721      layout
other           u_enc  15         0         +0.450      layout (colour stage into the search)
crossings       -      0          0         -           none within 0.8 ns
reset recovery  -      0          0         -           none within 0.8 ns
==============  =====  =========  ========  ==========  ===========================================

The trial's own clock tree gave leads of 0.353 to 1.362 ns, 32 gates over
0.7 ns (the encoder's unit gate the most, 439 clock pins across the die),
which is what the rules above fix. The port-driven gates' gating setup was
+0.491 ns at worst (``pix_in_valid`` into ``u_enc/u_pack/u_gate_sweep_line``).
No class needs the RTL, so release 4.0 builds from release 3.1's RTL
unchanged.

Power estimate
--------------

The goal is at most 61.3 mW at the typical corner on the peak workload
(release 3.0's 57.6 mW scaled by 125/117.5), or this estimate plus 1 mW where
that is lower. Registers, logic and macros are release 3.1's figures scaled
by 125/117.5. The clock network is that of the tree as it is built, from the
sign-off command's power check on an exploratory layout with the final flow
settings (364 gates, 1,689 clock buffers). Every gate's clock pin and the
tree above the gates switch in every cycle, which is why the network grows
more than the clock rate alone.

================  ===========  ============
group             release 3.1  release 4.0
================  ===========  ============
registers         22.87 mW     24.33 mW
logic             9.02 mW      9.60 mW
macros            15.42 mW     16.40 mW
clock network     8.09 mW      10.09 mW
total             55.41 mW     60.4 mW
================  ===========  ============

The estimate plus 1 mW is 61.4 mW, so the goal stays at 61.3 mW
(``signoff/odc4.toml``).

Cells and utilization
---------------------

The goal is at most 35,000 cells with the 384 spares, as for release 3.0, and
utilization is held to 53% within 2 points in the kept outline. Synthesis at
8.0 ns gives 29,753 logic cells (release 3.1's RTL at 8.51 ns: 29,925), so
30,137 with the spares. The trial placed 51% of the core, and the copies of
the gates, their subtrees and the tighter repair add about one point.

Verification and sign-off
=========================

This specification and a bit-exact reference model (``model/``) come before the
RTL, and the model produces the expected data that the testbench checks. The
testbench runs 1920-pixel lines in short frames of 4 to 16 lines, since the
frame width and height are registers. doc/verification.rst lists the runs, their
lengths in cycles and what each checks.

The workload run prints two figures over its sustained frames:

=====================  ========================================================  ========
figure                 meaning                                                   target
=====================  ========================================================  ========
``pixels_per_kcycle``  overdriven pixels matching the model per 1000 cycles      1000
``latency_cycles``     cycles from pixel in to overdriven pixel out              at most 9
=====================  ========================================================  ========

It also prints the start and end of the power window.

Sign-off runs the block in the modes func, shift and bist at the kit's
slow, typical and fast corners, with setup at slow (1.08 V, 125 C) and 5% OCV,
and hold at slow and fast. The project's own scripts add a scan shift through
every chain, a four-state check that no control output is unknown after reset,
utilization, the floorplan rules, electromigration and the current at each tap,
and the IR and current-density maps at 1.25 times the peak. Memory BIST must
pass on every macro in simulation of the final netlist.
