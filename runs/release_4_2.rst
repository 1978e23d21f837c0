Release 4.2
===========

Release 4.2 is release 4.1 with its AXI slave mended against a fall of
``aresetn`` between ``aclk`` edges, laid out anew with the same flow and
settings in release 2.0's outline, pins, macros, grid and spare groups (design
``odc4``). Release 4.1 is withdrawn. The figures below come from the layouts
built in the working tree and the sign-off command's checks on them (runs
table, rows 52 and 53); the closing run on a clean clone of the release
commit, row 54, built the same final layout, byte for byte (the same DEF and
synthesis netlist checksums).

The fault
---------

Release 4.1 cleared ten registers of the slave as ``aresetn`` falls
(``aresetn_q``, ``state``, ``aw_full``, ``w_full``, ``ar_full`` and the four
handshake registers), but ``in_reset``, the synchronous reset of every other
``aclk`` register, was ``!aresetn_q`` through logic, and the read-write
registers took ``write_register``, which came from the cleared flags. Both
change between edges as the port falls, so at the next edge each bit of
``CTRL``, ``IRQ_ENABLE`` or a ``FRAME_`` register could take the written
value, keep its old one or load its reset value, and keep that mix for one
``aclk`` cycle. The same cause let a table request bank load part of a held
write at the edge where ``tbl_req`` rose from the old state, since the state
could reach the banks' gate as ``IDLE`` before the held flags cleared.

The mend
--------

Every register other than the ten reads their state only through a single
flip-flop, which takes either the state before the fall or the state after
it (specification, section Reset distribution):

==================  ===========================================================
flip-flop           decides
==================  ===========================================================
``in_reset``        the synchronous reset of the other ``aclk`` registers, on
                    the ungated ``aclk``: the read-write registers hold their
                    reset values and ``irq`` is low from the second edge after
                    the fall
``register_write``  a register write and the W1C, ``TABLES`` and
                    ``BIST_CTRL`` strobes, in the cycle the write starts; the
                    held address and data select the register, which loads at
                    the next edge, as the response is taken, and a read served
                    in that cycle returns the new value
``table_busy``      that the request banks are loaded; they load only while it
                    is 0, and ``tbl_req`` rises only while it is 1
==================  ===========================================================

``CTRL`` and ``IRQ_ENABLE`` have a gate of their own, and the read-write
registers' gates open on ``in_reset`` or ``register_write`` alone, no longer
ANDed with the slave's activity term, which reads the cleared state. The port
timing of the slave is unchanged: the bench passes its twelve runs, including
the write and read taken in the same cycle (``s_axi_rvalid`` in cycle 4 with
the new value).

The first layout of the mend, with ``aresetn_q`` still on the slave's gated
clock, had 0.219 ns of removal at ``aresetn_q`` from ``aresetn`` at the fast
corner, under the floor of 0.24 ns (release 4.1: 0.251 ns). Its clock arrived
0.077 ns after the mean ``aclk`` arrival that ``aresetn`` counts from, behind
a copy of the slave's gate. ``aresetn_q`` now sits on the ungated ``aclk``,
like ``in_reset``, and has 0.277 ns.

The test
--------

No port-level simulation can fail on this fault: in zero-delay simulation
every register sees the fall at the same instant. ``make check-cleared-reach``
stands in (verification plan, section Checks seen failing). It walks the
netlist from the outputs of the registers that the port clears, through
logic and from a clock gate's enable to the registers behind the gate, and
fails on any register that is neither cleared nor named with its reason in
``flow/checks/reset_reach/aresetn_allowed.txt``::

    release 4.1's slave, synthesized:
    cleared reach aresetn: 10 cleared registers; their outputs reach 241 other registers through logic or 10 clock gates, 5 outputs and 0 scan data pins
    cleared reach aresetn: FAIL, 70 registers or outputs outside the list are reached
    release 4.2, routed:
    cleared reach aresetn: 10 cleared registers; their outputs reach 174 other registers through logic or 18 clock gates, 5 outputs and 10 scan data pins
    cleared reach aresetn: PASS, only cleared registers and the 24 listed ones are reached

