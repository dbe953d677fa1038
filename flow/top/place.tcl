source [file dirname [info script]]/open.tcl

read_db $::env(TOP_OUT)/1_floorplan.odb
set_opt_config -spend_slack 1
read_sdc $::env(TOP_SDC)
# scan_en stays held low as in sign-off's functional mode, and is freed only for the slew repair of its
# tree, which sign-off holds to the limit in both modes
source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M2-M7

source [file dirname [info script]]/scan_swap.tcl

# port buffers
buffer_ports

# Timing-driven placement keeps no buffers or sizes of its own: it would repair on rough wires, and
# later stages never take such cells back.
global_placement -timing_driven -routability_driven -density 0.6 -keep_resize_below_overflow 0
source [file dirname [info script]]/scan_stitch.tcl
estimate_parasitics -placement

# the mesh and dirty-buffer buses cross the arm and the pocket, so long nets get repeaters by length too
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 100 -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 100 -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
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
