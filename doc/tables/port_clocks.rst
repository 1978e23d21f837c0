.. Written by make port-clocks (flow/scripts/port_clocks.tcl and port_clocks_table.py).

Clock insertion delay from the clock port to the port registers, from commit 499527b, final.def 2b7df96a06f4.

=====  =====  ===================  ==============  ========  =========  ========  =========
clock  mode   corner               port registers  min (ns)  mean (ns)  max (ns)  skew (ns)
=====  =====  ===================  ==============  ========  =========  ========  =========
clk    func   slow, 1.08 V, 125 C  263             2.349     2.415      2.546     0.197
clk    func   fast, 1.32 V, -40 C  263             1.040     1.055      1.117     0.078
clk    bist   slow, 1.08 V, 125 C  263             2.349     2.415      2.546     0.197
clk    bist   fast, 1.32 V, -40 C  263             1.040     1.055      1.117     0.078
aclk   func   slow, 1.08 V, 125 C  100             1.721     1.751      1.757     0.036
aclk   func   fast, 1.32 V, -40 C  100             0.734     0.746      0.751     0.018
aclk   bist   slow, 1.08 V, 125 C  100             1.721     1.751      1.757     0.036
aclk   bist   fast, 1.32 V, -40 C  100             0.734     0.746      0.751     0.018
tck    func   slow, 1.08 V, 125 C  9               2.955     3.109      3.134     0.179
tck    func   fast, 1.32 V, -40 C  9               1.257     1.314      1.322     0.065
tck    bist   slow, 1.08 V, 125 C  9               2.955     3.109      3.134     0.179
tck    bist   fast, 1.32 V, -40 C  9               1.257     1.314      1.322     0.065
tck    shift  slow, 1.08 V, 125 C  7009            2.955     3.101      3.366     0.411
tck    shift  fast, 1.32 V, -40 C  7009            1.257     1.356      1.438     0.180
=====  =====  ===================  ==============  ========  =========  ========  =========
