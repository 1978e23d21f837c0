.. Written by make port-clocks (flow/scripts/port_clocks.tcl and port_clocks_table.py).

Clock insertion delay from the clock port to the port registers, from commit 2d0dec0, final.def 25613ac639b2.

=====  =====  ===================  ==============  ========  =========  ========  =========
clock  mode   corner               port registers  min (ns)  mean (ns)  max (ns)  skew (ns)
=====  =====  ===================  ==============  ========  =========  ========  =========
clk    func   slow, 1.08 V, 125 C  264             2.334     2.429      2.503     0.170
clk    func   fast, 1.32 V, -40 C  264             1.047     1.089      1.124     0.077
clk    bist   slow, 1.08 V, 125 C  264             2.334     2.429      2.503     0.170
clk    bist   fast, 1.32 V, -40 C  264             1.047     1.089      1.124     0.077
aclk   func   slow, 1.08 V, 125 C  101             1.284     1.302      1.326     0.041
aclk   func   fast, 1.32 V, -40 C  101             0.552     0.562      0.577     0.025
aclk   bist   slow, 1.08 V, 125 C  101             1.284     1.302      1.326     0.041
aclk   bist   fast, 1.32 V, -40 C  101             0.552     0.562      0.577     0.025
tck    func   slow, 1.08 V, 125 C  9               2.799     2.841      2.851     0.052
tck    func   fast, 1.32 V, -40 C  9               1.222     1.237      1.241     0.019
tck    bist   slow, 1.08 V, 125 C  9               2.799     2.841      2.851     0.052
tck    bist   fast, 1.32 V, -40 C  9               1.222     1.237      1.241     0.019
tck    shift  slow, 1.08 V, 125 C  7006            2.654     2.887      3.013     0.359
tck    shift  fast, 1.32 V, -40 C  7006            1.164     1.309      1.416     0.252
=====  =====  ===================  ==============  ========  =========  ========  =========
