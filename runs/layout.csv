run,stage,cells,cell_area_um2,utilization_pct,wns_ns,clk_core_wns_ns,tns_ns,hold_wns_ns,placement_overflow,drc,clocks,route_overflow
first_placement,global_place,45708,499568,45.8,-0.024,,-0.024,-0.243,0.099,,ideal,
first_placement,detail_place,45727,500265,45.8,0.875,,0.000,-0.241,,,ideal,
first_placement,cts,47224,519526,46.2,1.796,,0.000,0.150,,,propagated,
three_hypotheses,global_place,39913,435876,44.7,1.080,1.080,0.000,-0.242,0.099,,ideal,
three_hypotheses,detail_place,39904,436231,44.7,1.157,1.157,0.000,-0.240,,0,ideal,
clock_tree_first,cts,42637,458621,45.2,0.312,0.600,0.000,0.150,,,propagated,
clock_tree,cts,40708,451574,45.0,0.710,1.399,0.000,0.150,,0,propagated,
routed_first,global_route,,,,1.051,,0.000,0.152,,,propagated,311
routed_first,detail_route,,,,,,,,,0,propagated,
routed,detail_place,39808,435066,44.7,1.208,1.208,0.000,-0.245,0.099,0,ideal,
routed,cts,40348,447190,44.9,0.351,1.457,0.000,0.126,,,propagated,
routed,global_route,40906,451176,45.0,1.178,1.178,0.000,0.148,,,propagated,0
routed,detail_route,40999,451682,45.0,1.364,1.364,0.000,0.139,,0,extracted,0
closure,cts,40775,450306,44.6,1.677,,0.000,0.150,,,propagated,
closure,global_route,,,,,,,,,,propagated,1
closure,detail_route,41381,455553,45.1,1.229,1.229,0.000,0.154,,0,extracted,
eco_1_1,eco_route,41421,455877,45.1,1.227,1.227,0.000,0.154,,0,extracted,
eco_1_2,eco_spares,42087,461723,45.3,1.210,1.210,0.000,0.154,,0,extracted,
g20_run_3,final,,,45.65,1.036,1.036,0.000,0.151,,,extracted,
g20_v2,final,42552,466396,45.39,0.923,0.923,0.000,0.158,,0,extracted,
g21_run_1,final,,,,,,,,,,extracted,
g21_run_2,final,42909,470849,,1.030,1.030,0.000,0.140,,0,extracted,
g21_run_5,final,42405,462891,45.31,1.146,1.146,0.000,0.154,,0,extracted,
h4_run_1,global_place,46063,502160,44.25,-0.014,,-0.014,-0.241,0.0996,,ideal,
h4_run_1,detail_place,46039,502542,,-0.417,-0.417,-0.751,-0.244,,,ideal,
h4_run_1,cts,,,44.2,0.968,0.968,0.000,0.151,,,estimated,
h4_run_2,detail_route,,,,,,,0.157,,0,estimated,38
h4_run_2,final,48017,531104,,1.145,1.145,0.000,0.156,,0,extracted,
