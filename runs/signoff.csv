name,figure,value
vaf,bench_attributes_per_cycle,2
vaf,bench_peak_end_ns,11705
vaf,bench_peak_start_ns,5269.1
vaf,bench_resident_latency_cycles,14
vaf,cell_area_um2,8674.2
vaf,core_area_um2,30234.2
vaf,die_area_um2,30328.2
vaf,excepted_endpoints,592
vaf,exceptions,16
vaf,hold_slack_ns,0.004672
vaf,max_delays_ns,0.943
vaf,period_ns,0.943
vaf,power_mw,28.1169
vaf,setup_slack_ns,0.038079
vaf,synth_cells,46729
vaf,timed_endpoints,71846
vaf,wire_length_um,480242
