============
Verification
============

The top-level testbench (``tb/odc_tb.sv``) surrounds the block with the
neighbours it has on the chip: a pixel source, the panel transmitter, the frame
memory controller, a host on AXI4-Lite and a tester on the TAP. It was written
from the interface specification and the specification, not from the RTL, and
it checks every output pixel and every word written to memory against the
bit-exact model's expected data in ``tests/cases``.

The bench runs in Verilator with ``--binary --timing``, once per run, from the
project root. A run is selected with ``+test=NAME``, and ``+period_ns`` sets the
core clock. A run passes when its last line is ``BENCH PASS``. Every failed
check prints ``BENCH FAIL`` with the run, the core cycle and what differs.


Structure
=========

``clk`` toggles from ``+period_ns``, and ``aclk`` is made in the same process at
half the rate, so its rising edges coincide with every second ``clk`` edge.
``tck`` runs at 50 ns with a phase of 13.7 ns, so it drifts against the core
clock. ``scan_mode``, ``scan_en`` and ``scan_in`` stay at 0.

The bench drives every input just after a falling edge of ``clk`` and reads the
outputs 1 ns later, so nothing it does races a rising edge. Each run starts
with the three resets inactive and asserts them once the clocks run. An
asynchronous clear acts on its falling edge in simulation, and a reset held low
from time 0 would leave the flip-flops behind a stopped clock gate at their
start values. The parts are one file each:

=====================  ==========================================================
file                   contents
=====================  ==========================================================
``tb_support.svh``     run state, random numbers, failure reports, the watchdog
                       and the reset tasks
``tb_axi.svh``         AXI4-Lite master with random channel order and ready
                       delays, register and table helpers, protocol monitor
``tb_video.svh``       case files, pixel driver and the output checker
``tb_memory.svh``      memory controller model and the checks on both streams
``tb_tap.svh``         TAP driver
``tb_runs.svh``        the runs
``macros/``            the SRAM macro models, which can hold a read bit stuck
=====================  ==========================================================

Random choices come from the bench's own xorshift generator, seeded by
``+seed``, so a run repeats exactly on any simulator. The watchdog ends a run
that overstays its cycle budget, and a run that cannot read its case files
fails.


Checks in every run
===================

These hold all the time, and most failures of the block show up here first.

- Every valid input pixel comes out exactly 7 cycles after the cycle in which
  it was presented, with its own sof and sol. An output with no input 7 cycles
  before fails, and so does a missing one, unless ``rst_n`` was low around it.
  Each pixel is held to what its run expects: the model's value, the input
  (bypass), either of the two, or the model's value up to a point in the frame
  and the input from there to the frame end.
- Every word that the memory model accepts is compared with ``memwr.hex``. A
  frame must start at the base of region ``k mod 2`` and continue at
  consecutive addresses, its first word must equal the model's header, and it
  must end with the model's word count. The header positions in ``memwr.hex``
  are the words with bits 63:14 clear and a fullness of 64 to 12,288.
- The block holds ``mem_wr_valid`` and ``mem_rd_req_valid`` with their payload
  until ready, and reads only words that were written and that lie inside a
  region.
- While the core is in reset (from the second edge after ``rst_n`` is sampled
  low until it is sampled high again) ``pix_out_valid``, ``mem_wr_valid``,
  ``mem_rd_req_valid`` and ``mem_rd_ready`` are 0.
- ``pix_out_sof`` and ``pix_out_sol`` are 0 in every cycle in which
  ``pix_out_valid`` is 0.
- On AXI, ``awready`` and ``wready`` rise together, no transaction is taken
  while a response is pending, responses hold until taken, every response
  answers a request, and the slave's ready and valid outputs are 0 from the
  second edge of ``aresetn``.
- ``tdo`` changes only while ``tck`` is low.

The memory model follows the interface specification's rules for the
controller. Read requests are answered in order after a latency that each run
sets. While ``rst_n`` is low it holds its ready and valid outputs at 0 and
forgets every outstanding read.


Runs
====

