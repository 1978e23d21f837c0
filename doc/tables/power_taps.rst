.. Written by make power-handoff (flow/checks/power_grid/power_grid.py and handoff_table.py).

Supply taps at 1.25 times the peak workload's power (1.25 x 55.4 mW = 69.3 mW), from commit 3646978, final.def f98a3dca0cc8. The share left to the chip is 2% of 1.2 V (24.0 mV) less the block's own worst drop on that rail at the same power.

====  ===  =======  =======  =========  ==========  ============  =================  ================
rail  tap  x (um)   y (um)   layer      width (um)  current (mA)  left to chip (mV)  left to chip (%)
====  ===  =======  =======  =========  ==========  ============  =================  ================
VDD   N1   356.72   1834.64  TopMetal2  12.0        6.8           19.0               1.58
VDD   N2   1256.72  1834.64  TopMetal2  12.0        6.8           19.0               1.58
VDD   N3   2156.72  1834.64  TopMetal2  12.0        4.5           19.0               1.58
VDD   E1   2749.04  237.56   TopMetal2  10.0        16.0          19.0               1.58
VDD   E2   2749.04  877.56   TopMetal2  10.0        12.9          19.0               1.58
VDD   E3   2749.04  1437.56  TopMetal2  10.0        10.8          19.0               1.58
VSS   N1   566.72   1834.64  TopMetal2  12.0        8.4           19.4               1.62
VSS   N2   1466.72  1834.64  TopMetal2  12.0        7.0           19.4               1.62
VSS   N3   2426.72  1834.64  TopMetal2  12.0        4.0           19.4               1.62
VSS   E1   2749.04  357.56   TopMetal2  10.0        15.8          19.4               1.62
VSS   E2   2749.04  997.56   TopMetal2  10.0        13.6          19.4               1.62
VSS   E3   2749.04  1637.56  TopMetal2  10.0        9.0           19.4               1.62
====  ===  =======  =======  =========  ==========  ============  =================  ================

Drop and current density of each load at 1.25 times its power. The BIST rows are estimates from the SRAM Liberty models.

============================================  ==========  ===========  =============  =============  =================  ===================================
load                                          power (mW)  x 1.25 (mW)  VDD drop (mV)  VSS drop (mV)  left to chip (mV)  worst wire or via (of 70% of limit)
============================================  ==========  ===========  =============  =============  =================  ===================================
peak workload                                 55.4        69.3         5.02 (0.42%)   4.56 (0.38%)   19.0               28% (VSS Metal1)
BIST group A (encoder), estimate              102.2       127.8        10.60 (0.88%)  9.50 (0.79%)   13.4               50% (VSS Metal1)
BIST group B (decoder), estimate              101.8       127.3        6.92 (0.58%)   6.26 (0.52%)   17.1               31% (VDD Metal1)
BIST group C (tables and pointers), estimate  67.4        84.2         5.94 (0.49%)   5.70 (0.48%)   18.1               35% (VSS Metal1)
============================================  ==========  ===========  =============  =============  =================  ===================================

Tap currents (mA) at 1.25 times each BIST group's power, estimated from the SRAM Liberty models.

====  ===  =======  =======  =======
rail  tap  group A  group B  group C
====  ===  =======  =======  =======
VDD   N1   17.2     10.0     8.1
VDD   N2   14.3     11.0     8.1
VDD   N3   8.2      10.1     5.4
VDD   E1   25.6     25.0     20.0
VDD   E2   22.1     25.6     15.8
VDD   E3   19.1     24.3     12.8
VSS   N1   21.1     11.9     10.0
VSS   N2   14.2     11.3     8.3
VSS   N3   7.1      9.2      4.8
VSS   E1   25.2     25.1     19.8
VSS   E2   23.1     27.5     16.6
VSS   E3   15.9     21.1     10.7
====  ===  =======  =======  =======
