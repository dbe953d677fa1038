set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
set out $::env(STAGE_OUT)

read_bank_liberty
read_db $::env(STAGE_IN)/place.odb
read_strict_sdcs $::env(SDC_FUNC)
read_bank_parasitics
set_dont_use $dont_use
set_opt_config -spend_slack 1
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires are estimated as the trunk layer, not the platform's average
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_leaf_fanout
set_propagated_clock [all_clocks]

# chains by leaf clock net
set chain_heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_heads "scan_in\[$chain\]"
}
reorder_scan_chains $chain_heads

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_strict_sdcs $::env(SDC_FUNC)
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
check_macros
check_supplies
check_slvt_share $slvt_limit

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 3 > $out/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout input_pins} -digits 3 > $out/cts_hold_paths.txt
report_design_area
write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
