Release 1.2: second functional ECO
==================================

Release 1.2 fixes DR-20 and the findings DR-22 to DR-24 of the review of
release 1.1 on release 1.1's routed layout. Releases 1.0 and 1.1 still
rebuild as they were. Release 1.2's RTL, model and test changes are patches
in ``eco/release_1.2/``, applied after release 1.1's to a copy of its
sources, and ``eco/release_1.2/eco.mk`` builds the ECO as its own design,
``odc_eco2``, in ``build/odc_eco2``, with the stages of release 1.1. Its edit
stage also makes every added register a scan cell on a chain and places the
spare cell groups. It is again an all-layer ECO: the new cells take the place
of the fill and of the removed gates, and every signal layer may be rerouted.
The grid on TopVia1 to TopMetal2 is held by the frozen check.

Cases before and after
----------------------

Each test or check was run on release 1.1 first, then on release 1.2.

========  ===========================================  ====================================  ==================================
finding   test or check                                release 1.1                           release 1.2
========  ===========================================  ====================================  ==================================
DR-20     bench, overflow (storm of 64 sof bursts)     484 errors: a frame writes beyond     pass
                                                       its pixels, the packer stalls,
                                                       STATUS without ``overflow``
DR-22     chain trace and scan shift, routed netlist   20 plain flip-flops on no chain       7,000 on chains, pass
DR-23     chain trace on release 1.1's netlist         passed                                fails, names the 20
DR-24     spare cells                                  none                                  32 groups, 384 cells and 128 ties
========  ===========================================  ====================================  ==================================

On release 1.1's RTL with release 1.2's bench, the overflow run printed::

    BENCH FAIL overflow cycle 45180: frame 136 of 2 pixels: word 4 at 00004 is more than its pixels can code (4 words)
    overflow cycle 71997: sof storm: 453 frames, 32 of them whole, 66 frame headers written
    BENCH FAIL overflow cycle 71997: third frame after the storm: 0 of 480 pixels overdriven from the frame before (480 equal the input)
    BENCH FAIL overflow cycle 72005: status after the sof storm: register 008 reads 00000204, expected 00000205 (mask 0000033f)
    BENCH FAIL overflow: 484 errors

and on release 1.2's ``sof storm: 453 frames, 32 of them whole, 125 frame
headers written`` and ``BENCH PASS``. The other eleven runs pass on both.
The chain trace on release 1.1's routed netlist ends::

    scan chains: FAIL, 20 state elements outside the TAP are on no chain (20 flip-flops, 0 latches), such as u_enc/u_pack/starts_ahead[0][0]$_DFF_PP0_, u_sm/g_region[0].headers_ahead[0]$_DFFE_PP0P_, u_sm/headers_pending[0]$_DFF_PP0_

The findings DR-21 (reset distribution), DR-25 (wording of mutant 13) and
DR-26 (what the equivalence checks prove) change no RTL or layout.

The stages
----------

Synthesis, the formal comparison and the plan are release 1.1's, run on
release 1.1's and 1.2's synthesis netlists. The plan names its cells and nets
``eco2`` so that they cannot meet release 1.1's. The edit stage
(``flow/scripts/eco_functional.tcl``) reads release 1.1's ``final.odb`` and
sources ``flow/scripts/eco_steps.tcl``, which applies the planned edits and
then:

- ``eco_scan.tcl`` remakes every plain flip-flop outside the TAP as the scan
  cell under its own name, joins its scan enable to the nearest scan enable
  net with room under the fanout limit, and stitches it into the chain after
  the nearest chained flip-flop whose successor has the same clock root. No
  chain changes root or ends at a new place, so no lockup latch is needed,
  and the stage fails if the chains then differ by more than 5%.
- ``eco_spares.tcl`` places 32 groups of 12 spare cells with four tie cells
  each: 24 on a 6 x 4 grid over the core, each moved to the nearest standard
  cell, and 8 at the thirds (or halves) of the packer's, the store manager's
  and the BIST sequencer's cells. Inputs are tied low, outputs open, and all
  but the flip-flops are dont_touch.

The stage then removes the dead gates of the old cones and places the new
cells, routes, repairs antennas and fills, and the repair stage on extracted
parasitics, extraction, the final database, GDS and views follow as in
release 1.1.

Placing the new cells
---------------------

