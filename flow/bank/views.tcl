set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set out $::env(STAGE_OUT)
set corner $::env(VIEW_CORNER)

read_bank_liberty
read_db $::env(VIEW_DB)

# a routed database has its tree: ports then count from its mean arrival
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)
read_bank_parasitics
if {$routed} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules

  # The timer sees an extraction only through a SPEF, so without this round
  # trip the view leaves out every wire, about 90 ps of the bank's clock tree.
  write_spef $out/tsf_bank_$corner.spef
  read_spef $out/tsf_bank_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name tsf_bank_$corner -cell_name tsf_bank $out/tsf_bank_$corner.lib
if {$::env(VIEW_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $out/tsf_bank.lef
}
