Release 3.0
===========

Release 3.0 is release 1.2's function with its register banks behind their
own clock gates (specification, section Clock gating), laid out anew in
release 2.0's outline with the same pins, macro placement, supply grid and
spare groups (design ``odc3``, ``flow/release_3_0.mk``). Its RTL is
``rtl3/``. The figures below come from the layout built in the working tree
at commit 499527b and from the sign-off command's checks on it (runs table,
row 31); the closing run on a clean clone of the same commit, row 32, built
the same layout byte for byte and gave the same figures.

Gating and its proof
--------------------

136 bank gates join the seven unit gates. Every bank of 8 bits or more has
one, enabled by its unit's enable AND its whole load condition, so that each
register loads in exactly the cycles in which it loads in release 1.2. 5,671
of the 7,081 register bits (80.1%) sit behind a bank gate, 1,324 stay on a
unit gate (banks under 8 bits and registers that load whenever the unit is
awake) and 86 are ungated (the TAP and two synchronizers). No register moved
to the free clock. Port A of the two-port wrappers only writes in this
block, so its read register, which never loads, was left on the unit clock
rather than behind a gate that never opens; a first synthesis had kept those
ten gates and the ten read flags that drove them.

The project's proof (``make r3-gate-equiv``, ``tools/gate_equiv.sh``)
compares release 3.0's RTL with release 1.2's register by register, with
``scan_en`` at 0 and each gate read as the enable of its registers. The SRAM
clock pins are moved onto their gate's clock, with the gate's enables on new
outputs, so the macros' clocking is compared too::

    macro clock pins moved onto their gates' clocks: 48 on 14 macros
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0; control_rule: off (glitches on clocks and resets are not looked for); clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops); boxes, compared at their pins alone: 14

Its failing cases (``make r3-gate-equiv-faults``) are scratch copies of the
RTL with one change each::

    running_on_free_clock: failed as it should: NOT-EQUIVALENT (exit 1): unmatched-registers names do not pair all registers, and a trace differs whatever the designs power up in, by the prover's word
    staging_without_unit_enable: failed as it should: INCONCLUSIVE (exit 2): unmatched-registers u_dec.u_fetch.staging_reg[2]:data differs, with registers that no name pairs
      points that differ, with registers paired by name or behaviour (64): u_dec.u_fetch.staging_reg[0]:data, ...

The first is DR-27 (the decoder's ``running`` on the free clock, found at
``mem_rd_ready``), the second DR-28 (the staging bank's gate without the unit
enable, found at exactly the 64 staging points). Two first versions of the
proof did not pass on equal designs: with the macro clocks left on their
gates, the check read no such gate as an enable and left the new gates
unpaired, and registers that synthesis's reference names only by a net name
(``_197_``) found no partner until those names were hidden before lowering.

The locked bench passes in all twelve runs on the RTL, and the sign-off
command's bench, coverage and mutants checks pass on it (row 31).

Cells
-----

Synthesis at high effort, counted flat by kind (release 2.0 from its closing
build, release 3.0 from row 31):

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

The specification's estimate was 33,150 (one multiplexer a gated bit); the
synthesized count was 3,156 lower and replaced it before the layout. With
the 384 spares, 30,378 against the goal of 35,000.

Power
-----

Typical corner, peak workload, the sign-off command's power check,
``flow/scripts/power_units.py`` (mW):

=============  =========  =========  =============  =============  =========  =========  =========  =========
unit           clock 2.0  clock 3.0  registers 2.0  registers 3.0  logic 2.0  logic 3.0  total 2.0  total 3.0
=============  =========  =========  =============  =============  =========  =========  =========  =========
u_enc              5.017      3.567         18.219         11.336      5.516      4.047     31.649     21.851
u_dec              3.784      2.445         11.855          7.084      3.179      2.475     22.118     15.307
u_od               1.063      1.015          4.097          4.057      2.221      2.170     16.604     16.456
u_sm               0.279      0.162          0.739          0.254      0.043      0.031      1.062      0.449
other units        0.176      0.209          0.143          0.140      0.100      0.100      0.419      0.449
several units      0.341      0.693          0.000          0.000      0.150      0.199      0.491      0.892
all               10.660      8.093         35.053         22.871     11.209      9.022     72.344     55.404
=============  =========  =========  =============  =============  =========  =========  =========  =========

Macros drew 15.42 mW in both. The goal is 57.6 mW (the specification's
estimate of 56.6 mW plus 1 mW). The estimate was 1.2 mW high overall: it
kept the logic at release 2.0's 11.2 mW, where the multiplexers' going took
2.2 mW off, and it took the clock network 1.5 mW too low, since the gates'
own trees have 426 more buffers than one tree a unit had.

Buffers and inverters
---------------------

``flow/scripts/buffer_origins.py`` on the routed netlists:

