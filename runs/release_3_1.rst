Release 3.1
===========

Release 3.1 registers the AXI4-Lite handshake (design review, RV-13) as a
metal-only ECO on release 3.0's routed layout, with the spare cells that the
layout has carried since release 1.2 (design ``odc3_eco``,
``eco/release_3.1/``). Its RTL is release 3.0's with
``eco/release_3.1/rtl_handshake.patch``, its bench release 3.0's with
``bench_handshake.patch``. The ECO stage starts from release 3.0's final
database as ``make`` rebuilds it from committed files; that rebuild was
byte-identical to release 3.0's closing run (below). The figures come from
the stage's reports on the working tree and from the sign-off command; the
closing run on a clean clone built the same layout byte for byte.

The change
----------

Release 3.0's slave drove ``s_axi_awready`` and ``s_axi_wready`` from
``s_axi_awvalid`` AND ``s_axi_wvalid`` of the same cycle and gated all five
handshake outputs with ``bus_up``, so ``aresetn`` and the valids reached
output ports through logic. The patch takes each ready from a register, high
for one cycle in the cycle after the valids, clears the two ready registers
and ``bvalid`` and ``rvalid`` from ``aresetn || scan_mode`` at once, and
adds ``bus_up`` to ``start_write`` and ``start_read`` so that a held write
does not start in the first cycle of a reset (DR-33). ``make
r31-slave-equiv`` proves the RTL equal to release 3.0's outside the slave,
with the slave compared at its pins::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, ... boxes, compared at their pins alone: 15
    status_strobe_every_cycle: failed as it should: NOT-EQUIVALENT (exit 1): ...
      points that differ, with registers paired by name or behaviour (547): ...

The ECO stage
-------------

``flow/scripts/eco_metal.tcl`` with the edits in
``eco/release_3.1/handshake.tcl`` (``make r31-eco``) reads release 3.0's
final database, takes the spare groups nearest the cells that each function
connects (``spare_00`` for the write side, ``spare_06`` for the read side),
connects or moves 51 pins, routes the 39 nets that gained or lost a pin again with the
global router's incremental mode and the detailed router on Metal2 to
Metal5, and checks that no cell was added, moved or resized. The routing took
4 s and left no violation and no antenna fault (one jumper). The stage's
report::

    cells added: 0
    cells removed: 0
    cells moved: 0
    cells resized: 0
    spare cells used: 12
    pins moved: 51
    nets routed again: 39

The spare cells by kind: 2 scan flip-flops, 4 NOR2, 2 NAND2, 1 AND-OR and 3
buffers (specification, section Release 3.1 ECO, with the net-by-net table).
Comparing the final DEFs, 40 nets differ from release 3.0's: the 39 and one
net of the rate buffer that the detailed router moved aside.

The first attempt took each spare flip-flop's scan enable straight from the
only nets of the tree with room near the slave, which lie at its top, and
missed shift hold by 8 ps::

    Startpoint: scan_en (input port clocked by tck)
    Endpoint: spare_00_flop_0 (rising edge-triggered flip-flop clocked by tck)
       0.076    3.415 v spare_00_flop_0/SCE (sg13g2_sdfrbpq_1)
      -0.285    3.422   library hold time
              -0.008   slack (VIOLATED)

``s_axi_arvalid`` into the read ready register held it by 10 ps at the fast
corner in shift mode. The second attempt passes each scan enable through a
spare buffer of the flip-flop's group, and ``s_axi_arvalid`` through the
read group's other buffer.

=========================  ================  ==============
shift mode, fast           first attempt     second attempt
=========================  ================  ==============
``spare_00_flop_0/SCE``    +0.009 ns         +0.101 ns
``spare_06_flop_0/SCE``    +0.038 ns         +0.160 ns
``spare_06_flop_0/D``      +0.010 ns         +0.040 ns
``spare_00_flop_0/D``      +0.055 ns         +0.049 ns
worst shift hold, slow     -0.008 ns         +0.153 ns
=========================  ================  ==============

The ECO's routed netlist equals release 3.1's RTL (``make r31-equiv``)::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0 ...

The AXI paths before and after
------------------------------

From the flow's timing of both final layouts (func mode):

==================================  =====================================  ==================================
                                    release 3.0                            release 3.1
