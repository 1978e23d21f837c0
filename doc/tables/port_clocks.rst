.. Written by make port-clocks (flow/scripts/port_clocks.tcl and port_clocks_table.py).

Clock insertion delay from the clock port to the port registers, from commit 22fc730, final.def 10df8af525aa.

=====  =====  ===================  ==============  ========  =========  ========  =========
clock  mode   corner               port registers  min (ns)  mean (ns)  max (ns)  skew (ns)
=====  =====  ===================  ==============  ========  =========  ========  =========
clk    func   slow, 1.08 V, 125 C  391             1.996     2.087      2.144     0.148
clk    func   fast, 1.32 V, -40 C  391             0.925     0.960      0.999     0.075
clk    bist   slow, 1.08 V, 125 C  391             1.996     2.087      2.144     0.148
clk    bist   fast, 1.32 V, -40 C  391             0.925     0.960      0.999     0.075
aclk   func   slow, 1.08 V, 125 C  99              1.319     1.338      1.349     0.030
aclk   func   fast, 1.32 V, -40 C  99              0.585     0.594      0.600     0.016
aclk   bist   slow, 1.08 V, 125 C  99              1.319     1.338      1.349     0.030
aclk   bist   fast, 1.32 V, -40 C  99              0.585     0.594      0.600     0.016
tck    func   slow, 1.08 V, 125 C  9               2.717     2.763      2.775     0.058
tck    func   fast, 1.32 V, -40 C  9               1.180     1.199      1.207     0.027
tck    bist   slow, 1.08 V, 125 C  9               2.717     2.763      2.775     0.058
tck    bist   fast, 1.32 V, -40 C  9               1.180     1.199      1.207     0.027
tck    shift  slow, 1.08 V, 125 C  7009            2.640     2.717      2.855     0.215
tck    shift  fast, 1.32 V, -40 C  7009            1.180     1.240      1.303     0.123
=====  =====  ===================  ==============  ========  =========  ========  =========
