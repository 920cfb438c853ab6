name,figure,value
plb,bench_bist_cycles,10630
plb,bench_clean_cycles_per_sample,2
plb,bench_cycles,56612
plb,bench_dac_cycles_per_sample,2
plb,bench_workload_from_ns,464120
plb,bench_workload_to_ns,564100
plb,cell_area_um2,755518
plb,core_area_um2,2.96029e+06
plb,core_power_mw,24.0164
plb,die_area_um2,5.75496e+06
plb,excepted_endpoints,1554
plb,exceptions,30
plb,hold_slack_ns,0.130303
plb,max_delays_ns,10
plb,multicycles,3
plb,period_ns,10
plb,power_mw,115.374
plb,setup_slack_ns,0
plb,synth_cells,39067
plb,timed_endpoints,70972
plb,wire_length_um,2.81834e+06
plb-metal,bench_bist_cycles,10630
plb-metal,bench_clean_cycles_per_sample,2
plb-metal,bench_cycles,56612
plb-metal,bench_dac_cycles_per_sample,2
plb-metal,bench_workload_from_ns,464120
plb-metal,bench_workload_to_ns,564100
plb-metal,cell_area_um2,693910
plb-metal,core_area_um2,2.96029e+06
plb-metal,core_power_mw,22.3741
plb-metal,die_area_um2,5.75496e+06
plb-metal,excepted_endpoints,736
plb-metal,exceptions,27
plb-metal,hold_slack_ns,0.09347
plb-metal,max_delays_ns,10
plb-metal,period_ns,10
plb-metal,power_mw,113.719
plb-metal,setup_slack_ns,0.646601
plb-metal,synth_cells,35874
plb-metal,timed_endpoints,65534
plb-metal,wire_length_um,2.64468e+06
plb125,bench_bist_cycles,10630
plb125,bench_clean_cycles_per_sample,2
plb125,bench_cycles,56612
plb125,bench_dac_cycles_per_sample,2
plb125,bench_workload_from_ns,464120
plb125,bench_workload_to_ns,564100
plb125,cell_area_um2,755518
plb125,core_area_um2,2.96029e+06
plb125,core_power_mw,30.0027
plb125,die_area_um2,5.75496e+06
plb125,excepted_endpoints,1554
plb125,exceptions,30
plb125,hold_slack_ns,0.130303
plb125,max_delays_ns,8
plb125,multicycles,3
plb125,period_ns,8
plb125,power_mw,144.189
plb125,setup_slack_ns,0
plb125,synth_cells,39067
plb125,timed_endpoints,70972
plb125,wire_length_um,2.81834e+06
