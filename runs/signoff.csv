name,figure,value
kva_tile,bench_candidates_per_kcycle,1.949
kva_tile,bench_cycles,40685
kva_tile,cell_area_um2,7223.24
kva_tile,core_area_um2,22215.7
kva_tile,die_area_um2,23328
kva_tile,excepted_endpoints,0
kva_tile,exceptions,6
kva_tile,hold_slack_ns,0.0102
kva_tile,period_ns,0.68
kva_tile,power_mw,49.0251
kva_tile,setup_slack_ns,0.016302
kva_tile,synth_cells,35887
kva_tile,timed_endpoints,55926
kva_tile,wire_length_um,374173