The frames of the generated cases are 1920 pixels wide, and frames of other
widths are made by the bench from flat patches. The cycle counts were measured
on the current RTL and move by a few percent with it. Together the runs take
about 1,486,000 core cycles, about 20 seconds in Verilator on the RTL, half of
that in the regs run's 720-line frames.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - run
     - what it does and checks
     - cycles
   * - workload
     - Tables through AXI, then four 8-line noise frames with no blanking, no
       gaps and a memory that is always ready with a read latency of 6
       cycles. Every pixel and word matches the model. Prints
       ``pixels_per_kcycle`` (pixels matching the model per 1000 cycles over
       frames 1 to 3, which must be 1000), ``latency_cycles`` (at most 9) and
       the power window from the sof of frame 1 to the last pixel of frame 3.
       ``irq`` stays low with every enable set.
     - 77,000
   * - natural
     - Three 6-line natural frames with 8% random input gaps, 64 idle cycles
       after each line and 200 to 400 between frames. The write port is ready
       60% of the time, and reads take 10 to 40 cycles with random response
       gaps. The frame bases are moved to 0x55000 and 0x80000. The tables are
       loaded during frame 0, which goes out in bypass, so no pixel may be
       displaced.
     - 41,000
   * - reload
     - Four 4-line natural frames. In frame 1, which has no gaps, five table
       words are rewritten with their own value and one is read back. Each
       access displaces exactly one pixel, the one whose table slot comes 19
       core cycles after the request was taken on AXI, and a pixel of frame 1
       that differs from the model must equal the input and sit at such a
       slot. One more write is cut by ``aresetn`` while it waits, so
       ``DISPLACED_COUNT`` is 6 or 7, and the registers are set again. The
       identity tables are loaded in blanking, which displaces nothing, and
       frames 2 and 3 match the model. ``STATUS.displaced``, its interrupt and
       W1C are checked.
     - 54,000
   * - frames
     - Four 4-line texture frames with the write port ready for 4 cycles in 32,
       one word per 8 cycles, so the rate buffer carries words across frame
       boundaries. The words and headers of frames 0 to 2 match the model. In
       frame 1 ``CTRL.force_bypass`` is set for about 2000 pixels and cleared
       again, and ``FRAME_BASE1`` is moved to 0xC0000, which frame 1 must
       ignore and frame 3 must use. Frame 2 lacks the sol of line 2. It goes
       to bypass there, its words stop, ``framing_error`` is set, and frame 3
       is either overdriven in lines 0 and 1 and in bypass after them, or
       wholly in bypass while the decoder restarts. Then ``rst_n`` is pulsed,
       frame 0 is sent again without the sol of line 2, and frame 1, decoded
       from it, must match the model in lines 0 and 1 and go to bypass at line
       2 without starving. Next come sixteen single-line frames with the write
       port at one word per 8 cycles. Then, after another ``rst_n`` pulse,
       twelve noise frames of one 480-pixel line are each cut by the next sof
       240 to 460 pixels in, every third by a misplaced sol one pixel before
       that sof. The bench codes them itself, charging every cut with its
       line's padding and the next header word, and every header must carry
       that F and every frame's words must be its own codes. A whole frame
       follows, and the next frame must be overdriven exactly from the whole
       frame's decoded pixels. Last, after ``rst_n``, frames of flat patches
       change size: two of 990x4, three of 1173x4, three of 1173x2 and two of
       990x3, with the memory always ready. The first frame of each size must
       be wholly in bypass and every later one overdriven from the frame
       before it, pixel by pixel, with no ``STATUS.starved``.
     - 110,000
   * - overflow
     - The write port stalls for 4000 cycles from line 1 of frame 1, well past
       the 496 cycles that the interface specification allows.
       ``STATUS.overflow`` and ``irq`` must rise during the stall, and W1C
       clears them. Frame 1 itself is still overdriven, frame 2 goes to bypass
       from the overflowed line on, and frame 3 and the words of frames 2 and 3
       match the model.
     - 79,000
   * - starve
     - Read responses stop for 4500 cycles from pixel 1500 of frame 1.
       ``STATUS.starved`` and ``irq`` must rise, frame 1 goes out as the model
       up to the starvation point and as the input from there to its end,
       frame 2 is wholly overdriven or wholly in bypass, and frame 3 matches
       the model. Frame 3 has 10% random input gaps, ``CTRL.enable`` is
       cleared halfway through it, and the write port stalls for 2000 cycles
       from 600 pixels before its end. The encoder must finish the frame on
       its own activity, and every word of it must be written.
     - 44,000
   * - resets
     - Each reset alone in mid-traffic. ``rst_n`` is pulsed for 4 cycles in
       frame 1 while a table write waits for its slot. The write must end with
       SLVERR, STATUS and the counters are cleared, the ``aclk`` registers
       keep their values, pixels in flight may be lost, and the pixel in the
       first cycle after the core leaves reset comes out in bypass. All 768
       table words are then read back unchanged, ``TABLES`` is written, and
       the case is replayed from frame 0 with frame 1 overdriven. In frame 2,
       after a displacing access and non-default registers, ``aresetn`` is
       pulsed for 2 ``aclk`` cycles and ID is read in the first cycle after.
       The registers return to their reset values, ``irq`` falls, STATUS and
       the counters stay, frame 2 completes as the model and frame 3 goes out
       in bypass. A table write waits for its slot when ``aresetn`` falls, and
       the core may do it or drop it, so ``DISPLACED_COUNT`` is 1 or 2. In
       frame 3 ``trst_n`` is pulsed for 50 ns in the middle of a data scan,
       and the first scan after it reads IDCODE. The table port then works
       again. Last, a table write is answered and a second one, taken behind
       it, starts in the cycle after that answer is taken, while ``aresetn``
       falls early in that cycle, midway and 0.5 ns before the start edge.
       The handshake outputs must be 0 in the first cycle of the reset, the
       answered word must read back unchanged and the held word must read
       back with its new or its old value.
     - 71,000
   * - reset_all (``+seed=1`` and ``+seed=2``)
     - The block starts without reset under random pixel traffic and then
       gets all three resets together at their minimum lengths. The same is
       repeated at ten phases of a TAP BIST start crossing into the core and
       at fourteen phases of a table write crossing from ``aclk`` into the
       core. After each, ID is read in the first ``aclk`` cycle after
       ``aresetn``, IDCODE in the first scan after ``trst_n``, and BIST must
       not have started. Then frames 0 and 1 go out in bypass because
       ``TABLES`` has not been written since ``rst_n``. A frame in bypass takes
       nothing from the decoder, which restarts at the next sof, so frame 2
       must be wholly overdriven or wholly in bypass, and frame 3 matches the
       model.
     - 55,000 each
   * - bist
     - BIST is started from ``BIST_CTRL`` at pixel 3000 of an overdriven frame.
       From then on every pixel is the input. Table accesses end with SLVERR,
       ``TABLES`` has no effect and a second start is ignored. When done,
       ``BIST_STATUS`` and the TAP's MBIST_STATUS show all 14 macros passing,
       ``tables_loaded`` is 0 and the ``bist_done`` interrupt works. The case is
       replayed: frame 1 goes out in bypass while the tables are reloaded,
       frame 2 as in reset_all, and frame 3 matches the model. Last, BIST is
       started from the TAP and from ``BIST_CTRL`` together and runs once
       (15,403 cycles). Then three runs each hold one read bit stuck at one
       macro's pins: bit 17 of port B of the decoder's line-buffer bank 2
       (macro 7) at 1, bit 5 of the green table (11) at 0 and bit 40 of the
       pointer table (13) at 1. The table's run is started from the TAP and
       the others from ``BIST_CTRL``. Each must end with exactly that macro's
       fail bit in ``BIST_STATUS`` and MBIST_STATUS, ``STATUS.bist_done`` and
       ``bist_fail`` with ``tables_loaded`` at 0, ``irq`` high where
       IRQ_ENABLE lets ``bist_done`` or ``bist_fail`` through and low where it
       masks both, ``irq`` following ``bist_fail`` alone once only its enable
       is set, and the tables answering software again. While the table's bit
       is stuck, a word written to the green table reads back with that bit
       changed and a word of another table does not. A last run with no fault
       must clear the fail bits a cycle after its start and end with every
       macro passing.
     - 152,000
   * - tap
     - IDCODE after reset and by instruction, the instruction register's
       capture value, BYPASS and four unused codes acting as BYPASS,
       MBIST_STATUS after reset, Test-Logic-Reset by five cycles of ``tms``,
       and ``trst_n`` in the middle of an instruction scan. MBIST_START must
       capture 0, and an update with bit 0 = 0 must start nothing. Then
       start requests that find no run to start: one raised while ``rst_n``
       is low, 400 cycles before the start procedure, one while BIST is busy,
       and one with ``rst_n`` falling on each of seven core cycles around its
       arrival. After each, a start from the TAP alone, with no
       Test-Logic-Reset between, must show ``busy`` within 2,000 cycles. The
       first runs to ``done`` with every macro passing, and the others are
       stopped by ``rst_n``.
     - 23,000
   * - regs
     - Reset value of every register, write and read-back of every RW register
       with its field mask, writes to read-only registers, unaligned addresses,
       write-only registers reading 0, byte strobes, unmapped addresses, a
       write and a read presented in the same cycle (the read returns the new
       value, also on a table word), table read-back with every strobe
       combination, SLVERR for table accesses while ``rst_n`` is asserted,
       and each framing fault of the interface specification (a moved or
       missing sol, a sof without sol, a sof in mid-frame, a second sol in
       mid-line) on 480-pixel lines. Each fault sets ``framing_error``, which
       is cleared by W1C and drives ``irq`` through its enable, and
       ``FRAME_COUNT`` counts the frames that each fault starts. Every
       accepted frame, aborted ones included, must write its header. Then
       three sofs come 100 pixels apart in 480x720 frames, and the whole
       frame after them must be overdriven. Last, after ``rst_n``, 480x2
       frames of flat patches have refused sofs in between, one with
       ``CTRL.enable`` written 0 and one after an ``aresetn`` pulse. The
       refused frame and the first frame accepted after it must be in
       bypass, and the next overdriven from that one. After an ``aresetn``
       pulse, and after ``CTRL.enable`` is cleared and set, with no sof in
       between, the next frame must still be overdriven. ``FRAME_COUNT``
       must count the seven frames accepted.
     - 725,000
   * - total
     -
     - 1,486,000


Review findings
===============

Each finding of the design review whose fix the bench can see has a check that
fails without the fix.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - id
     - run
     - check that fails without the fix
   * - DR-1
     - frames, workload
     - Every frame is written from its region's base at consecutive addresses
       with the model's word count, and the word index never reaches 174,080.
       Without padding charged to the fullness the words differ from the
       model's.
   * - DR-2
     - reset_all, resets
     - After a start without reset, and after ``rst_n`` in mid-frame, the first
       frame must go out in bypass. Decoding from stale pointer entries gives
       pixels that are neither the input nor the model.
   * - DR-3
     - resets, starve
     - The memory model drops every outstanding read at ``rst_n``. A block
       that still waits for those answers starves or shifts its read stream,
       and frame 1 of the replay is not overdriven as the model.
   * - DR-4
     - frames, overflow, starve
     - With one word accepted per 8 cycles the words still match the model,
       so the quantizer does not follow the buffer. A 4000-cycle stall
       overflows and a 4500-cycle read stall starves, both flagged.
   * - DR-5
     - reload, resets, regs
     - Table accesses in a frame without gaps complete and displace exactly
       one pixel each, and a pending access ends with SLVERR at ``rst_n``.
   * - DR-6
     - bist, tap
     - After a BIST start in mid-frame every pixel is the input, BIST passes
       on all 14 macros, and frames stay in bypass until the tables are
       reloaded.
   * - DR-7, DR-8, DR-9
     -
     - Power grid, floorplan and clock tree findings, not seen by the bench.
   * - DR-10
     - every run
     - Frames of 4 to 8 lines keep all runs within the time limit.
   * - DR-11
     - workload
     - ``pixels_per_kcycle`` is 1000 only if frame N+1, starting the cycle
       after frame N ends, is overdriven from frame N.
   * - DR-12
     - frames
     - The header word of each frame must equal the model's while the write
       port carries words across frame boundaries.
   * - DR-13
     - resets
     - After an ``rst_n`` pulse in mid-traffic all 768 table words read back
       unchanged, and after ``TABLES`` the next frame is overdriven as the
       model.
   * - DR-14
     -
     - A scan capture cycle is not the bench's job. The scan simulation covers
       it.
   * - DR-15
     - bist, reset_all
     - After BIST, and after ``rst_n``, frames go out in bypass until
       ``TABLES`` is written, and the second frame after it is overdriven as
       the model.


Checks seen failing
===================

