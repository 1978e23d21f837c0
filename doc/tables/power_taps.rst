.. Written by make power-handoff (flow/checks/power_grid/power_grid.py and handoff_table.py).

Supply taps at 1.25 times the peak workload's power (1.25 x 60.6 mW = 75.7 mW), from commit 9d773e4, final.def b72ee110cb87. The share left to the chip is 2% of 1.2 V (24.0 mV) less the block's own worst drop on that rail at the same power.

====  ===  =======  =======  =========  ==========  ============  =================  ================
rail  tap  x (um)   y (um)   layer      width (um)  current (mA)  left to chip (mV)  left to chip (%)
====  ===  =======  =======  =========  ==========  ============  =================  ================
VDD   N1   356.72   1834.64  TopMetal2  12.0        7.4           18.7               1.56
VDD   N2   1256.72  1834.64  TopMetal2  12.0        7.4           18.7               1.56
VDD   N3   2156.72  1834.64  TopMetal2  12.0        4.9           18.7               1.56
VDD   E1   2749.04  237.56   TopMetal2  10.0        17.5          18.7               1.56
VDD   E2   2749.04  877.56   TopMetal2  10.0        14.1          18.7               1.56
VDD   E3   2749.04  1437.56  TopMetal2  10.0        11.7          18.7               1.56
VSS   N1   566.72   1834.64  TopMetal2  12.0        9.1           19.0               1.58
VSS   N2   1466.72  1834.64  TopMetal2  12.0        7.6           19.0               1.58
VSS   N3   2426.72  1834.64  TopMetal2  12.0        4.4           19.0               1.58
VSS   E1   2749.04  357.56   TopMetal2  10.0        17.3          19.0               1.58
VSS   E2   2749.04  997.56   TopMetal2  10.0        14.8          19.0               1.58
VSS   E3   2749.04  1637.56  TopMetal2  10.0        9.8           19.0               1.58
====  ===  =======  =======  =========  ==========  ============  =================  ================

Drop and current density of each load at 1.25 times its power. The BIST rows are estimates from the SRAM Liberty models.

============================================  ==========  ===========  =============  =============  =================  ===================================
load                                          power (mW)  x 1.25 (mW)  VDD drop (mV)  VSS drop (mV)  left to chip (mV)  worst wire or via (of 70% of limit)
============================================  ==========  ===========  =============  =============  =================  ===================================
peak workload                                 60.6        75.7         5.27 (0.44%)   5.00 (0.42%)   18.7               28% (VDD Metal1)
BIST group A (encoder), estimate              110.4       138.0        10.87 (0.91%)  10.24 (0.85%)  13.1               47% (VDD Metal1)
BIST group B (decoder), estimate              109.9       137.4        7.42 (0.62%)   6.81 (0.57%)   16.6               38% (VDD Metal1)
BIST group C (tables and pointers), estimate  73.3        91.6         6.46 (0.54%)   6.22 (0.52%)   17.5               35% (VDD Metal1)
============================================  ==========  ===========  =============  =============  =================  ===================================

Tap currents (mA) at 1.25 times each BIST group's power, estimated from the SRAM Liberty models.

====  ===  =======  =======  =======
rail  tap  group A  group B  group C
====  ===  =======  =======  =======
VDD   N1   18.5     10.8     8.8
VDD   N2   15.4     11.9     8.8
VDD   N3   8.8      10.9     5.8
VDD   E1   27.7     27.1     21.8
VDD   E2   23.9     27.5     17.2
VDD   E3   20.6     26.2     14.0
VSS   N1   22.6     12.9     10.9
VSS   N2   15.3     12.2     9.1
VSS   N3   7.7      9.9      5.2
VSS   E1   27.4     27.2     21.5
VSS   E2   24.9     29.7     18.0
VSS   E3   17.1     22.7     11.7
====  ===  =======  =======  =======
