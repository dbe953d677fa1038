set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set out $::env(VIEW_OUT)

# every corner at once, each with the parasitics of its own session
read_bank_liberty
read_db $::env(VIEW_DB)
foreach entry $::env(TIMING_CORNERS) {
  set name [lindex [split $entry :] 0]
  read_spef -corner $name $out/spef/tsf_bank_$name.spef
}

set ::clock_tree_built 1
foreach file $::env(MODE_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
source $flow_dir/../common/resolve_sdc.tcl
