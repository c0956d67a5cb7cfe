name,figure,value
ballina,bench_bist_from_ns,447529
ballina,bench_bist_to_ns,487204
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
ballina,cell_area_um2,958943
ballina,core_area_um2,4.06655e+06
ballina,die_area_um2,7.72284e+06
ballina,excepted_endpoints,20400
ballina,exceptions,34
ballina,hold_slack_ns,0.093335
ballina,max_delays_ns,8.333
ballina,period_ns,8.333
ballina,power_mw,88.3083
ballina,setup_slack_ns,0.431495
ballina,synth_cells,50164
ballina,timed_endpoints,87754
ballina,wire_length_um,3.41283e+06
