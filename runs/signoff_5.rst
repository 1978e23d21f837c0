Fifth sign-off run
==================

The fifth whole run read the layout after the routed repair in every mode (run record "Routed
repair in every mode"), in the working build, with the commit of that repair and the views
rebuilt from it (f0c0646). The testbench was that of the third mutants attempt before its
read-port check, so the mutants figure is still the fourth run's.

The verdict was SIGNOFF OPEN: 30 checks passed, and the only open item is the mutant score, which
stands in signoff/pending. The new goal on the die area and the rebuilt check of the committed
abstract LEF and Liberty passed, and DRC with the extra rules found nothing after the repair
rerouted 1,964 nets.

Report lines::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  slack        63 of 63 items passed, 215 s
    OPEN  mutants      1 of 2 items passed, 659 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4094 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN odc (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

=======================  ===========  ===========
figure                   fourth run   fifth run
=======================  ===========  ===========
setup slack (ns)         +0.385       +0.384
hold slack (ns)          +0.032       +0.133
cell area (um2)          869,336      870,030
power (mW)               75.77        75.79
wire length (um)         3,484,780    3,486,700
=======================  ===========  ===========

The own checks were not run after this run. The closing run repeats everything from a clean
checkout.