The fix of DR-20 changes the packer's control (``do_group``, ``do_abort``,
``do_start``, ``queue_pop``), which enables most of its registers, so the
comparison proved 24,500 of 25,291 shared outputs equal and found 791
changed pins of 790 registers, 786 of them in the packer (the item queue's
codes, lengths and pads, the accumulator, the word and line counts, the sweep
and the write pointer), the stream's mark queue and the encoder's clock gate
enable; 5 registers are new. The plan copies 4,934 cells, its 5 new
registers included, against 1,373 with its 20 in release 1.1. The first
layout placed each copied gate at the register that it serves, as release 1.1
did. It routed
clean in the edit stage, but after extraction setup missed by 2.204 ns on the
packer's accumulator: the shared gates of the wide cones sat at one register
and drove loads across the unit (a queue length register with 0.139 pF at
0.88 ns slew, an ``o21ai_1`` with 0.106 pF at 1.6 ns). The repair stage met
setup on estimates with 935 buffers and 23 resized gates, but its routing
left 8,474 violations, all shorts and spacing where more nets than tracks met
in the packer (around x = 480 to 600 um, y = 400 to 480 um), and it was
stopped.

The edit stage therefore now places the new cells by their connections
first, with the unchanged cells locked, by an incremental global placement at
a target density of 0.70 (``ECO2_PLACE_DENSITY``), and legalizes them after.
Release 1.1 builds without it and is unchanged. With it, the new logic missed
by 3.98 ns on placement estimates before its repair (8.74 ns before). The
design-rule repair inserted 255 buffers and resized 100 gates. The timing
repair had inserted 219 buffers and resized 909 gates by its second pass, and
by its end it had inserted 342 buffers, removed 475 and resized 1,143 gates.
One hold buffer followed (edit stage log). This record gave only the timing
repair's figures at that second pass. The stage routed with no violation,
and after extraction setup and hold were those of release 1.1's worst paths,
so the repair stage had nothing to do.

The ECO
-------

Release 1.2 is the ECO layout of commit 22fc730. Its edit stage removed 4,068
cells and lists 5,603 as added, that is every cell but fill that release 1.1
did not place under that name or that the stage placed again: the plan's
4,934 (its 5 new registers included) less 386 of them that the repair of the
new logic took out again, 522 cells of that repair (268 buffers, 193
inverters and 61 remapped gates), a clock leaf buffer (``clkbuf_eco_leaf_3``,
where the leaves near the new packer registers were full), release 1.1's 20
plain flip-flops remade as scan cells under their names, and 384 spare cells
with their 128 tie cells. This record gave 131 repair buffers here, which was
the repair's net count with the 5 new registers counted a second time among
the scan flip-flops. The repair stage on extracted parasitics had nothing to
repair. Both stages routed with no violation and no antenna violation.

The frozen check of the sign-off command passed: every cell of release 1.1
keeps its master and place but the 4,068 removed and release 1.1's 20 plain
flip-flops, which were remade as scan cells (20 resized and moved); the clock
tree keeps its cells but the 5 new registers, the leaf buffer and the 32 spare
flip-flops, whose clock pins are tied low; ports, pins, pin order, outline and
the grid on TopVia1 to TopMetal2 are unchanged. It counted 5,583 cells added,
4,068 removed, 20 resized, 20 moved and 11,330 nets rerouted. Its added cells
are the routed netlist's cells with a name that release 1.1 lacks, fill aside,
so the 384 spares and 128 ties are among them. They are the edit stage's 5,603
less release 1.1's 20 remade flip-flops, which the check counts as resized and
moved. Its rerouted nets are those whose wiring differs on any layer: 5,199 new
nets and 2,063 kept nets with new wiring, which are the 7,262 nets of release
1.2 that the ECO picture draws, and the 4,068 nets of release 1.1 that went
with the removed cells, which are not in release 1.2's DEF. The
equivalence checks of the routed netlist against release 1.2's RTL, the
sign-off command's and the project's, both pass.

==========================  ===================================  ====================================
scan                        release 1.1                          release 1.2
==========================  ===================================  ====================================
chains                      871, 872 (x7)                        871, 872, 872, 884, 885, 872, 872, 872
flip-flops on chains        6,975                                7,000
registers on no chain       78 TAP, 20 plain (trace passed)      78 TAP, 32 spares (trace passes)
lockup latches              2                                    2
==========================  ===================================  ====================================

Spares by type: 64 each of ``sg13g2_inv_1``, ``buf_1``, ``nand2_1`` and
``nor2_1``, 32 each of ``a21o_1``, ``xor2_1``, ``mux2_1`` and ``sdfrbpq_1``,
and 128 ``sg13g2_tielo``: 384 spare cells, 0.9% of the layout's 43,245 other
logic cells (buffers, ties and fill aside). This record gave 43,181, which took
all 384 spares off a count that never held the 64 spare buffers. The sign-off
command's size check counts 40,023 logic cells on release 1.2's synthesis
netlist instead, which has no spares and none of the inverters and gates that
the layout's repairs added.

Figures of the closing runs, each from ``make signoff`` on a clean clone
(release 1.1 at commit 7ea6d81, release 1.2 at commit 22fc730):

