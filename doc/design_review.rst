=============
Design review
=============

Before design work began, the plan was checked against the requirements alone
by working concrete cases through it and recomputing its budgets. Each fault
below comes with the case that shows it. A second review of the changed plan
found five more (DR-11 to DR-15). The plan and the specification were changed
as the table says. Run names are the testbench runs listed in
the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A frame region of 173,056 words was exactly 8 bits per pixel plus the
       rate buffer, with no room for line padding (31.5 bits a line on
       average). A noise frame ran about 98 words into the other region, and
       the next frame overwrote its tail before line 719 was decoded.
     - Padding and the header are charged to the fullness on both sides, so a
       frame is at most 172,993 words. A region is 174,080 words, and a word
       past its end counts as an overflow.
     - frames (every word against the model), overflow, and the derivation in
       the specification, section Frame region size
   * - DR-2
     - high
     - The pointer table has no reset. From an all-ones start every line read
       as valid at word 0xFFFFF, so the first frame after reset was decoded
       from garbage with no flag. After ``rst_n`` in mid-frame, lines not yet
       rewritten kept valid bits from two frames back.
     - Region state in the store manager, cleared by ``rst_n``, decides what
       the decoder may read. The encoder writes the valid bit of every line in
       every frame, and the first frame after a reset goes out in bypass.
     - reset_all (random start state), resets
   * - DR-3
     - high
     - With prefetch reads outstanding, ``rst_n`` alone left the memory
       controller holding responses. After release the block took them as
       answers to new requests and the read stream stayed shifted, with no
       flag. No reset length could clear it.
     - ``rst_n`` is also the reset of the controller's ports toward the
       block, so nothing is outstanding across it. The interface specification
       states the rule and the testbench's memory model follows it.
     - resets
   * - DR-4
     - medium
     - One 512x32 buffer was both the rate model and the FIFO in front of the
       write port. If fullness followed occupancy, a write stall raised the
       encoder's quantizer and the decoder lost step. If it followed the model
       up to 16,384 bits, a 50-cycle stall overflowed.
     - The fullness is a model count, computed alike on both sides and capped
       at 12,288 bits. The 4,096 bits above the cap cover 496 cycles of write
       stall and the read latency. The interface specification gives both as
       rules for the controller.
     - frames (limited write bandwidth), overflow, starve
   * - DR-5
     - medium
     - A table write taken in the first cycle without a valid input pixel met
       the read of a pixel two stages up the pipeline on the single-port
       table. With blanking removed it waited for ever and held the AXI bus.
     - An access takes a cycle in which the table's address stage is empty,
       or after 16 cycles displaces one pixel into bypass, which is counted. A
       pending access ends with SLVERR if ``rst_n`` is asserted.
     - reload (writes in mid-frame), regs, resets
   * - DR-6
     - medium
     - BIST started while pixels flowed changed ``BIST_EN`` next to
       functional reads, which the macro forbids, sent BIST read data out as
       pixels, and left test patterns in the tables and line buffers with
       their valid state set.
     - BIST start forces bypass, stops the codec, clears the frame state and
       ``tables_loaded``, and keeps every macro idle for two cycles around each
       ``BIST_EN`` change. Bypass holds until the tables are reloaded.
     - bist, tap
   * - DR-7
     - medium
     - The functional workload accesses each line-buffer bank every fourth
       cycle (about 32 mW of macro power), while BIST and the requirements'
       description of the peak access every macro every cycle (about
       109 mW). The straps over each macro were checked only at 1.25 times
       the lighter load.
     - The straps and vias over each macro are sized for one access per port
       per cycle, and the drop and electromigration scripts also run on the
       BIST workload's power.
     - power grid, IR and electromigration checks in sign-off, on both
       workloads
   * - DR-8
     - medium
     - An outline of 2,700 x 1,800 um gives 54.6% utilization for 2.66 mm2
       of cells and macros, and less room still with a supply ring inside it.
     - The core is about 2,745 x 1,830 um with no ring of its own, since the
       chip's ring lies outside it. The outline is derived again at RTL freeze
       from the routed cell area.
     - utilization and floorplan checks in sign-off
   * - DR-9
     - medium
     - In shift mode every port is timed against ``tck`` and port registers
       must arrive within 1 ns of their mean. The TAP's registers sat on a
       short ``tck`` branch, 1.5 to 2 ns ahead of the south-edge registers
       behind the clock muxes.
     - The ``tck`` branch to the TAP is balanced to the insertion delay of the
       muxed trees, and the first clock-tree run reports shift-mode port skew
       at the slow corner.
     - clock-tree run, port skew in shift mode at sign-off
   * - DR-10
     - medium
     - Two full 1920x720 frames take 2.76 million cycles, so the planned runs
       came to over 16 million cycles against the testbench's 40 seconds,
       before the netlist simulations repeat them.
     - Frame width and height are registers. The testbench runs 1920-pixel
       lines in frames of 4 to 16 lines, and the verification plan lists each
       run's length.
     - every run, within the testbench's time limit
   * - DR-11
     - high
     - With blanking removed no frame was ever overdriven. The decoder waited
       for a frame-complete flag that was set only after the last line, by
       which time the next frame's first pixels had passed.
     - Each region counts its written lines (``region_lines``), and the
       decoder prefetches and decodes a region's first lines while the
       encoder is still finishing it.
     - workload (``pixels_per_kcycle`` = 1000)
   * - DR-12
     - high
     - The fullness at a frame boundary either overflowed the buffers, if
       reset per frame, or put a starved decoder out of step, if carried.
     - The fullness is carried across frames and written into a header word at
       the start of each frame, whose 64 bits are charged to it. The decoder
       loads it from there.
     - frames (header word checked)
   * - DR-13
     - medium
     - Asynchronous assertion of ``rst_n`` could clear address flip-flops
       inside a macro's hold window and corrupt the tables, and could upset
       the ``aclk`` logic.
     - Assertion passes the two-stage synchronizer as well as release, and
       the clears are timed for recovery and removal.
     - resets (tables read back after an ``rst_n`` pulse), setup and hold at
       sign-off
   * - DR-14
     - medium
     - The scan capture cycle was never timed.
     - The shift mode's constraints leave ``scan_en`` free, so setup and
       hold sign-off at every corner times the capture cycle through the
       functional logic on ``tck`` as well as the shift, and the scan
       simulation includes a capture cycle.
     - shift mode at sign-off, whose hold the routed repair now holds to the
       functional margin (run record "Routed repair in every mode"), and the
       scan shift simulation
   * - DR-15
     - medium
     - After BIST, or after ``rst_n``, frames could be overdriven from tables
       that held BIST data or had never been loaded.
     - ``tables_loaded`` is cleared by ``rst_n`` and by BIST start, and set by
       software after a complete reload. Every frame goes out in bypass while
       it is 0.
     - bist, resets

