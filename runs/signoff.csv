name,figure,value
typhoon_acq,bench_smp_in_burst_end_ns,8774.35
typhoon_acq,bench_smp_out_burst_start_ns,3248.8
typhoon_acq,bench_symbols_per_cycle,12
typhoon_acq,cell_area_um2,16442.3
typhoon_acq,core_area_um2,44430.5
typhoon_acq,die_area_um2,46278.1
typhoon_acq,excepted_endpoints,356
typhoon_acq,exceptions,14
typhoon_acq,hold_slack_ns,0.011996
typhoon_acq,max_delays_ns,10.941
typhoon_acq,period_ns,0.941
typhoon_acq,power_mw,94.5587
typhoon_acq,setup_slack_ns,0.0147
typhoon_acq,synth_cells,104198
typhoon_acq,timed_endpoints,57678
typhoon_acq,wire_length_um,855161
