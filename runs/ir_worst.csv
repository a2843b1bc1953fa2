# Worst static drop points, from build/signoff/vaf_eco/ir, supply 0.700 V
rail,rank,x_um,y_um,drop_mv,drop_pct,node
VDD,1,80.082,31.860,3.892,0.556,macro_clock_buffer_4
VDD,2,58.617,0.540,3.560,0.509,FILLER_0_1085
VDD,3,48.033,0.540,3.490,0.499,input4821
VDD,4,53.433,0.540,3.445,0.492,FILLER_0_989
VDD,5,60.264,31.860,3.436,0.491,FILLER_116_1113
VDD,6,79.704,0.540,3.225,0.461,PHY_EDGE_ROW_0_6_Left_512
VDD,7,44.982,31.860,3.095,0.442,macro_clock_buffer_2
VDD,8,65.980,16.944,3.061,0.437,u_line_buffer.g_bank\[3\].u_bank.u_macro
VDD,9,74.340,16.944,2.846,0.407,u_line_buffer.g_bank\[4\].u_bank.u_macro
VDD,10,73.116,35.100,2.837,0.405,u_line_buffer.g_bank\[4\].u_bank._222_
VSS,1,25.164,32.130,3.836,0.548,FILLER_118_463
VSS,2,95.364,32.130,3.792,0.542,FILLER_118_1763
VSS,3,25.353,0.810,3.476,0.497,input4779
VSS,4,13.932,0.810,3.256,0.465,input4998
VSS,5,114.939,0.810,3.057,0.437,input5077
VSS,6,115.128,32.130,3.045,0.435,macro_clock_buffer_6
VSS,7,19.251,0.810,3.015,0.431,FILLER_1_356
VSS,8,95.283,0.810,2.917,0.417,FILLER_1_1764
VSS,9,164.214,64.530,2.895,0.414,FILLER_237_3034
VSS,10,4.180,16.560,2.864,0.409,u_line_buffer.g_bank\[0\].u_bank.u_macro
