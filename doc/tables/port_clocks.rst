.. Written by make port-clocks (flow/scripts/port_clocks.tcl and port_clocks_table.py).

Clock insertion delay from the clock port to the port registers, from commit 6645138, final.def 907dff6a6d32.

=====  =====  ===================  ==============  ========  =========  ========  =========
clock  mode   corner               port registers  min (ns)  mean (ns)  max (ns)  skew (ns)
=====  =====  ===================  ==============  ========  =========  ========  =========
clk    func   slow, 1.08 V, 125 C  262             2.090     2.175      2.259     0.170
clk    func   fast, 1.32 V, -40 C  262             0.941     0.977      0.996     0.056
clk    bist   slow, 1.08 V, 125 C  262             2.090     2.175      2.259     0.170
clk    bist   fast, 1.32 V, -40 C  262             0.941     0.977      0.996     0.056
aclk   func   slow, 1.08 V, 125 C  101             1.863     1.875      1.899     0.037
aclk   func   fast, 1.32 V, -40 C  101             0.789     0.794      0.803     0.014
aclk   bist   slow, 1.08 V, 125 C  101             1.863     1.875      1.899     0.037
aclk   bist   fast, 1.32 V, -40 C  101             0.789     0.794      0.803     0.014
tck    func   slow, 1.08 V, 125 C  9               2.493     2.496      2.498     0.005
tck    func   fast, 1.32 V, -40 C  9               1.085     1.087      1.092     0.008
tck    bist   slow, 1.08 V, 125 C  9               2.493     2.496      2.498     0.005
tck    bist   fast, 1.32 V, -40 C  9               1.085     1.087      1.092     0.008
tck    shift  slow, 1.08 V, 125 C  7008            2.483     2.644      3.127     0.644
tck    shift  fast, 1.32 V, -40 C  7008            1.085     1.192      1.346     0.261
=====  =====  ===================  ==============  ========  =========  ========  =========
