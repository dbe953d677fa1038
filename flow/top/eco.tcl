source [file dirname [info script]]/open.tcl

read_db $::env(TOP_OUT)/4_route.odb
set_opt_config -spend_slack 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M6-M7
set reports $::env(TOP_OUT)/reports
file mkdir $reports

# The kit has one set of extraction rules, so both corners read the same SPEF. The timer sees an extraction
# only once it is read back, so each one goes through a file.
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# each signal net with its cells, their masters and places
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# timing on the routed wires
define_process_corner -ext_model_index 0 X
read_extraction $reports/5_eco_before.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco_electrical_before.txt
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair rounds on the extracted wires. The repair sizes each new net by its estimate, and in the spine the
# router can take it twice as far, so every round is extracted again, until a round changes nothing.
remove_fillers
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before [net_signatures]
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 [get_ports scan_en]
  # A margin just below zero repairs only the endpoints that fail hold. From zero up, the repair also pads
  # endpoints that meet it narrowly, and each padded net is one more to reroute through the spine. Setup is
  # repaired to 25 ps, above the specification's 20 ps, which sign-off reads within a few ps of this timer.
  repair_timing -setup -setup_margin 25 -hold -hold_margin -0.001

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # every net whose pins changed or moved is routed afresh
  set changed 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    incr changed
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco round $round: $changed nets changed"
  if {$changed == 0} break

  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/5_eco_drc.rpt
  read_extraction $reports/5_eco_round$round.spef
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco_electrical_round$round.txt
  report_worst_slack -max
  report_worst_slack -min
}

filler_placement {DECAPx10_ASAP7_75t_[RL] DECAPx6_ASAP7_75t_[RL] DECAPx4_ASAP7_75t_[RL] DECAPx2_ASAP7_75t_[RL] \
  DECAPx1_ASAP7_75t_[RL] FILLER_ASAP7_75t_[RL] FILLERxp5_ASAP7_75t_[RL]}
global_connect
check_placement

# the database and DEF go out before extraction, which drops the router's patches
write_db $::env(TOP_OUT)/5_eco.odb
write_def $::env(TOP_OUT)/5_eco.def
write_verilog $::env(TOP_OUT)/5_eco.v

read_extraction $reports/5_eco_after.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/5_eco_setup.txt
report_checks -path_delay min -group_path_count 20 > $reports/5_eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco_electrical.txt
report_clock_skew > $reports/5_eco_skew.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# The routed top goes no further with a pin over its slew, capacitance or fanout limit. The repair above
# mends data nets only, so a clock net over the clock paths' limit stops the flow here.
set stream [open $reports/5_eco_electrical.txt]
set over [regexp -all -line {\(VIOLATED\)$} [read $stream]]
close $stream
if {$over} {
  error "eco: $over pins over a slew, capacitance or fanout limit on the routed top, listed in $reports/5_eco_electrical.txt"
}