==================================  =====================================  ==================================
worst setup into an AXI output      +0.546 ns, ``aresetn`` to              +8.485 ns, ``bvalid`` to
(slow)                              ``s_axi_awready``, port to port        ``s_axi_bvalid``
worst hold into an AXI output       +0.142 ns, into ``s_axi_wready``       +0.196 ns, into ``s_axi_wready``
(fast)
input to output through logic       9 pairs in func, 4 in shift, 9 in      none; ``aresetn`` to the five
(``make check-port-paths``)         bist                                   outputs through clears alone
recovery at the new clears (slow)   none                                   +7.677 ns, ``aresetn`` to
                                                                           ``rvalid``'s clear
==================================  =====================================  ==================================

Removal at the new clears is not timed: the reset ports keep their hold
false path, and its reason in ``eco/release_3.1/sdc/func.sdc`` is what the
resets run checks at the ports (``aresetn_q`` holds the registers' inputs at
0 at the release edge).

Flow against sign-off
---------------------

``flow/scripts/slack_table.py`` on the closing run (ns; difference in ps,
the sign-off command's slack less the flow's)::

    func   slow_1p08V_125C       +0.680           +0.674               -6      +0.252          +0.250               -1
    func   fast_1p32V_m40C       +2.751           +2.778              +27      +0.076          +0.076               -0
    func   typ_1p20V_25C         +2.052           +2.096              +44      +0.142          +0.141               -1
    shift  slow_1p08V_125C       +3.216           +3.189              -26      +0.153          +0.186              +32
    shift  fast_1p32V_m40C       +4.106           +4.080              -25      +0.040          +0.066              +25
    shift  typ_1p20V_25C         +3.785           +3.758              -27      +0.089          +0.116              +27

Bist equals func. With the port-to-port path gone, the worst setup at the
fast and typical corners is the gating check from ``pix_in_valid`` into
``u_enc/u_pack/u_gate_line``, which release 3.0 has too: its input delay
counts from the mean ``clk`` arrival, which the flow's session of nine
scenes and the command's session of one take differently, the cause named
for ``trst_n``'s recovery in shift mode (24 to 27 ps here as in release
3.0). The shift hold gaps (25 to 32 ps, under the 40 ps bound) are on the
paths from ``s_axi_arvalid`` and ``s_axi_wvalid`` into the spare flip-flops,
whose input delay in shift mode counts from the mean ``tck`` arrival.

Worst paths of the block
------------------------

- Setup, func and bist at slow: +0.674 ns (sign-off), an SRAM read into
  ``u_enc/u_linebuf/u_bank0``'s capture register, as release 3.0's worst
  path between registers. Release 3.0's worst, the port-to-port path, is gone.
- Hold: +0.066 ns (sign-off; the flow gives +0.040 ns at
  ``spare_06_flop_0/D`` from ``s_axi_arvalid`` in shift mode at the fast
  corner). Release 3.0: +0.076 ns.

The frozen check
----------------

The sign-off command's ``frozen`` check compares release 3.1's final DEF with
release 3.0's, keeping ``base_layers`` (every cell, fill included, in its
place), ``pins``, ``pin_order``, ``outline`` and the grid's TopVia1,
TopMetal1, TopVia2 and TopMetal2. All eight items pass with 0 changes, and
its figures are 0 cells added, 0 removed, 0 resized and 0 moved, and 40 nets
rerouted, the DEF comparison's 40.

Bench
-----

Release 3.0's bench, unchanged, passed all twelve runs on release 3.1's RTL
(``signoff run ... --only design,bench``): its master waits for every ready,
its reset rule began at the second edge of a reset and it never overlaps
transactions. The changes and their reasons are in the verification plan
(section Release 3.1). With them, all twelve runs pass on the RTL in 34 s
together (36 s before), the overflow run grows from 72,465 to 79,077 cycles
and the starve run from 40,935 to 44,292. The new bench fails every run on
release 3.0's RTL, on the rule of the cycle after the release edge.

A first whole sign-off run on the working tree with release 3.0's bench
(runs table, row 36) failed the mutants check at 13 of 20 in the control
draw, on survivors 93 and 104 and the new 108 (a read taken while ``rvalid``
waits); the bench's fourth resets case catches 108.

Closing runs
------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 6062acc
built release 3.0 from RTL (byte-identical to its closing run: synthesis
netlist, DEF, database, netlist and SPEF), release 3.1's synthesis, the ECO
and the views, and ran the whole sign-off command and the project's own
checks. A first attempt in the same clone was stopped after its layout
stages, since ``runs/signoff.csv`` had no row for ``odc3_eco`` and the
record check would have failed; the second attempt reused those stages and
took 76 minutes (DRC 60 of them); ``--release`` then took 24 minutes::

    SIGNOFF PASS odc3_eco: 31 passed; not applicable: levels, faults, record
    signoff run signoff/odc3_eco.toml --release:
    SIGNOFF PASS odc3_eco: 32 passed; not applicable: levels, faults

