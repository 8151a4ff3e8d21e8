name,figure,value
gse,bench_cycles,75648
gse,bench_tile_cycles,30959
gse,cell_area_um2,11468.9
gse,core_area_um2,42417.2
gse,die_area_um2,44223
gse,excepted_endpoints,872
gse,exceptions,14
gse,hold_slack_ns,0.008595
gse,max_delays_ns,1.25
gse,period_ns,1.25
gse,power_mw,63.2965
gse,setup_slack_ns,0.123205
gse,standard_cell_power_mw,13.3226
gse,synth_cells,57165
gse,timed_endpoints,53414
gse,wire_length_um,584703
