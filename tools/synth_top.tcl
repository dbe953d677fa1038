# top-level synthesis with gatesyn; the banks are hardened cells from their Liberty view
# inputs come from the environment: TOP_RTL_LIST, TOP_CELL_LIBS, TOP_MACRO_LIBS, TOP_SDC, TOP_NETLIST, TOP_THREADS

set_thread_count $::env(TOP_THREADS)

# libraries, macros last
read_liberty -dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*} {*}$::env(TOP_CELL_LIBS)
read_liberty {*}$::env(TOP_MACRO_LIBS)

# design
set list [open $::env(TOP_RTL_LIST)]
set sources [split [string trim [read $list]] "\n"]
close $list
read_rtl -top torrent_sf {*}$sources

# registers keep their names so that the equivalence and RTL checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

synthesize -effort medium
report_results
report_cell_usage
report_checks -path_count 5
write_netlist $::env(TOP_NETLIST)
