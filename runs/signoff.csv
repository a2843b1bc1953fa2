name,figure,value
vaf,bench_attributes_per_cycle,2
vaf,bench_peak_end_ns,11705
vaf,bench_peak_start_ns,5269.1
vaf,bench_resident_latency_cycles,14
vaf,cell_area_um2,8681.84
vaf,core_area_um2,30234.2
vaf,die_area_um2,30328.2
vaf,excepted_endpoints,592
vaf,exceptions,16
vaf,hold_slack_ns,0.004123
vaf,max_delays_ns,0.943
vaf,period_ns,0.943
vaf,power_mw,28.0337
vaf,setup_slack_ns,0.038664
vaf,synth_cells,46729
vaf,timed_endpoints,71846
vaf,wire_length_um,480791
vaf_1200,bench_attributes_per_cycle,2
vaf_1200,bench_peak_end_ns,10466.2
vaf_1200,bench_peak_start_ns,4761.1
vaf_1200,bench_resident_latency_cycles,14
vaf_1200,cell_area_um2,9139.79
vaf_1200,core_area_um2,30234.2
vaf_1200,die_area_um2,30328.2
vaf_1200,excepted_endpoints,592
vaf_1200,exceptions,16
vaf_1200,hold_slack_ns,0.005679
vaf_1200,max_delays_ns,0.833
vaf_1200,period_ns,0.833
vaf_1200,power_mw,31.9536
vaf_1200,setup_slack_ns,0.009846
vaf_1200,synth_cells,48207
vaf_1200,timed_endpoints,71846
vaf_1200,wire_length_um,491818
