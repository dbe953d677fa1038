# Port-path timing of the loaded layout, in the terms of a timing view: setup and hold of every input against
# its capturing clock pin, and clock to output of every output, in ps, one row an arc. Check arcs keep the
# session's derates and delay arcs leave them out, as the views do: whoever reads a view derates its delays
# like any cell's, and derates no check.
set port_timing_file [open $::env(PORT_TIMING_OUT) w]
puts $port_timing_file "# kind\tport\tclock_pin\tdata\tps\trests_on"
set ps 1e-12
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]

# macros and blocks along a path, whose own views the arc then rests on
proc port_path_macros {end} {
  set block [ord::get_db_block]
  set masters {}
  foreach point [$end points] {
    set name [get_full_name [$point pin]]
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend masters [[$inst getMaster] getName]
    }
  }
  if {![llength $masters]} {
    return -
  }
  join [lsort -unique $masters] ,
}

# inputs: setup and hold margin over every capturing register, the data delay counted from the port
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach data {rise fall} {
    foreach side {max min} kind {setup hold} {
      set margins {}
      foreach end [find_timing_paths -${data}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
        if {![$end is_check] || [$end is_unconstrained]} continue
        set from [[lindex [$end points] 0] arrival]
        set delay [expr {[$end data_arrival_time] - $from}]
        set latency [$end target_clk_delay]
        if {$kind eq "setup"} {
          set margin [expr {$delay + [$end margin] - $latency}]
        } else {
          set margin [expr {$latency - $delay + [$end margin]}]
        }
        set clock_pin [get_full_name [lindex [get_property [$end target_clk] sources] 0]]
        if {![dict exists $margins $clock_pin] || $margin > [lindex [dict get $margins $clock_pin] 0]} {
          dict set margins $clock_pin [list $margin $end]
        }
      }
      dict for {clock_pin worst} $margins {
        lassign $worst margin end
        puts $port_timing_file [format "%s\t%s\t%s\t%s\t%.2f\t%s" $kind $name $clock_pin $data [expr {$margin / $ps}] [port_path_macros $end]]
      }
    }
  }
}

# outputs: clock to output without derates, latest and earliest, from the launching clock pin
unset_timing_derate
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach data {rise fall} {
    foreach side {max min} kind {clock_to_output_late clock_to_output_early} {
      set arrivals {}
      foreach end [find_timing_paths -${data}_to $port -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
        if {![$end is_output_delay] || [$end is_unconstrained]} continue
        set clock_pin [get_full_name [lindex [get_property [$end source_clk] sources] 0]]
        set arrival [$end data_arrival_time]
        if {[dict exists $arrivals $clock_pin]} {
          set known [lindex [dict get $arrivals $clock_pin] 0]
          if {$side eq "max" ? $arrival <= $known : $arrival >= $known} continue
        }
        dict set arrivals $clock_pin [list $arrival $end]
      }
      dict for {clock_pin latest} $arrivals {
        lassign $latest arrival end
        puts $port_timing_file [format "%s\t%s\t%s\t%s\t%.2f\t%s" $kind $name $clock_pin $data [expr {$arrival / $ps}] [port_path_macros $end]]
      }
    }
  }
}
close $port_timing_file
