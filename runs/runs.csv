run,level,stage,WNS,TNS,hold,overflow,DRC count,area
lane-1,lrx_lane,4_place,0.044,0.000,-0.452,,,462022
lane-2,lrx_lane,4_place,0.044,0.000,-0.452,,,435213
lane-3,lrx_lane,4_place,0.016,0.000,-0.462,,,435296
lane-4,lrx_lane,4_place,0.116,0.000,-0.462,,,435265
lane-5,lrx_lane,2_floorplan,-24.373,-2103.977,-0.729,,,404983
lane-5,lrx_lane,4_1_global,-24.410,-2123.038,-0.700,,,404983
lane-5,lrx_lane,4_place,0.009,0.000,-0.460,,,419771
top-1,lrx_top,4_place,-2.275,-638.300,-0.648,,,565084
top-2,lrx_top,4_place,-1.507,-122.162,-0.650,,,564532
top-3,lrx_top,2_floorplan,-29.561,-28976.589,-0.712,,,420320
top-3,lrx_top,4_1_global,-29.578,-29004.172,-0.682,,,420320
top-3,lrx_top,4_place,-0.991,-17.601,-0.649,,,441549
lane-6,lrx_lane,5_cts,0.014,0.000,0.031,,,482048
lane-7,lrx_lane,5_cts,0.027,0.000,0.027,,,458544
lane-8,lrx_lane,4_place,0.064,0.000,-0.425,,,447382
lane-8,lrx_lane,5_cts,0.001,0.000,0.029,,,488946
lane-9,lrx_lane,2_floorplan,-24.110,-2129.023,-0.730,,,432045
lane-9,lrx_lane,4_1_global,-24.146,-2148.195,-0.700,,,432045
lane-9,lrx_lane,4_place,0.007,0.000,-0.448,,,447417
lane-9,lrx_lane,5_cts,0.007,0.000,0.031,,,488627
top-4,lrx_top,2_floorplan,-30.428,-30623.593,-0.712,,,486036
top-4,lrx_top,4_1_global,-30.445,-30653.847,-0.682,,,486036
top-4,lrx_top,4_place,-0.680,-9.568,-0.655,,,509324
top-5,lrx_top,5_cts,-0.003,-0.007,0.069,,,531445
lane-10,lrx_lane,4_place,0.007,0.000,-0.448,,,453968
lane-10,lrx_lane,5_cts,0.007,0.000,0.031,,,495179
lane-10,lrx_lane,6_1_groute,-0.342,-7.081,0.027,0,,495179
top-6,lrx_top,4_place,-1.028,-4.158,-0.648,,,545445
top-6,lrx_top,5_cts,-0.168,-0.283,0.030,,,571004
top-6,lrx_top,6_1_groute,-10.320,,-1.580,21270,,571004
top-7,lrx_top,4_place,-0.150,-2.195,-0.527,,,545744
top-7,lrx_top,5_cts,-0.055,-0.055,0.049,,,571336
top-7,lrx_top,6_1_groute,-0.590,-64.036,0.054,0,,571336
lane-11,lrx_lane,4_place,-0.008,-0.064,-0.469,,,455538
lane-11,lrx_lane,5_cts,0.006,0.000,0.028,,,497249
lane-11,lrx_lane,6_1_groute,-0.283,-1.628,0.025,0,,497249
lane-12,lrx_lane,4_place,0.077,0.000,-0.469,,,455509
lane-12,lrx_lane,5_cts,0.006,0.000,0.028,,,497220
top-8,lrx_top,4_place,-0.193,-2.022,-0.592,,,565135
top-8,lrx_top,5_cts,0.002,0.000,0.033,,,591598
top-8,lrx_top,6_1_groute,-0.604,-47.650,-0.046,0,,591598
lane-12,lrx_lane,6_1_groute,0.010,0.000,0.034,0,,497492
lane-12,lrx_lane,6_2_route,,,,0,0,497503
lane-12,lrx_lane,final,-1.825,-67.663,0.018,0,0,497503
lane-13,lrx_lane,4_place,-0.947,-4.010,-0.480,,,456746
lane-13,lrx_lane,5_cts,-0.013,-0.013,0.023,,,498730
lane-13,lrx_lane,6_1_groute,-0.290,-0.381,0.029,0,,499720
lane-13,lrx_lane,6_2_route,,,,0,0,499753
lane-13,lrx_lane,final,0.367,0.000,-0.002,0,0,499753
lane-14,lrx_lane,5_2_shift,0.510,0.000,0.019,,,498739
lane-14,lrx_lane,6_1_groute,-0.290,-0.381,0.021,0,,501101
lane-14,lrx_lane,6_2_route,,,,0,0,501128
lane-14,lrx_lane,final,0.375,0.000,-0.011,0,0,501128
top-9,lrx_top,4_place,-1.306,-120.010,-0.507,,,573011
top-9,lrx_top,5_cts,-1.565,-21.078,0.039,,,607423
top-10,lrx_top,5_cts,-0.646,-7.861,0.039,,,604313
top-10,lrx_top,5_2_shift,0.505,0.000,0.040,,,604542
lane-15,lrx_lane,6_1_groute,-0.290,-0.381,0.094,0,,503374
lane-15,lrx_lane,6_2_route,,,,0,0,503402
lane-15,lrx_lane,final,0.397,0.000,0.021,0,0,503402
top-10,lrx_top,6_1_groute,-0.887,-60.351,0.051,0,,612756
top-10,lrx_top,6_2_route,,,,0,0,613360
top-10,lrx_top,final,-0.292,-5.538,-0.027,0,0,613360
lane-16,lrx_lane,4_place,-0.402,-8.761,-0.482,,,457505
lane-16,lrx_lane,5_cts,-0.025,-0.042,0.026,,,500488
lane-16,lrx_lane,5_2_shift,0.608,0.000,0.026,,,500491
lane-16,lrx_lane,6_1_groute,-0.095,-0.233,0.056,0,,506330
lane-16,lrx_lane,6_2_route,,,,0,0,506341
lane-16,lrx_lane,6_3_eco,,,,0,0,506406
lane-16,lrx_lane,final,0.470,0.000,0.037,0,0,506406
top-11,lrx_top,4_place,-2.121,-780.761,-0.505,,,573310
top-11,lrx_top,5_cts,-1.051,-69.245,0.033,,,609941
top-11,lrx_top,5_2_shift,5.384,0.000,0.033,,,609941
top-11,lrx_top,6_1_groute,-1.431,-52.823,0.079,0,,626396
top-11,lrx_top,6_2_route,,,,0,0,626685
top-11,lrx_top,6_3_eco,,,,0,0,627416
top-11,lrx_top,final,-0.783,-12.272,0.053,0,0,627416
lane-17,lrx_lane,4_place,-1.026,-4.147,-0.520,,,456928
lane-17,lrx_lane,5_cts,-0.051,-0.237,0.029,,,497561
lane-17,lrx_lane,5_2_shift,0.689,0.000,0.029,,,497568
lane-17,lrx_lane,6_1_groute,-0.024,-0.042,0.088,0,,502389
lane-17,lrx_lane,6_2_route,,,,0,0,502389
lane-17,lrx_lane,6_3_eco_1,,,,0,0,502371
lane-17,lrx_lane,6_3_eco,,,,0,0,502371
lane-17,lrx_lane,final,0.584,0.000,0.054,0,0,502371
top-12,lrx_top,4_place,-2.663,-195.484,-0.440,,,578404
top-12,lrx_top,5_cts,-1.674,-119.205,0.031,,,609031
top-12,lrx_top,5_2_shift,5.520,0.000,0.031,,,609031
top-12,lrx_top,6_1_groute,-1.343,-98.088,0.100,0,,626340
top-12,lrx_top,6_2_route,,,,0,0,626667
top-12,lrx_top,6_3_eco_1,,,,0,0,626612
top-12,lrx_top,6_3_eco,,,,0,0,626877
top-12,lrx_top,final,-0.852,-42.689,0.053,0,0,626877
lane-18,lrx_lane,4_place,-0.473,-1.429,-0.522,,,444918
lane-18,lrx_lane,5_cts,-0.082,-0.155,0.029,,,486539
lane-18,lrx_lane,5_2_shift,0.449,0.000,0.029,,,486544
lane-18,lrx_lane,6_1_groute,-0.323,-0.443,0.101,0,,492013
lane-18,lrx_lane,6_2_route,,,,0,0,492024
lane-18,lrx_lane,6_3_eco_1,,,,0,0,492220
lane-18,lrx_lane,6_3_eco,,,,0,0,492220
lane-18,lrx_lane,final,0.534,0.000,0.054,0,0,492220
top-12f,lrx_top,4_place,-2.278,-206.902,-0.403,,,579249
top-12f,lrx_top,5_cts,-1.468,-120.259,0.032,,,611877
top-12f,lrx_top,6_1_groute,-1.637,-174.152,0.097,0,,630820
top-15t,lrx_top,final,0.045,0.000,0.052,0,0,633024
top-13,lrx_top,4_place,-2.302,-167.207,-0.510,,,590188
top-13,lrx_top,5_cts,-0.525,-8.761,0.031,,,621325
top-13,lrx_top,5_2_shift,5.787,0.000,0.031,,,621325
top-13,lrx_top,6_1_groute,-0.653,-19.158,0.100,0,,632271
top-13,lrx_top,6_2_route,,,,0,0,632396
top-13,lrx_top,6_3_eco_1,,,,0,0,632738
top-13,lrx_top,6_3_eco,,,,0,0,632912
top-13,lrx_top,final,-0.193,-0.700,0.052,0,0,632912
top-14,lrx_top,4_place,-2.302,-167.207,-0.510,,,590188
top-14,lrx_top,5_cts,-0.525,-8.761,0.031,,,621325
top-14,lrx_top,5_2_shift,5.787,0.000,0.031,,,621325
top-14,lrx_top,6_1_groute,-0.653,-19.158,0.100,0,,632271
top-14,lrx_top,6_2_route,,,,0,0,632396
top-14,lrx_top,6_3_eco_1,,,,0,0,632738
top-14,lrx_top,6_3_eco_2,,,,0,0,632912
top-14,lrx_top,6_3_eco,,,,0,0,632972
top-14,lrx_top,final,0.056,0.000,0.052,0,0,632972
top-18t,lrx_top,2_floorplan,-31.383,-37842.424,-0.712,,,551235
top-18t,lrx_top,4_1_global,-31.400,-189125.791,-0.682,,,551235
top-18t,lrx_top,4_place,-1.453,-61.957,-0.458,,,601755
top-18t,lrx_top,5_cts,-0.673,-11.142,0.034,,,632904
top-18t,lrx_top,5_2_shift,5.628,0.000,0.034,,,632904
top-18t,lrx_top,6_1_groute,-0.915,-21.257,0.100,0,,645916
top-18t,lrx_top,6_2_route,,,,0,0,646171
top-18t,lrx_top,6_3_eco_1,,,,0,0,647273
top-18t,lrx_top,6_3_eco_2,,,,0,0,647467
top-18t,lrx_top,6_3_eco,,,,0,0,647619
top-18t,lrx_top,final,-0.084,-0.084,0.050,0,0,647619
top-16,lrx_top,2_floorplan,-31.383,-37842.424,-0.712,,,551235
top-16,lrx_top,4_1_global,-31.400,-189125.791,-0.682,,,551235
top-16,lrx_top,4_place,-1.659,-83.255,-0.372,,,592022
top-16,lrx_top,5_cts,-0.679,-8.275,0.041,,,623629
top-16,lrx_top,5_2_shift,5.644,0.000,0.041,,,623629
top-16,lrx_top,6_1_groute,-0.710,-19.085,0.097,0,,635472
top-16,lrx_top,6_2_route,,,,0,0,635793
top-16,lrx_top,6_3_eco_1,,,,0,0,636352
top-16,lrx_top,6_3_eco_2,,,,0,0,636546
top-16,lrx_top,6_3_eco,,,,0,0,636765
top-16,lrx_top,final,-0.235,-1.472,0.055,0,0,636765
top-17,lrx_top,6_3_eco,,,,0,0,636858
top-17,lrx_top,final,-0.116,-0.197,0.055,0,0,636858
top-19,lrx_top,2_floorplan,-31.232,-36473.471,-0.712,,,544837
top-19,lrx_top,4_1_global,-31.250,-181492.336,-0.682,,,544837
top-19,lrx_top,4_place,-1.202,-43.388,-0.428,,,583789
top-19,lrx_top,5_cts,-0.522,-2.207,0.034,,,612732
top-19,lrx_top,5_2_shift,5.789,0.000,0.034,,,612732
top-19,lrx_top,6_1_groute,-0.483,-2.654,0.098,0,,622836
top-19,lrx_top,6_2_route,-0.410,-1.558,0.076,0,0,623212
top-19,lrx_top,6_3_eco_1,-0.419,-1.615,0.076,0,0,623718
top-19,lrx_top,6_3_eco_2,-0.410,-1.608,0.076,0,0,623847
top-19,lrx_top,6_3_eco,-0.419,-1.622,0.076,0,0,623878
top-19,lrx_top,final,-0.216,-0.809,0.053,0,0,623878
top-20,lrx_top,2_floorplan,-30.592,-35317.485,-0.712,,,545594
top-20,lrx_top,4_1_global,-30.609,-179286.862,-0.682,,,545594
top-20,lrx_top,4_place,-1.156,-34.145,-0.573,,,585683
top-20,lrx_top,5_cts,-0.026,-0.026,0.034,,,613984
top-20,lrx_top,5_2_shift,5.615,0.000,0.034,,,613984
top-20,lrx_top,6_1_groute,-0.734,-2.004,0.069,0,,623424
top-20,lrx_top,6_2_route,-0.229,-0.358,0.044,0,0,623734
top-20,lrx_top,6_3_eco_1,-0.427,-4.989,0.054,0,0,624192
top-20,lrx_top,6_3_eco_2,-0.229,-1.832,0.054,0,0,624290
top-20,lrx_top,6_3_eco,-0.229,-1.832,0.054,0,0,624313
top-20,lrx_top,final,0.185,0.000,0.051,0,0,624313
lane-19,lrx_lane,2_floorplan,-24.103,-1929.280,-0.758,,,422198
lane-19,lrx_lane,4_1_global,-26.072,-126092.145,-0.729,,,422198
lane-19,lrx_lane,4_place,-0.462,-1.395,-0.522,,,447836
lane-19,lrx_lane,5_cts,-0.053,-0.074,0.029,,,489456
lane-19,lrx_lane,5_2_shift,0.505,0.000,0.029,,,489462
lane-19,lrx_lane,6_1_groute,-0.323,-0.429,0.073,0,,494903
lane-19,lrx_lane,6_2_route,0.019,0.000,0.047,0,0,494914
lane-19,lrx_lane,6_3_eco_1,0.019,0.000,0.047,0,0,495094
lane-19,lrx_lane,6_3_eco,0.019,0.000,0.047,0,0,495094
lane-19,lrx_lane,final,0.491,0.000,0.050,0,0,495094
top-21,lrx_top,2_floorplan,-30.592,-35734.688,-0.712,,,545552
top-21,lrx_top,4_1_global,-30.609,-179703.847,-0.682,,,545552
top-21,lrx_top,4_place,-1.820,-125.825,-0.486,,,590330
top-21,lrx_top,5_cts,-0.554,-0.672,0.042,,,618380
top-21,lrx_top,5_2_shift,5.462,0.000,0.042,,,618380
top-21,lrx_top,6_1_groute,-0.248,-5.356,0.099,0,,628185
top-21,lrx_top,6_2_route,0.000,0.000,0.052,0,0,628566
top-21,lrx_top,6_3_eco_1,-0.703,-1.866,0.063,0,0,629394
top-21,lrx_top,6_3_eco_2,-0.373,-0.373,0.063,0,0,629595
top-21,lrx_top,6_3_eco,-0.373,-0.373,0.063,0,0,629673
top-21,lrx_top,final,0.226,0.000,0.053,0,0,629673
lane-20,lrx_lane,4_place,-0.814,-2.161,-0.506,,,436405
lane-20,lrx_lane,5_cts,-0.082,-0.083,0.030,,,484399
lane-20,lrx_lane,6_1_groute,-0.047,-0.091,0.095,0,,495104
lane-20,lrx_lane,6_2_route,0.001,0.000,0.086,0,0,495132
lane-20,lrx_lane,6_3_eco_1,0.001,0.000,0.086,0,0,495335
lane-20,lrx_lane,final,0.555,0.000,0.050,0,0,495335
lane-22t,lrx_lane,2_floorplan,-24.103,-1929.280,-0.758,,,422198
lane-22t,lrx_lane,4_place,-0.462,-1.395,-0.522,,,447837
lane-22t,lrx_lane,5_cts,-0.022,-0.022,0.028,,,479348
lane-22t,lrx_lane,5_2_shift,0.539,0.000,0.028,,,479354
lane-22t,lrx_lane,6_1_groute,-0.065,-0.089,0.097,0,,486564
lane-22t,lrx_lane,6_2_route,0.577,0.000,0.036,0,0,486569
lane-22t,lrx_lane,6_3_eco_1,0.577,0.000,0.050,0,0,486651
lane-22t,lrx_lane,6_3_eco,0.577,0.000,0.050,0,0,486651
lane-22t,lrx_lane,final,0.577,0.000,0.050,0,0,486651
top-22t,lrx_top,2_floorplan,-30.592,-35734.688,-0.712,,,545552
top-22t,lrx_top,4_place,-1.820,-125.622,-0.486,,,590210
top-22t,lrx_top,5_cts,-0.026,-0.026,0.035,,,610315
top-22t,lrx_top,5_2_shift,5.425,0.000,0.035,,,610315
top-22t,lrx_top,6_1_groute,-0.235,-2.468,0.100,0,,618277
top-22t,lrx_top,6_2_route,0.246,0.000,-0.103,0,0,618625
top-22t,lrx_top,6_3_eco_1,-0.160,-0.763,0.060,0,0,619022
top-22t,lrx_top,6_3_eco_2,0.125,0.000,0.060,0,0,619042
top-22t,lrx_top,6_3_eco,0.185,0.000,0.060,0,0,619046
top-22t,lrx_top,final,0.185,0.000,0.060,0,0,619046
top-23t,lrx_top,2_floorplan,-31.227,-36585.189,-0.741,,,535553
top-23t,lrx_top,4_place,-1.619,-9.312,-0.499,,,577903
lane-24t,lrx_lane,4_place,-0.814,-2.161,-0.506,,,436405
lane-24t,lrx_lane,5_cts,-0.032,-0.046,0.030,,,468877
lane-24t,lrx_lane,5_2_shift,0.897,0.000,0.030,,,468877
lane-23,lrx_lane,2_floorplan,-23.993,-1255.517,-0.758,,,412411
lane-23,lrx_lane,4_place,-0.814,-2.161,-0.506,,,436405
lane-23,lrx_lane,5_cts,-0.031,-0.031,0.024,,,479816
lane-23,lrx_lane,5_2_shift,0.521,0.000,0.028,,,479818
lane-23,lrx_lane,6_1_groute,-0.104,-0.291,0.098,0,,489131
lane-23,lrx_lane,6_2_route,0.460,0.000,0.043,0,0,489137
lane-23,lrx_lane,6_3_eco_1,0.460,0.000,0.053,0,0,489160
lane-23,lrx_lane,6_3_eco,0.460,0.000,0.053,0,0,489160
lane-23,lrx_lane,final,0.460,0.000,0.053,0,0,489160
top-24,lrx_top,2_floorplan,-30.592,-35734.688,-0.712,,,545552
top-24,lrx_top,4_place,-1.820,-125.622,-0.486,,,590253
top-24,lrx_top,5_cts,-0.026,-0.026,0.035,,,610241
top-24,lrx_top,5_2_shift,5.425,0.000,0.035,,,610241
top-24,lrx_top,6_1_groute,-0.235,-2.553,0.082,0,,618204
top-24,lrx_top,6_2_route,0.177,0.000,-0.131,0,0,618536
top-24,lrx_top,6_3_eco_1,-0.075,-0.202,0.053,0,0,618975
top-24,lrx_top,6_3_eco_2,0.178,0.000,0.053,0,0,619013
top-24,lrx_top,6_3_eco,0.178,0.000,0.053,0,0,619061
top-24,lrx_top,final,0.178,0.000,0.053,0,0,619061
top-25,lrx_top,2_floorplan,-30.592,-35734.688,-0.712,,,545552
top-25,lrx_top,4_place,-1.820,-125.622,-0.486,,,590253
top-25,lrx_top,5_cts,-0.026,-0.026,0.034,,,610382
top-25,lrx_top,5_2_shift,5.425,0.000,0.035,,,610382
top-25,lrx_top,6_1_groute,-0.235,-2.474,0.085,0,,619765
top-25,lrx_top,6_2_route,0.056,0.000,-0.093,0,0,620167
top-25,lrx_top,6_3_eco_1,-0.159,-0.722,0.050,0,0,620675
top-25,lrx_top,6_3_eco_2,0.186,0.000,0.050,0,0,620737
top-25,lrx_top,6_3_eco,0.186,0.000,0.050,0,0,620761
top-25,lrx_top,final,0.186,0.000,0.050,0,0,620761
lane-24,lrx_lane,2_floorplan,-23.993,-1255.517,-0.758,,,412411
lane-24,lrx_lane,4_place,-0.814,-2.161,-0.506,,,436405
lane-24,lrx_lane,5_cts,-0.032,-0.046,0.030,,,468877
lane-24,lrx_lane,5_2_shift,0.897,0.000,0.030,,,468877
lane-24,lrx_lane,6_1_groute,-0.024,-0.048,0.099,0,,475097
lane-24,lrx_lane,6_2_route,0.526,0.000,0.016,0,0,475102
lane-24,lrx_lane,6_3_eco_1,0.406,0.000,0.051,0,0,475215
lane-24,lrx_lane,6_3_eco,0.406,0.000,0.051,0,0,475215
lane-24,lrx_lane,final,0.406,0.000,0.051,0,0,475215
top-26b,lrx_top,2_floorplan,-31.227,-36585.189,-0.741,,,535553
top-26b,lrx_top,4_place,-1.616,-30.049,-0.499,,,577854
top-26b,lrx_top,5_cts,-0.315,-1.039,0.030,,,607835
top-26b,lrx_top,5_2_shift,6.283,0.000,0.030,,,607835
top-26b,lrx_top,6_1_groute,-0.800,-2.994,0.100,0,,625126
top-26b,lrx_top,6_2_route,-0.242,-0.430,-0.012,0,0,625398
top-26b,lrx_top,6_3_eco_1,-0.150,-0.244,0.054,0,0,625734
top-26b,lrx_top,6_3_eco_2,-0.242,-0.429,0.052,0,0,625856
top-26b,lrx_top,6_3_eco,-0.234,-0.413,0.052,0,0,625888
top-26b,lrx_top,final,-0.234,-0.413,0.052,0,0,625888
top-28,lrx_top,2_floorplan,-31.227,-36585.189,-0.741,,,535553
top-28,lrx_top,4_place,-1.616,-30.049,-0.499,,,577854
top-28,lrx_top,5_cts,-0.315,-1.039,0.030,,,607835
top-28,lrx_top,5_2_shift,6.283,0.000,0.030,,,607835
top-28,lrx_top,6_1_groute,-0.800,-2.994,0.100,0,,625126
top-28,lrx_top,6_2_route,-0.242,-0.430,-0.012,0,0,625398
top-28,lrx_top,6_3_eco_1,-0.150,-0.244,0.054,0,0,625734
top-28,lrx_top,6_3_eco_2,-0.242,-0.429,0.052,0,0,625856
top-28,lrx_top,6_3_eco,0.035,0.000,0.052,0,0,625950
top-28,lrx_top,final,0.035,0.000,0.052,0,0,625950
top-27,lrx_top,2_floorplan,-30.592,-35734.688,-0.712,,,545552
top-27,lrx_top,4_place,-1.820,-125.622,-0.486,,,590252
top-27,lrx_top,5_cts,-0.035,-0.035,0.039,,,610230
top-27,lrx_top,5_2_shift,5.425,0.000,0.039,,,610230
top-27,lrx_top,6_1_groute,-0.295,-4.123,0.083,0,,619661
top-27,lrx_top,6_2_route,0.081,0.000,-0.060,0,0,619895
top-27,lrx_top,6_3_eco_1,-0.084,-0.358,0.051,0,0,620381
top-27,lrx_top,6_3_eco_2,0.154,0.000,0.051,0,0,620499
top-27,lrx_top,6_3_eco,0.154,0.000,0.051,0,0,620586
top-27,lrx_top,final,0.154,0.000,0.051,0,0,620586
lane-25t1,lrx_lane,4_place,-0.643,-3.687,-0.470,,,452742
lane-25t1,lrx_lane,5_cts,-0.483,-1.670,0.030,,,494426
lane-25t1,lrx_lane,6_1_groute,-0.745,-4.138,0.083,0,,503480
lane-25t2,lrx_lane,4_place,-1.792,-52.254,-0.500,,,460751
lane-25t2,lrx_lane,5_cts,-3.660,-56.837,0.014,,,510393
lane-25t3,lrx_lane,4_place,0.004,0.000,-0.466,,,457376
lane-25t3,lrx_lane,5_cts,-0.082,-0.082,0.015,,,499947
lane-25t3,lrx_lane,6_1_groute,-0.319,-0.734,0.083,0,,508760
lane-25t4,lrx_lane,6_3_eco,0.134,0.000,0.061,0,0,508736
lane-25,lrx_lane,2_floorplan,-23.774,-1540.977,-0.758,,,430087
lane-25,lrx_lane,4_place,0.004,0.000,-0.466,,,457376
lane-25,lrx_lane,5_cts,-0.068,-0.068,0.018,,,499588
lane-25,lrx_lane,5_2_shift,0.935,0.000,0.029,,,499588
lane-25,lrx_lane,6_1_groute,-0.136,-0.371,0.074,0,,508698
lane-25,lrx_lane,6_2_route,-0.119,-0.229,0.059,0,0,508709
lane-25,lrx_lane,6_3_eco_1,0.257,0.000,0.062,0,0,508799
lane-25,lrx_lane,6_3_eco,0.257,0.000,0.062,0,0,508799
lane-25,lrx_lane,final,0.257,0.000,0.062,0,0,508799
top-29,lrx_top,2_floorplan,-30.592,-35734.688,-0.712,,,545552
top-29,lrx_top,4_place,-1.820,-125.858,-0.486,,,590284
top-29,lrx_top,5_cts,-0.035,-0.035,0.039,,,610379
top-29,lrx_top,5_2_shift,5.425,0.000,0.039,,,610379
top-29,lrx_top,6_1_groute,-0.295,-2.646,0.083,0,,619848
top-29,lrx_top,6_2_route,0.146,0.000,-0.040,0,0,620049
top-29,lrx_top,6_3_eco_1,-0.138,-0.535,0.056,0,0,620387
top-29,lrx_top,6_3_eco_2,0.109,0.000,0.056,0,0,620420
top-29,lrx_top,6_3_eco,0.109,0.000,0.056,0,0,620423
top-29,lrx_top,final,0.109,0.000,0.056,0,0,620423
top-30t,lrx_top,6_3_eco,-0.045,-0.084,0.052,0,0,620977
lane-26,lrx_lane,2_floorplan,-23.774,-1540.977,-0.758,,,430087
lane-26,lrx_lane,4_place,0.004,0.000,-0.466,,,457376
lane-26,lrx_lane,5_cts,-0.092,-0.092,0.021,,,498918
lane-26,lrx_lane,5_2_shift,0.941,0.000,0.032,,,498918
lane-26,lrx_lane,6_1_groute,-0.179,-0.436,0.084,0,,508152
lane-26,lrx_lane,6_2_route,-0.406,-0.780,0.028,0,0,508190
lane-26,lrx_lane,6_3_eco_1,0.278,0.000,0.052,0,0,508357
lane-26,lrx_lane,6_3_eco,0.278,0.000,0.052,0,0,508357
lane-26,lrx_lane,final,0.278,0.000,0.052,0,0,508357
top-30,lrx_top,2_floorplan,-30.592,-35734.688,-0.712,,,545552
top-30,lrx_top,4_place,-1.820,-125.859,-0.486,,,590288
top-30,lrx_top,5_cts,-0.035,-0.035,0.039,,,610351
top-30,lrx_top,5_2_shift,5.425,0.000,0.039,,,610351
top-30,lrx_top,6_1_groute,-0.295,-2.739,0.027,0,,620231
top-30,lrx_top,6_2_route,-0.083,-0.250,-0.068,0,0,620416
top-30,lrx_top,6_3_eco_1,-0.298,-4.563,0.057,0,0,620853
top-30,lrx_top,6_3_eco_2,-0.045,-0.082,0.052,0,0,620919
top-30,lrx_top,6_3_eco,0.152,0.000,0.052,0,0,621022
top-30,lrx_top,final,0.152,0.000,0.052,0,0,621022
top-31a,lrx_top,4_place,-2.187,-303.865,-0.583,,,592405
top-31a,lrx_top,5_cts,-0.052,-0.136,0.032,,,610143
top-31a,lrx_top,6_1_groute,-0.152,-1.306,0.096,0,,621864
top-31b,lrx_top,4_place,-1.316,-131.614,-0.554,,,593234
top-31b,lrx_top,5_cts,-0.092,-0.098,0.034,,,612866
top-31b,lrx_top,6_1_groute,-0.173,-3.144,0.101,0,,623136
top-31c,lrx_top,4_place,-2.249,-196.661,-0.553,,,592726
top-31c,lrx_top,5_cts,-0.024,-0.046,0.031,,,612717
top-31c,lrx_top,6_1_groute,-0.191,-1.642,0.073,0,,622815
top-31,lrx_top,2_floorplan,-31.684,-37750.128,-0.712,,,548230
top-31,lrx_top,4_place,-2.003,-301.397,-0.561,,,593419
top-31,lrx_top,5_cts,-0.429,-0.547,0.033,,,613541
top-31,lrx_top,5_2_shift,5.529,0.000,0.033,,,613541
top-31,lrx_top,6_1_groute,-0.422,-1.336,0.100,0,,623548
top-31,lrx_top,6_2_route,0.206,0.000,-0.013,0,0,623885
top-31,lrx_top,6_3_eco_1,0.107,0.000,0.046,0,0,624237
top-31,lrx_top,6_3_eco_2,0.177,0.000,0.055,0,0,624308
top-31,lrx_top,6_3_eco,0.177,0.000,0.055,0,0,624315
top-31,lrx_top,final,0.177,0.000,0.055,0,0,624315
top-32,lrx_top,2_floorplan,-31.684,-37750.128,-0.712,,,548230
top-32,lrx_top,4_place,-2.003,-301.409,-0.561,,,593419
top-32,lrx_top,5_cts,-0.429,-0.547,0.033,,,613545
top-32,lrx_top,5_2_shift,5.529,0.000,0.033,,,613545
top-32,lrx_top,6_1_groute,-0.427,-2.031,0.101,0,,623604
top-32,lrx_top,6_2_route,0.116,0.000,-0.042,0,0,623865
top-32,lrx_top,6_3_eco_1,-0.009,-0.009,0.050,0,0,624319
top-32,lrx_top,6_3_eco_2,0.270,0.000,0.059,0,0,624359
top-32,lrx_top,6_3_eco,0.270,0.000,0.059,0,0,624359
top-32,lrx_top,final,0.270,0.000,0.059,0,0,624359
top-33,lrx_top,2_floorplan,-31.684,-37750.128,-0.712,,,548230
top-33,lrx_top,4_place,-2.136,-264.816,-0.572,,,593067
top-33,lrx_top,5_cts,-0.678,-16.002,0.029,,,613518
top-33,lrx_top,5_2_shift,5.509,0.000,0.029,,,613518
top-33,lrx_top,6_1_groute,-0.413,-0.982,0.024,0,,622515
top-33,lrx_top,6_2_route,-0.236,-0.426,-0.010,0,0,622782
top-33,lrx_top,6_3_eco_1,0.021,0.000,0.051,0,0,623159
top-33,lrx_top,6_3_eco_2,0.214,0.000,0.051,0,0,623196
top-33,lrx_top,6_3_eco,0.214,0.000,0.051,0,0,623243
top-33,lrx_top,final,0.214,0.000,0.051,0,0,623243