The first review also recomputed these and found them sound: the SRAM read
paths at the slow corner (7.20 ns with derate against 8.26 ns), the 7-cycle
pixel latency, the 79-bit group bound against the 32-bit buffers, both
three-stage loops within a three-cycle group, the line-buffer banking, the
pointer packing (480 words of 3 x 21 bits), the table word, the pin counts on
the south and west edges, the tap current (17 to 25 mA against 112 mA for a
10 um TopMetal2 tap at 70%) and the TopMetal drop (a few millivolts against
19.2 mV). Hold into the macros is thin rather than broken, since the worst
pins need two delay cells, which the cell budget now includes.

Review of release 1.0
=====================

After release 1.0, its RTL, specification and functional constraints were
read again for the same kind of fault. Each case was first run as a directed
test on the frozen RTL, and each failed there, so all four are defects of
release 1.0. They are fixed in the patched RTL of release 1.1, which passes
every test, and a functional ECO brings the fixes into the released layout:
1,555 cells added and 911 removed as the frozen check counts them, its routed
netlist equivalent to the patched RTL (run record "Release 1.1: functional ECO"). The tests of cases 1 and 2
are in the bench patch of the ECO and the test of case 3 in its MBIST unit
bench patch, since the frozen benches stay as they were.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-16
     - high
     - Frames of 480 x 1 pixels back to back, with the write port taking one
       word in eight cycles. The rate buffer then holds tail words of frame k
       when frame k+2 starts in the same region, the store manager clears the
       region's word count at that start and counts those tail words as
       k+2's. The decoder reads base+0 onward before k+2's words are
       accepted, which breaks the interface rule that a word is read only
       after its write was accepted (562 early reads in the run on the
       frozen RTL; the pixels stayed correct, since a one-line frame is
       never complete before the next start).
     - A region counts words only from its own frame's header. The store
       manager counts the headers still between the rate buffer and memory
       and skips those pending at a frame start, and the packer queues no
       header for a frame that a later start in its region has made stale.
     - frames (the read-after-accepted-write check of the memory model, in
       every run)
   * - DR-17
     - high
     - Starts at t0, t0+100 and t0+200 with 720-line frames. The packer's
       sweep of the aborted frame k keeps reporting lines to region r after
       the third start has cleared it, and at k+1's abort the end of frame
       with k's total reaches r as if it were k+2's. On the frozen RTL frame
       k+3 went out wholly in bypass with no status flag.
     - A frame is stale once the input side has started a later frame in its
       region. A stale frame sends no line or frame report, its sweep
       included, and the store manager drops a line report that meets such a
       start in the same cycle.
     - regs (frame k+3 overdriven from k+2 in every pixel, STATUS)
   * - DR-18
     - medium
     - A BIST start after a failed run cleared done and the fail flags on one
       clk edge. Through the TAP's two-stage synchronizers a capture could
       take done = 1 with the flags already cleared, which reads as a pass
       (7 such captures in the MBIST unit bench on the frozen RTL). A core
       reset clears both on one edge too, which no RTL order can avoid.
     - The fail flags clear one cycle after done falls, as they already
       settle one cycle before it rises. The interface specification now
       says how MBIST_STATUS and BIST_STATUS read around a start and a core
       reset, and what a poller must do.
     - MBIST unit bench (a failing macro is needed, which only the unit
       benches can inject)
   * - DR-19
     - medium
     - The order of the fail flags before done rested on the 16 status paths
       differing by less than a clock-to-output delay, since the constraints
       held each crossing only to one clk period, clock latency ignored.
     - Each path from the status registers to the TAP's synchronizer is held
       to half a clk period (4.255 ns), which leaves half a period, less the
       launch skew, as a designed margin for the order of DR-18.
     - the ECO's timing sign-off (the bound is a max delay exception of the
       func and bist modes)
   * - DR-20
     - medium
     - Found while the fixes of DR-16 and DR-17 were written, and present in
       both releases. In a storm of sofs a few pixels apart the packer's item
       queue can lose a start marker and the abort marker that ends the frame
       before it, because the lost flag clears at the first start after a
       loss. The packer then appends the next frame's codes to the earlier
       frame and reports them as valid lines (98 mixed groups in one seeded
       storm in a scratch bench).
     - Closed in release 1.2. Only a start that reached the queue after the
       loss ends it: the packer counts out the four items queued ahead, cuts
       the frame on hand as at an abort, drops items up to that start, holds
       a lost start's region against older reports and sets
       ``STATUS.overflow``. The same test found a second fault on release
       1.1: a lost start after a complete frame left the accumulator short of
       a word boundary, and the packer stalled at the next start until
       ``rst_n`` or BIST.
     - overflow (a seeded storm of 64 bursts of sofs 1 to 12 pixels apart):
       484 errors on release 1.1's RTL, among them a frame writing more words
       than its pixels can code and STATUS without ``overflow``; passes on
       release 1.2's

