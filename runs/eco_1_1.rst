Release 1.1: functional ECO
===========================

Release 1.1 fixes the four defects DR-16 to DR-19 of the design review on
release 1.0's routed layout. The frozen RTL, bench and scripts still rebuild
release 1.0. The RTL and test changes are patches in ``eco/``, and
``eco/eco.mk`` builds the ECO as its own design, ``odc_eco``, in
``build/odc_eco``. The block has no spare cells, so this is an all-layer ECO:
new cells take the place of the fill and of the removed gates, and every
signal layer may be rerouted. The grid on TopMetal1 and TopMetal2 is held by
the frozen check.

Cases before and after
----------------------

Each new test was run on the release 1.0 RTL first, then on the patched RTL.

========  ===============================  ===================================  ==========================
finding   test                             release 1.0                          patched RTL
========  ===============================  ===================================  ==========================
DR-16     bench, frames                    562 reads before their write         pass
DR-17     bench, regs                      frame k+3 all in bypass, no flag     pass
DR-18     MBIST unit bench                 9 errors, 7 captures read a pass     pass
DR-19     timing sign-off, func and bist   no bound                             bound of 4.255 ns
========  ===============================  ===================================  ==========================

The ten other runs of the ECO's bench pass on both, and the unit benches of
the store manager, encoder, decoder, overdrive, registers, TAP and MBIST pass
on the patched copy.

The stages
----------

Synthesis of the patched RTL uses the release's script and settings. A
formal comparison (``flow/scripts/eco_compare.py``) decides which register
pins the patches change, and the plan (``flow/scripts/eco_plan.py``) writes
the edits that copy those pins' cones as Tcl. The edit stage
(``flow/scripts/eco_functional.tcl``) applies them to release 1.0's
``final.odb``, removes the gates that then drive nothing, sizes and buffers
the new logic with every released cell dont_touch, legalizes the new cells
with the released ones locked, reroutes the touched nets incrementally and
repairs antennas. A second stage (``flow/scripts/eco_repair.tcl``) repairs
design rules, and timing where it misses, on extracted parasitics in the same
way, and passes the database through when it changes nothing. Extraction,
the final database, GDS and views then use the release's own scripts.

How the plan decides
--------------------

Synthesis reorders and restructures logic that the patches did not touch, so
the netlists cannot be compared gate by gate. A first trial of the mbist fix
alone flagged 7,009 registers by structure, almost all from swapped inputs of
symmetric gates and an inverter folded into a ``nand3b``. The plan therefore
simulates both netlists, and the layout's own netlist, on random values of
the registers, macros and ports, which the three share by name.

Five plans were built and judged by equivalence checks of the finished
layout against the patched RTL:

=====  ==================================================  ==========  ==========  ===============================
plan   rule                                                registers   new cells   equivalence
=====  ==================================================  ==========  ==========  ===============================
1      2,048 values, layout nets by name                   185         620         303 registers differ
2      16,384 biased values, rare nets never reused        246         814         229 registers differ
3      as 2, and registers of changed modules or fed by    1,023       4,517       33 points differ
       them count as unchanged only with equal structure
4      as 3, and no net taken from the layout by value     1,023       7,167       3 points differ, inconclusive
5      changed pins proved, cones copied as in 4           227         1,373       equivalent
=====  ==================================================  ==========  ==========  ===============================

Plan 1 reused gates of the layout by their names, but repair in the release
flow had split some into inverter pairs, so 219 gates of one name computed
another function. Plan 2 simulated the layout netlist itself, but missed
differences that occur only in rare cases: the packer's write pointer bits 6
to 9 change only when a carry out of the six lower bits meets a stale frame.
Plan 3 treats the clock gates as registers too, so that the changed enable of
the encoder's unit clock gate is rewired at the gate and no clock pin moves.
It replaces nearly every register of the packer, whose resynthesis changed
the structure of every cone. It still failed on 33 points, because a layout
net can equal a new net on every simulated value and still differ: the new
D input of ``u_enc/u_stream/mark_queue_addr[3][0]`` holds its Q unless a rare
enable is set, so the plan wired D to Q. Plan 4 therefore takes nothing from
the layout by value and copies each changed register's cone down to
registers, macros and ports, which keep their names.

