set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/../common/checks.tcl
set out $::env(STAGE_OUT)

read_bank_liberty
read_db $::env(STAGE_IN)/cts.odb
set ::clock_tree_built 1
read_strict_sdcs $::env(SDC_FUNC)
read_bank_parasitics
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_opt_config -spend_slack 1
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# global route, and repair on its wires
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
# the scan enable's tree is repaired for slew with the enable free, since
# sign-off holds its nets to the slew limit in both modes
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# detailed route and fill
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 0
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_slvt_share $slvt_limit

write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v