Review of release 1.1
=====================

A review of release 1.1 read its ECO scripts and records, its timing reports
and the netlists of a clean rebuild. Its findings, with DR-20, make release
1.2, a second functional ECO on release 1.1's routed database (run record
"Release 1.2: second functional ECO"). Each case below was first shown on
release 1.1, by a test, a check or a report, and then run again on release
1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-21
     - low
     - The core reset has no designed tree. In release 1.1's func timing at
       the slow corner it leaves the synchronizer's output gate
       (``stage1 || scan_mode``) and reaches ``b_rdata`` of the decoder's
       line buffer bank 0 through 38 buffers in series, 17 of them with other
       loads tapped off, 5.35 ns after the gate. Recovery is met there by
       1.85 ns, the worst recovery slack. Removal is met by 0.24 ns at the
       fast corner, on a branch into ``u_od`` one buffer from the gate. In
       the routed netlist the net is a tree of 1,561 buffers (1,385 from
       rebuffering, 176 from fanout and slew repair) over 6,717 flip-flop
       clears, up to 39 buffers deep, which placement and repair built as
       they went. Release 1.1's layout holds 8,686 buffers (clock buffers
       included, its 1,089 delay cells aside), 16% of its 54,438 placed cells
       (every standard cell with a signal pin, fill aside, as the sign-off
       placement check counts them), 4,899 of them from rebuffering.
     - Closed in release 2.0. Right after global placement and before any
       repair, a high-fanout step builds a balanced tree of fanout 8 from the
       synchronizer's gate: 966 buffers in 5 levels (one x16 buffer at the
       gate), every one of the 6,742 clears at depth 5, and the tree is
       dont_touch. ``trst_n`` gets a tree of 4 levels below its port. The
       specification (section Reset distribution) bounds a reset at 6
       buffers or inverters. Recovery is met by 5.10 ns and removal by
       0.33 ns in the sign-off command's worst corners, against 1.85 and
       0.24 ns in release 1.1 and 1.815 and 0.238 ns in release 1.2.
       (Release 1.2 itself kept release 1.0's net, 1,549 buffers, and added
       12 repair buffers to it.)
     - the sign-off timing's recovery and removal checks in every mode, and
       ``make check-reset-depth`` (release 1.2's netlist fails it at 39
       levels, release 2.0's passes at 5)
   * - DR-22
     - medium
     - The ECO's registers were not scanned. The ECO plan made each added
       register with the synthesis netlist's cell, and no stage swapped or
       stitched it, so release 1.1's 20 added registers (``starts_ahead``,
       ``headers_ahead`` and ``headers_pending``) were plain flip-flops on no
       chain. In scan mode they take functional data on every ``tck`` edge,
       their fan-in is not observed and their fan-out not controlled.
     - Every register that an ECO adds is made the scan cell and stitched
       into the chain of its nearest chained flip-flop of the same clock
       root, so no lockup latch is needed and no chain changes its ends.
       Release 1.2 does this for release 1.1's 20 and its own 5. Its chains
       hold 871 to 885 flip-flops, within the 5% balance.
     - the chain trace and the scan shift check on release 1.2's routed
       netlist (own checks of ``make signoff``)
   * - DR-23
     - medium-low
     - The chain trace counted only scan flip-flops that were on no chain, so
       release 1.1's 20 plain flip-flops passed it.
     - The trace fails on any flip-flop or latch outside the TAP that is on
       no chain, with spare cells excepted only by the name pattern that the
       specification gives (section Scan). On release 1.1's netlist it now
       fails and names the 20 registers.
     - ``make check-scan-shift-faults`` (an unchained flip-flop fails, a
       spare passes) and the record of the run on release 1.1
   * - DR-24
     - medium
     - The block had no spare cells, so every fix had to be an all-layer ECO.
     - Release 1.2, which opens the base layers again, adds 32 groups of 12
       spare cells (384, about 0.9% of the layout's other logic cells,
       buffers and ties aside) on a 6 x 4 grid and
       over the packer, the store manager and the BIST sequencer, inputs
       tied low and outputs open (specification, section Spare cells).
       Release 2.0 places the same groups with the floorplan, fixed and
       dont_touch before global placement, each within 33 um of a cell of its
       unit.
     - the frozen check of release 1.2, which lists them as added, the
       chain trace, which finds every spare flip-flop off the chains, and
       the integration notes' map of release 2.0
   * - DR-25
     - low
     - The pending rows and the README said that mutants 11 and 13 show at no
       port. Mutant 13 shows in ``STATUS.bist_fail`` and its interrupt when a
       macro fails BIST, which the top-level bench cannot cause.
     - The wording says so. With mutant 13 applied, the register unit bench
       fails (STATUS reads 0x10 instead of 0x30). The interrupt alone and the
       wiring of a nonzero fail bit through ``odc.sv`` were not tested, and
       the top-level bench could cause a failing macro after all (RV-10,
       fixed in release 2.1).
     - register unit bench
   * - DR-26
     - medium-low
     - The sign-off command's RTL check left 70 of 25,084 compare points of
       the overdrive blend (release 1.0) and 69 of 25,144 (release 1.1) to
       random cycles, and the records called the netlists equal to the RTL
       without saying so. No own check read release 1.0's routed netlist.
     - The verification plan, section Netlist equivalence, says what each
       check proves and under which assumptions. The own check, which
       proves every output and macro pin with ``scan_en`` held at 0, now
       also runs on release 1.0's routed netlist (``make equiv-routed``,
       equivalent), and on each ECO's routed netlist as before.
     - ``make equiv-routed``, ``make eco-equiv``, ``make eco2-equiv``

