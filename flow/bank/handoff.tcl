set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set out $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)

# one corner on the extraction of the views, which is also handed over
read_bank_liberty
read_db $::env(VIEW_DB)
file copy -force $::env(VIEW_SPEF) $out/spef/tsf_bank_$corner.spef
read_spef $out/spef/tsf_bank_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set reports $out/reports
report_clock_latency > $reports/tsf_bank_${corner}_latency.txt
report_clock_skew > $reports/tsf_bank_${corner}_skew.txt

set ::env(PORT_TIMING_OUT) $out/checks/tsf_bank_$corner.ports.tsv
source $flow_dir/../common/port_timing.tcl

set ::env(CLOCK_TABLE_OUT) $reports/tsf_bank_${corner}_clocks.tsv
source $flow_dir/../common/clock_table.tcl
