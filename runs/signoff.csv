name,figure,value
gse,bench_cycles,75648
gse,bench_tile_cycles,30959
gse,cell_area_um2,13623.1
gse,core_area_um2,43767.9
gse,die_area_um2,45601.9
gse,excepted_endpoints,872
gse,exceptions,14
gse,hold_slack_ns,0.008611
gse,max_delays_ns,1.25
gse,period_ns,1.25
gse,power_mw,65.0081
gse,setup_slack_ns,0.223773
gse,synth_cells,65418
gse,timed_endpoints,52400
gse,wire_length_um,620779
