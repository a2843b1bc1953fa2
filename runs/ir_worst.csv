# Worst static drop points, from build/signoff/vaf/ir, supply 0.700 V
rail,rank,x_um,y_um,drop_mv,drop_pct,node
VDD,1,80.082,32.130,3.992,0.570,macro_clock_buffer_4
VDD,2,58.860,0.270,3.599,0.514,FILLER_1_1089
VDD,3,60.264,32.130,3.495,0.499,FILLER_119_1113
VDD,4,50.139,0.270,3.454,0.493,input4583
VDD,5,79.704,0.270,3.376,0.482,PHY_EDGE_ROW_0_6_Left_516
VDD,6,44.901,0.270,3.197,0.457,input4538
VDD,7,44.982,32.130,3.150,0.450,macro_clock_buffer_2
VDD,8,65.980,16.944,3.118,0.445,u_line_buffer.g_bank\[3\].u_bank.u_macro
VDD,9,60.264,14.850,3.055,0.436,FILLER_54_1113
VDD,10,76.707,39.150,2.974,0.425,FILLER_144_1420
VSS,1,25.164,31.860,3.917,0.560,FILLER_117_463
VSS,2,95.364,31.860,3.885,0.555,FILLER_117_1763
VSS,3,25.245,0.540,3.796,0.542,input4516
VSS,4,15.741,0.540,3.257,0.465,input4889
VSS,5,114.939,0.540,3.145,0.449,input4820
VSS,6,115.128,31.860,3.123,0.446,macro_clock_buffer_6
VSS,7,10.449,0.540,3.044,0.435,input4512
VSS,8,95.337,0.540,2.897,0.414,input4810
VSS,9,9.882,31.860,2.894,0.413,macro_clock_buffer_0
VSS,10,4.180,16.560,2.888,0.413,u_line_buffer.g_bank\[0\].u_bank.u_macro