Each check was seen to fail on a copy of the RTL with one deliberate fault, or
on the RTL as it first arrived. The copies are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 42 12 46

   * - fault
     - run
     - first failure
   * - a TAP start request that starts no run stays high and blocks every
       later start from the TAP (the TAP of release 4.0 as released)
     - tap
     - ``start after a request raised in rst_n: BIST not busy 2131 cycles
       after a TAP start (MBIST_STATUS 0000)``, then the same for ``rst_n``
       falling 0 to 3 cycles after a request
   * - IDCODE constant changed
     - tap
     - IDCODE read after power-up, by instruction and after Test-Logic-Reset
   * - a table access pending at ``rst_n`` answered OKAY
     - resets
     - the pending write's response is not SLVERR
   * - core reset entered one cycle early
     - resets
     - a pixel presented 7 cycles before the reset does not come out
   * - IRQ_ENABLE resets to 0x08
     - regs
     - reset value of IRQ_ENABLE
   * - overflow or starvation event never raised
     - overflow, starve
     - the STATUS bit stays 0 during the stall, and ``irq`` stays low
   * - ``DISPLACED_COUNT`` never counts
     - reload
     - count after the six accesses in frame 1
   * - ``CTRL.force_bypass`` ignored
     - frames
     - pixels of frame 2 are overdriven where bypass is expected
   * - BIST collar compare inverted
     - bist
     - ``BIST_STATUS`` shows all 14 macros failing
   * - BIST start leaves ``tables_loaded`` set
     - bist
     - STATUS while BIST runs, then frames overdriven from test patterns
   * - MBIST_STATUS with busy and done swapped
     - bist
     - the TAP status after BIST reads 0x4000
   * - case files missing
     - every run
     - the file checks at time 0, then the header and word checks
   * - encoder fullness at 0 in frame 0, with the resets held low from time 0
     - every run with video
     - header of frame 0 and frame 0 from word 34 on differ from the model
   * - a sof without sol not taken as a frame start (first RTL)
     - regs
     - ``FRAME_COUNT`` after the third framing fault
   * - AXI address and data taken apart (first RTL)
     - every run
     - ``awready`` and ``wready`` differ at the first register write
   * - a table request withdrawn by ``aresetn`` left waiting in the core
     - reload
     - a pixel of frame 1 in bypass that is not 19 cycles after a request
   * - the rate buffer's words left out of the encoder's clock enable
     - starve
     - frame 3 ends with 887 of the model's 960 words written
   * - a framing abort dropped by the colour transform
     - regs
     - 6 frame headers written for 7 frames accepted
   * - a cut frame's padding and the next header word not charged to F
       (release 4.0 as released)
     - frames, overflow
     - the cut frames' second header carries F 5,234 against the bench
       coder's 5,344 (frames), and the storm's headers fall short the same
       way (overflow)
   * - the transit register takes ``sof`` without ``valid``
     - frames, regs
     - ``pix_out_sof`` is 1 while ``pix_out_valid`` is 0
   * - the decoder's held wake inverted (mutant 4 of the default draw)
     - tap (the run that the mutants check reports)
     - ``mem_rd_ready`` is 1 after a core reset, before any frame start
   * - the green and blue tables' fail bits swapped in ``odc.sv``
     - bist
     - the green table's fault shows as macro 12 (``BIST_STATUS`` 0x11000,
       MBIST_STATUS 0x9000)
   * - the pointer table's fail bit tied to 0 in ``odc.sv``
     - bist
     - the pointer table's fault leaves ``BIST_STATUS`` at 0x10000, then
       MBIST_STATUS, ``STATUS.bist_fail`` and ``irq`` stay at 0
   * - the fail bits tied to 0 at the register slave in ``odc.sv``
     - bist
     - the line-buffer bank's fault leaves ``BIST_STATUS`` at 0x10000 and
       ``STATUS.bist_fail`` and ``irq`` at 0, while MBIST_STATUS is right
   * - the overdrive unit deciding from the FIFO head alone, blind to a
       change of frame size (release 4.0 as released)
     - frames
     - frame 24 pixel 0, the first 1173x4 frame after two of 990x4, comes
       out as 76fd35 where the bypass value 5adb60 is expected. The first
       1173x2 and 990x3 frames fail the same way.
   * - the same, blind to a refused sof (release 4.0 as released)
     - regs
     - frame 7 pixel 0, the first accepted after a sof refused with
       ``CTRL.enable`` at 0, comes out as 892003 where the bypass value
       683707 is expected, and frame 10, the first after the sof refused
       behind ``aresetn``, likewise.

The resets run's table write that starts as ``aresetn`` falls passes on the
slave of release 4.0 as released as well. In zero-delay simulation every
register sees the fall at the same instant, and that slave's start logic read
the raw port, so it never started a transaction after the fall. Its fault
needed the fall to reach the registers of one start at different times, which
no port-level simulation shows. A static check stands in for a failing
run: ``make check-reset-reach`` follows the netlist from the port through
logic and fails on any register pin other than a clear. On release 4.0's
slave it reaches 53 such pins in the synthesized netlist (the start logic,
the channel flags, the strobes and the table request), and on the current RTL
only the ten clears (``make r4-reset-reach``, which runs both).

Those ten registers change between edges too, so the same kind of fault
lies one step further on: a register that reads them through logic can take
part of a value at the edge after the fall. ``make check-cleared-reach``
follows the netlist from their outputs through logic, and from any clock
gate's enable to the registers behind it, and fails on any register that is
neither cleared by the port nor named with its reason in
``flow/checks/reset_reach/aresetn_allowed.txt`` (the single flip-flops that
sample the cleared state, and the banks that nothing reads until a whole
load). On release 4.1's slave, synthesized, it fails on 70 registers: the
read-write registers ``CTRL``, ``IRQ_ENABLE``, ``FRAME_WIDTH``,
``FRAME_HEIGHT``, ``FRAME_BASE0`` and ``FRAME_BASE1`` and the strobe register,
which took ``in_reset`` and the write decode straight from the cleared state.
On the current RTL it passes on the synthesized and placed netlists, and its
bad inputs (a list without ``register_write``, a list with a name that
nothing reaches, a list it cannot read, a truncated netlist) fail
(``make r4-reset-reach`` runs it with the reset reach check). No port-level
simulation shows this fault either, for the reason above. The argument of
the specification (section Reset distribution) covers the rest: why each
listed register may be reached.


Mutants
=======

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic. With the draw of the default seed the bench catches 25 of the
30 (26 are needed) and 18 of the 20 (14 are needed), with one more of each
group proved equivalent. These figures come from the ``--only mutants`` run
that followed the read-port check of the third attempt below, and the closing
sign-off run on the release 1.0 commit gave the same.
The first bench caught 20 and 16. The checks on table slot timing, the enable
falling in mid-frame, the mid-line abort, the moved base and the texture
content of the frames case brought it to 24, and the third attempt to 25. The
mutants check therefore still fails, and stands in ``signoff/pending``.

