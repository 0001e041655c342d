name,figure,value
event_processor,bench_apexes_per_sample,0.125
event_processor,bench_dropped_apexes,0
event_processor,bench_queue_overflows,0
event_processor,cell_area_um2,2.90423e+06
event_processor,core_area_um2,6.77613e+06
event_processor,die_area_um2,6.92153e+06
event_processor,excepted_endpoints,28010
event_processor,exceptions,16
event_processor,hold_slack_ns,0.055132
event_processor,max_delays_ns,48.771
event_processor,period_ns,8.771
event_processor,power_mw,162.244
event_processor,setup_slack_ns,0.127909
event_processor,synth_cells,114416
event_processor,timed_endpoints,135156
event_processor,wire_length_um,1.22498e+07
