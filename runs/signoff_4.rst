Fourth sign-off run
===================

The fourth whole run, through ``make signoff``, read the same layout as the third. Just before it,
a clean clone of the repository had rebuilt that layout to GDS and views, with a final DEF
identical byte for byte. The testbench had settled in the meantime.

The verdict was SIGNOFF OPEN: 29 checks passed, and the only open item is the testbench's mutant
score, which stands in signoff/pending. The figures matched the recorded ones of the third run
(the record check passed all 20), so the layout's numbers are as in the third record: setup
+0.385 ns, hold +0.032 ns, 75.77 mW, and a drop of 0.45% against 1.6%.

Report lines::

    PASS  gatesim      24 of 24 items passed, 397 s
    OPEN  mutants      all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3756 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN odc (not signed off): 29 passed; open: mutants

The own checks that ``make signoff`` runs after the command all passed: the scan shift through the
eight chains, the four-state reset check on RTL and netlist, utilization at 53.24%, and the supply
grid at 1.25 times the workload's and each BIST group's power (at most 52% of the 70% limit).

The gatesim miss of the third run did not come back, so it came from the bench that was
changing then. The design is not signed off until the mutant score reaches 85%.
