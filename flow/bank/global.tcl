set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/pins.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
set out $::env(STAGE_OUT)

read_bank_liberty
read_db $::env(STAGE_IN)/floorplan.odb
read_strict_sdcs $::env(SDC_FUNC)
read_bank_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flip-flops in place of the plain ones
swap_scan_flops scan_en
global_connect

# a first placement gives the flops' places for the chain order
global_placement -skip_io -density $place_density -random_seed $place_seed
stitch_scan_chains $scan_chains $scan_chain_limit scan_in scan_out

place_bank_pins

# The registers of the outputs in pinned_outputs, with the inverter and
# buffers between them and the pin, are packed in the rows under their pins
# and held there while timing-driven placement moves the rest. Those outputs
# leave the top most of the period, so the bank cannot spend its part on a
# wire across the strip. Legal placement then takes them from here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set chains {}
foreach port [get_ports $pinned_outputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set net [$bterm getNet]
  set chain {}
  set register ""
  while {$register eq "" && $net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend chain $driver
    set cell [get_lib_cells */[[$driver getMaster] getName]]
    if {[get_property $cell is_sequential]} {
      set register $driver
    } elseif {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      error "pinned output [get_full_name $port] has logic ([$driver getName]) after its register"
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$register eq ""} {
    error "pinned output [get_full_name $port] has no register"
  }
  lappend chains [list $pin_x $chain]
}

set row_ends [lrepeat $pinned_rows [$core xMin]]
set moved 0
set distance 0.0
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry pin_x chain
  foreach inst $chain {
    set width [[$inst getMaster] getWidth]
    set wanted [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
    set best -1
    for {set row 0} {$row < $pinned_rows} {incr row} {
      set x [expr {max($wanted, [lindex $row_ends $row])}]
      set cost [expr {$x - $wanted + $row * $row_height}]
      if {$best < 0 || $cost < $best_cost} {
        set best $row
        set best_cost $cost
        set best_x $x
      }
    }
    set x [expr {[$core xMin] + (($best_x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set y [expr {[$core yMax] - ($best + 1) * $row_height}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset row_ends $best [expr {$x + $width}]
    incr moved
  }
}
puts "placement: [llength $chains] output registers and their buffers ($moved cells) placed by their pins, moved [format %.0f [expr {$distance / $dbu / max(1, $moved)}]] um on average"

# Timing-driven placement keeps no buffers or sizes of its own: it would repair
# on rough wires and the later stages never take such cells back.
set_opt_config -spend_slack 1
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 \
  -random_seed $place_seed

foreach entry $chains {
  foreach inst [lindex $entry 1] {
    $inst setPlacementStatus PLACED
  }
}

check_macros
check_supplies -floorplanning
check_constrained
write_db $out/global.odb
write_def $out/global.def
write_verilog $out/global.v
