source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/../common/scan.tcl

read_db $::env(TOP_OUT)/2_place.odb
set_opt_config -spend_slack 1
read_sdc $::env(TOP_SDC)
source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# the trunk, every clock net above the leaves, runs on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M6

# The banks' clock pins count with the insertion delay of their views, so the tree reaches them early by
# what the bank spends inside.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 40 -max_slew 48 -apply_ndr root_only
set_propagated_clock [all_clocks]

# the top's own chains by leaf clock net
set block [ord::get_db_block]
reorder_scan_chains [lmap net [$block getNets] {
  if {![string match scan_in_buffered_* [$net getName]]} continue
  $net getName
}]

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 100 -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement

set reports $::env(TOP_OUT)/reports
report_clock_skew > $reports/3_cts_skew.txt
report_clock_latency > $reports/3_cts_latency.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/3_cts_setup.txt
report_checks -path_delay min -group_path_count 20 > $reports/3_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_cts_electrical.txt
report_wns
report_tns
report_worst_slack -min
report_design_area

write_db $::env(TOP_OUT)/3_cts.odb
write_def $::env(TOP_OUT)/3_cts.def
