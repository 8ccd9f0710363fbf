name,figure,value
teq_tile,bench_cycles,1000
teq_tile,cell_area_um2,2242.84
teq_tile,core_area_um2,3884.81
teq_tile,die_area_um2,3957.65
teq_tile,excepted_endpoints,0
teq_tile,exceptions,2
teq_tile,hold_slack_ns,0.009916
teq_tile,period_ns,0.8888
teq_tile,power_mw,10.2206
teq_tile,setup_slack_ns,0.090828
teq_tile,synth_cells,14020
teq_tile,timed_endpoints,5726
teq_tile,wire_length_um,61329.4
teq_top,bench_cycles,15218
teq_top,bench_latency_cycles,36
teq_top,bench_samples_per_cycle,4
teq_top,bench_tap_update_cycles,2219
teq_top,cell_area_um2,6867.02
teq_top,core_area_um2,96413.5
teq_top,die_area_um2,96780.8
teq_top,excepted_endpoints,8
teq_top,exceptions,8
teq_top,hold_slack_ns,0.008055
teq_top,max_delays_ns,12.6664
teq_top,period_ns,0.8888
teq_top,power_mw,178.032
teq_top,setup_slack_ns,0.022161
teq_top,synth_cells,40056
teq_top,timed_endpoints,33434
teq_top,wire_length_um,267537
