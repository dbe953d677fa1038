lassign $argv out_dir file_list sdc_files lib_dir kit_dir threads
set_thread_count $threads

# cell libraries ahead of the macros, since the first gives the units
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_*.lib]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeram_256x64.lef
read_lef $kit_dir/lef/fakeram7_256x32.lef

# Plain flip-flops must have a scan twin with the same output, so DFFHQx4 is
# barred. Scan flops go in after the floorplan, and clock gates come only
# from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*}

set files {}
foreach line [split [read [open $file_list]] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
read_rtl -top tsf_bank {*}$files

# registers pair by name with the RTL's for sign-off and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# every constraint file of the functional mode
foreach sdc_file $sdc_files {
  read_sdc -read_dir /opt/signoff $sdc_file
}
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/tsf_bank.v
