stage,cells,cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_wns_ns,placement_overflow,drc,clocks
global_place,45708,499568,45.8,-0.024,-0.024,-0.243,0.099,,ideal
detail_place,45727,500265,45.8,0.875,0.000,-0.241,,,ideal
cts,47224,519526,46.2,1.796,0.000,0.150,,,propagated
