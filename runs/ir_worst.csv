# Worst static drop points, from build/signoff/vaf/ir, supply 0.700 V
rail,rank,x_um,y_um,drop_mv,drop_pct,node
VDD,1,80.082,31.860,4.047,0.578,macro_clock_buffer_4
VDD,2,60.264,31.860,3.745,0.535,macro_clock_buffer_3
VDD,3,58.779,0.540,3.640,0.520,input4922
VDD,4,48.195,0.540,3.509,0.501,FILLER_1_892
VDD,5,53.217,0.540,3.472,0.496,input4869
VDD,6,79.704,0.540,3.392,0.485,PHY_EDGE_ROW_0_6_Left_512
VDD,7,44.982,31.860,3.176,0.454,macro_clock_buffer_2
VDD,8,65.980,16.944,3.136,0.448,u_line_buffer.g_bank\[3\].u_bank.u_macro
VDD,9,74.340,16.944,2.918,0.417,u_line_buffer.g_bank\[4\].u_bank.u_macro
VDD,10,73.008,35.100,2.890,0.413,FILLER_128_1350
VSS,1,25.164,32.130,3.924,0.561,FILLER_118_463
VSS,2,95.364,32.130,3.876,0.554,FILLER_118_1763
VSS,3,25.299,0.810,3.590,0.513,input4767
VSS,4,14.283,0.810,3.375,0.482,input5075
VSS,5,115.128,32.130,3.110,0.444,macro_clock_buffer_6
VSS,6,19.575,0.810,3.103,0.443,FILLER_1_362
VSS,7,114.939,0.810,3.078,0.440,input5081
VSS,8,95.445,0.810,2.989,0.427,input5062
VSS,9,4.180,16.560,2.927,0.418,u_line_buffer.g_bank\[0\].u_bank.u_macro
VSS,10,164.214,64.530,2.924,0.418,FILLER_237_3034
