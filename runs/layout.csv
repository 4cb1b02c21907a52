run,stage,cells,cell_area_um2,utilization_pct,wns_ns,clk_core_wns_ns,tns_ns,hold_wns_ns,placement_overflow,drc,clocks
first_placement,global_place,45708,499568,45.8,-0.024,,-0.024,-0.243,0.099,,ideal
first_placement,detail_place,45727,500265,45.8,0.875,,0.000,-0.241,,,ideal
first_placement,cts,47224,519526,46.2,1.796,,0.000,0.150,,,propagated
three_hypotheses,global_place,39913,435876,44.7,1.080,1.080,0.000,-0.242,0.099,,ideal
three_hypotheses,detail_place,39904,436231,44.7,1.157,1.157,0.000,-0.240,,0,ideal
clock_tree_first,cts,42637,458621,45.2,0.312,0.600,0.000,0.150,,,propagated
clock_tree,cts,40708,451574,45.0,0.710,1.399,0.000,0.150,,0,propagated
