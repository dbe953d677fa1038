source [file dirname [info script]]/corner.tcl
set out $::env(VIEW_OUT)

# every corner at once, each with the parasitics of its own view session
set corners {}
foreach entry $::env(VIEW_CORNERS) {
  lappend corners [split $entry :]
}
define_corners {*}[lmap corner $corners { lindex $corner 0 }]
foreach corner $corners {
  lassign $corner name folder process
  read_top_corner $folder $process $::env(VIEW_BANK_DIR)/tsf_bank_$name.lib [list -corner $name]
}
read_db $::env(VIEW_DB)
foreach corner $corners {
  read_spef -corner [lindex $corner 0] $out/spef/torrent_sf_[lindex $corner 0].spef
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../common/resolve_sdc.tcl
