name,figure,value
kva_engine,bench_candidates_per_kcycle,1.949
kva_engine,bench_cycles,40685
kva_engine,cell_area_um2,14267
kva_engine,core_area_um2,326376
kva_engine,die_area_um2,329238
kva_engine,excepted_endpoints,2961
kva_engine,exceptions,26
kva_engine,hold_slack_ns,0.008497
kva_engine,max_delays_ns,0.68
kva_engine,period_ns,0.68
kva_engine,power_mw,413.396
kva_engine,setup_slack_ns,0.002197
kva_engine,synth_cells,39625
kva_engine,timed_endpoints,137762
kva_engine,wire_length_um,2.05287e+06
kva_engine_b0,bench_candidates_per_kcycle,1.949
kva_engine_b0,bench_cycles,40685
kva_engine_b0,cell_area_um2,14315.3
kva_engine_b0,core_area_um2,326376
kva_engine_b0,die_area_um2,329238
kva_engine_b0,excepted_endpoints,2961
kva_engine_b0,exceptions,26
kva_engine_b0,hold_slack_ns,0.003139
kva_engine_b0,max_delays_ns,0.68
kva_engine_b0,period_ns,0.68
kva_engine_b0,power_mw,413.421
kva_engine_b0,setup_slack_ns,0.000986
kva_engine_b0,synth_cells,39625
kva_engine_b0,timed_endpoints,137762
kva_engine_b0,wire_length_um,2.05277e+06
kva_tile,bench_candidates_per_kcycle,1.949
kva_tile,bench_cycles,40685
kva_tile,cell_area_um2,7286.75
kva_tile,core_area_um2,22781.7
kva_tile,die_area_um2,24270.5
kva_tile,excepted_endpoints,0
kva_tile,exceptions,6
kva_tile,hold_slack_ns,0.009046
kva_tile,period_ns,0.68
kva_tile,power_mw,49.4164
kva_tile,setup_slack_ns,0.021087
kva_tile,synth_cells,35702
kva_tile,timed_endpoints,55926
kva_tile,wire_length_um,370511
kva_tile_b0,bench_candidates_per_kcycle,1.949
kva_tile_b0,bench_cycles,40685
kva_tile_b0,cell_area_um2,7289.64
kva_tile_b0,core_area_um2,22781.7
kva_tile_b0,die_area_um2,24270.5
kva_tile_b0,excepted_endpoints,0
kva_tile_b0,exceptions,6
kva_tile_b0,hold_slack_ns,0.005853
kva_tile_b0,period_ns,0.68
kva_tile_b0,power_mw,49.4198
kva_tile_b0,setup_slack_ns,0.020893
kva_tile_b0,synth_cells,35702
kva_tile_b0,timed_endpoints,55926
kva_tile_b0,wire_length_um,370592
