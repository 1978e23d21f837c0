.. Written by make port-clocks (flow/scripts/port_clocks.tcl and port_clocks_table.py).

Clock insertion delay from the clock port to the port registers, from commit 7ea6d81, final.def ca48cb1be90c.

=====  =====  ===================  ==============  ========  =========  ========  =========
clock  mode   corner               port registers  min (ns)  mean (ns)  max (ns)  skew (ns)
=====  =====  ===================  ==============  ========  =========  ========  =========
clk    func   slow, 1.08 V, 125 C  391             1.995     2.089      2.145     0.150
clk    func   fast, 1.32 V, -40 C  391             0.924     0.961      1.000     0.076
clk    bist   slow, 1.08 V, 125 C  391             1.995     2.089      2.145     0.150
clk    bist   fast, 1.32 V, -40 C  391             0.924     0.961      1.000     0.076
aclk   func   slow, 1.08 V, 125 C  99              1.319     1.338      1.349     0.030
aclk   func   fast, 1.32 V, -40 C  99              0.585     0.594      0.600     0.016
aclk   bist   slow, 1.08 V, 125 C  99              1.319     1.338      1.349     0.030
aclk   bist   fast, 1.32 V, -40 C  99              0.585     0.594      0.600     0.016
tck    func   slow, 1.08 V, 125 C  9               2.717     2.763      2.775     0.058
tck    func   fast, 1.32 V, -40 C  9               1.180     1.199      1.207     0.027
tck    bist   slow, 1.08 V, 125 C  9               2.717     2.763      2.775     0.058
tck    bist   fast, 1.32 V, -40 C  9               1.180     1.199      1.207     0.027
tck    shift  slow, 1.08 V, 125 C  6996            2.640     2.718      2.857     0.217
tck    shift  fast, 1.32 V, -40 C  6996            1.180     1.241      1.302     0.122
=====  =====  ===================  ==============  ========  =========  ========  =========
