source [file dirname [info script]]/open.tcl

read_verilog $::env(TOP_NETLIST)
link_design torrent_sf
read_sdc $::env(TOP_SDC)
source $kit/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc snap {value step} { expr {round($value / $step) * $step} }

# banks by index; the north pair will be mirrored about the x axis so that every bank's ports face the spine
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsf_bank" && [regexp {(\d)} [$inst getName] -> index]} {
    dict set banks $index [$inst getName]
  }
}
set bank [[$block findInst [dict get $banks 0]] getMaster]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]

# outline
# The north row holds two banks and the 45 um keep-out, and neither of its two channels may pass 12 um,
# so the square die is the keep-out, two banks and two channels wide, in whole rows. Channels of 11.4 um
# leave the rounding to whole rows inside the 12 um limit.
# The banks stand 2 um from the south and east edges, which leaves the spine and the arm the rest.
set keepout 45.0
set channel 11.4
set gap 2.0
set die [expr {floor(($keepout + 2 * $bank_width + 2 * $channel - 0.1) / 0.27) * 0.27}]
initialize_floorplan -die_area [list 0 0 $die $die] -core_area [list 0 0 $die $die] -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# The northeast bank's height sets the pocket under the keep-out, which must hold the dirty buffer's two
# macros, a row apart and a halo below the keep-out, so the north gap grows past the others where they need it.
set buffer_master [[ord::get_db] findMaster fakeram7_64x256]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set pocket [expr {2 * $buffer_height + 0.27 + 1.08 + 0.27}]
set north_gap [expr {max($gap, $pocket + $keepout - $bank_height)}]
set west [expr {ceil(($die - $keepout - 2 * $bank_width) / 2 / 0.054) * 0.054}]
set south [snap $gap 0.27]
set north [expr {floor(($die - $north_gap - $bank_height) / 0.27) * 0.27}]
set east_south [snap [expr {$die - $gap - $bank_width}] 0.054]
set east_north [expr {floor(($die - $keepout - $bank_width) / 0.054) * 0.054}]
place_macro -macro_name [dict get $banks 0] -location [list $west $south] -orientation R0
place_macro -macro_name [dict get $banks 1] -location [list $east_south $south] -orientation R0
place_macro -macro_name [dict get $banks 2] -location [list $west $north] -orientation MX
place_macro -macro_name [dict get $banks 3] -location [list $east_north $north] -orientation MX

# place_macro puts the pins on tracks, so the spine and strips follow the banks as placed
set placed [dict map {index name} $banks { [$block findInst $name] getBBox }]
set west [expr {[[dict get $placed 0] xMin] / double($dbu)}]
set east_south [expr {[[dict get $placed 1] xMin] / double($dbu)}]
set east_north [expr {[[dict get $placed 3] xMin] / double($dbu)}]
set spine_low [expr {[[dict get $placed 0] yMax] / double($dbu)}]
set spine_high [expr {[[dict get $placed 2] yMin] / double($dbu)}]
puts "die [format %.2f $die] um"
puts "spine [format %.2f $spine_low]-[format %.2f $spine_high] um, width [format %.2f [expr {$spine_high - $spine_low}]] um"
puts "south arm [format %.2f [expr {$west + $bank_width}]]-[format %.2f $east_south] um, width [format %.2f [expr {$east_south - $west - $bank_width}]] um"

# SRAMs
set tracker {}
set buffer {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend tracker [$inst getName] }
    fakeram7_64x256 { lappend buffer [$inst getName] }
  }
}
set tracker_master [[$block findInst [lindex $tracker 0]] getMaster]
set tracker_x [snap [expr {($die - double([$tracker_master getWidth]) / $dbu) / 2}] 0.054]
set tracker_y [snap [expr {($spine_low + $spine_high - double([$tracker_master getHeight]) / $dbu) / 2}] 0.27]
place_macro -macro_name [lindex $tracker 0] -location [list $tracker_x $tracker_y] -orientation R0
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_x [expr {$die - $buffer_width}]
set buffer_y [snap [expr {$spine_high + 0.27}] 0.27]
foreach name [lsort $buffer] {
  place_macro -macro_name $name -location [list $buffer_x $buffer_y] -orientation R0
  set buffer_y [expr {[[[$block findInst $name] getBBox] yMax] / double($dbu) + 0.27}]
}

