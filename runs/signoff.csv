name,figure,value
teq_tile,bench_cycles,1000
teq_tile,cell_area_um2,2245.82
teq_tile,core_area_um2,3884.81
teq_tile,die_area_um2,3957.65
teq_tile,excepted_endpoints,0
teq_tile,exceptions,2
teq_tile,hold_slack_ns,0.010172
teq_tile,period_ns,0.8888
teq_tile,power_mw,10.2058
teq_tile,setup_slack_ns,0.09521
teq_tile,synth_cells,14020
teq_tile,timed_endpoints,5726
teq_tile,wire_length_um,60878
teq_tile_1200,bench_cycles,1000
teq_tile_1200,cell_area_um2,2245.82
teq_tile_1200,core_area_um2,3884.81
teq_tile_1200,die_area_um2,3957.65
teq_tile_1200,excepted_endpoints,0
teq_tile_1200,exceptions,2
teq_tile_1200,hold_slack_ns,0.010172
teq_tile_1200,period_ns,0.8333
teq_tile_1200,power_mw,10.8656
teq_tile_1200,setup_slack_ns,0.045662
teq_tile_1200,synth_cells,14020
teq_tile_1200,timed_endpoints,5726
teq_tile_1200,wire_length_um,60878
teq_top,bench_cycles,15218
teq_top,bench_latency_cycles,36
teq_top,bench_samples_per_cycle,4
teq_top,bench_tap_update_cycles,2219
teq_top,cell_area_um2,7059.94
teq_top,core_area_um2,96413.5
teq_top,die_area_um2,96780.8
teq_top,excepted_endpoints,8
teq_top,exceptions,8
teq_top,hold_slack_ns,0.008122
teq_top,max_delays_ns,12.6664
teq_top,period_ns,0.8888
teq_top,power_mw,178.332
teq_top,setup_slack_ns,0.076826
teq_top,synth_cells,40786
teq_top,timed_endpoints,33438
teq_top,wire_length_um,277465
teq_top_1200,bench_cycles,15218
teq_top_1200,bench_latency_cycles,36
teq_top_1200,bench_samples_per_cycle,4
teq_top_1200,bench_tap_update_cycles,2219
teq_top_1200,cell_area_um2,7059.94
teq_top_1200,core_area_um2,96413.5
teq_top_1200,die_area_um2,96780.8
teq_top_1200,excepted_endpoints,8
teq_top_1200,exceptions,8
teq_top_1200,hold_slack_ns,0.008122
teq_top_1200,max_delays_ns,12.4999
teq_top_1200,period_ns,0.8333
teq_top_1200,power_mw,189.858
teq_top_1200,setup_slack_ns,0.021326
teq_top_1200,synth_cells,40786
teq_top_1200,timed_endpoints,33438
teq_top_1200,wire_length_um,277465
