# Memory BIST status into the TAP (release 1.1). The fail flags settle one clk
# period before done rises and clear one period after it falls, so a tck capture
# never sees done with the flags of another run while the 16 paths differ by less
# than a period. Each path is held to half a clk period from its register, which
# leaves half a period, less the launch skew inside u_mbist, as a designed margin
# for that order. The clock-domain exception above stays as the crossing's bound.
set status_bound [expr {[get_property [get_clocks clk] period] / 2.0}]
set_max_delay $status_bound -ignore_clock_latency \
  -from [get_cells {u_mbist/bist_done* u_mbist/bist_busy* u_mbist/bist_fail*}] \
  -to [get_cells {u_tap/u_status_sync/stage*}]