===================================  ===========  ===========
origin                               release 2.0  release 3.0
===================================  ===========  ===========
clock tree                           1,213        1,639
planned reset tree                   979          979
planned scan-enable tree             0            1,022
hold repair                          2,047        2,960
timing rebuffering                   6,458        3,824
logic rebuilt by timing repair       201          55
fanout repair                        515          575
slew, capacitance and length repair  185          165
ports                                362          363
spares                               128          128
synthesis                            4,059        2,480
all                                  16,147       14,190
===================================  ===========  ===========

The scan-enable net had 1,260 repair-built buffers in release 2.0. Its
planned tree (``flow/scripts/scan_enable_tree.tcl``) reaches 7,143 sinks, the
7,000 scan inputs and the 143 gates' test pins, in 5 levels of 1,022
buffers. A first run found two sinks only, since timing-driven placement had
already put inverter pairs on the net: the tree now walks buffers and
inverters, requires an even number of inversions to every sink and removes
them (1,287 cells). Hold repair added 913 more buffers than in release 2.0;
these sit on paths between registers behind different gates and between
gated and free registers, whose clocks now come through different subtrees.

Clock trees and gates
---------------------

Each gate is moved to the middle of its registers after global placement
(``flow/scripts/gate_place.tcl``, 143 gates), and the tree builder builds the
root trees to the gates and the free and unit-gate registers, and a tree
below each gate. No gate net was left without a tree buffer. The trees have
1,639 cells in all (release 2.0: 1,213), and the tree of ``clk`` 11 to 13
levels.

Latency and skew at the slow corner, func mode, from ``make r3-gate-timing``
(``flow/scripts/gate_timing.tcl``; skew is the spread of the late arrivals):

==============================  ==========================  ==========================
clock pins                      release 2.0                 release 3.0
==============================  ==========================  ==========================
clk, registers on unit gates    6,738: 2.085 to 2.548 ns    1,292: 2.314 to 2.809 ns
clk, registers on bank gates    none                        5,446: 2.307 to 2.818 ns
clk, free registers             8: 2.096 to 2.399 ns        8: 2.348 to 2.684 ns
aclk, registers                 256: 1.302 to 1.503 ns      256: 1.695 to 1.909 ns
tck, TAP registers              78: 2.541 to 2.853 ns       78: 2.913 to 3.433 ns
clk, gates' clock pins          6: 0.897 to 2.051 ns        133: 1.268 to 2.307 ns
==============================  ==========================  ==========================

Skew among registers of ``clk`` is 0.269 ns behind bank gates and 0.251 ns on
unit gates; the sign-off command's clocks check passes with a clock skew
figure of 0.414 ns and a worst slew at a register's clock pin of 93 ps at
the typical corner. The worst clock slew in the trees at the slow corner is
0.261 ns, at the input of a leaf buffer.

Gating checks over all 143 gates (none negative in any scene):

==========  =============  ============  =============================================
scene       worst setup    worst hold    worst gate
==========  =============  ============  =============================================
func slow   +0.796 ns      +0.761 ns     ``u_enc/u_pack/u_gate_line`` from ``pix_in_valid``
func typ    +2.052 ns      +0.441 ns
func fast   +2.751 ns      +0.262 ns     hold: ``u_regs/u_core_clock_gate``
shift slow  +26.585 ns     +0.847 ns
bist        as func        as func
==========  =============  ============  =============================================

Every encoder gate takes the encoder's unit enable, which holds
``pix_in_valid``, so the five worst gating paths all start at that port. The
worst holds between register classes at the fast corner are +0.174 ns from a
gated to a free register, +0.146 ns from free to gated and +0.115 ns between
two banks' registers.

Flow against sign-off
---------------------

