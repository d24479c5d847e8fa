name,figure,value
hwp,bench_cycles,3431
hwp,bench_hit_lanes,2
hwp,bench_resident_wave_latency_cycles,6
hwp,bench_sustained_hits_per_cycle,1.948
hwp,bench_window_end_ns,2251
hwp,bench_window_start_ns,479
hwp,cell_area_um2,21888.8
hwp,core_area_um2,73397.1
hwp,die_area_um2,75835.8
hwp,excepted_endpoints,558
hwp,exceptions,15
hwp,hold_slack_ns,0.006766
hwp,max_delays_ns,0.709
hwp,period_ns,0.709
hwp,power_mw,125.016
hwp,setup_slack_ns,0.009545
hwp,sustained_hits_per_cycle_per_lane,0.974
hwp,synth_cells,115859
hwp,timed_endpoints,205037
hwp,wire_length_um,1.41564e+06
