source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/../common/scan.tcl

read_db $::env(TOP_OUT)/2_place.odb
set_opt_config -spend_slack 1
read_sdc $::env(TOP_SDC)
source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# the trunk, every clock net above the leaves, runs on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]

# The clock has three parts: a spine trunk from the root to the four banks' clock pins, the top's own tree,
# and buffers ahead of that tree, which wait for the banks. The banks' pins are therefore left out of the
# tree builder's work.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsf_bank"} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] ne [$clock_port getNet]} {
    error "cts: bank [$inst getName] has no clock pin on the clock port's net"
  }
  $iterm disconnect
  lappend bank_pins $iterm
}
if {[llength $bank_pins] != 4} {
  error "cts: [llength $bank_pins] banks found, not four"
}

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 40 -max_slew 48 -apply_ndr root_only

# the root buffer, the one load of the clock port's net
set port_loads [lmap iterm [[$clock_port getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $port_loads] != 1} {
  error "cts: the clock port drives [llength $port_loads] cells, not one root buffer"
}
set root [[lindex $port_loads 0] getInst]
set root_net [[$root findITerm Y] getNet]
set tree_loads [lmap iterm [$root_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]

# a placed clock buffer on a new clock net, with the rule of the tree's root net
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set rule [[[$inst findITerm A] getNet] getNonDefaultRule]
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  [$inst findITerm Y] connect $net
  puts [format "cts: %s %s at (%.1f, %.1f) um" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  return $net
}

# The spine trunk: from the root to a buffer midway between the banks' clock pins, from there to a buffer
# amid each side's pins, and from that to a buffer at each pin, which keeps the pin's transition sharp. A leg
# longer than spine_reach gets repeaters evenly along its way, so that no wire between two of the trunk's
# buffers is longer: behind a BUFx16f, 150 um of the trunk's M6 reach about 72 ps of transition at SS_aged,
# and the clock paths' limit is 60 ps. The trunk's buffers are LVT: with RVT the pins are clocked about 40 ps
# later at SS_aged (estimated at this stage), and the top's registers wait as long for the banks.
set spine_reach 90.0

# the net at the end of a leg from (x0, y0) to (x1, y1) that starts on net input, with repeaters evenly
# along the way, across first and then up or down
proc spine_leg {name x0 y0 x1 y1 input} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set across [expr {double($x1 - $x0)}]
  set along [expr {double($y1 - $y0)}]
  set length [expr {(abs($across) + abs($along)) / $dbu}]
  set count [expr {int(ceil($length / $::spine_reach)) - 1}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set part [expr {(abs($across) + abs($along)) * $i / ($count + 1)}]
    if {$part <= abs($across)} {
      set x [expr {$x0 + ($across < 0 ? -$part : $part)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($along < 0 ? -1 : 1) * ($part - abs($across))}]
    }
    set net [clock_buffer ${name}_$i BUFx16f_ASAP7_75t_L $x $y $net]
  }
  return $net
}

proc mean_xy {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  list $x $y
}

set pins [lmap iterm $bank_pins { lassign [$iterm getAvgXY] found x y; list $x $y $iterm }]
lassign [mean_xy $pins] mid_x mid_y
lassign [$root getLocation] root_x root_y
set spine [clock_buffer clkspine_mid BUFx16f_ASAP7_75t_L $mid_x $mid_y \
  [spine_leg clkspine_root $root_x $root_y $mid_x $mid_y $root_net]]
foreach side {west east} {
  set side_pins [lmap pin $pins {
    if {([lindex $pin 0] < $mid_x) != ($side eq "west")} continue
    set pin
  }]
  if {[llength $side_pins] == 0} continue
  lassign [mean_xy $side_pins] side_x side_y
  set side_net [clock_buffer clkspine_$side BUFx16f_ASAP7_75t_L $side_x $mid_y \
    [spine_leg clkspine_$side $mid_x $mid_y $side_x $mid_y $spine]]
  foreach pin $side_pins {
    lassign $pin x y iterm
    set name clkspine_[[$iterm getInst] getName]
    set net [clock_buffer $name BUFx12f_ASAP7_75t_L $x $y [spine_leg $name $side_x $mid_y $x $y $side_net]]
    $iterm connect $net
  }
}
global_connect
detailed_placement

# The bank's latest register, behind its clock pin: the view's max_clock_tree_path at the pin's transition.
proc view_latest {lib slew} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set found [regexp -all -inline {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text]
  if {[llength $found] != 3} {
    error "cts: $lib has [expr {[llength $found] / 3}] max_clock_tree_path tables, not one"
  }
  lassign $found match template values
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text match index]} {
    error "cts: $lib has no index for template $template"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# mean clock arrival of the top's clk registers, late at the slow corner
proc top_register_mean {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[lmap clock [get_property $pin clocks] { get_name $clock }] ne "clk"} continue
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# The top's registers are clocked on average with the banks' latest registers, as a tree balanced to the
# views' insertion delay would clock them. Arrivals are compared without the derates of the constraints.
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
set latest {}
foreach pin [get_pins u_bank*/clk] {
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set inside [view_latest $::env(TOP_BANK_LIB) $slew]
  puts [format "cts: %s at %.1f ps, transition %.1f ps, latest register %.1f ps behind it" [get_full_name $pin] $arrival $slew $inside]
  lappend latest [expr {$arrival + $inside}]
}
set target [expr {[tcl::mathop::+ {*}$latest] / [llength $latest]}]
set mean [top_register_mean]
puts [format "cts: top registers at %.1f ps on average, the banks' latest registers at %.1f ps" $mean $target]

# Buffers between the root and the top's tree, one by one, until one more would pass the banks by more
# than it closes.
set feed $root_net
set count 0
set step 0.0
lassign [$root getLocation] root_x root_y
while {$target - $mean > $step / 2} {
  if {$count == 8} {
    error "cts: the top's tree needs more than eight buffers to wait for the banks"
  }
  set net [clock_buffer clkwait_$count BUFx12f_ASAP7_75t_R $root_x $root_y $feed]
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $net
  }
  set feed $net
  incr count
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set before $mean
  set mean [top_register_mean]
  set step [expr {$mean - $before}]
  puts [format "cts: %d buffers ahead of the tree, top registers at %.1f ps on average" $count $mean]
}

# the top's own chains by leaf clock net
reorder_scan_chains [lmap net [$block getNets] {
  if {![string match scan_in_buffered_* [$net getName]]} continue
  $net getName
}]

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 100 -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement

set reports $::env(TOP_OUT)/reports
report_clock_skew > $reports/3_cts_skew.txt
report_clock_latency > $reports/3_cts_latency.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/3_cts_setup.txt
report_checks -path_delay min -group_path_count 20 > $reports/3_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_cts_electrical.txt
report_wns
report_tns
report_worst_slack -min
report_design_area

write_db $::env(TOP_OUT)/3_cts.odb
write_def $::env(TOP_OUT)/3_cts.def
