set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set out $::env(STAGE_OUT)
set corner $::env(VIEW_CORNER)

read_bank_liberty
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
read_bank_parasitics
estimate_parasitics -placement

write_timing_model -library_name tsf_bank_$corner -cell_name tsf_bank $out/tsf_bank_$corner.lib
if {$::env(VIEW_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $out/tsf_bank.lef
}
