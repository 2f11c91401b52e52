name,figure,value
brander_sem,bench_window_interval_cycles,16
brander_sem,bench_window_latency_cycles,32
brander_sem,cell_area_um2,3.43218e+06
brander_sem,core_area_um2,7.37173e+06
brander_sem,die_area_um2,7.49334e+06
brander_sem,excepted_endpoints,348
brander_sem,exceptions,10
brander_sem,hold_slack_ns,0.148632
brander_sem,max_delays_ns,8
brander_sem,period_ns,8
brander_sem,power_mw,219.828
brander_sem,setup_slack_ns,0.592181
brander_sem,synth_cells,134335
brander_sem,timed_endpoints,134330
brander_sem,window_latency_spread_cycles,0
brander_sem,wire_length_um,1.454e+07
