name,figure,value
ballina,bench_bist_from_ns,408350
ballina,bench_bist_to_ns,448025
ballina,bench_peak_adc_words,24
ballina,bench_peak_cand0_reads,58
ballina,bench_peak_cand0_writes,0
ballina,bench_peak_cmd_beats,29
ballina,bench_peak_from_ns,403218
ballina,bench_peak_model0_reads,1
ballina,bench_peak_model0_writes,0
ballina,bench_peak_model1_reads,1
ballina,bench_peak_model1_writes,0
ballina,bench_peak_spi_edges,10
ballina,bench_peak_to_ns,403694
ballina,bench_peak_trace0_reads,1
ballina,bench_peak_trace0_writes,0
ballina,bench_peak_trace1_reads,0
ballina,bench_peak_trace1_writes,0
ballina,bench_peak_trace2_reads,0
ballina,bench_peak_trace2_writes,2
ballina,bench_peak_trace3_reads,0
ballina,bench_peak_trace3_writes,2
ballina,bench_update_cycles,816
ballina,cell_area_um2,948969
ballina,core_area_um2,4.06655e+06
ballina,die_area_um2,7.72284e+06
ballina,excepted_endpoints,20396
ballina,exceptions,35
ballina,hold_slack_ns,0.044039
ballina,max_delays_ns,8.333
ballina,period_ns,8.333
ballina,power_mw,91.9711
ballina,setup_slack_ns,0.240448
ballina,synth_cells,48721
ballina,timed_endpoints,80240
ballina,wire_length_um,3.26171e+06
