name,figure,value
lynden_tae,bench_atomics_per_cycle,2
lynden_tae,bench_atomics_per_cycle_distinct_completions,1.335
lynden_tae,bench_atomics_per_cycle_random_banks,1.633
lynden_tae,bench_chain_interval_cycles,2
lynden_tae,bench_completions_per_cycle,1.335
lynden_tae,bench_hit_latency_cycles,8
lynden_tae,bench_power_from_ns,5917.04
lynden_tae,bench_power_to_ns,6387.44
lynden_tae,cell_area_um2,19686.7
lynden_tae,core_area_um2,70627.3
lynden_tae,die_area_um2,71850.8
lynden_tae,excepted_endpoints,954
lynden_tae,exceptions,22
lynden_tae,hold_slack_ns,0.008749
lynden_tae,max_delays_ns,11.176
lynden_tae,period_ns,1.176
lynden_tae,power_mw,119.787
lynden_tae,setup_slack_ns,0.043011
lynden_tae,synth_cells,101163
lynden_tae,timed_endpoints,115139
lynden_tae,wire_length_um,1.25697e+06
lynden_tae-eco,bench_atomics_per_cycle,2
lynden_tae-eco,bench_atomics_per_cycle_distinct_completions,1.335
lynden_tae-eco,bench_atomics_per_cycle_random_banks,1.633
lynden_tae-eco,bench_chain_interval_cycles,2
lynden_tae-eco,bench_completions_per_cycle,1.335
lynden_tae-eco,bench_hit_latency_cycles,8
lynden_tae-eco,bench_power_from_ns,5917.04
lynden_tae-eco,bench_power_to_ns,6387.44
lynden_tae-eco,cell_area_um2,19720.6
lynden_tae-eco,core_area_um2,70627.3
lynden_tae-eco,die_area_um2,71850.8
lynden_tae-eco,excepted_endpoints,954
lynden_tae-eco,exceptions,22
lynden_tae-eco,hold_slack_ns,0.008749
lynden_tae-eco,max_delays_ns,11.176
lynden_tae-eco,period_ns,1.176
lynden_tae-eco,power_mw,119.844
lynden_tae-eco,setup_slack_ns,0.025628
lynden_tae-eco,synth_cells,101381
lynden_tae-eco,timed_endpoints,115139
lynden_tae-eco,wire_length_um,1.26029e+06
lynden_tae-eco2,bench_atomics_per_cycle,2
lynden_tae-eco2,bench_atomics_per_cycle_distinct_completions,1.335
lynden_tae-eco2,bench_atomics_per_cycle_random_banks,1.633
lynden_tae-eco2,bench_chain_interval_cycles,2
lynden_tae-eco2,bench_completions_per_cycle,1.335
lynden_tae-eco2,bench_hit_latency_cycles,8
lynden_tae-eco2,bench_power_from_ns,5917.04
lynden_tae-eco2,bench_power_to_ns,6387.44
lynden_tae-eco2,cell_area_um2,19720.6
lynden_tae-eco2,core_area_um2,70627.3
lynden_tae-eco2,die_area_um2,71850.8
lynden_tae-eco2,excepted_endpoints,954
lynden_tae-eco2,exceptions,22
lynden_tae-eco2,hold_slack_ns,0.008749
lynden_tae-eco2,max_delays_ns,11.176
lynden_tae-eco2,period_ns,1.176
lynden_tae-eco2,power_mw,119.846
lynden_tae-eco2,setup_slack_ns,0.024239
lynden_tae-eco2,synth_cells,101258
lynden_tae-eco2,timed_endpoints,115139
lynden_tae-eco2,wire_length_um,1.26092e+06
