Supply grid at 1.25 times the peak
==================================

The project's own grid check read the fourth sign-off run's solution of the grid (the workload's
75.8 mW at the typical corner, fed at the six TopMetal2 taps of each rail) and scaled its currents
and drops by 1.25. It then solved the grid again for each BIST group at one access per port per cycle
on every macro of the group, with the SRAM Liberty's internal power (an estimate, since the bench's
BIST run gives no activity to the sign-off command's power analysis). The map of drop and current
density that this run drew was replaced by the power hand-off's maps per rail, which the
integration notes show for the released layout.

===========================  ==========  ===============  =====================================
load                         power (mW)  drop at 1.25 x   worst wire or via, share of 70% of
                                                          the LEF's DC limit
===========================  ==========  ===============  =====================================
workload                     75.8        0.56% VDD        35.5% (Metal1 rail, south-east)
BIST, encoder group          122.6       0.99% VDD        52%
BIST, decoder group          122.2       0.73% VDD        47%
BIST, tables and pointers    87.7        0.66% VDD        40%
===========================  ==========  ===============  =====================================

Current at each tap at 1.25 times the workload (mA)::

    VDD  north 0   9.44   north 2   9.56   north 4   6.30
         east 1   20.91   east 3   17.70   east 5   15.01
    VSS  north 0  11.64   north 2   9.79   north 4   5.55
         east 1   20.75   east 3   18.64   east 5   12.54

The east taps carry about two thirds of the current, because the densest logic lies in the south
and the east taps are the nearest. The largest tap current, 20.9 mA, is under a fifth of what a
10 um TopMetal2 tap may carry at 70% of its limit. The drop stays within the 2% per rail of the
requirements in every case, and the worst share of the current limit is in the Metal1 rails next
to the south-east logic. No wire or via was widened for these figures.
