run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
top_place_channels_before,place,-0.041,-0.115,-0.176,,,75758,,placeholder bank view; 83 slew violations, cells stranded in the channels along the banks' far sides
top_place_channels_after,place,0.000,0.000,-0.176,,,75579,,placeholder bank view; strips closed and rows cut; 2 slew violations
top_place_wire50,place,-0.058,-0.173,0.006,,,78268,,bank view from the bank's placement; repeaters every 50 um
top_place_wire100,place,0.020,0.000,0.006,,,78247,,repeaters from 100 um; 3 slew violations
top_place_scan,place,0.052,0.000,0.023,0.099,,78972,38860,scan swapped and stitched; no slew violation; chains 32 to 37 hold 1308 flip-flops
