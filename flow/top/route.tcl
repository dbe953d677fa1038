source [file dirname [info script]]/open.tcl

read_db $::env(TOP_OUT)/3_cts.odb
set_opt_config -spend_slack 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M6-M7

# global route, then repair on its wires
set reports $::env(TOP_OUT)/reports
# The spine carries every east-west net between the banks' pin rows, so only M2, under the cells' pins,
# keeps a reserve; a hot spot left by global routing is for the detailed router to clear.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3-M7 0.0
global_route -allow_congestion -congestion_report_file $reports/4_route_congestion.rpt
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 100 -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

# detailed route on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/4_route_drc.rpt

# fill every gap in the rows, decaps first
filler_placement {DECAPx10_ASAP7_75t_[RL] DECAPx6_ASAP7_75t_[RL] DECAPx4_ASAP7_75t_[RL] DECAPx2_ASAP7_75t_[RL] \
  DECAPx1_ASAP7_75t_[RL] FILLER_ASAP7_75t_[RL] FILLERxp5_ASAP7_75t_[RL]}
global_connect
check_placement

# the database and DEF go out before extraction, which drops the router's patches
write_db $::env(TOP_OUT)/4_route.odb
write_def $::env(TOP_OUT)/4_route.def
write_verilog $::env(TOP_OUT)/4_route.v

# The reports time the extracted wires. The timer takes an extraction only from a SPEF, and the kit's one
# set of rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $reports/4_route.spef
read_spef -corner slow $reports/4_route.spef
read_spef -corner fast $reports/4_route.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/4_route_setup.txt
report_checks -path_delay min -group_path_count 20 > $reports/4_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_route_electrical.txt
report_clock_skew > $reports/4_route_skew.txt
report_wns
report_tns
report_worst_slack -min
report_design_area
