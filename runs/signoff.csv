name,figure,value
lrf_tile,cell_area_um2,2700.84
lrf_tile,core_area_um2,4308.91
lrf_tile,die_area_um2,4600.28
lrf_tile,excepted_endpoints,0
lrf_tile,exceptions,2
lrf_tile,hold_slack_ns,0.006715
lrf_tile,period_ns,0.893
lrf_tile,power_mw,9.29379
lrf_tile,setup_slack_ns,0.042338
lrf_tile,synth_cells,13136
lrf_tile,timed_endpoints,16446
lrf_tile,wire_length_um,74020.6
lrf_tile-trial,cell_area_um2,2782.42
lrf_tile-trial,core_area_um2,4455.18
lrf_tile-trial,die_area_um2,4751.56
lrf_tile-trial,excepted_endpoints,0
lrf_tile-trial,exceptions,2
lrf_tile-trial,hold_slack_ns,0.0058
lrf_tile-trial,period_ns,0.893
lrf_tile-trial,power_mw,11.7006
lrf_tile-trial,setup_slack_ns,0.041044
lrf_tile-trial,synth_cells,13738
lrf_tile-trial,timed_endpoints,17064
lrf_tile-trial,wire_length_um,72921.1
lrf_unit,bench_compute_overhead_cycles,35
lrf_unit,bench_pairs_per_cycle,15.074
lrf_unit,bench_peak_pairs_per_cycle,16
lrf_unit,bench_tiles,16
lrf_unit,cell_area_um2,2964.97
lrf_unit,core_area_um2,106150
lrf_unit,die_area_um2,107795
lrf_unit,energy_per_pair_pj,11.4
lrf_unit,excepted_endpoints,0
lrf_unit,exceptions,2
lrf_unit,hold_slack_ns,0.008248
lrf_unit,peak_pairs_per_tile_cycle,1
lrf_unit,period_ns,0.893
lrf_unit,power_mw,192.434
lrf_unit,setup_slack_ns,0.026949
lrf_unit,sustained_pairs_per_tile_cycle,0.942125
lrf_unit,synth_cells,12849
lrf_unit,timed_endpoints,24668
lrf_unit,wire_length_um,356626
lrf_unit-tile_trial,bench_compute_overhead_cycles,35
lrf_unit-tile_trial,bench_pairs_per_cycle,15.074
lrf_unit-tile_trial,bench_peak_pairs_per_cycle,16
lrf_unit-tile_trial,bench_tiles,16
lrf_unit-tile_trial,cell_area_um2,2963.75
lrf_unit-tile_trial,core_area_um2,108652
lrf_unit-tile_trial,die_area_um2,110317
lrf_unit-tile_trial,energy_per_pair_pj,13.9521
lrf_unit-tile_trial,excepted_endpoints,0
lrf_unit-tile_trial,exceptions,2
lrf_unit-tile_trial,hold_slack_ns,0.007839
lrf_unit-tile_trial,peak_pairs_per_tile_cycle,1
lrf_unit-tile_trial,period_ns,0.893
lrf_unit-tile_trial,power_mw,235.513
lrf_unit-tile_trial,setup_slack_ns,0.017405
lrf_unit-tile_trial,sustained_pairs_per_tile_cycle,0.942125
lrf_unit-tile_trial,synth_cells,12850
lrf_unit-tile_trial,timed_endpoints,24656
lrf_unit-tile_trial,wire_length_um,357202
lrf_unit-trial,bench_compute_overhead_cycles,35
lrf_unit-trial,bench_pairs_per_cycle,15.074
lrf_unit-trial,bench_peak_pairs_per_cycle,16
lrf_unit-trial,bench_tiles,16
lrf_unit-trial,cell_area_um2,2963.75
lrf_unit-trial,core_area_um2,108652
lrf_unit-trial,die_area_um2,110317
lrf_unit-trial,energy_per_pair_pj,13.9513
lrf_unit-trial,excepted_endpoints,0
lrf_unit-trial,exceptions,2
lrf_unit-trial,hold_slack_ns,0.007839
lrf_unit-trial,peak_pairs_per_tile_cycle,1
lrf_unit-trial,period_ns,0.893
lrf_unit-trial,power_mw,235.5
lrf_unit-trial,setup_slack_ns,0.017421
lrf_unit-trial,sustained_pairs_per_tile_cycle,0.942125
lrf_unit-trial,synth_cells,12931
lrf_unit-trial,timed_endpoints,24660
lrf_unit-trial,wire_length_um,357523
