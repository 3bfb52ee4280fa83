name,figure,value
chevrotain,bench_burst_cycles,4715
chevrotain,bench_least_log_latency_cycles,431
chevrotain,bench_log_latency_cycles,503
chevrotain,bench_slot_clear_cycles,1538
chevrotain,bench_sustained_end_ns,131479
chevrotain,cell_area_um2,1.44544e+06
chevrotain,core_area_um2,4.1905e+06
chevrotain,die_area_um2,4.28035e+06
chevrotain,die_aspect,1.33333
chevrotain,excepted_endpoints,19350
chevrotain,exceptions,8
chevrotain,hold_slack_ns,0.063397
chevrotain,max_delays_ns,24
chevrotain,period_ns,8.333
chevrotain,power_mw,34.5483
chevrotain,setup_slack_ns,0.141807
chevrotain,synth_cells,154065
chevrotain,timed_endpoints,60702
chevrotain,wire_length_um,4.82883e+06
