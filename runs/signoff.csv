name,figure,value
odc,bench_cycles,75491
odc,bench_latency_cycles,7
odc,bench_pixels_per_kcycle,1000
odc,bench_power_end_ns,641757
odc,bench_power_start_ns,249569
odc,cell_area_um2,870028
odc,core_area_um2,5.02313e+06
odc,die_area_um2,5.08944e+06
odc,excepted_endpoints,656
odc,exceptions,9
odc,hold_slack_ns,0.132756
odc,max_delays_ns,8.51
odc,period_ns,8.51
odc,power_mw,75.7915
odc,setup_slack_ns,0.384067
odc,synth_cells,43095
odc,timed_endpoints,68106
odc,wire_length_um,3.48671e+06
