.. Written by make port-clocks (flow/scripts/port_clocks.tcl and port_clocks_table.py).

Clock insertion delay from the clock port to the port registers, from commit 9d773e4, final.def b72ee110cb87.

=====  =====  ===================  ==============  ========  =========  ========  =========
clock  mode   corner               port registers  min (ns)  mean (ns)  max (ns)  skew (ns)
=====  =====  ===================  ==============  ========  =========  ========  =========
clk    func   slow, 1.08 V, 125 C  262             2.272     2.411      2.506     0.233
clk    func   fast, 1.32 V, -40 C  262             1.029     1.086      1.136     0.108
clk    bist   slow, 1.08 V, 125 C  262             2.272     2.411      2.506     0.233
clk    bist   fast, 1.32 V, -40 C  262             1.029     1.086      1.136     0.108
aclk   func   slow, 1.08 V, 125 C  132             1.640     1.655      1.674     0.034
aclk   func   fast, 1.32 V, -40 C  132             0.697     0.705      0.711     0.014
aclk   bist   slow, 1.08 V, 125 C  132             1.640     1.655      1.674     0.034
aclk   bist   fast, 1.32 V, -40 C  132             0.697     0.705      0.711     0.014
tck    func   slow, 1.08 V, 125 C  9               2.761     2.802      2.811     0.050
tck    func   fast, 1.32 V, -40 C  9               1.186     1.190      1.192     0.007
tck    bist   slow, 1.08 V, 125 C  9               2.761     2.802      2.811     0.050
tck    bist   fast, 1.32 V, -40 C  9               1.186     1.190      1.192     0.007
tck    shift  slow, 1.08 V, 125 C  7011            2.687     2.849      3.133     0.445
tck    shift  fast, 1.32 V, -40 C  7011            1.186     1.263      1.420     0.234
=====  =====  ===================  ==============  ========  =========  ========  =========