Among the command's checks: the bench in all twelve runs and the gate-level
simulation of both netlists from three random starts and all ones (24 of
24); coverage 99.05% of lines (2,398 of 2,421) and 97.13% of branches (982
of 1,011); mutants 29 of 30 and 16 of 20 (2 proved equivalent, 1 set aside),
93, 104 and 108 caught; equiv (7,084 registers, 3,866 macro inputs, every
clock and reset); rtl (70 of 25,162 points on random cycles, in
``u_od.u_interp_*`` as in every release); frozen as above; DRC with 862
rules and no marker; LVS; IR drop 0.34% at 55.4 mW; the rebuilt check of the
committed views; and both goals (30,309 cells with the spares, 55.41 mW).

The project's checks in the same run: scan chains (7,002 flip-flops on 8
chains of 875 to 877, both used spares on chain 1, 30 unused spares exempt),
shift and capture (all 143 gates seen closed and open over 36 captures),
reset check of RTL and netlist, utilization 51.88%, the supply grid at 1.25
times the workload's power (worst wire at 28% of its bound, drop 0.42% VDD
and 0.38% VSS) and under each BIST group (50%, 31% and 35%), reset depth,
the port paths (none through logic) and their failing cases, the view arcs
and theirs, the ECO's netlist against the RTL, the RTL against release 3.0's
outside the slave and its failing case, the LEF's outline and pins against
release 2.0's with its failing case, the reset depth cases and the MBIST unit
bench with its two failing cases. One target failed: the scan check's fault
cases ran in release 1.0's context, whose stitched netlist the clone had not
built (``build/odc/3_2_scan_stitch.v is missing``). Run in release 3.1's
context on the clone, two of its cases that must pass failed, because the
harness counted the chained spares from zero and release 3.1's netlist
already has two (``spare_flop: failed although its spares are exempt or
chained``); every fault case failed as it should. ``make signoff`` now runs
the fault cases in release 3.1's context, and the harness counts from the
good netlist's own chained spares. On release 3.1's final netlist (byte for
byte the clone's) and on release 3.0's they then pass::

    spare_flop: passed as it should: scan chains: PASS, 7002 flip-flops on 8 chains of 875 to 877, 2 of them spares, 480 capture from a macro output
    spare_chained: passed as it should: scan chains: PASS, 7003 flip-flops on 8 chains of 875 to 877, 3 of them spares, 480 capture from a macro output
    scan shift faults: PASS, every fault fails the check and the spares pass

``runs/signoff.csv`` was renewed by this run for ``odc3_eco``.

The layouts of releases 2.0 (2.1), 1.2, 1.1 and 1.0 were built again from
RTL on a clean clone of 44b50c6 (``make build/odc/final.gds views eco-layout
eco-views eco2-layout eco2-views r2-layout r2-views``, 25 minutes): every
synthesis netlist, DEF, database, netlist, SPEF, LEF, Liberty, SDC and pin
order is byte-identical to their closing runs, and each GDS differs only in
the creation dates of its library and cells (534, 534, 534 and 532 records).
Release 3.0 built on the same clone, and again in the closing clone, is
byte-identical to its closing run, its GDS but for 538 date records.

CI (``.ci/run``, ``make ci``, with an empty HOME) passed on a clean clone of
328bff1, whose code the release commit 43d7a20 keeps, in 17 min 52 s, with
release 3.1's bench and coverage and the port-path check on its synthesized
netlist and on release 3.0's::

    port paths: PASS in all 3 modes
    release_3.0: failed as it should: port paths: FAIL in 3 of 3 modes

What failed or went unchecked
-----------------------------

- The ECO leaves three gates of release 3.0 driving nothing (the two NOR
  gates that put ``bus_up`` on ``s_axi_bvalid`` and ``s_axi_rvalid``, and the
  NOR4 that gave the old write handshake to the channel registers). A
  metal-only fix cannot remove them.
- RV-15 stays open: the hold buffers between gate subtrees need a new layout.
- Survivors 105 and 112 (release 3.0's 111) are argued, not proved.
- The starve run's bound of 200 cycles on a late group's word is the bench's;
  the specification states none.
- Dynamic drop is not analysed, and the BIST groups' supply figures are
  estimates.
