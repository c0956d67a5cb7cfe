name,figure,value
ballina,bench_bist_from_ns,408350
ballina,bench_bist_to_ns,448025
ballina,bench_lanes_from_ns,365257
ballina,bench_lanes_to_ns,371457
ballina,bench_update_cycles,816
ballina,cell_area_um2,948309
ballina,core_area_um2,4.06655e+06
ballina,die_area_um2,7.72284e+06
ballina,excepted_endpoints,20396
ballina,exceptions,35
ballina,hold_slack_ns,-0.000205
ballina,max_delays_ns,8.333
ballina,period_ns,8.333
ballina,power_mw,73.5914
ballina,setup_slack_ns,0.277073
ballina,synth_cells,48721
ballina,timed_endpoints,80240
ballina,wire_length_um,3.26637e+06
