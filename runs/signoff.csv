name,figure,value
chevrotain,bench_burst_cycles,4715
chevrotain,bench_least_log_latency_cycles,431
chevrotain,bench_log_latency_cycles,503
chevrotain,bench_slot_clear_cycles,1538
chevrotain,bench_sustained_end_ns,131479
chevrotain,cell_area_um2,1.45296e+06
chevrotain,core_area_um2,4.1905e+06
chevrotain,die_area_um2,4.28035e+06
chevrotain,die_aspect,1.33333
chevrotain,excepted_endpoints,38692
chevrotain,exceptions,12
chevrotain,hold_slack_ns,0.066338
chevrotain,max_delays_ns,24
chevrotain,period_ns,8.333
chevrotain,power_mw,34.5867
chevrotain,setup_slack_ns,0.145605
chevrotain,synth_cells,154065
chevrotain,timed_endpoints,91052
chevrotain,wire_length_um,4.84572e+06
chevrotain_eco1,bench_burst_cycles,4716
chevrotain_eco1,bench_least_log_latency_cycles,432
chevrotain_eco1,bench_log_latency_cycles,495
chevrotain_eco1,bench_slot_clear_cycles,1546
chevrotain_eco1,bench_sustained_end_ns,131629
chevrotain_eco1,cell_area_um2,1.44867e+06
chevrotain_eco1,core_area_um2,4.1905e+06
chevrotain_eco1,die_area_um2,4.28035e+06
chevrotain_eco1,die_aspect,1.33333
chevrotain_eco1,excepted_endpoints,38692
chevrotain_eco1,exceptions,12
chevrotain_eco1,hold_slack_ns,0.052944
chevrotain_eco1,max_delays_ns,24
chevrotain_eco1,period_ns,8.333
chevrotain_eco1,power_mw,34.5567
chevrotain_eco1,setup_slack_ns,0.121999
chevrotain_eco1,synth_cells,152673
chevrotain_eco1,timed_endpoints,91052
chevrotain_eco1,wire_length_um,4.8877e+06
chevrotain_eco2,bench_burst_cycles,4716
chevrotain_eco2,bench_least_log_latency_cycles,432
chevrotain_eco2,bench_log_latency_cycles,495
chevrotain_eco2,bench_slot_clear_cycles,1546
chevrotain_eco2,bench_sustained_end_ns,131629
chevrotain_eco2,cell_area_um2,1.46421e+06
chevrotain_eco2,core_area_um2,4.1905e+06
chevrotain_eco2,die_area_um2,4.28035e+06
chevrotain_eco2,die_aspect,1.33333
chevrotain_eco2,excepted_endpoints,38918
chevrotain_eco2,exceptions,12
chevrotain_eco2,hold_slack_ns,0.062835
chevrotain_eco2,max_delays_ns,24
chevrotain_eco2,period_ns,8.333
chevrotain_eco2,power_mw,35.0856
chevrotain_eco2,setup_slack_ns,0.129529
chevrotain_eco2,synth_cells,155162
chevrotain_eco2,timed_endpoints,91565
chevrotain_eco2,wire_length_um,4.78836e+06
