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

Synthesis of the patched RTL uses the release's script and settings. The
plan (``flow/scripts/eco_plan.py``) compares the released and the patched
netlists register by register and writes the edits as Tcl. The edit stage
(``flow/scripts/eco_functional.tcl``) applies them to release 1.0's
``final.odb``, removes the gates that then drive nothing, sizes and buffers
the new logic with every released cell dont_touch, legalizes the new cells
with the released ones locked, reroutes the touched nets incrementally and
repairs antennas. A second stage (``flow/scripts/eco_repair.tcl``) repairs
the new logic again on extracted parasitics, in the same way. Extraction,
the final database, GDS and views then use the release's own scripts.

How the plan decides
--------------------

Synthesis reorders and restructures logic that the patches did not touch, so
the netlists cannot be compared gate by gate. A first trial of the mbist fix
alone flagged 7,009 registers by structure, almost all from swapped inputs of
symmetric gates and an inverter folded into a ``nand3b``. The plan therefore
simulates both netlists, and the layout's own netlist, on random values of
the registers, macros and ports, which the three share by name.

Three plans were built and judged by the sign-off command's equivalence check:

=====  ==================================================  ==========  ==========  ===============================
plan   rule                                                registers   new cells   equivalence
=====  ==================================================  ==========  ==========  ===============================
1      2,048 values, layout nets by name                   185         620         303 registers differ
2      16,384 biased values, rare nets never reused        246         814         229 registers differ
3      as 2, and registers of changed modules or fed by    1,023       4,517       33 points differ
       them count as unchanged only with equal structure
4      as 3, and no net taken from the layout by value     1,023       7,167       3 points differ, inconclusive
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

What failed or was not finished
-------------------------------

No ECO layout is both equivalent to the patched RTL and timing-clean, so
release 1.1 has no layout, views, power hand-off or closing run, and
``signoff/odc_eco.toml`` has not been run whole on a finished ECO. The
partial sign-off runs of plans 1 and 2 passed lock, rebuilt, design, size,
structure, placement, antenna, bench, grid, slack, corners, crossings,
macros, exceptions, constrained, sdc, coverage and routing, and failed
equivalence, gate-level simulation (from the same wrong logic), frozen (plan 1:
the added registers were listed without their cell suffix), clocks (plan 1:
new registers on a leaf 0.76 ns early) and parasitics (47 and 63 nets with
partial parasitics, not diagnosed). The ECO's mutants on the patched copy are
25 of 30 with the same survivors, and ``make mutant-proofs-eco`` proves 15, 24
and 28 equivalent there.

The plan's register-by-register decision still rests on simulation for
registers outside the changed modules and their fan-out. The next step is to
take the list of changed registers from an equivalence run between the two
synthesis netlists instead, which also keeps the ECO near plan 2's size, and
to copy only those registers' cones.
