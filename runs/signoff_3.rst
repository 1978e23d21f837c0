Third sign-off run
==================

The third whole run read the layout with every port buffered, extraction at the technology LEF's
resistances, and global routing at 0.4, 0.3 and 0.1 of the tracks reserved. It ran with
``--record`` and wrote runs/signoff.csv. It took about 65 minutes, of which DRC with the extra
rules took 3,830 s.

Everything that the layout decides passed: placement, macros, grid, routing, antennas, DRC,
LVS, slack, clocks, electrical limits, the power and the drop. The drop is measured from the six
TopMetal2 taps of each rail, not from every strap end.

==========================  ==============  ==================
figure                      third run       first run
==========================  ==============  ==================
setup, func, slow           +0.385 ns       +0.700 ns
hold, worst (shift, fast)   +0.032 ns       +0.059 ns
hold, func, fast            +0.132 ns       +0.080 ns
clock skew                  0.296 ns        0.205 ns
port skew                   0.152 ns        0.112 ns
slew and load misses        0               6
ports without a buffer      0               144
DRC, router violations      0, 0            0, 0
power (workload, typical)   75.77 mW        not measured
IR drop VDD, VSS            0.446%, 0.423%  not measured
cell area (macros aside)    869,335 um2     856,337 um2
==========================  ==============  ==================

Report lines::

    PASS  ir           drop/VDD 0.4455 % (at most 1.6), 5.35 mV at clkbuf_2_1_0_u_enc__0938_
    PASS  power        75.77 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  drc          3 of 3 items passed, 3830 s
    FAIL  gatesim      final/test=frames: fails from seed1, seed2, seed3, ones: BENCH FAIL frames
                       cycle 40010: frame 3 should be overdriven in lines 0 and 1 and go to bypass in
                       line 2 (went at 0)
    FAIL  mutants      all: 66.667 % (at least 85), 20 of 30 caught

The gatesim miss does not come from the layout, as far as we could check. The testbench's frames
run was rewritten while the run was under way, and sign-off compiled the synthesized netlist's bench
before the change and the final netlist's during it. With that bench the final netlist failed from
every seed we tried (1 to 7). We rebuilt both netlists with the bench as committed afterwards, and
both passed the frames run from seed 1. A gatesim run alone on the same layout then passed all 24
items. The mutant score belongs to the testbench, and it stands in signoff/pending.

Setup fell by 0.3 ns against the first run because of the output buffers, whose port paths have
only what the 3.4 ns pixel-out and 3.8 ns memory budgets leave of the period. The worst hold is on
a shift path at the fast corner, which the ECO stage does not time, since it repairs the functional
mode only.
