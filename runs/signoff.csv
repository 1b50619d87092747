name,figure,value
vlsu,bench_load_latency_cycles,8
vlsu,bench_read_line_pct,100
vlsu,bench_release_latency_cycles,1
vlsu,bench_write_line_pct,100
vlsu,cell_area_um2,12612.7
vlsu,core_area_um2,141512
vlsu,die_area_um2,145911
vlsu,excepted_endpoints,1700
vlsu,exceptions,11
vlsu,hold_slack_ns,0.005566
vlsu,max_delays_ns,6.721
vlsu,period_ns,1.111
vlsu,power_mw,291.708
vlsu,setup_slack_ns,0.016763
vlsu,synth_cells,53619
vlsu,timed_endpoints,63348
vlsu,wire_length_um,1.91976e+06
vlsu_eco,bench_load_latency_cycles,8
vlsu_eco,bench_read_line_pct,100
vlsu_eco,bench_release_latency_cycles,1
vlsu_eco,bench_write_line_pct,100
vlsu_eco,cell_area_um2,12615.9
vlsu_eco,core_area_um2,141512
vlsu_eco,die_area_um2,145911
vlsu_eco,excepted_endpoints,1700
vlsu_eco,exceptions,11
vlsu_eco,hold_slack_ns,0.008243
vlsu_eco,max_delays_ns,6.721
vlsu_eco,period_ns,1.111
vlsu_eco,power_mw,293.971
vlsu_eco,setup_slack_ns,0.011629
vlsu_eco,synth_cells,53619
vlsu_eco,timed_endpoints,63348
vlsu_eco,wire_length_um,1.91929e+06
vlsu_lane,bench_load_latency_cycles,8
vlsu_lane,bench_read_line_pct,100
vlsu_lane,bench_release_latency_cycles,1
vlsu_lane,bench_write_line_pct,100
vlsu_lane,cell_area_um2,3064.05
vlsu_lane,core_area_um2,8112.95
vlsu_lane,die_area_um2,8909.84
vlsu_lane,excepted_endpoints,732
vlsu_lane,exceptions,6
vlsu_lane,hold_slack_ns,0.011652
vlsu_lane,max_delays_ns,4.61
vlsu_lane,period_ns,1.111
vlsu_lane,power_mw,30.2665
vlsu_lane,setup_slack_ns,0.032253
vlsu_lane,synth_cells,16689
vlsu_lane,timed_endpoints,14790
vlsu_lane,wire_length_um,158706
vlsu_lane_eco,bench_load_latency_cycles,8
vlsu_lane_eco,bench_read_line_pct,100
vlsu_lane_eco,bench_release_latency_cycles,1
vlsu_lane_eco,bench_write_line_pct,100
vlsu_lane_eco,cell_area_um2,3073.23
vlsu_lane_eco,core_area_um2,8112.95
vlsu_lane_eco,die_area_um2,8909.84
vlsu_lane_eco,excepted_endpoints,732
vlsu_lane_eco,exceptions,6
vlsu_lane_eco,hold_slack_ns,0.018366
vlsu_lane_eco,max_delays_ns,4.61
vlsu_lane_eco,period_ns,1.111
vlsu_lane_eco,power_mw,30.3833
vlsu_lane_eco,setup_slack_ns,0.030371
vlsu_lane_eco,synth_cells,16689
vlsu_lane_eco,timed_endpoints,14790
vlsu_lane_eco,wire_length_um,158818
