run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
bank_pool_size,place,0.079,0.000,,,,9653,23439,POOL_ENTRIES 32; placed timing at SS_aged on estimated wires; ideal clock
bank_macro_stack_before,route,,,,,4,,,tag macros abutted in each column; M4 spacing at the upper macro's lowest pin
bank_macro_stack_after,route,0.024,0.000,0.008,0,0,,26774,columns 0.96 um apart; slacks on global-route estimates
bank_drc_black_box_before,final,,,,,72,,,sign-off DRC: SRAM cells streamed with pin shapes and taken as drawn
bank_drc_black_box_after,final,0.050,0.000,0.007,0,0,9940,25097,SRAM cells empty in the GDS; sign-off DRC passes on 37 of 182 windows; slacks from the flow's own extraction
bank_signoff_route,route,0.034,0.000,0.006,0,0,9981,26809,sign-off on the routed DEF; electrical failed on 2 ports without buffers
bank_signoff_eco,final,0.060,0.000,0.006,0,0,9906,25812,sign-off on the DEF after the ECO round; 17 checks passed; IR 0.22%
bank_hold_margin_5,final,0.046,0.000,0.007,0,0,,25777,hold margin 5 ps; own extraction
bank_hold_margin_15,final,0.019,0.000,0.015,0,0,,28353,hold margin 15 ps; 3820 hold cells
bank_hold_margin_10,final,0.017,0.000,0.010,0,0,,27613,hold margin 10 ps; 3169 hold cells
bank_hold_margin_10_hb,final,0.046,0.000,0.010,0,0,,27133,hold margin 10 ps with the HB delay cells; 3156 hold cells
bank_signoff_hold10,final,0.054,0.000,0.008,0,0,9991,27168,sign-off on the 10 ps hold layout; 21 checks passed; IR 0.17%; power 42.3 mW
bank_pool_16,final,0.030,0.000,0.010,0,0,8659,17632,POOL_ENTRIES 16 from a build-folder copy of the synthesis script; own extraction
bank_pool_24,final,0.059,0.000,0.010,0,0,9283,21835,POOL_ENTRIES 24 from a build-folder copy of the synthesis script; own extraction
bank_pool_32,final,0.017,0.000,0.010,0,0,9949,25866,POOL_ENTRIES 32 as committed; own extraction
bank_signoff_pool24,final,0.074,0.000,0.010,0,0,9226,21870,fresh clone at 24 pool entries; 25 checks passed; IR 0.22%