Review of release 1.2
=====================

A review of release 1.2's records and flow found two more faults, RV-8 and
RV-9. Each was first shown on release 1.2's closing build. RV-8, with DR-21
and DR-24, makes release 2.0, a new full layout of release 1.2's RTL (run
record "Release 2.0").

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RV-8
     - medium
     - Every stage of the flow timed nominal parasitics (the platform's RC
       values for estimates, the nominal rules for extraction), while the
       sign-off command times the slow corner with 12% more capacitance and
       the fast corner with 12% less. On release 1.2 the flow's final setup
       slack at the slow corner was +0.387 ns and sign-off's +0.180 ns
       (packer ``count[0]`` to ``acc[102]``), 206 ps apart, so the repairs
       aimed at a margin that sign-off did not see.
     - The estimates of placement, clock tree and global routing take the RC
       values with each corner's capacitance scale, and extraction writes a
       copy of the parasitics for each corner with its scale in the header,
       which the routed repair and the final timing read (release 2.0 only;
       the earlier releases keep nominal parasitics and rebuild to the same
       layouts). On release 2.0 the flow's final slack agrees with
       sign-off's within 5 ps for setup and 1 ps for hold in func and bist.
       In shift the gaps are up to 142 ps (setup) and 21 ps (hold), all on
       paths from ports, whose budgets count from the mean clock arrival,
       which the flow's session of nine scenes takes differently from
       sign-off's session of one.
     - ``flow/scripts/slack_table.py`` on release 1.2 and on release 2.0
       (run record "Release 2.0")
   * - RV-9
     - low
     - Release 1.2's records gave cell and net counts that counted different
       things without saying so: the ECO picture 5,091 added cells and 7,262
       nets routed again, the run record 5,603 added cells and 43,181 logic
       cells, the frozen check 5,583 added cells and 11,330 nets rerouted,
       the README 40,023 logic cells and this review 54,438 placed cells.
       Three of the run record's figures were wrong (131 repair buffers, 219
       buffers and 909 resized gates, 43,181 logic cells).
     - Each figure now names what it counts, and where the sign-off command
       counts the same thing its count is quoted. The wrong figures are
       corrected in place with a sentence, and the ECO picture is redrawn
       with a title that says what it counts. Release 2.0's figures are the
       sign-off command's counts where one exists.
     - a recount of release 1.2's closing build against the sign-off
       report's figures and its frozen-check dumps

Review of release 2.0
=====================

