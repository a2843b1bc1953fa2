# Worst static drop points, from build/signoff/vaf/ir, supply 0.700 V
rail,rank,x_um,y_um,drop_mv,drop_pct,node
VDD,1,79.947,31.860,4.226,0.604,macro_clock_buffer_4
VDD,2,60.480,32.400,3.852,0.550,FILLER_119_1119
VDD,3,58.779,0.540,3.573,0.510,input5328
VDD,4,53.433,0.540,3.441,0.492,FILLER_0_989
VDD,5,44.847,31.860,3.356,0.479,macro_clock_buffer_2
VDD,6,48.249,0.540,3.336,0.477,input5225
VDD,7,79.866,0.540,3.155,0.451,hold9599
VDD,8,65.980,16.944,3.112,0.445,u_line_buffer.g_bank\[3\].u_bank.u_macro
VDD,9,9.747,31.860,3.004,0.429,macro_clock_buffer_0
VDD,10,60.426,11.340,2.956,0.422,hold9007
VSS,1,25.380,32.130,3.961,0.566,FILLER_118_469
VSS,2,95.499,32.130,3.875,0.554,macro_clock_buffer_5
VSS,3,25.353,0.810,3.491,0.499,input5188
VSS,4,15.768,0.810,3.289,0.470,input5559
VSS,5,114.993,32.130,3.165,0.452,macro_clock_buffer_6
VSS,6,10.503,0.810,3.105,0.444,input5627
VSS,7,44.847,32.130,3.099,0.443,macro_clock_buffer_2
VSS,8,114.939,0.810,3.008,0.430,input5476
VSS,9,4.180,16.560,2.904,0.415,u_line_buffer.g_bank\[0\].u_bank.u_macro
VSS,10,9.747,32.130,2.794,0.399,macro_clock_buffer_0
