.. Written by make power-handoff (flow/checks/power_grid/power_grid.py and handoff_table.py).

Supply taps at 1.25 times the peak workload's power (1.25 x 61.2 mW = 76.5 mW), from commit 6645138, final.def 907dff6a6d32. The share left to the chip is 2% of 1.2 V (24.0 mV) less the block's own worst drop on that rail at the same power.

====  ===  =======  =======  =========  ==========  ============  =================  ================
rail  tap  x (um)   y (um)   layer      width (um)  current (mA)  left to chip (mV)  left to chip (%)
====  ===  =======  =======  =========  ==========  ============  =================  ================
VDD   N1   356.72   1834.64  TopMetal2  12.0        7.5           18.7               1.56
VDD   N2   1256.72  1834.64  TopMetal2  12.0        7.5           18.7               1.56
VDD   N3   2156.72  1834.64  TopMetal2  12.0        5.0           18.7               1.56
VDD   E1   2749.04  237.56   TopMetal2  10.0        17.7          18.7               1.56
VDD   E2   2749.04  877.56   TopMetal2  10.0        14.2          18.7               1.56
VDD   E3   2749.04  1437.56  TopMetal2  10.0        11.8          18.7               1.56
VSS   N1   566.72   1834.64  TopMetal2  12.0        9.3           18.9               1.57
VSS   N2   1466.72  1834.64  TopMetal2  12.0        7.7           18.9               1.57
VSS   N3   2426.72  1834.64  TopMetal2  12.0        4.4           18.9               1.57
VSS   E1   2749.04  357.56   TopMetal2  10.0        17.5          18.9               1.57
VSS   E2   2749.04  997.56   TopMetal2  10.0        15.0          18.9               1.57
VSS   E3   2749.04  1637.56  TopMetal2  10.0        9.9           18.9               1.57
====  ===  =======  =======  =========  ==========  ============  =================  ================

Drop and current density of each load at 1.25 times its power. The BIST rows are estimates from the SRAM Liberty models.

============================================  ==========  ===========  =============  =============  =================  ===================================
load                                          power (mW)  x 1.25 (mW)  VDD drop (mV)  VSS drop (mV)  left to chip (mV)  worst wire or via (of 70% of limit)
============================================  ==========  ===========  =============  =============  =================  ===================================
peak workload                                 61.2        76.5         5.31 (0.44%)   5.15 (0.43%)   18.7               27% (VSS Metal1)
BIST group A (encoder), estimate              111.0       138.7        10.92 (0.91%)  10.27 (0.86%)  13.1               47% (VDD Metal1)
BIST group B (decoder), estimate              110.5       138.2        7.46 (0.62%)   6.94 (0.58%)   16.5               38% (VSS Metal1)
BIST group C (tables and pointers), estimate  73.9        92.4         6.54 (0.55%)   6.38 (0.53%)   17.5               32% (VSS Metal1)
============================================  ==========  ===========  =============  =============  =================  ===================================

Tap currents (mA) at 1.25 times each BIST group's power, estimated from the SRAM Liberty models.

====  ===  =======  =======  =======
rail  tap  group A  group B  group C
====  ===  =======  =======  =======
VDD   N1   18.6     10.9     8.9
VDD   N2   15.5     12.0     8.9
VDD   N3   8.9      11.0     5.9
VDD   E1   27.9     27.2     21.9
VDD   E2   24.0     27.7     17.3
VDD   E3   20.7     26.3     14.1
VSS   N1   22.7     13.0     11.0
VSS   N2   15.4     12.3     9.2
VSS   N3   7.7      9.9      5.2
VSS   E1   27.5     27.3     21.7
VSS   E2   25.1     29.8     18.2
VSS   E3   17.2     22.8     11.8
====  ===  =======  =======  =======
