set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/../common/checks.tcl
set out $::env(STAGE_OUT)

read_bank_liberty
read_db $::env(STAGE_IN)/global.odb
read_strict_sdcs $::env(SDC_FUNC)
read_bank_parasitics
set_dont_use $dont_use
set_opt_config -spend_slack 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers, repair and legal placement
estimate_parasitics -placement
buffer_ports
# the scan enable's tree is repaired for slew with the enable free, since
# sign-off holds its nets to the slew limit in both modes
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_macros
check_supplies
check_slvt_share $slvt_limit

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $out/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 3 > $out/place_paths.txt
report_design_area
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