# aging-monitor keep-out
set keepout_low [expr {$die - $keepout}]
set box [lmap value [list $keepout_low $keepout_low $die $die] { expr {round($value * $dbu)} }]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
}

# Cells stay in the spine, the south arm and the dirty buffer's channel. A cell in a channel along a bank's
# far side would reach the spine only over the bank, where no repeater can stand.
set arm_low [expr {$west + $bank_width}]
set closed [list \
    [list $keepout_low $keepout_low $die $die] \
    [list 0 0 $west $spine_low] \
    [list 0 $spine_high $west $die] \
    [list 0 0 $arm_low $south] \
    [list $east_south 0 $die $south] \
    [list [expr {$east_south + $bank_width}] 0 $die $spine_low] \
    [list 0 [expr {$north + $bank_height}] $keepout_low $die] \
    [list $arm_low $spine_high $east_north $die] \
    [list [expr {$east_north + $bank_width}] $buffer_y $keepout_low $keepout_low] \
    [list $buffer_x $buffer_y $die $keepout_low]]
set closed [lmap strip $closed { lmap value $strip { expr {round($value * $dbu)} } }]
foreach strip $closed {
  odb::dbBlockage_create $block {*}$strip
}

# rows lose the closed strips before the taps go in
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set open [list [list [$row_box xMin] [$row_box xMax]]]
  foreach strip $closed {
    lassign $strip x1 y1 x2 y2
    if {$y2 <= [$row_box yMin] || $y1 >= [$row_box yMax]} continue
    set pieces {}
    foreach piece $open {
      lassign $piece low high
      if {$x1 > $low} { lappend pieces [list $low [expr {min($high, $x1)}]] }
      if {$x2 < $high} { lappend pieces [list [expr {max($low, $x2)}] $high] }
    }
    set open [lmap piece $pieces { if {[lindex $piece 1] > [lindex $piece 0]} { set piece } else continue }]
  }
  set name [$row getName]
  set site [$row getSite]
  set step [$site getWidth]
  set orient [$row getOrient]
  set y [$row_box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $open {
    lassign $piece low high
    set low [expr {(($low + $step - 1) / $step) * $step}]
    set sites [expr {($high - $low) / $step}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_$index $site $low $y $orient HORIZONTAL $sites $step
    incr index
  }
}

# taps
# the tap is also the end cap, so every row piece in the narrow channels holds taps at both ends
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.5 -halo_width_y 1.08 -row_min_width 4

source [file dirname [info script]]/grid.tcl

# pins
# The pins go in after the grid, so that they keep clear of its straps and vias. Signal pins stay on M3
# and M4. The clock pins are on M6 for the trunk, in the gap between two strap pairs of the grid (pitch
# 5.4 um, offset 0.513 um) at the spine.
set strap_gap [expr {0.513 + 0.192 + 2.7 + 5.4 * round(($spine_low + $spine_high) / 2 / 5.4)}]
set clock_y [expr {0.016 + [snap [expr {$strap_gap - 0.016}] 0.064]}]
place_pin -pin_name clk -layer M6 -location [list 0 $clock_y] -force_to_die_boundary
place_pin -pin_name hclk -layer M6 -location [list 0 [expr {$clock_y - 1.28}]] -force_to_die_boundary
set spine_span "[expr {$spine_low + 1}]-[expr {$spine_high - 1}]"
set west_ports [get_ports {hn_* ahb_* rst_n hresetn scan_*}]
set_io_pin_constraint -pin_names $west_ports -region left:$spine_span
set_io_pin_constraint -pin_names [get_ports cs_*] -region right:$spine_span
set_io_pin_constraint -pin_names [get_ports mesh_*] \
  -region bottom:[expr {$west + $bank_width + 1}]-[expr {$east_south - 1}]
place_pins -hor_layers M4 -ver_layers M3 -min_distance 1 -min_distance_in_tracks

write_db $::env(TOP_OUT)/1_floorplan.odb
write_def $::env(TOP_OUT)/1_floorplan.def
