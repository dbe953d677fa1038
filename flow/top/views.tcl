source [file dirname [info script]]/corner.tcl
set kit $::env(KIT_DIR)
set out $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)

read_top_corner $::env(CORNER_LIBS) $::env(CORNER_KIT) $::env(VIEW_BANK_LIB) {}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# parasitics of the routed layout, kept as this corner's SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/spef/torrent_sf_$corner.spef
read_spef $out/spef/torrent_sf_$corner.spef

# the routed tree: port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The view counts a driver or a transition at a clock port into every arc, so stop if the constraints
# left one there.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      set slew [get_property $source $property]
      if {$slew > 0} {
        error "clock port [get_full_name $source] has $property $slew, which the view would add to every arc"
      }
    }
  }
}

write_timing_model -library_name torrent_sf_$corner -cell_name torrent_sf $out/lib/torrent_sf_$corner.lib

# clock entry points, the banks' clock pins counted with their views' insertion delay
set reports $out/reports
report_clock_latency -include_internal_latency > $reports/torrent_sf_${corner}_latency.txt
report_clock_skew -include_internal_latency > $reports/torrent_sf_${corner}_skew.txt
report_checks -path_delay max -group_path_count 5 > $reports/torrent_sf_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/torrent_sf_${corner}_hold.txt

if {$::env(VIEW_LEF) eq "1"} {
  source [file dirname [info script]]/abstract.tcl
}

set ::env(PORT_TIMING_OUT) $out/checks/torrent_sf_$corner.ports.tsv
source [file dirname [info script]]/../common/port_timing.tcl

set ::env(CLOCK_TABLE_OUT) $reports/torrent_sf_${corner}_clocks.tsv
source [file dirname [info script]]/../common/clock_table.tcl