A review of release 2.0's records found three more faults, RV-10 to RV-12.
RV-10 and RV-12 are fixed by release 2.1, which is release 2.0's layout and
views unchanged with a stronger bench and these records (run record
"Release 2.1"). RV-11 needs a new layout and stays open for the next one.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RV-10
     - medium
     - No top-level run saw a memory fail BIST. Every BIST run passed on all
       14 macros, so the path of a fail bit from the collars through the
       sequencer and ``odc.sv`` to ``BIST_STATUS``, ``STATUS.bist_fail``, its
       interrupt and the TAP's MBIST_STATUS was shown only by unit benches
       without ``odc.sv``. A miswired fail bit in ``odc.sv`` passed every
       top-level run and the gate-level simulation of both netlists, and
       mutant 13 survived for this reason. The verification plan and the
       pending rows said that the top-level bench could not make a macro
       fail, which is not so.
     - The bist run holds one read bit stuck at the pins of a decoder
       line-buffer bank, the green table and the pointer table in turn,
       through the macro models, and checks that macro's fail bit alone in
       both status registers, ``STATUS.bist_done`` and ``bist_fail``, the
       interrupt enabled and masked, the tables answering after the run and
       a clean run after the fault. Three copies of ``odc.sv`` with one fail
       path miswired each fail it. The runs pass on the RTL and in
       gate-level simulation of both netlists, and mutant 13 is caught in
       every release (26 of 30).
     - bist run; sign-off bench, gatesim and mutants checks of every
       release (run record "Release 2.1")
   * - RV-11
     - medium (next layout)
     - The RTL has one clock gate per unit, open whenever the unit has any
       work, so on the peak workload every one of the 7,000 functional
       registers is clocked every cycle. Registers that load rarely hold
       their value through a recirculating multiplexer, and these
       multiplexers (with the inverters that synthesis puts on most of them)
       are why release 2.0 misses its cell target by 69. Registers draw
       35.1 mW of release 2.0's 72.3 mW, mostly in their clock pins.
     - Closed by release 3.0. Registers that share a load enable are gated
       in banks by the clock-gate wrapper in the RTL, 136 gates with the test
       enable on ``scan_en``, and the specification states the gating plan,
       the power and cell targets from it, and the enable timing at the gates
       (section Clock gating).
     - Release 3.0's gating proof against release 1.2 and its closing run:
       29,994 logic cells, 30,378 with the spares, and 55.4 mW (run record
       "Release 3.0")
   * - RV-12
     - low
     - The reset picture's title gave the ``trst_n`` tree as 3 levels and 13
       buffers, the run record and README as 14 buffers at depth 4, and
       neither said what it counted.
     - The picture now counts from the port as the records do and names the
       parts: 14 buffers, a port buffer and 13 in 3 levels with the root
       buffer, depth 4 from the port; the core reset 966 buffers in 5 levels
       with the root buffer, depth 5 from the synchronizer gate. The records
       name the same parts.
     - ``flow/scripts/reset_tree_image.py`` on release 2.0's DEF, and the
       reset-depth check's log (14 buffers, depth 4)

The storm test's loose bound on a frame's words, listed since DR-20, is
closed by release 2.1 as well: the scoreboard now compares each frame's words
with that frame's own codes (verification plan, section Release 2.1). Still
listed: the scan-enable nets keep repair-built trees (1,260 buffers); dynamic
drop is not analysed; mutant 93 of release 1.1's control draw is argued, not
proved.

Review of the release 3.0 plan
==============================

The plan for release 3.0 (register banks behind their own clock gates) was
reviewed against the specification's clock, reset, test and power sections,
the interface's read port, release 2.0's run record and the RTL of the gates,
the register slave, the decoder's fetch and the units' tops. Four faults were
found, and the plan was fixed for each before the RTL (specification, section
Clock gating).

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-27
     - high
     - The plan moved handshake registers that load every cycle to the free
       clock. The decoder's ``running`` loads 1 every cycle and
       ``mem_rd_ready`` is ``running`` AND room in the staging register. On
       the free clock it rises one edge after reset, so ``mem_rd_ready`` is
       high while the decoder sleeps, which the interface specification
       (Read port) forbids and every bench run sees.
     - A register leaves its unit gate only where the unit's enable covers
       every change it makes. None does in release 3.0, and ``running``
       stays behind the decoder's gate.
     - The gating proof's failing case ``running_on_free_clock``, rejected
       at ``mem_rd_ready``; the bench runs on the RTL and both netlists
   * - DR-28
     - medium
     - The plan read each new gate as the bank's multiplexer enable alone. In
       release 1.2 a register loads on its unit's enable AND that enable.
       After a BIST run the decoder sleeps with ``mem_rd_ready`` high, which
       holds ``staging`` in release 1.2 and would reload it every cycle
       behind a gate on ``mem_rd_ready`` alone.
     - Every gate's enable is the unit enable AND the bank's whole load
       condition, synchronous clears included. The macros keep their unit's
       gated clock.
     - The register-by-register proof of release 3.0's RTL against release
       1.2's (EQUIVALENT), and its failing case
       ``staging_without_unit_enable``, which differs at the 64 ``staging``
       points
   * - DR-29
     - medium
     - The plan asked for enables from registers only. The AXI slave's write
       channel loads in the handshake cycle, whose condition holds
       ``s_axi_awvalid`` and ``s_axi_wvalid``, so an enable from registers
       acts an ``aclk`` cycle late and stores whatever the master drives by
       then.
     - Enables may come from ports where the load condition holds them. The
       budget is the gating check to the next rising edge less uncertainty,
       OCV and the gate's lead over its bank, with ``pix_in_valid``,
       ``mem_wr_ready`` and the AXI handshake named.
     - The gating checks of sign-off and of the flow's gate report in every
       mode and corner; the regs run and the proof
   * - DR-30
     - low
     - The project's utilization band is 53% within 2 points, and the
       outline is locked. Removing about 7,000 multiplexers and adding a few
       hundred gates could take the block under 51%.
     - The specification derives cell area and utilization from the bank
       list (about 51.5%). A utilization under the band is listed, never
       filled with logic.
     - The utilization check on the routed layout

