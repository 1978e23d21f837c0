Release 2.1
===========

Release 2.1 is release 2.0's layout and views with a stronger bench, for
RV-10 and RV-12 of the review of release 2.0 and for the storm test's listed
weakness. No RTL, constraint, layout script or committed view changed. The
release commit is d9ded2c, and every figure below comes from runs on clean
clones of it unless the text says otherwise (runs table, rows 27 to 30).

What changed in the bench
-------------------------

- The bist run ends with three BIST runs that each hold one read bit stuck at
  a macro's pins, then a run with no fault (verification plan, section Runs).
  The SRAM macros simulate as the kit's behavioural cores under pin wrappers
  of our own (``tb/macros``, named in ``signoff/macro_models.toml``), which
  hold the bit when the bench names their instance by the end of its path.
  The sign-off command's design check counts a ``bind`` into a macro as
  reaching inside the design, and a first version with binds failed it
  (``bench/inside``, three places), so the fault sits in the model instead.
- The storm scoreboard of release 1.2's bench patch codes every storm frame
  from its own pixels and compares the frame's header and words with that
  stream.
- Release 1.1's bench patch moves one hunk header by the 130 lines of the
  fault runs. Its body is unchanged, byte for byte.
- The reset picture counts ``trst_n``'s buffers from the port (RV-12).

Fault runs
----------

