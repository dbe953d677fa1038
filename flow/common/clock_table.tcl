# Clock arrival at every register and macro clock pin without derates, by clock and by kind of sink, in ps
unset_timing_derate
set clock_table_file [open $::env(CLOCK_TABLE_OUT) w]
puts $clock_table_file "# clock\tsinks\tcount\tmin\tmean\tmax"
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    set sinks registers
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set sinks [[$inst getMaster] getName]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    dict lappend arrivals $sinks $arrival
  }
  dict for {sinks values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $clock_table_file [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" [get_name $clock] $sinks [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}
close $clock_table_file