Release 3.0 also closes the item listed since release 2.0 that the
scan-enable nets keep repair-built trees: its ``scan_en`` has a planned tree
of 1,022 buffers in 5 levels (run record "Release 3.0"). Still listed:
dynamic drop is not analysed; survivors 93 and 104 of release 3.0's control
draw are observable and need runs that the locked bench lacks, and 105 and
111 are argued (verification plan, section Release 3.0).

Review of release 3.0
=====================

A review of release 3.0's records, its AXI slave and its constraints found
four more faults, RV-13 to RV-16. Release 3.1 fixes RV-13, RV-14 and RV-16
as a metal-only ECO on release 3.0's layout (specification, section Release
3.1 ECO). RV-15 needs a new layout and stays open for the next one.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RV-13
     - medium
     - The AXI4-Lite slave has combinational paths from input to output
       ports, which the AMBA AXI protocol specification (section Handshake
       process) forbids on a slave. ``s_axi_awready`` and ``s_axi_wready``
       follow ``s_axi_awvalid`` AND ``s_axi_wvalid`` in the same cycle, and
       ``bus_up`` puts ``aresetn`` on all five handshake outputs, so the
       worst setup path of releases 2.0 and 3.0 is ``aresetn`` to
       ``s_axi_awready``, port to port. The func constraints, the
       ``aresetn`` crossing reason and the integration notes say that
       ``aresetn`` is registered before it acts, which is not true of these
       outputs.
     - Every handshake output comes from a register. The readies are high
       for one cycle in the cycle after the valids, and the four handshake
       registers are cleared by ``aresetn`` at once and released through
       ``aresetn_q``. The comments, the crossing reason, the integration
       notes and the Liberty views now say what the block does.
     - ``make check-port-paths`` (no pair through logic in any mode; fails
       on release 3.0 with 9, 4 and 9 pairs), ``make check-view-arcs``, the
       bench on the RTL and both netlists, equivalence of the ECO's netlist
       with release 3.1's RTL
   * - RV-14
     - low
     - The README's verdict line for ``--release`` on release 1.1 was an
       unfilled placeholder.
     - Each verdict line is copied as printed.
     - README, runs table
   * - RV-15
     - low (next layout)
     - Hold repair placed 2,960 buffers, 913 more than release 2.0, on
       paths between registers behind different gates, whose clock pins
       arrive between 1.268 and 2.307 ns at the slow corner.
     - Open. A metal-only ECO cannot move a gate or a tree level; the next
       full layout balances the gate subtrees and counts its hold buffers
       against release 3.0's.
     - listed
   * - RV-16
     - low
     - Survivors 93 and 104 of the control draw were caught only by scratch
       runs, the scan capture held the inputs idle so 39 gates were seen
       closed only, and the MBIST unit bench did not instantiate release
       3.0's wrappers.
     - The overflow run's storm has the write stall for 93 and the starve
       run the late third pixel for 104. The capture drives the inputs. The
       MBIST unit bench takes a release's RTL folder.
     - mutants check, ``make check-scan-shift``, ``make unit-mbist-r3`` and
       ``unit-mbist-r31`` with ``unit-mbist-r3-faults``

Review of the release 3.1 plan
==============================

