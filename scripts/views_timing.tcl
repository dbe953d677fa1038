proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views timing: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file readable $path]} {
    error "views timing: $name names $path, which cannot be read"
  }
  return $path
}

proc capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error "views timing: $command: $result"
  }
  return $text
}

set mode [input VIEWS_MODE]
set corner [input VIEWS_CORNER]
set out [input VIEWS_OUT]
file mkdir $out
file delete -force $out/${mode}_$corner.txt

# libraries as the flat session reads them, and the bank by its view
set lib_dir [input VIEWS_LIB_DIR]
set kit_corner [input VIEWS_KIT_CORNER]
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {RVT LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      error "views timing: expected one $group $flavour $kit_corner library in $lib_dir, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
set sram_dir [input VIEWS_SRAM_DIR]
foreach sram {fakeram7_128x64 fakeram7_64x256} {
  read_liberty [input_file VIEWS_SRAM_DIR]/$sram.lib
}
read_liberty [input_file VIEWS_BANK_LIB]

read_verilog [input_file VIEWS_TOP_NETLIST]
link_design torrent_sf
set banks [get_cells -filter "ref_name == tsf_bank" *]
if {[llength $banks] != [input VIEWS_BANK_COUNT]} {
  error "views timing: [llength $banks] instances of tsf_bank, [input VIEWS_BANK_COUNT] expected"
}
read_spef [input_file VIEWS_TOP_SPEF]

set ::clock_tree_built 1
read_sdc [input_file VIEWS_SDC]
set_propagated_clock [all_clocks]

# the same boundary as the flat session: every bank pin but the clock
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
set boundary {}
foreach bank $banks {
  foreach pin [get_pins -of_objects $bank] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
}
set setup [worst [find_timing_paths -path_delay max -through $boundary -group_path_count 1]]
set hold [worst [find_timing_paths -path_delay min -through $boundary -group_path_count 1]]
if {$setup eq "" || $hold eq ""} {
  error "views timing: no path through a bank's pins"
}
report_checks -path_delay max -through $boundary -group_path_count 3 -fields {slew cap} -digits 1 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 3 -fields {slew cap} -digits 1 > $out/${mode}_${corner}_hold.rpt

set line [format "views %s %s: across the bank boundary setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
set summary [open $out/${mode}_$corner.txt w]
puts $summary $line
close $summary
puts $line
