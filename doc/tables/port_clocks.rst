.. Written by make port-clocks (flow/scripts/port_clocks.tcl and port_clocks_table.py).

Clock insertion delay from the clock port to the port registers, from commit e408f4e, final.def e97b9211fde0.

=====  =====  ===================  ==============  ========  =========  ========  =========
clock  mode   corner               port registers  min (ns)  mean (ns)  max (ns)  skew (ns)
=====  =====  ===================  ==============  ========  =========  ========  =========
clk    func   slow, 1.08 V, 125 C  391             2.111     2.206      2.289     0.178
clk    func   fast, 1.32 V, -40 C  391             0.966     1.029      1.068     0.102
clk    bist   slow, 1.08 V, 125 C  391             2.111     2.206      2.289     0.178
clk    bist   fast, 1.32 V, -40 C  391             0.966     1.029      1.068     0.102
aclk   func   slow, 1.08 V, 125 C  100             1.317     1.341      1.349     0.032
aclk   func   fast, 1.32 V, -40 C  100             0.580     0.585      0.591     0.011
aclk   bist   slow, 1.08 V, 125 C  100             1.317     1.341      1.349     0.032
aclk   bist   fast, 1.32 V, -40 C  100             0.580     0.585      0.591     0.011
tck    func   slow, 1.08 V, 125 C  9               2.583     2.598      2.603     0.020
tck    func   fast, 1.32 V, -40 C  9               1.103     1.109      1.112     0.009
tck    bist   slow, 1.08 V, 125 C  9               2.583     2.598      2.603     0.020
tck    bist   fast, 1.32 V, -40 C  9               1.103     1.109      1.112     0.009
tck    shift  slow, 1.08 V, 125 C  7009            2.583     2.723      2.867     0.284
tck    shift  fast, 1.32 V, -40 C  7009            1.103     1.235      1.360     0.257
=====  =====  ===================  ==============  ========  =========  ========  =========
