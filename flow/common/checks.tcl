# Read constraints with every object query held to match something. A query
# that matches nothing only warns in the timer, and would leave a budget or
# an exception silently unapplied.
proc read_strict_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::strict_sdc::$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_sdc::QUERY {*}$args]
      if {"-quiet" in $args} {
        return $found
      }
      set words [lsearch -all -inline -not -glob $args -*]
      if {[llength $found] == 0 || ([llength $words] == 1 && "-of_objects" ni $args && "-filter" ni $args
          && [llength [lindex $words 0]] > 1 && ![::strict_sdc::each_matches QUERY [lindex $words 0]])} {
        error "constraint in [info script]: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_sdc::$query ::$query
  }
  if {$status} {
    error $message
  }
}

namespace eval strict_sdc {
  proc each_matches {query patterns} {
    foreach pattern $patterns {
      if {[llength [::strict_sdc::$query -quiet $pattern]] == 0} {
        return 0
      }
    }
    return 1
  }
}

# Every endpoint must be timed in the mode that the session has read.
proc check_constrained {} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  if {[regexp -line {\S} $report]} {
    puts $report
    error "check_setup reports unconstrained or unclocked points"
  }
  puts "check: every endpoint is constrained"
}

# Macros lie inside the core on the manufacturing grid, fixed, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check: macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[lindex $edges 0] < [$core xMin] || [lindex $edges 1] < [$core yMin]
        || [lindex $edges 2] > [$core xMax] || [lindex $edges 3] > [$core yMax]} {
      puts "check: macro $name lies outside the core"
      incr faults
    }
    foreach edge $edges {
      if {$grid > 0 && $edge % $grid != 0} {
        puts "check: macro $name is off the manufacturing grid"
        incr faults
        break
      }
    }
    foreach {other others} $boxes {
      lassign $others x0 y0 x1 y1
      if {[lindex $edges 0] < $x1 && $x0 < [lindex $edges 2] && [lindex $edges 1] < $y1 && $y0 < [lindex $edges 3]} {
        puts "check: macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $edges
  }
  if {$faults} {
    error "$faults macro faults"
  }
  puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin is on its net, and each net is one connected grid.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "check: every supply pin is connected and the grid is whole"
}

# SLVT cells stay within their share of the cells, taps and fill aside.
proc check_slvt_share {limit} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  puts "check: $slvt SLVT cells of $cells, [format %.1f $share]%"
  if {$share > $limit} {
    error "SLVT cells are [format %.1f $share]% of the cells, over $limit%"
  }
}

proc read_strict_sdcs {files} {
  foreach file $files {
    read_strict_sdc $file
  }
}
