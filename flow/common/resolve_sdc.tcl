# Write the loaded mode's constraints again with every port budget's clock reference resolved on this layout,
# so that they stand without the sign-off installation's helper. Each call becomes the register clock pin
# that the helper picks with every corner loaded, and the mean arrivals go beside it as comments. The helper
# also propagates the clocks of a built tree, so the propagation takes the place of its source line.
set sdc_in $::env(MODE_SDC)
set sdc_out $::env(MODE_SDC_OUT)
set text ""
foreach file $sdc_in {
  set stream [open $file]
  append text [read $stream]
  close $stream
}

set corners [lmap scene [sta::scenes] { $scene name }]
set resolved {}
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
    if {[file tail $file] ne "sdc.tcl" || [file pathtype $file] ne "absolute"} {
      error "$sdc_in sources $file, which a stand-alone file cannot"
    }
    lappend resolved "set_propagated_clock \[all_clocks\]"
    continue
  }
  while {[regexp {\[at_mean_arrival (\w+)\]} $line call clock]} {
    set words [at_mean_arrival $clock]
    if {[lsearch $words -reference_pin] < 0} {
      error "$clock has no reference pin on this layout: the clock tree is not built"
    }
    set pin [get_full_name [lindex $words end]]
    if {[llength [get_pins [list $pin]]] != 1} {
      error "the reference pin $pin of $clock cannot be found by name"
    }
    foreach corner $corners {
      lappend resolved "# $clock: mean register arrival [format %.1f [mean_clock_arrival $clock $corner]] ps at $corner"
    }
    set line [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
  }
  if {[regexp {mean_clock_arrival|at_mean_arrival} $line]} {
    error "$sdc_in still calls the sign-off helper: $line"
  }
  lappend resolved $line
}

set stream [open $sdc_out w]
puts -nonewline $stream [join $resolved \n]
close $stream
