.. Written by make power-handoff (flow/checks/power_grid/power_grid.py and handoff_table.py).

Supply taps at 1.25 times the peak workload's power (1.25 x 76.1 mW = 95.1 mW), from commit 7ea6d81, final.def ca48cb1be90c. The share left to the chip is 2% of 1.2 V (24.0 mV) less the block's own worst drop on that rail at the same power.

====  ===  =======  =======  =========  ==========  ============  =================  ================
rail  tap  x (um)   y (um)   layer      width (um)  current (mA)  left to chip (mV)  left to chip (%)
====  ===  =======  =======  =========  ==========  ============  =================  ================
VDD   N1   356.72   1834.64  TopMetal2  12.0        9.5           17.3               1.44
VDD   N2   1256.72  1834.64  TopMetal2  12.0        9.6           17.3               1.44
VDD   N3   2156.72  1834.64  TopMetal2  12.0        6.3           17.3               1.44
VDD   E1   2749.04  237.56   TopMetal2  10.0        21.0          17.3               1.44
VDD   E2   2749.04  877.56   TopMetal2  10.0        17.8          17.3               1.44
VDD   E3   2749.04  1437.56  TopMetal2  10.0        15.1          17.3               1.44
VSS   N1   566.72   1834.64  TopMetal2  12.0        11.7          17.6               1.47
VSS   N2   1466.72  1834.64  TopMetal2  12.0        9.8           17.6               1.47
VSS   N3   2426.72  1834.64  TopMetal2  12.0        5.6           17.6               1.47
VSS   E1   2749.04  357.56   TopMetal2  10.0        20.8          17.6               1.47
VSS   E2   2749.04  997.56   TopMetal2  10.0        18.7          17.6               1.47
VSS   E3   2749.04  1637.56  TopMetal2  10.0        12.6          17.6               1.47
====  ===  =======  =======  =========  ==========  ============  =================  ================

Drop and current density of each load at 1.25 times its power. The BIST rows are estimates from the SRAM Liberty models.

============================================  ==========  ===========  =============  =============  =================  ===================================
load                                          power (mW)  x 1.25 (mW)  VDD drop (mV)  VSS drop (mV)  left to chip (mV)  worst wire or via (of 70% of limit)
============================================  ==========  ===========  =============  =============  =================  ===================================
peak workload                                 76.1        95.1         6.72 (0.56%)   6.38 (0.53%)   17.3               36% (VDD Metal1)
BIST group A (encoder), estimate              122.9       153.6        11.87 (0.99%)  11.23 (0.94%)  12.1               52% (VDD Metal1)
BIST group B (decoder), estimate              122.5       153.1        8.76 (0.73%)   8.03 (0.67%)   15.2               47% (VSS Metal1)
BIST group C (tables and pointers), estimate  88.0        110.1        7.90 (0.66%)   7.48 (0.62%)   16.1               40% (VDD Metal1)
============================================  ==========  ===========  =============  =============  =================  ===================================

Tap currents (mA) at 1.25 times each BIST group's power, estimated from the SRAM Liberty models.

====  ===  =======  =======  =======
rail  tap  group A  group B  group C
====  ===  =======  =======  =======
VDD   N1   20.0     12.7     10.8
VDD   N2   17.1     13.8     10.9
VDD   N3   10.0     12.0     7.2
VDD   E1   30.6     30.0     25.0
VDD   E2   26.9     30.4     20.7
VDD   E3   23.4     28.6     17.2
VSS   N1   24.4     15.2     13.3
VSS   N2   17.0     14.1     11.2
VSS   N3   8.7      10.8     6.4
VSS   E1   30.3     30.1     24.8
VSS   E2   28.2     32.6     21.7
VSS   E3   19.4     24.7     14.3
====  ===  =======  =======  =======
