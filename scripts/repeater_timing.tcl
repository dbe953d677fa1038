set level $::env(TIMING_LEVEL)
set script_dir [file dirname [info script]]

# libraries and constraints as the level's stages read them
if {$level eq "bank"} {
  source $script_dir/../flow/bank/settings.tcl
  source $script_dir/../flow/bank/libraries.tcl
  source $script_dir/../flow/common/checks.tcl
  read_bank_liberty
  read_db $::env(TIMING_DB)
  set ::clock_tree_built 1
  read_strict_sdc $::env(TIMING_SDC)
  read_bank_parasitics
} elseif {$level eq "top"} {
  source $script_dir/../flow/top/open.tcl
  read_db $::env(TIMING_DB)
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  unset_case_analysis [get_ports scan_en]
  source $kit/setRC.tcl
} else {
  error "TIMING_LEVEL must be bank or top, not $level"
}
set_propagated_clock [all_clocks]

# Every figure comes from wires estimated on the placement, so that a session with cells removed
# is timed the same way as the one without.
estimate_parasitics -placement

proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || abs($value) > 1e6} {
    return "-"
  }
  return [format %.1f $value]
}

proc level_figures {} {
  return [list setup_wns [format %.1f [sta::worst_slack -max]] hold_wns [format %.1f [sta::worst_slack -min]] \
    setup_failing [sta::endpoint_violation_count max] hold_failing [sta::endpoint_violation_count min] \
    slew_failing [sta::max_slew_violation_count] cap_failing [sta::max_capacitance_violation_count]]
}

set out [open $::env(TIMING_OUT) w]
puts $out [join {kind name setup_ps hold_ps input_slew_ps output_slew_ps root_slew_ps} \t]

# slack and slew at each sampled cell, and the slew at the output of the first driver behind it
if {[info exists ::env(TIMING_SAMPLE)] && $::env(TIMING_SAMPLE) ne ""} {
  set sample [open $::env(TIMING_SAMPLE)]
  gets $sample
  set sampled 0
  while {[gets $sample line] >= 0} {
    lassign [split $line \t] name root
    set input [get_pins -quiet $name/A]
    set output [get_pins -quiet $name/Y]
    if {[llength $input] != 1 || [llength $output] != 1} {
      error "sampled cell $name has no pins A and Y"
    }
    lassign [split $root /] root_inst root_pin
    if {$root_inst eq "PIN"} {
      set root_object [get_ports $root_pin]
    } else {
      set root_object [get_pins $root_inst/$root_pin]
    }
    puts $out [join [list cell $name [pin_figure $output slack_max] [pin_figure $output slack_min] \
      [pin_figure $input slew_max] [pin_figure $output slew_max] [pin_figure $root_object slew_max]] \t]
    incr sampled
  }
  close $sample
  if {$sampled == 0} {
    error "$::env(TIMING_SAMPLE) names no cells"
  }
}

# the level before and after the listed buffers are taken out
foreach {name value} [level_figures] {
  puts $out [join [list before $name $value] \t]
}
if {[info exists ::env(TIMING_REMOVE)] && $::env(TIMING_REMOVE) ne ""} {
  set stream [open $::env(TIMING_REMOVE)]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    error "$::env(TIMING_REMOVE): [llength $names] names, [llength $cells] cells found"
  }
  remove_buffers $cells
  estimate_parasitics -placement
  puts $out [join [list removed listed [llength $names]] \t]
  puts $out [join [list removed kept [llength [get_cells -quiet $names]]] \t]
  foreach {name value} [level_figures] {
    puts $out [join [list after $name $value] \t]
  }
}
close $out