The 70 are ``base0`` and ``base1`` (20 each), ``frame_width`` (11),
``frame_height`` (10), ``irq_enable`` (6), ``ctrl_enable``,
``ctrl_force_bypass`` and ``strobe_write``. The check fails release 4.1's
routed netlist on the same 70, and its cases fail a list without
``register_write``, a list with a name that nothing reaches, a list line that
it cannot read and a truncated netlist.

Reset margin cases
------------------

The reset margin check's recovery and removal cases added 3.0 ns of setup and
1.2 ns of hold uncertainty to ``clk`` alone. On the new layout they no longer
took the worst checks under the floor (recovery 1.993 ns, removal 0.277 ns,
the latter at ``aresetn_q`` on ``aclk``), so the cases failed as a whole. They
now add 6.0 ns and 3.0 ns to both clocks and fail as they should (recovery
-1.007 ns, removal -2.211 ns at func slow).

Layouts
-------

================================  =======  =======  ========  ==========  ==============================
layout                            setup    hold     power     removal at  own checks that fail
                                                              aresetn_q
================================  =======  =======  ========  ==========  ==============================
``aresetn_q`` on the gated clock  +0.278   +0.130   61.229    +0.219      reset margin (removal), scan
(row 52)                                            mW        (fast)      capture, gate leads (0.734 ns,
                                                                          ``u_enc/u_pack/u_gate_line_
                                                                          report/u_icg_clone1``)
``aresetn_q`` on the ungated      +0.364   +0.054   61.164    +0.277      scan capture, gate leads
clock (row 53, release 4.2)                         mW        (fast)      (0.705 ns, ``u_sm/u_pointers/
                                                                          u_gate_ptr_start/u_icg``)
================================  =======  =======  ========  ==========  ==============================

Setup and hold are the sign-off command's worst slack (ns), removal the reset
margin check's with the flow's extraction. Synthesis gives 30,288 logic
cells for release 4.2 against release 4.1's 29,943: 192 more in the slave
(1,068 against 876: the read forwarding, the new gate and flip-flops), and
the rest in the encoder and decoder, whose RTL did not change, where
synthesis took another netlist (u_dec 8,832 against 8,705).

Clock tree
----------

The probe rounds built 10, 15, 19 and 22 gates ahead of the tree builder
(release 4.1: 14 in all). ``make r4-gate-timing``, ``make
r4-gate-leads-routed`` and ``make r4-hold-origins`` on the routed layout, at
the slow corner in func mode unless named:

====================================  ===================  ===================
figure                                release 4.1          release 4.2
====================================  ===================  ===================
gates (bank, unit)                    350 (262, 88)        362 (277, 85)
gate subtrees built ahead             14                   22
lead over the bank, largest           0.744 ns             0.705 ns
registers on bank gates, clk          2.302 to 2.828 ns    1.977 to 2.465 ns
skew of bank registers, clk           0.284 ns             0.279 ns
gating setup, worst                   +0.444 ns            +0.708 ns
gating hold, worst (fast, func)       +0.286 ns            +0.348 ns
hold buffers (SRAM inputs)            3,433 (1,822)        3,130 (1,538)
hold buffers to register data         473                  517
====================================  ===================  ===================

The worst gating setup is ``pix_in_valid`` into
``u_enc/u_pack/u_gate_sweep_line`` as before. The largest lead,
``u_sm/u_pointers/u_gate_ptr_start/u_icg``, is 5 ps over the bound of DR-36;
the gate-lead check fails on it and stands in ``signoff/pending``. The worst
hold is an SRAM data input of the decoder's input buffer, +0.054 ns at the
fast corner by the sign-off command (release 4.1: +0.115 ns), where the
routed repair works to 0.1 ns on the flow's own extraction.

Reset margin and the clocks' pin skew
-------------------------------------