The plan for release 3.1 was reviewed against release 3.0's AXI slave, its
clock and reset wiring, the specification's reset, scan, spare and gating
sections, the interface's AXI and reset sections, the func and shift
constraints and the sign-off configurations of releases 1.1, 1.2 and 3.0.
Five faults were found, and the plan was fixed for each before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-31
     - medium
     - The plan gave the frozen check the layers that the ECO may change.
       The check keeps what it names unchanged, so listing Metal1 to Metal5
       fails it at the first rerouted net.
     - ``layers`` names the grid's TopVia1, TopMetal1, TopVia2 and
       TopMetal2, as in releases 1.1 and 1.2.
     - the sign-off command's ``frozen`` check
   * - DR-32
     - medium
     - The plan added two bench runs, and the sign-off command's ``design``
       check allows twelve at most.
     - The cases join the overflow run's storm, the starve run and the
       resets run, and the bench stays at twelve runs.
     - ``design`` and ``bench`` checks
   * - DR-33
     - medium
     - With ``bvalid`` cleared at once, a write taken behind a table access
       and held behind ``bvalid`` starts in the first cycle of an
       ``aresetn``, because ``in_reset`` lags the port by a cycle. It could
       start BIST or clear sticky status bits that only ``rst_n`` may clear.
     - ``start_write`` and ``start_read`` also need ``bus_up``, which holds
       the port, inside the slave only.
     - the resets run's write held behind a table access across
       ``aresetn``; the equivalence of the ECO's netlist with the RTL
   * - DR-34
     - medium
     - The scan-enable tree's leaves carry eight loads, the kit's fanout
       limit, so a spare flip-flop on its neighbour's leaf makes nine and
       fails ``electrical``. The slave's clock leaves may be as full.
     - The specification names the scan-enable net with room (the top of
       the tree, through a spare buffer) and the clock leaf of each used
       flip-flop, and their shift hold at the fast corner.
     - ``electrical`` and ``slack`` checks, ``make r31-eco-timing``
   * - DR-35
     - low
     - The plan changed the interface in its AXI section alone, and the
       func constraints' hold false path on ``aresetn`` would also cut the
       removal check of the new clears. A ready register without a clear
       can be 1 in the first cycle of a reset.
     - The ready registers take the clear too. The interface's Resets
       section, the specification's reset table, ``design.json`` and the
       constraints follow. The removal stays untimed with its reason in the
       constraints: at the release edge ``aresetn_q`` holds the registers'
       inputs at 0.
     - the resets run's check with the valids held high across the release

Review of release 3.1
=====================

A review of release 3.1's records, the AXI slave's RTL patch, the ECO stage's
edit script, the release's func constraints and sign-off configuration, the
bench patch and the ECO picture closed RV-13, RV-14, RV-16 and DR-31 to DR-35
and found two more faults. RV-17 concerns how a release is closed, and RV-18
needs a new layout, so both are fixed in release 4.0, as is RV-15 (DR-36).

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RV-17
     - low
     - The closing run of release 3.1, ``make signoff`` on a clean clone of
       6062acc, failed one of the project's own targets: the scan check's
       fault cases ran in release 1.0's context, and two must-pass cases
       counted chained spares from zero. The harness fix landed after it, in
       328bff1, and was run on the netlists alone, so ``make signoff`` was not
       run in full on the code that the release commit holds.
     - The closing run of a release is made on the code that the release
       commit holds.
     - the closing run of release 4.0, ``make signoff`` on a clean clone of
       the release commit itself
   * - RV-18
     - low (next layout)
     - The func constraints keep a hold false path from ``rst_n``,
       ``aresetn`` and ``trst_n`` whose written reason covers only the
       removal at the four handshake clears. It also removes the hold check
       from ``aresetn`` into the D input of ``aresetn_q``, an ordinary
       synchronous input from the master's ``aclk`` register, which every
       other AXI input has timed. A hold race there could leave
       ``aresetn_q`` metastable as the whole slave leaves reset, and no
       check would see it.
     - Release 4.0's func constraints time hold from ``aresetn`` into
       ``aresetn_q`` and the slave's start logic, and keep a hold false path
       only at the first synchronizer stage of ``rst_n``, at ``trst_n`` and
       at the removal of the four handshake clears, each with its reason
       (specification, section Constraints of release 4.0).
     - the hold check from ``aresetn`` in release 4.0's func constraints,
       judged by the sign-off command's timing of that path

Results: RV-18's hold from ``aresetn`` into ``aresetn_q`` is timed and met,
+0.349 ns at the fast corner and +0.888 ns at the slow one on release 4.0's
routed layout. RV-17: release 4.0's closing run is ``make signoff`` on a
clean clone of its release commit, 9d773e4, and the commit after it holds
documents and run records only (run record "Release 4.0").


Still listed by release 3.1: three of release 3.0's gates drive nothing,
since a metal-only change cannot remove them; mutants 105 and 112 are argued;
the proof of survivor 95 rests on a bound read from the parser's RTL; dynamic
drop is not analysed; the BIST groups' supply figures are estimates; release
2.1 stays open on its cell goal.

Review of the release 4.0 plan
==============================

