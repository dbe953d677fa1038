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
top_place_channels_before,place,-0.041,-0.115,-0.176,,,75758,,placeholder bank view; 83 slew violations; cells stranded in the channels along the banks' far sides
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
top_route_margin25,route,,,,passed,71,,,slew margin 25% at global route; violations at the arm's mouth; not kept
top_signoff_dense_grid,sign-off,0.065,0.000,0.007,,,97082,,denser upper grid; 2 pins over the slew limit at SS and SS_aged
top_eco_one_round,eco,,,0.009,,0,97082,,one ECO round with a hold margin of 5 ps: 1242 hold buffers; 6 data pins over the slew limit in the flow's extraction (worst 125.0 ps); not kept
top_eco_hold0,eco,0.000,0.000,0.007,,0,97082,,ECO rounds with a hold margin of 0: 79 hold buffers; not settled after three rounds; 2 data pins over in the flow's extraction; not kept
top_eco,sign-off,0.062,0.000,0.007,,0,97082,44494,ECO in two rounds: 11 buffers and 7 cells resized; 0 pins over the slew limit (worst 99.1 ps at SS_aged); partial run
bank_views_wires,views,,,,,,16290,20094,bank views written on the extraction read back from a SPEF; arcs within 0.6 ps of the bank's own session; clock tree path 314 to 342 ps at SS_aged
top_views_rebuilt,sign-off,0.084,0.000,0.009,,,97082,,top rebuilt on the new bank views with chains by leaf; partial run; flat setup +64.7 ps and skew 59.0 ps at SS_aged; views 11.4 ps off flat on setup
bank_scan_reorder,sign-off,0.065,0.000,0.010,,,16290,20094,chains reordered by leaf clock net after the tree; hold buffers 409 and 712 in the two repair rounds; partial run
top_grid_m9_rerun,route,0.034,0.000,0.008,380,0,75646,44490,M7 to M9 grid rerun on the current netlist at 4 threads for comparison; slacks from the flow's extraction
top_grid_m7,sign-off,0.036,0.000,0.006,502,0,75777,44518,grid on M1 to M7 fed where the chip's M8 straps cross the M7 straps; drop 0.78% VDD and 0.75% VSS at the banks; slack from sign-off; 1 pin over the slew limit
bank_closure,sign-off,0.083,0.000,0.012,,0,16456,21881,make signoff from a clean checkout of 9d28ebd; SIGNOFF PASS with 30 checks; record repeated
top_closure,sign-off,0.025,0.000,0.006,,0,97925,44933,make signoff from a clean checkout of 9d28ebd; SIGNOFF OPEN on the listed lookup rate (98.99%); 29 checks passed
bank_closure2,sign-off,0.083,0.000,0.012,,0,16456,21881,make signoff from a clean checkout of be18d6b; SIGNOFF PASS with 30 checks; record repeated
top_closure2,sign-off,0.025,0.000,0.006,,0,97925,44933,make signoff from a clean checkout of be18d6b; SIGNOFF OPEN on the listed lookup rate (98.99%); 29 checks passed; mutants 30 of 30 and 19 of 20
release_1_1_bank_no_region,final,0.060,0.000,0.013,0,,,,joined-read RTL at 20 and 24 without the east band region; flow's last stage at SS_aged and FF
release_1_1_bank,place,0.054,0.000,,,,9882,,east band region for the third pool group; SS_aged on estimated wires; ideal clock
release_1_1_bank,final,0.057,0.000,0.011,0,0,10057,,flow's last stage at SS_aged and FF
release_1_1_bank,sign-off,0.063,0.000,0.011,,0,17355,27851,make signoff SIGNOFF_FLAGS=--record from a clean checkout of 9b89e44; SIGNOFF PASS
release_1_1_top,final,0.055,0.000,0.009,0,0,,,flow's ECO stage; die 326.16 um
release_1_1_top,sign-off,0.054,0.000,0.009,,0,106380,45759,make signoff SIGNOFF_FLAGS=--record from a clean checkout of 9b89e44; SIGNOFF PASS
release_1_1_1_bank,sign-off,0.063,0.000,0.011,,0,17355,27851,make signoff SIGNOFF_FLAGS=--release from a clean checkout of a49eef9; SIGNOFF PASS; mutants 29 of 30 and 20 of 20
release_1_1_1_top,sign-off,0.054,0.000,0.009,,0,106380,45759,make signoff SIGNOFF_FLAGS=--release from a clean checkout of a49eef9; SIGNOFF PASS; mutants 30 of 30 and 19 of 20
release_1_2_bank,sign-off,0.052,0.000,0.007,,0,17355,22234,signoff run --record --only of every check but bench coverage and mutants in the working tree at e610689; goals cell_area_um2 (3707.4) and power_mw (41.93) fail; every other check passed
release_1_2_top,sign-off,0.045,0.000,0.010,,0,106380,44974,signoff run --record --only of every check but bench coverage mutants and drc in the working tree at e610689; goals cell_area_um2 (7272.8) and power_mw (192.26) fail and levels with the bank's run; every other check passed
release_1_2_bank_release,sign-off,0.052,0.000,0.007,,0,17355,22234,make -k signoff SIGNOFF_FLAGS=--release from a clean checkout of b2c84a3; SIGNOFF FAIL on the open goals cell_area_um2 and power_mw alone; mutants 29 of 30 and 20 of 20
release_1_2_top_release,sign-off,0.045,0.000,0.010,,0,106380,44974,make -k signoff SIGNOFF_FLAGS=--release from a clean checkout of b2c84a3; SIGNOFF FAIL on the open goals and on levels (the bank's run fails its goals); own-views misses by 11.2 ps at SS_aged
bank_synth_s0,cts,0.035,0.000,0.010,,,9697,21741,release 1.2 rebuilt at 3 threads with DEFs equal to the release build's; cell area 3661.3 um2 (run record Bank synthesis with the scan enable held)
bank_synth_s1,cts,0.039,0.000,0.010,,,9663,21177,synthesis reads both functional constraint files; cell area 3627.4 um2
bank_synth_s1,final,0.055,0.000,0.010,,0,9779,22745,as above after the ECO stage; cell area 3743.5 um2 against 3707.4 in release 1.2
bank_synth_s1_seed1,final,0.048,0.000,0.010,,0,9954,25831,s1 with placement seed 1; cell area 3918.0 um2
bank_synth_s1_seed2,final,0.037,0.000,0.010,,0,9720,22007,s1 with placement seed 2; cell area 3684.4 um2
bank_synth_s1_seed4,final,0.029,0.000,0.010,,0,9792,22861,s1 with placement seed 4; cell area 3756.5 um2
bank_synth_s2,cts,0.039,0.000,0.010,,,9677,21346,s1 with each clock gate at its registers' centroid at placement; 16 more clock buffers and 520 um more tree wire; not kept; cell area 3640.8 um2
bank_budgets_applied,final,0.028,0.000,0.010,0,0,9898,25378,port budgets derived on the release 1.2 layouts; registers placed by their logic; flow's last stage at SS_aged and FF
bank_budgets_pinned_all,final,0.045,0.000,0.010,0,0,9962,25886,port budgets derived on the release 1.2 layouts; every response nomination and status register by its pin; flow's last stage at SS_aged and FF
bank_budgets_pinned,final,0.056,0.000,0.010,0,0,9914,25336,port budgets derived on the release 1.2 layouts; response and status registers by their pins (commit f355618); flow's last stage at SS_aged and FF
bank_budgets_pinned,sign-off,0.065,0.000,0.009,,,17355,25336,signoff run --only timing on the layout of f355618 with the shift minimums of fc32af9; every timing check passed (SIGNOFF PARTIAL)
bank_sram_gate_age,sign-off,0.048,0.000,0.008,,,17355,,age macro and top macros gated by ce on the release 1.2 flow (working tree of the SRAM clock gates); signoff run --only power slack placement clocks electrical; bank power 40.972 mW; cell area 3696.1 um2
bank_sram_gate_ways,sign-off,0.070,0.000,0.009,,,17355,,tag ways gated by ce | !we as well (commit 95cfed8 before the port budgets); signoff run --only power slack placement; bank power 36.573 mW; cell area 3691.6 um2
bank_part2_seed1,final,0.042,0.000,0.010,,,,,release 1.2 RTL with gates and port budgets (85acc32 flow) at placement seed 1; cell area 3864.3 um2 by sign-off's placement check
bank_part2_seed2,final,0.040,0.000,0.010,,,,,as bank_part2_seed1 at seed 2; cell area 3868.2 um2
bank_part2_seed3,final,0.047,0.000,0.010,,,9729,,as bank_part2_seed1 at seed 3 (the flow's seed); cell area 3692.9 um2
bank_part2_seed4,final,0.035,0.000,0.010,,,,,as bank_part2_seed1 at seed 4; cell area 3699.9 um2
bank_part2_seed5,final,-0.0001,0.000,0.010,,,,,as bank_part2_seed1 at seed 5; setup missed by 0.07 ps at the flow's last stage; cell area 4009.2 um2
top_repairs_count64,sign-off,0.042,0.000,0.008,,,,,repaired top RTL with the ingress hold after 64 counted cycles on the bank of release 1.2; sign-off slack and electrical only; flow's last stage +0.032 setup and +0.009 hold
top_repairs,sign-off,0.025,0.000,0.007,,,,,repaired top RTL with the ingress hold after 256 counted cycles; sign-off slack and electrical only; flow's last stage +0.007 setup and +0.006 hold
top_repairs_release,sign-off,0.025,0.000,0.007,,0,,46469,make -k signoff-bank then signoff-top with --record from a clean checkout of 3bde203; SIGNOFF OPEN on the cell area goal (7375.6 um2) and the levels check; 27 checks passed; mutants 30 of 30 and 19 of 20
top_clock_spine_pairs,final,0.045,0.000,0.006,,,7392,45570,spine trunk with one BUFx16f between each pair of bank clock pins and five BUFx12f ahead of the top's tree; flow's last stage; bank pin transitions 33 to 50 ps; flat insertion at SS_aged estimated 529.5 ps on the layout tool's extraction
top_clock_spine,sign-off,0.042,0.000,0.006,,,7341,45420,spine trunk with one BUFx12f at each bank clock pin (0411bfb); sign-off slack and electrical only; flow's last stage +0.037 setup and +0.006 hold; flat insertion at SS_aged estimated 527.1 ps
top_clock_spine_release,sign-off,0.042,0.000,0.006,,0,7341,45420,make -k gds-top then signoff-top with --record from a clean checkout of 0411bfb; SIGNOFF OPEN on the cell area goal (7340.7 um2) and the levels check; 27 checks passed; flat insertion at SS_aged 528.9 ps and skew 58.8 ps
top_trunk_reach80,cts,,,,,,,,repeated trunk with a reach of 80 um and LVT buffers (a repeater on every leg); tree stage only; bank pins at 204 to 211 ps at SS_aged on estimated wires
top_trunk_rvt,cts,,,,,,,,repeated trunk with a reach of 90 um and RVT buffers; tree stage only; bank pins at 228 to 239 ps at SS_aged on estimated wires
top_trunk_transitions_no_margin,final,0.0196,0.000,0.0061,,,,,repeated trunk with a reach of 90 um and LVT buffers (ca86776); flow's last stage on its own extraction; ECO repair to zero setup; trunk pins at most 42.3 ps at SS_aged
top_trunk_transitions_release,sign-off,0.034,0.000,0.006,,0,7311,45572,make gds-top then signoff-top with --record from a clean checkout of 2e7c20a (ECO setup margin 25 ps); SIGNOFF OPEN on the cell area goal (7311.2 um2) and the levels check; 27 checks passed; trunk pins at most 46.4 ps at SS_aged; flat insertion at SS_aged 525.5 ps and skew 61.8 ps
