name,figure,value
lrf_tile,cell_area_um2,2751.7
lrf_tile,core_area_um2,4455.18
lrf_tile,die_area_um2,4751.56
lrf_tile,excepted_endpoints,0
lrf_tile,exceptions,2
lrf_tile,hold_slack_ns,0.007726
lrf_tile,period_ns,0.943
lrf_tile,power_mw,11.0474
lrf_tile,setup_slack_ns,0.041058
lrf_tile,synth_cells,13615
lrf_tile,timed_endpoints,17034
lrf_tile,wire_length_um,75779.6
lrf_unit,bench_compute_overhead_cycles,35
lrf_unit,bench_pairs_per_cycle,15.074
lrf_unit,bench_peak_pairs_per_cycle,16
lrf_unit,bench_tiles,16
lrf_unit,cell_area_um2,2873.79
lrf_unit,core_area_um2,108652
lrf_unit,die_area_um2,110317
lrf_unit,excepted_endpoints,0
lrf_unit,exceptions,2
lrf_unit,hold_slack_ns,0.003888
lrf_unit,peak_pairs_per_tile_cycle,1
lrf_unit,period_ns,0.943
lrf_unit,power_mw,222.441
lrf_unit,setup_slack_ns,0.040923
lrf_unit,sustained_pairs_per_tile_cycle,0.942125
lrf_unit,synth_cells,12581
lrf_unit,timed_endpoints,24550
lrf_unit,wire_length_um,360950
