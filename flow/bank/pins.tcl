# Ports go on the north edge over the two datapath strips, and the clock at
# the middle of that edge. The stretches over the tag columns stay closed.
proc place_bank_pins {} {
  global pin_layer clock_pin_layer macro_halo_x
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]

  place_pin -pin_name clk -layer $clock_pin_layer -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

  set exclude {-exclude left:* -exclude right:* -exclude bottom:*}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < [$core yMax] - 5 * $dbu} {
      continue
    }
    set west [expr {max(0.0, double([$box xMin]) / $dbu - $macro_halo_x)}]
    set east [expr {min($die_width, double([$box xMax]) / $dbu + $macro_halo_x)}]
    if {[$box xMin] == [$core xMin]} {
      set west 0
    }
    if {[$box xMax] == [$core xMax]} {
      set east $die_width
    }
    lappend exclude -exclude top:[format %.3f $west]-[format %.3f $east]
  }
  place_pins -hor_layers M4 -ver_layers $pin_layer {*}$exclude
}
