proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file readable $path]} {
    error "flat timing: $name names $path, which cannot be read"
  }
  return $path
}

# Output of a command as text. OpenSTA's own capture runs its command in a
# scope of its own and drops any error, so a failed check would read as a
# clean one.
proc capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error "flat timing: $command: $result"
  }
  return $text
}

set mode [input FLAT_MODE]
set corner [input FLAT_CORNER]
set out [input FLAT_OUT]
file mkdir $out
file delete -force $out/${mode}_$corner.txt $out/${mode}_$corner.latency

# libraries: the kit's groups at their release dates, for every threshold flavour
set lib_dir [input FLAT_LIB_DIR]
set kit_corner [input FLAT_KIT_CORNER]
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {RVT LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      error "flat timing: expected one $group $flavour $kit_corner library in $lib_dir, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
set sram_dir [input FLAT_SRAM_DIR]
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x256} {
  if {![file readable $sram_dir/$sram.lib]} {
    error "flat timing: no $sram.lib in $sram_dir"
  }
  read_liberty $sram_dir/$sram.lib
}

# netlists
read_verilog [input_file FLAT_BANK_NETLIST]
set flat [expr {[info exists ::env(FLAT_TOP_NETLIST)] && $::env(FLAT_TOP_NETLIST) ne ""}]
if {$flat} {
  read_verilog [input_file FLAT_TOP_NETLIST]
  link_design torrent_sf
  set banks [lmap cell [get_cells -filter "ref_name == tsf_bank" *] { get_full_name $cell }]
  if {[llength $banks] != [input FLAT_BANK_COUNT]} {
    error "flat timing: [llength $banks] instances of tsf_bank in the top, [input FLAT_BANK_COUNT] expected"
  }
} else {
  link_design tsf_bank
  set banks {}
}

# parasitics, every net annotated
set bank_spef [input_file FLAT_BANK_SPEF]
foreach bank $banks {
  read_spef -path $bank $bank_spef
}
if {$flat} {
  read_spef [input_file FLAT_TOP_SPEF]

  # The timer keeps one part of a net that crosses a bank boundary, so the
  # joined nets, both parts of each under the top's name, are read last.
  read_spef [input_file FLAT_STITCH_SPEF]
} else {
  read_spef $bank_spef
}

# A driver with no load (an unused adder output, an unread port) has no
# parasitics in the extraction, so only loaded drivers must be annotated. A
# listed driver counts as unannotated where its net has no wire capacitance
# at either bound.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts $annotation
  error "flat timing: no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }

  # a tie cell's net carries a constant, which is never timed
  if {$driver ne "" && [llength [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]] == 0} {
    continue
  }

  set report [capture {report_net -digits 6 [get_full_name $net]}]
  if {![regexp {Wire capacitance: ([\d.]+)(?:-([\d.]+))?} $report -> low high]} {
    error "flat timing: no wire capacitance reported for [get_full_name $net]"
  }
  if {$low == 0 || ($high ne "" && $high == 0)} {
    lappend unannotated $name
  }
}

