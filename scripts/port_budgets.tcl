proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port budgets: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file readable $path]} {
    error "port budgets: $name names $path, which cannot be read"
  }
  return $path
}

proc liberty {path} {
  if {![file readable $path]} {
    error "port budgets: no library $path"
  }
  read_liberty $path
}

# earliest and latest rising clock arrival at a pin, from the timer's own report
proc clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "port budgets: no rising clk arrival at [get_full_name $pin]"
  }
  list $early $late
}

set level [input BUDGET_LEVEL]
set corner [input BUDGET_CORNER]
set kit [input BUDGET_KIT]
set lib_dir [input BUDGET_LIB_DIR]
set kit_corner [input BUDGET_KIT_CORNER]
set out [input BUDGET_OUT]
file delete -force $out [file rootname $out]_ports.tsv

# libraries of the corner
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {RVT LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      error "port budgets: expected one $group $flavour $kit_corner library in $lib_dir, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
if {$level eq "bank"} {
  set srams {fakeram_256x64 fakeram7_256x32}
} else {
  set srams {fakeram7_128x64 fakeram7_64x256}
  read_lef [input_file BUDGET_BANK_LEF]
  liberty [input BUDGET_BANK_LIB]
}
foreach sram $srams {
  read_lef $kit/lef/$sram.lef
  liberty $lib_dir/$sram.lib
}

# The parasitics go in before the constraints, as in the sign-off, because
# the constraints pick the bank's reference register from the clock tree's
# arrivals as they stand when they are read.
read_db [input_file BUDGET_DB]
read_spef [input_file BUDGET_SPEF]
set ::clock_tree_built 1
foreach sdc [input BUDGET_SDC] {
  if {![file readable $sdc]} {
    error "port budgets: BUDGET_SDC names $sdc, which cannot be read"
  }
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
set result [open $out.new w]

# bank: the reference register of its port delays, as its constraints choose it
if {$level eq "bank"} {
  set words [at_mean_arrival clk]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "port budgets: the bank's constraints name no reference register, so its clock tree is not seen"
  }
  set reference [lindex $words $at+1]
  lassign [clock_arrival $reference] reference_early reference_late

  # The clock port's arrival holds its driving cell, which the timer reports
  # only from the first load on, so that load stands for the port.
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
  if {![llength $loads]} {
    error "port budgets: the bank's clk port drives nothing"
  }
  lassign [clock_arrival [lindex $loads 0]] port_early port_late
  puts $result "corner\tperiod\tmean\treference\treference_early\treference_late\tport_early\tport_late"
  puts $result [join [list $corner $period [mean_clock_arrival clk] [get_full_name $reference] \
    $reference_early $reference_late $port_early $port_late] "\t"]

  # the delays of every port as the timer holds them
  set copy [file rootname $out]_constraints.sdc
  write_sdc -digits 4 $copy
  set delays {}
  set stream [open $copy]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_(?:input|output)_delay (\S+) .*-(min|max) .*\[get_ports \{(.+)\}\]$} $line -> value side names]} {
      foreach name $names {
        dict set delays $name,$side $value
      }
    }
  }
  close $stream

  # the bank's own slack at every port under its present budgets
  set ports [open [file rootname $out]_ports.tsv w]
  puts $ports "port\tdirection\tside\tslack\tdelay"
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach side {max min} {
      if {![dict exists $delays $name,$side]} {
        error "port budgets: the bank's constraints give $name no $side delay"
      }
      if {$direction eq "input"} {
        set end [lindex [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      } else {
        set end [lindex [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      }
      set slack [expr {$end eq "" ? "-" : [sta::time_sta_ui [$end slack]]}]
      puts $ports [join [list $name $direction $side $slack [dict get $delays $name,$side]] "\t"]
    }
  }
  close $ports
  close $result
  file rename -force $out.new $out
  exit 0
}

# top: every pin of every bank instance
set banks [lmap cell [get_cells -filter "ref_name == tsf_bank" *] { get_full_name $cell }]
if {[llength $banks] != [input BUDGET_BANK_COUNT]} {
  error "port budgets: [llength $banks] instances of tsf_bank, [input BUDGET_BANK_COUNT] expected"
}
puts $result "corner\tperiod\tbank\tpin\tdirection\tside\tdata\tpin_time\tclock_early\tclock_late\tcapture\tcredit\tmargin\tslack\tfrom\tto\tnote"

# scan_en is a constant in this mode, so the scan ports are timed a second
# time with it free, which gives the enable a figure too
foreach case {held free} {
  if {$case eq "free"} {
    unset_case_analysis [get_ports scan_en]
  }
  foreach bank $banks {
    lassign [clock_arrival [get_pins $bank/clk]] clock_early clock_late
    foreach pin [get_pins $bank/*] {
      set name [get_name $pin]
      if {$name eq "clk"} continue
      if {$case eq "free" && ![string match scan_* $name]} continue
      set direction [get_property $pin direction]
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        puts $result [join [list $corner $period $bank $name $direction - - - $clock_early $clock_late - - - - - - "no net"] "\t"]
        continue
      }
      foreach side {max min} {
        foreach data {rise fall} {
          if {$direction eq "input"} {
            set ends [find_timing_paths -${data}_to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
          } else {
            set ends [find_timing_paths -${data}_through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
          }
          set end [lindex $ends 0]
          if {$end eq "" || [$end is_unconstrained]} {
            puts $result [join [list $corner $period $bank $name $direction $side $data - $clock_early $clock_late - - - - - - "no path $case"] "\t"]
            continue
          }
          set slack [sta::time_sta_ui [$end slack]]
          set from [get_full_name [get_property $end startpoint]]
          set to [get_full_name [get_property $end endpoint]]
          set from_clock [get_name [$end source_clk]]
          set to_clock [get_name [$end target_clk]]

          # input: the data arrival at the pin and the bank clock pin as the
          # capture sees it; output: the time the top requires at the pin
          if {$direction eq "input"} {
            set pin_time [sta::time_sta_ui [$end data_arrival_time]]
            set capture [sta::time_sta_ui [$end target_clk_delay]]
            set credit [sta::time_sta_ui [$end check_crpr]]
            set margin [sta::time_sta_ui [$end margin]]
          } else {
            set pin_time ""
            foreach point [$end points] {
              if {[get_full_name [$point pin]] eq [get_full_name $pin]} {
                set pin_time [sta::time_sta_ui [$point arrival]]
              }
            }
            if {$pin_time eq ""} {
              error "port budgets: the path through [get_full_name $pin] does not pass it"
            }
            set pin_time [expr {$side eq "max" ? $pin_time + $slack : $pin_time - $slack}]
            set capture -
            set credit -
            set margin -
          }
          puts $result [join [list $corner $period $bank $name $direction $side $data $pin_time $clock_early $clock_late \
            $capture $credit $margin $slack $from:$from_clock $to:$to_clock $case] "\t"]
        }
      }
    }
  }
}
close $result
file rename -force $out.new $out
