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

  # The view rests on the open extractor's parasitics, which sign-off and the
  # flat timing also read. The layout tool's own extraction gives the bank
  # about 9% more wire capacitance, which made the views read the response
  # outputs up to 15 ps late at SS_aged.
  if {![info exists ::env(VIEW_SPEF)] || ![file readable $::env(VIEW_SPEF)]} {
    error "views: a routed database needs its extraction in VIEW_SPEF"
  }
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name tsf_bank_$corner -cell_name tsf_bank $out/tsf_bank_$corner.lib
if {$::env(VIEW_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $out/tsf_bank.lef
}