# Every net with leaf pins on both sides of a bank boundary must be in the
# joined table, and the wire capacitance that the timer sees at its driver
# must be the sum of the top's part and each bank's part. The timer
# subtracts the pin capacitance of every load from its reduced network, so a
# part that was dropped shows here, with its loads or its driver.
if {$flat} {
  set joined {}
  set stream [open [input_file FLAT_STITCH_TABLE]]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name driver top_part bank_parts total
    set parts [lsort -unique [lmap part $bank_parts { lindex [split $part /] 0 }]]
    dict set joined $name [list $parts $total]
  }
  close $stream

  set seen {}
  set crossing 0
  set one_part {}
  foreach bank $banks {
    foreach pin [get_pins $bank/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        continue
      }
      set name [string map {\\ {}} [get_full_name $net]]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1

      # sides of the boundary that hold a leaf pin of the net
      set report [capture {report_net -digits 6 [get_full_name $net]}]
      set sides {}
      set section ""
      foreach line [split $report "\n"] {
        if {$line in {"Driver pins" "Load pins" "Hierarchical pins"}} {
          set section $line
        } elseif {$section ne "Hierarchical pins" && $section ne "" && [regexp {^ (\S+)} $line -> leaf]} {
          set side [lindex [split $leaf /] 0]
          if {$side ni $banks} {
            set side top
          }
          if {$side ni $sides} {
            lappend sides $side
          }
        }
      }
      if {[llength $sides] < 2} {
        continue
      }
      incr crossing

      if {![dict exists $joined $name]} {
        lappend one_part "$name (not joined)"
        continue
      }
      lassign [dict get $joined $name] parts total
      set expected [lsort [lsearch -all -inline -not $sides top]]
      if {$parts ne $expected} {
        lappend one_part "$name (joined in [join $parts {, }], has pins in [join $expected {, }])"
        continue
      }
      if {![regexp {Wire capacitance: ([\d.]+)(?:-([\d.]+))?} $report -> low high]} {
        error "flat timing: no wire capacitance reported for $name"
      }
      foreach wire [list $low $high] {
        if {$wire ne "" && abs($wire - $total) > 0.005 + 0.002 * $total} {
          lappend one_part "$name (wire [format %.3f $wire] fF, both parts [format %.3f $total] fF)"
          break
        }
      }
    }
  }
  if {$crossing == 0} {
    error "flat timing: no net crosses the bank boundary"
  }
  if {[llength $one_part]} {
    error "flat timing: [llength $one_part] of $crossing nets across the bank boundary lack a part, such as [join [lrange $one_part 0 4] {; }]"
  }
  puts "flat timing: $crossing nets across the bank boundary, each with both parts"
}

# A bank's part can give a top net wire capacitance although the top's part
# is missing, so every top net with a load must also have its own *D_NET.
if {$flat} {
  set stream [open [input_file FLAT_TOP_SPEF]]
  set top_text [read $stream]
  close $stream
  set names {}
  foreach {line index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} $top_text] {
    dict set names $index [string map {\\ {}} $name]
  }
  set written {}
  foreach {line index} [regexp -all -inline -line {^\*D_NET (\S+) } $top_text] {
    if {[dict exists $names $index]} {
      dict set written [dict get $names $index] 1
    } else {
      dict set written [string map {\\ {}} $index] 1
    }
  }
  unset top_text
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[dict exists $written $name] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1 && [llength [get_pins -quiet -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]] == 0} {
      continue
    }
    lappend unannotated $name
  }
}

# Parasitics of the top's own making, estimated from placement or extracted
# before its sign-off run, can leave nets out. Such a run is marked as an
# estimate and never stands for the final figure.
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
if {[llength $unannotated] && !$estimate} {
  error "flat timing: [llength $unannotated] loaded nets or drivers have no parasitics, such as [lrange $unannotated 0 4]"
}

# constraints of the mode, with the clock tree built
set ::clock_tree_built 1
read_sdc [input_file FLAT_SDC]
set_propagated_clock [all_clocks]

# The top's constraints derate only the SRAMs that the top holds. Every SRAM
# view is typical only, so the bank's tag macros take the same 10% here, as
# they do in the bank's own constraints.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# In shift the case on scan_en leaves every functional data input without a
# path, so only the functional mode is held to constrained endpoints.
set checks {-no_clock}
if {$mode eq "func"} {
  lappend checks -unconstrained_endpoints
}
set unconstrained [capture {check_setup {*}$checks}]
if {[regexp {\S} $unconstrained]} {
  puts $unconstrained
  error "flat timing: unclocked or unconstrained points"
}

