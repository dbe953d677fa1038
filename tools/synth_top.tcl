# top-level synthesis with gatesyn; the banks are hardened cells from their Liberty view
lassign $argv out_dir file_list sdc_file lib_dir bank_lib threads
set_thread_count $threads

# libraries: cells first, since the first gives the units, then the macros and the bank
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_*.lib]
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $bank_lib

# Plain flip-flops must have a scan twin with the same output, so DFFHQx4 is
# barred; clock gates come only from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*}

# the bank's RTL is left out, so tsf_bank is the Liberty cell
set files {}
foreach line [split [read [open $file_list]] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
read_rtl -top torrent_sf {*}$files

# registers pair by name with the RTL's for sign-off and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/torrent_sf.v