Timing follows the size. Plan 2 met setup (+0.386 ns) and hold (+0.063 ns)
after extraction. Plan 3 routed clean in the edit stage but missed setup by
1.925 ns on the packer's accumulator paths after extraction, and the repair
stage on its parasitics reached +0.26 ns on estimates with 505 buffers, whose
routing did not close (56 violations after 39 rounds). Placing the copied
gates between their register and their inputs, rather than at the register,
made the same paths 1.25 ns slower.

Plan 4 added 8,231 cells (7,167 planned, the rest from the repair of the new
logic) and removed 6,023, and its edit stage routed clean. The equivalence
check of its netlist against the patched RTL found 3 points that differ and
ended inconclusive (exit 2), and its setup before the repair stage was
-4.80 ns. The repair stage was stopped before its routing ended.

Plan 5: the changed pins proved
-------------------------------

``flow/scripts/eco_compare.py`` cuts both synthesis netlists at their
registers, clock gates and macros. Their outputs become inputs named by the
register, and every bit of their input pins, and every output port, becomes
an output, written as a function of the kit's cells read from the Liberty.
Yosys then proves each of the 25,231 outputs that both netlists share equal
(``equiv_make``, ``equiv_simple``, ``equiv_status``), in 12 parts side by side,
in about 4 minutes. Since both netlists and the layout name the registers
alike, two netlists whose shared registers and ports compute the same
functions of the registers, macro outputs and ports are equivalent there;
only the pins that were not proved equal need new cones. The script stops on
a missing status line, on a count of proof obligations that does not match
its outputs, and on an unproven signal that is no output.

It found 228 pins of 227 registers that differ: the region word counts, the
packer's line and frame reports, sweep and write pointer, the stream's mark
queue (whose rare enable had defeated plan 3), the pointer table's pending
entry, the 14 MBIST fail flags, the encoder's clock gate enable and two bits
of a rate buffer macro pin. 20 registers are new, and none was removed. With
``-undef`` the prover failed 947 outputs of unchanged logic, since netlists of
different structure spread an unknown differently, so it runs two-valued.
The check was seen to fail on a bad input: with one ``nand2`` of the decoder
made an ``and2`` in a copy of the released netlist, it flagged 214 register
pins, all in the decoder's parser and window, against none before.

The plan copies only those pins' cones, down to registers, macros and ports
(1,373 cells). Its first layout passed equivalence and timing, and the
sign-off run of its configuration failed three checks, each traced to its
cause and mended in the stages:

- parasitics, power and IR: the 20 new registers were created with bare
  brackets in their names, where the database escapes them in the released
  registers, so timing read them as buses and 63 nets had no parasitics at
  their pins. They are now created escaped.
- clock slew (182 ps at the typical corner, 150 allowed, on 16 pins): every
  clock leaf near the new packer registers already had its 8 sinks, so the
  registers hung on leaves up to 1.1 mm away. Where the nearest leaf with room
  lies more than 40 um beyond the nearest leaf, a new leaf buffer of that
  leaf's cell now goes on its parent net, beside the register, if the parent
  has room. Three were added, and they are listed in the frozen exceptions.
- capacitance (317.8 fF, 300 allowed) on a released buffer whose net the
  incremental router had rerouted 21 fF longer: the repair stage now always
  repairs design rules on the extracted wires, with a capacitance margin of
  15% above sign-off's maximum RC factor of 1.12. It added 12 buffers on 7
  nets.

The ECO
-------

Release 1.1 is the ECO layout of commit 7ea6d81. Its edit stage added 1,543
cells (1,373 of the plan, 3 clock leaf buffers and the rest from repair of the
new logic) and removed 911, and the repair stage added 12 buffers: 1,555 cells
added, 911 removed and none resized. Both stages routed with no violation and
no antenna violation. The frozen check of the sign-off command passed: every
cell of release 1.0 keeps its master and place but the 911 removed, the clock
tree keeps its cells but the 20 new registers and 3 leaf buffers, and ports,
pins, pin order, outline and the grid on TopVia1 to TopMetal2 are unchanged.
The equivalence checks of the routed netlist against the patched RTL, the
sign-off command's and the project's, both pass.

