run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,commit
bank_place_01,am_bank,place,-0.228,-0.228,,,,143196,b3c147d-dirty
bank_place_02,am_bank,place,1.447,0.000,,0,,143196,b3c147d-dirty
bank_place_03,am_bank,place,1.394,0.000,,0,,140227,b3c147d-dirty
bank_place_04,am_bank,place,0.777,0.000,,0,,142735,b3c147d-dirty
bank_place_05,am_bank,place,0.639,0.000,,0,,143424,b3c147d-dirty
top_floorplan_01,kempten_am,floorplan,,,,,,95105,c796797-dirty
top_place_01,kempten_am,place,-16.345,-1315.470,,,,131744,b3c147d-dirty
top_place_02,kempten_am,place,0.013,0.000,,,,,c796797-dirty
top_place_03,kempten_am,place,0.009,0.000,,0,,123152,c796797-dirty
bank_place_06,am_bank,place,1.187,0.000,,0,,142862,c796797-dirty
top_place_04,kempten_am,place,0.687,0.000,-0.259,0,,125570,c796797-dirty
