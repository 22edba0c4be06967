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
