name,kind,group,master,x_um,y_um,ties
spare_itp_table_bankmux_0,gate,bankmux,OR2x2_ASAP7_75t_R,100.548,1.755,A:spare_itp_table_bankmux_0_tie_A:HI B:spare_itp_table_bankmux_0_tie_B:HI
spare_itp_table_bankmux_1,gate,bankmux,OA332x1_ASAP7_75t_R,102.087,1.755,A1:spare_itp_table_bankmux_1_tie_A1:HI A2:spare_itp_table_bankmux_1_tie_A2:LO A3:spare_itp_table_bankmux_1_tie_A3:LO B1:spare_itp_table_bankmux_1_tie_B1:HI B2:spare_itp_table_bankmux_1_tie_B2:LO B3:spare_itp_table_bankmux_1_tie_B3:LO C1:spare_itp_table_bankmux_1_tie_C1:HI C2:spare_itp_table_bankmux_1_tie_C2:LO
spare_itp_table_bankmux_2,gate,bankmux,INVx1_ASAP7_75t_R,103.599,1.215,A:spare_itp_table_bankmux_2_tie_A:LO
spare_itp_table_bankmux_3,gate,bankmux,INVx1_ASAP7_75t_R,104.679,2.025,A:spare_itp_table_bankmux_3_tie_A:LO
spare_itp_table_bankmux_4,gate,bankmux,OA21x2_ASAP7_75t_R,100.791,3.105,A1:spare_itp_table_bankmux_4_tie_A1:HI A2:spare_itp_table_bankmux_4_tie_A2:LO B:spare_itp_table_bankmux_4_tie_B:HI
spare_itp_table_bankmux_5,gate,bankmux,AO332x1_ASAP7_75t_R,101.763,2.835,A1:spare_itp_table_bankmux_5_tie_A1:LO A2:spare_itp_table_bankmux_5_tie_A2:HI A3:spare_itp_table_bankmux_5_tie_A3:HI B1:spare_itp_table_bankmux_5_tie_B1:LO B2:spare_itp_table_bankmux_5_tie_B2:HI B3:spare_itp_table_bankmux_5_tie_B3:HI C1:spare_itp_table_bankmux_5_tie_C1:LO C2:spare_itp_table_bankmux_5_tie_C2:HI
spare_itp_table_bankmux_6,gate,bankmux,AO32x1_ASAP7_75t_R,102.600,3.105,A1:spare_itp_table_bankmux_6_tie_A1:LO A2:spare_itp_table_bankmux_6_tie_A2:HI A3:spare_itp_table_bankmux_6_tie_A3:HI B1:spare_itp_table_bankmux_6_tie_B1:LO B2:spare_itp_table_bankmux_6_tie_B2:HI
spare_itp_table_bankmux_7,gate,bankmux,INVx2_ASAP7_75t_SL,103.302,2.835,A:spare_itp_table_bankmux_7_tie_A:LO
spare_itp_table_bankmux_8,gate,bankmux,OR2x2_ASAP7_75t_SL,100.386,4.185,A:spare_itp_table_bankmux_8_tie_A:HI B:spare_itp_table_bankmux_8_tie_B:HI
spare_itp_table_bankmux_9,gate,bankmux,OA21x2_ASAP7_75t_SL,101.979,3.645,A1:spare_itp_table_bankmux_9_tie_A1:HI A2:spare_itp_table_bankmux_9_tie_A2:LO B:spare_itp_table_bankmux_9_tie_B:HI
spare_itp_table_bankmux_10,gate,bankmux,INVx4_ASAP7_75t_R,102.600,4.185,A:spare_itp_table_bankmux_10_tie_A:LO
spare_itp_table_bankmux_11,gate,bankmux,BUFx4f_ASAP7_75t_R,103.140,4.455,A:spare_itp_table_bankmux_11_tie_A:LO
spare_itp_table_bankmux_12,flop,bankmux,SDFHx1_ASAP7_75t_R,99.873,5.805,D:spare_itp_table_bankmux_12_tie_D:LO
spare_itp_table_bankmux_13,flop,bankmux,SDFHx1_ASAP7_75t_R,102.789,5.535,D:spare_itp_table_bankmux_13_tie_D:LO
spare_itp_table_c00_0,gate,c00,OR2x2_ASAP7_75t_R,19.170,17.145,A:spare_itp_table_c00_0_tie_A:HI B:spare_itp_table_c00_0_tie_B:HI
spare_itp_table_c00_1,gate,c00,OA332x1_ASAP7_75t_R,19.305,15.525,A1:spare_itp_table_c00_1_tie_A1:HI A2:spare_itp_table_c00_1_tie_A2:LO A3:spare_itp_table_c00_1_tie_A3:LO B1:spare_itp_table_c00_1_tie_B1:HI B2:spare_itp_table_c00_1_tie_B2:LO B3:spare_itp_table_c00_1_tie_B3:LO C1:spare_itp_table_c00_1_tie_C1:HI C2:spare_itp_table_c00_1_tie_C2:LO
spare_itp_table_c00_2,gate,c00,INVx1_ASAP7_75t_R,20.547,16.065,A:spare_itp_table_c00_2_tie_A:LO
spare_itp_table_c00_3,gate,c00,INVx1_ASAP7_75t_R,21.573,16.335,A:spare_itp_table_c00_3_tie_A:LO
spare_itp_table_c00_4,gate,c00,OA21x2_ASAP7_75t_R,19.251,18.495,A1:spare_itp_table_c00_4_tie_A1:HI A2:spare_itp_table_c00_4_tie_A2:LO B:spare_itp_table_c00_4_tie_B:HI
spare_itp_table_c00_5,gate,c00,AO332x1_ASAP7_75t_R,19.305,17.955,A1:spare_itp_table_c00_5_tie_A1:LO A2:spare_itp_table_c00_5_tie_A2:HI A3:spare_itp_table_c00_5_tie_A3:HI B1:spare_itp_table_c00_5_tie_B1:LO B2:spare_itp_table_c00_5_tie_B2:HI B3:spare_itp_table_c00_5_tie_B3:HI C1:spare_itp_table_c00_5_tie_C1:LO C2:spare_itp_table_c00_5_tie_C2:HI
spare_itp_table_c00_6,gate,c00,AO32x1_ASAP7_75t_R,21.330,18.225,A1:spare_itp_table_c00_6_tie_A1:LO A2:spare_itp_table_c00_6_tie_A2:HI A3:spare_itp_table_c00_6_tie_A3:HI B1:spare_itp_table_c00_6_tie_B1:LO B2:spare_itp_table_c00_6_tie_B2:HI
spare_itp_table_c00_7,gate,c00,INVx2_ASAP7_75t_SL,22.248,17.685,A:spare_itp_table_c00_7_tie_A:LO
spare_itp_table_c00_8,gate,c00,OR2x2_ASAP7_75t_SL,19.170,19.035,A:spare_itp_table_c00_8_tie_A:HI B:spare_itp_table_c00_8_tie_B:HI
spare_itp_table_c00_9,gate,c00,OA21x2_ASAP7_75t_SL,19.089,19.575,A1:spare_itp_table_c00_9_tie_A1:HI A2:spare_itp_table_c00_9_tie_A2:LO B:spare_itp_table_c00_9_tie_B:HI
spare_itp_table_c00_10,gate,c00,INVx4_ASAP7_75t_R,21.006,20.115,A:spare_itp_table_c00_10_tie_A:LO
spare_itp_table_c00_11,gate,c00,BUFx4f_ASAP7_75t_R,21.870,19.575,A:spare_itp_table_c00_11_tie_A:LO
spare_itp_table_c00_12,flop,c00,SDFHx1_ASAP7_75t_R,20.223,20.385,D:spare_itp_table_c00_12_tie_D:LO
spare_itp_table_c00_13,flop,c00,SDFHx1_ASAP7_75t_R,22.545,22.545,D:spare_itp_table_c00_13_tie_D:LO
spare_itp_table_c01_0,gate,c01,OR2x2_ASAP7_75t_R,44.442,16.065,A:spare_itp_table_c01_0_tie_A:HI B:spare_itp_table_c01_0_tie_B:HI
spare_itp_table_c01_1,gate,c01,OA332x1_ASAP7_75t_R,44.523,17.145,A1:spare_itp_table_c01_1_tie_A1:HI A2:spare_itp_table_c01_1_tie_A2:LO A3:spare_itp_table_c01_1_tie_A3:LO B1:spare_itp_table_c01_1_tie_B1:HI B2:spare_itp_table_c01_1_tie_B2:LO B3:spare_itp_table_c01_1_tie_B3:LO C1:spare_itp_table_c01_1_tie_C1:HI C2:spare_itp_table_c01_1_tie_C2:LO
spare_itp_table_c01_2,gate,c01,INVx1_ASAP7_75t_R,44.685,16.605,A:spare_itp_table_c01_2_tie_A:LO
spare_itp_table_c01_3,gate,c01,INVx1_ASAP7_75t_R,45.603,17.415,A:spare_itp_table_c01_3_tie_A:LO
spare_itp_table_c01_4,gate,c01,OA21x2_ASAP7_75t_R,44.739,18.765,A1:spare_itp_table_c01_4_tie_A1:HI A2:spare_itp_table_c01_4_tie_A2:LO B:spare_itp_table_c01_4_tie_B:HI
spare_itp_table_c01_5,gate,c01,AO332x1_ASAP7_75t_R,44.685,18.225,A1:spare_itp_table_c01_5_tie_A1:LO A2:spare_itp_table_c01_5_tie_A2:HI A3:spare_itp_table_c01_5_tie_A3:HI B1:spare_itp_table_c01_5_tie_B1:LO B2:spare_itp_table_c01_5_tie_B2:HI B3:spare_itp_table_c01_5_tie_B3:HI C1:spare_itp_table_c01_5_tie_C1:LO C2:spare_itp_table_c01_5_tie_C2:HI
spare_itp_table_c01_6,gate,c01,AO32x1_ASAP7_75t_R,45.036,17.685,A1:spare_itp_table_c01_6_tie_A1:LO A2:spare_itp_table_c01_6_tie_A2:HI A3:spare_itp_table_c01_6_tie_A3:HI B1:spare_itp_table_c01_6_tie_B1:LO B2:spare_itp_table_c01_6_tie_B2:HI
spare_itp_table_c01_7,gate,c01,INVx2_ASAP7_75t_SL,46.494,17.685,A:spare_itp_table_c01_7_tie_A:LO
spare_itp_table_c01_8,gate,c01,OR2x2_ASAP7_75t_SL,44.496,19.845,A:spare_itp_table_c01_8_tie_A:HI B:spare_itp_table_c01_8_tie_B:HI
spare_itp_table_c01_9,gate,c01,OA21x2_ASAP7_75t_SL,44.847,19.035,A1:spare_itp_table_c01_9_tie_A1:HI A2:spare_itp_table_c01_9_tie_A2:LO B:spare_itp_table_c01_9_tie_B:HI
spare_itp_table_c01_10,gate,c01,INVx4_ASAP7_75t_R,45.468,19.575,A:spare_itp_table_c01_10_tie_A:LO
spare_itp_table_c01_11,gate,c01,BUFx4f_ASAP7_75t_R,45.684,19.035,A:spare_itp_table_c01_11_tie_A:LO
spare_itp_table_c01_12,flop,c01,SDFHx1_ASAP7_75t_R,45.279,20.115,D:spare_itp_table_c01_12_tie_D:LO
spare_itp_table_c01_13,flop,c01,SDFHx1_ASAP7_75t_R,46.089,20.655,D:spare_itp_table_c01_13_tie_D:LO
spare_itp_table_c02_0,gate,c02,OR2x2_ASAP7_75t_R,66.906,16.605,A:spare_itp_table_c02_0_tie_A:HI B:spare_itp_table_c02_0_tie_B:HI
spare_itp_table_c02_1,gate,c02,OA332x1_ASAP7_75t_R,67.419,16.875,A1:spare_itp_table_c02_1_tie_A1:HI A2:spare_itp_table_c02_1_tie_A2:LO A3:spare_itp_table_c02_1_tie_A3:LO B1:spare_itp_table_c02_1_tie_B1:HI B2:spare_itp_table_c02_1_tie_B2:LO B3:spare_itp_table_c02_1_tie_B3:LO C1:spare_itp_table_c02_1_tie_C1:HI C2:spare_itp_table_c02_1_tie_C2:LO
spare_itp_table_c02_2,gate,c02,INVx1_ASAP7_75t_R,68.985,16.605,A:spare_itp_table_c02_2_tie_A:LO
spare_itp_table_c02_3,gate,c02,INVx1_ASAP7_75t_R,70.065,17.145,A:spare_itp_table_c02_3_tie_A:LO
spare_itp_table_c02_4,gate,c02,OA21x2_ASAP7_75t_R,66.825,18.765,A1:spare_itp_table_c02_4_tie_A1:HI A2:spare_itp_table_c02_4_tie_A2:LO B:spare_itp_table_c02_4_tie_B:HI
spare_itp_table_c02_5,gate,c02,AO332x1_ASAP7_75t_R,67.689,18.225,A1:spare_itp_table_c02_5_tie_A1:LO A2:spare_itp_table_c02_5_tie_A2:HI A3:spare_itp_table_c02_5_tie_A3:HI B1:spare_itp_table_c02_5_tie_B1:LO B2:spare_itp_table_c02_5_tie_B2:HI B3:spare_itp_table_c02_5_tie_B3:HI C1:spare_itp_table_c02_5_tie_C1:LO C2:spare_itp_table_c02_5_tie_C2:HI
spare_itp_table_c02_6,gate,c02,AO32x1_ASAP7_75t_R,68.850,18.225,A1:spare_itp_table_c02_6_tie_A1:LO A2:spare_itp_table_c02_6_tie_A2:HI A3:spare_itp_table_c02_6_tie_A3:HI B1:spare_itp_table_c02_6_tie_B1:LO B2:spare_itp_table_c02_6_tie_B2:HI
spare_itp_table_c02_7,gate,c02,INVx2_ASAP7_75t_SL,69.876,17.955,A:spare_itp_table_c02_7_tie_A:LO
spare_itp_table_c02_8,gate,c02,OR2x2_ASAP7_75t_SL,66.744,19.305,A:spare_itp_table_c02_8_tie_A:HI B:spare_itp_table_c02_8_tie_B:HI
spare_itp_table_c02_9,gate,c02,OA21x2_ASAP7_75t_SL,67.365,19.035,A1:spare_itp_table_c02_9_tie_A1:HI A2:spare_itp_table_c02_9_tie_A2:LO B:spare_itp_table_c02_9_tie_B:HI
spare_itp_table_c02_10,gate,c02,INVx4_ASAP7_75t_R,68.850,19.305,A:spare_itp_table_c02_10_tie_A:LO
spare_itp_table_c02_11,gate,c02,BUFx4f_ASAP7_75t_R,69.876,19.845,A:spare_itp_table_c02_11_tie_A:LO
spare_itp_table_c02_12,flop,c02,SDFHx1_ASAP7_75t_R,66.933,20.115,D:spare_itp_table_c02_12_tie_D:LO
spare_itp_table_c02_13,flop,c02,SDFHx1_ASAP7_75t_R,68.229,20.385,D:spare_itp_table_c02_13_tie_D:LO
spare_itp_table_c03_0,gate,c03,OR2x2_ASAP7_75t_R,120.096,16.335,A:spare_itp_table_c03_0_tie_A:HI B:spare_itp_table_c03_0_tie_B:HI
spare_itp_table_c03_1,gate,c03,OA332x1_ASAP7_75t_R,121.851,17.415,A1:spare_itp_table_c03_1_tie_A1:HI A2:spare_itp_table_c03_1_tie_A2:LO A3:spare_itp_table_c03_1_tie_A3:LO B1:spare_itp_table_c03_1_tie_B1:HI B2:spare_itp_table_c03_1_tie_B2:LO B3:spare_itp_table_c03_1_tie_B3:LO C1:spare_itp_table_c03_1_tie_C1:HI C2:spare_itp_table_c03_1_tie_C2:LO
spare_itp_table_c03_2,gate,c03,INVx1_ASAP7_75t_R,122.661,17.415,A:spare_itp_table_c03_2_tie_A:LO
spare_itp_table_c03_3,gate,c03,INVx1_ASAP7_75t_R,123.579,17.145,A:spare_itp_table_c03_3_tie_A:LO
spare_itp_table_c03_4,gate,c03,OA21x2_ASAP7_75t_R,121.041,17.955,A1:spare_itp_table_c03_4_tie_A1:HI A2:spare_itp_table_c03_4_tie_A2:LO B:spare_itp_table_c03_4_tie_B:HI
spare_itp_table_c03_5,gate,c03,AO332x1_ASAP7_75t_R,121.527,18.225,A1:spare_itp_table_c03_5_tie_A1:LO A2:spare_itp_table_c03_5_tie_A2:HI A3:spare_itp_table_c03_5_tie_A3:HI B1:spare_itp_table_c03_5_tie_B1:LO B2:spare_itp_table_c03_5_tie_B2:HI B3:spare_itp_table_c03_5_tie_B3:HI C1:spare_itp_table_c03_5_tie_C1:LO C2:spare_itp_table_c03_5_tie_C2:HI
spare_itp_table_c03_6,gate,c03,AO32x1_ASAP7_75t_R,123.336,18.225,A1:spare_itp_table_c03_6_tie_A1:LO A2:spare_itp_table_c03_6_tie_A2:HI A3:spare_itp_table_c03_6_tie_A3:HI B1:spare_itp_table_c03_6_tie_B1:LO B2:spare_itp_table_c03_6_tie_B2:HI
spare_itp_table_c03_7,gate,c03,INVx2_ASAP7_75t_SL,124.632,18.225,A:spare_itp_table_c03_7_tie_A:LO
spare_itp_table_c03_8,gate,c03,OR2x2_ASAP7_75t_SL,121.068,19.305,A:spare_itp_table_c03_8_tie_A:HI B:spare_itp_table_c03_8_tie_B:HI
spare_itp_table_c03_9,gate,c03,OA21x2_ASAP7_75t_SL,121.635,19.035,A1:spare_itp_table_c03_9_tie_A1:HI A2:spare_itp_table_c03_9_tie_A2:LO B:spare_itp_table_c03_9_tie_B:HI
spare_itp_table_c03_10,gate,c03,INVx4_ASAP7_75t_R,121.716,19.305,A:spare_itp_table_c03_10_tie_A:LO
spare_itp_table_c03_11,gate,c03,BUFx4f_ASAP7_75t_R,125.118,19.845,A:spare_itp_table_c03_11_tie_A:LO
spare_itp_table_c03_12,flop,c03,SDFHx1_ASAP7_75t_R,121.797,20.655,D:spare_itp_table_c03_12_tie_D:LO
spare_itp_table_c03_13,flop,c03,SDFHx1_ASAP7_75t_R,121.905,20.925,D:spare_itp_table_c03_13_tie_D:LO
spare_itp_table_c04_0,gate,c04,OR2x2_ASAP7_75t_R,142.668,16.875,A:spare_itp_table_c04_0_tie_A:HI B:spare_itp_table_c04_0_tie_B:HI
spare_itp_table_c04_1,gate,c04,OA332x1_ASAP7_75t_R,143.451,16.875,A1:spare_itp_table_c04_1_tie_A1:HI A2:spare_itp_table_c04_1_tie_A2:LO A3:spare_itp_table_c04_1_tie_A3:LO B1:spare_itp_table_c04_1_tie_B1:HI B2:spare_itp_table_c04_1_tie_B2:LO B3:spare_itp_table_c04_1_tie_B3:LO C1:spare_itp_table_c04_1_tie_C1:HI C2:spare_itp_table_c04_1_tie_C2:LO
spare_itp_table_c04_2,gate,c04,INVx1_ASAP7_75t_R,144.153,17.145,A:spare_itp_table_c04_2_tie_A:LO
spare_itp_table_c04_3,gate,c04,INVx1_ASAP7_75t_R,143.775,16.065,A:spare_itp_table_c04_3_tie_A:LO
spare_itp_table_c04_4,gate,c04,OA21x2_ASAP7_75t_R,142.587,18.225,A1:spare_itp_table_c04_4_tie_A1:HI A2:spare_itp_table_c04_4_tie_A2:LO B:spare_itp_table_c04_4_tie_B:HI
spare_itp_table_c04_5,gate,c04,AO332x1_ASAP7_75t_R,143.397,17.685,A1:spare_itp_table_c04_5_tie_A1:LO A2:spare_itp_table_c04_5_tie_A2:HI A3:spare_itp_table_c04_5_tie_A3:HI B1:spare_itp_table_c04_5_tie_B1:LO B2:spare_itp_table_c04_5_tie_B2:HI B3:spare_itp_table_c04_5_tie_B3:HI C1:spare_itp_table_c04_5_tie_C1:LO C2:spare_itp_table_c04_5_tie_C2:HI
spare_itp_table_c04_6,gate,c04,AO32x1_ASAP7_75t_R,144.126,18.225,A1:spare_itp_table_c04_6_tie_A1:LO A2:spare_itp_table_c04_6_tie_A2:HI A3:spare_itp_table_c04_6_tie_A3:HI B1:spare_itp_table_c04_6_tie_B1:LO B2:spare_itp_table_c04_6_tie_B2:HI
spare_itp_table_c04_7,gate,c04,INVx2_ASAP7_75t_SL,142.722,17.685,A:spare_itp_table_c04_7_tie_A:LO
spare_itp_table_c04_8,gate,c04,OR2x2_ASAP7_75t_SL,143.910,19.305,A:spare_itp_table_c04_8_tie_A:HI B:spare_itp_table_c04_8_tie_B:HI
spare_itp_table_c04_9,gate,c04,OA21x2_ASAP7_75t_SL,143.559,19.035,A1:spare_itp_table_c04_9_tie_A1:HI A2:spare_itp_table_c04_9_tie_A2:LO B:spare_itp_table_c04_9_tie_B:HI
spare_itp_table_c04_10,gate,c04,INVx4_ASAP7_75t_R,143.748,19.575,A:spare_itp_table_c04_10_tie_A:LO
spare_itp_table_c04_11,gate,c04,BUFx4f_ASAP7_75t_R,144.288,18.765,A:spare_itp_table_c04_11_tie_A:LO
spare_itp_table_c04_12,flop,c04,SDFHx1_ASAP7_75t_R,140.967,22.005,D:spare_itp_table_c04_12_tie_D:LO
spare_itp_table_c04_13,flop,c04,SDFHx1_ASAP7_75t_R,142.587,22.005,D:spare_itp_table_c04_13_tie_D:LO
spare_itp_table_c05_0,gate,c05,OR2x2_ASAP7_75t_R,173.448,24.435,A:spare_itp_table_c05_0_tie_A:HI B:spare_itp_table_c05_0_tie_B:HI
spare_itp_table_c05_1,gate,c05,OA332x1_ASAP7_75t_R,175.527,24.165,A1:spare_itp_table_c05_1_tie_A1:HI A2:spare_itp_table_c05_1_tie_A2:LO A3:spare_itp_table_c05_1_tie_A3:LO B1:spare_itp_table_c05_1_tie_B1:HI B2:spare_itp_table_c05_1_tie_B2:LO B3:spare_itp_table_c05_1_tie_B3:LO C1:spare_itp_table_c05_1_tie_C1:HI C2:spare_itp_table_c05_1_tie_C2:LO
spare_itp_table_c05_2,gate,c05,INVx1_ASAP7_75t_R,178.173,24.165,A:spare_itp_table_c05_2_tie_A:LO
spare_itp_table_c05_3,gate,c05,INVx1_ASAP7_75t_R,179.307,25.245,A:spare_itp_table_c05_3_tie_A:LO
spare_itp_table_c05_4,gate,c05,OA21x2_ASAP7_75t_R,174.609,24.435,A1:spare_itp_table_c05_4_tie_A1:HI A2:spare_itp_table_c05_4_tie_A2:LO B:spare_itp_table_c05_4_tie_B:HI
spare_itp_table_c05_5,gate,c05,AO332x1_ASAP7_75t_R,175.527,24.705,A1:spare_itp_table_c05_5_tie_A1:LO A2:spare_itp_table_c05_5_tie_A2:HI A3:spare_itp_table_c05_5_tie_A3:HI B1:spare_itp_table_c05_5_tie_B1:LO B2:spare_itp_table_c05_5_tie_B2:HI B3:spare_itp_table_c05_5_tie_B3:HI C1:spare_itp_table_c05_5_tie_C1:LO C2:spare_itp_table_c05_5_tie_C2:HI
spare_itp_table_c05_6,gate,c05,AO32x1_ASAP7_75t_R,177.012,24.435,A1:spare_itp_table_c05_6_tie_A1:LO A2:spare_itp_table_c05_6_tie_A2:HI A3:spare_itp_table_c05_6_tie_A3:HI B1:spare_itp_table_c05_6_tie_B1:LO B2:spare_itp_table_c05_6_tie_B2:HI
spare_itp_table_c05_7,gate,c05,INVx2_ASAP7_75t_SL,179.496,24.165,A:spare_itp_table_c05_7_tie_A:LO
spare_itp_table_c05_8,gate,c05,OR2x2_ASAP7_75t_SL,176.850,25.245,A:spare_itp_table_c05_8_tie_A:HI B:spare_itp_table_c05_8_tie_B:HI
spare_itp_table_c05_9,gate,c05,OA21x2_ASAP7_75t_SL,176.175,25.245,A1:spare_itp_table_c05_9_tie_A1:HI A2:spare_itp_table_c05_9_tie_A2:LO B:spare_itp_table_c05_9_tie_B:HI
spare_itp_table_c05_10,gate,c05,INVx4_ASAP7_75t_R,177.768,24.975,A:spare_itp_table_c05_10_tie_A:LO
spare_itp_table_c05_11,gate,c05,BUFx4f_ASAP7_75t_R,178.038,24.435,A:spare_itp_table_c05_11_tie_A:LO
spare_itp_table_c05_12,flop,c05,SDFHx1_ASAP7_75t_R,166.401,22.545,D:spare_itp_table_c05_12_tie_D:LO
spare_itp_table_c05_13,flop,c05,SDFHx1_ASAP7_75t_R,166.401,22.275,D:spare_itp_table_c05_13_tie_D:LO
spare_itp_table_c06_0,gate,c06,OR2x2_ASAP7_75t_R,0.270,24.435,A:spare_itp_table_c06_0_tie_A:HI B:spare_itp_table_c06_0_tie_B:HI
spare_itp_table_c06_1,gate,c06,OA332x1_ASAP7_75t_R,0.891,24.165,A1:spare_itp_table_c06_1_tie_A1:HI A2:spare_itp_table_c06_1_tie_A2:LO A3:spare_itp_table_c06_1_tie_A3:LO B1:spare_itp_table_c06_1_tie_B1:HI B2:spare_itp_table_c06_1_tie_B2:LO B3:spare_itp_table_c06_1_tie_B3:LO C1:spare_itp_table_c06_1_tie_C1:HI C2:spare_itp_table_c06_1_tie_C2:LO
spare_itp_table_c06_2,gate,c06,INVx1_ASAP7_75t_R,2.673,24.435,A:spare_itp_table_c06_2_tie_A:LO
spare_itp_table_c06_3,gate,c06,INVx1_ASAP7_75t_R,2.025,24.165,A:spare_itp_table_c06_3_tie_A:LO
spare_itp_table_c06_4,gate,c06,OA21x2_ASAP7_75t_R,0.459,24.705,A1:spare_itp_table_c06_4_tie_A1:HI A2:spare_itp_table_c06_4_tie_A2:LO B:spare_itp_table_c06_4_tie_B:HI
spare_itp_table_c06_5,gate,c06,AO332x1_ASAP7_75t_R,0.999,24.975,A1:spare_itp_table_c06_5_tie_A1:LO A2:spare_itp_table_c06_5_tie_A2:HI A3:spare_itp_table_c06_5_tie_A3:HI B1:spare_itp_table_c06_5_tie_B1:LO B2:spare_itp_table_c06_5_tie_B2:HI B3:spare_itp_table_c06_5_tie_B3:HI C1:spare_itp_table_c06_5_tie_C1:LO C2:spare_itp_table_c06_5_tie_C2:HI
spare_itp_table_c06_6,gate,c06,AO32x1_ASAP7_75t_R,1.944,24.705,A1:spare_itp_table_c06_6_tie_A1:LO A2:spare_itp_table_c06_6_tie_A2:HI A3:spare_itp_table_c06_6_tie_A3:HI B1:spare_itp_table_c06_6_tie_B1:LO B2:spare_itp_table_c06_6_tie_B2:HI
spare_itp_table_c06_7,gate,c06,INVx2_ASAP7_75t_SL,2.052,24.435,A:spare_itp_table_c06_7_tie_A:LO
spare_itp_table_c06_8,gate,c06,OR2x2_ASAP7_75t_SL,0.648,25.515,A:spare_itp_table_c06_8_tie_A:HI B:spare_itp_table_c06_8_tie_B:HI
spare_itp_table_c06_9,gate,c06,OA21x2_ASAP7_75t_SL,0.459,25.245,A1:spare_itp_table_c06_9_tie_A1:HI A2:spare_itp_table_c06_9_tie_A2:LO B:spare_itp_table_c06_9_tie_B:HI
spare_itp_table_c06_10,gate,c06,INVx4_ASAP7_75t_R,1.728,26.055,A:spare_itp_table_c06_10_tie_A:LO
spare_itp_table_c06_11,gate,c06,BUFx4f_ASAP7_75t_R,2.700,24.975,A:spare_itp_table_c06_11_tie_A:LO
spare_itp_table_c06_12,flop,c06,SDFHx1_ASAP7_75t_R,10.557,24.165,D:spare_itp_table_c06_12_tie_D:LO
spare_itp_table_c06_13,flop,c06,SDFHx1_ASAP7_75t_R,9.045,24.165,D:spare_itp_table_c06_13_tie_D:LO
spare_itp_table_c07_0,gate,c07,OR2x2_ASAP7_75t_R,165.888,0.675,A:spare_itp_table_c07_0_tie_A:HI B:spare_itp_table_c07_0_tie_B:HI
spare_itp_table_c07_1,gate,c07,OA332x1_ASAP7_75t_R,166.671,0.405,A1:spare_itp_table_c07_1_tie_A1:HI A2:spare_itp_table_c07_1_tie_A2:LO A3:spare_itp_table_c07_1_tie_A3:LO B1:spare_itp_table_c07_1_tie_B1:HI B2:spare_itp_table_c07_1_tie_B2:LO B3:spare_itp_table_c07_1_tie_B3:LO C1:spare_itp_table_c07_1_tie_C1:HI C2:spare_itp_table_c07_1_tie_C2:LO
spare_itp_table_c07_2,gate,c07,INVx1_ASAP7_75t_R,169.263,0.405,A:spare_itp_table_c07_2_tie_A:LO
spare_itp_table_c07_3,gate,c07,INVx1_ASAP7_75t_R,169.263,0.675,A:spare_itp_table_c07_3_tie_A:LO
spare_itp_table_c07_4,gate,c07,OA21x2_ASAP7_75t_R,165.915,1.215,A1:spare_itp_table_c07_4_tie_A1:HI A2:spare_itp_table_c07_4_tie_A2:LO B:spare_itp_table_c07_4_tie_B:HI
spare_itp_table_c07_5,gate,c07,AO332x1_ASAP7_75t_R,166.833,0.945,A1:spare_itp_table_c07_5_tie_A1:LO A2:spare_itp_table_c07_5_tie_A2:HI A3:spare_itp_table_c07_5_tie_A3:HI B1:spare_itp_table_c07_5_tie_B1:LO B2:spare_itp_table_c07_5_tie_B2:HI B3:spare_itp_table_c07_5_tie_B3:HI C1:spare_itp_table_c07_5_tie_C1:LO C2:spare_itp_table_c07_5_tie_C2:HI
spare_itp_table_c07_6,gate,c07,AO32x1_ASAP7_75t_R,167.562,0.675,A1:spare_itp_table_c07_6_tie_A1:LO A2:spare_itp_table_c07_6_tie_A2:HI A3:spare_itp_table_c07_6_tie_A3:HI B1:spare_itp_table_c07_6_tie_B1:LO B2:spare_itp_table_c07_6_tie_B2:HI
spare_itp_table_c07_7,gate,c07,INVx2_ASAP7_75t_SL,169.776,1.215,A:spare_itp_table_c07_7_tie_A:LO
spare_itp_table_c07_8,gate,c07,OR2x2_ASAP7_75t_SL,166.212,1.755,A:spare_itp_table_c07_8_tie_A:HI B:spare_itp_table_c07_8_tie_B:HI
spare_itp_table_c07_9,gate,c07,OA21x2_ASAP7_75t_SL,165.969,3.375,A1:spare_itp_table_c07_9_tie_A1:HI A2:spare_itp_table_c07_9_tie_A2:LO B:spare_itp_table_c07_9_tie_B:HI
spare_itp_table_c07_10,gate,c07,INVx4_ASAP7_75t_R,167.832,4.995,A:spare_itp_table_c07_10_tie_A:LO
spare_itp_table_c07_11,gate,c07,BUFx4f_ASAP7_75t_R,169.128,4.185,A:spare_itp_table_c07_11_tie_A:LO
spare_itp_table_c07_12,flop,c07,SDFHx1_ASAP7_75t_R,166.401,2.565,D:spare_itp_table_c07_12_tie_D:LO
spare_itp_table_c07_13,flop,c07,SDFHx2_ASAP7_75t_R,166.428,6.615,D:spare_itp_table_c07_13_tie_D:LO
spare_itp_table_fold_0,gate,fold,OR2x2_ASAP7_75t_R,94.770,29.025,A:spare_itp_table_fold_0_tie_A:HI B:spare_itp_table_fold_0_tie_B:HI
spare_itp_table_fold_1,gate,fold,OA332x1_ASAP7_75t_R,95.391,29.025,A1:spare_itp_table_fold_1_tie_A1:HI A2:spare_itp_table_fold_1_tie_A2:LO A3:spare_itp_table_fold_1_tie_A3:LO B1:spare_itp_table_fold_1_tie_B1:HI B2:spare_itp_table_fold_1_tie_B2:LO B3:spare_itp_table_fold_1_tie_B3:LO C1:spare_itp_table_fold_1_tie_C1:HI C2:spare_itp_table_fold_1_tie_C2:LO
spare_itp_table_fold_2,gate,fold,INVx1_ASAP7_75t_R,97.119,28.755,A:spare_itp_table_fold_2_tie_A:LO
spare_itp_table_fold_3,gate,fold,INVx1_ASAP7_75t_R,97.497,28.755,A:spare_itp_table_fold_3_tie_A:LO
spare_itp_table_fold_4,gate,fold,OA21x2_ASAP7_75t_R,94.851,30.105,A1:spare_itp_table_fold_4_tie_A1:HI A2:spare_itp_table_fold_4_tie_A2:LO B:spare_itp_table_fold_4_tie_B:HI
spare_itp_table_fold_5,gate,fold,AO332x1_ASAP7_75t_R,95.661,30.105,A1:spare_itp_table_fold_5_tie_A1:LO A2:spare_itp_table_fold_5_tie_A2:HI A3:spare_itp_table_fold_5_tie_A3:HI B1:spare_itp_table_fold_5_tie_B1:LO B2:spare_itp_table_fold_5_tie_B2:HI B3:spare_itp_table_fold_5_tie_B3:HI C1:spare_itp_table_fold_5_tie_C1:LO C2:spare_itp_table_fold_5_tie_C2:HI
spare_itp_table_fold_6,gate,fold,AO32x1_ASAP7_75t_R,96.876,29.835,A1:spare_itp_table_fold_6_tie_A1:LO A2:spare_itp_table_fold_6_tie_A2:HI A3:spare_itp_table_fold_6_tie_A3:HI B1:spare_itp_table_fold_6_tie_B1:LO B2:spare_itp_table_fold_6_tie_B2:HI
spare_itp_table_fold_7,gate,fold,INVx2_ASAP7_75t_SL,98.010,29.835,A:spare_itp_table_fold_7_tie_A:LO
spare_itp_table_fold_8,gate,fold,OR2x2_ASAP7_75t_SL,94.500,30.915,A:spare_itp_table_fold_8_tie_A:HI B:spare_itp_table_fold_8_tie_B:HI
spare_itp_table_fold_9,gate,fold,OA21x2_ASAP7_75t_SL,95.607,30.645,A1:spare_itp_table_fold_9_tie_A1:HI A2:spare_itp_table_fold_9_tie_A2:LO B:spare_itp_table_fold_9_tie_B:HI
spare_itp_table_fold_10,gate,fold,INVx4_ASAP7_75t_R,96.552,31.185,A:spare_itp_table_fold_10_tie_A:LO
spare_itp_table_fold_11,gate,fold,BUFx4f_ASAP7_75t_R,97.524,30.645,A:spare_itp_table_fold_11_tie_A:LO
spare_itp_table_fold_12,flop,fold,SDFHx1_ASAP7_75t_R,94.797,31.725,D:spare_itp_table_fold_12_tie_D:LO
spare_itp_table_fold_13,flop,fold,SDFHx1_ASAP7_75t_R,94.851,32.805,D:spare_itp_table_fold_13_tie_D:LO
spare_itp_table_queue_0,gate,queue,OR2x2_ASAP7_75t_R,98.334,23.085,A:spare_itp_table_queue_0_tie_A:HI B:spare_itp_table_queue_0_tie_B:HI
spare_itp_table_queue_1,gate,queue,OA332x1_ASAP7_75t_R,99.657,22.815,A1:spare_itp_table_queue_1_tie_A1:HI A2:spare_itp_table_queue_1_tie_A2:LO A3:spare_itp_table_queue_1_tie_A3:LO B1:spare_itp_table_queue_1_tie_B1:HI B2:spare_itp_table_queue_1_tie_B2:LO B3:spare_itp_table_queue_1_tie_B3:LO C1:spare_itp_table_queue_1_tie_C1:HI C2:spare_itp_table_queue_1_tie_C2:LO
spare_itp_table_queue_2,gate,queue,INVx1_ASAP7_75t_R,100.791,22.545,A:spare_itp_table_queue_2_tie_A:LO
spare_itp_table_queue_3,gate,queue,INVx1_ASAP7_75t_R,101.925,22.545,A:spare_itp_table_queue_3_tie_A:LO
spare_itp_table_queue_4,gate,queue,OA21x2_ASAP7_75t_R,99.009,23.895,A1:spare_itp_table_queue_4_tie_A1:HI A2:spare_itp_table_queue_4_tie_A2:LO B:spare_itp_table_queue_4_tie_B:HI
spare_itp_table_queue_5,gate,queue,AO332x1_ASAP7_75t_R,99.657,23.895,A1:spare_itp_table_queue_5_tie_A1:LO A2:spare_itp_table_queue_5_tie_A2:HI A3:spare_itp_table_queue_5_tie_A3:HI B1:spare_itp_table_queue_5_tie_B1:LO B2:spare_itp_table_queue_5_tie_B2:HI B3:spare_itp_table_queue_5_tie_B3:HI C1:spare_itp_table_queue_5_tie_C1:LO C2:spare_itp_table_queue_5_tie_C2:HI
spare_itp_table_queue_6,gate,queue,AO32x1_ASAP7_75t_R,100.440,24.165,A1:spare_itp_table_queue_6_tie_A1:LO A2:spare_itp_table_queue_6_tie_A2:HI A3:spare_itp_table_queue_6_tie_A3:HI B1:spare_itp_table_queue_6_tie_B1:LO B2:spare_itp_table_queue_6_tie_B2:HI
spare_itp_table_queue_7,gate,queue,INVx2_ASAP7_75t_SL,101.196,23.895,A:spare_itp_table_queue_7_tie_A:LO
spare_itp_table_queue_8,gate,queue,OR2x2_ASAP7_75t_SL,98.226,25.245,A:spare_itp_table_queue_8_tie_A:HI B:spare_itp_table_queue_8_tie_B:HI
spare_itp_table_queue_9,gate,queue,OA21x2_ASAP7_75t_SL,99.819,25.245,A1:spare_itp_table_queue_9_tie_A1:HI A2:spare_itp_table_queue_9_tie_A2:LO B:spare_itp_table_queue_9_tie_B:HI
spare_itp_table_queue_10,gate,queue,INVx4_ASAP7_75t_R,100.062,24.705,A:spare_itp_table_queue_10_tie_A:LO
spare_itp_table_queue_11,gate,queue,BUFx4f_ASAP7_75t_R,102.006,24.975,A:spare_itp_table_queue_11_tie_A:LO
spare_itp_table_queue_12,flop,queue,SDFHx1_ASAP7_75t_R,97.983,26.055,D:spare_itp_table_queue_12_tie_D:LO
spare_itp_table_queue_13,flop,queue,SDFHx1_ASAP7_75t_R,99.765,26.325,D:spare_itp_table_queue_13_tie_D:LO
