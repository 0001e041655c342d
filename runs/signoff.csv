name,figure,value
event_processor,bench_apexes_per_sample,0.125
event_processor,bench_dropped_apexes,0
event_processor,bench_queue_overflows,0
event_processor,cell_area_um2,2.86538e+06
event_processor,core_area_um2,6.26594e+06
event_processor,die_area_um2,6.37583e+06
event_processor,excepted_endpoints,27052
event_processor,exceptions,16
event_processor,hold_slack_ns,0.079836
event_processor,max_delays_ns,48.771
event_processor,period_ns,8.771
event_processor,power_mw,159.139
event_processor,setup_slack_ns,0.808321
event_processor,synth_cells,113969
event_processor,timed_endpoints,132074
event_processor,wire_length_um,1.13373e+07
event_processor_125,bench_apexes_per_sample,0.125
event_processor_125,bench_dropped_apexes,0
event_processor_125,bench_queue_overflows,0
event_processor_125,cell_area_um2,2.86538e+06
event_processor_125,core_area_um2,6.26594e+06
event_processor_125,die_area_um2,6.37583e+06
event_processor_125,excepted_endpoints,27052
event_processor_125,exceptions,16
event_processor_125,hold_slack_ns,0.079836
event_processor_125,max_delays_ns,48
event_processor_125,period_ns,8
event_processor_125,power_mw,173.066
event_processor_125,setup_slack_ns,0.061321
event_processor_125,synth_cells,113969
event_processor_125,timed_endpoints,132074
event_processor_125,wire_length_um,1.13373e+07
