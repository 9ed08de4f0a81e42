run,level,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC count,area (um2),cells,commit
kolda_slice_route_pins_1,kolda_slice,detailed route stopped (DRT-0255 on 22 nets),-1.8 (global route),-1.8 (global route),,0,,,,f024a8b
kolda_slice_route_pins_2,kolda_slice,detailed route stopped (DRT-0255 on 22 nets),+4.2 (global route),0 (global route),,0,,,,f024a8b with the M5 straps moved out of the gap (dropped)
kolda_lsu_route,kolda_lsu,global route stopped (overflow 43871 after 5 extra iterations),-47.5 (after the tree),-80.0 (after the tree),-117.0 (after the tree),43871,,,75589,678a529
