# Worst static drop points, from build/signoff/vaf/ir, supply 0.700 V
rail,rank,x_um,y_um,drop_mv,drop_pct,node
VDD,1,80.082,31.860,3.961,0.566,macro_clock_buffer_4
VDD,2,60.291,31.860,3.683,0.526,FILLER_116_1116
VDD,3,58.779,0.540,3.557,0.508,input4922
VDD,4,48.195,0.540,3.468,0.495,FILLER_1_892
VDD,5,53.217,0.540,3.418,0.488,input4869
VDD,6,79.704,0.540,3.140,0.449,PHY_EDGE_ROW_0_6_Left_512
VDD,7,44.982,31.860,3.091,0.442,macro_clock_buffer_2
VDD,8,65.980,16.944,3.057,0.437,u_line_buffer.g_bank\[3\].u_bank.u_macro
VDD,9,74.340,16.944,2.842,0.406,u_line_buffer.g_bank\[4\].u_bank.u_macro
VDD,10,73.170,35.100,2.780,0.397,FILLER_128_1350
VSS,1,25.164,32.130,3.834,0.548,FILLER_118_463
VSS,2,95.364,32.130,3.793,0.542,FILLER_118_1763
VSS,3,25.326,0.810,3.685,0.526,input4767
VSS,4,14.283,0.810,3.332,0.476,input5075
VSS,5,19.413,0.810,3.036,0.434,input5241
VSS,6,115.128,32.130,3.031,0.433,macro_clock_buffer_6
VSS,7,114.939,0.810,2.997,0.428,input5081
VSS,8,164.268,64.530,2.906,0.415,macro_clock_buffer_8
VSS,9,95.283,0.810,2.904,0.415,FILLER_1_1764
VSS,10,4.180,16.560,2.869,0.410,u_line_buffer.g_bank\[0\].u_bank.u_macro
