name,figure,value
hwp,bench_cycles,3382
hwp,bench_hit_lanes,2
hwp,bench_resident_wave_latency_cycles,6
hwp,bench_sustained_hits_per_cycle,1.895
hwp,bench_window_end_ns,2227
hwp,bench_window_start_ns,454
hwp,cell_area_um2,21146.5
hwp,core_area_um2,73397.1
hwp,die_area_um2,75835.8
hwp,excepted_endpoints,522
hwp,exceptions,15
hwp,hold_slack_ns,0.003904
hwp,max_delays_ns,0.709
hwp,period_ns,0.709
hwp,power_mw,126.132
hwp,setup_slack_ns,0.015293
hwp,sustained_hits_per_cycle_per_lane,0.9475
hwp,synth_cells,114731
hwp,timed_endpoints,203858
hwp,wire_length_um,1.42125e+06
