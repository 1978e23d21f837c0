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
odc2,bench_cycles,75491
odc2,bench_latency_cycles,7
odc2,bench_pixels_per_kcycle,1000
odc2,bench_power_end_ns,641757
odc2,bench_power_start_ns,249569
odc2,cell_area_um2,866394
odc2,cells_with_spares,39069
odc2,core_area_um2,5.02313e+06
odc2,die_area_um2,5.08944e+06
odc2,excepted_endpoints,688
odc2,exceptions,10
odc2,hold_slack_ns,0.057993
odc2,max_delays_ns,12.765
odc2,period_ns,8.51
odc2,power_mw,72.3441
odc2,setup_slack_ns,0.642146
odc2,synth_cells,42172
odc2,timed_endpoints,68331
odc2,wire_length_um,3.64609e+06
odc3,bench_cycles,75491
odc3,bench_latency_cycles,7
odc3,bench_pixels_per_kcycle,1000
odc3,bench_power_end_ns,641757
odc3,bench_power_start_ns,249569
odc3,cell_area_um2,801101
odc3,cells_with_spares,30378
odc3,core_area_um2,5.02313e+06
odc3,die_area_um2,5.08944e+06
odc3,excepted_endpoints,472
odc3,exceptions,10
odc3,hold_slack_ns,0.075686
odc3,max_delays_ns,12.765
odc3,period_ns,8.51
odc3,power_mw,55.4042
odc3,setup_slack_ns,0.550438
odc3,synth_cells,32216
odc3,timed_endpoints,68845
odc3,wire_length_um,3.34055e+06
odc3_eco,bench_cycles,76889
odc3_eco,bench_latency_cycles,7
odc3_eco,bench_pixels_per_kcycle,1000
odc3_eco,bench_power_end_ns,653586
odc3_eco,bench_power_start_ns,261397
odc3_eco,cell_area_um2,801101
odc3_eco,cells_with_spares,30309
odc3_eco,core_area_um2,5.02313e+06
odc3_eco,die_area_um2,5.08944e+06
odc3_eco,excepted_endpoints,648
odc3_eco,exceptions,18
odc3_eco,hold_slack_ns,0.06566
odc3_eco,max_delays_ns,12.765
odc3_eco,period_ns,8.51
odc3_eco,power_mw,55.4055
odc3_eco,setup_slack_ns,0.673825
odc3_eco,synth_cells,32218
odc3_eco,timed_endpoints,68873
odc3_eco,wire_length_um,3.34401e+06
odc4,bench_cycles,78485
odc4,bench_latency_cycles,7
odc4,bench_pixels_per_kcycle,1000
odc4,bench_power_end_ns,627185
odc4,bench_power_start_ns,258500
odc4,cell_area_um2,809861
odc4,cells_with_spares,30672
odc4,core_area_um2,5.02313e+06
odc4,die_area_um2,5.08944e+06
odc4,excepted_endpoints,610
odc4,exceptions,14
odc4,hold_slack_ns,0.054444
odc4,max_delays_ns,12
odc4,period_ns,8
odc4,power_mw,61.1638
odc4,setup_slack_ns,0.363649
odc4,synth_cells,32440
odc4,timed_endpoints,69735
odc4,wire_length_um,3.43435e+06
odc_eco,bench_cycles,75491
odc_eco,bench_latency_cycles,7
odc_eco,bench_pixels_per_kcycle,1000
odc_eco,bench_power_end_ns,641757
odc_eco,bench_power_start_ns,249569
odc_eco,cell_area_um2,876684
odc_eco,core_area_um2,5.02313e+06
odc_eco,die_area_um2,5.08944e+06
odc_eco,excepted_endpoints,688
odc_eco,exceptions,10
odc_eco,hold_slack_ns,0.111347
odc_eco,max_delays_ns,12.765
odc_eco,period_ns,8.51
odc_eco,power_mw,76.0899
odc_eco,setup_slack_ns,0.375657
odc_eco,synth_cells,43373
odc_eco,timed_endpoints,68206
odc_eco,wire_length_um,3.64798e+06
odc_eco2,bench_cycles,75491
odc_eco2,bench_latency_cycles,7
odc_eco2,bench_pixels_per_kcycle,1000
odc_eco2,bench_power_end_ns,641757
odc_eco2,bench_power_start_ns,249569
odc_eco2,cell_area_um2,892090
odc_eco2,core_area_um2,5.02313e+06
odc_eco2,die_area_um2,5.08944e+06
odc_eco2,excepted_endpoints,688
odc_eco2,exceptions,10
odc_eco2,hold_slack_ns,0.119618
odc_eco2,max_delays_ns,12.765
odc_eco2,period_ns,8.51
odc_eco2,power_mw,76.5831
odc_eco2,setup_slack_ns,0.180005
odc_eco2,synth_cells,43383
odc_eco2,timed_endpoints,68331
odc_eco2,wire_length_um,3.62818e+06
