set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/pins.tcl
source $flow_dir/../common/checks.tcl
set out $::env(STAGE_OUT)

read_bank_lefs
read_bank_liberty
read_verilog $::env(NETLIST)
link_design tsf_bank
read_strict_sdcs $::env(SDC_FUNC)
set_dont_use $dont_use

# outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The height holds a column of two tag macros over the age macro with a
# channel between.
set site_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set row_height [expr {double([[$site_master getSite] getHeight]) / $dbu}]
set site_width [expr {double([[$site_master getSite] getWidth]) / $dbu}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um at [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $kit/openRoad/make_tracks.tcl
align_tracks

# tag and age macros
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set tags {}
set ages {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $tag_macro { lappend tags [$inst getName] } \
    $age_macro { lappend ages [$inst getName] }
}
set tags [lsort -dictionary $tags]
if {[llength $tags] != $tag_ways || [llength $ages] != 1} {
  error "expected $tag_ways $tag_macro and one $age_macro, found [llength $tags] and [llength $ages]"
}

proc snap {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Columns from west to east: A faces east into strip 1, B faces west into it,
# C faces east into strip 2 and D west into it. B and C stand back to back.
set tag_master [[ord::get_db] findMaster $tag_macro]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set strip_width [snap [expr {($core_width - 4 * $tag_width) / 2.0}] $site_width]
set column_x [list \
  $core_x \
  [expr {$core_x + $tag_width + $strip_width}] \
  [expr {$core_x + 2 * $tag_width + $strip_width}] \
  [expr {$core_x + $core_width - $tag_width}]]
set column_orient {MY R0 MY R0}

# macro origins on the M4 pitch, so that their pins lie on track
set m4_pitch 0.048
set top_y [snap [expr {$core_y + $core_height - $tag_height}] $m4_pitch]
set way 0
foreach x $column_x orient $column_orient {
  foreach y [list $top_y [expr {$top_y - $tag_height - $macro_stack_gap}]] {
    place_macro -macro_name [lindex $tags $way] -location [list [snap $x 0.001] [snap $y $m4_pitch]] -orientation $orient
    incr way
  }
}

# the age macro at the far end, below column A, facing east into the band
place_macro -macro_name [lindex $ages 0] -location [list $core_x [snap_up $core_y $m4_pitch]] -orientation MY
puts "floorplan: strips [format %.3f $strip_width] um wide"

# rows, taps and keep-outs round the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

place_bank_pins

# power grid on M1 to M6, pins on the M6 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -macro -cells [list $tag_macro $age_macro] -name macros \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

check_macros
check_supplies -floorplanning

write_db $out/floorplan.odb
write_def $out/floorplan.def