``flow/scripts/slack_table.py`` (ns; difference in ps, the sign-off command's
slack less the flow's)::

    func   slow_1p08V_125C       +0.546           +0.550               +4      +0.252          +0.250               -1
    func   fast_1p32V_m40C       +1.228           +1.229               +1      +0.076          +0.076               -0
    func   typ_1p20V_25C         +0.988           +0.990               +2      +0.142          +0.141               -1
    shift  slow_1p08V_125C       +3.213           +3.188              -24      +0.252          +0.250               -1
    shift  fast_1p32V_m40C       +4.105           +4.080              -25      +0.076          +0.076               -0
    shift  typ_1p20V_25C         +3.784           +3.757              -27      +0.142          +0.141               -1

Func and bist agree within 4 ps of setup and 1 ps of hold. Shift setup is 24
to 27 ps apart on one path, the recovery of ``u_tap/tdo`` from ``trst_n``:
its input delay counts from the mean ``tck`` arrival, which the flow's
session of nine scenes takes as 3.368 ns and the sign-off command's session
of one as 3.382 ns, and the tree's delays to ``tdo`` differ by the same
kind of amount. This is the cause named for release 2.0 (gaps of 71 to
142 ps there).

Worst paths
-----------

- Setup, func and bist at slow: ``aresetn`` to ``s_axi_awready``, +0.550 ns
  (a port-to-port path held to one ``aclk`` period less the AXI budgets).
- Setup between registers: an SRAM read into ``u_enc/u_linebuf/u_bank0``'s
  capture register, +0.674 ns.
- Hold, every mode at fast: the second stage of the TAP's status
  synchronizer, +0.076 ns.

Layout
------

Placed cells 43,950 (release 2.0: 52,684; fill and macros aside) on 801,101 um2 of cells
(866,394 um2), so the utilization with the macros is 51.88% (53.18%), inside
the band of 53% within 2 points, as the specification estimated (51.5%).
Global route left no overflow (26 gcell edges over their adjusted capacity,
all with free tracks), and detailed routing, the routed repair and the GDS
ran through at the first attempt; the layout took about 12 minutes from
synthesis. DRC and LVS are judged by the closing run. The abstract's outline and all 370 pins equal release 2.0's
(``make r3-lef-pins``), and the south pin order equals the committed one.

Own checks on the layout: scan chains and shift pass (7,000 flip-flops on 8
chains); the scan capture sees all 143 gates with the enable low and 104
with it high over 110 captures, 141 holding and 104 loading, and every
register held or loaded as its gate said; the reset check passes on the RTL
and the netlist; reset depth 5 for every core clear and 4 for ``trst_n``.
39 gates, among them the decoder FIFO's entries, were never seen loading
in capture, since the check holds the block's inputs idle.

Closing runs
------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 499527b
built release 3.0 from RTL to GDS and views and ran the whole sign-off command
and the project's own checks on it in 103 minutes (DRC 77 of them)::

    SIGNOFF PASS odc3: 30 passed; not applicable: frozen, levels, faults, record
    signoff run signoff/odc3.toml --release:
    SIGNOFF PASS odc3: 31 passed; not applicable: frozen, levels, faults

Among the command's checks: the bench in all its runs and the gate-level
simulation of both netlists from three random starts and all ones; coverage
99.0% of lines and 97.1% of branches; mutants 29 of 30 and 14 of 20; equiv
(7,082 registers, 3,866 macro inputs) and rtl (6,981 of 7,051 registers'
next states proved, the rest of ``u_od.u_interp_*`` on random cycles, as in
every release); DRC with 862 rules and no marker; LVS; IR drop 0.34% VDD and
0.30% VSS at the workload's 55.4 mW; the rebuilt check of the committed
views; and both goals. Own checks: scan chains, shift and capture as above,
reset check of RTL and netlist, utilization 51.88%, the supply grid at 1.25
times the workload's power (worst wire at 28% of its bound, drop 0.42% VDD
and 0.38% VSS) and under each BIST group (50%, 31% and 35%), reset depth,
the gating proof and its failing cases, the routed netlist's equivalence with
the RTL, and the LEF's outline and pins. ``runs/signoff.csv`` was renewed by
this run for ``odc3``.

The release commit, a2f8604, adds a fix that lets the earlier releases'
global placement read an empty gate setting (it had stopped release 2.0's
rebuild at that line), the proofs of survivors 16, 95 and 99
(``make mutant-proofs-r3``, all passing, each failing on a differing
mutant) and documents. Release 3.0 built again on a clean clone of it gives
the closing run's synthesis netlist, DEF, database, netlists, SPEF, LEF,
Liberty, SDCs and pin order byte for byte, and a GDS that differs only in the
creation dates of the library and its cells (538 of 7,117,125 records).

Earlier releases. Release 1.1 was judged in full for the first time since
its release: ``make signoff-1.1`` on a clean clone of 243da62 (114 minutes,
releases 1.0 and 1.1 built from RTL) and then the release bars::

    SIGNOFF PASS odc_eco: 32 passed; not applicable: levels, faults
    signoff run signoff/odc_eco.toml --release:
    SIGNOFF PASS odc_eco: 32 passed; not applicable: levels, faults

Its own scan check fails by design (DR-22), and its other own checks pass.
Releases 2.0 (2.1), 1.2, 1.1 and 1.0 were built again from RTL on a clean
clone of 8214dea, whose flow is a2f8604's: every synthesis netlist, DEF,
database, netlist and view equals its closing run's, byte for byte, and each
GDS differs only in its 532 or 534 date records. Their sign-off runs were
not repeated.

CI (``.ci/run``, ``make ci``) passed with an empty HOME on a clean clone of
6cc2e22 (a2f8604 with these records) in 15 minutes 32 seconds, with release
3.0's placement, its early checks, the reset depth check and the gating proof
with its failing cases.

What failed or went unchecked
-----------------------------

- The unit benches of release 1.2 were run on release 3.0's units from
  scratch copies, since their scripts name release 1.2's wrappers; the MBIST
  unit bench instantiates the SRAM wrappers without their new ports and was
  not run on release 3.0. The locked top-level bench covers them.
- The mutants check passes (29 of 30, 14 of 20), but seven survivors remain
  (verification plan, section Release 3.0). A pending row for a check that
  passes fails the sign-off command, so they are listed there and not in
  ``signoff/pending``.
- The scan capture holds the inputs idle, so gates whose enable needs an
  input high were seen closed only.
- Dynamic drop is not analysed, and the BIST groups' supply figures are
  estimates, as for release 2.0.