The bist run's notes in the closing run of ``make signoff``, on the RTL
(release 1.2's copy) and on the final netlist from all ones::

    bist cycle 85512: read bit stuck at 1 in odc_tb.dut.u_dec.u_linebuf.u_bank2.u_ram (decoder line buffer bank 2), macro 7
    bist cycle 101244: read bit stuck at 0 in odc_tb.dut.u_od.u_table_g.u_ram (green table), macro 11
    bist cycle 117398: read bit stuck at 1 in odc_tb.dut.u_sm.u_pointers.u_ptr.u_ram (pointer table), macro 13

    bist cycle 85510: read bit stuck at 1 in odc_tb.dut.u_u_dec.u_linebuf.u_bank2.u_ram (decoder line buffer bank 2), macro 7
    bist cycle 101228: read bit stuck at 0 in odc_tb.dut.u_u_od.u_table_g.u_ram (green table), macro 11
    bist cycle 117364: read bit stuck at 1 in odc_tb.dut.u_u_sm.u_pointers.u_ptr.u_ram (pointer table), macro 13

The netlists name the macros with their hierarchy flattened into one name,
and the bench finds the same three. The bist run now lasts 148,725 core
cycles (1 to 2 s in Verilator on the RTL, 9 to 16 s in gate-level simulation
on a loaded machine).

Three scratch copies of release 1.0's ``odc.sv``, not kept, each with one
fail path miswired, and the bist run's first failures on them
(``signoff run signoff/odc.toml --only design,bench``, with the fault runs as
released in commit 06206c0)::

    green and blue tables' bits swapped
    -    .collar_fail ({sm_bist_fail, od_bist_fail, dec_bist_fail, enc_bist_fail}),
    +    .collar_fail ({sm_bist_fail, od_bist_fail[1], od_bist_fail[2], od_bist_fail[0], dec_bist_fail, enc_bist_fail}),
    BENCH FAIL bist cycle 117083: green table: BIST_STATUS: register 030 reads 00011000, expected 00010800 (mask 00033fff)
    BENCH FAIL bist cycle 117264: green table: MBIST_STATUS 9000, expected 8800

    pointer table's bit tied to 0
    +    .collar_fail ({1'b0, od_bist_fail, dec_bist_fail, enc_bist_fail}),
    BENCH FAIL bist cycle 132809: pointer table: BIST_STATUS: register 030 reads 00010000, expected 00012000 (mask 00033fff)
    BENCH FAIL bist cycle 132992: pointer table: MBIST_STATUS 8000, expected a000
    BENCH FAIL bist cycle 132999: pointer table: STATUS: register 008 reads 00000010, expected 00000030 (mask 0000033f)
    BENCH FAIL bist cycle 133023: pointer table: irq on bist_fail: irq 0, expected 1

    fail bits tied to 0 at the register slave
    -    .bist_fail         (bist_fail)
    +    .bist_fail         (14'd0)
    BENCH FAIL bist cycle 100933: decoder line buffer bank 2: BIST_STATUS: register 030 reads 00010000, expected 00010080 (mask 00033fff)
    BENCH FAIL bist cycle 101125: decoder line buffer bank 2: STATUS: register 008 reads 00000010, expected 00000030 (mask 0000033f)
    BENCH FAIL bist cycle 101133: decoder line buffer bank 2: irq after BIST: irq 0, expected 1

Each run failed the bench check with every other run passing.

Storm probe
-----------

A scratch copy of release 1.2's packer, not kept, which at a sof cut with
the queue backed up neither pads the cut frame's last word nor waits for its
accumulator to empty, so the frame's last bits run into the next frame::

    -  assign drained = count == 8'd0 && !half && pending == 3'd0;
    +  assign drained = count < 8'd32 && pending == 3'd0;
    -        count <= count_after_emit + {2'b0, abort_pad};
    +        count <= count_after_emit + ((head_start && queue_count > 3'd1) ? 8'd0 : {2'b0, abort_pad});

Release 2.0's bench passes it (``sof storm: 453 frames, 32 of them whole,
133 frame headers written``, every run ``BENCH PASS``). Release 2.1's bench
fails the overflow run alone, with 30 errors::

    BENCH FAIL overflow cycle 37185: frame 2 of 12 pixels: header at 00000 is f278000000000000, its own F is 157
    BENCH FAIL overflow cycle 37983: frame 15 of 6 pixels: header at 2a800 is 0000000000ed2525, its own F is 59
    BENCH FAIL overflow cycle 38518: frame 28 of 8 pixels: header at 00000 is 0000394000000000, its own F is 229
    BENCH FAIL overflow cycle 71997: sof storm: 0 frames wrote more words than their own codes, 29 a word not their own

With the header comparison taken out of a scratch copy of the bench, the word
comparison alone still fails it (``frame 2 of 12 pixels: word 1 at 00001 is
013a525252e07038, its own codes give 29292970381c057a``). On release 1.1's
RTL the new bench fails the overflow run with 495 errors (484 before), among
them::

    BENCH FAIL overflow cycle 37595: frame 13 of 1 pixels: word 1 at 2a801 is more than its own codes (1 words)
    BENCH FAIL overflow cycle 39376: frame 40 of 1 pixels: header at 00000 is 00000000000000a2, its own F is 214
    BENCH FAIL overflow cycle 50318: frame 241 of 480 pixels: word 1 at 2a801 is 8000800080008000, its own codes give 5858580a8542aa0d
    BENCH FAIL overflow cycle 71997: frame 0 after the storm: 0 words written, its own codes take 56

Release 1.2's RTL, which release 2.0 builds, passes every run, and the
overflow run passes with seeds 2 to 41 as well (``sof storm: 453 frames, 32
of them whole, 125 frame headers written, 11 frames written whole and 111
cut``). The bench's coder agreed bit for bit with the model on 18 whole
frames at quantizer steps 0 to 7 in a scratch comparison. The overflow run
takes 0.6 to 0.9 s against 0.55 s before.

Mutants
-------

The sign-off command's mutants check, general draw of 30 and control draw of
20, before (release 2.0's records) and after (these runs):

=============  ==============  ==============  =====================================
configuration  before          after           survivors after
=============  ==============  ==============  =====================================
``odc``        25 / 30, 18/20  26 / 30, 18/20  11, 15, 24, 28; 106, 107
``odc_eco``    25 / 30, 17/20  26 / 30, 17/20  11, 15, 24, 28; 93, 106, 107
``odc_eco2``   25 / 30, 17/20  26 / 30, 17/20  11, 15, 24, 28; 93, 106, 107
``odc2``       25 / 30, 17/20  26 / 30, 17/20  11, 15, 24, 28; 93, 106, 107
=============  ==============  ==============  =====================================

Mutant 13 is caught by the bist run in all four. The bar is 26 of 30 (85%)
and 14 of 20, so the check passes everywhere and its four pending rows are
gone. Mutants 15, 24 and 28 still end undecided in the command's proof, and
our own proofs show them equivalent. Mutant 93 stays argued (verification
plan, section Mutants).

Closing runs
------------

Four clean clones of d9ded2c, each with its own build folder under
/var/cache, first ran ``make signoff``, ``make signoff-1.2``, ``make
signoff-1.0`` and ``make signoff-1.1`` side by side. They built their
releases from RTL (release 2.0's layout in about 12 minutes); the clone of
``make signoff-1.2`` had already rebuilt releases 1.0 to 1.2 at 743d139, in
19 minutes, and make found them up to date. Half an hour into the sign-off command, four whole runs side by side ran
out of the machine's 47 GB, and the kernel stopped the sign-off command of
``make signoff`` and of ``make signoff-1.2`` (each at about 9 GB). Release
1.1's run was then stopped too, and the other two were started again in the
same clones, on the builds that they had made, at most two whole runs at a
time from then on.

The rebuilt layouts are the closing runs' layouts:

- release 2.0's synthesis netlist, placed netlist, final netlist, DEF and
  database, and every view but the GDS (LEF, the three Liberty files, SPEF,
  SDCs and pin order) are byte-identical to those of release 2.0's closing
  run (commit e408f4e). The two GDS files (the final one and the view) differ
  only in the creation dates that the stream writer puts in the library and in
  each of its 531 cells: compared record by record with those dates left out,
  all 8,078,988 records are equal. The same comparison finds 7.8 million
  records different against release 1.2's GDS;
- release 1.0's and 1.2's synthesis netlists and DEFs are byte-identical to
  those of release 1.2's closing build, which held release 1.0's closing
  layout unchanged.

``make signoff`` (second attempt, 78 minutes), the sign-off command's lines
that the new bench touches and its verdict::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  bench        17 of 17 items passed, 159 s
    PASS  coverage     3 of 3 items passed, 399 s
    PASS  gatesim      24 of 24 items passed, 668 s
    PASS  mutants      2 of 2 items passed, 857 s
    PASS  drc          3 of 3 items passed, 3708 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail cells_with_spares: 39069 (at most 39000) [open: the cell target is missed by 69: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN odc2 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

and the own checks after it::

    scan chains: PASS, 7000 flip-flops on 8 chains, 480 of them capture from a macro output
    scan shift: PASS, 8 chains shift in exactly their length and capture no unknown value
    reset check rtl: PASS, 15 control outputs known for 128 clk cycles after the resets
    reset check netlist: PASS, 15 control outputs known for 128 clk cycles after the resets
    utilization: PASS, 53.18% within 53% +/- 2 points
    power grid workload: PASS, every supply wire and via at most 27% of 70% of its DC limit at 1.25 times 72.3 mW
    power grid bist-u_enc: PASS, every supply wire and via at most 50% of 70% of its DC limit at 1.25 times 119.2 mW
    power grid bist-u_dec: PASS, every supply wire and via at most 38% of 70% of its DC limit at 1.25 times 118.8 mW
    power grid bist-u_od+u_sm: PASS, every supply wire and via at most 31% of 70% of its DC limit at 1.25 times 84.3 mW
    reset depth: PASS, every reset within 6 levels
    equivalence of release 2.0's routed netlist with its RTL: EQUIVALENT (exit 0)
    mutant proofs: PASS, every proof passed and every run on a differing mutant failed with a trace
    reset depth cases: PASS, the shallow tree passes and the faults fail

Every figure that ``runs/signoff.csv`` records for ``odc2`` came out the
same, so the file is not renewed. Coverage rose to 99.0% of lines and 97.0%
of branches (98.9% and 96.9% with release 2.0's bench).

``make signoff-1.0`` (108 minutes, with release 1.0 built from RTL)::

    PASS  bench        17 of 17 items passed, 354 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  gatesim      24 of 24 items passed, 1164 s
    PASS  mutants      2 of 2 items passed, 1466 s
    PASS  drc          3 of 3 items passed, 5066 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS odc: 31 passed; not applicable: frozen, levels, faults

Its own checks all passed: the scan chains (6,975 flip-flops on 8 chains),
scan shift, the reset checks of the RTL and the netlist, utilization (53.26%),
the supply grid (35% of the bound on the workload, 52%, 47% and 40% in the
BIST groups), the equivalence of the placed and the routed netlist with the
RTL, and the mutant proofs.

``signoff run signoff/odc.toml --release`` on the same build (26 minutes)::

    PASS  bench        17 of 17 items passed, 150 s
    PASS  gatesim      24 of 24 items passed, 551 s
    PASS  mutants      2 of 2 items passed, 757 s
    PASS  drc          3 of 3 items passed, 1579 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS odc: 31 passed; not applicable: frozen, levels, faults

So release 1.0 (commit 6454414's layout, judged with release 2.1's bench) is
signed off, at the release bars too.

Release 1.1 was judged by the function checks only, on a clean clone of
743d139, with release 1.1's netlists from release 1.2's closing build (the
same DEF as release 1.1's closing run). Between 743d139 and d9ded2c only
release 1.2's bench patch, the pending list and documents changed, so the run
stands for the release commit. Its lines (9 minutes)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  gatesim      24 of 24 items passed, 440 s
    PASS  mutants      2 of 2 items passed, 528 s
    SIGNOFF PARTIAL odc_eco (not signed off): 6 passed; not run: size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The same run on release 1.0 (``signoff/odc.toml``) passed the same six
checks, before its whole run above.

``signoff run signoff/odc2.toml --release`` on the closing build of ``make
signoff`` (30 minutes)::

    PASS  bench        17 of 17 items passed, 153 s
    PASS  gatesim      24 of 24 items passed, 763 s
    PASS  mutants      2 of 2 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1781 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail cells_with_spares: 39069 (at most 39000) [open: the cell target is missed by 69: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL odc2 (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

The goals are as release 2.0 set them, and the pending list does not apply at
a release, so the cell goal fails here as expected.

``make signoff-1.2`` (second attempt, 92 minutes) ran on releases 1.0 to 1.2
as its clone had rebuilt them from RTL at commit 743d139, whose RTL and layout
scripts d9ded2c keeps; at d9ded2c make redid no layout stage. Its lines::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  bench        17 of 17 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 474 s
    PASS  gatesim      24 of 24 items passed, 577 s
    PASS  frozen       11 of 11 items passed, 685 s
    PASS  mutants      2 of 2 items passed, 822 s
    PASS  drc          3 of 3 items passed, 4040 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS odc_eco2: 32 passed; not applicable: levels, faults

Its own checks all passed: the scan chains (7,000 flip-flops on 8 chains),
scan shift, the reset checks, utilization (53.69%), the supply grid (36% of
the bound on the workload, 52%, 47% and 41% in the BIST groups), the
equivalence of release 1.2's routed netlist with its RTL, and the mutant
proofs. So release 1.2 (commit 22fc730's layout, judged with release 2.1's
bench) is signed off.

``signoff run signoff/odc_eco2.toml --release`` on the same build (31
minutes)::

    PASS  bench        17 of 17 items passed, 384 s
    PASS  gatesim      24 of 24 items passed, 1069 s
    PASS  frozen       11 of 11 items passed, 1164 s
    PASS  mutants      2 of 2 items passed, 1205 s
    PASS  drc          3 of 3 items passed, 1831 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS odc_eco2: 32 passed; not applicable: levels, faults

The record checks of all three configurations passed, so no figure that
``runs/signoff.csv`` records moved, and the file is not renewed.

``make ci`` (``.ci/run``) on a clean clone of d9ded2c with an empty HOME took
20 min 12 s while the two release runs above shared the machine, and passed.

What is open
------------

- Release 2.1's cell goal: 39,069 against 39,000, listed in
  ``signoff/pending`` and failing at the release bars (design review, RV-11,
  for the next full layout).
- Release 1.1 was not judged in full: its whole run was stopped when memory
  ran out, and only its six function checks ran, which pass.
- The fault runs hold one read bit of three of the 14 macros; the other
  macros, and faults on write data, addresses or the BIST ports, are left to
  the memory BIST unit bench. The bench names a macro by the end of its
  instance path, so a netlist that renamed the macros would fail the runs
  rather than pass them.
- The storm scoreboard does not predict whether or where a frame is cut, so a
  storm frame that writes fewer words than its codes passes; the cut frame's
  last-word rule was taken from the RTL's abort padding and was never used in
  41 seeds on release 1.2.
- Mutants 15, 24 and 28 end undecided in the command's proof and are proved
  by our own; 11 shows at no port; 93 stays argued.
