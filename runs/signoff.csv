name,figure,value
lrf_tile,cell_area_um2,2873.82
lrf_tile,core_area_um2,4455.18
lrf_tile,die_area_um2,4751.56
lrf_tile,excepted_endpoints,0
lrf_tile,exceptions,2
lrf_tile,hold_slack_ns,0.007027
lrf_tile,period_ns,0.943
lrf_tile,power_mw,11.1854
lrf_tile,setup_slack_ns,0.043193
lrf_tile,synth_cells,13615
lrf_tile,timed_endpoints,17034
lrf_tile,wire_length_um,67734
