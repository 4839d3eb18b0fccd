name,figure,value
pupil_tracker,bench_cycles_per_event,2
pupil_tracker,bench_dropped,0
pupil_tracker,bench_fitted,4997
pupil_tracker,bench_solve_cycles,418
pupil_tracker,cell_area_um2,19812.8
pupil_tracker,core_area_um2,87363.4
pupil_tracker,die_area_um2,89946.5
pupil_tracker,excepted_endpoints,5608
pupil_tracker,exceptions,27
pupil_tracker,hold_slack_ns,0.004866
pupil_tracker,max_delays_ns,6
pupil_tracker,period_ns,1
pupil_tracker,power_mw,86.5461
pupil_tracker,setup_slack_ns,0.005242
pupil_tracker,synth_cells,122013
pupil_tracker,timed_endpoints,219894
pupil_tracker,wire_length_um,974795
