name,figure,value
vaf,bench_attributes_per_cycle,2
vaf,bench_peak_end_ns,13190.2
vaf,bench_peak_start_ns,6761.9
vaf,bench_resident_latency_cycles,14
vaf,cell_area_um2,8759.39
vaf,core_area_um2,30234.2
vaf,die_area_um2,30328.2
vaf,excepted_endpoints,592
vaf,exceptions,16
vaf,hold_slack_ns,0.003725
vaf,max_delays_ns,0.943
vaf,period_ns,0.943
vaf,power_mw,27.7146
vaf,setup_slack_ns,0.038106
vaf,synth_cells,48353
vaf,timed_endpoints,71420
vaf,wire_length_um,489897
vaf_1200,bench_attributes_per_cycle,2
vaf_1200,bench_peak_end_ns,12016.4
vaf_1200,bench_peak_start_ns,6203.9
vaf_1200,bench_resident_latency_cycles,14
vaf_1200,cell_area_um2,9373.03
vaf_1200,core_area_um2,30234.2
vaf_1200,die_area_um2,30328.2
vaf_1200,excepted_endpoints,592
vaf_1200,exceptions,16
vaf_1200,hold_slack_ns,0.003116
vaf_1200,max_delays_ns,0.833
vaf_1200,period_ns,0.833
vaf_1200,power_mw,32.0601
vaf_1200,setup_slack_ns,0.009322
vaf_1200,synth_cells,49504
vaf_1200,timed_endpoints,71420
vaf_1200,wire_length_um,489803
