.. Written by make power-handoff (flow/checks/power_grid/power_grid.py and handoff_table.py).

Supply taps at 1.25 times the peak workload's power (1.25 x 76.6 mW = 95.7 mW), from commit 22fc730, final.def 10df8af525aa. The share left to the chip is 2% of 1.2 V (24.0 mV) less the block's own worst drop on that rail at the same power.

====  ===  =======  =======  =========  ==========  ============  =================  ================
rail  tap  x (um)   y (um)   layer      width (um)  current (mA)  left to chip (mV)  left to chip (%)
====  ===  =======  =======  =========  ==========  ============  =================  ================
VDD   N1   356.72   1834.64  TopMetal2  12.0        9.6           17.2               1.44
VDD   N2   1256.72  1834.64  TopMetal2  12.0        9.7           17.2               1.44
VDD   N3   2156.72  1834.64  TopMetal2  12.0        6.4           17.2               1.44
VDD   E1   2749.04  237.56   TopMetal2  10.0        21.1          17.2               1.44
VDD   E2   2749.04  877.56   TopMetal2  10.0        17.9          17.2               1.44
VDD   E3   2749.04  1437.56  TopMetal2  10.0        15.2          17.2               1.44
VSS   N1   566.72   1834.64  TopMetal2  12.0        11.8          17.5               1.46
VSS   N2   1466.72  1834.64  TopMetal2  12.0        9.9           17.5               1.46
VSS   N3   2426.72  1834.64  TopMetal2  12.0        5.6           17.5               1.46
VSS   E1   2749.04  357.56   TopMetal2  10.0        21.0          17.5               1.46
VSS   E2   2749.04  997.56   TopMetal2  10.0        18.8          17.5               1.46
VSS   E3   2749.04  1637.56  TopMetal2  10.0        12.7          17.5               1.46
====  ===  =======  =======  =========  ==========  ============  =================  ================

Drop and current density of each load at 1.25 times its power. The BIST rows are estimates from the SRAM Liberty models.

============================================  ==========  ===========  =============  =============  =================  ===================================
load                                          power (mW)  x 1.25 (mW)  VDD drop (mV)  VSS drop (mV)  left to chip (mV)  worst wire or via (of 70% of limit)
============================================  ==========  ===========  =============  =============  =================  ===================================
peak workload                                 76.6        95.7         6.76 (0.56%)   6.50 (0.54%)   17.2               36% (VDD Metal1)
BIST group A (encoder), estimate              123.4       154.3        11.93 (0.99%)  11.30 (0.94%)  12.1               52% (VDD Metal1)
BIST group B (decoder), estimate              123.0       153.8        8.79 (0.73%)   8.17 (0.68%)   15.2               47% (VSS Metal1)
BIST group C (tables and pointers), estimate  88.5        110.7        7.93 (0.66%)   7.59 (0.63%)   16.1               41% (VDD Metal1)
============================================  ==========  ===========  =============  =============  =================  ===================================

Tap currents (mA) at 1.25 times each BIST group's power, estimated from the SRAM Liberty models.

====  ===  =======  =======  =======
rail  tap  group A  group B  group C
====  ===  =======  =======  =======
VDD   N1   20.0     12.8     10.9
VDD   N2   17.2     13.9     11.0
VDD   N3   10.1     12.0     7.2
VDD   E1   30.7     30.1     25.1
VDD   E2   27.1     30.5     20.8
VDD   E3   23.5     28.7     17.2
VSS   N1   24.5     15.3     13.4
VSS   N2   17.1     14.2     11.3
VSS   N3   8.7      10.8     6.4
VSS   E1   30.4     30.3     24.9
VSS   E2   28.3     32.8     21.8
VSS   E3   19.5     24.8     14.4
====  ===  =======  =======  =======
