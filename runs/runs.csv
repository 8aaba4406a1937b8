run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,record
tile_floorplan_1,stsr_tile,floorplan (pins failed),,,,,,,,,tile_placement_1.rst
tile_placement_1,stsr_tile,detailed placement,50.7,0.0,2.8,0.099,,1321,8820,59.8,tile_placement_1.rst
top_floorplan_1,stsr_top,floorplan (check failed),,,,,,,,,top_floorplan_1.rst
top_placement_1,stsr_top,detailed placement,-29.3,-271.6,-4.2,0.099,,42904,48942,51,top_placement_1.rst
top_placement_2,stsr_top,detailed placement,13.4,0.0,-4.4,0.099,,42904,48942,51,top_placement_1.rst
top_placement_3,stsr_top,detailed placement,-21.9,-105.2,-4.3,0.100,,52946,55718,50,top_placement_3.rst
top_placement_4,stsr_top,detailed placement,2.2,0.0,2.9,0.099,,52735,54901,50,top_placement_3.rst
