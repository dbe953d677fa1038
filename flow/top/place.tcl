source [file dirname [info script]]/open.tcl

read_db $::env(TOP_OUT)/1_floorplan.odb
read_sdc $::env(TOP_SDC)
# scan_en stays free in the flow, so that its tree is buffered for slew and the shift paths get hold repair
unset_case_analysis [get_ports scan_en]
source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M2-M7

source [file dirname [info script]]/scan_swap.tcl

# port buffers
buffer_ports

global_placement -timing_driven -routability_driven -density 0.6
source [file dirname [info script]]/scan_stitch.tcl
estimate_parasitics -placement

# the mesh and dirty-buffer buses cross the arm and the pocket, so long nets get repeaters by length too
repair_design -max_wire_length 100 -slew_margin 15
repair_timing -setup
repair_design -max_wire_length 100 -slew_margin 15
detailed_placement
check_placement

set reports $::env(TOP_OUT)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/2_place_setup.txt
report_checks -path_delay min -group_path_count 20 > $reports/2_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_place_electrical.txt
report_wns
report_tns
report_worst_slack -min
report_design_area

write_db $::env(TOP_OUT)/2_place.odb
write_def $::env(TOP_OUT)/2_place.def
