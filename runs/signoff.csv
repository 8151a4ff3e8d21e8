name,figure,value
gse,bench_cycles,75648
gse,bench_tile_cycles,30959
gse,cell_area_um2,13920.7
gse,core_area_um2,43767.9
gse,die_area_um2,45601.9
gse,synth_cells,65418
