name,figure,value
plb,bench_bist_cycles,10630
plb,bench_clean_cycles_per_sample,2
plb,bench_cycles,56612
plb,bench_dac_cycles_per_sample,2
plb,bench_workload_from_ns,464120
plb,bench_workload_to_ns,564100
plb,cell_area_um2,677726
plb,core_area_um2,2.96029e+06
plb,core_power_mw,22.1712
plb,die_area_um2,5.75496e+06
plb,excepted_endpoints,732
plb,exceptions,26
plb,hold_slack_ns,0.092049
plb,max_delays_ns,10
plb,period_ns,10
plb,power_mw,113.543
plb,setup_slack_ns,0.377951
plb,synth_cells,36084
plb,timed_endpoints,65256
plb,wire_length_um,2.68053e+06
