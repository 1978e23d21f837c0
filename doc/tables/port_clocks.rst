.. Written by make port-clocks (flow/scripts/port_clocks.tcl and port_clocks_table.py).

Clock insertion delay from the clock port to the port registers, from commit 3646978, final.def f98a3dca0cc8.

=====  =====  ===================  ==============  ========  =========  ========  =========
clock  mode   corner               port registers  min (ns)  mean (ns)  max (ns)  skew (ns)
=====  =====  ===================  ==============  ========  =========  ========  =========
clk    func   slow, 1.08 V, 125 C  263             2.346     2.415      2.547     0.201
clk    func   fast, 1.32 V, -40 C  263             1.040     1.055      1.118     0.078
clk    bist   slow, 1.08 V, 125 C  263             2.346     2.415      2.547     0.201
clk    bist   fast, 1.32 V, -40 C  263             1.040     1.055      1.118     0.078
aclk   func   slow, 1.08 V, 125 C  133             1.736     1.759      1.769     0.033
aclk   func   fast, 1.32 V, -40 C  133             0.739     0.749      0.755     0.016
aclk   bist   slow, 1.08 V, 125 C  133             1.736     1.759      1.769     0.033
aclk   bist   fast, 1.32 V, -40 C  133             0.739     0.749      0.755     0.016
tck    func   slow, 1.08 V, 125 C  9               2.957     3.112      3.137     0.179
tck    func   fast, 1.32 V, -40 C  9               1.258     1.315      1.323     0.065
tck    bist   slow, 1.08 V, 125 C  9               2.957     3.112      3.137     0.179
tck    bist   fast, 1.32 V, -40 C  9               1.258     1.315      1.323     0.065
tck    shift  slow, 1.08 V, 125 C  7011            2.957     3.101      3.378     0.421
tck    shift  fast, 1.32 V, -40 C  7011            1.258     1.357      1.439     0.181
=====  =====  ===================  ==============  ========  =========  ========  =========
