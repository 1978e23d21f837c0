.. Written by make power-handoff (flow/checks/power_grid/power_grid.py and handoff_table.py).

Supply taps at 1.25 times the peak workload's power (1.25 x 75.8 mW = 94.7 mW), from commit 6454414, final.def 9cf8131fa691. The share left to the chip is 2% of 1.2 V (24.0 mV) less the block's own worst drop on that rail at the same power.

====  ===  =======  =======  =========  ==========  ============  =================  ================
rail  tap  x (um)   y (um)   layer      width (um)  current (mA)  left to chip (mV)  left to chip (%)
====  ===  =======  =======  =========  ==========  ============  =================  ================
VDD   N1   356.72   1834.64  TopMetal2  12.0        9.5           17.3               1.44
VDD   N2   1256.72  1834.64  TopMetal2  12.0        9.6           17.3               1.44
VDD   N3   2156.72  1834.64  TopMetal2  12.0        6.3           17.3               1.44
VDD   E1   2749.04  237.56   TopMetal2  10.0        20.9          17.3               1.44
VDD   E2   2749.04  877.56   TopMetal2  10.0        17.7          17.3               1.44
VDD   E3   2749.04  1437.56  TopMetal2  10.0        15.0          17.3               1.44
VSS   N1   566.72   1834.64  TopMetal2  12.0        11.7          17.7               1.47
VSS   N2   1466.72  1834.64  TopMetal2  12.0        9.8           17.7               1.47
VSS   N3   2426.72  1834.64  TopMetal2  12.0        5.6           17.7               1.47
VSS   E1   2749.04  357.56   TopMetal2  10.0        20.8          17.7               1.47
VSS   E2   2749.04  997.56   TopMetal2  10.0        18.6          17.7               1.47
VSS   E3   2749.04  1637.56  TopMetal2  10.0        12.5          17.7               1.47
====  ===  =======  =======  =========  ==========  ============  =================  ================

Drop and current density of each load at 1.25 times its power. The BIST rows are estimates from the SRAM Liberty models.

============================================  ==========  ===========  =============  =============  =================  ===================================
load                                          power (mW)  x 1.25 (mW)  VDD drop (mV)  VSS drop (mV)  left to chip (mV)  worst wire or via (of 70% of limit)
============================================  ==========  ===========  =============  =============  =================  ===================================
peak workload                                 75.8        94.7         6.68 (0.56%)   6.35 (0.53%)   17.3               35% (VDD Metal1)
BIST group A (encoder), estimate              122.6       153.3        11.84 (0.99%)  11.20 (0.93%)  12.2               52% (VDD Metal1)
BIST group B (decoder), estimate              122.2       152.8        8.72 (0.73%)   8.00 (0.67%)   15.3               47% (VSS Metal1)
BIST group C (tables and pointers), estimate  87.7        109.7        7.86 (0.66%)   7.45 (0.62%)   16.1               40% (VDD Metal1)
============================================  ==========  ===========  =============  =============  =================  ===================================

Tap currents (mA) at 1.25 times each BIST group's power, estimated from the SRAM Liberty models.

====  ===  =======  =======  =======
rail  tap  group A  group B  group C
====  ===  =======  =======  =======
VDD   N1   19.9     12.7     10.7
VDD   N2   17.1     13.8     10.9
VDD   N3   10.0     12.0     7.2
VDD   E1   30.5     29.9     24.9
VDD   E2   26.9     30.4     20.6
VDD   E3   23.4     28.6     17.1
VSS   N1   24.3     15.2     13.3
VSS   N2   17.0     14.1     11.2
VSS   N3   8.7      10.8     6.3
VSS   E1   30.2     30.0     24.7
VSS   E2   28.1     32.6     21.6
VSS   E3   19.4     24.7     14.3
====  ===  =======  =======  =======