=======================================  ============  ============
figure                                   release 1.1   release 1.2
=======================================  ============  ============
setup slack, func, slow (ns)             +0.376        +0.180
hold slack, worst (ns), fast             +0.111        +0.120
clock skew (ns)                          0.286         0.281
port skew (ns)                           0.149         0.148
worst clock slew (ps)                    64.8          60.8
power, typical, peak workload (mW)       76.09         76.58
static IR drop, VDD (% at workload)      0.448         0.451
static IR drop, VSS (% at workload)      0.426         0.434
grid at 1.25 x workload, own (VDD/VSS)   0.56%/0.53%   0.56%/0.54%
EM, worst supply wire (of 70% bound)     36%           36%
EM under BIST, estimate (of 70% bound)   52%           52%
logic cells, synthesis (size check)      39,673        40,023
registers, synthesis (size check)        7,073         7,078
cell area (um2)                          876,684       892,090
utilization, own check                   53.39%        53.69%
wire length (um)                         3,647,979     3,628,185
vias                                     430,127       443,549
DRC markers, router violations           0, 0          0, 0
=======================================  ============  ============

Setup lost 196 ps, on a new path of the packer (``count[0]`` to
``acc[102]``). The flow's own report after extraction puts every new path
above release 1.1's worst (+0.387 ns), because it times the nominal RC, where
the sign-off command times the slow corner at 1.12 times the capacitance; the
new cones have more wire than the paths they replaced, and so lose more to
that factor. Hold gained 9 ps, and the layout's wire length fell by 0.5%.
This record said that the rerouted nets took 0.5% less wire, but the figure
is the whole layout's.

The whole ``make signoff`` took 105 minutes on a clean clone whose build
folder started empty: 17 to build the three releases to GDS and views
(release 1.0 in 4, each ECO in about 7, 4 of them in its formal comparison),
72 in the sign-off command, whose DRC run took 72, and 16 in the own checks.
Its report lines::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  bench        17 of 17 items passed, 163 s
    PASS  electrical   28 of 28 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  slack        63 of 63 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 427 s
    PASS  gatesim      24 of 24 items passed, 619 s
    PASS  clocks       27 of 27 items passed, 626 s
    PASS  power        5 of 5 items passed, 682 s
    PASS  frozen       11 of 11 items passed, 691 s
    OPEN  mutants      1 of 2 items passed, 808 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  ir           2 of 2 items passed, 934 s
    PASS  rtl          7 of 7 items passed, 1251 s
            note: not a full proof: 69 of 25156 compare points rest on 20000 random cycles
    PASS  lvs          12 of 12 items passed, 1518 s
    PASS  drc          3 of 3 items passed, 4337 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN odc_eco2 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

Own checks on release 1.2's layout, and its checks after them::

    scan chains: PASS, 7000 flip-flops on 8 chains, 480 of them capture from a macro output
    scan shift: PASS, 8 chains shift in exactly their length and capture no unknown value
    reset check rtl: PASS, 15 control outputs known for 128 clk cycles after the resets
    reset check netlist: PASS, 15 control outputs known for 128 clk cycles after the resets
    utilization: PASS, 53.69% within 53% +/- 2 points
    power grid workload: PASS, every supply wire and via at most 36% of 70% of its DC limit at 1.25 times 76.6 mW
    power grid bist-u_enc: PASS, every supply wire and via at most 52% of 70% of its DC limit at 1.25 times 123.4 mW
    power grid bist-u_dec: PASS, every supply wire and via at most 47% of 70% of its DC limit at 1.25 times 123.0 mW
    power grid bist-u_od+u_sm: PASS, every supply wire and via at most 41% of 70% of its DC limit at 1.25 times 88.5 mW
    equivalence of release 1.2's routed netlist with its RTL: EQUIVALENT (exit 0)
    mutant proofs: PASS, every proof passed and every run on a differing mutant failed with a trace

Then ``signoff run signoff/odc_eco2.toml --release`` ran on the same build
in 26 minutes and printed::

    FAIL  mutants      1 of 2 items passed, 690 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1577 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL odc_eco2 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

Afterwards the sign-off command ran on the same build's release 1.0, the
first step of ``make signoff-1.0``, whose own checks were not run there. Its
record check passed, so the rebuilt release 1.0 gives the figures recorded for
it, and it printed::

    SIGNOFF OPEN odc (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

What is open
------------

- Mutants: 25 of 30 in the general draw of release 1.2's copy, with the same
  survivors as before; ``make mutant-proofs-eco2`` proves 15, 24 and 28
  equivalent, and the pending row starts with ``tool:`` (verification plan,
  section Mutants).
- The release bars: ``signoff run signoff/odc_eco2.toml --release`` fails on
  the mutant score alone, since the pending list does not apply at a release.
- DR-21, the reset distribution, is left for the next full layout.
- The storm test bounds a frame's words by the largest group code, so two
  short frames mixed together would pass it; the scratch tracking that
  showed no mixing on release 1.2 in 40 seeds is not part of the bench.
- Not checked here: a metal-only use of the spares, which no fix has needed
  yet, and dynamic drop.

