run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
top_place_channels_before,place,-0.041,-0.115,-0.176,,,75758,,placeholder bank view; 83 slew violations, cells stranded in the channels along the banks' far sides
top_place_channels_after,place,0.000,0.000,-0.176,,,75579,,placeholder bank view; strips closed and rows cut; 2 slew violations
top_place_wire50,place,-0.058,-0.173,0.006,,,78268,,bank view from the bank's placement; repeaters every 50 um
top_place_wire100,place,0.020,0.000,0.006,,,78247,,repeaters from 100 um; 3 slew violations
top_place_scan,place,0.052,0.000,0.023,0.099,,78972,38860,scan swapped and stitched; no slew violation; chains 32 to 37 hold 1308 flip-flops
top_route_gap8,global route,,,,4651 gcells,,,,8 um gaps; spine 30.5 um; global routing stopped on congestion
top_route_gap4,global route,,,,484 gcells,,,,4 um gaps; spine 36.5 um; routability-driven placement
top_route_m2_reserve,route,0.000,0.000,0.007,passed,31,,,reserve on M2 only; rail vias at the south pins and the keep-out corner
top_route_pocket,route,0.000,0.000,0.007,passed,0,79908,,north gap from the pocket; bank views from the bank's routed database
top_route_scan_free,route,0.053,0.000,0.006,passed,0,79984,,sign-off slack and electrical pass; 43 scan chains
top_route_die311,route,0.000,0.000,0.007,passed,0,,,die 311.58 um from the bank's final view 121.4 um wide; floorplan check 58 of 58
top_signoff_layout,sign-off,0.043,0.000,0.006,,,97082,,layout and timing checks pass; slack at every mode and corner
top_signoff_drc_before,sign-off drc,,,,,9471,,,V6.S.1-2-3 at the banks' M6 pins
top_signoff_drc_after,sign-off drc,,,,,0,,,cut pitch at the banks' grid; 205 of 1024 windows
top_ir_before,sign-off ir,,,,,,,,power 189.4 mW; drop 3.46% VDD and 3.85% VSS at u_bank0
top_ir_after,sign-off ir,,,,,,,,denser M7 to M9 and 30 um bumps; worst drop 1.26% (8.8 mV)