# worst slack over every path, and over paths through a bank's pins
proc worst {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set setup [worst [find_timing_paths -path_delay max -group_path_count 1]]
set hold [worst [find_timing_paths -path_delay min -group_path_count 1]]
set cross_setup ""
set cross_hold ""
if {$flat} {
  set boundary {}
  foreach bank $banks {
    foreach pin [get_pins $bank/*] {
      if {[get_property $pin direction] ne "internal" && [get_full_name $pin] ne "$bank/clk"} {
        lappend boundary $pin
      }
    }
  }
  set cross_setup [worst [find_timing_paths -path_delay max -through $boundary -group_path_count 1]]
  set cross_hold [worst [find_timing_paths -path_delay min -through $boundary -group_path_count 1]]
}
if {$setup eq "" || $hold eq "" || ($flat && ($cross_setup eq "" || $cross_hold eq ""))} {
  error "flat timing: no timed path found"
}

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/${mode}_${corner}_hold.rpt

# Slew, capacitance and fanout at every pin of both levels against the
# Liberty limits and the mode's constraints, the clock paths' limit
# included. Every line of the report is read, and one that is not a heading,
# a table's head or a pin over its limit stops the session.
set electrical [capture {report_check_types -max_slew -max_capacitance -max_fanout -violators}]
set stream [open $out/${mode}_${corner}_electrical.rpt w]
puts -nonewline $stream $electrical
close $stream
set over {}
set kind ""
foreach row [split $electrical \n] {
  set row [string trim $row]
  if {$row eq "" || [regexp {^-+$} $row] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $row]} {
    continue
  }
  if {[regexp {^max (slew|capacitance|fanout)$} $row match kind]} {
    continue
  }
  if {$kind ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$} $row match pin limit value slack]} {
    lappend over [list $slack $kind $pin $value $limit]
    continue
  }
  error "flat timing: unread line in the electrical report: $row"
}

# The timer's report leaves out the clock paths' limit of the constraints
# (set_max_transition -clock_path): it holds the trunk's pins to the data
# limit alone. So every leaf pin that a clock reaches as a clock is held to
# FLAT_CLOCK_SLEW here, the transition of the mode's clock paths.
set clock_limit [input FLAT_CLOCK_SLEW]
set clock_pins 0
set clock_worst ""
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [llength [get_property $pin clocks]] == 0} {
    continue
  }
  incr clock_pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$clock_worst eq "" || $slew > [lindex $clock_worst 1]} {
    set clock_worst [list [get_full_name $pin] $slew]
  }
  if {$slew > $clock_limit} {
    lappend over [list [expr {$clock_limit - $slew}] "clock slew" [get_full_name $pin] $slew $clock_limit]
  }
}
if {$clock_pins == 0} {
  error "flat timing: no pin is reached by a clock"
}
puts "flat timing: $clock_pins pins in the clock network held to $clock_limit ps"
set over [lsort -real -index 0 $over]

# clock latency at every standard-cell register, for the clock report
if {$mode eq "func"} {
  set table [open $out/${mode}_$corner.latency w]
  puts $table "clock\tregister\tearly_ps\tlate_ps"
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      puts $table "[get_name $clock]\t[get_full_name $pin]\t$early\t$late"
    }
  }
  close $table
}

proc figure {slack} {
  if {$slack eq ""} {
    return "-"
  }
  format %.1f $slack
}

set line "flat $mode $corner: setup [figure $setup] ps, hold [figure $hold] ps"
if {$flat} {
  append line ", across the bank boundary setup [figure $cross_setup] ps, hold [figure $cross_hold] ps"
} else {
  append line " (bank alone)"
}
if {[llength $over]} {
  lassign [lindex $over 0] slack kind pin value limit
  append line [format ", %d pins over a slew, capacitance or fanout limit, worst %s %s %.1f (at most %.1f)" \
    [llength $over] $pin $kind $value $limit]
} else {
  append line ", no pin over a slew, capacitance or fanout limit"
}
append line [format ", clock transition at most %.1f ps (%s)" [lindex $clock_worst 1] [lindex $clock_worst 0]]
set missed [expr {[llength $over] > 0}]
foreach slack [list $setup $hold $cross_setup $cross_hold] {
  if {$slack ne "" && $slack < 0} {
    set missed 1
  }
}
if {$estimate} {
  append line ", ESTIMATE with [llength $unannotated] loaded nets or drivers unannotated"
}
if {$missed} {
  append line ", FAIL"
}
# The summary is written before a miss exits 1, so that make can tell a miss
# from a session that could not run.
set summary [open $out/${mode}_$corner.txt w]
puts $summary $line
close $summary
puts $line
exit $missed