``make check-reset-margin`` on the routed netlist with the flow's extraction
(ns; shift mode holds the core and AXI clears by case analysis and leaves
``trst_n``'s removal untimed):

=====  ======  ===============  ===============
mode   corner  recovery         removal
=====  ======  ===============  ===============
func   slow    +4.743           +0.739
func   typ     +5.869           +0.439
func   fast    +6.482           +0.277
shift  slow    +6.807           none timed
shift  typ     +7.252           none timed
shift  fast    +7.501           none timed
bist   all     as func          as func
=====  ======  ===============  ===============

The worst removal is at ``aresetn_q`` from ``aresetn``, 37 ps over the floor
at the fast corner. The same runs give the worst slack between ``clk`` and
``aclk``: setup 1.892 ns (slow) and hold 0.529 ns (fast) from ``clk`` to
``aclk``, setup 1.680 ns (slow) and hold 0.228 ns (fast) from ``aclk`` to
``clk``. So ``aclk`` may reach its pin up to 0.529 ns after ``clk`` and up to
0.228 ns before it, as the integration notes give.

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of the release commit
6645138 (runs table, row 54) built release 4.2 from RTL to its views in
65 min 18 s, to the same DEF and synthesis netlist as row 53, and the
sign-off command passed it (SIGNOFF PASS odc4: 30 passed), at the release
bars too (``--release``: SIGNOFF PASS odc4: 31 passed): 61.164 mW (clock network 10.69,
registers 24.35, logic 9.73, macros 16.39) against the goal of 61.3 mW,
30,672 cells with the spares, 52.06% utilization, 0.354% static drop
(4.25 mV). Worst slack by mode and corner, the sign-off command's figures
(ns):

=====  ======  =======  ======  ======  =======  ======
mode   setup                    hold
-----  -----------------------  -----------------------
       slow    typical  fast    slow    typical  fast
=====  ======  =======  ======  ======  =======  ======
func   +0.364  +1.779   +2.420  +0.246  +0.115   +0.054
shift  +4.008  +4.307   +4.486  +0.246  +0.115   +0.054
bist   +0.364  +1.779   +2.420  +0.246  +0.115   +0.054
=====  ======  =======  ======  ======  =======  ======

Shift setup is the ``tdo`` output, as in release 4.1's table. The worst
setup path is an SRAM read, ``u_enc/u_linebuf/u_bank2/u_ram`` into
``b_rdata[14]``; the worst hold is a decoder staging register into the input
buffer's data pins (``u_dec/u_fetch/staging[50]`` to
``u_dec/u_inbuf/u_ram/A_DIN[18]``). Removal at ``aresetn_q`` by the command
is +0.275 ns at the fast corner. Clock latency by the command's figure is
2.731 ns, skew 0.706 ns, slew 105 ps.

The project's own checks passed but three, which stand in
``signoff/pending``: the scan capture check (of 362 gates 361 seen with the
enable high, 349 holding and 360 loading a changed input; three copies of
gates where the solver and the gate-level simulation disagree, and
``u_dec/u_fifo/g_entry[9].u_gate_entry/u_icg`` never seen open), the scan
shift faults, whose good netlist is the failing one, and the gate-lead check
on ``u_sm/u_pointers/u_gate_ptr_start/u_icg`` (0.705 ns). The reset margin,
reset reach and cleared reach checks with their failing cases, the port
paths, view arcs, the routed equivalence with the copies folded
(EQUIVALENT), the LEF pins, the MBIST unit bench and the mutant proofs
passed; the supply grid at 1.25 times the workload's power kept every wire
under 27% of the 70% bound (BIST groups 47%, 38% and 32%), with drops of
0.44% on VDD and 0.43% on VSS. The reset reach check's failing case on
release 4.0's slave now reaches 52 pins (53 in release 4.1's run), since
synthesis maps that slave a little differently.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 6645138 in
13 min 42 s, beside the closing run, and on the records commit 4fc5457 in
11 min 9 s. Commits 40de12c and f8dc11e change comments and the crossing's
reason text only; ``make r4-layout`` on their sources gave the same synthesis
netlist and final DEF (sha256 907dff6a6d32...). Mutants: 29 of 30 and 17 of 20 caught,
survivors 17, 95, 98 and 106 as in release 4.1; coverage 99.06% of lines and
97.09% of branches.

Not checked: no port-level simulation shows the ``aresetn`` faults (the
reset reach and cleared reach checks stand in), the missing-sol path of the
cut charge is not compared with a coder, dynamic drop is not analysed, and
the BIST groups' supply figures are estimates.
