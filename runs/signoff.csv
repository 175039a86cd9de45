name,figure,value
typhoon_acq,bench_symbols_per_cycle,12
typhoon_acq,cell_area_um2,15302.4
typhoon_acq,core_area_um2,44430.5
typhoon_acq,die_area_um2,46278.1
typhoon_acq,excepted_endpoints,356
typhoon_acq,exceptions,14
typhoon_acq,hold_slack_ns,0.011654
typhoon_acq,max_delays_ns,10.941
typhoon_acq,period_ns,0.941
typhoon_acq,setup_slack_ns,0.015284
typhoon_acq,synth_cells,97113
typhoon_acq,timed_endpoints,55378
typhoon_acq,wire_length_um,812351