The plan for release 4.0 (a 125 MHz speed grade) was reviewed against the
specification's SRAM, hold, latency, clock and gating sections, the
constraints of releases 3.0 and 3.1, their sign-off configurations and run
records, the Makefile and the speed grade's limits. Two faults were found,
and the plan was fixed for both before the layout (specification, section
Release 4.0).

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-36
     - high
     - The plan balanced the gate subtrees by putting every gate at a common
       depth. Release 3.0's gates' clock pins arrive from 1.268 ns and no
       register before 2.307 ns, so a common depth gives every gate a lead
       of 1.04 ns or more over its bank, where the specification allows 0.45
       to 0.7 ns. The gating check from ``pix_in_valid`` into
       ``u_enc/u_pack/u_gate_line`` takes 2.46 ns of its 3.26 ns budget at
       8.51 ns, so at 8.0 ns it has +0.29 ns on release 3.0's tree and -0.05
       to -0.30 ns on the balanced one. Every encoder gate fails in func and
       bist, and the store manager's write port gate from ``mem_wr_ready``
       likewise. A registered enable would act a cycle late (DR-29).
     - Gate subtrees stay shallow, with cloned gates for large or far banks,
       so that no gate leads its bank by more than 0.7 ns at the slow
       corner. Gates with port-driven enables keep release 3.0's lead or
       less.
     - the trial's gate-lead report and the routed layout's
       (``make r4-gate-leads``): every gate's lead, and the gating slack of
       the port-driven gates
   * - DR-37
     - medium
     - ``flow/sdc/bist.sdc`` sources ``flow/sdc/func.sdc``, which sets the
       ``clk`` period to 8.51 ns and feeds the synthesis of releases 1.0 to
       2.1 and the bist mode of releases 3.0 and 3.1. Built as release 3.1
       was, release 4.0's bist mode is timed at 8.51 ns against limits of
       8.0 ns, and the sign-off command's constraint check fails. Changing
       that file instead breaks the byte identity of every earlier release.
     - Release 4.0 has its own func and bist constraint files, and nothing
       under ``flow/sdc/`` changes.
     - release 4.0's own constraint files in its sign-off configuration, and
       the byte-identical rebuilds of releases 1.0 to 3.1

Results: DR-36, the largest lead on release 4.0's routed layout is 0.698 ns
(release 3.0: 1.279 ns), and all 102 gates with an enable from a port lead
by no more than in release 3.0 (``make r4-gate-leads-check``); the worst
gating setup from ``pix_in_valid`` is +0.463 ns at the slow corner. DR-37,
release 4.0's sign-off configuration names its own func and bist files, and
releases 1.0 to 3.1 rebuild byte-identical from the same flow (run record
"Release 4.0").


The review found sound the SRAM margins, the paths between ``clk`` and
``aclk``, reset recovery and the reset lengths, the limits against the
constraints, the locked bench, which takes its period from the design
description and counts cycles, cells and utilization in the kept outline,
and the IR drop and electromigration estimates. It noted that a margin of
1 mW over the power estimate covers only about 270 clock buffers, so the
estimate counts the clock tree as it will be built.


Faults at the ports of release 4.0
==================================

Tests at the block's ports, written from the interface specification and the
integration notes, found five faults in release 4.0's RTL, all with legal
inputs, and the same causes in every earlier release. Release 4.1 mends them
and withdraws releases 1.0 to 4.0. A sixth finding was that nothing checked
the floor on reset recovery and removal.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-38
     - high
     - A TAP start request that finds no run (raised while ``rst_n`` is low)
       stays high, and BIST starts only on its rising edge, so no later start
       from the TAP works until Test-Logic-Reset.
     - Every MBIST_START update with bit 0 = 1 sends a pulse one ``tck``
       period long.
     - tap run, starts after lost requests
   * - DR-39
     - high
     - A frame cut short pays neither its line padding nor the next header
       word into F, so at the write port's minimum bandwidth the rate buffer
       overflows after some tens of cut frames.
     - A cut is charged like a frame end, in the quantize stage.
     - frames run, cut frames; overflow run, the storm's coder
   * - DR-40
     - high
     - A frame of another width or height than the previous one is overdriven
       in raster order from the previous frame's pixels.
     - Such a frame goes out in bypass and the decoder restarts at it.
     - frames run, size changes
   * - DR-41
     - high
     - The first frame accepted after a refused sof is overdriven from the
       frame before the refused one.
     - A refused sof is remembered until the next accepted one, which goes
       out in bypass.
     - regs run, refused sofs
   * - DR-42
     - medium
     - The slave's start logic reads the raw ``aresetn``, so a fall near an
       ``aclk`` edge can start half a transaction (a table write to the wrong
       word).
     - ``aresetn`` reaches only the clears of the slave's state, flags,
       handshake registers and ``aresetn_q``; what reaches the core is
       decided by one register each.
     - ``make check-reset-reach`` (no port-level simulation shows it)
   * - DR-43
     - medium
     - The floor of 1.85 ns recovery and 0.24 ns removal is checked by
       nothing.
     - ``make check-reset-margin`` in every mode at every corner, in ``make
       signoff``.
     - the check's four failing cases

Results are in the run record "Release 4.1".


The read-write registers after a fall of ``aresetn``
====================================================

Release 4.1 kept the slave's start logic off the raw port, but its read-write
registers still read the cleared state between edges. Release 4.2 mends it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - finding
     - change
     - test
   * - DR-44
     - medium
     - The slave's read-write registers (``CTRL``, ``IRQ_ENABLE``,
       ``FRAME_*``) take the cleared state and ``in_reset`` through the write
       decode and their gate enables, so a fall of ``aresetn`` just before an
       ``aclk`` edge can leave one partly written for a cycle; a request bank
       can likewise load part of a held write while ``tbl_req`` rises.
     - ``in_reset``, ``register_write`` and ``table_busy`` are single
       flip-flops that sample the cleared state; the read-write registers and
       strobes act from them with held address and data, and the request
       banks load only while ``table_busy`` is 0.
     - ``make check-cleared-reach`` (no port-level simulation shows it)


Results are in the run record "Release 4.2".
