.. Written by make power-handoff (flow/checks/power_grid/power_grid.py and handoff_table.py).

Supply taps at 1.25 times the peak workload's power (1.25 x 72.3 mW = 90.4 mW), from commit e408f4e, final.def e97b9211fde0. The share left to the chip is 2% of 1.2 V (24.0 mV) less the block's own worst drop on that rail at the same power.

====  ===  =======  =======  =========  ==========  ============  =================  ================
rail  tap  x (um)   y (um)   layer      width (um)  current (mA)  left to chip (mV)  left to chip (%)
====  ===  =======  =======  =========  ==========  ============  =================  ================
VDD   N1   356.72   1834.64  TopMetal2  12.0        9.0           17.7               1.47
VDD   N2   1256.72  1834.64  TopMetal2  12.0        9.2           17.7               1.47
VDD   N3   2156.72  1834.64  TopMetal2  12.0        6.0           17.7               1.47
VDD   E1   2749.04  237.56   TopMetal2  10.0        20.1          17.7               1.47
VDD   E2   2749.04  877.56   TopMetal2  10.0        16.9          17.7               1.47
VDD   E3   2749.04  1437.56  TopMetal2  10.0        14.2          17.7               1.47
VSS   N1   566.72   1834.64  TopMetal2  12.0        11.1          18.0               1.50
VSS   N2   1466.72  1834.64  TopMetal2  12.0        9.4           18.0               1.50
VSS   N3   2426.72  1834.64  TopMetal2  12.0        5.3           18.0               1.50
VSS   E1   2749.04  357.56   TopMetal2  10.0        19.9          18.0               1.50
VSS   E2   2749.04  997.56   TopMetal2  10.0        17.8          18.0               1.50
VSS   E3   2749.04  1637.56  TopMetal2  10.0        11.9          18.0               1.50
====  ===  =======  =======  =========  ==========  ============  =================  ================

Drop and current density of each load at 1.25 times its power. The BIST rows are estimates from the SRAM Liberty models.

============================================  ==========  ===========  =============  =============  =================  ===================================
load                                          power (mW)  x 1.25 (mW)  VDD drop (mV)  VSS drop (mV)  left to chip (mV)  worst wire or via (of 70% of limit)
============================================  ==========  ===========  =============  =============  =================  ===================================
peak workload                                 72.3        90.4         6.32 (0.53%)   6.02 (0.50%)   17.7               27% (VDD Metal1)
BIST group A (encoder), estimate              119.2       149.0        11.52 (0.96%)  10.87 (0.91%)  12.5               50% (VDD Metal1)
BIST group B (decoder), estimate              118.8       148.5        8.37 (0.70%)   7.68 (0.64%)   15.6               38% (VDD Metal1)
BIST group C (tables and pointers), estimate  84.3        105.4        7.51 (0.63%)   7.11 (0.59%)   16.5               31% (VDD Metal1)
============================================  ==========  ===========  =============  =============  =================  ===================================

Tap currents (mA) at 1.25 times each BIST group's power, estimated from the SRAM Liberty models.

====  ===  =======  =======  =======
rail  tap  group A  group B  group C
====  ===  =======  =======  =======
VDD   N1   19.5     12.3     10.3
VDD   N2   16.7     13.4     10.5
VDD   N3   9.7      11.6     6.8
VDD   E1   29.7     29.1     24.1
VDD   E2   26.1     29.5     19.8
VDD   E3   22.6     27.8     16.3
VSS   N1   23.8     14.6     12.8
VSS   N2   16.6     13.7     10.7
VSS   N3   8.4      10.5     6.0
VSS   E1   29.4     29.2     23.9
VSS   E2   27.2     31.7     20.8
VSS   E3   18.8     24.0     13.6
====  ===  =======  =======  =======