Figures of the two closing runs, each from ``make signoff`` on a clean clone
(release 1.0 at commit 6454414, release 1.1 at commit 7ea6d81):

=======================================  ============  ============
figure                                   release 1.0   release 1.1
=======================================  ============  ============
setup slack, func, slow (ns)             +0.384        +0.376
hold slack, worst (ns), fast             +0.133        +0.111
clock skew (ns)                          0.292         0.286
port skew (ns)                           0.152         0.149
worst clock slew (ps)                    56.5          64.8
power, typical, peak workload (mW)       75.79         76.09
static IR drop, VDD (% at workload)      0.446         0.448
static IR drop, VSS (% at workload)      0.42          0.426
grid at 1.25 x workload, own (VDD/VSS)   0.56%/0.53%   0.56%/0.53%
EM, worst supply wire (of 70% bound)     35%           36%
logic cells, synthesis netlist           39,541        39,673
registers, synthesis netlist             7,053         7,073
cell area (um2)                          870,028       876,684
utilization, own check                   53.26%        53.39%
wire length (um)                         3,486,707     3,647,979
vias                                     420,511       430,127
DRC markers, router violations           0, 0          0, 0
=======================================  ============  ============

Release 1.0's static IR drop on VSS and its own-check figures are those of its
closing run (run record "Sixth sign-off run: release 1.0"); the rest come
from the sign-off of release 1.0 in the same ``make signoff``, whose recorded
figures equal that run's. The frozen check counted 1,555 cells added, 911
removed, none resized or moved and 3,232 nets rerouted. Hold lost 22 ps,
at the fast corner in every mode; setup lost 8 ps. The whole layout's wire
length grew by 4.6%.

The whole ``make signoff`` took 169 minutes, most of it in the two DRC runs
(72 and 68 minutes). Its report lines for release 1.1::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        17 of 17 items passed, 201 s
    PASS  parasitics   3 of 3 items passed, 242 s
    PASS  electrical   28 of 28 items passed, 250 s
    PASS  slack        63 of 63 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  clocks       27 of 27 items passed, 497 s
    PASS  frozen       11 of 11 items passed, 544 s
    PASS  power        5 of 5 items passed, 722 s
    OPEN  mutants      1 of 2 items passed, 829 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  ir           2 of 2 items passed, 985 s
    PASS  lvs          12 of 12 items passed, 1559 s
    PASS  drc          3 of 3 items passed, 4080 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN odc_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

Own checks on the ECO's layout and the ECO's checks after it::

    scan shift: PASS, 8 chains shift in exactly their length and capture no unknown value
    reset check rtl: PASS, 15 control outputs known for 128 clk cycles after the resets
    reset check netlist: PASS, 15 control outputs known for 128 clk cycles after the resets
    utilization: PASS, 53.39% within 53% +/- 2 points
    power grid workload: PASS, every supply wire and via at most 36% of 70% of its DC limit at 1.25 times 76.1 mW
    power grid bist-u_enc: PASS, every supply wire and via at most 52% of 70% of its DC limit at 1.25 times 122.9 mW
    equivalence of the ECO's routed netlist with the patched RTL: EQUIVALENT (exit 0)
    mutant proofs: PASS, every proof passed and every run on a differing mutant failed with a trace (both releases)

Release 1.0's run in the same target ended::

    SIGNOFF OPEN odc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

Then ``signoff run signoff/odc_eco.toml --release`` ran on the same build in
20 minutes and printed::

    FAIL  mutants      1 of 2 items passed, 570 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1182 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL odc_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

What is open
------------

- Mutants: 25 of 30 in the general draw of the patched copy, as in release
  1.0, with the same survivors; ``make mutant-proofs-eco`` proves 15, 24 and
  28 equivalent, and the pending row starts with ``tool:`` (verification plan,
  section Mutants). Survivor 93 of the control draw, in the new header count,
  is argued unobservable and not proved.
- DR-20, the packer's item queue in sof storms, is in both releases.
- The release bars: ``signoff run signoff/odc_eco.toml --release`` on the
  closing build fails on the mutant score alone, since the pending list does
  not apply at a release.
