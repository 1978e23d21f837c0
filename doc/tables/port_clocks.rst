.. Written by make port-clocks (flow/scripts/port_clocks.tcl and port_clocks_table.py).

Clock insertion delay from the clock port to the port registers, from commit 6454414, final.def 9cf8131fa691.

=====  =====  ===================  ==============  ========  =========  ========  =========
clock  mode   corner               port registers  min (ns)  mean (ns)  max (ns)  skew (ns)
=====  =====  ===================  ==============  ========  =========  ========  =========
clk    func   slow, 1.08 V, 125 C  379             1.982     2.076      2.140     0.159
clk    func   fast, 1.32 V, -40 C  379             0.917     0.956      0.998     0.081
clk    bist   slow, 1.08 V, 125 C  379             1.982     2.076      2.140     0.159
clk    bist   fast, 1.32 V, -40 C  379             0.917     0.956      0.998     0.081
aclk   func   slow, 1.08 V, 125 C  99              1.313     1.332      1.343     0.030
aclk   func   fast, 1.32 V, -40 C  99              0.582     0.592      0.598     0.015
aclk   bist   slow, 1.08 V, 125 C  99              1.313     1.332      1.343     0.030
aclk   bist   fast, 1.32 V, -40 C  99              0.582     0.592      0.598     0.015
tck    func   slow, 1.08 V, 125 C  9               2.716     2.763      2.774     0.058
tck    func   fast, 1.32 V, -40 C  9               1.180     1.199      1.207     0.027
tck    bist   slow, 1.08 V, 125 C  9               2.716     2.763      2.774     0.058
tck    bist   fast, 1.32 V, -40 C  9               1.180     1.199      1.207     0.027
tck    shift  slow, 1.08 V, 125 C  6984            2.633     2.707      2.849     0.216
tck    shift  fast, 1.32 V, -40 C  6984            1.180     1.236      1.298     0.118
=====  =====  ===================  ==============  ========  =========  ========  =========
