name,figure,value
gse,bench_cycles,78027
gse,bench_slot_growth,69
gse,bench_slot_results_after_drain,69
gse,bench_tile_cycles,30959
gse,cell_area_um2,12104.8
gse,core_area_um2,42295.4
gse,die_area_um2,44098.7
gse,excepted_endpoints,872
gse,exceptions,14
gse,hold_slack_ns,0.005828
gse,max_delays_ns,1.06667
gse,period_ns,1.06667
gse,power_mw,69.423
gse,setup_slack_ns,0.049394
gse,standard_cell_power_mw,16.0846
gse,synth_cells,55553
gse,timed_endpoints,53546
gse,wire_length_um,626428
gse_b4,bench_cycles,79106
gse_b4,bench_slot_growth,69
gse_b4,bench_slot_results_after_drain,69
gse_b4,bench_tile_cycles,31531
gse_b4,cell_area_um2,12711.8
gse_b4,core_area_um2,43767.9
gse_b4,die_area_um2,45601.9
gse_b4,excepted_endpoints,872
gse_b4,exceptions,14
gse_b4,hold_slack_ns,0.009053
gse_b4,max_delays_ns,1.06667
gse_b4,period_ns,1.06667
gse_b4,power_mw,57.7975
gse_b4,setup_slack_ns,0.054452
gse_b4,standard_cell_power_mw,15.0165
gse_b4,synth_cells,59261
gse_b4,timed_endpoints,61942
gse_b4,wire_length_um,585775
gse_eco1,bench_cycles,75648
gse_eco1,bench_tile_cycles,30959
gse_eco1,cell_area_um2,11522.2
gse_eco1,core_area_um2,42417.2
gse_eco1,die_area_um2,44223
gse_eco1,excepted_endpoints,872
gse_eco1,exceptions,14
gse_eco1,hold_slack_ns,0.008595
gse_eco1,max_delays_ns,1.25
gse_eco1,period_ns,1.25
gse_eco1,power_mw,63.2995
gse_eco1,setup_slack_ns,0.12316
gse_eco1,standard_cell_power_mw,13.3257
gse_eco1,synth_cells,57257
gse_eco1,timed_endpoints,53418
gse_eco1,wire_length_um,589095
gse_eco2,bench_cycles,78027
gse_eco2,bench_slot_growth,69
gse_eco2,bench_slot_results_after_drain,69
gse_eco2,bench_tile_cycles,30959
gse_eco2,cell_area_um2,11900.6
gse_eco2,core_area_um2,42052.5
gse_eco2,die_area_um2,43850.6
gse_eco2,excepted_endpoints,872
gse_eco2,exceptions,14
gse_eco2,hold_slack_ns,0.003816
gse_eco2,max_delays_ns,1.06667
gse_eco2,period_ns,1.06667
gse_eco2,power_mw,69.2335
gse_eco2,setup_slack_ns,0.046839
gse_eco2,standard_cell_power_mw,15.8707
gse_eco2,synth_cells,55165
gse_eco2,timed_endpoints,53436
gse_eco2,wire_length_um,614672