Mutant 10 (the search's compare of candidate 3 with candidate 2 with bit 9
of candidate 3's cost stuck at 0) survived the noise cases, where every group
that it changes is coded in midpoint mode. The frames case now holds a moving
diagonal texture, whose block-prediction groups choose among costs above 512,
and the frames run catches it.

Third attempt
-------------

For the third attempt we took each survivor from ``mutants.csv`` and its run
log, worked out what it can change at the ports and in which legal sequence,
and ran every run on each mutant in a scratch copy of the bench with probes on
the ports and, on the RTL alone, inside the design. We also worked through
the edges that the interface specification defines, namely ``rst_n`` and a
BIST start around a fall of the decoder's wake, table reads around a change of
``BIST_EN``, and frames that end while the write stream's skid register is
full. Mutant 4 was caught, after the interface specification was corrected
to what the RTL does with ``mem_rd_ready`` after a reset. No other survivor
was caught.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - mutant
     - change
     - what it changes at the ports, and the outcome
   * - 4
     - ``u_dec.wake_held`` inverted
     - The decoder's clock stops from a core reset until its first wake, the
       first accepted sof or a BIST start, so ``mem_rd_ready`` stays 0 there.
       The mutant keeps that clock running, and ``mem_rd_ready`` rises as soon
       as the core leaves reset, in all twelve runs. Elsewhere it
       only drops the one edge after each fall of the wake, which delays the
       decoder by a cycle where no timing is specified. The interface
       specification said that ``mem_rd_ready`` is 1 whenever the block is out
       of reset and its staging register is free, which the mutant does and
       the RTL does not. Holding the port closed while nothing can be
       outstanding is harmless to the controller, so the RTL stays frozen and
       the specification now states the sleep. The bench checks in every cycle
       that ``mem_rd_ready`` is 0 from a core reset until the first accepted
       frame start, in runs without a BIST start request. Caught by the tap
       run.
   * - 11
     - ``u_od.u_table_b.read`` stuck at 1, so the capture register follows the
       macro output every cycle
     - The macro output changes only on a read, and the capture register takes
       it in the next cycle in both. They differ only after ``rst_n``, which
       clears the register but not the macro output, until the next read of
       table B. In that time the register feeds only the interpolation of
       pixels that are not overdriven and the access unit's read-data
       register after a table write, which ``s_axi_rdata`` never shows. No port can show it.
   * - 13
     - ``bist_fail`` never raises ``STATUS.bist_fail``
     - It shows at the ports, in ``STATUS.bist_fail`` and its interrupt, but
       only after a macro fails BIST. Until release 2.1 no top-level run made
       a macro fail, and this sentence said wrongly that the bench could not,
       since it reaches the design only through the ports. Since release 2.1
       the bist run holds a read bit stuck at a macro's pins through the
       macro's model and catches it (see below).
   * - 15
     - ``line_complete`` without ``emit``
     - Equivalent. At the end of a line the packer sets ``pending`` to the
       number of whole 32-bit halves in its accumulator, and each emit takes
       32 bits and one of them, so ``pending == 1`` always comes with
       ``emit``. The check's proof stops at its 20 s limit undecided, and our
       own proves it (see Equivalence proofs).
   * - 24
     - ``skid_valid`` dropped from the write stream's ``busy``
     - Equivalent. The skid register fills only while ``mem_wr_valid`` waits
       for ready and empties into it, so ``skid_valid`` never comes without
       ``mem_wr_valid``. The frames run ends two frames, and the starve run
       one, with the skid register full, and the mutant passes both. The
       check's proof stops undecided, and our own proves it.
   * - 28
     - pointer table capture with ``!test_enable`` stuck at 1
     - Equivalent. The collar's ``test_enable`` is 1 only inside
       ``bist_hold``, which rises three cycles before the first enable and
       falls three cycles after the last, and the pointer table takes a
       functional read only while ``bist_hold`` is 0. A probe counted no
       functional read with ``test_enable`` in any run. The check's proof
       stops undecided, and our own proves it.

``patience`` multiplies the time-outs of the sign-off tools. We ran the mutants
check with ``patience = 10`` in a copy of the configuration. The proofs kept
their limit of 20 s of CPU (22 s for the spread analysis), 15, 24 and 28
stayed undecided, and the check took 317 s against 283 s at 3 in the run
above. The setting therefore stays at 3.

Equivalence proofs
------------------

``make mutant-proofs`` proves mutants 15, 24 and 28 equivalent on the frozen
RTL with SBY (``tests/cases/mutant_proofs``). Each proof is a miter of the
frozen module and a copy with the mutation, applied in the source by a patch.
Both copies get the same inputs, the reset is asserted in the first cycle,
every flip-flop starts at 0 (the reset value of each one in these modules),
and every output is asserted equal in every cycle. The engine is ABC's pdr
after signal correspondence, so a pass holds for any number of cycles, and the
run counts a time-out or a missing tool as a failure. Each proof also runs
once on a second mutation of the same expression that does change an output,
and must fail there with a trace.

.. list-table::
   :header-rows: 1
   :widths: 8 22 20 10 40

   * - mutant
     - unit in the miter
     - assumption
     - CPU
     - differing mutation and its trace
   * - 15
     - ``enc_pack``
     - none
     - 151 s
     - ``emit`` stuck at 0. In 6 cycles a line-end group of 32 bits sets
       ``pending`` to 1, and only the frozen copy raises ``line_done``.
   * - 24
     - ``sm_write_stream``
     - none
     - 2.0 s
     - ``mem_wr_valid`` stuck at 0 in ``busy``, different after 2 cycles.
   * - 28
     - ``sm_pointers``, macro cut out
     - the collar's ``test_enable`` is 1 only while ``hold`` is 1
     - 2.5 s
     - ``!test_enable`` stuck at 0. In 5 cycles a functional read is not
       captured, and ``ptr_start`` differs.

CPU times include building the model, measured on one core. Mutant 15 takes
well over the check's 20 s, which explains its verdict. Mutants 24 and 28
prove in seconds at the size of their module, so the check's time goes into
its miter of the whole flattened block.

Mutant 28 cannot be proved in ``sram_1p_512x64`` or ``sm_pointers`` alone,
because their ``en`` and ``bist_enable`` inputs are free there. The miter of
``sm_pointers`` therefore assumes that the collar's registered enable is 1
only while ``hold`` is 1, and two more proofs show that the block keeps to
that. The first, on ``odc_mbist``, shows that ``bist_hold`` is 1 whenever an
enable is 1 and on the clock edge after one falls. The second, on ``odc_sm``
with both of these as assumptions about its inputs, shows the property that
the miter assumes, through the store manager's clock gate. Both run with
``multiclock on`` and a model of the clock gate cell (a latch open while the
clock is low, and an AND). Their differing runs are a sequencer that never
sets ``bist_hold`` (fails after 9 steps) and a store manager clock enable
without ``bist_hold`` and ``bist_enable_q`` (fails after 7 steps). The two take
1.3 s and 1.0 s. In the ``sm_pointers`` miter both copies drive their macro
alike, which is asserted, so one free 64-bit read bus stands in for both
macros with any contents.

These proofs have limits that the reader should know. They read the RTL as
Yosys does, while the check mutates Yosys's netlist of the same expression.
The connection of ``odc_mbist`` to ``odc_sm`` (``bist_enable[2]``,
``bist_hold``, the core clock and reset) is taken from ``odc.sv`` by reading
and is not proved. The clock gate model is ours and not the kit's. The
sequencer proof also asserts its state sequence to close quickly, and names
the state codes by number, so it must follow any change of ``odc_mbist``'s
state encoding. The sign-off check still counts 15, 24 and 28 as survivors.

The sign-off check of release 1.1 (the ECO's configuration, on the patched copy
of the RTL) draws the same five survivors. The ECO changes ``enc_pack``,
``odc_sm`` and ``odc_mbist``, which the proofs of 15 and 28 read, so ``make
mutant-proofs-eco`` runs every proof and differing run again on the patched
copy that ``make eco-src`` makes. The mutation patches carry no context lines,
so one set applies to both releases. Each line that they change occurs once in
its file, and they are applied without fuzz. The miters connect their inputs
by name, so the packer's new frame start inputs and the store manager's
``header_queued`` are free inputs on release 1.1, which covers any sequence
that the encoder drives on them. On release 1.1 every proof passes and every
differing run fails, at the same step as on release 1.0. Both sets ran at the
same time, each on one core.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - proof
     - release 1.0 CPU
     - release 1.1 CPU
   * - mutant 15, ``enc_pack``
     - 104 s
     - 148 s
   * - mutant 24, ``sm_write_stream``
     - 1.5 s
     - 2.0 s
   * - mutant 28, ``sm_pointers``
     - 2.7 s
     - 2.6 s
   * - ``bist_hold`` on ``odc_mbist``
     - 1.0 s
     - 1.4 s
   * - pointer table collar on ``odc_sm``
     - 0.9 s
     - 1.1 s

The time of mutant 15 depends on the load of the machine. On release 1.0 it
took between 104 s and 151 s in four runs of the same proof.

The MBIST unit bench (``tests/unit/mbist``) forces a stuck read bit at the
output of a decoder bank (macro 5, port B bit 5) and of the pointer table
(macro 13, bit 40). It shows the collars' compares setting their sticky fail
flags, the sequencer taking them into its fail bits 5 and 13 at the end of the
run with the run's length and access counts unchanged, and a start from the
TAP clearing them again. Up to release 2.0 the top-level bench showed none of
this, because its BIST runs passed on all 14 macros, and a miswired fail bit
in ``odc.sv`` passed every top-level run.

Since release 2.1 the bist run makes three macros fail in turn (section Runs)
and follows each fail bit from the collar through the sequencer and
``odc.sv`` to ``BIST_STATUS``, ``STATUS.bist_fail``, its interrupt and the
TAP's MBIST_STATUS. The bench reaches no signal inside the design for this.
The three macro cells simulate as the kit's behavioural cores under pin
wrappers of our own (``tb/macros``, named in ``signoff/macro_models.toml``),
which pass the core's read data through unchanged unless the bench names
their instance. The bench names a macro by the end of its instance path
(``u_sm.u_pointers.u_ptr.u_ram``), which the RTL and both netlists keep with
``.`` or ``/`` between levels. A run fails if not exactly one macro takes the
fault, so a view that renamed its macros would fail rather than pass. The
runs pass on the RTL and, in the sign-off command's gate-level simulation,
on both netlists of release 2.0 from three random starts and all ones, and
mutant 13 is caught by the bist run. Three copies of ``odc.sv`` with one fail
path miswired each fail the run (section Checks seen failing).

In the control draw 106 (the colour transform's middle stage left out of its
activity) and 107 (the encoder's line buffer reading during ``bist_hold``)
survive. The middle stage is always covered by the packer's activity, which
holds bits of the line in progress. The reads during ``bist_hold`` feed a search
that is held too, and BIST clears the encoder before its next frame. 101 (the
sweep of an aborted frame's invalid lines never moves) survived the earlier
bench and is caught by the frames run, which now decodes a frame from one
aborted in line 2.

On release 1.1 the control draw also takes 93 from the new logic: bit 0 of a
region's ``headers_ahead`` stuck at 1 where it counts down, so that from 2 it
never reaches 0 and the region never counts the words of its own frame. It
survives, and is argued unobservable at the ports, not proved. Two or more
headers are pending at a region's start only when the header of the frame two
before it is not yet written, so the decoder cannot be past that frame and
aborts at this start (specification, section Overflow and starvation). After
that abort the decoder does not read the started frame, and the region's count
is loaded again at its next start. Two trial versions of the frames run looked
for a test: the last one or two single-line frames flat, the queue drained,
then one more flat frame expected overdriven from the last. On the patched
RTL that frame went out in bypass both times, as the abort gives, so neither
trial could catch the mutant and neither was kept. Sign-off 1.6d, run again,
still proves mutants with a fixed 20 s of CPU (``prlimit --cpu=20`` in its
proof command, at ``patience = 3``), scores the general draw 25 of 30 as
before, and leaves 15, 24 and 28 undecided.


Coverage
========

CI runs the sign-off coverage check together with the bench and the mutants
(``make signoff-ci``). All twelve runs together cover these parts of the RTL,
in the run ``--only coverage``:

==========  =======  =====  ========  =====
measure     covered  of     percent   bar
==========  =======  =====  ========  =====
lines       2,227    2,257  98.7 %    90 %
branches    921      953    96.6 %    90 %
==========  =======  =====  ========  =====

Six points in constant functions or in code that parameters switch off are
not counted, and no exclusion is needed. Half of the 32 points left out are
the TAP's pause states. The rest are the saturation arms of the fullness
arithmetic, the collar's fail branch, table requests that meet ``bist_hold``
inside the core, and default arms of case statements. The whole ``--only
lock,design,bench,mutants,coverage`` run takes 4 min 45 s on this machine, with
the mutants check taking 283 s of it.

Netlist equivalence
===================

Each release's netlists are compared with its RTL in two ways, and the two
prove different things.

The sign-off command's equivalence check proves the final netlist equal to the
synthesized one, point by point: every output, each register's next state,
clock, edge, reset and set, and every macro input pin. Its RTL check compares
the final netlist with the RTL in the same way, but its solver gives up on some
points, and those are only simulated against the RTL, in 64 random runs of
20,000 cycles. On both releases these are registers of the overdrive blend
(``od_interp``) in all three colours (``u_od.u_interp_r``, ``_g`` and ``_b``):
bits 4 to 11 of ``top`` and ``bottom``, the two multiply-add results, and the
eight bits of ``level``. Both checks hold ``scan_en`` at 0 and leave the eight
``scan_out`` bits out.

Our own check (``make equiv`` on the full layout, ``make eco-equiv`` on an ECO)
proves that the netlist and the RTL give the same values at every output and
every macro input pin, for any input sequence and any number of cycles, and the
certificate of the proof is checked by a second program. It pairs no
registers, so the ``od_interp`` registers are not compare points of their own.
Each of them reaches ``pix_out_data`` through ``level``, where a difference
would show. The proof assumes:

* ``scan_en`` held at 0, with ``scan_out`` taken off both designs, so the shift
  paths are not compared;
* the 14 macros as boxes, compared at their pins;
* the RTL starting in whichever state matches the netlist;
* any value in the netlist where the RTL gives x (three places, which synthesis
  reports);
* ``clk``, ``aclk`` and ``tck`` as the clocks, with no check for glitches on
  clocks and resets, nor of the crossings, which the sign-off command's
  crossings check covers.

The figures of releases 1.0 and 1.1 are those of the closing build of
release 1.1 (commit 7ea6d81), which rebuilt release 1.0 too; release 1.0's own
checks were run again on the same layouts rebuilt. Release 1.2's are those of
its own sign-off runs (run record "Release 1.2: second functional ECO").

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - check
     - release 1.0
     - release 1.1
     - release 1.2
   * - sign-off, final against synthesized netlist
     - every point proved
     - every point proved
     - every point proved
   * - sign-off, final netlist against RTL
     - 6,957 of 7,027 next states proved. 70 of 25,084 points on random
       cycles: ``top``, ``bottom`` and ``level`` in all three colours, except
       ``u_interp_b.bottom[4]`` and ``[11]``. No difference.
     - 6,978 of 7,047 next states proved. 69 of 25,144 points on random
       cycles: those of release 1.0 less ``u_interp_g.bottom[11]``. No
       difference.
     - 6,982 of 7,051 next states proved. 69 of 25,156 points on random
       cycles: those of release 1.0 less ``u_interp_r.bottom[4]``. No
       difference.
   * - own check, netlist
     - stitched netlist after global placement (``make equiv``) and routed
       final netlist (``make equiv-routed``)
     - routed final netlist, with the filler cells and one cell that only
       loads a net left out
     - routed final netlist, the same way; the spare cells stay in it and
       drive no compare point
   * - own check, result
     - equivalent on both, 4,064 of 4,064 points (177 outputs, 3,866 macro
       pins, 21 sequential cell inputs)
     - equivalent, 4,064 of 4,064 points, the same kinds
     - equivalent, 4,064 of 4,064 points, the same kinds

So on each release the points that the sign-off command leaves to random
cycles are proved in the routed netlist by the own check, through the outputs
that they drive. Release 1.0's routed netlist had no own check until
``make equiv-routed`` was added for this; it proved equivalent in 34 s. On
each release the shift paths and ``scan_out`` rest on the scan shift
simulation through every chain, and what the macros do behind their pins on
the gate-level runs, the BIST run among them.

Not covered
===========

The bench makes a macro fail only through the macro models' stuck read bit,
at one bit of three macros (see Mutants); other fault kinds (a stuck write
bit, an address fault, a fault in a macro's BIST port) are left to the memory
BIST unit bench. With ``scan_en`` at 1 no
netlist is compared with its RTL, and the shift paths rest on the scan shift
simulation (see Netlist equivalence). ``DISPLACED_COUNT`` saturation and
``FRAME_COUNT`` wrapping would take too many cycles. An event and a W1C clear of
the same STATUS bit in one cycle, and the pointer table's write and read in one
cycle, cannot be aimed at from the ports and are left to the unit benches.
Frame widths other than 1920 are overdriven only in frames of flat patches
(the frames and regs runs), which the codec keeps lossless, so at those widths
the quantizer never leaves step 0.

Release 1.1
===========

Release 1.1 is a functional ECO of release 1.0 for DR-16 to DR-19 of the
design review. The frozen bench stays as it was, and the ECO's bench is the
frozen one with ``eco/bench_cases.patch`` applied, run on the patched RTL by
the ECO's sign-off configuration. Each new test was first run on the release
1.0 RTL, where it failed.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - finding
     - test
     - what it checks, and what it showed on release 1.0
   * - all
     - memory model, every run
     - Every accepted word is tagged with the frame that wrote it, and the
       bench follows frame starts at the pixel port. A read fails unless the
       frame being read has had its own write of that word accepted, so a
       word that an older frame left in a reused region does not count. The
       ten runs without the new scenarios pass with it on release 1.0.
   * - DR-16
     - frames
     - 16 noise frames of one 480-pixel line, no blanking, with the write
       port ready one cycle in eight. Every pixel must equal the input, and
       the run fails unless some frame started two frames ahead of the write
       stream. Release 1.0: 562 reads before their write was accepted, the
       first at cycle 56,503 (frame 2's header read while frame 0's was
       still in memory).
   * - DR-17
     - regs
     - 720-line frames started at t0, t0+100 and t0+200, then two whole
       frames of flat 30-pixel patches, which code losslessly, so the bench
       computes the overdriven output itself. Frame k+3 must be overdriven
       from k+2 in every pixel, with only ``framing_error`` and
       ``tables_loaded`` in STATUS. Release 1.0: all 345,600 pixels of k+3
       went out in bypass with no flag.
   * - DR-18
     - MBIST unit bench
     - A run fails on two macros, then a start from the TAP and one from the
       registers follow. Every clk cycle the fail flags may change only at an
       edge with done low on both sides. A model of the crossing samples the
       status with per-bit delays of up to 8.26 ns into two-stage
       synchronizers on 48 phases and skews of a 20 MHz clock, and no capture
       may read done with flags other than those its run ended with.
       Release 1.0: 7 such captures, 9 errors. Core resets after, during and
       at the end of a failed run are counted, not failed, because no RTL
       order can avoid them (the interface specification, section Reading
       the BIST status, gives the poller's rule).
   * - DR-19
     - timing sign-off
     - The status bundle's max delay exception, checked by the ECO's
       sign-off timing in the func and bist modes.

These tests have limits. The read check takes a frame's start from the
pixel port and ``CTRL.enable`` as the bench drives them. DR-17's content
codes at quantizer step 0 only, and it makes the regs run about 714,000
cycles, 10 s on the RTL and about 55 s on the final netlist. DR-18 needs a
failing macro, which only the unit bench can inject, and the crossing model
finds windows narrower than 3.1 ns only by its random delays. A fifth
defect, found while the fixes were written and present in both releases, was
left open in release 1.1 and is fixed in release 1.2 (DR-20, below).

The ECO's routed netlist is checked against the patched RTL twice: by the
sign-off command's equivalence and RTL checks on ``signoff/odc_eco.toml``, and
by ``make eco-equiv``. Both passed on the closing build of commit 7ea6d81, and
section Netlist equivalence says what each of them proves. The pins that the
ECO rewires are themselves decided by a formal comparison of the two synthesis
netlists, which was seen to flag a gate changed on purpose (run
record "Release 1.1: functional ECO").

Release 1.2
===========

Release 1.2 is a second functional ECO, on release 1.1's layout. Its bench is
release 1.1's with ``eco/release_1.2/bench_storm.patch`` applied, run on
release 1.2's RTL by ``signoff/odc_eco2.toml``, and it keeps the twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - finding
     - test
     - what it checks, and what it showed on release 1.1
   * - DR-20
     - overflow
     - After the run's own checks, 64 seeded bursts of sofs 1 to 12 pixels
       apart; the first 32 end in a long frame that the next burst cuts, the
       last 32 in a whole one-line frame. The frame sizes are drawn before the
       storm, so it is the same on both RTLs. Since release 2.1 the bench codes
       every frame from its own pixels by the specification's algorithm, with F
       carried from frame to frame as the rate control carries it. A scoreboard
       on the write port gives each header to its frame, and the header must
       hold that F and the words after it must be the frame's own stream from
       its start. A frame cut short may write fewer words, never another
       frame's. The three frames after the storm must be written whole. After
       the storm STATUS must show ``overflow`` and ``FRAME_COUNT`` the accepted
       frames, and the third frame after the storm must be overdriven exactly.
       Up to release 2.0 the scoreboard bounded a frame's words only by the
       largest group code, which would miss two short frames mixed together.
       Release 1.1 with release 2.1's bench: 495 errors, among them five frames
       of 1 or 2 pixels writing a data word, four frames with a header or word
       that is not their own, the packer stalled (66 headers written for 453
       frames, 125 on release 1.2, and none for the three frames after the
       storm) and STATUS without ``overflow``.
   * - DR-22, DR-23
     - chain trace and scan shift, own checks
     - The chain trace fails on any flip-flop or latch outside the TAP on no
       chain (spares excepted by name), and the shift check loads, captures
       and unloads every chain of the routed netlist. Release 1.1's netlist
       fails the trace with 20 registers named.

The storm test has limits. It gives a header to a frame by the write port's
timing (``STORM_HEADER_CYCLES``), and it lets the decoder read a header
written as later sofs arrive for four cycles (``STORM_START_CYCLES``). It
accepts, as the last word of a cut frame, the frame's stream up to the end of
a group padded with zeros, because the packer pads the word that an abort
cuts. Its coder covers one-line frames only. Whether a frame is cut, and
where, is not predicted, so a frame of the storm that writes fewer words than
its stream passes. No storm case is in the encoder's unit bench.

Release 1.2's routed netlist is held to its RTL as release 1.1's is: by the
sign-off command's equivalence and RTL checks on ``signoff/odc_eco2.toml`` and
by ``make eco2-equiv``, which proved all 4,064 compare points. It leaves out
only the 172,334 fill cells, and the spare cells stay in the netlist that it
reads, where they drive no compare point. Mutants 15, 24 and
28 are proved equivalent again on its RTL by ``make mutant-proofs-eco2``, and
the general draw of its copy catches 25 of 30, with the same survivors as
release 1.1.

Release 2.0
===========

Release 2.0 is a new full layout of release 1.2's RTL, so its bench, runs,
plusargs and cases are release 1.2's, run by ``signoff/odc2.toml`` on the same
patched copy of the sources. What is new is in the layout, and the own checks
below cover it.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - finding
     - test
     - what it checks, and what it showed on release 1.2
   * - DR-21
     - reset depth, own check (``make check-reset-depth``)
     - Every register's reset pin is traced back through buffers and
       inverters to its root (a gate, a port or a tie cell) on the routed
       netlist, and the check fails when one is more than 6 deep, or on any
       line it cannot read, an undriven net or a loop. Release 1.2's netlist
       fails it with 6,824 registers deeper than 6 and the deepest at 39;
       release 2.0's core reset is 5 deep at every register and ``trst_n``
       4. Its cases (``make check-reset-depth-faults``) show a shallow tree
       passing and a deep and an undriven one failing.
   * - RV-8
     - slack table (``flow/scripts/slack_table.py``)
     - The flow's final setup and hold slack in every mode and corner beside
       the sign-off command's. On release 1.2 setup at the slow corner was
       206 ps worse at sign-off than in the flow.
   * - scan
     - chain trace and scan shift, own checks
     - Every register of release 1.2's RTL, the 25 that the ECOs added among
       them, is a scan flip-flop on one of the eight chains (875 each), with
       two lockup latches, and the spare flip-flops are on none.

Release 2.0's routed netlist is held to its RTL by the sign-off command's
equivalence and RTL checks and by ``make r2-equiv``, which proves every
output and macro pin with ``scan_en`` at 0. Mutants 15, 24 and 28 are proved
equivalent on the RTL by ``make mutant-proofs-eco2``, which ``make signoff``
runs again for release 2.0. The spare flip-flops are fixed with their clock
tied, so no bench drives them. The shift mode's port paths are the one place
where the flow's timing and sign-off's differ by more than a few
picoseconds; sign-off's figure is the one that counts.

Release 2.1
===========

Release 2.1 is release 2.0's layout and views with a stronger bench. The
RTL, constraints and layout scripts are unchanged. The bench changes apply to
every release: the base bench (``tb/``) gains the fault runs, release 1.1's
patch applies to it with one hunk moved, and release 1.2's patch carries the
new storm scoreboard, so each release's ``design.json`` runs the new runs in
its twelve.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - finding
     - test
     - what it checks, and what it showed
   * - RV-10
     - bist
     - Three BIST runs with one read bit stuck at a macro's pins (section
       Runs). On three copies of ``odc.sv`` with one fail path miswired
       (two tables' bits swapped, the pointer table's tied to 0, the
       register slave's bits tied to 0) the run fails at the first status
       read that the fault reaches. The runs pass on the RTL of every
       release and in the sign-off command's gate-level simulation of
       release 2.0's two netlists from all four starts.
   * - DR-20 (listed weakness)
     - overflow
     - The storm scoreboard compares each frame's header and words with the
       frame's own codes. A scratch packer that runs a cut frame's last bits
       into the next frame passes release 2.0's bench and fails the new one
       in 29 frames.

The mutants check catches 26 of the 30 general mutants on every
configuration (``odc``, ``odc_eco``, ``odc_eco2`` and ``odc2``), mutant 13 by
the bist run, so it now passes everywhere; the control draws stay at 18 of 20
(release 1.0) and 17 of 20 (the later releases). Mutants 15, 24 and 28 still
end undecided in the command's proof and are proved equivalent by our own
(section Equivalence proofs). Mutant 11 shows at no port, and 93 of the later
control draws stays argued, not proved (section Mutants).

Release 3.0
===========

Release 3.0 has release 1.2's function and ports, so it runs release 1.2's
bench (release 2.1's, held in the lock) unchanged on its own RTL
(``signoff/odc3.toml``). What is new is the gating, and the checks below
cover it.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - finding
     - test
     - what it checks, and what it showed
   * - DR-27, DR-28
     - gating proof (``make r3-gate-equiv``)
     - Release 3.0's RTL equals release 1.2's register by register, with
       ``scan_en`` at 0, each clock gate read as the enable of its registers
       and each gated SRAM clock pin compared by its gate's enables. Its
       failing cases (``make r3-gate-equiv-faults``) are a copy with the
       staging bank's gate lacking the decoder's unit enable, which differs
       at exactly the 64 staging points, and a copy with the decoder's
       ``running`` on the free clock, which differs at ``mem_rd_ready``.
   * - DR-29
     - gating checks of the sign-off command and of ``make r3-gate-timing``
     - Setup and hold at every gate in every mode and corner. The worst
       setup is +0.796 ns, from ``pix_in_valid`` through the encoder's unit
       enable; none is negative.
   * - DR-30
     - utilization, own check
     - 51.88% against 53% within 2 points.
   * - test plan
     - scan capture, own check (``make check-scan-shift``)
     - A register behind a gate with its enable low at the capture edge
       holds its shifted value, and one behind open gates loads its D, over
       rounds of loads of several densities and the states captured in the
       round before. Each capture drives the functional inputs, and from
       the second round a solver finds loads and input levels for every
       gate not yet seen closed, open, holding or loading. On release 3.0's
       routed netlist: all 143 gates seen closed and open over 36 captures
       in two rounds, 141 holding and 143 loading, every register as its
       gate says. The register slave's two unit gates cannot hold a changed
       input, since their enables cover every change of their banks. With
       the inputs held idle, as first run, 104 gates were seen open over 110
       captures (RV-16). Its failing case makes one gate pass its clock
       whatever its enable, and the bank is caught loading with its enable
       low.
   * - outline
     - ``make r3-lef-pins``
     - The abstract's outline and every pin's direction, use, layers and
       shapes equal release 2.0's; a copy with one pin shape moved fails.

The locked bench passes in all its runs on the RTL and in the sign-off
command's gate-level simulation of both netlists; coverage is as the closing
run gives it (run record "Release 3.0"). The mutants check passes: 29 of the
30 general mutants are caught and the 30th is proved equivalent by the
command; in the control draw 14 of 20 are caught, two proved equivalent and
one set aside by rule. The survivors are below, with a verdict for each.
Since the check passes, a row in ``signoff/pending`` would itself fail the
sign-off command, so they are listed here.

========  ===================================  ===============================================
mutant    verdict                              evidence, and the test it needs
========  ===================================  ===============================================
16        equivalent, as 15 of release 1.2     ``make mutant-proofs-r3``: the packer's outputs
                                               and gates equal from reset; fails on a differing
                                               mutant
93        observable (control draw)            A run that stalls the write port for 400 cycles
                                               after a whole frame, then sends three frames cut
                                               after 64 pixels and a whole frame, leaves region
                                               0's header count stuck at 2, so the checked frame
                                               goes out in bypass. A scratch run of this kind
                                               passes on releases 1.2 and 3.0 and fails on the
                                               mutant of both. It belongs in the overflow run's
                                               storm, whose write port is always ready. The
                                               bench is locked, so it stays listed.
95        equivalent; new place, same          ``make mutant-proofs-r3``. Slot 6 of the decoder's
          weakness in release 1.2              window written at a flush is rewritten before the
                                               parser reads it. The proof assumes the parser
                                               reads at most 3 words past ``filled`` within 8
                                               words of a flush, from reading the parser.
99        equivalent                           ``make mutant-proofs-r3``: ``next_rem`` is read
                                               only under ``px_wrap``, which is 0 for the first
                                               pixel after a reset.
104       observable (control draw)            With ``CTRL.enable`` at 0, a pixel alone in the
                                               colour stage waits for the next input pixel, so
                                               a group's word is written late. A scratch run
                                               that clears enable and sends two pixels, then a
                                               third 300 cycles later, catches it on releases
                                               1.2 and 3.0. It belongs in the starve run; the
                                               specification states no bound on that delay.
105       argued equivalent                    An extra line-buffer read in the first hold cycle
                                               of a BIST start, which the BIST rewrites over.
111       argued equivalent                    Extra bank-0 writes repeat the last write with
                                               its data; a shadow check over the twelve runs
                                               saw no read of a changed word.
========  ===================================  ===============================================

All seven sit at places where release 1.2 has the same code, so none is new
with the gating but 95, whose gate enable is new and whose release 1.2
counterpart (the window's write condition) is equally redundant. The runs for
93 and 104 were scratch copies of the locked bench and are not committed.

Release 3.1
===========

Release 3.1 registers the AXI4-Lite handshake (interface specification,
section AXI4-Lite slave), so its bench is release 3.0's with the patch
``eco/release_3.1/bench_handshake.patch``, and it keeps its twelve runs
(``signoff/odc3_eco.toml``). Release 3.0's bench was first run unchanged on
release 3.1's RTL, and all twelve runs passed: its master waits for each
ready, so a ready one cycle later only makes each access longer, its reset
rule on the outputs began at the second edge of a reset, and its master
never overlaps transactions. The patch adds what tells the two handshakes
apart and the two runs that the control draw's survivors needed.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - run
     - change
     - reason
   * - every run (monitor)
     - The five handshake outputs must be 0 at every sample while
       ``aresetn`` is low and in the cycle after the first edge that samples
       it high. The held-response rules give way while ``aresetn`` is low.
     - The clear acts as the port falls. The second half backs the untimed
       removal of the clears (func constraints, section Resets).
   * - resets
     - Four cases, each with ``aresetn`` falling 2.3 ns after a drive point,
       between edges, and all five outputs checked 0.5 ns later: a
       ``BIST_CTRL`` start taken behind a table write and held behind its
       response, which must never start BIST (DR-33); a W1C of ``STATUS``
       and a read with all three readies up, after which the sticky bit must
       still be set; a read response waiting with a second read that must not
       get ``s_axi_arready``; and after each fall a write and a read of
       ``FRAME_HEIGHT`` held across the release, with no ready or valid in
       the cycle after the release edge and the write served first.
     - DR-33, DR-35 and RV-13. The third case answers mutant 108 of the
       new draw (``!rvalid`` dropped from ``read_ready``).
   * - reset_all
     - The access after a reset waits for ``aresetn`` by polling it on
       ``clk`` instead of ``wait (!aresetn)``.
     - The simulator built a wait on ``aresetn`` and the new clear on
       ``aresetn || scan_mode`` into one trigger and then never applied the
       clear (0 of 25 falls in a debug run), so both runs failed on correct
       RTL.
   * - overflow
     - After the storm, a whole frame, 1,000 idle cycles, a 400-cycle write
       stall with three frames cut after 64 pixels and a whole frame sent
       into it, then a frame that must be overdriven in full. The storm's
       header check takes headers in order during the stall.
     - Survivor 93 of release 3.0 (region 0's header count). After a stall
       the block writes the waiting headers in order.
   * - starve
     - After a core reset, a line of flat patches and ``CTRL.enable``
       cleared, two noise pixels and the third 300 cycles later; a word must
       be written within 200 cycles of it (23 measured).
     - Survivor 104 of release 3.0. The 200-cycle bound is the bench's; the
       specification states none.

Scratch copies of release 3.1's ``regs_axi.sv`` with ``bus_up`` left out of
``start_write`` and ``start_read`` (the DR-33 fault), with ``bus_up`` taken
from the port alone, and with no asynchronous clear each fail the resets
run (the last the ``reset_all`` runs too), and each passes release 3.0's
bench. The new bench fails on release 3.0's RTL in every run, on the rule of
the cycle after the release edge, since release 3.0's ``s_axi_arready``
rises without a valid.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - finding
     - test
     - what it checks, and what it showed
   * - RV-13
     - ``make check-port-paths``, ``make check-view-arcs``
     - No input port reaches an output port through logic in func, shift or
       bist; ``aresetn`` reaches the five handshake outputs through their
       registers' clears alone, listed apart. Release 3.0 fails it with 9, 4
       and 9 pairs. The Liberty views have no arc to those outputs but the
       clock's and the clear's; release 3.0's fail.
   * - RTL
     - ``make r31-slave-equiv``, ``make r31-slave-equiv-faults``
     - Release 3.1's RTL equals release 3.0's register by register with
       ``regs_axi`` compared at its pins (EQUIVALENT). A copy that changes
       ``regs_status`` fails it at 547 points.
   * - ECO
     - ``make r31-equiv``; the sign-off command's ``equiv``, ``rtl`` and
       ``frozen`` checks
     - The ECO's routed netlist equals release 3.1's RTL (EQUIVALENT), and
       no cell is added, moved or resized.
   * - RV-16
     - ``make check-scan-shift``, ``make unit-mbist-r3``, ``unit-mbist-r31``
     - Chains of 875 to 877 with both used spares on chain 1, shift passes,
       and the capture sees all 143 gates closed and open. The MBIST unit
       bench runs on release 3.0's and 3.1's wrappers, and two copies with
       a defect each fail it (``unit-mbist-r3-faults``).

The mutants check passes on release 3.1 with 29 of the 30 general mutants and
16 of the 20 control mutants caught, 93, 104 and 108 among them; coverage is
99.05% of lines and 97.13% of branches (bench work run; the closing run's
figures are in run record "Release 3.1"). The survivors are release 3.0's,
with 111 renumbered 112 because the draw moved with the changed
``regs_axi.sv``:

========  ===================================  ===============================================
mutant    verdict                              evidence
========  ===================================  ===============================================
16        equivalent                           ``make mutant-proofs-r31``, as for release 3.0
95        equivalent                           ``make mutant-proofs-r31``, with the same bound
                                               on the parser as for release 3.0
99        equivalent                           ``make mutant-proofs-r31``
105       argued equivalent                    as for release 3.0
112       argued equivalent                    release 3.0's 111: extra bank-0 writes repeat
                                               the last write with its data
========  ===================================  ===============================================

Not checked: gate-level simulation of the bench is the sign-off command's
alone (run record "Release 3.1"); the interface's order between a held write
and a read taken while its response waits is stated but no run depends on it.

Release 4.0
===========

Release 4.0 is release 3.1's function at 125 MHz (specification, section
Release 4.0), so its bench began as release 3.1's: release 1.2's bench with
the storm patch and release 3.1's handshake patch, the SRAM fault models and
the generated cases. Release 4.1 adds the phases of its mends (section Runs):
the TAP starts after lost requests in the tap run, the table writes that meet
a fall of ``aresetn`` in the resets run, the cut frames and the size changes
at the end of the frames run, and the refused sofs at the end of the regs run.
The storm's coder charges every cut, so the frames after the storm are coded
with loss and are checked against the coder's decoded pixels. The bench runs
at the periods of the design description (``flow/release_4.0/design.json``),
with ``clk`` at 8.0 ns and ``aclk`` made at half the rate.

The bench counts cycles, so no run length, watchdog budget or figure changes
with the period: the workload run must still give ``pixels_per_kcycle`` of
1000 and ``latency_cycles`` of at most 9. Its few fixed offsets in
nanoseconds still fall between clock edges at 8.0 ns. The latest is the
resets run's check of the handshake outputs, 7.8 ns after an ``aclk`` edge
and before the next ``clk`` edge at 8.0 ns. It comes from the drive point
1 ns after the falling edge of ``clk`` at 4.0 ns, the fall of ``aresetn``
2.3 ns later and the check 0.5 ns after that.

Coverage and mutants are judged on release 4.0's RTL. With its overdrive
decision, the run ``--only lock,design,bench,coverage,mutants`` gives 99.05%
of lines (2,407 of 2,430) and 97.14% of branches (986 of 1,015). The mutants
check catches 29 of the 30 general mutants, with one more proved equivalent,
and 16 of the 20 control mutants, with two more proved equivalent and one set
aside and redrawn. The survivors, 16 of the general draw and 95, 98, 105 and
112 of the control draw, stand at the places of release 3.1's survivors 16,
95, 99, 105 and 112, so their verdicts hold (section Release 3.1), with 99
renumbered 98. The sign-off command proves the netlists equal to release
4.0's RTL.

On release 4.1's RTL the draw moves, and the mutants check leaves 17 of the
general draw and 95, 98 and 106 of the control draw. They stand at the places
of release 4.0's 16, 95, 98 and 105 with the same changes. None of them can
change a port, so the bench has no check for them. ``make mutant-proofs-r4``
runs release 3.0's proofs on ``rtl3/``, and every proof passes while every
differing mutant fails with a trace. The probes below were placed in a scratch
copy of the RTL and ran with the twelve runs, all of which passed. The run
``--only lock,design,bench,coverage,mutants`` on release 4.1 catches 29 of the
30 general mutants with one more proved equivalent, and 17 of the 20 control
mutants with one more proved equivalent and one set aside, and covers 99.05%
of lines (2,408 of 2,431) and 97.08% of branches (998 of 1,028).

Release 4.2 changes the AXI slave alone, and the draw keeps the same
survivors, 17, 95, 98 and 106, with the same changes at the same places, so
the verdicts below hold. The run ``--only lock,design,bench,coverage,mutants``
on release 4.2 (CI on a clean clone of the release commit) catches 29 of the
30 general mutants and 17 of the 20 control mutants, as on release 4.1, and
covers 99.06% of lines (2,415 of 2,438) and 97.09% of branches (999 of
1,029).

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - mutant
     - change
     - verdict and evidence
   * - 17
     - ``emit`` stuck at 1 in ``emit && pending == 3'd1`` (``line_complete``
       of the packer)
     - Equivalent. At a line end ``pending`` is set to the whole 32-bit
       halves in the accumulator, and only an emit lowers ``count``, by 32
       while it lowers ``pending`` by one. So ``count`` is at least 32 whenever
       ``pending`` is 1, and ``emit`` is then 1 as well. Proved as release
       3.0's 16, in 192 s of CPU, and a probe saw ``pending`` at 1 without
       ``emit`` in none of the twelve runs.
   * - 95
     - ``!flush`` stuck at 1 in the gate enable of slot 6 of the decoder's
       window
     - Equivalent, the same change at the same line as release 3.0's 95. A
       word written to slot 6 at a flush is written again before the parser
       reads it. Proved in 17 s, with release 3.0's bound on the parser.
   * - 98
     - ``next_rem`` of the framing never reset
     - Equivalent. The first pixel after a reset is a frame start, which loads
       ``next_rem`` and has ``px_wrap`` at 0, and the search reads
       ``px_prefix`` only with ``px_wrap``. Proved as release 3.0's 99, in
       2.2 s. The runs reach it: a probe saw nine resets with ``next_rem``
       not 0 (resets, frames, overflow, starve and regs runs), and no read of
       it before the next frame start loaded it.
   * - 106
     - ``!bist_hold`` stuck at 1 on the encoder line buffer's ``rd_valid``
     - Argued equivalent, as release 4.0's 105. ``rd_valid`` is registered in
       the framing from ``encode``, which is 0 during ``bist_hold``, so the
       mutant adds at most one read, in the first cycle of a BIST start. The
       colour stage drops that pixel, so no search register loads the read
       data. BIST then reads every bank of the line buffer, and every use of
       ``rd_pixel`` after the hold is either preceded by its own read or
       replaced by the midpoint on line 0. The bist run reaches it once, at
       its BIST start in mid-frame (a probe saw a read of x = 1093 in the
       first hold cycle), and the sign-off check found every run passing on
       the mutant. In a scratch copy of the bench, a hash of every output
       port taken in every core cycle of the bist run came out the same on the
       RTL and on the mutant.

The project's own checks of the layout run on release 4.0's routed layout
and netlist:

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - check
     - make target
     - what it holds in release 4.0
   * - scan chains and shift
     - ``check-scan-shift``
     - Every flip-flop but the TAP's on one of eight chains within 5%, the
       unused spares exempt, and a shift through every chain.
   * - scan capture
     - ``check-scan-shift``
     - Captures with the functional inputs driven, in which every gate,
       clones included, is seen closed and open, and every register holds
       or loads as its gate says. Its fault cases
       (``check-scan-shift-faults``) run in release 4.0's context.
   * - reset, RTL and netlist
     - ``check-reset-x``
     - No control output is unknown after the minimum resets, on release
       4.0's RTL and on its routed netlist.
   * - reset depth
     - ``check-reset-depth``
     - Every reset pin is at most 6 buffers or inverters from its root.
   * - utilization
     - ``check-utilization``
     - Standard cells and macros over the core, 53% within 2 points, in
       release 2.0's outline.
   * - supply grid, workload
     - ``check-power-grid``
     - Static drop at most 2% per rail and every supply wire and via under
       70% of the DC limit, at 1.25 times the new peak workload's power.
   * - supply grid, BIST
     - ``check-power-grid-bist``
     - The same limits under each of the three BIST groups at 125 MHz.
   * - abstract
     - ``r4-lef-pins``
     - The LEF's outline and every pin's direction, use, layers and shapes
       equal release 2.0's.
   * - port paths
     - ``check-port-paths``
     - No input port reaches an output port through logic in func, shift or
       bist. ``aresetn`` reaches the five handshake outputs through their
       registers' clears alone, listed apart.
   * - view arcs
     - ``check-view-arcs``
     - The Liberty views have no arc to the five handshake outputs but the
       clock's and the clear's.
   * - gate leads
     - ``r4-gate-leads-check``
     - Every gate leads its registers by at most 0.7 ns at the slow corner,
       and every gate with an enable from a port by no more than the same
       gate in release 3.0 (copies compared with their original). It fails
       on release 3.0's own leads (``r4-gate-leads-check-faults``).

Results on release 4.0's layout, from its closing run on a clean clone of
9d773e4: the chains (7,002 flip-flops on 8 chains of 875 to 876) and shift
pass; the capture fails, since for seven copies of gates a capture that its
solver chose to show the gate holding or loading a changed input does not
show it in the gate-level simulation, and one bank gate
(``u_dec/u_fifo/g_entry[9].u_gate_entry/u_icg``) is never seen with its
enable high; the cause was not found, and the check is listed as open. The
reset checks of the RTL and the netlist, reset depth, utilization (52.02%),
the supply grid (28% of the EM bound at 1.25 times 60.6 mW; 47%, 38% and 35%
under the BIST groups), the abstract, port paths, view arcs and gate leads
pass, each with its failing cases where it has them.

The gate leads of DR-36 and the gating slack of the port-driven gates are
reported by ``make r4-gate-leads`` and ``make r4-gate-leads-routed``
(specification, section Clock tree at 8.0 ns), and the hold check from
``aresetn`` (RV-18) is judged by the sign-off command's timing: +0.349 ns
into ``aresetn_q`` at the fast corner on the routed layout.
