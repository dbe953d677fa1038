set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/../common/checks.tcl
set out $::env(STAGE_OUT)

# the timer sees an extraction only through a SPEF, read back at each corner
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

read_bank_liberty
read_db $::env(STAGE_IN)/route.odb
set ::clock_tree_built 1
read_strict_sdcs $::env(SDC_FUNC)
read_bank_parasitics
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_opt_config -spend_slack 1
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing on extracted wires, as sign-off reads it
define_process_corner -ext_model_index 0 X
read_extraction $out/eco.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $out/eco_electrical_before.txt

# repair round on the routed database
remove_fillers
global_route -start_incremental
# the scan enable's tree is repaired for slew with the enable free, since
# sign-off holds its nets to the slew limit in both modes
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 0
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_slvt_share $slvt_limit

# the database and DEF go out before extraction, which drops the router's patches
write_db $out/tsf_bank.odb
write_def $out/tsf_bank.def
write_verilog $out/tsf_bank.v

read_extraction $out/eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $out/eco_electrical_after.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pins} -digits 3 > $out/final_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout input_pins} -digits 3 > $out/final_hold_paths.txt
report_design_area
