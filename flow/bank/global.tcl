set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/pins.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
set out $::env(STAGE_OUT)

read_bank_liberty
read_db $::env(STAGE_IN)/floorplan.odb
read_strict_sdc $::env(SDC_FUNC)
read_bank_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flip-flops in place of the plain ones
swap_scan_flops scan_en
global_connect

# east band region
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_top [$core yMax]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tag_macro} {
    set box [$inst getBBox]
    set band_top [expr {min($band_top, [$box yMin] - round($macro_halo_y * $dbu))}]
    lappend columns [$box xMin]
  }
}
set band_west [lindex [lsort -integer -unique $columns] 2]
set region [odb::dbRegion_create $block east_band]
odb::dbBox_create $region $band_west [$core yMin] [$core xMax] $band_top
set group [odb::dbGroup_create $region east_band]
set members 0
foreach inst [$block getInsts] {
  if {[regexp $east_band_cells [string map {\\ {}} [$inst getName]]]} {
    $group addInst $inst
    incr members
  }
}
puts "floorplan: east band [format %.2f [expr {double($band_west) / $dbu}]]-[format %.2f [expr {double([$core xMax]) / $dbu}]] x [format %.2f [expr {double([$core yMin]) / $dbu}]]-[format %.2f [expr {double($band_top) / $dbu}]] um holds $members cells"

# a first placement gives the flops' places for the chain order
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chains $scan_chain_limit scan_in scan_out

place_bank_pins
global_placement -timing_driven -density $place_density

check_macros
check_supplies -floorplanning
check_constrained
write_db $out/global.odb
write_def $out/global.def
write_verilog $out/global.v
